# ============================================================================
# netlist.py : reader of flat gate-level Verilog
# ============================================================================

import re

from checklib import CannotRun

INSTANCE = re.compile(r"^([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]*)\s*\)")
DECLARATION = re.compile(r"^(input|output|inout|wire)\b\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", re.S)
ASSIGN = re.compile(r"^assign\s+(\\\S+|[\w$\[\]]+)\s*=\s*(\\\S+|[\w$\[\]']+)$", re.S)
MODULE_PORT = re.compile(r"\b(input|output|inout)\b\s*(?:reg|wire|logic)?\s*(?:signed\s*)?(?:\[[^\]]*\])?\s*([A-Za-z_]\w*)")


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def statements(text):
    """Statements of the text, split at semicolons outside escaped names."""
    part = []
    escaped = False
    for char in text:
        if escaped and char.isspace():
            escaped = False
        elif char == "\\":
            escaped = True
        if char == ";" and not escaped:
            yield "".join(part).strip()
            part = []
        else:
            part.append(char)
    rest = "".join(part).strip()
    if rest:
        yield rest


def read_netlist(path, top):
    """Ports, instances and assigns of module TOP in a flat netlist."""
    text = strip_comments(open(path, errors="replace").read())
    start = re.search(r"\bmodule\s+%s\b" % re.escape(top), text)
    if not start:
        raise CannotRun("module %s not found in %s" % (top, path))
    end = text.find("endmodule", start.end())
    if end < 0:
        raise CannotRun("module %s in %s has no endmodule" % (top, path))
    body = text[start.end():end]

    design = {"inputs": {}, "outputs": {}, "instances": {}, "assigns": {}}
    first = True
    for statement in statements(body):
        if first:
            first = False
            continue
        if not statement:
            continue
        declaration = DECLARATION.match(statement)
        if declaration:
            kind, _, msb, lsb, names = declaration.groups()
            width = abs(int(msb) - int(lsb)) + 1 if msb is not None else None
            for name in names.split(","):
                name = name.strip()
                if kind == "input":
                    design["inputs"][name] = width
                elif kind == "output":
                    design["outputs"][name] = width
            continue
        assign = ASSIGN.match(statement)
        if assign:
            design["assigns"][net_name(assign.group(1))] = net_name(assign.group(2))
            continue
        instance = INSTANCE.match(statement)
        if not instance:
            raise CannotRun("unparsed netlist statement: %s" % " ".join(statement.split())[:160])
        cell, name, connections = instance.groups()
        pins = {}
        for pin, net in CONNECTION.findall(connections):
            pins[pin] = net_name(net) if net else None
        design["instances"][net_name(name)] = (cell, pins)
    if not design["instances"]:
        raise CannotRun("module %s in %s has no instances" % (top, path))
    return design


def net_name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


def module_ports(paths):
    """Direction of each port of every module in the model files."""
    modules = {}
    for path in paths:
        text = strip_comments(open(path, errors="replace").read())
        for match in re.finditer(r"\bmodule\s+([A-Za-z_][\w$]*)(.*?)\bendmodule\b", text, re.S):
            modules[match.group(1)] = {port: direction for direction, port in MODULE_PORT.findall(match.group(2))}
    return modules
