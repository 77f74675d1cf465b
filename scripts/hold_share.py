#!/usr/bin/env python3
# ============================================================================
# hold_share.py : hold-buffer share of standard-cell area
# ============================================================================

import argparse
import collections
import re

import checklib
from checklib import CannotRun

# The repair names each cell that it inserts for hold "hold" and a serial
# number (hold123). Cells that it only resizes keep their names and are not
# counted, since they were there before the repair.
HOLD_PATTERN = r"hold\d+"

# A spare buffer or inverter that a metal-only change has used is counted
# as a hold cell whatever its use, which is the stricter reading.
SPARE_HOLD = re.compile(r"^(BUF|INV|HB)")


def main():
    parser = argparse.ArgumentParser(description="Hold-buffer share of standard-cell area from a DEF")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF (or placed, before the tree)")
    parser.add_argument("--lef", nargs="*", default=None, help="LEF files (default: the kit's)")
    parser.add_argument("--platform", help="platform folder (default: $FLOW_HOME/platforms/asap7)")
    parser.add_argument("--pattern", default=HOLD_PATTERN, help="instance names of hold cells (whole name)")
    parser.add_argument("--max-pct", type=float, default=10.0)
    args = parser.parse_args()

    lefs = args.lef if args.lef else checklib.kit_lefs(checklib.platform_dir(args.platform))
    macros = checklib.read_lef_macros(lefs)
    design = checklib.read_def(args.def_file)
    pattern = re.compile(args.pattern)
    for name, (master, _) in design["components"].items():
        if master not in macros or macros[master]["size"] is None:
            raise CannotRun("no LEF size for %s (instance %s)" % (master, name))
    roles = checklib.spare_roles(design, args.def_file, lefs, macros)

    # Cell areas
    cell_area = 0.0
    hold_area = 0.0
    hold_masters = collections.Counter()
    left_out = collections.Counter()
    used_spares = collections.Counter()
    for name, (master, _) in design["components"].items():
        if checklib.is_physical_only(master, macros) or macros[master]["class"].startswith("BLOCK"):
            continue
        role = roles.get(name)
        if role in ("tie", "unused"):
            left_out[role] += 1
            continue
        width, height = macros[master]["size"]
        cell_area += width * height
        hold_cell = pattern.fullmatch(name.lstrip("\\"))
        if role == "used":
            hold_cell = SPARE_HOLD.match(master)
            used_spares["hold" if hold_cell else "other"] += 1
        if hold_cell:
            hold_area += width * height
            hold_masters[master] += 1
    if cell_area == 0.0:
        raise CannotRun("the DEF has no standard cells")

    # Report
    share = 100.0 * hold_area / cell_area
    print("standard-cell area (no taps, fill, decap) %10.2f um2" % cell_area)
    print("spares left out                          %10d  (%d unused, %d tie cells)"
          % (sum(left_out.values()), left_out["unused"], left_out["tie"]))
    print("used spares counted                      %10d  (%d as hold cells)"
          % (sum(used_spares.values()), used_spares["hold"]))
    print("hold cells                               %10d  (%d named %s, %d used spares)"
          % (sum(hold_masters.values()), sum(hold_masters.values()) - used_spares["hold"], args.pattern,
             used_spares["hold"]))
    for master, count in hold_masters.most_common():
        print("  %-38s %10d" % (master, count))
    print("hold cell area                           %10.2f um2" % hold_area)
    print("hold_share_pct                           %10.2f  (limit %.1f %%)" % (share, args.max_pct))
    misses = []
    if share > args.max_pct:
        misses.append("hold cells take %.2f %% of the standard-cell area, over %.1f %%" % (share, args.max_pct))
    return checklib.finish("hold_share", misses)


if __name__ == "__main__":
    checklib.main_guard("hold_share", main)
