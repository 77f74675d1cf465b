# ============================================================================
# gds.py : GDS of the routed DEF with the cells' layouts
# ============================================================================

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--gds", nargs="+", required=True, help="cell layouts")
    parser.add_argument("--allow-empty", default="", help="cells that may have no layout")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the DEF with the layer map of the technology file. Its LEF paths
    # count from the DEF's folder, so the LEFs are named here in full, or the
    # vias would be lost with a warning only.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: no cell {args.top} in {args.def_file}")

    # Cell layouts
    # Each cell that the DEF places is emptied of its LEF view and filled
    # from the cell libraries. A cell with no layout is an error unless it
    # matches the allowed pattern (the SRAM abstracts). The reader makes
    # the vias cells of their own, named VIA_, which stay as they are.
    placed = {}
    for index in top.each_child_cell():
        name = layout.cell(index).name
        if not name.startswith("VIA_"):
            placed[name] = index
    libraries = {}
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        for cell in library.each_cell():
            libraries.setdefault(cell.name, (library, cell.cell_index()))

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    missing = []
    for name, index in sorted(placed.items()):
        if name in libraries:
            cell = layout.cell(index)
            cell.clear()
            library, source = libraries[name]
            cell.copy_tree(library.cell(source))
        elif allowed and allowed.fullmatch(name):
            print(f"gds: {name} has no layout and stays an abstract")
        else:
            missing.append(name)
    if missing:
        sys.exit("gds: no layout for " + ", ".join(missing))

    # Pins
    # The block's pins come as pin shapes and labels on separate datatypes.
    # Each pin shape is copied to the drawn metal, so that wires from above
    # meet it in full, and each label to the pin datatype, where the cells
    # keep theirs.
    copied = 0
    for index in list(layout.layer_indexes()):
        info = layout.get_info(index)
        if info.datatype != 251:
            continue
        metal = layout.layer(info.layer, 0)
        label_index = layout.find_layer(info.layer, 2)
        for shape in top.shapes(index).each():
            if shape.is_box() or shape.is_polygon():
                top.shapes(metal).insert(shape)
                copied += 1
        if label_index is not None:
            for shape in top.shapes(label_index).each():
                if shape.is_text():
                    top.shapes(index).insert(shape)

    layout.cleanup()
    layout.write(args.out)
    print(f"gds: {len(placed)} cells, {copied} pin shapes, written to {args.out}")


if __name__ == "__main__":
    main()
