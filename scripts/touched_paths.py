#!/usr/bin/env python3
# ============================================================================
# touched_paths.py : slack through a change's nets, before and after
# ============================================================================
import argparse
import concurrent.futures
import os

import checklib
from checklib import CannotRun


def read_result(path):
    result = {"slack": {}, "missing": set(), "nopath": set(), "unit": None}
    ended = False
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words:
            continue
        try:
            if words[0] == "UNIT":
                result["unit"] = words[1]
            elif words[0] == "SLACK":
                result["slack"][(words[1], words[2])] = (float(words[3]), words[4], words[5])
            elif words[0] == "NONET":
                result["missing"].add(words[1])
            elif words[0] == "NOPATH":
                result["nopath"].add((words[1], words[2]))
            elif words[0] == "END":
                ended = True
            else:
                raise ValueError
        except (ValueError, IndexError):
            raise CannotRun("unparsed line %d of %s: %s" % (number, path, line.strip()[:160]))
    if not ended:
        raise CannotRun("%s ends early" % path)
    if result["unit"] not in ("ps", "1ps"):
        raise CannotRun("%s gives times in '%s', not ps" % (path, result["unit"]))
    return result


def main():
    parser = argparse.ArgumentParser(description="Worst setup and hold slack through the touched nets of a change, "
                                                 "against the release that it started from")
    checklib.add_layout_arguments(parser)
    parser.add_argument("--base-def", required=True, help="routed DEF of the start release")
    parser.add_argument("--base-spef", action="append", default=[], metavar="CORNER=FILE")
    parser.add_argument("--nets", required=True, help="file of touched net names, one a line")
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--out", default=checklib.BUILD_DIR, help="folder for the sessions' files")
    args = parser.parse_args()

    nets = [line.strip() for line in open(checklib.need_file(args.nets, "net list")) if line.strip()]
    if not nets:
        raise CannotRun("%s names no net" % args.nets)
    modes = checklib.pairs_argument(args.sdc, "SDC")
    if not modes:
        raise CannotRun("no constraints given (--sdc MODE=FILE)")
    spefs = {"new": checklib.pairs_argument(args.spef, "SPEF"),
             "base": checklib.pairs_argument(args.base_spef, "SPEF")}
    for release in spefs:
        for corner in args.corners:
            if corner not in spefs[release]:
                raise CannotRun("no %s SPEF for corner %s" % (release, corner))
    out_dir = checklib.work_dir(os.path.abspath(args.out), "touched_paths")
    layouts = {"new": args.def_file, "base": args.base_def}

    def run(job):
        release, corner, mode = job
        session = argparse.Namespace(**vars(args))
        session.def_file = layouts[release]
        out_file = os.path.join(out_dir, "%s_%s_%s.txt" % (release, mode, corner))
        checklib.timing_session("touched_paths.tcl", session, corner, mode, modes[mode], spefs[release][corner],
                                out_file, {"CHECK_NETS": " ".join(nets)})
        return read_result(out_file)

    jobs = [(release, corner, mode) for release in ("base", "new") for corner in args.corners for mode in sorted(modes)]
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        results = dict(zip(jobs, pool.map(run, jobs)))

    # Report
    misses = []
    print("%-26s %-6s %-6s %-6s %10s %10s %8s  %s" % ("net", "corner", "mode", "check", "before ps", "after ps",
                                                      "change", "worst path after"))
    for name in nets:
        for corner in args.corners:
            for mode in sorted(modes):
                before = results[("base", corner, mode)]
                after = results[("new", corner, mode)]
                if name in after["missing"]:
                    misses.append("net %s is not in %s" % (name, args.def_file))
                    continue
                for check in ("setup", "hold"):
                    if (name, check) in after["nopath"]:
                        print("%-26s %-6s %-6s %-6s %10s %10s %8s  no timed path" % (name, corner, mode, check,
                                                                                      "", "", ""))
                        continue
                    slack, start, end = after["slack"][(name, check)]
                    old = before["slack"].get((name, check))
                    old_text = "%.1f" % old[0] if old else "new"
                    change = "%+.1f" % (slack - old[0]) if old else ""
                    print("%-26s %-6s %-6s %-6s %10s %10.1f %8s  %s -> %s" % (name, corner, mode, check, old_text,
                                                                             slack, change, start, end))
                    if slack < 0.0:
                        misses.append("%s %s %s %s slack %.1f ps through %s" % (corner, mode, check, name, slack,
                                                                                name))
    return checklib.finish("touched_paths", misses)


if __name__ == "__main__":
    checklib.main_guard("touched_paths", main)
