#!/usr/bin/env python3
# ============================================================================
# lib_ports.py : port timing of Liberty models by interface
# ============================================================================

import argparse
import collections
import re

import checklib
from checklib import CannotRun

CONSTRAINT_TABLES = ("rise_constraint", "fall_constraint")
DELAY_TABLES = ("cell_rise", "cell_fall")
TIME_UNITS = {"fs": 0.001, "ps": 1.0, "ns": 1000.0, "us": 1.0e6}
CAPACITANCE_UNITS = {"ff": 1.0, "pf": 1000.0}

TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|\\\r?\n|[(){}:;,]|[^\s(){}:;,"\\]+|\\|\n', re.S)


# ----------------------------------------------------------------------------
# Liberty reader
# ----------------------------------------------------------------------------
class Group:
    def __init__(self, kind, arguments, line):
        self.kind = kind
        self.arguments = arguments
        self.line = line
        self.attributes = {}
        self.groups = []

    def name(self):
        return self.arguments[0] if self.arguments else ""

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokens_of(text):
    """Tokens with their line numbers; comments and continuations dropped."""
    tokens = []
    line = 1
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token == "\n":
            line += 1
            continue
        if token.startswith("/*") or token.startswith("\\"):
            if token == "\\":
                raise CannotRun("stray backslash at line %d" % line)
            line += token.count("\n")
            continue
        tokens.append((token, line))
        line += token.count("\n")
    return tokens


def unquote(token):
    return token[1:-1] if token.startswith('"') and token.endswith('"') else token


def parse_liberty(path):
    """The library group of a Liberty file, as nested groups."""
    checklib.need_file(path, "Liberty")
    with open(path, errors="replace") as handle:
        tokens = tokens_of(handle.read())
    position = 0

    def fail(message, line=None):
        if line is None:
            line = tokens[position][1] if position < len(tokens) else tokens[-1][1] if tokens else 0
        raise CannotRun("%s: %s at line %d" % (path, message, line))

    def take():
        nonlocal position
        if position >= len(tokens):
            fail("unexpected end of file")
        position += 1
        return tokens[position - 1]

    def peek():
        return tokens[position][0] if position < len(tokens) else None

    def statement(parent):
        nonlocal position
        word, line = take()
        if word in ("(", ")", "{", "}", ":", ";", ","):
            fail("unexpected '%s'" % word, line)
        following = take()[0]
        if following == ":":
            values = []
            while peek() not in (";", "}", None) and tokens[position][1] == line:
                values.append(unquote(take()[0]))
            if not values:
                fail("attribute %s has no value" % word, line)
            if peek() == ";":
                take()
            parent.attributes.setdefault(word, []).append(" ".join(values))
            return
        if following != "(":
            fail("expected ':' or '(' after %s" % word, line)
        arguments = []
        while peek() != ")":
            token = take()[0]
            if token in ("{", "}", ";", ":"):
                fail("unclosed argument list of %s" % word, line)
            if token != ",":
                arguments.append(unquote(token))
        take()
        if peek() == "{":
            take()
            group = Group(word, arguments, line)
            while peek() != "}":
                if peek() is None:
                    fail("group %s(%s) opened at line %d is not closed" % (word, ", ".join(arguments), line))
                statement(group)
            take()
            parent.groups.append(group)
            return
        if peek() == ";":
            take()
        parent.attributes.setdefault(word, []).append(arguments)

    top = Group("file", [], 0)
    while position < len(tokens):
        statement(top)
    libraries = top.children("library")
    if len(libraries) != 1 or len(top.groups) != 1:
        raise CannotRun("%s: expected one library group, found %d groups" % (path, len(top.groups)))
    return libraries[0]


def attribute(group, name, default=None):
    values = group.attributes.get(name)
    return values[-1] if values else default


def table_rows(table, path):
    """Rows of a lookup table, as floats."""
    rows = attribute(table, "values")
    if not isinstance(rows, list) or not rows:
        raise CannotRun("%s: table %s at line %d has no values" % (path, table.kind, table.line))
    try:
        return [[float(number) for number in re.split(r"[\s,]+", row.strip()) if number] for row in rows]
    except ValueError:
        raise CannotRun("%s: table %s at line %d holds a value that is not a number" % (path, table.kind, table.line))


def table_axes(table, templates, scales, path):
    """Variable and index values of each axis of a table, in ps and fF."""
    template = templates.get(table.name())
    if table.name() != "scalar" and template is None:
        raise CannotRun("%s: table %s at line %d uses an unknown template %s" % (path, table.kind, table.line, table.name()))
    axes = []
    if template and attribute(template, "variable_3"):
        raise CannotRun("%s: table %s at line %d has three axes, which are not read" % (path, table.kind, table.line))
    for number in (1, 2):
        variable = attribute(template, "variable_%d" % number) if template else None
        if variable is None:
            break
        index = attribute(table, "index_%d" % number) or attribute(template, "index_%d" % number)
        if not isinstance(index, list) or not index:
            raise CannotRun("%s: table %s at line %d has no index_%d" % (path, table.kind, table.line, number))
        scale = scales["capacitance"] if "capacitance" in variable else scales["transition"] if "transition" in variable else 1.0
        axes.append((variable, [float(value) * scale for value in re.split(r"[\s,]+", index[0].strip()) if value]))
    return axes


def unit_scale(text, units, what, path):
    match = re.match(r"^\s*([\d.]+)\s*([a-zA-Z]+)\s*$", text or "")
    if not match or match.group(2).lower() not in units:
        raise CannotRun("%s: %s %r is not understood" % (path, what, text))
    return float(match.group(1)) * units[match.group(2).lower()]


# ----------------------------------------------------------------------------
# Model contents
# ----------------------------------------------------------------------------
def read_model(path, cell_name=None):
    """Units, pins and timing arcs of the one cell of a timing model."""
    library = parse_liberty(path)
    time_unit = attribute(library, "time_unit")
    to_ps = unit_scale(time_unit, TIME_UNITS, "time_unit", path)
    load_unit = attribute(library, "capacitive_load_unit")
    if not isinstance(load_unit, list) or len(load_unit) != 2:
        raise CannotRun("%s: capacitive_load_unit is missing" % path)
    to_ff = unit_scale("".join(load_unit), CAPACITANCE_UNITS, "capacitive_load_unit", path)

    scales = {"transition": to_ps, "capacitance": to_ff}
    templates = {template.name(): template for template in library.children("lu_table_template")}

    cells = library.children("cell")
    if cell_name:
        cells = [cell for cell in cells if cell.name() == cell_name]
    if len(cells) != 1:
        raise CannotRun("%s: expected one cell%s, found %d" % (path, " " + cell_name if cell_name else "", len(cells)))
    cell = cells[0]

    pins = collections.OrderedDict()
    groups = [(pin, None) for pin in cell.children("pin")]
    for bus in cell.children("bus"):
        groups += [(pin, bus) for pin in bus.children("pin")]
    for pin, bus in groups:
        direction = attribute(pin, "direction") or (attribute(bus, "direction") if bus else None)
        if direction not in ("input", "output", "inout"):
            raise CannotRun("%s: pin %s at line %d has no direction" % (path, pin.name(), pin.line))
        record = {"direction": direction, "clock": attribute(pin, "clock") == "true",
                  "capacitance": None, "max_capacitance": None, "arcs": []}
        for name in ("capacitance", "max_capacitance"):
            value = attribute(pin, name)
            if value is not None:
                record[name] = float(value) * to_ff
        for timing in pin.children("timing"):
            arc = {"related": attribute(timing, "related_pin", ""), "type": attribute(timing, "timing_type", "combinational"),
                   "condition": attribute(timing, "sdf_cond") or attribute(timing, "when") or "", "tables": {}}
            for table in timing.groups:
                rows = [[value * to_ps for value in row] for row in table_rows(table, path)]
                axes = table_axes(table, templates, scales, path)
                shape = [len(rows), len(rows[0])] if len(axes) > 1 else [len(rows[0])] if len(rows) == 1 else None
                expected = [len(index) for _variable, index in axes] or [1]
                if shape != expected or any(len(row) != len(rows[0]) for row in rows):
                    raise CannotRun("%s: table %s at line %d does not fit its indices" % (path, table.kind, table.line))
                arc["tables"][table.kind] = {"rows": rows, "axes": axes}
            record["arcs"].append(arc)
        if pin.name() in pins:
            raise CannotRun("%s: pin %s is described twice" % (path, pin.name()))
        pins[pin.name()] = record
    if not pins:
        raise CannotRun("%s: cell %s has no pins" % (path, cell.name()))
    return {"path": path, "library": library.name(), "cell": cell.name(), "time_unit": time_unit,
            "load_unit": "".join(load_unit), "pins": pins}


def arc_keys(model):
    keys = collections.Counter()
    for name, pin in model["pins"].items():
        for arc in pin["arcs"]:
            keys[(name, arc["related"], arc["type"], arc["condition"])] += 1
    return keys


# ----------------------------------------------------------------------------
# Port groups from the constraints
# ----------------------------------------------------------------------------
def sdc_groups(path):
    """Interface groups of the port constraints: name, direction, patterns."""
    with open(checklib.need_file(path, "SDC")) as handle:
        text = handle.read()
    groups = collections.OrderedDict()
    for kind, name, patterns in re.findall(r"^\s*dict\s+set\s+port_(inputs|outputs)\s+(\w+)\s+\[get_ports\s+\{([^}]*)\}\]",
                                           text, re.M):
        groups[(name, "input" if kind == "inputs" else "output")] = patterns.split()

    # Reset pins are listed with their clocks for a loop of their own.
    for variables, pairs in re.findall(r"^\s*foreach\s+\{([^}]*)\}\s+\{([^}]*)\}", text, re.M):
        names = variables.split()
        if names and names[0] == "port":
            words = pairs.split()
            groups[("reset", "input")] = words[0::len(names)]
    if not groups:
        raise CannotRun("%s names no port group" % path)
    return groups


def pattern_matches(pattern, name):
    # A Tcl glob inside braces keeps its brackets literal, as get_ports does.
    expression = re.escape(pattern).replace(r"\*", ".*").replace(r"\?", ".")
    return re.fullmatch(expression, name) is not None


def group_pins(model, groups):
    """Pins of each group in one model; a group without pins cannot be measured."""
    found = collections.OrderedDict()
    for (name, direction), patterns in groups.items():
        members = []
        for pattern in patterns:
            matched = [pin for pin, record in model["pins"].items()
                       if record["direction"] in (direction, "inout") and pattern_matches(pattern, pin)]
            if not matched:
                raise CannotRun("%s: %s %s pattern %s matches no pin" % (model["path"], name, direction, pattern))
            members += [pin for pin in matched if pin not in members]
        found[(name, direction)] = members
    clocks = [pin for pin, record in model["pins"].items() if record["clock"]]
    if not clocks:
        raise CannotRun("%s: no pin is marked as a clock" % model["path"])
    found[("clock", "input")] = clocks
    for (name, direction), members in found.items():
        if not members:
            raise CannotRun("%s: group %s %s has no pins" % (model["path"], name, direction))
    return found


# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
def entries(table):
    """Value and axis point of every entry of a table."""
    for row_number, row in enumerate(table["rows"]):
        for column, value in enumerate(row):
            if len(table["axes"]) > 1:
                place = (row_number, column)
            else:
                place = (column,) if table["axes"] else ()
            yield value, tuple((variable, index[position]) for (variable, index), position in zip(table["axes"], place))


def extreme(model, members, types, tables, largest):
    """Largest or smallest table entry over the arcs of a group, and where it stands."""
    best = None
    for pin in members:
        for arc in model["pins"][pin]["arcs"]:
            if arc["type"] not in types:
                continue
            for name in tables:
                if name not in arc["tables"]:
                    continue
                for value, point in entries(arc["tables"][name]):
                    if best is None or (value > best["value"] if largest else value < best["value"]):
                        best = {"value": value, "pin": pin, "table": name, "related": arc["related"],
                                "condition": arc["condition"], "point": point}
    return best


def related_clocks(model, members, types):
    return sorted(set(arc["related"] for pin in members for arc in model["pins"][pin]["arcs"] if arc["type"] in types))


def without_arc(model, members, types):
    return [pin for pin in members if not any(arc["type"] in types for arc in model["pins"][pin]["arcs"])]


def input_row(model, name, members):
    types = ("setup_rising", "hold_rising")
    return {"group": name, "direction": "in", "pins": len(members), "clocks": related_clocks(model, members, types),
            "unchecked": without_arc(model, members, types),
            "figures": [("setup max", extreme(model, members, ("setup_rising",), CONSTRAINT_TABLES, True)),
                        ("hold max", extreme(model, members, ("hold_rising",), CONSTRAINT_TABLES, True))]}


def output_row(model, name, members):
    types = ("rising_edge",)
    return {"group": name, "direction": "out", "pins": len(members), "clocks": related_clocks(model, members, types),
            "unchecked": without_arc(model, members, types),
            "figures": [("delay max", extreme(model, members, types, DELAY_TABLES, True)),
                        ("delay min", extreme(model, members, types, DELAY_TABLES, False))]}


def clock_row(model, pin):
    record = model["pins"][pin]

    def values(types, tables):
        return [value for arc in record["arcs"] if arc["type"] in types
                for name in tables if name in arc["tables"] for value, _point in entries(arc["tables"][name])]

    periods = values(("minimum_period",), CONSTRAINT_TABLES)
    insertion = values(("min_clock_tree_path", "max_clock_tree_path"), DELAY_TABLES)
    return {"pin": pin, "capacitance": record["capacitance"], "max_capacitance": record["max_capacitance"],
            "period": max(periods) if periods else None,
            "insertion": (min(insertion), max(insertion)) if insertion else None}


def figures(model, groups):
    rows = []
    clocks = []
    for (name, direction), members in group_pins(model, groups).items():
        if name == "clock":
            clocks = [clock_row(model, pin) for pin in members]
        elif direction == "output":
            rows.append(output_row(model, name, members))
        else:
            rows.append(input_row(model, name, members))
    return rows, clocks


# ----------------------------------------------------------------------------
# Printing
# ----------------------------------------------------------------------------
AXIS_NAMES = {"related_pin_transition": "clock slew", "constrained_pin_transition": "data slew",
              "input_net_transition": "clock slew", "total_output_net_capacitance": "load"}


def number(value, digits=1):
    return "-" if value is None else "%.*f" % (digits, value)


def describe(best):
    if best is None:
        return "%8s" % "-"
    edge = "rise" if "rise" in best["table"] else "fall"
    point = ", ".join("%s %g" % (AXIS_NAMES.get(variable, variable), round(value, 3)) for variable, value in best["point"])
    return "%8.1f  %-20s %-9s %-4s %-5s %s" % (best["value"], best["pin"], best["related"], edge,
                                              "early" if best["condition"] else "", point)


def print_model(model, rows, clocks):
    arcs = sum(len(pin["arcs"]) for pin in model["pins"].values())
    print(model["path"])
    print("  library %s, cell %s, time_unit %s, capacitive_load_unit %s, %d pins, %d arcs"
          % (model["library"], model["cell"], model["time_unit"], model["load_unit"], len(model["pins"]), arcs))
    print()
    print("  %-6s %-3s %5s  %-32s %-9s %8s  %-20s %-9s %-4s %-5s %s" % (
        "group", "dir", "pins", "related clocks", "figure", "ps", "pin", "clock", "edge", "arc", "table point (ps, fF)"))
    for row in rows:
        for number_of_figure, (title, best) in enumerate(row["figures"]):
            head = (row["group"], row["direction"], str(row["pins"]), ",".join(row["clocks"]) or "-") \
                if number_of_figure == 0 else ("", "", "", "")
            print("  %-6s %-3s %5s  %-32s %-9s %s" % (head + (title, describe(best))))
        if row["unchecked"]:
            shown = " ".join(row["unchecked"][:6]) + (" ..." if len(row["unchecked"]) > 6 else "")
            print("  %-6s %-3s %5s  without an arc: %d (%s)" % ("", "", "", len(row["unchecked"]), shown))
    print()
    print("  %-10s %12s %16s %18s %18s" % ("clock pin", "capacitance", "max_capacitance", "minimum_period ps",
                                            "insertion ps"))
    for row in clocks:
        insertion = "-" if row["insertion"] is None else "%.1f to %.1f" % row["insertion"]
        print("  %-10s %12s %16s %18s %18s" % (row["pin"], number(row["capacitance"], 4), number(row["max_capacitance"], 4),
                                               number(row["period"]), insertion))


def print_differences(reference, model):
    print()
    print("  against %s" % reference["path"])
    pins = set(model["pins"])
    others = set(reference["pins"])
    changed = sorted(pin for pin in pins & others
                     if (model["pins"][pin]["direction"], model["pins"][pin]["clock"])
                     != (reference["pins"][pin]["direction"], reference["pins"][pin]["clock"]))
    keys = arc_keys(model)
    reference_keys = arc_keys(reference)
    lists = (("pins only here", sorted(pins - others)), ("pins only there", sorted(others - pins)),
             ("pins of another direction or clock role", changed),
             ("arcs only here", sorted(keys - reference_keys)), ("arcs only there", sorted(reference_keys - keys)))
    for title, items in lists:
        print("    %s: %d" % (title, len(items)))
        for item in items[:20]:
            print("      " + (item if isinstance(item, str) else " ".join(part or "-" for part in item)))
        if len(items) > 20:
            print("      and %d more" % (len(items) - 20))


def main():
    parser = argparse.ArgumentParser(description="Port timing of Liberty models by interface group")
    parser.add_argument("--lib", action="append", required=True,
                        help="Liberty timing model; every further file is compared with the first")
    parser.add_argument("--sdc-groups", required=True, help="port constraints that name the interface groups")
    parser.add_argument("--cell", help="cell to read when a file holds several")
    args = parser.parse_args()

    groups = sdc_groups(args.sdc_groups)
    models = []
    for path in args.lib:
        model = read_model(path, args.cell)
        rows, clocks = figures(model, groups)
        print_model(model, rows, clocks)
        if models:
            print_differences(models[0], model)
        models.append(model)
        print()

    print("Each figure is the extreme over every entry of the rise and fall tables of the group's arcs.")
    return checklib.finish("lib_ports", [])


if __name__ == "__main__":
    checklib.main_guard("lib_ports", main)
