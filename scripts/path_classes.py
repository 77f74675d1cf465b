#!/usr/bin/env python3
# ============================================================================
# path_classes.py : setup endpoints below a slack, by path class
# ============================================================================
"""Classes the setup endpoints of one corner and mode whose slack is below
--slack-max, each by its worst path: the unit of its endpoint, the register
groups at both ends (bus bits and the netlist's register suffixes taken
off), whether an SRAM is on the path, whether it starts or ends at a port
and whether it crosses between clocks. Each class gets its worst slack, its
endpoint count and the longest stage count of its worst paths.

It reports; it passes unless the timing session can't run or its output
can't be read, and fails with --fail-below when an endpoint is worse."""

import argparse
import collections
import os
import re

import checklib
from checklib import CannotRun

BIT = re.compile(r"\[\d+\]")
SUFFIX = re.compile(r"\$_[A-Z0-9_]+_?$")


def group_of(pin):
    """Register group of a start or end pin; ports keep their bus name."""
    if "/" not in pin:
        return "port " + BIT.sub("", pin), None
    instance = pin.rsplit("/", 1)[0]
    instance = SUFFIX.sub("", instance)
    return BIT.sub("", instance), instance


def unit_of(group):
    if group.startswith("port "):
        return group.split()[1].split("_")[0] + " port"
    return group.split(".")[0] if "." in group else "top"


def read_result(path):
    paths = []
    unit = None
    count = None
    ended = False
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words:
            continue
        try:
            if words[0] == "UNIT":
                unit = words[1]
            elif words[0] == "ENDS":
                count = int(words[1])
            elif words[0] == "PATH":
                slack, launch, capture, stages, macros, start, end = words[1:]
                paths.append({"slack": float(slack), "launch": launch, "capture": capture, "stages": int(stages),
                              "macros": macros, "start": start, "end": end})
            elif words[0] == "END":
                ended = True
            else:
                raise ValueError
        except (ValueError, IndexError):
            raise CannotRun("unparsed line %d of %s: %s" % (number, path, line.strip()[:160]))
    if not ended:
        raise CannotRun("%s ends early" % path)
    if unit not in ("ps", "1ps"):
        raise CannotRun("%s gives times in '%s', not ps" % (path, unit))
    if count is None or count != len(paths):
        raise CannotRun("%s lists %d paths of %s endpoints" % (path, len(paths), count))
    return paths


def classify(paths):
    classes = collections.OrderedDict()
    for path in paths:
        start, _ = group_of(path["start"])
        end, _ = group_of(path["end"])
        port = "in" if start.startswith("port ") else ("out" if end.startswith("port ") else "-")
        crossing = "-" if path["launch"] == path["capture"] else "%s>%s" % (path["launch"], path["capture"])
        key = (unit_of(end), start, end, "sram" if path["macros"] != "-" else "-", port, crossing)
        entry = classes.setdefault(key, {"worst": path["slack"], "count": 0, "stages": 0, "path": path})
        entry["count"] += 1
        entry["stages"] = max(entry["stages"], path["stages"])
        if path["slack"] < entry["worst"]:
            entry["worst"] = path["slack"]
            entry["path"] = path
    return sorted(classes.items(), key=lambda item: item[1]["worst"])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    checklib.add_layout_arguments(parser)
    parser.add_argument("--corner", default="SS")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--slack-max", type=float, default=0.0, help="ps: endpoints below this are listed")
    parser.add_argument("--fail-below", type=float, default=None, help="ps: a worse endpoint fails the run")
    parser.add_argument("--top", type=int, default=40, help="classes printed")
    parser.add_argument("--name", default="layout", help="name of the output folder")
    parser.add_argument("--out", default=checklib.BUILD_DIR, help="folder for the sessions' files")
    args = parser.parse_args()

    modes = checklib.pairs_argument(args.sdc, "SDC")
    spefs = checklib.pairs_argument(args.spef, "SPEF")
    if args.mode not in modes:
        raise CannotRun("no constraints for mode %s (--sdc MODE=FILE)" % args.mode)
    if spefs and args.corner not in spefs:
        raise CannotRun("no SPEF for corner %s" % args.corner)
    out_dir = checklib.work_dir(os.path.abspath(args.out), "path_classes", args.name)
    out_file = os.path.join(out_dir, "%s_%s.txt" % (args.mode, args.corner))
    checklib.timing_session("path_classes.tcl", args, args.corner, args.mode, modes[args.mode],
                            spefs.get(args.corner), out_file, {"CHECK_SLACK_MAX": str(args.slack_max)})
    paths = read_result(out_file)
    classes = classify(paths)

    print("layout: %s" % os.path.abspath(args.def_file))
    print("parasitics: %s" % (spefs[args.corner] if spefs else "estimated from placement"))
    print("clocks: %s" % ("propagated" if args.clock_tree_built else "ideal, since the layout has no clock trees"))
    print("corner %s, mode %s: %d endpoints below %.1f ps in %d classes"
          % (args.corner, args.mode, len(paths), args.slack_max, len(classes)))
    print("%9s %6s %6s  %-10s %-5s %-4s %-20s  %s" % ("worst ps", "ends", "stages", "unit", "sram", "port",
                                                      "crossing", "start group -> end group"))
    for (unit, start, end, sram, port, crossing), entry in classes[:args.top]:
        print("%9.1f %6d %6d  %-10s %-5s %-4s %-20s  %s -> %s" % (entry["worst"], entry["count"], entry["stages"],
                                                                 unit, sram, port, crossing, start, end))
    if len(classes) > args.top:
        rest = classes[args.top:]
        print("... %d more classes, %d endpoints, best worst slack %.1f ps"
              % (len(rest), sum(entry["count"] for _, entry in rest), rest[-1][1]["worst"]))
    by_unit = collections.Counter()
    for key, entry in classes:
        by_unit[key[0]] += entry["count"]
    print("endpoints by unit: " + ", ".join("%s %d" % item for item in by_unit.most_common()))

    misses = []
    if args.fail_below is not None and paths and paths[0]["slack"] < args.fail_below:
        misses.append("worst %s %s setup slack %.1f ps is below %.1f ps (%s to %s)"
                      % (args.corner, args.mode, paths[0]["slack"], args.fail_below, paths[0]["start"], paths[0]["end"]))
    return checklib.finish("path_classes", misses)


if __name__ == "__main__":
    checklib.main_guard("path_classes", main)
