# ============================================================================
# checklib.py : shared readers and verdicts of the project checks
# ============================================================================

import glob
import gzip
import os
import re
import subprocess
import sys

PASS = 0
MISS = 1
CANNOT_RUN = 2

BUILD_DIR = os.environ.get("CHECKS_BUILD", "/var/cache/pcc_build/checks")
REPO_DIR = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


class CannotRun(Exception):
    """The check could not measure its figure."""


# ----------------------------------------------------------------------------
# Verdicts
# ----------------------------------------------------------------------------
def finish(name, misses):
    if misses:
        for miss in misses:
            print("MISS: " + miss)
        print("%s: FAIL (%d miss%s)" % (name, len(misses), "" if len(misses) == 1 else "es"))
        return MISS
    print("%s: PASS" % name)
    return PASS


def main_guard(name, function):
    """Runs a check; anything that stops it is a failure, never a pass."""
    try:
        code = function()
    except CannotRun as error:
        print("ERROR: %s" % error)
        print("%s: FAIL (cannot run)" % name)
        code = CANNOT_RUN
    except KeyboardInterrupt:
        raise
    except Exception as error:  # a crash of the check itself
        print("ERROR: %s: %s" % (type(error).__name__, error))
        print("%s: FAIL (cannot run)" % name)
        code = CANNOT_RUN
    sys.exit(code)


def need_file(path, what="file"):
    if not path or not os.path.isfile(path):
        raise CannotRun("%s %s not found" % (what, path))
    return path


def work_dir(*parts):
    path = os.path.join(BUILD_DIR, *parts)
    os.makedirs(path, exist_ok=True)
    return path


# ----------------------------------------------------------------------------
# Tool runs
# ----------------------------------------------------------------------------
def run_tool(command, log_path, timeout, cwd=None, env=None):
    """Runs a command with its output in log_path; returns the log text."""
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=cwd,
                                    env=env, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CannotRun("%s timed out after %d s (log %s)" % (command[0], timeout, log_path))
        except OSError as error:
            raise CannotRun("%s could not start: %s" % (command[0], error))
    text = open(log_path, errors="replace").read()
    return result.returncode, text


def make_variable(path, name, depth=0):
    """Value of NAME in a make include, with $(OTHER) expanded from the same file."""
    if not os.path.isfile(path) or depth > 8:
        return None
    for line in open(path):
        match = re.match(r"^\s*(?:export\s+)?%s\s*[?:]?=\s*(.*?)\s*$" % re.escape(name), line)
        if match:
            return re.sub(r"\$\((\w+)\)",
                          lambda inner: os.environ.get(inner.group(1)) or make_variable(path, inner.group(1), depth + 1)
                          or "", match.group(1))
    return None


# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------
def platform_dir(given=None):
    path = given or os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    if not os.path.isdir(path):
        raise CannotRun("platform folder %s not found" % path)
    return path


CELL_GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
# Releases of the cell views that the flow reads
CELL_DATES = {"AO": "211120", "INVBUF": "220122", "OA": "211120", "SEQ": "220123", "SIMPLE": "211120"}
THRESHOLDS = ("LVT", "RVT", "SLVT")
MACROS = ("fakeram7_2048x39", "fakeram7_64x256", "fakeram7_256x32")


def corner_liberty(platform, corner):
    """Cell Liberty of one corner (SS, TT or FF), every threshold, then the SRAMs."""
    files = []
    for threshold in THRESHOLDS:
        for group in CELL_GROUPS:
            found = sorted(glob.glob(os.path.join(platform, "lib", "NLDM", "asap7sc7p5t_%s_%s_%s_nldm_%s.lib*"
                                                  % (group, threshold, corner, CELL_DATES[group]))))
            if len(found) != 1:
                raise CannotRun("expected one %s %s %s Liberty file, found %d" % (group, threshold, corner, len(found)))
            files.append(found[0])
    # The SRAM views are typical only and stand for every corner.
    for macro in MACROS:
        files.append(need_file(os.path.join(platform, "lib", "NLDM", macro + ".lib"), "Liberty"))
    return files


# The kit's clock gates are described by a Liberty state table, which the
# readers leave out, so both simulations take this model: a latch open while
# CLK is low, ANDed with CLK.
CLOCK_GATE = """module {name} (CLK, ENA, SE, GCLK);
  input CLK;
  input ENA;
  input SE;
  output GCLK;
  reg enable;
  always @(CLK or ENA or SE)
    if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
"""


def kit_lefs(platform):
    lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    lefs += [os.path.join(platform, "lef", "asap7sc7p5t_28_%s_1x_220121a.lef" % vt) for vt in ("L", "R", "SL")]
    lefs += [os.path.join(platform, "lef", macro + ".lef") for macro in MACROS]
    for lef in lefs:
        need_file(lef, "LEF")
    return lefs


# ----------------------------------------------------------------------------
# LEF and DEF
# ----------------------------------------------------------------------------
def read_lef_macros(paths):
    """Size and class of every macro in the LEF files, in um."""
    macros = {}
    for path in paths:
        need_file(path, "LEF")
        name = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                name = words[1]
                macros[name] = {"size": None, "class": ""}
            elif name and words[0] == "CLASS":
                macros[name]["class"] = " ".join(w for w in words[1:] if w != ";")
            elif name and words[0] == "SIZE" and len(words) >= 4:
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return macros


def _open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def read_def(path, status=False):
    """Die, rows and components of a DEF; sizes in um.

    With status, each component also carries its placement status
    (PLACED, FIXED, COVER, UNPLACED or None): (master, placed, status).
    """
    need_file(path, "DEF")
    design = {"units": None, "die": None, "rows": [], "components": {}}
    section = None
    pending = ""
    with _open_text(path) as handle:
        for line in handle:
            stripped = line.strip()
            if not stripped or stripped.startswith("#"):
                continue
            if section == "COMPONENTS":
                if stripped.startswith("END COMPONENTS"):
                    section = None
                    continue
                pending += " " + stripped
                if not stripped.endswith(";"):
                    continue
                words = pending.split()
                pending = ""
                if words[0] != "-" or len(words) < 3:
                    raise CannotRun("unparsed DEF component line: %s" % " ".join(words)[:120])
                placed = None
                placement = None
                for index, word in enumerate(words):
                    if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
                        placed = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
                        placement = word
                    elif word == "UNPLACED":
                        placement = word
                if status:
                    design["components"][words[1]] = (words[2], placed, placement)
                else:
                    design["components"][words[1]] = (words[2], placed)
                continue
            words = stripped.split()
            if words[0] == "UNITS" and len(words) >= 4:
                design["units"] = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(w) for w in re.findall(r"-?\d+", stripped)]
                if len(numbers) < 4:
                    raise CannotRun("unparsed DIEAREA: %s" % stripped)
                xs, ys = numbers[0::2], numbers[1::2]
                design["die"] = (min(xs), min(ys), max(xs), max(ys))
            elif words[0] == "ROW" and len(words) >= 11:
                design["rows"].append((words[2], int(words[3]), int(words[4]), int(words[7]), int(words[9]),
                                       int(words[11]) if len(words) > 11 else 0))
            elif words[0] == "COMPONENTS":
                section = "COMPONENTS"
    if not design["units"] or not design["die"]:
        raise CannotRun("DEF %s has no UNITS or DIEAREA" % path)
    if not design["components"]:
        raise CannotRun("DEF %s has no components" % path)
    return design


def read_lef_pins(paths):
    """Direction and use of every pin of every macro: macro -> pin -> (direction, use)."""
    pins = {}
    for path in paths:
        need_file(path, "LEF")
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                macro = words[1]
                pins[macro] = {}
                pin = None
            elif macro and words[0] == "PIN" and len(words) > 1:
                pin = words[1]
                pins[macro][pin] = ("", "SIGNAL")
            elif pin and words[0] == "DIRECTION" and len(words) > 1:
                pins[macro][pin] = (words[1], pins[macro][pin][1])
            elif pin and words[0] == "USE" and len(words) > 1:
                pins[macro][pin] = (pins[macro][pin][0], words[1])
            elif words[0] == "END" and len(words) > 1:
                if pin and words[1] == pin:
                    pin = None
                elif macro and words[1] == macro:
                    macro = None
    return pins


def signal_pins(pins, master, direction):
    """Signal and clock pins of a master in one direction (INPUT or OUTPUT)."""
    if master not in pins:
        raise CannotRun("no LEF pins for %s" % master)
    return [pin for pin, (way, use) in pins[master].items()
            if way == direction and use not in ("POWER", "GROUND")]


def read_def_nets(path):
    """Connections of every net of a DEF: net -> [(instance, pin)].

    A port is given as ("PIN", name). Routing is skipped. A DEF without a
    NETS section, or with fewer nets than it declares, cannot be read.
    """
    need_file(path, "DEF")
    nets = {}
    declared = None
    ended = False
    name = None
    connections = None
    collecting = False
    opened = []
    with _open_text(path) as handle:
        for line in handle:
            if declared is None:
                if line.startswith("NETS "):
                    words = line.split()
                    if len(words) < 2 or not words[1].isdigit():
                        raise CannotRun("unparsed DEF line: %s" % line.strip()[:120])
                    declared = int(words[1])
                continue
            stripped = line.strip()
            if not stripped or stripped.startswith("#"):
                continue
            if name is None:
                if stripped.startswith("END NETS"):
                    ended = True
                    break
                words = stripped.split()
                if words[0] != "-" or len(words) < 2:
                    raise CannotRun("unparsed DEF net line: %s" % stripped[:120])
                name = words[1]
                connections = nets.setdefault(name, [])
                collecting = True
                words = words[2:]
            elif collecting:
                words = stripped.split()
            else:
                words = ()

            # Connections come first, then the net's options and routing.
            for word in words if collecting else ():
                if opened:
                    if word == ")":
                        if len(opened) < 3 or opened[0] != "(":
                            raise CannotRun("unparsed connection of net %s: %s" % (name, " ".join(opened)))
                        connections.append((opened[1], opened[2]))
                        opened = []
                    else:
                        opened.append(word)
                elif word == "(":
                    opened = [word]
                elif word.startswith("+") or word.startswith(";"):
                    collecting = False
                    break
                else:
                    raise CannotRun("unparsed DEF net line of %s: %s" % (name, stripped[:120]))
            if stripped.endswith(";"):
                if opened:
                    raise CannotRun("unclosed connection in net %s" % name)
                name = None
                collecting = False
    if declared is None:
        raise CannotRun("DEF %s has no NETS section" % path)
    if not ended or name is not None:
        raise CannotRun("the NETS section of %s is cut short" % path)
    if len(nets) != declared:
        raise CannotRun("DEF %s declares %d nets and holds %d" % (path, declared, len(nets)))
    return nets


def pin_nets(nets):
    """Net of each (instance, pin)."""
    found = {}
    for net, connections in nets.items():
        for connection in connections:
            found[connection] = net
    return found


# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# A spare is unused while every input is on a tie net of its own island and
# its output is on no net. Unused spares and the spare tie cells stay out of
# the cell shares; a used spare counts by the role that it takes.
SPARE_TIE = re.compile(r"^spare_.*_tie")
SPARE_PARTS = re.compile(r"^spare_(\w+)_([a-z][a-z0-9]*)_(\d+)$")
TIE_CLASSES = ("CORE TIEHIGH", "CORE TIELOW")


def is_spare(name):
    return name.lstrip("\\").startswith("spare_")


def spare_island(name):
    """Island of spare_<island>_<kind>_<n>, or None."""
    match = SPARE_PARTS.match(name.lstrip("\\"))
    return match.group(1) if match else None


def spare_tie_nets(components, nets, pins, macros):
    """Island of every net that a spare tie cell drives: net -> island."""
    islands = {}
    for net, connections in nets.items():
        for instance, pin in connections:
            master = components.get(instance, (None,))[0]
            if master and is_spare(instance) and macros.get(master, {}).get("class") in TIE_CLASSES \
                    and pin in signal_pins(pins, master, "OUTPUT"):
                islands[net] = spare_island(instance)
    return islands


def spare_used(name, master, connected, pins, tie_nets):
    """Pins that make a spare used: inputs off its island's tie nets, a connected output.

    Returns [(pin, net or None)], empty for an unused spare.
    """
    island = spare_island(name)
    found = []
    for pin in signal_pins(pins, master, "INPUT"):
        net = connected.get((name, pin))
        if net is None or tie_nets.get(net) != island:
            found.append((pin, net))
    for pin in signal_pins(pins, master, "OUTPUT"):
        net = connected.get((name, pin))
        if net is not None:
            found.append((pin, net))
    return found


def spare_roles(design, def_path, lefs, macros):
    """Role of every spare instance: "tie", "unused" or "used".

    Nets are read only when the DEF holds spares, so a DEF without them
    needs no NETS section.
    """
    spares = [name for name in design["components"] if is_spare(name)]
    if not spares:
        return {}
    pins = read_lef_pins(lefs)
    nets = read_def_nets(def_path)
    tie_nets = spare_tie_nets(design["components"], nets, pins, macros)
    connected = pin_nets(nets)
    roles = {}
    for name in spares:
        master = design["components"][name][0]
        if SPARE_TIE.match(name.lstrip("\\")):
            roles[name] = "tie"
        elif spare_used(name, master, connected, pins, tie_nets):
            roles[name] = "used"
        else:
            roles[name] = "unused"
    return roles


def core_area_um2(design):
    """Bounding box of the rows, in um2, and the box."""
    if not design["rows"]:
        raise CannotRun("the DEF has no rows")
    units = float(design["units"])
    rows = design["rows"]
    left = min(row[1] for row in rows) / units
    bottom = min(row[2] for row in rows) / units
    right = max(row[1] + row[3] * row[5] for row in rows) / units
    top = max(row[2] for row in rows) / units + row_height(design)
    return (right - left) * (top - bottom), (left, bottom, right, top)


def row_height(design):
    """Distance between adjacent rows, in um."""
    ys = sorted(set(row[2] for row in design["rows"]))
    if len(ys) < 2:
        raise CannotRun("the DEF has fewer than two rows")
    return (ys[1] - ys[0]) / float(design["units"])


PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|FILLERxp|DECAP)")


def is_physical_only(master, macros):
    """Taps, fill and decap, which carry no logic."""
    if PHYSICAL_ONLY.match(master):
        return True
    kind = macros.get(master, {}).get("class", "")
    return kind.startswith("CORE WELLTAP") or kind.startswith("CORE SPACER")


def threshold_of(master):
    """LVT, RVT or SLVT from an ASAP7 cell name."""
    if master.endswith("_ASAP7_75t_SL"):
        return "SLVT"
    if master.endswith("_ASAP7_75t_L"):
        return "LVT"
    if master.endswith("_ASAP7_75t_R"):
        return "RVT"
    return None


# ----------------------------------------------------------------------------
# Timing sessions
# ----------------------------------------------------------------------------
def add_layout_arguments(parser):
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--sdc", action="append", default=[], metavar="MODE=FILE",
                        help="constraints of one mode, for example func=constraints/func.sdc")
    parser.add_argument("--spef", action="append", default=[], metavar="CORNER=FILE",
                        help="extracted parasitics of one corner; without them wires are estimated from placement")
    parser.add_argument("--clock-tree-built", action="store_true",
                        help="the layout has its clock trees, so port budgets follow the mean arrival")
    parser.add_argument("--lef", nargs="*", default=None, help="LEF files (default: the kit's)")
    parser.add_argument("--platform", help="platform folder (default: $FLOW_HOME/platforms/asap7)")
    parser.add_argument("--jobs", type=int, default=3, help="timing sessions side by side, one thread each")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each session")


def pairs_argument(values, what):
    pairs = {}
    for value in values:
        if "=" not in value:
            raise CannotRun("%s %s is not NAME=FILE" % (what, value))
        name, path = value.split("=", 1)
        pairs[name] = os.path.abspath(need_file(path, what))
    return pairs


def timing_session(script, args, corner, mode, sdc, spef, out_file, extra_env=None):
    """One openroad session of a corner and mode; returns its log text."""
    platform = platform_dir(args.platform)
    lefs = args.lef if args.lef else kit_lefs(platform)
    env = dict(os.environ)
    env.update({
        "CHECK_LEFS": " ".join(os.path.abspath(lef) for lef in lefs),
        "CHECK_LIBS": " ".join(corner_liberty(platform, corner)),
        "CHECK_DEF": os.path.abspath(need_file(args.def_file, "DEF")),
        "CHECK_SDC": sdc,
        "CHECK_SPEF": spef or "",
        "CHECK_RC": need_file(os.path.join(platform, "setRC.tcl"), "RC settings"),
        "CHECK_TREE_BUILT": "1" if args.clock_tree_built else "0",
        "CHECK_PROPAGATE": "1" if args.clock_tree_built else "0",
        "CHECK_OUT": out_file,
    })
    env.update(extra_env or {})
    if os.path.exists(out_file):
        os.remove(out_file)
    log_file = out_file.rsplit(".", 1)[0] + ".log"
    code, text = run_tool(["openroad", "-threads", "1", "-no_splash", "-no_init", "-exit",
                           os.path.join(REPO_DIR, "scripts", script)],
                          log_file, args.timeout, cwd=REPO_DIR, env=env)
    if code != 0:
        tail = "\n".join(text.splitlines()[-5:])
        raise CannotRun("openroad %s %s exited %d (log %s):\n%s" % (corner, mode, code, log_file, tail))
    for line in text.splitlines():
        if line.startswith("[ERROR"):
            raise CannotRun("openroad %s %s: %s (log %s)" % (corner, mode, line, log_file))
    if not os.path.isfile(out_file):
        raise CannotRun("openroad %s %s wrote no %s" % (corner, mode, out_file))
    return text


def sdc_clock_slew_limit(path, seen=None):
    """The set_max_transition -clock_path value of an SDC and the files it sources."""
    seen = seen or set()
    path = os.path.abspath(path)
    if path in seen:
        return None
    seen.add(path)
    limit = None
    for line in open(need_file(path, "SDC")):
        code = line.split("#", 1)[0]
        if "set_max_transition" in code and "-clock_path" in code:
            numbers = re.findall(r"(?<![\w.\-])(\d+(?:\.\d+)?)(?![\w.])", code.split("[", 1)[0])
            if len(numbers) != 1:
                raise CannotRun("unparsed clock slew limit in %s: %s" % (path, code.strip()))
            value = float(numbers[0])
            limit = value if limit is None else min(limit, value)
        for name in re.findall(r"^\s*source\b.*?([\w.\-]+\.sdc)", code):
            sourced = os.path.join(os.path.dirname(path), name)
            if os.path.isfile(sourced):
                found = sdc_clock_slew_limit(sourced, seen)
                if found is not None:
                    limit = found if limit is None else min(limit, found)
    return limit
