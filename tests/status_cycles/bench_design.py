#!/usr/bin/env python3
# ============================================================================
# bench_design.py : adds the STATUS cycle check to a copy's bench
# ============================================================================
"""Rewrite the design.json of a patched copy so that its bench also
builds the STATUS cycle monitor and its bind, and runs the given plusargs
entries instead of the copy's own."""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="design.json of the copy, rewritten in place")
    parser.add_argument("--files", nargs="+", required=True, help="monitor sources, relative to the project's root")
    parser.add_argument("--run", action="append", required=True, metavar="PLUSARGS",
                        help="one bench run with its plusargs run together, as +test=drain+seed=2; repeat for each")
    parser.add_argument("--add", default="", help="plusargs added to every run")
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)
    bench = design.get("bench")
    if not bench:
        sys.exit(f"bench_design.py: {args.design} has no bench")

    runs = [" ".join(["+" + word for word in run.split("+") if word] + args.add.split()) for run in args.run]
    known = set(bench["plusargs"])
    for run in runs:
        test = run.split()[0]
        if not any(entry.split()[0] == test for entry in known):
            sys.exit(f"bench_design.py: {test} is no run of the copy's bench")

    bench["files"] = [path for path in bench["files"] if path not in args.files] + args.files
    bench["plusargs"] = runs
    with open(args.design, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
