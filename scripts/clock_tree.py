#!/usr/bin/env python3
# ============================================================================
# clock_tree.py : skew, insertion, crossing arrival and clock slew
# ============================================================================

import argparse
import collections
import concurrent.futures
import math
import os

import checklib
from checklib import CannotRun


def read_result(path, cross_wanted):
    """Sinks, crossing pairs and tree pins of one session."""
    result = {"sinks": {}, "noclock": [], "cross": collections.defaultdict(list), "crosscount": {},
              "tree": [], "unit": None}
    ended = False
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words:
            continue
        kind = words[0]
        try:
            if kind == "UNIT":
                result["unit"] = words[1] if len(words) > 1 else ""
            elif kind == "SINK":
                arrival = float(words[2])
                if math.isnan(arrival) or math.isinf(arrival):
                    raise ValueError
                result["sinks"][words[3]] = (words[1], arrival)
            elif kind == "NOCLOCK":
                result["noclock"].append(words[2])
            elif kind == "CROSSCOUNT":
                result["crosscount"][(words[1], words[2])] = int(words[3])
            elif kind == "CROSS":
                result["cross"][(words[1], words[2])].append((words[3], words[4]))
            elif kind == "TREEPIN":
                result["tree"].append((words[1], None if words[2] == "NA" else float(words[2]), words[3]))
            elif kind == "END":
                ended = True
            else:
                raise ValueError
        except (ValueError, IndexError):
            raise CannotRun("unparsed line %d of %s: %s" % (number, path, line.strip()[:160]))
    if not ended:
        raise CannotRun("%s ends early" % path)
    if result["unit"] not in ("ps", "1ps"):
        raise CannotRun("%s gives times in '%s', not ps" % (path, result["unit"]))
    for pair in cross_wanted:
        if pair not in result["crosscount"]:
            raise CannotRun("%s has no crossing section for %s to %s" % (path, pair[0], pair[1]))
    return result


def main():
    parser = argparse.ArgumentParser(description="Clock skew, insertion delay, crossing arrival and clock slew")
    checklib.add_layout_arguments(parser)
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--crossing-corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--related", nargs=2, default=["clk_core", "clk_media"], metavar="CLOCK")
    parser.add_argument("--max-skew", type=float, default=80.0, help="ps, within each clock")
    parser.add_argument("--max-insertion", type=float, default=350.0, help="ps")
    parser.add_argument("--max-crossing", type=float, default=80.0, help="ps, between the related clocks")
    parser.add_argument("--out", default=checklib.BUILD_DIR, help="folder for the sessions' files")
    args = parser.parse_args()

    modes = checklib.pairs_argument(args.sdc, "SDC")
    spefs = checklib.pairs_argument(args.spef, "SPEF")
    if "func" not in modes:
        raise CannotRun("the functional constraints (--sdc func=FILE) are needed")
    for corner in args.crossing_corners:
        if corner not in args.corners:
            raise CannotRun("crossing corner %s is not among the corners" % corner)
    out_dir = checklib.work_dir(os.path.abspath(args.out), "clock_tree")

    # Clock-path slew limit of each mode
    limits = {mode: checklib.sdc_clock_slew_limit(path) for mode, path in modes.items()}
    for mode, limit in sorted(limits.items()):
        if limit is None:
            print("mode %-6s sets no clock-path slew limit (set_max_transition -clock_path)" % mode)
        else:
            print("mode %-6s limits clock-path slew to %.1f ps" % (mode, limit))

    # Sessions
    sessions = []
    for corner in args.corners:
        sessions.append((corner, "func"))
        for mode in sorted(modes):
            if mode != "func" and limits[mode] is not None:
                sessions.append((corner, mode))
    print("parasitics: %s" % (", ".join("%s %s" % item for item in sorted(spefs.items()))
                              if spefs else "estimated from placement"))
    missing = [corner for corner in args.corners if spefs and corner not in spefs]
    if missing:
        raise CannotRun("no SPEF for corner %s" % ", ".join(missing))

    def run(session):
        corner, mode = session
        cross = " ".join(args.related) if mode == "func" and corner in args.crossing_corners else ""
        out_file = os.path.join(out_dir, "%s_%s.txt" % (mode, corner))
        checklib.timing_session("clock_tree.tcl", args, corner, mode, modes[mode], spefs.get(corner), out_file,
                                {"CHECK_CROSS": cross, "CHECK_PROPAGATE": "1"})
        wanted = [tuple(args.related), tuple(reversed(args.related))] if cross else []
        return read_result(out_file, wanted)

    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        results = dict(zip(sessions, pool.map(run, sessions)))

    # Unused spare flops have their clock pins tied low and are no sinks.
    # A used spare without one clock stays a miss.
    lefs = args.lef if args.lef else checklib.kit_lefs(checklib.platform_dir(args.platform))
    design = checklib.read_def(args.def_file)
    roles = checklib.spare_roles(design, args.def_file, lefs, checklib.read_lef_macros(lefs))
    unused = {name.lstrip("\\") for name, role in roles.items() if role == "unused"}
    for result in results.values():
        kept = [pin for pin in result["noclock"] if pin.rsplit("/", 1)[0] not in unused]
        result["spares_left_out"] = len(result["noclock"]) - len(kept)
        result["noclock"] = kept
    if unused:
        print("unused spare flops left out: %d of %d unused spares"
              % (max(result["spares_left_out"] for result in results.values()), len(unused)))

    misses = []

    # Skew and insertion
    print("")
    print("%-6s %-10s %7s %10s %10s %10s" % ("corner", "clock", "sinks", "min ps", "insertion", "skew ps"))
    for corner in args.corners:
        result = results[(corner, "func")]
        by_clock = collections.defaultdict(list)
        for pin, (clock, arrival) in result["sinks"].items():
            by_clock[clock].append((arrival, pin))
        if not by_clock:
            raise CannotRun("no clocked sink at %s" % corner)
        for clock in sorted(by_clock):
            arrivals = sorted(by_clock[clock])
            early, late = arrivals[0], arrivals[-1]
            skew = late[0] - early[0]
            print("%-6s %-10s %7d %10.1f %10.1f %10.1f" % (corner, clock, len(arrivals), early[0], late[0], skew))
            if late[0] > args.max_insertion:
                misses.append("%s %s insertion %.1f ps over %.0f ps at %s" % (corner, clock, late[0],
                                                                             args.max_insertion, late[1]))
            if skew > args.max_skew:
                misses.append("%s %s skew %.1f ps over %.0f ps (%s to %s)" % (corner, clock, skew, args.max_skew,
                                                                             early[1], late[1]))
        if result["noclock"]:
            misses.append("%s: %d register clock pins without one clock, such as %s"
                          % (corner, len(result["noclock"]), result["noclock"][0]))

    # Crossing arrival difference
    print("")
    print("%-6s %-22s %7s %12s  %s" % ("corner", "launch to capture", "pairs", "worst ps", "pair"))
    for corner in args.crossing_corners:
        result = results[(corner, "func")]
        for launch, capture in (tuple(args.related), tuple(reversed(args.related))):
            pairs = result["cross"][(launch, capture)]
            if result["crosscount"][(launch, capture)] != len(pairs):
                raise CannotRun("crossing pairs of %s to %s at %s are cut short" % (launch, capture, corner))
            if not pairs:
                raise CannotRun("no register pair from %s to %s at %s" % (launch, capture, corner))
            worst = None
            for start, end in pairs:
                if start not in result["sinks"] or end not in result["sinks"]:
                    raise CannotRun("crossing pin %s or %s has no arrival" % (start, end))
                difference = result["sinks"][end][1] - result["sinks"][start][1]
                if worst is None or abs(difference) > abs(worst[0]):
                    worst = (difference, start, end)
            print("%-6s %-22s %7d %12.1f  %s -> %s" % (corner, "%s to %s" % (launch, capture), len(pairs),
                                                        worst[0], worst[1], worst[2]))
            if abs(worst[0]) > args.max_crossing:
                misses.append("%s %s to %s arrival difference %.1f ps over %.0f ps (%s to %s)"
                              % (corner, launch, capture, worst[0], args.max_crossing, worst[1], worst[2]))

    # Clock-tree slew
    print("")
    print("%-6s %-6s %-10s %7s %10s %10s" % ("corner", "mode", "clock", "pins", "worst ps", "limit ps"))
    for (corner, mode), result in sorted(results.items()):
        if not result["tree"]:
            raise CannotRun("no clock-tree pin found at %s %s" % (corner, mode))
        by_clock = collections.defaultdict(list)
        for clock, slew, pin in result["tree"]:
            if slew is None and limits[mode] is not None:
                raise CannotRun("no slew at clock-tree pin %s (%s %s)" % (pin, corner, mode))
            by_clock[clock].append((slew if slew is not None else 0.0, pin))
        for clock in sorted(by_clock):
            worst = max(by_clock[clock])
            limit = limits[mode]
            print("%-6s %-6s %-10s %7d %10.1f %10s" % (corner, mode, clock, len(by_clock[clock]), worst[0],
                                                      "-" if limit is None else "%.1f" % limit))
            if limit is not None:
                over = [item for item in by_clock[clock] if item[0] > limit]
                if over:
                    misses.append("%s %s %s: %d clock-tree pins over %.1f ps, worst %.1f ps at %s"
                                  % (corner, mode, clock, len(over), limit, worst[0], worst[1]))

    return checklib.finish("clock_tree", misses)


if __name__ == "__main__":
    checklib.main_guard("clock_tree", main)
