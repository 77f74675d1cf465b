#!/usr/bin/env python3
# ============================================================================
# cell_mix.py : SLVT share of cells and utilization
# ============================================================================

import argparse
import os

import checklib
from checklib import CannotRun


def utilization(design, macros):
    """Cells and macros over the core, taps, fill and decap left out."""
    core, _ = checklib.core_area_um2(design)
    area = 0.0
    for name, (master, _) in design["components"].items():
        if checklib.is_physical_only(master, macros):
            continue
        if master not in macros or macros[master]["size"] is None:
            raise CannotRun("no LEF size for %s (instance %s)" % (master, name))
        width, height = macros[master]["size"]
        area += width * height
    return 100.0 * area / core, area, core


def slvt_share(design, macros, roles):
    """Cells by threshold; unused spares and spare tie cells are left out."""
    counts = {"LVT": 0, "RVT": 0, "SLVT": 0}
    for name, (master, _) in design["components"].items():
        if checklib.is_physical_only(master, macros) or macros.get(master, {}).get("class", "").startswith("BLOCK"):
            continue
        if roles.get(name) in ("tie", "unused"):
            continue
        threshold = checklib.threshold_of(master)
        if threshold is None:
            raise CannotRun("cell %s of %s has no threshold voltage in its name" % (master, name))
        counts[threshold] += 1
    total = sum(counts.values())
    if total == 0:
        raise CannotRun("the DEF has no standard cells")
    return counts, total


def main():
    parser = argparse.ArgumentParser(description="SLVT share of cells and utilization from a DEF")
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--floorplan-def", required=True, help="DEF written at the floorplan, held to the utilization target")
    parser.add_argument("--lef", nargs="*", default=None, help="LEF files (default: the kit's)")
    parser.add_argument("--platform", help="platform folder (default: $FLOW_HOME/platforms/asap7)")
    parser.add_argument("--max-slvt-pct", type=float, default=28.0)
    parser.add_argument("--utilization-pct", type=float, default=52.0)
    parser.add_argument("--utilization-tolerance", type=float, default=2.0)
    args = parser.parse_args()

    lefs = args.lef if args.lef else checklib.kit_lefs(checklib.platform_dir(args.platform))
    macros = checklib.read_lef_macros(lefs)
    misses = []

    # SLVT share
    design = checklib.read_def(args.def_file)
    roles = checklib.spare_roles(design, args.def_file, lefs, macros)
    counts, total = slvt_share(design, macros, roles)
    share = 100.0 * counts["SLVT"] / total
    left_out = sum(1 for role in roles.values() if role != "used")
    print("spares left out                         %8d  (%d unused, %d tie cells)"
          % (left_out, sum(1 for role in roles.values() if role == "unused"),
             sum(1 for role in roles.values() if role == "tie")))
    print("used spares counted                     %8d" % sum(1 for role in roles.values() if role == "used"))
    print("cells (no taps, fill, decap or macros)  %8d" % total)
    for threshold in checklib.THRESHOLDS:
        print("  %-5s                                 %8d  %6.2f %%" % (threshold, counts[threshold],
                                                                        100.0 * counts[threshold] / total))
    print("slvt_share_pct                          %8.2f  (limit %.1f %%)" % (share, args.max_slvt_pct))
    if share > args.max_slvt_pct:
        misses.append("SLVT share %.2f %% is over %.1f %%" % (share, args.max_slvt_pct))

    # Utilization
    percent, area, core = utilization(design, macros)
    print("utilization_pct %-23s %8.2f  (cells and macros %.1f um2, core %.1f um2)"
          % (os.path.basename(args.def_file), percent, area, core))
    floorplan = checklib.read_def(args.floorplan_def)
    percent, area, core = utilization(floorplan, macros)
    print("utilization_pct %-23s %8.2f  (target %.1f +- %.1f %%)"
          % (os.path.basename(args.floorplan_def), percent, args.utilization_pct, args.utilization_tolerance))
    if abs(percent - args.utilization_pct) > args.utilization_tolerance:
        misses.append("utilization at the floorplan %.2f %% is not within %.1f of %.1f %%"
                      % (percent, args.utilization_tolerance, args.utilization_pct))

    return checklib.finish("cell_mix", misses)


if __name__ == "__main__":
    checklib.main_guard("cell_mix", main)
