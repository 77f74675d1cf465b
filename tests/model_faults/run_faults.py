#!/usr/bin/env python3
# ============================================================================
# run_faults.py : model-case runs on the design and on each fault
# ============================================================================

import argparse
import glob
import os
import re
import shlex
import shutil
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
REPO = os.path.dirname(os.path.dirname(HERE))
sys.path.insert(0, os.path.join(REPO, "scripts"))
import checklib  # noqa: E402

CASES = 11
CASE_LINE = re.compile(r"^MODEL_CASE 5\.(\d+) (\w+) (PASS|FAIL)$")


class CannotRun(Exception):
    """A tree could not be built or run to its end."""


# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------
def make_tree(out, name, patch):
    folder = os.path.join(out, name)
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    for part in ("rtl", "tb"):
        shutil.copytree(os.path.join(REPO, part), os.path.join(folder, part))

    if patch:
        result = subprocess.run(["patch", "-p1", "--batch", "--forward", "--silent", "-i", patch],
                                cwd=folder, capture_output=True, text=True)
        if result.returncode != 0:
            raise CannotRun("%s does not apply: %s" % (os.path.basename(patch),
                                                       (result.stdout + result.stderr).strip()))

    # behavioural model of the kit's clock-gate cells that the RTL names
    sources = glob.glob(os.path.join(folder, "rtl", "*.sv"))
    gates = sorted(set(name for path in sources
                       for name in re.findall(r"\bICG\w+_ASAP7_75t_\w+", open(path).read())))
    with open(os.path.join(folder, "clock_gates.v"), "w") as handle:
        handle.write("\n".join(checklib.CLOCK_GATE.format(name=gate) for gate in gates))
    return folder


RUNS = {"model_cases": ["+test=model_cases"], "directed": ["+test=directed", "+media_phase=1"]}


def simulate(simulator, folder, plusargs, timeout, run="model_cases"):
    command = shlex.split(simulator) + ["-f", "tb/pcc_tb.f", "clock_gates.v", "--top", "pcc_tb"] + RUNS[run] + plusargs
    log = os.path.join(folder, "sim.log")
    start = time.time()
    try:
        result = subprocess.run(command, cwd=folder, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CannotRun("no end within %d s (%s)" % (timeout, folder))
    text = result.stdout + result.stderr
    with open(log, "w") as handle:
        handle.write("$ %s\n%s" % (" ".join(command), text))
    if "run %s," % run not in text:
        raise CannotRun("the bench did not start, exit %d (log %s)" % (result.returncode, log))
    return result.returncode, text, time.time() - start, log


def case_lines(text):
    found = {}
    for line in text.splitlines():
        match = CASE_LINE.match(line.strip())
        if match:
            found[int(match.group(1))] = (match.group(2), match.group(3))
    return found


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
def run_design(args):
    folder = make_tree(args.out, "design", None)
    code, text, seconds, log = simulate(args.simulator, folder, [], args.timeout, args.run)
    cases = case_lines(text)
    for number in sorted(cases):
        print("design  5.%-2d %-34s %s" % (number, cases[number][0], cases[number][1]))
    errors = [line for line in text.splitlines() if line.startswith("ERROR")]
    passed = sum(1 for number in cases if cases[number][1] == "PASS")
    clean = code == 0 and not errors and "BENCH PASS" in text and passed == CASES
    print("design  %d of %d cases pass, exit %d, %.1f s%s" % (passed, CASES, code, seconds,
                                                             "" if clean else ", log " + log))
    return clean


def run_fault(args, patch):
    name = os.path.basename(patch)[:-len(".patch")]
    match = re.match(r"(\d+)_\w+$", name)
    if not match or not 1 <= int(match.group(1)) <= CASES:
        raise CannotRun("%s does not name a case 01 to %02d" % (name, CASES))
    number = int(match.group(1))
    folder = make_tree(args.out, name, patch)
    single = ["+case=%d" % number] if args.run == "model_cases" else []
    code, text, seconds, log = simulate(args.simulator, folder, single, args.timeout, args.run)
    errors = [line for line in text.splitlines() if line.startswith("ERROR")]
    cases = case_lines(text)
    failed = code != 0 or bool(errors) or cases.get(number, ("", "FAIL"))[1] == "FAIL"
    if args.run != "model_cases":
        others = sorted(other for other in cases if other != number and cases[other][1] == "FAIL")
        own = "own case %s" % cases.get(number, ("", "missing"))[1]
        errors = ["%s%s; %s" % (own, (", also 5." + ", 5.".join(map(str, others))) if others else "",
                                errors[0] if errors else "exit %d" % code)]
    first = errors[0] if errors else "exit %d" % code
    print("fault   5.%-2d %-34s %s  %.1f s  %s" % (number, name, "FAIL seen" if failed else "PASSES",
                                                   seconds, first[:150] if failed else "log " + log))
    return failed


def main():
    parser = argparse.ArgumentParser(description="Model cases on the design, which must pass, and on each fault patch, "
                                                 "which must fail")
    parser.add_argument("--simulator", default=os.environ.get("FAULT_SIM"),
                        help="simulator command (default: FAULT_SIM from the environment)")
    parser.add_argument("--out", default=os.path.join(REPO, "build", "model_faults"))
    parser.add_argument("--run", choices=sorted(RUNS), default="model_cases",
                        help="the model cases alone, one case a run, or the bench's directed run")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for one run")
    parser.add_argument("patches", nargs="*", help="fault patches (default: every *.patch beside this script)")
    args = parser.parse_args()

    if not args.simulator:
        raise CannotRun("no simulator command: give --simulator or set FAULT_SIM")
    patches = args.patches or sorted(glob.glob(os.path.join(HERE, "*.patch")))
    if not patches:
        raise CannotRun("no fault patches in %s" % HERE)
    os.makedirs(args.out, exist_ok=True)

    design_ok = run_design(args)
    caught = 0
    broken = []
    for patch in patches:
        try:
            caught += run_fault(args, os.path.abspath(patch))
        except CannotRun as error:
            print("fault   %s  CANNOT RUN  %s" % (os.path.basename(patch), error))
            broken.append(patch)
    print("model faults: design %s, %d of %d faults caught, %d could not run"
          % ("passes" if design_ok else "FAILS", caught, len(patches), len(broken)))
    return 0 if design_ok and caught == len(patches) and not broken else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CannotRun as error:
        print("ERROR: %s" % error)
        print("model faults: FAIL (cannot run)")
        sys.exit(2)
