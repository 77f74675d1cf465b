#!/usr/bin/env python3
# ============================================================================
# shift_gated.py : shift links behind the clock gates
# ============================================================================
"""Traces every scan chain of a routed netlist from scan_out back to
scan_in and keeps the links that start or end at a register behind a
clock gate: scan_in or a lockup latch into a gated flop, a gated flop into
a lockup latch, another flop or scan_out. The timer passes no rising edge
through a gate whose SE is held at 1, so these links are timed in shift
only where the constraints leave the gates' SE pins free. Each link gets
its worst hold path (or setup path, with --check setup) in the shift mode
at one corner.

Fails on a negative slack, and on any link that the session does not time."""

import argparse
import collections
import os
import re

import checklib
import netlist
from checklib import CannotRun

SCAN_FLOP = re.compile(r"^SDFH")
LATCH = re.compile(r"^D[HL]Lx")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(CK)?INV")


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
def net_drivers(design, pins):
    drivers = {}
    for name, (cell, connections) in design["instances"].items():
        outputs = checklib.signal_pins(pins, cell, "OUTPUT")
        for pin, net in connections.items():
            if net and pin in outputs:
                drivers[net] = (name, pin)
    return drivers


def resolve(design, net):
    for _ in range(len(design["assigns"]) + 1):
        if net not in design["assigns"]:
            return net
        net = design["assigns"][net]
    raise CannotRun("assigns loop at net %s" % net)


def trace_chain(design, drivers, scan_in, scan_out):
    """Links of one chain as (launch, endpoint), scan_in first.

    A launch is a register instance or the scan_in port; an endpoint is
    INSTANCE/SI, INSTANCE/D of a lockup latch, or the scan_out port.
    """
    links = []
    endpoint = scan_out
    net = resolve(design, scan_out)
    for _ in range(len(design["instances"]) + 1):
        if net == scan_in:
            links.append((scan_in, endpoint))
            return list(reversed(links))
        if net not in drivers:
            raise CannotRun("chain %s: net %s has no driver" % (scan_out, net))
        name, pin = drivers[net]
        cell, connections = design["instances"][name]
        if SCAN_FLOP.match(cell) or LATCH.match(cell):
            links.append((name, endpoint))
            data_pin = "SI" if SCAN_FLOP.match(cell) else "D"
            endpoint = "%s/%s" % (name, data_pin)
            net = connections.get(data_pin)
        elif BUFFER.match(cell) or INVERTER.match(cell):
            net = connections.get("A")
        else:
            raise CannotRun("chain %s: %s (%s) drives it from pin %s" % (scan_out, name, cell, pin))
        if net is None:
            raise CannotRun("chain %s: %s (%s) has an open input" % (scan_out, name, cell))
        net = resolve(design, net)
    raise CannotRun("chain %s loops" % scan_out)


def clock_gate_of(design, drivers, instance):
    """Clock gate that the register's clock passes, or None for a clock port."""
    net = design["instances"][instance][1].get("CLK")
    gate = None
    for _ in range(1000):
        if net is None:
            raise CannotRun("register %s has an open clock input" % instance)
        net = resolve(design, net)
        if net in design["inputs"]:
            return gate
        if net not in drivers:
            raise CannotRun("the clock of %s stops at net %s, which has no driver" % (instance, net))
        name, _ = drivers[net]
        cell, connections = design["instances"][name]
        if CLOCK_GATE.match(cell):
            gate = gate or name
            net = connections.get("CLK")
        elif BUFFER.match(cell) or INVERTER.match(cell):
            net = connections.get("A")
        else:
            raise CannotRun("the clock of %s passes %s (%s), which this trace does not follow" % (instance, name, cell))
    raise CannotRun("the clock of %s loops" % instance)


def kind_of(design, gates, name):
    if name not in design["instances"]:
        return "scan_in" if name.split("[")[0] in design["inputs"] else "scan_out"
    cell = design["instances"][name][0]
    base = "latch" if LATCH.match(cell) else "flop"
    return "gated " + base if gates[name] else base


# ----------------------------------------------------------------------------
# Timing session
# ----------------------------------------------------------------------------
def read_result(path, endpoints, registers):
    paths = {}
    clocked = {}
    missing = []
    unit = None
    ended = False
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words:
            continue
        try:
            if words[0] == "UNIT":
                unit = words[1] if len(words) > 1 else ""
            elif words[0] == "ENDPOINTS":
                int(words[1])
            elif words[0] == "MISSING" and len(words) == 2:
                missing.append(words[1])
            elif words[0] == "PATH" and len(words) == 6:
                slack = float(words[1])
                endpoint = words[4].replace("\\", "")
                paths[endpoint] = {"slack": slack, "launch": words[2], "capture": words[3],
                                   "start": words[5].replace("\\", "")}
            elif words[0] == "CLOCKED" and len(words) == 3:
                clocked[words[1].replace("\\", "")] = words[2] == "1"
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
    if missing:
        raise CannotRun("%d pins of the netlist are not in the layout, such as %s" % (len(missing), missing[0]))
    strange = [name for name in paths if name not in endpoints]
    if strange:
        raise CannotRun("the session answered for %s, which was not asked for" % strange[0])
    if set(clocked) != set(registers):
        raise CannotRun("the session gave clocks for %d registers of %d" % (len(clocked), len(registers)))
    return paths, clocked


def start_matches(start, launch, before):
    """Whether a path's startpoint lies on the link's launch, or on the one
    before a lockup latch, whose open phase passes data through."""
    owners = [launch] + ([before] if before else [])
    return any(start == owner or start.startswith(owner + "/") for owner in owners)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    checklib.add_layout_arguments(parser)
    parser.add_argument("--netlist", required=True, help="netlist of the layout, chains stitched")
    parser.add_argument("--top", default="pcc_slice")
    parser.add_argument("--mode", default="shift")
    parser.add_argument("--corner", default="FF")
    parser.add_argument("--check", choices=("hold", "setup"), default="hold")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--worst", type=int, default=12, help="links listed, worst first")
    parser.add_argument("--name", default="layout", help="name of the output folder")
    parser.add_argument("--out", default=checklib.BUILD_DIR, help="folder for the session's files")
    args = parser.parse_args()

    modes = checklib.pairs_argument(args.sdc, "SDC")
    spefs = checklib.pairs_argument(args.spef, "SPEF")
    if args.mode not in modes:
        raise CannotRun("no constraints for mode %s (--sdc MODE=FILE)" % args.mode)
    if spefs and args.corner not in spefs:
        raise CannotRun("no SPEF for corner %s" % args.corner)
    lefs = args.lef if args.lef else checklib.kit_lefs(checklib.platform_dir(args.platform))
    out_dir = checklib.work_dir(os.path.abspath(args.out), "shift_gated", args.name)

    # Chains
    design = netlist.read_netlist(checklib.need_file(args.netlist, "netlist"), args.top)
    pins = checklib.read_lef_pins(lefs)
    drivers = net_drivers(design, pins)
    width = design["inputs"].get(args.scan_in, -1)
    if width == -1 or design["outputs"].get(args.scan_out, -1) != width:
        raise CannotRun("ports %s and %s are missing or differ in width" % (args.scan_in, args.scan_out))
    suffixes = ["[%d]" % chain for chain in range(width)] if width else [""]
    chains = [trace_chain(design, drivers, args.scan_in + suffix, args.scan_out + suffix) for suffix in suffixes]

    # Registers behind the gates
    registers = sorted({launch for links in chains for launch, _ in links if launch in design["instances"]})
    gates = {name: clock_gate_of(design, drivers, name) for name in registers}
    gated = [name for name in registers if gates[name]]
    links = []
    for chain, found in enumerate(chains):
        for index, (launch, endpoint) in enumerate(found):
            capture = endpoint.rsplit("/", 1)[0]
            if not gates.get(launch) and not gates.get(capture):
                continue
            before = found[index - 1][0] if index and LATCH.match(design["instances"].get(launch, ("",))[0]) else None
            links.append({"chain": chain, "launch": launch, "endpoint": endpoint, "before": before,
                          "class": "%s to %s" % (kind_of(design, gates, launch), kind_of(design, gates, capture))})
    print("chains %d, registers %d, behind %d clock gates %d, links that touch them %d"
          % (len(chains), len(registers), len(set(gates.values()) - {None}), len(gated), len(links)))
    if not links:
        raise CannotRun("no chain link starts or ends behind a clock gate")

    # Session
    endpoint_file = os.path.join(out_dir, "endpoints.txt")
    with open(endpoint_file, "w") as handle:
        handle.write("".join(link["endpoint"] + "\n" for link in links))
    register_file = os.path.join(out_dir, "registers.txt")
    with open(register_file, "w") as handle:
        handle.write("".join(name + "\n" for name in gated))
    out_file = os.path.join(out_dir, "%s_%s_%s.txt" % (args.mode, args.corner, args.check))
    checklib.timing_session("shift_gated.tcl", args, args.corner, args.mode, modes[args.mode],
                            spefs.get(args.corner), out_file,
                            {"CHECK_ENDPOINTS": endpoint_file, "CHECK_REGISTERS": register_file,
                             "CHECK_DELAY": "min" if args.check == "hold" else "max"})
    paths, clocked = read_result(out_file, {link["endpoint"] for link in links}, gated)

    # Links
    misses = []
    for link in links:
        path = paths.get(link["endpoint"])
        link["path"] = path
        if path is None:
            misses.append("%s -> %s (%s) has no %s check in %s" % (link["launch"], link["endpoint"], link["class"],
                                                                    args.check, args.mode))
            continue
        if not start_matches(path["start"], link["launch"], link["before"]):
            raise CannotRun("the worst path to %s starts at %s, not at the chain's %s"
                            % (link["endpoint"], path["start"], link["launch"]))
        if path["slack"] < 0:
            misses.append("%s -> %s (%s) %s slack %.1f ps" % (link["launch"], link["endpoint"], link["class"],
                                                             args.check, path["slack"]))

    # Table
    print("layout: %s" % os.path.abspath(args.def_file))
    print("constraints: %s" % modes[args.mode])
    print("parasitics: %s" % (spefs[args.corner] if spefs else "estimated from placement"))
    print("mode %s, corner %s, %s slack in ps" % (args.mode, args.corner, args.check))
    print("registers behind the gates with a rising clock edge: %d of %d"
          % (sum(clocked.values()), len(clocked)))
    print("")
    print("%-28s %6s %7s %9s %7s" % ("link", "links", "timed", "worst", "misses"))
    classes = collections.OrderedDict()
    for link in sorted(links, key=lambda item: item["class"]):
        classes.setdefault(link["class"], []).append(link)
    for name, members in classes.items():
        slacks = [link["path"]["slack"] for link in members if link["path"]]
        misses_here = sum(1 for link in members if not link["path"] or link["path"]["slack"] < 0)
        print("%-28s %6d %7d %9s %7d" % (name, len(members), len(slacks),
                                         "%.1f" % min(slacks) if slacks else "-", misses_here))
    timed = [link for link in links if link["path"]]
    print("%-28s %6d %7d %9s %7d" % ("total", len(links), len(timed),
                                     "%.1f" % min(link["path"]["slack"] for link in timed) if timed else "-",
                                     len(misses)))

    print("")
    print("%9s %-10s %-10s %-28s  %s" % ("slack", "launch", "capture", "link", "endpoint <- launch"))
    ranked = sorted(links, key=lambda link: (link["path"] is not None,
                                             link["path"]["slack"] if link["path"] else 0.0, link["endpoint"]))
    for link in ranked[:args.worst]:
        path = link["path"]
        if path is None:
            print("%9s %-10s %-10s %-28s  %s <- %s" % ("untimed", "-", "-", link["class"], link["endpoint"],
                                                       link["launch"]))
        else:
            print("%9.1f %-10s %-10s %-28s  %s <- %s" % (path["slack"], path["launch"], path["capture"],
                                                         link["class"], link["endpoint"], link["launch"]))
    return checklib.finish("shift_gated", misses)


if __name__ == "__main__":
    checklib.main_guard("shift_gated", main)
