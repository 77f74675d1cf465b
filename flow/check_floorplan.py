#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : placed layout against the floorplan and scan plan
# ============================================================================

import argparse
import re
import sys

# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------
# Macro roles as (master, instance pattern, DEF orientation). R180 is S, MX
# is FS and MY is FN in DEF.
MACRO_PLAN = (
    ("fakeram7_2048x39", r"u_tag_way0\b", "S"),
    ("fakeram7_2048x39", r"u_tag_way1\b", "FS"),
    ("fakeram7_2048x39", r"u_tag_way2\b", "S"),
    ("fakeram7_2048x39", r"u_tag_way3\b", "FS"),
    ("fakeram7_64x256", r"u_fill\b", "N"),
    ("fakeram7_64x256", r"u_wb_hi\b", "N"),
    ("fakeram7_64x256", r"u_wb_lo\b", "N"),
    ("fakeram7_256x32", r"u_log\b", "FN"),
)
NORTH_PREFIXES = ("host_", "dram_", "media_")
SOUTH_PATTERN = re.compile(r"^(apb_|clk_|pclk|rst_|scan_)")
PASS_THROUGH = re.compile(r"^(BUF|HB|INV|CKINV|CKBUF)")
UTILIZATION_TOLERANCE = 2.0


class Misses:
    def __init__(self):
        self.items = []

    def add(self, text):
        self.items.append(text)
        print("MISS: " + text)


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------
def read_config(path):
    """NAME = value lines of a make include, with continuations."""
    settings = {}
    text = open(path).read().replace("\\\n", " ")
    for line in text.splitlines():
        match = re.match(r"^\s*(?:export\s+)?([A-Z][A-Z0-9_]*)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = " ".join(match.group(2).split("#")[0].split())
    return settings


def read_lefs(paths):
    """Sizes of macros and cells, layer pitches and routing layer order."""
    sizes, pitches, layers = {}, {}, []
    for path in paths:
        macro = layer = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] in ("MACRO", "SITE") and len(words) == 2:
                macro = words[1]
            elif words[0] == "LAYER" and len(words) == 2 and macro is None:
                layer = words[1]
            elif words[0] == "TYPE" and layer and words[1] == "ROUTING" and layer not in layers:
                layers.append(layer)
            elif words[0] == "PITCH" and layer and macro is None and layer not in pitches:
                pitches[layer] = float(words[1])
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "END" and len(words) == 2 and words[1] == macro:
                macro = None
    return sizes, pitches, layers


def read_ports(netlist, top):
    text = open(netlist).read()
    start = re.search(r"^\s*module\s+%s\b" % re.escape(top), text, re.M)
    if not start:
        sys.exit("check: module %s not in %s" % (top, netlist))
    body = text[start.end():text.index("endmodule", start.end())]
    bits = []
    for match in re.finditer(r"^\s*(input|output)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([\w$]+)\s*;", body, re.M):
        _, msb, lsb, name = match.groups()
        if msb is None:
            bits.append(name)
        else:
            low, high = sorted((int(msb), int(lsb)))
            bits.extend("%s[%d]" % (name, i) for i in range(low, high + 1))
    return bits


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    """Die, rows, components, pins, nets and supply layers of a DEF file."""
    design = {"rows": [], "components": {}, "pins": {}, "nets": {}, "special_layers": set(),
              "route_layers": set()}
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design["die"] = tuple(float(v) / units for v in die.groups())

    for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                             text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = match.groups()
        design["rows"].append((site, float(x) / units, float(y) / units, int(count_x), int(step_x) / units))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    for entry in section.group(1).split(";"):
        words = entry.split()
        if len(words) < 3 or words[0] != "-":
            continue
        name, master = unescape(words[1]), words[2]
        placed = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        location = None
        if placed:
            location = (float(placed.group(2)) / units, float(placed.group(3)) / units, placed.group(4))
        design["components"][name] = (master, location)

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    for entry in section.group(1).split(";"):
        words = entry.split()
        if len(words) < 2 or words[0] != "-":
            continue
        name = unescape(words[1])
        net = re.search(r"\+\s+NET\s+(\S+)", entry)
        layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
        placed = re.search(r"\+\s+(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        special = "+ SPECIAL" in entry or "+ USE POWER" in entry or "+ USE GROUND" in entry
        design["pins"][name] = {
            "net": unescape(net.group(1)) if net else None,
            "layer": layer.group(1) if layer else None,
            "at": (float(placed.group(2)) / units, float(placed.group(3)) / units) if placed else None,
            "special": special,
        }

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if section:
        for entry in section.group(1).split(";"):
            head = re.match(r"\s*-\s+(\S+)", entry)
            if not head:
                continue
            net = unescape(head.group(1))
            connections = []
            for comp, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0]):
                connections.append((unescape(comp), pin))
            design["nets"][net] = connections
            for layer in re.findall(r"(?:ROUTED|NEW)\s+(\S+)", entry):
                design["route_layers"].add(layer)

    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if section:
        for layer in re.findall(r"(?:ROUTED|NEW|SHAPE\s+\S+)\s+(M\d+)", section.group(1)):
            design["special_layers"].add(layer)
    return design


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
def core_box(design):
    rows = design["rows"]
    if not rows:
        return None
    return (min(r[1] for r in rows), min(r[2] for r in rows),
            max(r[1] + r[3] * r[4] for r in rows), max(r[2] for r in rows))


def find_macros(design, sizes, misses):
    placed = {}
    for master, pattern, orient in MACRO_PLAN:
        found = [name for name, (cell, _) in design["components"].items()
                 if cell == master and re.search(pattern, name)]
        if len(found) != 1:
            misses.add("%d instances of %s match %s, expected one" % (len(found), master, pattern))
            continue
        name = found[0]
        location = design["components"][name][1]
        if location is None:
            misses.add("macro %s is not placed" % name)
            continue
        width, height = sizes[master]
        if location[2] in ("E", "W", "FE", "FW"):
            width, height = height, width
        placed[pattern] = (name, orient, location[2], (location[0], location[1],
                                                       location[0] + width, location[1] + height))
    return placed


def check_utilization(design, sizes, settings, misses):
    core = core_box(design)
    if core is None:
        misses.add("the floorplan has no rows")
        return
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    area = 0.0
    for name, (master, _) in design["components"].items():
        if master.startswith("TAPCELL"):
            continue
        if master not in sizes:
            misses.add("no LEF size for %s" % master)
            return
        area += sizes[master][0] * sizes[master][1]
    utilization = 100.0 * area / core_area
    target = float(settings["CORE_UTILIZATION"])
    print("utilization at the floorplan %.2f %% (target %.1f %%)" % (utilization, target))
    if abs(utilization - target) > UTILIZATION_TOLERANCE:
        misses.add("utilization %.2f %% is not within %.1f of %.1f %%" % (utilization, UTILIZATION_TOLERANCE, target))


def check_outline(design, settings, misses):
    lx, ly, ux, uy = design["die"]
    aspect = (ux - lx) / (uy - ly)
    target = float(settings["DIE_ASPECT"])
    print("die %.3f x %.3f um, aspect %.3f" % (ux - lx, uy - ly, aspect))
    if abs(aspect - target) > 0.01:
        misses.add("die aspect %.3f is not %.2f with the long edge north" % (aspect, target))


def check_macros(design, placed, settings, misses, floorplan, sizes):
    core = core_box(floorplan)
    halo_x = float(settings["MACRO_ROWS_HALO_X"])
    halo_y = float(settings["MACRO_ROWS_HALO_Y"])
    for pattern, (name, orient, actual, box) in placed.items():
        if actual != orient:
            misses.add("macro %s is %s, planned %s" % (name, actual, orient))
        if box[0] < core[0] - 1e-3 or box[2] > core[2] + 1e-3 or box[1] < core[1] - 1e-3 or box[3] > core[3] + 1e-3:
            misses.add("macro %s lies outside the core" % name)

    # Positions
    ways = [placed.get(r"u_tag_way%d\b" % way) for way in range(4)]
    if all(ways):
        for way in ways:
            if abs(way[3][1] - core[1]) > 0.1:
                misses.add("tag way %s does not stand on the south edge" % way[0])
        centre = (ways[0][3][0] + ways[3][3][2]) / 2
        if abs(centre - (core[0] + core[2]) / 2) > 0.05 * (core[2] - core[0]):
            misses.add("tag ways are not in the middle of the core")
    column = [placed.get(p) for p in (r"u_fill\b", r"u_wb_hi\b", r"u_wb_lo\b")]
    if all(column):
        for entry in column:
            if abs(entry[3][2] - core[2]) > 0.5:
                misses.add("%s does not stand against the east edge" % entry[0])
        if not column[0][3][1] > column[1][3][1] > column[2][3][1]:
            misses.add("the east column is not fill, wb_hi, wb_lo from the north")
    log = placed.get(r"u_log\b")
    if log and not (log[3][0] < (core[0] + core[2]) / 2 and log[3][1] < (core[1] + core[3]) / 2):
        misses.add("the log SRAM is not in the south-west")

    # Keep-outs: no row and no cell inside a macro's halo
    boxes = [(entry[0], (entry[3][0] - halo_x, entry[3][1] - halo_y, entry[3][2] + halo_x, entry[3][3] + halo_y))
             for entry in placed.values()]
    for site, x, y, count, step in floorplan["rows"]:
        height = sizes[site][1]
        for name, (bx0, by0, bx1, by1) in boxes:
            if x < bx1 - 1e-3 and x + count * step > bx0 + 1e-3 and y < by1 - 1e-3 and y + height > by0 + 1e-3:
                misses.add("a row at (%.2f, %.2f) enters the halo of %s" % (x, y, name))
                break
    inside = 0
    for name, (master, location) in design["components"].items():
        if location is None or master.startswith("fakeram"):
            continue
        for _, (bx0, by0, bx1, by1) in boxes:
            if bx0 + 1e-3 < location[0] < bx1 - 1e-3 and by0 + 1e-3 < location[1] < by1 - 1e-3:
                inside += 1
                break
    if inside:
        misses.add("%d cells stand inside macro halos" % inside)


def check_pins(design, ports, settings, pitches, misses):
    lx, ly, ux, uy = design["die"]
    layers = settings["IO_PLACER_V"].split()
    min_tracks = int(settings["PIN_MIN_TRACKS"])
    north_expected = [bit for bit in ports if bit.startswith(NORTH_PREFIXES)]
    north, by_layer = [], {}
    for bit in ports:
        pin = design["pins"].get(bit)
        if pin is None or pin["at"] is None:
            misses.add("port %s has no placed pin" % bit)
            continue
        x, y = pin["at"]
        side = "north" if abs(y - uy) < 1.0 else "south" if abs(y - ly) < 1.0 else "east or west"
        if bit.startswith(NORTH_PREFIXES):
            if side != "north":
                misses.add("pin %s is on the %s edge, planned north" % (bit, side))
            else:
                north.append((x, bit))
        elif SOUTH_PATTERN.match(bit):
            if side != "south":
                misses.add("pin %s is on the %s edge, planned south" % (bit, side))
        else:
            misses.add("port %s has no planned edge" % bit)
        if pin["layer"] not in layers:
            misses.add("pin %s is on %s, not on %s" % (bit, pin["layer"], " or ".join(layers)))
        by_layer.setdefault((side, pin["layer"]), []).append(x)
    order = [bit for _, bit in sorted(north)]
    expected = [bit for bit in north_expected if bit in set(order)]
    if order != expected:
        first = next(i for i, (a, b) in enumerate(zip(order, expected)) if a != b)
        misses.add("north pins leave port order at %s, where %s was due" % (order[first], expected[first]))
    for (side, layer), xs in by_layer.items():
        xs.sort()
        least = min((b - a for a, b in zip(xs, xs[1:])), default=None)
        if least is not None and layer in pitches and least < min_tracks * pitches[layer] - 1e-4:
            misses.add("%s pins on %s stand %.3f um apart, under %d tracks" % (side, layer, least, min_tracks))


def check_layers(design, settings, layers, misses):
    if settings.get("MIN_ROUTING_LAYER") != "M2" or settings.get("MAX_ROUTING_LAYER") != "M7":
        misses.add("signal routing is set to %s..%s, planned M2..M7"
                   % (settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER")))
    top = layers.index("M7")
    for layer in design["route_layers"]:
        if layer in layers and layers.index(layer) > top:
            misses.add("a signal net is routed on %s" % layer)
    for name, pin in design["pins"].items():
        if not pin["special"] and pin["layer"] in layers and layers.index(pin["layer"]) > top:
            misses.add("signal pin %s is on %s" % (name, pin["layer"]))
    for supply in ("VDD", "VSS"):
        pin = design["pins"].get(supply)
        if pin is None or pin["layer"] != "M9":
            misses.add("supply pin %s is not an M9 strap" % supply)
    for layer in ("M8", "M9"):
        if layer not in design["special_layers"]:
            misses.add("the supply mesh has no %s straps" % layer)


def check_scan(design, settings, misses):
    chains = int(settings["SCAN_CHAINS"])
    # Repair may resize scan flops and latches, so they count by family.
    flop_prefix = re.match(r"[A-Z]+", settings["SCAN_FLOP"]).group(0)
    lockup_prefix = re.match(r"[A-Z]+", settings["SCAN_LOCKUP"]).group(0)
    enable_port = settings["SCAN_ENABLE_PORT"]
    components = design["components"]
    pin_net = {}
    for net, connections in design["nets"].items():
        for comp, pin in connections:
            pin_net[(comp, pin)] = net

    def through_buffers(net, inverted=False):
        """The net and the nets that buffers and inverters drive from it, with their polarity."""
        nets = [(net, inverted)]
        for comp, pin in design["nets"].get(net, []):
            master = components.get(comp, ("",))[0]
            if comp != "PIN" and PASS_THROUGH.match(master) and pin == "A":
                out = pin_net.get((comp, "Y"))
                if out:
                    nets.extend(through_buffers(out, inverted != ("INV" in master)))
        return nets

    # Scan enable
    enable_nets = set()
    for net, connections in design["nets"].items():
        if ("PIN", enable_port) in connections:
            enable_nets.update(n for n, inverted in through_buffers(net) if not inverted)
    # Spare flops have SE tied low and belong to no chain
    flops = {name for name, (master, _) in components.items()
             if master.startswith(flop_prefix) and not name.startswith("spare_")}
    spare_flops = {name for name, (master, _) in components.items()
                   if master.startswith(flop_prefix) and name.startswith("spare_")}
    gates = {name for name, (master, _) in components.items() if master.startswith("ICG")}
    for name in sorted(flops | gates):
        if pin_net.get((name, "SE")) not in enable_nets:
            misses.add("%s has SE off %s" % (name, enable_port))
            break

    def clock_port(net):
        """The input port that a clock net comes from, back through buffers and clock gates."""
        for _ in range(32):
            connections = design["nets"].get(net, [])
            port = next((pin for comp, pin in connections if comp == "PIN"), None)
            if port is not None:
                return port
            driver = next(((comp, pin) for comp, pin in connections
                           if comp != "PIN" and pin in ("Y", "GCLK")), None)
            if driver is None:
                return None
            master = components[driver[0]][0]
            if master.startswith("ICG"):
                net = pin_net.get((driver[0], "CLK"))
            elif PASS_THROUGH.match(master):
                net = pin_net.get((driver[0], "A"))
            else:
                return None
        return None

    # Chains. Where the settings name the clock domains, every chain ends in
    # the last of them, which times the scan outputs.
    end_domain = settings["SCAN_DOMAINS"].split()[-1] if settings.get("SCAN_DOMAINS") else None
    lengths = []
    seen = set()
    for chain in range(chains):
        start = "%s[%d]" % (settings["SCAN_IN_PORT"], chain)
        end = "%s[%d]" % (settings["SCAN_OUT_PORT"], chain)
        net = next((n for n, c in design["nets"].items() if ("PIN", start) in c), None)
        length = 0
        last = None
        while net is not None:
            nets = [n for n, _ in through_buffers(net)]
            loads = [(comp, pin) for n in nets for comp, pin in design["nets"].get(n, [])
                     if comp != "PIN" and ((pin == "SI" and (comp in flops or comp in spare_flops))
                                          or (pin == "D" and components[comp][0].startswith(lockup_prefix)))]
            if any(("PIN", end) in design["nets"].get(n, []) for n in nets):
                if end_domain and last is not None:
                    domain = clock_port(pin_net.get((last, "CLK")))
                    if domain != end_domain:
                        misses.add("chain %d ends on %s, clocked by %s, not %s" % (chain, last, domain, end_domain))
                break
            if len(loads) != 1:
                misses.add("chain %d breaks after %d flops (%d scan loads)" % (chain, length, len(loads)))
                length = None
                break
            comp, pin = loads[0]
            if comp in seen:
                misses.add("chain %d loops at %s" % (chain, comp))
                length = None
                break
            seen.add(comp)
            if comp in spare_flops:
                misses.add("chain %d holds the spare flop %s" % (chain, comp))
            if pin == "SI":
                length += 1
                last = comp
                net = pin_net.get((comp, "QN"))
            else:
                net = pin_net.get((comp, "Q"))
        else:
            misses.add("chain %d does not reach %s" % (chain, end))
            length = None
        lengths.append(length)
    print("scan chains: %s" % " ".join(str(length) for length in lengths))
    counted = [length for length in lengths if length is not None]
    if len(counted) == chains and max(counted) - min(counted) > 1:
        misses.add("chain lengths differ by %d flops" % (max(counted) - min(counted)))
    if spare_flops:
        print("spare flops: %d, on no chain" % len(spare_flops - seen))
    missing = len(flops - seen)
    if counted and missing:
        misses.add("%d scan flops are on no chain" % missing)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan, before scan")
    parser.add_argument("--placed", required=True, help="DEF of the placed design")
    parser.add_argument("--netlist", required=True, help="synthesized netlist, for the port order")
    parser.add_argument("--top", default="pcc_slice")
    parser.add_argument("--config", required=True, help="flow settings")
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    misses = Misses()
    settings = read_config(args.config)
    for key in ("CORE_UTILIZATION", "DIE_ASPECT", "MACRO_ROWS_HALO_X", "MACRO_ROWS_HALO_Y", "IO_PLACER_V",
                "PIN_MIN_TRACKS", "SCAN_CHAINS", "SCAN_FLOP", "SCAN_LOCKUP", "SCAN_ENABLE_PORT",
                "SCAN_IN_PORT", "SCAN_OUT_PORT"):
        if key not in settings:
            sys.exit("check: %s is not set in %s" % (key, args.config))
    sizes, pitches, layers = read_lefs(args.lef)
    ports = read_ports(args.netlist, args.top)
    floorplan = read_def(args.floorplan)
    placed = read_def(args.placed)

    check_utilization(floorplan, sizes, settings, misses)
    check_outline(placed, settings, misses)
    check_macros(placed, find_macros(placed, sizes, misses), settings, misses, floorplan, sizes)
    check_pins(placed, ports, settings, pitches, misses)
    check_layers(placed, settings, layers, misses)
    check_scan(placed, settings, misses)

    if misses.items:
        print("floorplan check: %d misses" % len(misses.items))
        sys.exit(1)
    print("floorplan check: pass")


if __name__ == "__main__":
    main()
