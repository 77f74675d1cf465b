#!/usr/bin/env python3
# ============================================================================
# evict_table.py : eviction table from the evict_rate runs
# ============================================================================

import argparse
import json
import sys

LATENCIES = (100, 146, 200, 296, 385, 450)
COLUMNS = (("850", 2), ("850", 4), ("1g", 2), ("1g", 4))


def figures(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        sys.exit(f"evict_table.py: can't read {path}: {error}")
    if report.get("checks", {}).get("bench", {}).get("status") != "pass":
        sys.exit(f"evict_table.py: {path} has no passed bench check")
    return report.get("figures", {})


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs=4, help="report.json of evict_1g_32, evict_1g_64, evict_850_32, evict_850_64")
    args = parser.parse_args()
    runs = dict(zip(("1g_32", "1g_64", "850_32", "850_64"), (figures(path) for path in args.reports)))

    rows = []
    for entries in (32, 64):
        for latency in LATENCIES:
            cells = []
            for grade, victims in COLUMNS:
                name = f"bench_evict_cycles_per_line_{victims}_victims_{latency}ns"
                run = runs[f"{grade}_{entries}"]
                if name not in run:
                    sys.exit(f"evict_table.py: no figure {name} in the {grade} run at {entries} entries")
                cells.append(f"{run[name]:.3f}")
            rows.append(f"{str(latency) + ' ns':13} {entries:<10} " + " ".join(f"{cell:18}" for cell in cells))

    grades = {"850": "850 MHz", "1g": "1 GHz"}
    print(f"{'Media write':13} {'WB_ENTRIES':10} "
          + " ".join(f"{grades[grade] + ', ' + str(victims) + ' victims':18}" for grade, victims in COLUMNS))
    print("\n".join(rows))


if __name__ == "__main__":
    main()
