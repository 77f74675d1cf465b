#!/usr/bin/env python3
# ============================================================================
# tt_timing.py : setup and hold at the typical corner in every mode
# ============================================================================

import argparse
import concurrent.futures
import os

import checklib
from checklib import CannotRun


def read_result(path):
    result = {"worst": {}, "tns": {}, "failing": {}, "nopath": set(), "unit": None}
    ended = False
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words:
            continue
        try:
            if words[0] == "UNIT":
                result["unit"] = words[1]
            elif words[0] == "WORST":
                result["worst"][words[1]] = (float(words[2]), words[3], words[4])
            elif words[0] == "TNS":
                result["tns"][words[1]] = float(words[2])
            elif words[0] == "FAILING":
                result["failing"][words[1]] = int(words[2])
            elif words[0] == "NOPATH":
                result["nopath"].add(words[1])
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
    for check in ("setup", "hold"):
        if check in result["nopath"]:
            raise CannotRun("no %s path found in %s" % (check, path))
        if check not in result["worst"] or check not in result["tns"] or check not in result["failing"]:
            raise CannotRun("%s has no %s figures" % (path, check))
    return result


def main():
    parser = argparse.ArgumentParser(description="Setup and hold slack at the typical corner")
    checklib.add_layout_arguments(parser)
    parser.add_argument("--corner", default="TT")
    parser.add_argument("--out", default=checklib.BUILD_DIR, help="folder for the sessions' files")
    args = parser.parse_args()

    modes = checklib.pairs_argument(args.sdc, "SDC")
    spefs = checklib.pairs_argument(args.spef, "SPEF")
    if not modes:
        raise CannotRun("no constraints given (--sdc MODE=FILE)")
    if spefs and args.corner not in spefs:
        raise CannotRun("no SPEF for corner %s" % args.corner)
    out_dir = checklib.work_dir(os.path.abspath(args.out), "tt_timing")
    print("parasitics: %s" % (spefs[args.corner] if spefs else "estimated from placement"))
    print("clocks: %s" % ("propagated" if args.clock_tree_built else "ideal, since the layout has no clock trees"))

    def run(mode):
        out_file = os.path.join(out_dir, "%s_%s.txt" % (mode, args.corner))
        checklib.timing_session("tt_timing.tcl", args, args.corner, mode, modes[mode], spefs.get(args.corner),
                                out_file)
        return read_result(out_file)

    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        results = dict(zip(sorted(modes), pool.map(run, sorted(modes))))

    # Report
    misses = []
    print("%-6s %-6s %-6s %10s %12s %8s  %s" % ("corner", "mode", "check", "wns ps", "tns ps", "failing", "worst path"))
    for mode in sorted(results):
        for check in ("setup", "hold"):
            slack, start, end = results[mode]["worst"][check]
            failing = results[mode]["failing"][check]
            print("%-6s %-6s %-6s %10.1f %12.1f %8d  %s -> %s" % (args.corner, mode, check, slack,
                                                                 results[mode]["tns"][check], failing, start, end))
            if slack < 0.0 or failing:
                misses.append("%s %s %s slack %.1f ps, %d failing endpoints (%s to %s)"
                              % (args.corner, mode, check, slack, failing, start, end))
    return checklib.finish("tt_timing", misses)


if __name__ == "__main__":
    checklib.main_guard("tt_timing", main)
