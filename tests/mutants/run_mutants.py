#!/usr/bin/env python3
# ============================================================================
# run_mutants.py : hand-made mutants that test=mutant_cases must fail
# ============================================================================

import argparse
import glob
import json
import os
import re
import shlex
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
REPO_DIR = os.path.dirname(os.path.dirname(HERE))
sys.path.insert(0, os.path.join(REPO_DIR, "scripts"))

import checklib  # noqa: E402
from checklib import CannotRun  # noqa: E402

VERDICT = re.compile(r"^BENCH (PASS|FAIL)")


def simulator_command():
    command = os.environ.get("FOUR_STATE_SIM") or \
        checklib.make_variable(os.path.join(REPO_DIR, "tools", "sim.mk"), "FOUR_STATE_SIM")
    if not command:
        raise CannotRun("no simulator command (FOUR_STATE_SIM in tools/sim.mk)")
    return shlex.split(command)


def file_list(design, rtl_root, run_dir):
    """Clock gate models, the RTL under rtl_root and the bench, as one list."""
    rtl = [os.path.join(rtl_root, path) for path in design["files"]]
    bench = design["bench"]
    tb = [os.path.join(REPO_DIR, path) for path in bench["files"]]
    for path in rtl + tb:
        checklib.need_file(path, "source")
    gates = sorted(set(name for path in rtl for name in re.findall(r"\bICG\w+_ASAP7_75t_\w+", open(path).read())))
    gate_models = os.path.join(run_dir, "clock_gates.v")
    with open(gate_models, "w") as handle:
        handle.write("\n".join(checklib.CLOCK_GATE.format(name=name) for name in gates))
    lines = ["+incdir+" + os.path.join(REPO_DIR, path) for path in bench.get("inc", [])]
    lines += [gate_models] + rtl + tb
    path = os.path.join(run_dir, "files.f")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return path


def rtl_folder(design):
    """The one folder, relative to the repository, that holds the design's RTL."""
    folders = set(os.path.dirname(path) for path in design["files"])
    if len(folders) != 1:
        raise CannotRun("the design's RTL is not in one folder: %s" % ", ".join(sorted(folders)))
    folder = folders.pop()
    if os.path.basename(folder) != "rtl":
        raise CannotRun("the design's RTL folder %s is not named rtl, so the patches' paths do not fit" % folder)
    return folder


def patched_copy(patch, run_dir, design):
    """A copy of the design's rtl/ with the patch applied; returns the copy's root."""
    root = os.path.join(run_dir, "tree")
    folder = rtl_folder(design)
    shutil.rmtree(root, ignore_errors=True)
    shutil.copytree(os.path.join(REPO_DIR, folder), os.path.join(root, folder))
    with open(patch) as handle:
        result = subprocess.run(["patch", "-p1", "--forward", "--batch", "-d",
                                 os.path.join(root, os.path.dirname(folder))], stdin=handle,
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0:
        raise CannotRun("%s does not apply: %s" % (os.path.basename(patch), result.stdout.strip()))
    return root


def run_bench(name, rtl_root, design, args):
    run_dir = os.path.join(os.path.abspath(args.out), name)
    os.makedirs(run_dir, exist_ok=True)
    files = file_list(design, rtl_root, run_dir)
    command = simulator_command() + ["-f", files, "--top", design["bench"]["top"],
                                     "--timescale", design["bench"].get("timescale", "1ns/1ps"),
                                     "--seed", "1", "+test=" + args.test] + args.plusarg
    log = os.path.join(run_dir, "sim.log")
    code, text = checklib.run_tool(command, log, args.timeout, cwd=run_dir)
    verdicts = [line for line in text.splitlines() if VERDICT.match(line)]
    errors = [line for line in text.splitlines() if line.startswith("ERROR ")]
    if not verdicts:
        raise CannotRun("%s: the run ended without a BENCH line (exit %d, log %s)" % (name, code, log))
    passed = verdicts[-1].startswith("BENCH PASS")
    if passed != (code == 0):
        raise CannotRun("%s: exit %d does not agree with '%s' (log %s)" % (name, code, verdicts[-1], log))
    return passed, (errors[0] if errors else verdicts[-1]), log


def main():
    parser = argparse.ArgumentParser(description="Each patch must make the run fail; the unpatched run must pass")
    parser.add_argument("--out", default=os.path.join(REPO_DIR, "build", "mutant_kills"))
    parser.add_argument("--test", default="mutant_cases")
    parser.add_argument("--plusarg", action="append", default=[], help="another plusarg of the run, such as +media_phase=1")
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--design", default="design.json",
                        help="design file, relative to the repository (default design.json, release 1.0's RTL)")
    parser.add_argument("patches", nargs="*", help="patches to run (default: every *.patch beside this script)")
    args = parser.parse_args()

    design = json.load(open(checklib.need_file(os.path.join(REPO_DIR, args.design), "design file")))
    rtl_folder(design)
    patches = args.patches or sorted(glob.glob(os.path.join(HERE, "*.patch")))
    if not patches:
        raise CannotRun("no patches found in %s" % HERE)

    misses = []
    passed, line, log = run_bench("unpatched", REPO_DIR, design, args)
    print("%-28s %-6s %s" % ("unpatched", "PASS" if passed else "FAIL", line))
    if not passed:
        misses.append("the unpatched design fails test=%s (log %s)" % (args.test, log))

    for patch in patches:
        name = os.path.splitext(os.path.basename(patch))[0]
        run_dir = os.path.join(os.path.abspath(args.out), name)
        os.makedirs(run_dir, exist_ok=True)
        root = patched_copy(patch, run_dir, design)
        passed, line, log = run_bench(name, root, design, args)
        print("%-28s %-6s %s" % (name, "PASS" if passed else "FAIL", line))
        if passed:
            misses.append("mutant %s survives test=%s (log %s)" % (name, args.test, log))
    return checklib.finish("mutant_kills", misses)


if __name__ == "__main__":
    checklib.main_guard("mutant_kills", main)
