#!/usr/bin/env python3
# ============================================================================
# eco_patch.py : functional patch from the resynthesized netlist
# ============================================================================
"""Find the logic that an RTL change adds to a routed design and write the
edits that bring it into the database.

The changed registers are those whose next state differs between the
routed netlist and the netlist synthesized from the changed RTL. Both
netlists are simulated on the same random values of every register
output, port and macro output, and a register whose D input differs in any
pattern is changed. Given a list of registers, no register outside it may
differ, or the script stops. Without a list, the changed registers are the
ones that differ, and a register that only the new netlist has is added
with its cone.

For each changed register the fan-in cone of its D input is copied from the
new netlist up to registers, ports and macros, which keep their names in
both. Cells of the routed netlist that then drive nothing are dead and are
removed, and so are the cells behind them that drive nothing else.
"""

import argparse
import fnmatch
import gzip
import os
import random
import re
import subprocess
import sys

sys.path.insert(0, __file__.rsplit("/", 2)[0] + "/scripts")

from checklib import CannotRun  # noqa: E402
from netlist import read_netlist  # noqa: E402

PATTERNS = 1024
MASK = (1 << PATTERNS) - 1


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
def read_liberty(paths):
    """Pins, directions and output functions of every cell."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt", errors="replace") as handle:
            cell = pin = None
            depth = 0
            cell_depth = pin_depth = None
            for line in handle:
                text = line.strip()
                match = re.match(r'cell\s*\(\s*"?([\w$]+)"?\s*\)', text)
                if match and cell is None:
                    cell = {"pins": {}, "functions": {}, "sequential": False}
                    cells[match.group(1)] = cell
                    cell_depth = depth
                elif cell is not None:
                    match = re.match(r'pin\s*\(\s*"?([\w$\[\]]+)"?\s*\)', text)
                    if match and pin is None:
                        pin = match.group(1)
                        pin_depth = depth
                    if re.match(r"(ff|latch|ff_bank|latch_bank|statetable|clock_gating_integrated_cell)\b", text):
                        cell["sequential"] = True
                    match = re.match(r"direction\s*:\s*(\w+)", text)
                    if match and pin is not None:
                        cell["pins"][pin] = match.group(1)
                    if pin is not None and re.match(r"clock\s*:\s*true", text):
                        cell.setdefault("clocks", set()).add(pin)
                    match = re.match(r'function\s*:\s*"([^"]*)"', text)
                    if match and pin is not None:
                        cell["functions"][pin] = match.group(1)
                depth += text.count("{") - text.count("}")
                if pin is not None and depth <= pin_depth:
                    pin = None
                if cell is not None and depth <= cell_depth:
                    cell = None
    return cells


TOKEN = re.compile(r"\s*(\(|\)|!|'|\*|&|\+|\||\^|[A-Za-z_][\w\[\]]*|[01])")


def parse_function(text):
    """A Liberty function as a nested tuple: ('var', name), ('const', v),
    ('not', x), ('and', a, b), ('or', a, b), ('xor', a, b)."""
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise CannotRun("unparsed Liberty function %r" % text)
        tokens.append(match.group(1))
        position = match.end()
    tokens.append(None)
    index = [0]

    def peek():
        return tokens[index[0]]

    def take():
        token = tokens[index[0]]
        index[0] += 1
        return token

    def primary():
        token = take()
        if token == "(":
            node = disjunction()
            if take() != ")":
                raise CannotRun("unbalanced Liberty function %r" % text)
        elif token == "!":
            node = ("not", primary())
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token and re.match(r"[A-Za-z_]", token):
            node = ("var", token)
        else:
            raise CannotRun("unparsed Liberty function %r" % text)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def conjunction():
        node = primary()
        while peek() in ("*", "&") or (peek() not in (None, ")", "+", "|", "^")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, primary())
        return node

    def exclusive():
        node = conjunction()
        while peek() == "^":
            take()
            node = ("xor", node, conjunction())
        return node

    def disjunction():
        node = exclusive()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, exclusive())
        return node

    node = disjunction()
    if peek() is not None:
        raise CannotRun("unparsed Liberty function %r" % text)
    return node


def evaluate(node, values):
    kind = node[0]
    if kind == "var":
        return values[node[1]]
    if kind == "const":
        return MASK if node[1] else 0
    if kind == "not":
        return MASK ^ evaluate(node[1], values)
    left = evaluate(node[1], values)
    right = evaluate(node[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
class Design:
    """A flat netlist with drivers, loads and random-pattern signatures."""

    def __init__(self, path, top, library):
        netlist = read_netlist(path, top)
        self.instances = netlist["instances"]
        self.inputs = set(self.expand(netlist["inputs"]))
        self.outputs = set(self.expand(netlist["outputs"]))
        self.library = library
        self.aliases = {}
        for left, right in netlist["assigns"].items():
            self.aliases[left] = right
        self.driver = {}
        self.loads = {}
        for name, (cell, pins) in list(self.instances.items()):
            if cell not in library:
                if any(pins.values()):
                    raise CannotRun("cell %s of %s has no Liberty view" % (cell, name))
                del self.instances[name]
                continue
            for pin, net in pins.items():
                if net is None:
                    continue
                direction = library[cell]["pins"].get(pin)
                if direction is None:
                    raise CannotRun("cell %s has no pin %s (instance %s)" % (cell, pin, name))
                if direction == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.functions = {}

    @staticmethod
    def expand(ports):
        for name, width in ports.items():
            if width is None:
                yield name
            else:
                for bit in range(width):
                    yield "%s[%d]" % (name, bit)

    def is_boundary(self, name):
        cell = self.library[self.instances[name][0]]
        return cell["sequential"] or not cell["functions"]

    def function(self, cell, pin):
        key = (cell, pin)
        if key not in self.functions:
            self.functions[key] = parse_function(self.library[cell]["functions"][pin])
        return self.functions[key]

    def signatures(self, variable):
        """Signature of every net, from the random value of each variable."""
        values = {"1'b0": 0, "1'b1": MASK, "1'h0": 0, "1'h1": MASK}
        visiting = set()

        def leaf(net):
            if net in self.inputs:
                return variable(net)
            source = self.driver.get(net)
            if source is None:
                return 0
            if self.is_boundary(source[0]):
                return variable("%s/%s" % source)
            return None

        def inputs_of(name):
            cell, pins = self.instances[name]
            return [(pin, self.aliases.get(net, net)) for pin, net in pins.items()
                    if net is not None and self.library[cell]["pins"].get(pin) != "output"]

        for start in list(self.driver) + sorted(self.inputs):
            stack = [(self.aliases.get(start, start), False)]
            while stack:
                net, expanded = stack.pop()
                if net in values:
                    continue
                if not expanded:
                    value = leaf(net)
                    if value is not None:
                        values[net] = value
                        continue
                    if net in visiting:
                        raise CannotRun("combinational loop through net %s" % net)
                    visiting.add(net)
                    stack.append((net, True))
                    for _, input_net in inputs_of(self.driver[net][0]):
                        if input_net not in values:
                            stack.append((input_net, False))
                    continue
                name, pin = self.driver[net]
                cell = self.instances[name][0]
                given = {input_pin: values[input_net] for input_pin, input_net in inputs_of(name)}
                values[net] = evaluate(self.function(cell, pin), given)
                visiting.discard(net)
        return values


def formulas(design, tag, variables, lines):
    """SMT-LIB definitions of every net of the design, in the order that
    they depend on each other; returns the symbol of each net."""
    symbols = {"1'b0": "false", "1'b1": "true", "1'h0": "false", "1'h1": "true"}
    visiting = set()

    def variable(name):
        if name not in variables:
            variables[name] = "v%d" % len(variables)
            lines.append("(declare-const %s Bool)" % variables[name])
        return variables[name]

    def leaf(net):
        if net in design.inputs:
            return variable(net)
        source = design.driver.get(net)
        if source is None:
            return "false"
        if design.is_boundary(source[0]):
            return variable("%s/%s" % source)
        return None

    def inputs_of(name):
        cell, pins = design.instances[name]
        return [(pin, design.aliases.get(net, net)) for pin, net in pins.items()
                if net is not None and design.library[cell]["pins"].get(pin) != "output"]

    def expression(node, given):
        kind = node[0]
        if kind == "var":
            return given[node[1]]
        if kind == "const":
            return "true" if node[1] else "false"
        if kind == "not":
            return "(not %s)" % expression(node[1], given)
        return "(%s %s %s)" % (kind, expression(node[1], given), expression(node[2], given))

    for start in list(design.driver) + sorted(design.inputs):
        stack = [(design.aliases.get(start, start), False)]
        while stack:
            net, expanded = stack.pop()
            if net in symbols:
                continue
            if not expanded:
                value = leaf(net)
                if value is not None:
                    symbols[net] = value
                    continue
                if net in visiting:
                    raise CannotRun("combinational loop through net %s" % net)
                visiting.add(net)
                stack.append((net, True))
                for _, input_net in inputs_of(design.driver[net][0]):
                    if input_net not in symbols:
                        stack.append((input_net, False))
                continue
            name, pin = design.driver[net]
            cell = design.instances[name][0]
            given = {input_pin: symbols[input_net] for input_pin, input_net in inputs_of(name)}
            symbols[net] = "%s%d" % (tag, len(symbols))
            lines.append("(define-fun %s () Bool %s)" % (symbols[net], expression(design.function(cell, pin), given)))
            visiting.discard(net)
    return symbols


def prove_equal(old, new, pairs, timeout, log_path, threads):
    """Pairs (old net, new net) that the solver finds can differ. A pair
    that it cannot decide stops the script. The pairs are shared out over
    one solver process a thread, each with all the definitions."""
    variables = {}
    lines = ["(set-option :timeout %d)" % (timeout * 1000)]
    old_symbols = formulas(old, "a", variables, lines)
    new_symbols = formulas(new, "b", variables, lines)
    definitions = "\n".join(lines) + "\n"
    shares = [pairs[index::threads] for index in range(threads)]
    paths = ["%s.%d.smt2" % (log_path, index) for index in range(threads)]
    runs = []
    for share, path in zip(shares, paths):
        with open(path, "w") as handle:
            handle.write(definitions)
            for old_net, new_net in share:
                old_symbol = old_symbols.get(old.aliases.get(old_net, old_net), "false")
                new_symbol = new_symbols.get(new.aliases.get(new_net, new_net), "false")
                handle.write("(push 1)\n(assert (xor %s %s))\n(check-sat)\n(pop 1)\n" % (old_symbol, new_symbol))
        try:
            runs.append(subprocess.Popen(["z3", "-smt2", path], stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                         text=True))
        except OSError as error:
            raise CannotRun("z3 could not start: %s" % error)
    differing = []
    with open(log_path, "w") as log:
        for share, run in zip(shares, runs):
            output = run.communicate()[0]
            log.write(output)
            answers = output.split()
            if run.returncode != 0 or len(answers) != len(share):
                raise CannotRun("z3 gave %d answers for %d comparisons (log %s)" % (len(answers), len(share), log_path))
            for pair, answer in zip(share, answers):
                if answer == "sat":
                    differing.append(pair)
                elif answer != "unsat":
                    raise CannotRun("z3 could not decide %s against %s: %s" % (pair[0], pair[1], answer))
    for path in paths:
        os.remove(path)
    return differing


def variable_values(seed):
    cache = {}

    def variable(name):
        if name not in cache:
            cache[name] = random.Random("%s:%s" % (seed, name)).getrandbits(PATTERNS)
        return cache[name]

    return variable


# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------
def register_inputs(design):
    """Data inputs of the registers and macros: (instance, pin) -> net."""
    sinks = {}
    for name, (cell, pins) in design.instances.items():
        if not design.is_boundary(name):
            continue
        clocks = design.library[cell].get("clocks", set())
        for pin, net in pins.items():
            if net is None or pin in clocks or design.library[cell]["pins"].get(pin) == "output":
                continue
            sinks[(name, pin)] = design.aliases.get(net, net)
    return sinks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="netlist of the routed database")
    parser.add_argument("--new", required=True, help="netlist synthesized from the changed RTL")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--registers", help="file naming the registers that the patch changes "
                        "(default: those that differ, and registers that only the new netlist has)")
    parser.add_argument("--keep-ports", nargs="*", default=[], help="outputs that the layout drives, such as scan outputs")
    parser.add_argument("--solver-timeout", type=int, default=60, help="seconds for each comparison by the solver")
    parser.add_argument("--threads", type=int, default=1, help="solver processes run side by side")
    parser.add_argument("--prefix", default="eco1_", help="prefix of the names of added cells and nets")
    parser.add_argument("--edits", required=True, help="Tcl file of edits to write")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    library = read_liberty(args.liberty)
    old = Design(args.old, args.top, library)
    new = Design(args.new, args.top, library)
    listed = None
    if args.registers:
        listed = [line.split("#")[0].strip() for line in open(args.registers)]
        listed = [line for line in listed if line]

    # Changed registers
    variable = variable_values("eco")
    old_values = old.signatures(variable)
    new_values = new.signatures(variable)
    old_sinks = register_inputs(old)
    new_sinks = register_inputs(new)
    changed = []
    differing = []
    added = []
    undecided = []
    proven = []
    by_patterns = 0
    scan_pins = {"SI", "SE"}
    for name in listed or []:
        if name not in new.instances:
            raise CannotRun("listed register %s is not in the new netlist" % name)
    for key, net in sorted(new_sinks.items()):
        name, pin = key
        if key not in old_sinks:
            if name not in old.instances and listed is None and library[new.instances[name][0]]["sequential"]:
                if name not in added:
                    added.append(name)
                changed.append(key)
                continue
            if name not in old.instances:
                raise CannotRun("register or macro %s of the new netlist is not in the routed database" % name)
            raise CannotRun("pin %s/%s of the new netlist is not connected in the routed database" % key)
        if pin in scan_pins:
            continue
        if listed is not None and name in listed:
            changed.append(key)
        elif new_values.get(net, 0) != old_values.get(old_sinks[key], 0):
            if listed is None:
                changed.append(key)
            else:
                differing.append(key)
        elif listed is None:
            undecided.append(key)

    # Inputs that the random patterns leave equal
    # An address decode is met by few patterns (1 in 4,096 for one 12-bit
    # address), so without a list every input that the patterns leave equal
    # is compared by the solver, and an input that it cannot decide stops
    # the script.
    if undecided:
        pairs = [(old_sinks[key], new_sinks[key]) for key in undecided]
        found = set(prove_equal(old, new, pairs, args.solver_timeout, args.report + ".solver.log", args.threads))
        proven = [key for key, pair in zip(undecided, pairs) if pair in found]
        by_patterns = len([key for key in changed if key[0] not in added])
        changed = sorted(changed + proven)
    connected = [key for key in changed if key[0] not in added]

    # Clocks of the added registers
    # An added register is clocked from its port, through buffers at most;
    # the layout gives it a leaf of that port's tree.
    def clock_port(name):
        cell, pins = new.instances[name]
        clock_pins = sorted(library[cell].get("clocks", set()))
        if len(clock_pins) != 1 or pins.get(clock_pins[0]) is None:
            raise CannotRun("added register %s has no single clock pin" % name)
        net = pins[clock_pins[0]]
        for _ in range(len(new.instances) + 1):
            net = new.aliases.get(net, net)
            if net in new.inputs:
                return net
            source = new.driver.get(net)
            if source is None:
                raise CannotRun("the clock of added register %s is not driven" % name)
            source_cell, source_pins = new.instances[source[0]]
            if library[source_cell]["functions"].get(source[1], "").strip("() ") != "A":
                raise CannotRun("added register %s is clocked through %s (%s), not from a port"
                                % (name, source[0], source_cell))
            net = source_pins["A"]
        raise CannotRun("the clock of added register %s loops" % name)

    clocks = {name: clock_port(name) for name in added}

    # Changed outputs
    changed_outputs = [port for port in sorted(new.outputs)
                       if not any(fnmatch.fnmatchcase(port, pattern) for pattern in args.keep_ports)
                       and new_values.get(new.aliases.get(port, port), 0) != old_values.get(old.aliases.get(port, port), 0)]
    if listed is None:
        equal_outputs = [port for port in sorted(new.outputs) if port in old.outputs and port not in changed_outputs
                         and not any(fnmatch.fnmatchcase(port, pattern) for pattern in args.keep_ports)]
        found = set(prove_equal(old, new, [(port, port) for port in equal_outputs], args.solver_timeout,
                                args.report + ".outputs.log", args.threads))
        changed_outputs = sorted(changed_outputs + [port for port in equal_outputs if (port, port) in found])

    # Cones of the changed inputs in the new netlist
    copied = {}
    order = []
    boundary_nets = {}

    def old_net_of(new_net):
        """The routed net that carries a boundary variable of the new netlist."""
        new_net = new.aliases.get(new_net, new_net)
        if new_net in new.inputs:
            return new_net
        if new_net in ("1'b0", "1'b1", "1'h0", "1'h1"):
            return None
        name, pin = new.driver[new_net]
        if name in added:
            return None
        if name not in old.instances:
            raise CannotRun("boundary cell %s of the cone is not in the routed database" % name)
        for old_pin, old_net in old.instances[name][1].items():
            if old_pin == pin:
                if old_net is None:
                    raise CannotRun("pin %s/%s drives no net in the routed database" % (name, pin))
                return old_net
        raise CannotRun("pin %s/%s is not in the routed database" % (name, pin))

    def visit(net):
        net = new.aliases.get(net, net)
        if net in boundary_nets or net in ("1'b0", "1'b1", "1'h0", "1'h1"):
            return
        source = new.driver.get(net)
        if net in new.inputs or source is None or new.is_boundary(source[0]):
            boundary_nets[net] = old_net_of(net) if source is not None or net in new.inputs else None
            return
        name = source[0]
        if name in copied:
            return
        copied[name] = True
        cell, pins = new.instances[name]
        for pin, input_net in pins.items():
            if input_net is not None and library[cell]["pins"].get(pin) != "output":
                visit(input_net)
        order.append(name)

    for name, pin in changed:
        visit(new_sinks[(name, pin)])
    for port in changed_outputs:
        visit(port)

    # Logic that the routed netlist already has
    # A cone cell whose inputs all carry routed nets, and whose function the
    # routed netlist already computes from the same nets (through buffers),
    # is not copied: its output is taken from the routed cell.
    def single_output(design, cell):
        outputs = [pin for pin, direction in design.library[cell]["pins"].items() if direction == "output"]
        return outputs[0] if len(outputs) == 1 and outputs[0] in design.library[cell]["functions"] else None

    def root(net):
        seen = 0
        while True:
            source = old.driver.get(net)
            if source is None or old.is_boundary(source[0]) or seen > 1000:
                return net
            cell, pins = old.instances[source[0]]
            output = single_output(old, cell)
            if output is None or library[cell]["functions"][output].strip("() ") != "A":
                return net
            net = old.aliases.get(pins["A"], pins["A"])
            seen += 1

    def key_of(design, cell, inputs):
        output = single_output(design, cell)
        if output is None:
            return None
        return (library[cell]["functions"][output].replace(" ", ""), tuple(sorted(inputs.items())))

    existing = {}
    for name, (cell, pins) in old.instances.items():
        if old.is_boundary(name):
            continue
        output = single_output(old, cell)
        if output is None or pins.get(output) is None:
            continue
        inputs = {pin: root(old.aliases.get(net, net)) for pin, net in pins.items()
                  if net is not None and pin != output}
        key = key_of(old, cell, inputs)
        existing.setdefault(key, pins[output])

    routed = {net: boundary_nets[net] for net in boundary_nets if boundary_nets[net] is not None}
    reused = {}
    for name in list(order):
        cell, pins = new.instances[name]
        output = single_output(new, cell)
        if output is None or pins.get(output) is None:
            continue
        inputs = {}
        for pin, net in pins.items():
            if net is None or pin == output:
                continue
            net = new.aliases.get(net, net)
            if net not in routed:
                break
            inputs[pin] = root(routed[net])
        else:
            out_net = new.aliases.get(pins[output], pins[output])
            if library[cell]["functions"][output].strip("() ") == "A":
                routed[out_net] = routed[new.aliases.get(pins["A"], pins["A"])]
                reused[name] = routed[out_net]
                continue
            match = existing.get(key_of(new, cell, inputs))
            if match is not None:
                routed[out_net] = match
                reused[name] = match
    order = [name for name in order if name not in reused]
    boundary_nets.update(routed)

    # Names of added cells and nets
    def new_net_name(net):
        net = new.aliases.get(net, net)
        if boundary_nets.get(net) is not None:
            return boundary_nets[net]
        if net in ("1'b0", "1'h0"):
            return "const0"
        if net in ("1'b1", "1'h1"):
            return "const1"
        return args.prefix + "n%d" % net_index.setdefault(net, len(net_index))

    net_index = {}
    cell_names = {name: args.prefix + "c%d" % index for index, name in enumerate(order)}

    # Dead cells of the routed netlist
    removed_loads = {}
    for name, pin in connected:
        net = old_sinks[(name, pin)]
        removed_loads.setdefault(net, set()).add((name, pin))
    gained = set()
    for name in order:
        for pin, net in new.instances[name][1].items():
            net = new.aliases.get(net, net) if net else net
            if net in boundary_nets and boundary_nets[net] is not None:
                gained.add(boundary_nets[net])
    for name, pin in changed:
        net = new.aliases.get(new_sinks[(name, pin)], new_sinks[(name, pin)])
        if net in boundary_nets and boundary_nets[net] is not None:
            gained.add(boundary_nets[net])
    dead = []
    dead_set = set()
    work = list(removed_loads)
    while work:
        net = work.pop()
        source = old.driver.get(net)
        if source is None or net in old.outputs:
            continue
        name = source[0]
        if name in dead_set or old.is_boundary(name) or net in gained:
            continue
        cell, pins = old.instances[name]
        outputs = [n for p, n in pins.items() if n is not None and library[cell]["pins"].get(p) == "output"]
        alive = False
        for output in outputs:
            if output in old.outputs:
                alive = True
            for load in old.loads.get(output, []):
                if load[0] in dead_set:
                    continue
                if load in removed_loads.get(output, set()):
                    continue
                alive = True
        if alive:
            continue
        dead_set.add(name)
        dead.append(name)
        for pin, input_net in pins.items():
            if input_net is not None and library[cell]["pins"].get(pin) != "output":
                removed_loads.setdefault(input_net, set()).add((name, pin))
                work.append(input_net)

    # Edits
    with open(args.edits, "w") as edits:
        edits.write("# Generated by flow/eco_patch.py from %s and %s; do not edit\n" % (args.new, args.old))
        for name in order:
            cell, pins = new.instances[name]
            connections = []
            for pin, net in sorted(pins.items()):
                if net is None:
                    continue
                connections.append("%s {%s}" % (pin, new_net_name(net)))
            edits.write("eco_add_cell %s %s {%s} {%s}\n" % (cell_names[name], cell, " ".join(connections), name))
        for name, pin in connected:
            edits.write("eco_connect {%s} %s {%s}\n" % (name, pin, new_net_name(new_sinks[(name, pin)])))
        for port in changed_outputs:
            edits.write("eco_drive_port {%s} {%s}\n" % (port, new_net_name(port)))
        for name in added:
            cell, pins = new.instances[name]
            connections = []
            for pin, net in sorted(pins.items()):
                if net is not None and pin not in library[cell].get("clocks", set()):
                    connections.append("%s {%s}" % (pin, new_net_name(net)))
            edits.write("eco_add_register {%s} %s {%s} %s\n" % (name, cell, " ".join(connections), clocks[name]))
        for name in dead:
            edits.write("eco_remove_cell {%s}\n" % name)

    with open(args.report, "w") as report:
        report.write("eco patch: %d patterns a signal\n" % PATTERNS)
        if listed is None:
            report.write("register inputs compared: %d, differing in the patterns: %d, by the solver: %d\n"
                         % (len([k for k in new_sinks if k[1] not in scan_pins]), by_patterns, len(proven)))
        else:
            report.write("register inputs compared: %d, differing outside the list: %d\n"
                         % (len([k for k in new_sinks if k[1] not in scan_pins]), len(differing)))
        report.write("changed register inputs: %d\n" % len(changed))
        for name, pin in changed:
            report.write("  %s/%s\n" % (name, pin))
        report.write("changed outputs: %d\n" % len(changed_outputs))
        for port in changed_outputs:
            report.write("  %s\n" % port)
        report.write("cone cells taken from the routed netlist: %d\n" % len(reused))
        report.write("cells added: %d\n" % len(order))
        report.write("boundary nets of the cones: %d\n" % len(boundary_nets))
        for net in sorted(boundary_nets):
            report.write("  %s -> %s\n" % (net, boundary_nets[net]))
        if listed is None:
            report.write("registers added: %d\n" % len(added))
            for name in added:
                report.write("  %s %s, clock %s\n" % (name, new.instances[name][0], clocks[name]))
        touched = set(gained) | set(net_index)
        for name, pin in connected:
            touched.add(old_sinks[(name, pin)])
        for name in dead:
            for pin, net in old.instances[name][1].items():
                if net is not None:
                    touched.add(net)
        report.write("nets whose pins change: %d\n" % len(touched))
        report.write("cells removed: %d\n" % len(dead))
        for name in dead:
            report.write("  %s %s\n" % (name, old.instances[name][0]))
    print(open(args.report).read(), end="")

    if differing or changed_outputs:
        for name, pin in differing:
            print("eco patch: input %s/%s differs in the random patterns but its register is not listed" % (name, pin))
        for port in changed_outputs:
            print("eco patch: output %s differs in the random patterns" % port)
        sys.exit(1)


if __name__ == "__main__":
    try:
        main()
    except CannotRun as error:
        print("eco patch: cannot run: %s" % error)
        sys.exit(2)
