#!/usr/bin/env python3
# ============================================================================
# spare_check.py : spare-cell islands, their ties and their reach
# ============================================================================

import argparse
import collections
import re

import numpy

import checklib
from checklib import CannotRun

SPARE_NAME = re.compile(r"^spare_(\w+)_([a-z][a-z0-9]*)_(\d+)$")
TIES = ("tiehi", "tielo")
SWAPPED = ("E", "W", "FE", "FW")


def parse_mix(text):
    """kind -> (cell, count) from kind:cell:count entries."""
    mix = collections.OrderedDict()
    for entry in text.split():
        parts = entry.split(":")
        if len(parts) != 3 or not re.fullmatch(r"[a-z][a-z0-9]*", parts[0]) or not parts[2].isdigit() \
                or int(parts[2]) < 1 or parts[0] in TIES:
            raise CannotRun("unparsed mix entry %s (kind:cell:count)" % entry)
        mix[parts[0]] = (parts[1], int(parts[2]))
    if not mix:
        raise CannotRun("the mix is empty")
    return mix


ORIENTS = {"R0": "N", "R90": "W", "R180": "S", "R270": "E", "MY": "FN", "MXR90": "FW", "MX": "FS", "MYR90": "FE"}
MAP_COLUMNS = ["instance", "island", "kind", "cell", "x_um", "y_um", "orient", "status"]
MAP_FLAGS = ["used", "dont_touch"]


def read_map(path):
    """Rows of a spare map by instance, and its flag columns."""
    checklib.need_file(path, "spare map")
    rows = {}
    header = None
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            fields = line.split(",")
            if header is None:
                flags = fields[len(MAP_COLUMNS):]
                if fields[:len(MAP_COLUMNS)] != MAP_COLUMNS or len(set(flags)) != len(flags) \
                        or any(flag not in MAP_FLAGS for flag in flags):
                    raise CannotRun("spare map %s has the header %s, not %s with any of %s"
                                    % (path, line, ",".join(MAP_COLUMNS), ",".join(MAP_FLAGS)))
                header = fields
                continue
            if len(fields) != len(header):
                raise CannotRun("unparsed spare map line: %s" % line[:120])
            row = dict(zip(header, fields))
            for flag in flags:
                if row[flag] not in ("0", "1"):
                    raise CannotRun("spare map gives %s %s for %s, not 0 or 1" % (flag, row[flag], fields[0]))
            rows[fields[0]] = row
    if header is None:
        raise CannotRun("spare map %s has no header" % path)
    return rows, flags


def read_back_map(rows, spare_names, components, mix, units, used, listed, flops):
    """Differences between the spare map and the DEF's spare cells.

    used: spares that the DEF shows in use. listed: the spares named by
    --used, or None. flops: spare flops, which carry no dont_touch.
    """
    differences = []
    names = {name.lstrip("\\") for name in spare_names}
    for name in sorted(names - set(rows)):
        differences.append("%s is in the DEF, not in the spare map" % name)
    for name in sorted(set(rows) - names):
        differences.append("%s is in the spare map, not in the DEF" % name)
    for name in sorted(names & set(rows)):
        row = rows[name]
        master, placed, status = components[name]
        parsed = parse_spare(name, mix)
        expected = {"cell": master, "status": "FIRM" if status == "FIXED" else status}
        if parsed:
            expected["island"], expected["kind"] = parsed[0], parsed[1]
        if placed:
            expected["x_um"] = "%.3f" % (placed[0] / units)
            expected["y_um"] = "%.3f" % (placed[1] / units)
            row = dict(row, orient=ORIENTS.get(row["orient"], row["orient"]))
            expected["orient"] = placed[2]
        if "used" in row:
            expected["used"] = "1" if name in used else "0"
        for column, value in expected.items():
            if row[column] != value:
                differences.append("spare map gives %s %s for %s, the DEF %s" % (column, row[column], name, value))
        if "used" in row and listed is not None and row["used"] != ("1" if name in listed else "0"):
            differences.append("spare map gives used %s for %s, which --used %s"
                               % (row["used"], name, "lists" if name in listed else "does not list"))
        if "dont_touch" in row:
            if name in flops and row["dont_touch"] != "0":
                differences.append("spare map gives dont_touch 1 for the spare flop %s, which the tree builder "
                                   "refuses" % name)
            elif name not in flops and row["dont_touch"] != "1":
                differences.append("spare map gives dont_touch 0 for %s, which must keep it"
                                   % name)
    return differences


def parse_spare(name, kinds):
    """(island, kind, number) of a spare name, or None."""
    match = SPARE_NAME.match(name)
    if not match or (match.group(2) not in kinds and match.group(2) not in TIES) or int(match.group(3)) < 1:
        return None
    return match.group(1), match.group(2), int(match.group(3))


def net_ends(connections, own, components, pins):
    """Loads and other drivers of a net, leaving out one's own pin."""
    loads = []
    drivers = []
    for instance, pin in connections:
        if (instance, pin) == own:
            continue
        if instance == "PIN":
            loads.append((instance, pin))
            continue
        direction = pins[components[instance][0]].get(pin, ("", ""))[0]
        if not direction:
            raise CannotRun("the LEF gives no pin %s of %s (instance %s)" % (pin, components[instance][0], instance))
        (drivers if direction == "OUTPUT" else loads).append((instance, pin))
    return loads, drivers


def place_text(placed, units):
    if placed is None:
        return "no place"
    return "(%.3f, %.3f) %s" % (placed[0] / units, placed[1] / units, placed[2])


def cell_box(placed, size, units):
    """Lower-left and upper-right corner of a placed cell, in um."""
    x, y, orient = placed
    width, height = size
    if orient in SWAPPED:
        width, height = height, width
    return x / units, y / units, x / units + width, y / units + height


def nearest(cells, points, chunk=8192):
    """Manhattan distance from every cell centre to the nearest point."""
    distance = numpy.empty(len(cells))
    for start in range(0, len(cells), chunk):
        block = cells[start:start + chunk]
        spans = numpy.abs(block[:, None, 0] - points[None, :, 0]) + numpy.abs(block[:, None, 1] - points[None, :, 1])
        distance[start:start + chunk] = spans.min(axis=1)
    return distance


def find_channels(blocks, pitch):
    """Strips between two macros side by side, narrower and taller than the pitch."""
    channels = []
    for left in blocks:
        for right in blocks:
            gap = right[0] - left[2]
            bottom = max(left[1], right[1])
            top = min(left[3], right[3])
            if gap <= 0 or gap >= pitch or top - bottom <= pitch:
                continue
            between = any(other[0] >= left[2] and other[2] <= right[0] and other[3] > bottom and other[1] < top
                          for other in blocks if other is not left and other is not right)
            if not between:
                channels.append((left[2], bottom, right[0], top, left[4], right[4]))
    return channels


def main():
    parser = argparse.ArgumentParser(description="Spare-cell islands of a DEF: mix, ties, outputs, count and reach")
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--lef", nargs="*", default=None, help="LEF files (default: the kit's)")
    parser.add_argument("--platform", help="platform folder (default: $FLOW_HOME/platforms/asap7)")
    parser.add_argument("--mix", required=True, help="kind:cell:count of one island, as the flow's SPARE_MIX")
    parser.add_argument("--tiehi", default="TIEHIx1_ASAP7_75t_L", help="cell of each island's TIEHI")
    parser.add_argument("--tielo", default="TIELOx1_ASAP7_75t_L", help="cell of each island's TIELO")
    parser.add_argument("--islands", type=int, required=True, help="number of islands that the specification gives")
    parser.add_argument("--island-width-um", type=float, default=3.348)
    parser.add_argument("--island-rows", type=int, default=2)
    parser.add_argument("--reach-um", type=float, default=30.0)
    parser.add_argument("--pitch-um", type=float, default=28.0, help="island pitch, which bounds a channel")
    parser.add_argument("--map", help="spare map (CSV) to read back against the DEF")
    parser.add_argument("--used", nargs="+", metavar="NAME",
                        help="spares that a change uses; every other spare must stay unused")
    parser.add_argument("--base-def", help="DEF of the release whose spares the change started from; every spare "
                                           "keeps its cell and place, and every spare not in --used its nets")
    parser.add_argument("--require-dont-touch", action="store_true",
                        help="fail unless the spare map has a dont_touch column, which --used also requires; "
                             "the column is checked wherever a map has it")
    parser.add_argument("--report", help="copy of the printed report")
    args = parser.parse_args()

    mix = parse_mix(args.mix)
    lefs = args.lef if args.lef else checklib.kit_lefs(checklib.platform_dir(args.platform))
    macros = checklib.read_lef_macros(lefs)
    pins = checklib.read_lef_pins(lefs)
    design = checklib.read_def(args.def_file, status=True)
    units = float(design["units"])
    components = design["components"]
    for name, (master, _, _) in components.items():
        if master not in macros or macros[master]["size"] is None or master not in pins:
            raise CannotRun("no LEF view of %s (instance %s)" % (master, name))
    spare_names = [name for name in components if checklib.is_spare(name)]
    if not spare_names:
        raise CannotRun("the DEF has no spare_ cell")
    nets = checklib.read_def_nets(args.def_file)
    for net, connections in nets.items():
        for instance, _ in connections:
            if instance != "PIN" and instance not in components:
                raise CannotRun("net %s names %s, which is not a component" % (net, instance))
    connected = checklib.pin_nets(nets)
    tie_nets = checklib.spare_tie_nets(components, nets, pins, macros)
    row_height = checklib.row_height(design)
    lines = []
    misses = []

    def show(text=""):
        lines.append(text)
        print(text)

    # ------------------------------------------------------------------------
    # Names, status and masters
    # ------------------------------------------------------------------------
    islands = collections.OrderedDict()
    cells = {"tiehi": args.tiehi, "tielo": args.tielo}
    cells.update((kind, cell) for kind, (cell, _) in mix.items())
    for name in sorted(spare_names):
        master, placed, status = components[name]
        parsed = parse_spare(name.lstrip("\\"), mix)
        if parsed is None:
            misses.append("%s does not parse as spare_<island>_<kind>_<n> with a kind of the mix" % name)
            continue
        island, kind, number = parsed
        islands.setdefault(island, collections.defaultdict(list))[kind].append((number, name))
        if status != "FIXED":
            misses.append("%s is %s, not FIXED" % (name, status or "without a placement"))
        if master != cells[kind]:
            misses.append("%s is a %s, the mix gives %s for %s" % (name, master, cells[kind], kind))

    # Spares that the change uses
    listed = None
    if args.used:
        listed = set()
        for name in args.used:
            parsed = parse_spare(name, mix)
            if name not in components:
                misses.append("--used names %s, which is not in the DEF" % name)
            elif parsed is None:
                misses.append("--used names %s, which is not a spare" % name)
            elif parsed[1] in TIES:
                misses.append("--used names %s, which is a tie cell, not a spare" % name)
            else:
                listed.add(name)

    # ------------------------------------------------------------------------
    # Island size
    # ------------------------------------------------------------------------
    island_boxes = {}
    height_limit = args.island_rows * row_height
    for island, kinds in islands.items():
        boxes = [cell_box(components[name][1], macros[components[name][0]]["size"], units)
                 for members in kinds.values() for _, name in members if components[name][1]]
        if not boxes:
            continue
        box = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
        island_boxes[island] = box
        width, height = box[2] - box[0], box[3] - box[1]
        if width > args.island_width_um + 0.5 / units or height > height_limit + 0.5 / units:
            misses.append("island %s spans %.3f x %.3f um, over %.3f x %.3f um"
                          % (island, width, height, args.island_width_um, height_limit))

    # ------------------------------------------------------------------------
    # Ties and outputs
    # ------------------------------------------------------------------------
    used_rows = []
    for island, kinds in islands.items():
        island_ties = {}
        for tie in TIES:
            for _, name in kinds.get(tie, []):
                for pin in checklib.signal_pins(pins, components[name][0], "OUTPUT"):
                    net = connected.get((name, pin))
                    if net is None:
                        misses.append("%s/%s drives no net" % (name, pin))
                    else:
                        island_ties[net] = (name, pin)
        members = set()
        for kind, entries in kinds.items():
            if kind in TIES:
                continue
            for _, name in entries:
                master = components[name][0]
                inputs = checklib.signal_pins(pins, master, "INPUT")
                members.update((name, pin) for pin in inputs)

                # Spares in --used
                if listed is not None and name in listed:
                    places = []
                    functional = 0
                    for pin in inputs:
                        net = connected.get((name, pin))
                        places.append("%s=%s" % (pin, net or "-"))
                        if net is None:
                            misses.append("%s/%s is on no net" % (name, pin))
                        elif net in tie_nets and tie_nets[net] != island:
                            misses.append("%s/%s is on tie net %s of island %s, not of its own island %s"
                                          % (name, pin, net, tie_nets[net], island))
                        elif net not in tie_nets:
                            functional += 1
                    if not functional:
                        misses.append("%s is in --used, but every input is still on a tie net or on no net" % name)
                    for pin in checklib.signal_pins(pins, master, "OUTPUT"):
                        net = connected.get((name, pin))
                        if net is None:
                            places.append("%s=-" % pin)
                            misses.append("%s/%s is on no net, so the used spare drives nothing" % (name, pin))
                            continue
                        loads, drivers = net_ends(nets[net], (name, pin), components, pins)
                        places.append("%s=%s (%d load%s)" % (pin, net, len(loads), "" if len(loads) == 1 else "s"))
                        if not loads:
                            misses.append("%s/%s drives net %s, which has no load" % (name, pin, net))
                        for driver in drivers:
                            misses.append("net %s of %s/%s is also driven by %s/%s" % ((net, name, pin) + driver))
                    used_rows.append((name, island, kind, " ".join(places)))
                    continue

                # Spares left unused
                if listed is not None:
                    found = checklib.spare_used(name, master, connected, pins, tie_nets)
                    if found:
                        places = ["%s on %s" % (pin, "net " + net if net else "no net") for pin, net in found]
                        misses.append("%s is used but not in --used: %s" % (name, ", ".join(places)))
                        continue
                for pin in inputs:
                    net = connected.get((name, pin))
                    if net is None:
                        misses.append("%s/%s is on no net, not tied by island %s" % (name, pin, island))
                    elif net not in island_ties:
                        misses.append("%s/%s is on net %s, not on a tie net of island %s" % (name, pin, net, island))
                for pin in checklib.signal_pins(pins, master, "OUTPUT"):
                    net = connected.get((name, pin))
                    if net is not None and len(nets[net]) > 1:
                        loads = ["%s/%s" % item for item in nets[net] if item != (name, pin)]
                        misses.append("%s/%s drives net %s, which reaches %s" % (name, pin, net, " ".join(loads[:4])))
        for net, driver in island_ties.items():
            for item in nets[net]:
                if item != driver and item not in members:
                    misses.append("tie net %s of island %s also reaches %s/%s" % (net, island, item[0], item[1]))

    # ------------------------------------------------------------------------
    # Counts
    # ------------------------------------------------------------------------
    expected = collections.OrderedDict((kind, count) for kind, (_, count) in mix.items())
    expected.update((tie, 1) for tie in TIES)
    for island, kinds in islands.items():
        for kind, count in expected.items():
            numbers = sorted(number for number, _ in kinds.get(kind, []))
            if len(numbers) != count:
                misses.append("island %s has %d %s, the mix gives %d" % (island, len(numbers), kind, count))
            elif kind not in TIES and numbers != list(range(1, count + 1)):
                misses.append("island %s numbers its %s %s, not 1 to %d"
                              % (island, kind, " ".join(map(str, numbers)), count))
    if len(islands) != args.islands:
        misses.append("the DEF has %d islands, the specification gives %d" % (len(islands), args.islands))

    show("%-10s %s %8s %8s" % ("island", " ".join("%6s" % kind for kind in expected), "x_um", "y_um"))
    for island, kinds in islands.items():
        box = island_boxes.get(island)
        show("%-10s %s %8s %8s" % (island, " ".join("%6d" % len(kinds.get(kind, [])) for kind in expected),
                                   "%.3f" % box[0] if box else "-", "%.3f" % box[1] if box else "-"))
    show("%-10s %s" % ("total", " ".join("%6d" % sum(len(k.get(kind, [])) for k in islands.values())
                                          for kind in expected)))
    show()

    if listed is not None:
        show("Used spares (%d in --used)" % len(args.used))
        show("%-24s %-8s %-6s %s" % ("spare", "island", "kind", "pins and nets"))
        for row in sorted(used_rows):
            show("%-24s %-8s %-6s %s" % row)
        show()

    # ------------------------------------------------------------------------
    # Shares
    # ------------------------------------------------------------------------
    placed_cells = 0
    cell_area = 0.0
    spare_area = 0.0
    for name, (master, _, _) in components.items():
        if checklib.is_physical_only(master, macros):
            continue
        placed_cells += 1
        if macros[master]["class"].startswith("BLOCK"):
            continue
        width, height = macros[master]["size"]
        cell_area += width * height
        if checklib.is_spare(name):
            spare_area += width * height
    show("islands                                 %8d  (specification %d)" % (len(islands), args.islands))
    show("spare cells                             %8d" % len(spare_names))
    show("share of placed cells                   %8.2f %%  (of %d, taps, fill and decap left out)"
         % (100.0 * len(spare_names) / placed_cells, placed_cells))
    show("share of standard-cell area             %8.2f %%  (%.1f of %.1f um2)"
         % (100.0 * spare_area / cell_area, spare_area, cell_area))
    show()

    # ------------------------------------------------------------------------
    # Reach
    # ------------------------------------------------------------------------
    names = []
    centres = []
    for name, (master, placed, _) in components.items():
        if checklib.is_spare(name) or checklib.is_physical_only(master, macros) \
                or macros[master]["class"].startswith("BLOCK"):
            continue
        if placed is None:
            raise CannotRun("standard cell %s is not placed" % name)
        box = cell_box(placed, macros[master]["size"], units)
        names.append(name)
        centres.append(((box[0] + box[2]) / 2, (box[1] + box[3]) / 2))
    if not names:
        raise CannotRun("the DEF has no standard cell besides the spares")
    centres = numpy.array(centres)
    worst = numpy.zeros(len(names))
    worst_kind = numpy.zeros(len(names), dtype=int)
    kinds = list(mix)
    show("%-6s %8s %8s  %s" % ("kind", "spares", "reach", "farthest cell"))
    for index, kind in enumerate(kinds):
        points = []
        for island in islands.values():
            for _, name in island.get(kind, []):
                if components[name][1]:
                    box = cell_box(components[name][1], macros[components[name][0]]["size"], units)
                    points.append(((box[0] + box[2]) / 2, (box[1] + box[3]) / 2))
        if not points:
            misses.append("no placed spare %s, so no cell is within reach of one" % kind)
            show("%-6s %8d %8s" % (kind, 0, "-"))
            continue
        distance = nearest(centres, numpy.array(points))
        far = int(distance.argmax())
        over = int((distance > args.reach_um).sum())
        show("%-6s %8d %8.2f  %s (%.2f, %.2f)" % (kind, len(points), distance[far], names[far],
                                                 centres[far, 0], centres[far, 1]))
        if over:
            misses.append("%d cells are farther than %.1f um from a spare %s, the farthest %s at %.2f um"
                          % (over, args.reach_um, kind, names[far], distance[far]))
        larger = distance > worst
        worst_kind[larger] = index
        worst = numpy.maximum(worst, distance)
    show("spare_reach_um                          %8.2f  (limit %.1f um, %d cells)"
         % (worst.max(), args.reach_um, len(names)))
    show()

    show("Farthest cells")
    show("%8s  %-6s %9s %9s  %s" % ("um", "kind", "x_um", "y_um", "cell"))
    for index in numpy.argsort(-worst, kind="stable")[:10]:
        show("%8.2f  %-6s %9.2f %9.2f  %s" % (worst[index], kinds[worst_kind[index]], centres[index, 0],
                                             centres[index, 1], names[index]))
    show()

    # Channels between macros
    blocks = []
    for name, (master, placed, _) in components.items():
        if macros[master]["class"].startswith("BLOCK") and placed:
            blocks.append(cell_box(placed, macros[master]["size"], units) + (name,))
    channels = find_channels(blocks, args.pitch_um)
    show("Channels (gap under %.1f um, common height over it)" % args.pitch_um)
    if not channels:
        show("  none found")
    for x0, y0, x1, y1, left, right in channels:
        inside = (centres[:, 0] >= x0) & (centres[:, 0] <= x1) & (centres[:, 1] >= y0) & (centres[:, 1] <= y1)
        place = "channel %.2f to %.2f um, %.2f to %.2f um high (%s, %s)" % (x0, x1, y0, y1, left, right)
        if not inside.any():
            show("  %s: no standard cell" % place)
            continue
        index = int(numpy.flatnonzero(inside)[worst[inside].argmax()])
        show("  %s: %d cells, farthest %s, %s at %.2f um" % (place, int(inside.sum()), names[index],
                                                            kinds[worst_kind[index]], worst[index]))

    # ------------------------------------------------------------------------
    # Against the base DEF
    # ------------------------------------------------------------------------
    if args.base_def:
        base = checklib.read_def(args.base_def, status=True)
        base_connected = checklib.pin_nets(checklib.read_def_nets(args.base_def))
        base_spares = {name for name in base["components"] if checklib.is_spare(name)}
        if not base_spares:
            raise CannotRun("the base DEF %s has no spare_ cell" % args.base_def)
        changes = []
        for name in sorted(base_spares - set(spare_names)):
            changes.append("%s of the base DEF is not in the DEF" % name)
        for name in sorted(set(spare_names) - base_spares):
            changes.append("%s is not in the base DEF" % name)
        kept = 0
        for name in sorted(base_spares & set(spare_names)):
            master, placed, status = components[name]
            base_master, base_placed, base_status = base["components"][name]
            if master != base_master:
                changes.append("%s is a %s, the base DEF has a %s" % (name, master, base_master))
                continue
            if placed != base_placed:
                changes.append("%s is at %s, in the base DEF at %s"
                               % (name, place_text(placed, units), place_text(base_placed, units)))
            if status != base_status:
                changes.append("%s is %s, in the base DEF %s" % (name, status, base_status))
            if listed is not None and name in listed:
                continue
            kept += 1
            for pin in checklib.signal_pins(pins, master, "INPUT") + checklib.signal_pins(pins, master, "OUTPUT"):
                net = connected.get((name, pin))
                base_net = base_connected.get((name, pin))
                if net != base_net:
                    changes.append("%s/%s is on %s, in the base DEF on %s"
                                   % (name, pin, "net " + net if net else "no net",
                                      "net " + base_net if base_net else "no net"))
        show("base DEF %s: %d spares, %d held to their nets, %d changes"
             % (args.base_def, len(base_spares), kept, len(changes)))
        misses.extend(changes[:20])
        if len(changes) > 20:
            misses.append("... %d more changes against the base DEF" % (len(changes) - 20))

    # ------------------------------------------------------------------------
    # Spare map
    # ------------------------------------------------------------------------
    need_dont_touch = args.require_dont_touch or listed is not None
    if args.map:
        rows, flags = read_map(args.map)
        if need_dont_touch and "dont_touch" not in flags:
            raise CannotRun("spare map %s has no dont_touch column, which %s requires"
                            % (args.map, "--used" if listed is not None else "--require-dont-touch"))
        if listed is not None and "used" not in flags:
            raise CannotRun("spare map %s has no used column, which --used requires" % args.map)
        used = set()
        flops = set()
        for name in spare_names:
            master = components[name][0]
            if not checklib.SPARE_TIE.match(name.lstrip("\\")) \
                    and checklib.spare_used(name, master, connected, pins, tie_nets):
                used.add(name.lstrip("\\"))
            if any(pins[master][pin] == ("INPUT", "CLOCK") for pin in pins[master]):
                flops.add(name.lstrip("\\"))
        differences = read_back_map(rows, spare_names, components, mix, units, used, listed, flops)
        show("spare map %s: %d rows, %d differences from the DEF%s"
             % (args.map, len(spare_names), len(differences), " (with %s)" % " and ".join(flags) if flags else ""))
        misses.extend(differences[:20])
        if len(differences) > 20:
            misses.append("... %d more differences between the spare map and the DEF" % (len(differences) - 20))
    elif args.require_dont_touch:
        raise CannotRun("--require-dont-touch needs a spare map (--map)")
    elif listed is not None:
        show("dont_touch and the used column not checked: no spare map (--map)")

    if args.report:
        with open(args.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    return checklib.finish("spare_check", misses)


if __name__ == "__main__":
    checklib.main_guard("spare_check", main)
