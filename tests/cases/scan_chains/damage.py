#!/usr/bin/env python3
# ============================================================================
# damage.py : copy of a stitched netlist with one chain damaged
# ============================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Cut one scan link or tie one scan enable low in a netlist copy")
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--instance", required=True, help="scan flop to damage, as named in the netlist")
parser.add_argument("--pin", choices=("SI", "SE"), default="SI",
                    help="SI cuts the link into the flop, SE keeps the flop out of shift")
args = parser.parse_args()

text = open(args.netlist).read()
name = re.escape(args.instance)
instance = re.compile(r"(\s(?:\\%s\s|%s)\s*\((?:[^;]*?))\.%s\(\s*(\\\S+\s|[^()\s]+)\s*\)" % (name, name, args.pin), re.S)
damaged, count = instance.subn(r"\1.%s(1'b0)" % args.pin, text, count=1)
if count != 1:
    sys.exit("damage.py: no %s pin found on %s" % (args.pin, args.instance))
open(args.output, "w").write(damaged)
print("%s: %s of %s tied to 1'b0" % (args.output, args.pin, args.instance))
