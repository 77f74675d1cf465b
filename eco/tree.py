#!/usr/bin/env python3
# ============================================================================
# tree.py : a patched copy of the sources, for release 1.1 and 1.2
# ============================================================================
"""Copy the sources of release 1.0 into a folder of the build, apply
patches to the copy and write its design description.

Release 1.1 is release 1.0 with the ECO's patches. Release 1.2, the 1 GHz
grade, is release 1.1's copy with the grade's own patches applied after
those, and its clock periods given with --period.

The release 1.0 sources stay as they are. Every source path of the copy's
design.json is written relative to the project's root (the layout scripts
and constraints are the project's own, shared by both releases), where the sign-off
command and the flow run. A file of the copy is rewritten only when its
content changes, so that stages which read it do not run again for
nothing. The script fails when a patch does not apply cleanly.
"""

import argparse
import filecmp
import json
import os
import shutil
import subprocess
import sys
import tempfile

FOLDERS = ("rtl", "tb", "model", "doc")
PATH_KEYS = ("spec", "model")


def prefixed(path, prefix):
    return os.path.join(prefix, path)


def design_description(source, prefix, periods):
    """The design.json of the copy, with its paths under the copy and the
    clock periods given."""
    with open(source) as handle:
        design = json.load(handle)
    ports = [clock["port"] for clock in design["clocks"]]
    for port, period in periods.items():
        if port not in ports:
            sys.exit(f"tree.py: --period names {port}, which is no clock of {source}")
    for clock in design["clocks"]:
        if clock["port"] in periods:
            clock["period_ns"] = periods[clock["port"]]
            clock["target_ns"] = periods[clock["port"]]
    design["files"] = [prefixed(path, prefix) for path in design["files"]]
    design["inc"] = [prefixed(path, prefix) for path in design["inc"]]
    bench = design.get("bench")
    if bench:
        bench["files"] = [prefixed(path, prefix) for path in bench["files"]]
        bench["inc"] = [prefixed(path, prefix) for path in bench["inc"]]
        bench["data"] = [prefixed(path, prefix) for path in bench["data"]]
    for key in PATH_KEYS:
        if design.get(key):
            design[key] = prefixed(design[key], prefix)
    # The layout scripts and constraints are release 1.0's: "flow" stays.
    return design


def sync(scratch, out):
    """Bring out to the content of scratch, rewriting changed files only."""
    for root, folders, files in os.walk(scratch):
        relative = os.path.relpath(root, scratch)
        target_root = os.path.normpath(os.path.join(out, relative))
        os.makedirs(target_root, exist_ok=True)
        for name in files:
            source = os.path.join(root, name)
            target = os.path.join(target_root, name)
            if not (os.path.exists(target) and filecmp.cmp(source, target, shallow=False)):
                shutil.copyfile(source, target)
    for root, folders, files in os.walk(out, topdown=False):
        relative = os.path.relpath(root, out)
        source_root = os.path.normpath(os.path.join(scratch, relative))
        for name in files:
            if not os.path.exists(os.path.join(source_root, name)):
                os.remove(os.path.join(root, name))
        if not os.path.isdir(source_root):
            os.rmdir(root)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="folder of the copy, relative to the project's root")
    parser.add_argument("--patch", nargs="+", required=True, help="patches, applied in order with -p1")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--period", action="append", default=[], metavar="PORT=NS",
                        help="clock period of the copy, in ns; the others stay as in --design")
    args = parser.parse_args()

    periods = {}
    for item in args.period:
        port, _, value = item.partition("=")
        try:
            periods[port] = float(value)
        except ValueError:
            sys.exit(f"tree.py: --period {item} is not PORT=NS")

    if os.path.isabs(args.out):
        sys.exit("tree.py: --out must be relative to the project's root")
    with tempfile.TemporaryDirectory() as scratch:
        for folder in FOLDERS:
            shutil.copytree(folder, os.path.join(scratch, folder))
        for patch in args.patch:
            result = subprocess.run(["patch", "-p1", "--forward", "--batch", "--no-backup-if-mismatch",
                                     "-r", "-", "-d", scratch, "-i", os.path.abspath(patch)],
                                    capture_output=True, text=True)
            if result.returncode != 0:
                sys.stdout.write(result.stdout + result.stderr)
                sys.exit(f"tree.py: {patch} does not apply to the release 1.0 sources")
            for line in result.stdout.splitlines():
                if "offset" in line or "fuzz" in line:
                    sys.exit(f"tree.py: {patch} applies only with {line.strip()}")
        with open(os.path.join(scratch, "design.json"), "w") as handle:
            json.dump(design_description(args.design, args.out, periods), handle, indent=2)
            handle.write("\n")
        sync(scratch, args.out)
    print(f"tree.py: {len(args.patch)} patches applied in {args.out}")


if __name__ == "__main__":
    main()
