#!/usr/bin/env python3
# ============================================================================
# pins.py : port order and pin positions on the die edges
# ============================================================================

import argparse
import json
import re
import sys

# ----------------------------------------------------------------------------
# Edge plan
# ----------------------------------------------------------------------------
# North: the wide ports in the slice hub's order, low bit first.
NORTH_PREFIXES = ("host_", "dram_", "media_")

# South: groups from west to east, each drawn toward its target, given as a
# share of the die width. APB, its clock and the link clock sit west over
# their logic, clk_core in the gap between the tag pairs and clk_media east.
SOUTH_GROUPS = (
    (0.10, ("apb_*", "pclk", "rst_apb_n")),
    (0.22, ("scan_*", "clk_link", "rst_link_n")),
    (0.50, ("clk_core", "rst_core_n")),
    (0.88, ("clk_media", "rst_media_n")),
)


def read_ports(netlist, top):
    """Ports of the top module as (name, direction, bits) in declaration order."""
    text = open(netlist).read()
    start = re.search(r"^\s*module\s+%s\b" % re.escape(top), text, re.M)
    if not start:
        sys.exit("pins: module %s not found in %s" % (top, netlist))
    body = text[start.end():text.index("endmodule", start.end())]
    ports = []
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[(\d+):(\d+)\]\s*)?([\w$]+)\s*;", body, re.M):
        direction, _, msb, lsb, name = match.groups()
        if msb is None:
            ports.append((name, direction, [name]))
        else:
            msb, lsb = int(msb), int(lsb)
            step = 1 if msb >= lsb else -1
            bits = ["%s[%d]" % (name, i) for i in range(lsb, msb + step, step)]
            ports.append((name, direction, bits))
    if not ports:
        sys.exit("pins: no ports read from %s" % netlist)
    return ports


def track_positions(layer, low, high):
    """Track centres of a vertical layer between two x values."""
    first = layer["offset"] + layer["pitch"] * max(0, int((low - layer["offset"]) / layer["pitch"]) + 1)
    positions = []
    x = first
    while x <= high:
        positions.append(round(x, 4))
        x += layer["pitch"]
    return positions


def spread(bits, layers, low, high, min_tracks):
    """Evenly spread the bits over low..high, snapped to their layer's tracks."""
    count = len(bits)
    step = (high - low) / count
    for layer in layers:
        needed = min_tracks * layer["pitch"]
        if step * len(layers) < needed - 1e-9:
            sys.exit("pins: %d pins over %.1f um leave %.3f um between %s pins, below %d tracks"
                     % (count, high - low, step * len(layers), layer["name"], min_tracks))
    placed = []
    last = {}
    for i, bit in enumerate(bits):
        layer = layers[i % len(layers)]
        x = low + (i + 0.5) * step
        tracks = track_positions(layer, x - layer["pitch"], x + layer["pitch"])
        snapped = min(tracks, key=lambda c: abs(c - x))
        if layer["name"] in last and snapped - last[layer["name"]] < min_tracks * layer["pitch"] - 1e-9:
            snapped = last[layer["name"]] + min_tracks * layer["pitch"]
        last[layer["name"]] = snapped
        placed.append((bit, layer["name"], snapped))
    return placed


def blocked(macros, edge_y, reach):
    """x ranges of the edge that macros within reach of it cover."""
    ranges = []
    for macro in macros:
        lx, ly, ux, uy = macro["box"]
        if abs(ly - edge_y) <= reach or abs(uy - edge_y) <= reach:
            ranges.append((lx - reach, ux + reach))
    return sorted(ranges)


def free_runs(low, high, ranges):
    runs = []
    x = low
    for lx, ux in ranges:
        if lx > x:
            runs.append((x, min(lx, high)))
        x = max(x, ux)
    if x < high:
        runs.append((x, high))
    return [run for run in runs if run[1] > run[0]]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--layout", required=True, help="die, core, tracks and macros as JSON")
    parser.add_argument("--out", required=True, help="Tcl file of place_pin commands")
    parser.add_argument("--table", required=True, help="pin table, one pin a line")
    args = parser.parse_args()

    layout = json.load(open(args.layout))
    die = layout["die"]
    layers = [layout["tracks"][name] for name in layout["pin_layers"]]
    for layer, name in zip(layers, layout["pin_layers"]):
        layer["name"] = name
    min_tracks = layout["pin_min_tracks"]
    avoid = layout["corner_avoidance"]
    ports = read_ports(args.netlist, args.top)

    # Sides
    north = []
    south_bits = {}
    for name, direction, bits in ports:
        if name.startswith(NORTH_PREFIXES):
            north.extend(bits)
        else:
            south_bits[name] = bits
    placements = []

    # North edge
    low, high = die[0] + avoid, die[2] - avoid
    for bit, layer, x in spread(north, layers, low, high, min_tracks):
        placements.append((bit, layer, x, die[3], "north"))

    # South edge
    runs = free_runs(die[0] + avoid, die[2] - avoid, blocked(layout["macros"], layout["core"][1], 2.0))
    taken = []
    assigned = set()
    for target, patterns in SOUTH_GROUPS:
        bits = []
        for pattern in patterns:
            regex = re.compile("^" + pattern.replace("*", ".*") + "$")
            for name in south_bits:
                if regex.match(name) and name not in assigned:
                    bits.extend(south_bits[name])
                    assigned.add(name)
        if not bits:
            sys.exit("pins: no south port matches %s" % " ".join(patterns))
        pitch = max(layer["pitch"] for layer in layers) * min_tracks * 2 / len(layers)
        width = len(bits) * pitch
        centre = die[0] + target * (die[2] - die[0])
        best = None
        for run_low, run_high in runs:
            if run_high - run_low < width:
                continue
            start = min(max(centre - width / 2, run_low), run_high - width)
            clash = any(start < ux and start + width > lx for lx, ux in taken)
            if clash:
                for lx, ux in taken:
                    if start < ux and start + width > lx:
                        start = ux if ux + width <= run_high else lx - width
                if start < run_low or any(start < ux and start + width > lx for lx, ux in taken):
                    continue
            cost = abs(start + width / 2 - centre)
            if best is None or cost < best[0]:
                best = (cost, start)
        if best is None:
            sys.exit("pins: no room on the south edge for %s" % " ".join(patterns))
        start = best[1]
        taken.append((start, start + width))
        for bit, layer, x in spread(bits, layers, start, start + width, min_tracks):
            placements.append((bit, layer, x, die[1], "south"))

    missing = set(south_bits) - assigned
    if missing:
        sys.exit("pins: no edge for %s" % " ".join(sorted(missing)))

    # Output
    with open(args.out, "w") as tcl, open(args.table, "w") as table:
        for bit, layer, x, y, side in placements:
            tcl.write("place_pin -pin_name {%s} -layer %s -location {%.4f %.4f} -force_to_die_boundary\n"
                      % (bit, layer, x, y))
            table.write("%s %s %s %.4f\n" % (bit, side, layer, x))
    print("pins: %d north, %d south" % (sum(1 for p in placements if p[4] == "north"),
                                         sum(1 for p in placements if p[4] == "south")))


if __name__ == "__main__":
    main()
