#!/usr/bin/env python3
# ============================================================================
# uninit_regs.py : registers that the reset leaves unknown
# ============================================================================

import re
import sys


def main():
    rtlil, listing = sys.argv[1:3]
    module = None
    init = None
    names = []
    for line in open(rtlil):
        words = line.split()
        if not words:
            continue
        if words[0] == "module":
            module = words[1].lstrip("\\")
        elif words[0] == "attribute" and words[1] == "\\init":
            init = words[2]
            continue
        elif words[0] == "wire" and init is not None:
            name = words[-1]
            if name.startswith("\\") and re.search(r"[xz]", init.split("'")[-1]):
                names.append(f"{module}/{name[1:]}")
        init = None
    with open(listing, "w") as out:
        out.write("".join(name + "\n" for name in names))
    print(f"uninit_regs: {len(names)} registers without a reset value")


if __name__ == "__main__":
    main()
