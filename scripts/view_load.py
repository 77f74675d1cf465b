#!/usr/bin/env python3
# ============================================================================
# view_load.py : hand-off views loaded as a top level would
# ============================================================================

import argparse
import concurrent.futures
import os
import re
import struct

import checklib
from checklib import CannotRun

CORNERS = (("slow", "SS"), ("typical", "TT"), ("fast", "FF"))
HELPER_WORDS = ("at_mean_arrival", "mean_clock_arrival", "/opt/signoff")


# ----------------------------------------------------------------------------
# Constraint views
# ----------------------------------------------------------------------------
def sdc_commands(path):
    """Commands of a written SDC, continuation lines joined."""
    commands = []
    pending = ""
    for line in open(checklib.need_file(path, "SDC")):
        line = line.rstrip("\n")
        if line.endswith("\\"):
            pending += line[:-1] + " "
            continue
        command = (pending + line).strip()
        pending = ""
        if command and not command.startswith("#"):
            commands.append(command)
    return commands


def helper_uses(commands):
    return [command[:120] for command in commands
            if command.split()[0] == "source" or any(word in command for word in HELPER_WORDS)]


PORT_DELAY = re.compile(r"^set_(input|output)_delay\s+(-?[\d.]+)\s+-clock \[get_clocks \{([^}]+)\}\](.*)"
                        r"\[get_ports \{([^}]+)\}\]$")
REFERENCE = re.compile(r"-reference_pin \[get_pins \{([^}]+)\}\]")


def port_budgets(commands):
    """Port delays by port, the ports that an exception names, and the reference pins."""
    budgets = []
    excepted = set()
    references = {}
    for command in commands:
        word = command.split()[0]
        if word in ("set_input_delay", "set_output_delay"):
            match = PORT_DELAY.match(command)
            if not match:
                raise CannotRun("unparsed port delay: %s" % command[:160])
            direction, value, clock, options, ports = match.groups()
            reference = REFERENCE.search(options)
            if reference:
                references[clock] = reference.group(1)
            for port in ports.split():
                budgets.append((direction, float(value), clock, REFERENCE.sub("", options).split(), port))
        elif word in ("set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path"):
            for ports in re.findall(r"\[get_ports \{([^}]+)\}\]", command):
                excepted.update(ports.split())
    if not budgets:
        raise CannotRun("no port delays in the constraints")
    return budgets, excepted, references


def groups_files(folder, mode, budgets, excepted, references):
    """Ports of each clock and direction that no exception names, and the reference pins, as Tcl."""
    groups = {}
    for direction, _, clock, _, port in budgets:
        if port not in excepted:
            groups.setdefault((clock, "in" if direction == "input" else "out"), set()).add(port)
    with open(os.path.join(folder, "groups_%s.tcl" % mode), "w") as out:
        out.write("set view_groups {\n")
        for (clock, direction), ports in sorted(groups.items()):
            out.write("  %s %s {%s}\n" % (clock, direction, " ".join("{%s}" % port for port in sorted(ports))))
        out.write("}\n")
    with open(os.path.join(folder, "references_%s.tcl" % mode), "w") as out:
        out.write("set view_references {%s}\n" % " ".join("%s {%s}" % item for item in sorted(references.items())))
    return sorted(groups)


# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
def gds_structures(path):
    """Structure names of a GDS stream that ends in ENDLIB."""
    data = open(path, "rb").read()
    names = []
    offset = 0
    while offset + 4 <= len(data):
        length, kind = struct.unpack_from(">HB", data, offset)
        if length < 4:
            raise CannotRun("GDS %s has a bad record at byte %d" % (path, offset))
        if kind == 0x06:
            names.append(data[offset + 4:offset + length].rstrip(b"\0").decode(errors="replace"))
        elif kind == 0x04:
            return names
        offset += length
    raise CannotRun("GDS %s ends without ENDLIB" % path)


# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------
def model_tree(lib_path, clock_port):
    """Shortest and longest clock tree path of the model at zero slew."""
    text = open(checklib.need_file(lib_path, "Liberty")).read()
    start = re.search(r'pin\s*\(\s*"?%s"?\s*\)' % re.escape(clock_port), text)
    if not start:
        raise CannotRun("%s has no pin %s" % (lib_path, clock_port))
    following = re.search(r'\n    pin\s*\(', text[start.end():])
    block = text[start.end():start.end() + following.start()] if following else text[start.end():]
    ends = []
    for kind in ("min_clock_tree_path", "max_clock_tree_path"):
        match = re.search(r"timing_type\s*:\s*%s;.*?cell_rise\s*\([^)]*\)\s*\{\s*values\s*\(\s*\"([-\d.]+)" % kind,
                          block, re.S)
        if not match:
            raise CannotRun("%s gives no %s for %s" % (lib_path, kind, clock_port))
        ends.append(float(match.group(1)))
    return tuple(ends)


def top_constraints(path, commands, budgets, references=None, derate=False):
    """The block's clocks, drive, load and port budgets on the top's ports.

    With references, the clocks propagate, so the model's arcs count from
    its clock pin, and each budget moves by the arrival at the block's
    reference register, late for -max and early for -min as the block's
    own timing takes it. Without, the clocks stay ideal and the budgets
    stay as the block's. With derate, the block's own cell derates go on
    the model's instance.
    """
    kept = ("create_clock", "set_clock_uncertainty", "set_case_analysis", "set_driving_cell", "set_load")
    with open(path, "w") as out:
        for command in commands:
            words = command.split()
            if words[0] in kept:
                out.write(command + "\n")
            elif derate and words[0] == "set_timing_derate" and "[" not in command:
                out.write("set_timing_derate -cell_delay %s [get_cells *]\n" % " ".join(words[1:]))
        if references is not None:
            out.write("set_propagated_clock [all_clocks]\n")
        for direction, value, clock, options, port in budgets:
            sides = [side for side in ("-max", "-min") if side in options] or ["-max", "-min"]
            rest = [option for option in options if option not in ("-max", "-min")]
            for side in sides:
                late, early = (references or {}).get(clock, (0.0, 0.0))
                arrival = late if side == "-max" else early
                shifted = value + arrival if direction == "input" else value - arrival
                out.write("set_%s_delay %.4f -clock [get_clocks {%s}] %s %s [get_ports {%s}]\n"
                          % (direction, shifted, clock, side, " ".join(rest), port))


# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------
def read_result(path):
    result = {"slack": {}, "nopath": set(), "timed": {}, "reference": {}, "unit": None, "instances": 0}
    ended = False
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words:
            continue
        try:
            if words[0] == "UNIT":
                result["unit"] = words[1]
            elif words[0] == "INSTANCES":
                result["instances"] = int(words[1])
            elif words[0] == "SLACK":
                result["slack"][tuple(words[1:4])] = (float(words[4]), words[5], words[6])
            elif words[0] == "TIMED":
                result["timed"][tuple(words[1:4])] = (int(words[4]), int(words[5]))
            elif words[0] == "NOPATH":
                result["nopath"].add(tuple(words[1:4]))
            elif words[0] == "REFERENCE":
                result["reference"][words[1]] = (float(words[2]), float(words[3]))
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


def constraint_warnings(log):
    """Warnings given while the constraints were read."""
    inside = False
    warnings = []
    for line in log.splitlines():
        if line.startswith("VIEW constraints begin"):
            inside = True
        elif line.startswith("VIEW constraints end"):
            inside = False
        elif inside and "WARNING" in line:
            warnings.append(line.strip())
    return warnings


def main():
    parser = argparse.ArgumentParser(description="Hand-off views loaded in fresh timing sessions")
    parser.add_argument("--views", required=True, help="folder of the hand-off views")
    parser.add_argument("--design", default="pcc_slice")
    parser.add_argument("--top", default=os.path.join(checklib.REPO_DIR, "tests", "cases", "view_top", "view_top.v"),
                        help="Verilog module view_top that holds the block as a macro")
    parser.add_argument("--modes", default="func,shift")
    parser.add_argument("--tolerance", type=float, default=10.0,
                        help="ps of model against flat slack within which no difference is listed")
    parser.add_argument("--platform", help="platform folder (default: $FLOW_HOME/platforms/asap7)")
    parser.add_argument("--out", default=checklib.BUILD_DIR, help="folder for the sessions' files")
    parser.add_argument("--jobs", type=int, default=3, help="timing sessions side by side, one thread each")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each session")
    args = parser.parse_args()

    views = os.path.abspath(args.views)
    name = args.design
    modes = args.modes.split(",")
    out_dir = checklib.work_dir(os.path.abspath(args.out), "view_load")
    platform = checklib.platform_dir(args.platform)
    kit_lefs = checklib.kit_lefs(platform)
    failures = []

    # Files of the hand-off
    view = {suffix: os.path.join(views, name + suffix) for suffix in (".lef", ".v", ".spef", ".gds")}
    for corner, _ in CORNERS:
        view[corner] = os.path.join(views, "%s_%s.lib" % (name, corner))
    for mode in modes:
        view[mode] = os.path.join(views, "%s_%s.sdc" % (name, mode))
    for key in sorted(view):
        if not os.path.isfile(view[key]) or not os.path.getsize(view[key]):
            failures.append("view %s is missing or empty" % view[key])
    if failures:
        raise CannotRun("; ".join(failures))
    print("%-28s %12s" % ("view", "bytes"))
    for key in sorted(view, key=lambda key: view[key]):
        print("%-28s %12d" % (os.path.basename(view[key]), os.path.getsize(view[key])))

    # The GDS is only read as a stream, for its structures.
    try:
        structures = gds_structures(view[".gds"])
        print("GDS: %d structures" % len(structures))
        if name not in structures:
            failures.append("GDS %s holds no structure %s" % (view[".gds"], name))
    except CannotRun as error:
        failures.append(str(error))

    # Constraints without the helper
    commands = {}
    budgets = {}
    for mode in modes:
        commands[mode] = sdc_commands(view[mode])
        for use in helper_uses(commands[mode]):
            failures.append("%s needs the sign-off helper: %s" % (os.path.basename(view[mode]), use))
        budget, excepted, references = port_budgets(commands[mode])
        budgets[mode] = (budget, excepted)
        groups_files(out_dir, mode, budget, excepted, references)

    # Sessions, one a view and corner. The flat sessions come first, as
    # the model's top takes the reference arrivals from them.
    clocks = sorted(set(budget[2] for budget in budgets["func"][0])) if "func" in modes else []
    trees = {}
    for corner, _ in CORNERS:
        try:
            trees[corner] = {clock: model_tree(view[corner], clock) for clock in clocks}
        except CannotRun as error:
            failures.append(str(error))

    def run(session):
        kind, mode, corner, kit_corner = session
        out_file = os.path.join(out_dir, "%s_%s_%s.txt" % (kind, mode, corner))
        options = argparse.Namespace(platform=args.platform, clock_tree_built=True, timeout=args.timeout)
        if kind == "flat":
            options.lef = kit_lefs
            options.def_file = view[".v"]
            extra = {"VIEW_TOP": name, "VIEW_LIBS": "",
                     "VIEW_REFERENCES": os.path.join(out_dir, "references_%s.tcl" % mode)}
            sdc, spef = view[mode], view[".spef"]
        else:
            options.lef = kit_lefs + [view[".lef"]]
            options.def_file = os.path.abspath(args.top)
            extra = {"VIEW_TOP": "view_top", "VIEW_LIBS": view[corner], "VIEW_REFERENCES": ""}
            sdc, spef = os.path.join(out_dir, "top_%s_%s.sdc" % (kind, corner)), ""
        extra["VIEW_GROUPS"] = os.path.join(out_dir, "groups_%s.tcl" % mode)
        try:
            log = checklib.timing_session("view_load.tcl", options, kit_corner, mode, sdc, spef, out_file,
                                          extra_env=extra)
            return read_result(out_file), constraint_warnings(log), None
        except CannotRun as error:
            return None, [], str(error)

    flat_sessions = [("flat", mode, corner, kit_corner) for mode in modes for corner, kit_corner in CORNERS]
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        results = dict(zip(flat_sessions, pool.map(run, flat_sessions)))

    model_sessions = []
    if "func" in modes:
        for corner, kit_corner in CORNERS:
            flat = results[("flat", "func", corner, kit_corner)][0]
            if not flat:
                failures.append("no reference arrivals for the model at %s, as the flat session failed" % corner)
                continue
            top_constraints(os.path.join(out_dir, "top_model_%s.sdc" % corner), commands["func"],
                            budgets["func"][0], flat["reference"], derate=True)
            top_constraints(os.path.join(out_dir, "top_bare_%s.sdc" % corner), commands["func"],
                            budgets["func"][0], flat["reference"])
            top_constraints(os.path.join(out_dir, "top_ideal_%s.sdc" % corner), commands["func"],
                            budgets["func"][0])
            model_sessions.append(("model", "func", corner, kit_corner))
            if corner != "typical":
                model_sessions += [("bare", "func", corner, kit_corner), ("ideal", "func", corner, kit_corner)]
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        results.update(zip(model_sessions, pool.map(run, model_sessions)))
    sessions = flat_sessions + model_sessions

    # Loads
    print()
    print("%-6s %-6s %-8s %-10s %10s %10s" % ("view", "mode", "corner", "load", "instances", "warnings"))
    for session in sessions:
        kind, mode, corner, _ = session
        result, warnings, error = results[session]
        print("%-6s %-6s %-8s %-10s %10s %10d" % (kind, mode, corner, "failed" if error else "read",
                                                 result["instances"] if result else "-", len(warnings)))
        if error:
            failures.append("%s %s %s did not load: %s" % (kind, mode, corner, error))
        for warning in warnings:
            failures.append("%s %s %s, unresolved in the constraints: %s" % (kind, mode, corner, warning))

    # Slack by port group
    print()
    print("%-6s %-6s %-8s %-10s %-4s %-6s %9s %10s  %s" % ("view", "mode", "corner", "clock", "dir", "check", "ports",
                                                           "slack ps", "worst path"))
    for session in sessions:
        kind, mode, corner, _ = session
        result = results[session][0]
        if not result:
            continue
        for key in sorted(set(result["slack"]) | result["nopath"]):
            ports = "%d/%d" % result["timed"][key] if key in result["timed"] else "-"
            if key in result["slack"]:
                slack, start, end = result["slack"][key]
                print("%-6s %-6s %-8s %-10s %-4s %-6s %9s %10.1f  %s -> %s"
                      % (kind, mode, corner, key[0], key[1], key[2], ports, slack, start, end))
            else:
                print("%-6s %-6s %-8s %-10s %-4s %-6s %9s %10s" % (kind, mode, corner, key[0], key[1], key[2], ports,
                                                                  "no path"))

    # Groups left untimed, as a top level reading the view would leave them.
    # A group without a timed path is a fault of the view even where the
    # sign-off command times it, since the top level reads the view.
    untimed = []
    for session in flat_sessions:
        result = results[session][0]
        if not result:
            continue
        kind, mode, corner, _ = session
        for clock, (late, early) in sorted(result["reference"].items()):
            if abs(late) == float("inf") or abs(early) == float("inf"):
                untimed.append("%s %s: the reference register of %s has no clock arrival" % (mode, corner, clock))
        for key in sorted(result["nopath"]):
            untimed.append("%s %s: no path for %s %s %s" % (mode, corner, *key))

    # Reference arrivals and the model's clock tree
    if "func" in modes:
        print()
        print("%-10s %-8s %10s %10s %10s %10s" % ("clock", "corner", "late ps", "early ps", "tree min", "tree max"))
        for corner, kit_corner in CORNERS:
            flat = results[("flat", "func", corner, kit_corner)][0]
            for clock in clocks:
                late, early = flat["reference"].get(clock, (0.0, 0.0)) if flat else (float("nan"),) * 2
                tree = trees.get(corner, {}).get(clock, (float("nan"),) * 2)
                print("%-10s %-8s %10.1f %10.1f %10.1f %10.1f" % (clock, corner, late, early, *tree))

    # Model against flat, setup at SS and hold at FF
    differences = []
    if "func" in modes:
        print()
        print("%-6s %-10s %-4s %9s %9s %9s %10s %10s" % ("check", "clock", "dir", "model ps", "flat ps", "diff ps",
                                                       "no derate", "ideal clk"))
        for check, corner in (("setup", "slow"), ("hold", "fast")):
            kit_corner = dict(CORNERS)[corner]
            flat = results.get(("flat", "func", corner, kit_corner), (None,))[0]
            model = results.get(("model", "func", corner, kit_corner), (None,))[0]
            if not model or not flat:
                continue
            for clock in clocks:
                for direction in ("in", "out"):
                    key = (clock, direction, check)
                    if key not in model["slack"] or key not in flat["slack"]:
                        continue
                    model_slack, flat_slack = model["slack"][key][0], flat["slack"][key][0]
                    variants = []
                    for kind in ("bare", "ideal"):
                        other = results.get((kind, "func", corner, kit_corner), (None,))[0]
                        slack = other["slack"][key][0] if other and key in other["slack"] else float("nan")
                        variants.append(slack - flat_slack)
                    difference = model_slack - flat_slack
                    print("%-6s %-10s %-4s %9.1f %9.1f %+9.1f %+10.1f %+10.1f"
                          % (check, clock, direction, model_slack, flat_slack, difference, *variants))
                    if abs(difference) > args.tolerance:
                        differences.append("%s %s %s at %s: model %.1f ps, flat %.1f ps, difference %+.1f ps"
                                           % (check, clock, direction, corner, model_slack, flat_slack, difference))
    for difference in differences:
        print("DIFFERENCE: " + difference)
    print("%d difference%s beyond %.1f ps" % (len(differences), "" if len(differences) == 1 else "s", args.tolerance))
    if failures:
        for group in untimed:
            print("UNTIMED: " + group)
        for failure in failures:
            print("ERROR: " + failure)
        print("view_load: FAIL (%d error%s)" % (len(failures), "" if len(failures) == 1 else "s"))
        return checklib.CANNOT_RUN
    return checklib.finish("view_load", untimed)


if __name__ == "__main__":
    checklib.main_guard("view_load", main)
