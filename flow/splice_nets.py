#!/usr/bin/env python3
# ============================================================================
# splice_nets.py : routed nets spliced into an edited DEF
# ============================================================================
"""Replace the named nets of a DEF by the same nets of another DEF.

The edited DEF holds every untouched net with its wiring and the touched
nets without any. The routed DEF of the separate routing session holds the
touched nets with their new wiring. Every other line of the edited DEF is
kept byte for byte. A touched net that either file lacks, or whose pins
differ between the two, stops the script.
"""

import argparse
import re
import sys

NET_START = re.compile(r"^\s*-\s+(\S+)")


def nets_section(lines, path):
    """Index of the NETS and END NETS lines."""
    start = end = None
    for index, line in enumerate(lines):
        if start is None and re.match(r"^NETS\s+\d+\s*;", line):
            start = index
        elif start is not None and line.startswith("END NETS"):
            end = index
            break
    if start is None or end is None:
        sys.exit(f"splice_nets.py: {path} has no NETS section")
    return start, end


def net_statements(lines, start, end, path):
    """Name -> (first line, last line) of each net statement."""
    statements = {}
    index = start + 1
    while index < end:
        match = NET_START.match(lines[index])
        if not match:
            if lines[index].strip():
                sys.exit(f"splice_nets.py: {path}:{index + 1}: unparsed line in NETS: {lines[index].strip()}")
            index += 1
            continue
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
            if index >= end:
                sys.exit(f"splice_nets.py: {path}:{first + 1}: net statement without an end")
        statements[match.group(1).replace("\\", "")] = (first, index)
        index += 1
    return statements


def pins(text):
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text.split("+")[0]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--edited", required=True, help="DEF after the netlist edits")
    parser.add_argument("--routed", required=True, help="DEF of the routing session")
    parser.add_argument("--nets", required=True, help="file of touched net names, one a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    touched = [line.strip() for line in open(args.nets) if line.strip()]
    if not touched:
        sys.exit(f"splice_nets.py: {args.nets} names no net")
    edited = open(args.edited).read().splitlines(keepends=True)
    routed = open(args.routed).read().splitlines(keepends=True)
    edited_start, edited_end = nets_section(edited, args.edited)
    routed_start, routed_end = nets_section(routed, args.routed)
    edited_nets = net_statements(edited, edited_start, edited_end, args.edited)
    routed_nets = net_statements(routed, routed_start, routed_end, args.routed)

    replacements = {}
    for name in touched:
        if name not in edited_nets:
            sys.exit(f"splice_nets.py: {name} is not a net of {args.edited}")
        if name not in routed_nets:
            sys.exit(f"splice_nets.py: {name} is not a regular net of {args.routed}")
        first, last = edited_nets[name]
        old = "".join(edited[first:last + 1])
        first_routed, last_routed = routed_nets[name]
        new = "".join(routed[first_routed:last_routed + 1])
        if pins(old) != pins(new):
            sys.exit(f"splice_nets.py: the pins of {name} differ between the two DEFs")
        if "ROUTED" in old:
            sys.exit(f"splice_nets.py: {name} still has wiring in {args.edited}")
        replacements[first] = (last, new)

    with open(args.out, "w") as out:
        index = 0
        while index < len(edited):
            if index in replacements:
                last, new = replacements[index]
                out.write(new)
                index = last + 1
            else:
                out.write(edited[index])
                index += 1
    print(f"splice_nets.py: {len(replacements)} nets spliced into {args.out}")


if __name__ == "__main__":
    main()
