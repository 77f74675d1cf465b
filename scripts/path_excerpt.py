#!/usr/bin/env python3
# ============================================================================
# path_excerpt.py : worst setup and hold path of each mode and corner
# ============================================================================

import argparse
import collections
import os
import re
import sys

import checklib
from checklib import CannotRun

MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")
CHECKS = (("setup", "setup.rpt"), ("hold", "hold.rpt"))

STAGE = re.compile(r"^\s*(?:\d+\s+[-\d.]+\s+)?([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([\^v])\s+(\S+)\s+\((\S+)\)\s*$")
POINT = re.compile(r"^\s*[-\d.]+(?:\s+[-\d.]+)?\s+[a-z][a-z ()_]*\S\s*$")
CLOCK_PINS = ("/CLK", "/clk", "/CE")
SLACK = re.compile(r"^\s*([-\d.]+)\s+slack \((MET|VIOLATED)\)\s*$")


def split_paths(text, path):
    """Paths of one report, each as its list of lines."""
    paths = []
    current = None
    for line in text.splitlines():
        if line.startswith("Startpoint:"):
            current = [line]
            paths.append(current)
        elif current is not None:
            current.append(line)
    if not paths:
        raise CannotRun("%s holds no path" % path)
    return paths


def read_path(lines, path):
    """Start, end, clocks, slack and stages of one reported path."""
    result = {"start": lines[0].split(None, 1)[1].strip(), "end": None, "launch": None, "capture": None,
              "slack": None, "data": [], "launch_clock_ps": None, "capture_clock_ps": None}
    arrival = []
    required = []
    external = None
    side = arrival
    for number, line in enumerate(lines[1:], 2):
        words = line.split()
        if line.startswith("Endpoint:"):
            result["end"] = line.split(None, 1)[1].strip()
            continue
        if "clocked by" in line:
            result["capture" if result["end"] else "launch"] = line.rsplit("clocked by", 1)[1].strip(" )")
            continue
        match = SLACK.match(line)
        if match:
            result["slack"] = float(match.group(1))
            break
        if not words or line.startswith(("Path ", "Fanout", "---")):
            continue
        if "data arrival time" in line:
            side = required
            continue
        match = STAGE.match(line)
        if match:
            side.append((float(match.group(2)), float(match.group(3)), match.group(5), match.group(6)))
            continue
        if "input external delay" in line and side is arrival:
            external = len(arrival)
            continue
        if POINT.match(line):
            continue
        raise CannotRun("unparsed line %d of a path in %s: %s" % (number, path, line.strip()[:120]))
    if result["slack"] is None or result["end"] is None or not arrival:
        raise CannotRun("a path in %s has no endpoint, stages or slack" % path)

    # The data path starts after the input delay, or at the launching
    # register's clock pin, the last clock pin ahead of the endpoint.
    if external is not None:
        first = external
        if external:
            result["launch_clock_ps"] = arrival[external - 1][1] * 1000.0
    else:
        clock_pins = [index for index, stage in enumerate(arrival[:-1]) if stage[2].endswith(CLOCK_PINS)]
        first = clock_pins[-1] if clock_pins else 0
        if clock_pins:
            result["launch_clock_ps"] = arrival[first][1] * 1000.0
    result["data"] = [(delay, name, cell) for delay, _time, name, cell in arrival[first:] if cell != "in"]
    capture = [stage for stage in required if stage[2].endswith(CLOCK_PINS)]
    if capture:
        result["capture_clock_ps"] = capture[-1][1] * 1000.0
    return result


def dominant(data, count=3):
    """Cell types that take most of the data path's delay."""
    by_type = collections.defaultdict(lambda: [0, 0.0])
    for delay, _name, cell in data:
        kind = re.sub(r"_ASAP7_75t_\w+$", "", cell)
        by_type[kind][0] += 1
        by_type[kind][1] += delay
    ranked = sorted(by_type.items(), key=lambda item: -item[1][1])[:count]
    return ", ".join("%d x %s %.0f ps" % (stages, kind, total * 1000.0) for kind, (stages, total) in ranked)


def worst_of(report):
    text = open(report).read()
    paths = [read_path(lines, report) for lines in split_paths(text, report)]
    return min(paths, key=lambda item: item["slack"])


def main():
    parser = argparse.ArgumentParser(description="Worst setup and hold path of each mode and corner")
    parser.add_argument("--timing", required=True, help="the sign-off run's timing folder")
    args = parser.parse_args()
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            for check, name in CHECKS:
                report = checklib.need_file(os.path.join(args.timing, mode, corner, name), "%s report" % check)
                rows.append((mode, corner, check, worst_of(report)))
    print("%-6s %-3s %-6s %9s  %-10s %-10s %s" % ("mode", "cor", "check", "slack ps", "launch", "capture", "path"))
    for mode, corner, check, path in rows:
        print("%-6s %-3s %-6s %9.1f  %-10s %-10s %s -> %s" % (mode, corner, check, path["slack"] * 1000.0,
                                                              path["launch"] or "-", path["capture"] or "-",
                                                              path["start"], path["end"]))
        clocks = []
        if path["launch_clock_ps"] is not None:
            clocks.append("launch clock %.1f ps" % path["launch_clock_ps"])
        if path["capture_clock_ps"] is not None:
            clocks.append("capture clock %.1f ps" % (path["capture_clock_ps"] - 0.0))
        print("%31s %d stages, %s%s" % ("", len(path["data"]), dominant(path["data"]),
                                        (" (" + ", ".join(clocks) + ")") if clocks else ""))
    print("path_excerpt: %d reports read" % len(rows))
    return 0


if __name__ == "__main__":
    sys.exit(checklib.main_guard("path_excerpt", main))
