#!/usr/bin/env python3
# ============================================================================
# hold_classes.py : hold cells and area by endpoint class
# ============================================================================

import argparse
import collections
import concurrent.futures
import math
import os
import re

import checklib
from checklib import CannotRun
from netlist import net_name, statements, strip_comments

HOLD_PATTERN = r"hold\d+"
MODES = ("func", "shift")

CLASSES = (
    ("sram", "SRAM inputs"),
    ("port_in", "port inputs"),
    ("port_out", "port outputs"),
    ("crossing", "clk_core and clk_media crossings"),
    ("shift_within", "shift paths within a tree"),
    ("shift_between", "shift paths between trees"),
    ("functional", "other functional paths"),
)
RELATED = ("clk_core", "clk_media")

# Pin roles of the kit's sequential cells
SEQUENTIAL = re.compile(r"^(SDF|DFF|ASYNC_DFF|DLL|DHL|ICG)")
LATCH = re.compile(r"^(DLL|DHL)")


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
INSTANCE = re.compile(r"^([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", re.S)
PIN_START = re.compile(r"\.(\w+)\s*\(")
DECLARATION = re.compile(r"^(input|output|inout|wire)\b\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", re.S)
NET = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bhd][0-9a-fA-FxXzZ]+")


# The netlist reader of the scan check takes no concatenations, which the
# SRAM pins have, so instances are read here again.
def connections(text, where):
    """Net of each pin of one instance, bus pins bit by bit."""
    pins = {}
    position = 0
    while True:
        match = PIN_START.search(text, position)
        if not match:
            break
        depth = 1
        index = match.end()
        while depth and index < len(text):
            if text[index] == "(":
                depth += 1
            elif text[index] == ")":
                depth -= 1
            index += 1
        if depth:
            raise CannotRun("unbalanced connection in %s" % where)
        expression = text[match.end():index - 1].strip()
        position = index
        if not expression:
            continue
        if expression.startswith("{"):
            if not expression.endswith("}"):
                raise CannotRun("unparsed concatenation in %s: %s" % (where, expression[:80]))
            nets = [net_name(net) for net in NET.findall(expression[1:-1])]
            for bit, net in enumerate(reversed(nets)):
                pins["%s[%d]" % (match.group(1), bit)] = net
        else:
            if not NET.fullmatch(expression):
                raise CannotRun("unparsed connection in %s: .%s(%s)" % (where, match.group(1), expression[:80]))
            pins[match.group(1)] = net_name(expression)
    return pins


def read_netlist(path, top):
    text = strip_comments(open(checklib.need_file(path, "netlist"), errors="replace").read())
    start = re.search(r"\bmodule\s+%s\b" % re.escape(top), text)
    if not start:
        raise CannotRun("module %s not found in %s" % (top, path))
    end = text.find("endmodule", start.end())
    if end < 0:
        raise CannotRun("module %s in %s has no endmodule" % (top, path))

    design = {"inputs": set(), "outputs": set(), "instances": {}}
    body = statements(text[start.end():end])
    next(body, None)
    for statement in body:
        if not statement:
            continue
        declaration = DECLARATION.match(statement)
        if declaration:
            kind, _, msb, lsb, names = declaration.groups()
            if kind not in ("input", "output"):
                continue
            for name in names.split(","):
                name = net_name(name)
                if msb is None:
                    bits = [name]
                else:
                    low, high = sorted((int(msb), int(lsb)))
                    bits = ["%s[%d]" % (name, bit) for bit in range(low, high + 1)]
                design["inputs" if kind == "input" else "outputs"].update(bits)
            continue
        if statement.startswith("assign"):
            raise CannotRun("the netlist has an assign, which this trace does not follow: %s" % statement[:120])
        instance = INSTANCE.match(statement)
        if not instance:
            raise CannotRun("unparsed netlist statement: %s" % " ".join(statement.split())[:160])
        cell, name, pins = instance.groups()
        name = net_name(name)
        design["instances"][name] = (cell, connections(pins, name))
    if not design["instances"]:
        raise CannotRun("module %s in %s has no instances" % (top, path))
    return design


def lef_pin_directions(paths):
    directions = {}
    for path in paths:
        macro = pin = None
        for line in open(checklib.need_file(path, "LEF")):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                macro, pin = words[1], None
                directions[macro] = {}
            elif macro and words[0] == "PIN" and len(words) > 1:
                pin = words[1]
            elif macro and pin and words[0] == "DIRECTION" and len(words) > 1:
                directions[macro][pin] = words[1].lower()
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return directions


# ----------------------------------------------------------------------------
# Forward trace
# ----------------------------------------------------------------------------
def net_loads(design, directions):
    drivers = {}
    loads = collections.defaultdict(list)
    for name, (cell, pins) in design["instances"].items():
        if cell not in directions:
            raise CannotRun("no LEF pins for %s (instance %s)" % (cell, name))
        for pin, net in pins.items():
            direction = directions[cell].get(pin)
            if direction is None:
                raise CannotRun("pin %s of %s is not in its LEF" % (pin, cell))
            if direction == "input":
                loads[net].append((name, pin))
            elif direction == "output":
                drivers[net] = (name, pin)
    return drivers, loads


def endpoint_kind(cell, pin, macros):
    if macros.get(cell, {}).get("class", "").startswith("BLOCK"):
        return "sram"
    if not SEQUENTIAL.match(cell):
        return None
    if LATCH.match(cell) and pin == "D":
        return "lockup"
    if pin == "SI":
        return "si"
    if pin == "D":
        return "d"
    if pin == "CLK":
        return "clock"
    return "control"


def trace(design, hold_cells, directions, macros, outputs, loads):
    """Endpoints that each hold cell drives through its chain, with the hold
    cells on the way, and the last cells of chains that end in logic."""
    reach = {}

    def forward(instance, stack):
        if instance in reach:
            return reach[instance]
        if instance in stack:
            raise CannotRun("hold cell %s sits on a loop" % instance)
        stack.add(instance)
        cell, pins = design["instances"][instance]
        found = {}
        for pin, net in pins.items():
            if directions[cell].get(pin) != "output":
                continue
            if net in outputs:
                found[net] = ("port", 0)
            for load, load_pin in loads.get(net, []):
                if load in hold_cells:
                    for endpoint, (kind, count) in forward(load, stack).items():
                        if endpoint not in found or found[endpoint][1] < count:
                            found[endpoint] = (kind, count)
                    continue
                kind = endpoint_kind(design["instances"][load][0], load_pin, macros)
                if kind is None:
                    kind = "logic"
                    load, load_pin = instance, pin
                found["%s/%s" % (load, load_pin)] = (kind, 0)
        stack.discard(instance)
        if not found:
            raise CannotRun("hold cell %s drives nothing" % instance)
        reach[instance] = {endpoint: (kind, count + 1) for endpoint, (kind, count) in found.items()}
        return reach[instance]

    for instance in sorted(hold_cells):
        forward(instance, set())
    return reach


# ----------------------------------------------------------------------------
# Backward walk
# ----------------------------------------------------------------------------
# Used only for endpoints that no mode times, so that the table still
# attributes their cells while the check fails on them.
PASSING = re.compile(r"^(BUF|INV|HB|CKINV)")


def walk_back(design, drivers, net):
    """Register, latch or input port at the start of a buffer run."""
    for _ in range(1000):
        if net in design["inputs"]:
            return net
        driver = drivers.get(net)
        if driver is None:
            return None
        instance, _ = driver
        cell, pins = design["instances"][instance]
        if SEQUENTIAL.match(cell):
            return instance
        if PASSING.match(cell) and "A" in pins:
            net = pins["A"]
            continue
        return None
    return None


def clock_root(design, drivers, instance):
    """Clock port behind a register's clock pin, through buffers and gates."""
    net = design["instances"][instance][1].get("CLK")
    for _ in range(1000):
        if net is None:
            return None
        if net in design["inputs"]:
            return net
        driver = drivers.get(net)
        if driver is None:
            return None
        cell, pins = design["instances"][driver[0]]
        net = pins.get("CLK") if cell.startswith("ICG") else pins.get("A")
    return None


def netlist_class(design, drivers, kind, endpoint):
    """Class from the netlist alone, or None."""
    if kind == "sram":
        return "sram"
    if kind == "port":
        return "port_out"
    if "/" not in endpoint:
        return None
    instance, pin = endpoint.rsplit("/", 1)
    start = walk_back(design, drivers, design["instances"][instance][1].get(pin))
    if start is None:
        return None
    if start in design["inputs"]:
        return "shift_between" if kind in ("si", "lockup") else "port_in"
    launch = clock_root(design, drivers, start)
    capture = clock_root(design, drivers, instance)
    if kind in ("si", "lockup"):
        if kind == "lockup" or LATCH.match(design["instances"][start][0]):
            return "shift_between"
        return "shift_within" if launch is not None and launch == capture else "shift_between"
    if {launch, capture} == set(RELATED):
        return "crossing"
    return "functional"


# ----------------------------------------------------------------------------
# Timing sessions
# ----------------------------------------------------------------------------
def path_fields(words):
    slack = float(words[0])
    if math.isnan(slack) or math.isinf(slack):
        raise ValueError
    times = [None if word == "NA" else float(word) for word in words[3:7]]
    return {"slack": slack, "launch": words[1], "capture": words[2],
            "launch_early": times[0], "launch_late": times[1], "capture_early": times[2],
            "capture_late": times[3], "endpoint": words[7].replace("\\", ""), "start": words[8].replace("\\", "")}


def read_paths(path, endpoints, through_pins):
    """Worst hold path of each endpoint, and through each logic-driving hold cell."""
    paths = {}
    through = {}
    gates = None
    missing = []
    ended = False
    unit = None
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words:
            continue
        try:
            if words[0] == "UNIT":
                unit = words[1] if len(words) > 1 else ""
            elif words[0] == "ENDPOINTS":
                int(words[1])
            elif words[0] == "GATES" and len(words) == 3:
                gates = (int(words[1]), int(words[2]))
            elif words[0] == "MISSING":
                missing.append(words[1])
            elif words[0] == "PATH" and len(words) == 10:
                fields = path_fields(words[1:])
                paths[fields["endpoint"]] = fields
            elif words[0] == "THROUGH" and len(words) == 11:
                through[words[1]] = path_fields(words[2:])
            elif words[0] == "UNTIMED" and len(words) == 2:
                pass
            elif words[0] == "END":
                ended = True
            else:
                raise ValueError
        except (ValueError, IndexError):
            raise CannotRun("unparsed line %d of %s: %s" % (number, path, line.strip()[:160]))
    if not ended or gates is None:
        raise CannotRun("%s ends early" % path)
    if unit not in ("ps", "1ps"):
        raise CannotRun("%s gives times in '%s', not ps" % (path, unit))
    if missing:
        raise CannotRun("%d pins of the netlist are not in the layout, such as %s" % (len(missing), missing[0]))
    strange = [name for name in paths if name not in endpoints] + [name for name in through if name not in through_pins]
    if strange:
        raise CannotRun("the session answered for pin %s, which was not asked for" % strange[0])
    return paths, through, gates


# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------
def pin_kind(netlist, macros, pin):
    if "/" not in pin:
        if pin not in netlist["outputs"]:
            raise CannotRun("path endpoint %s is neither a pin nor an output port" % pin)
        return "port"
    instance, name = pin.rsplit("/", 1)
    if instance not in netlist["instances"]:
        raise CannotRun("path endpoint %s is not in the netlist" % pin)
    kind = endpoint_kind(netlist["instances"][instance][0], name, macros)
    if kind in (None, "clock"):
        raise CannotRun("path endpoint %s is no register, SRAM or port input" % pin)
    return kind


def classify(kind, timing):
    """Class of one endpoint from its kind and the worst hold path of each mode."""
    if kind == "sram":
        return "sram"
    if kind == "port":
        return "port_out"
    func, shift = timing.get("func"), timing.get("shift")
    if kind in ("si", "lockup"):
        path = shift or func
        if kind == "lockup":
            return "shift_between"
        return "shift_within" if path["launch"] == path["capture"] else "shift_between"
    path = func or shift
    if "/" not in path["start"]:
        return "port_in"
    if {path["launch"], path["capture"]} == set(RELATED):
        return "crossing"
    return "functional"


def binding_slack(kind, timing):
    """Slack in the mode that times the endpoint's own kind of path."""
    order = ("shift", "func") if kind in ("si", "lockup") else ("func", "shift")
    for mode in order:
        if mode in timing:
            return timing[mode]["slack"]
    return math.inf


def main():
    parser = argparse.ArgumentParser(description="Hold cells and their area by endpoint class")
    checklib.add_layout_arguments(parser)
    parser.add_argument("--netlist", required=True, help="netlist of the same layout")
    parser.add_argument("--top", default="pcc_slice")
    parser.add_argument("--corner", default="FF")
    parser.add_argument("--pattern", default=HOLD_PATTERN, help="instance names of hold cells (whole name)")
    parser.add_argument("--scan-enable", default="scan_en", help="scan enable port, freed at the clock gates")
    parser.add_argument("--worst", type=int, default=5, help="most-buffered endpoints listed per class")
    parser.add_argument("--out", default=checklib.BUILD_DIR, help="folder for the sessions' files")
    args = parser.parse_args()

    modes = checklib.pairs_argument(args.sdc, "SDC")
    spefs = checklib.pairs_argument(args.spef, "SPEF")
    for mode in MODES:
        if mode not in modes:
            raise CannotRun("the %s constraints (--sdc %s=FILE) are needed" % (mode, mode))
    spef = spefs.get(args.corner)
    if spefs and spef is None:
        raise CannotRun("no SPEF for corner %s" % args.corner)
    out_dir = checklib.work_dir(os.path.abspath(args.out), "hold_classes")

    # Cell areas from the DEF
    lefs = args.lef if args.lef else checklib.kit_lefs(checklib.platform_dir(args.platform))
    macros = checklib.read_lef_macros(lefs)
    layout = checklib.read_def(args.def_file)
    pattern = re.compile(args.pattern)
    cell_area = 0.0
    hold_area = {}
    for name, (master, _) in layout["components"].items():
        if master not in macros or macros[master]["size"] is None:
            raise CannotRun("no LEF size for %s (instance %s)" % (master, name))
        if checklib.is_physical_only(master, macros) or macros[master]["class"].startswith("BLOCK"):
            continue
        width, height = macros[master]["size"]
        cell_area += width * height
        if pattern.fullmatch(name.lstrip("\\")):
            hold_area[name.lstrip("\\")] = width * height
    if not hold_area:
        raise CannotRun("the DEF has no cell named like %s" % args.pattern)

    # Netlist trace
    netlist = read_netlist(args.netlist, args.top)
    for name in hold_area:
        if name not in netlist["instances"]:
            raise CannotRun("hold cell %s of the DEF is not in the netlist" % name)
        if netlist["instances"][name][0] != layout["components"].get(name, layout["components"].get("\\" + name))[0]:
            raise CannotRun("hold cell %s has another master in the netlist than in the DEF" % name)
    extra = [name for name in netlist["instances"] if pattern.fullmatch(name) and name not in hold_area]
    if extra:
        raise CannotRun("%d hold cells of the netlist are not in the DEF, such as %s" % (len(extra), extra[0]))
    directions = lef_pin_directions(lefs)
    drivers, loads = net_loads(netlist, directions)
    reach = trace(netlist, set(hold_area), directions, macros, netlist["outputs"], loads)
    endpoints = {}
    through_pins = set()
    for found in reach.values():
        for endpoint, (kind, _) in found.items():
            if kind == "logic":
                through_pins.add(endpoint)
            else:
                endpoints[endpoint] = kind
    clock_pins = [name for name, kind in endpoints.items() if kind == "clock"]
    if clock_pins:
        raise CannotRun("hold cells reach register clock pin %s" % clock_pins[0])
    print("hold cells %d, endpoints driven %d, chains ending in logic %d"
          % (len(hold_area), len(endpoints), len(through_pins)))

    # Worst hold path of each endpoint, both modes
    endpoint_file = os.path.join(out_dir, "endpoints.txt")
    with open(endpoint_file, "w") as handle:
        for endpoint in sorted(endpoints):
            handle.write(endpoint + "\n")
    through_file = os.path.join(out_dir, "through.txt")
    with open(through_file, "w") as handle:
        for pin in sorted(through_pins):
            handle.write(pin + "\n")

    def run(mode):
        out_file = os.path.join(out_dir, "%s_%s.txt" % (mode, args.corner))
        checklib.timing_session("hold_classes.tcl", args, args.corner, mode, modes[mode], spef,
                                out_file, {"CHECK_ENDPOINTS": endpoint_file, "CHECK_THROUGH": through_file,
                                           "CHECK_PROPAGATE": "1", "CHECK_SCAN_ENABLE": args.scan_enable})
        return read_paths(out_file, endpoints, through_pins)

    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, min(args.jobs, len(MODES)))) as pool:
        sessions = dict(zip(MODES, pool.map(run, MODES)))
    timing = {endpoint: {mode: sessions[mode][0][endpoint] for mode in MODES if endpoint in sessions[mode][0]}
              for endpoint in endpoints}
    for mode in MODES:
        gates, held = sessions[mode][2]
        if gates:
            print("%s: scan enable held at %d pins, %d clock gates left free" % (mode, held, gates))

    # Chains into logic take the endpoint of the worst hold path through
    # their last cell, in the mode where it is tighter.
    resolved = {}
    for pin in sorted(through_pins):
        options = [(sessions[mode][1][pin]["slack"], mode) for mode in MODES if pin in sessions[mode][1]]
        if not options:
            resolved[pin] = pin
            endpoints[pin] = "logic"
            timing[pin] = {}
            continue
        path = sessions[min(options)[1]][1][pin]
        endpoint = path["endpoint"]
        resolved[pin] = endpoint
        if endpoint not in endpoints:
            endpoints[endpoint] = pin_kind(netlist, macros, endpoint)
            timing[endpoint] = {mode: sessions[mode][1][pin] for mode in MODES if pin in sessions[mode][1]}
    for name, found in reach.items():
        for pin in [endpoint for endpoint in found if endpoint in resolved]:
            kind, count = found.pop(pin)
            found.setdefault(resolved[pin], (endpoints[resolved[pin]], count))
    untimed = sorted(endpoint for endpoint in endpoints if not timing[endpoint])

    # Endpoint classes
    endpoint_class = {}
    for endpoint, kind in endpoints.items():
        if timing[endpoint]:
            endpoint_class[endpoint] = classify(kind, timing[endpoint])
        else:
            endpoint_class[endpoint] = netlist_class(netlist, drivers, kind, endpoint)
            if endpoint_class[endpoint] is None:
                raise CannotRun("endpoint %s has no hold check in either mode, and its netlist names no launch"
                                % endpoint)

    # A cell that serves endpoints of several classes goes to the endpoint
    # with the least slack, which is the one that needed the delay.
    cells = collections.Counter()
    area = collections.Counter()
    served = collections.defaultdict(set)
    mixed = collections.Counter()
    for name, found in reach.items():
        classes = {endpoint_class[endpoint] for endpoint in found}
        if len(classes) == 1:
            chosen = classes.pop()
        else:
            ranked = sorted(found, key=lambda endpoint: (binding_slack(endpoints[endpoint], timing[endpoint]),
                                                         endpoint))
            chosen = endpoint_class[ranked[0]]
            mixed[chosen] += 1
        cells[chosen] += 1
        area[chosen] += hold_area[name]
        for endpoint in found:
            served[endpoint_class[endpoint]].add(endpoint)
    if sum(cells.values()) != len(hold_area):
        raise CannotRun("%d hold cells attributed of %d" % (sum(cells.values()), len(hold_area)))
    total_area = sum(hold_area.values())
    if abs(sum(area.values()) - total_area) > 1e-6:
        raise CannotRun("class areas add up to %.3f um2, not %.3f" % (sum(area.values()), total_area))

    # Table
    print("standard-cell area %.2f um2, corner %s, slack in ps, parasitics %s"
          % (cell_area, args.corner, spef or "estimated from placement"))
    print("")
    print("%-34s %9s %7s %9s %7s %9s %9s %6s" % ("class", "endpoints", "cells", "area um2", "share",
                                                 "func", "shift", "mixed"))
    for key, title in CLASSES:
        worst = []
        for mode in MODES:
            slacks = [timing[endpoint][mode]["slack"] for endpoint in served[key] if mode in timing[endpoint]]
            worst.append("%9.1f" % min(slacks) if slacks else "%9s" % "-")
        print("%-34s %9d %7d %9.2f %6.2f%% %s %s %6d" % (title, len(served[key]), cells[key], area[key],
                                                         100.0 * area[key] / cell_area, worst[0], worst[1],
                                                         mixed[key]))
    print("%-34s %9d %7d %9.2f %6.2f%%" % ("total", len(endpoints), len(hold_area), total_area,
                                           100.0 * total_area / cell_area))
    print("")
    print("endpoints without a hold check in either mode, classed by the netlist: %d%s"
          % (len(untimed), " (%s)" % untimed[0] if untimed else ""))

    # Most-buffered endpoints
    depth = collections.Counter()
    for found in reach.values():
        for endpoint, (_, count) in found.items():
            depth[endpoint] = max(depth[endpoint], count)
    print("")
    print("%-14s %5s %8s %8s %-10s %-10s %8s %8s  %s" % ("class", "cells", "func", "shift", "launch", "capture",
                                                         "launch", "capture", "endpoint <- startpoint"))
    for key, _ in CLASSES:
        ranked = sorted(served[key], key=lambda endpoint: (-depth[endpoint], endpoint))[:args.worst]
        for endpoint in ranked:
            path = timing[endpoint].get("func") or timing[endpoint].get("shift")
            if endpoints[endpoint] in ("si", "lockup") and "shift" in timing[endpoint]:
                path = timing[endpoint]["shift"]
            slacks = ["%8.1f" % timing[endpoint][mode]["slack"] if mode in timing[endpoint] else "%8s" % "-"
                      for mode in MODES]
            if path is None:
                print("%-14s %5d %s %s  %s (untimed)" % (key, depth[endpoint], slacks[0], slacks[1], endpoint))
                continue
            arrival = ["%8.1f" % value if value is not None else "%8s" % "-"
                       for value in (path["launch_early"], path["capture_late"])]
            print("%-14s %5d %s %s %-10s %-10s %s %s  %s <- %s" % (key, depth[endpoint], slacks[0], slacks[1],
                                                                   path["launch"], path["capture"], arrival[0],
                                                                   arrival[1], endpoint, path["start"]))

    # A hold cell in front of a pin that neither mode checks was placed for
    # a path that sign-off does not judge, or the sessions lost a clock.
    return checklib.finish("hold_classes", ["%s has no hold check in either mode" % endpoint
                                            for endpoint in untimed])


if __name__ == "__main__":
    checklib.main_guard("hold_classes", main)
