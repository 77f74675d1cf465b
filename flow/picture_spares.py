#!/usr/bin/env python3
# ============================================================================
# picture_spares.py : PNG of a layout with its spare-cell islands
# ============================================================================

import argparse
import collections
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay


class PictureError(Exception):
    pass


# ----------------------------------------------------------------------------
# Style
# ----------------------------------------------------------------------------
# Colours are 0xRRGGBB. A layer of the layout that is not named here is
# hidden. Dither 0 is solid and 1 is hollow, and the others are stipples
# sparse enough to keep the layers below in view.
BACKGROUND   = 0x000000

LAYOUT_STYLE = [
    # name      fill      frame     dither
    ("BOUNDARY", 0x2a2d33, 0x2a2d33, 0),
    ("M2",       0x27384a, 0x27384a, 5),
    ("M3",       0x3d3446, 0x3d3446, 5),
    ("M4",       0x2c4152, 0x2c4152, 9),
    ("M5",       0x463a50, 0x463a50, 9),
    ("M6",       0x34495a, 0x34495a, 9),
    ("M7",       0x4e4258, 0x4e4258, 9),
    ("M8",       0x3c4a26, 0x3c4a26, 1),
    ("M9",       0x3c4a26, 0x3c4a26, 1),
]

MACRO_FILL   = 0x1c4a5a
MACRO_FRAME  = 0x9fd0e0
ISLAND_FILL  = 0xffd200
ISLAND_FRAME = 0xff3000
DIE_FRAME    = 0xd0d0d0
TEXT_FILL    = 0xd0d0d0

# Layers of the marks, above any that the kit uses
MARK_LAYERS = {"die": 1000, "macro": 1001, "island": 1002, "text": 1003}


# ----------------------------------------------------------------------------
# LEF and DEF
# ----------------------------------------------------------------------------
SWAPPED = ("E", "W", "FE", "FW")


def read_macros(lef_paths):
    """Class and size in um of every LEF macro."""
    macros = {}
    for path in lef_paths:
        name = None
        with open(path) as lef:
            for line in lef:
                tokens = line.split()
                if not tokens:
                    continue
                if tokens[0] == "MACRO" and len(tokens) > 1:
                    name = tokens[1]
                    macros[name] = {"class": None, "size": None}
                elif name and tokens[0] == "END" and tokens[1:2] == [name]:
                    name = None
                elif name and tokens[0] == "CLASS" and macros[name]["class"] is None:
                    macros[name]["class"] = tokens[1]
                elif name and tokens[0] == "SIZE" and len(tokens) >= 4:
                    macros[name]["size"] = (float(tokens[1]), float(tokens[3]))
    return macros


def read_def(path):
    """Design name, units, die box and placed components of a DEF.

    Reading stops at the end of COMPONENTS, so a routed DEF's nets are
    never parsed.
    """
    design = None
    units = None
    die = None
    statements = []
    in_components = False
    pending = ""
    with open(path) as def_file:
        for line in def_file:
            tokens = line.split()
            if not tokens:
                continue
            if in_components:
                if tokens[0] == "END" and tokens[1:2] == ["COMPONENTS"]:
                    break
                pending += " " + line.strip()
                while ";" in pending:
                    statement, pending = pending.split(";", 1)
                    statements.append(statement.split())
            elif tokens[0] == "DESIGN":
                design = tokens[1]
            elif tokens[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(tokens[3])
            elif tokens[0] == "DIEAREA":
                points = [int(value) for value in re.findall(r"-?\d+", line)]
                xs = points[0::2]
                ys = points[1::2]
                die = (min(xs), min(ys), max(xs), max(ys))
            elif tokens[0] == "COMPONENTS":
                in_components = True

    if units is None or die is None:
        raise PictureError(f"{path} has no UNITS or DIEAREA")
    if not in_components:
        raise PictureError(f"{path} has no COMPONENTS")

    components = []
    for tokens in statements:
        if len(tokens) < 3 or tokens[0] != "-":
            continue
        for index, token in enumerate(tokens):
            if token in ("PLACED", "FIXED", "COVER") and tokens[index + 1] == "(":
                x = int(tokens[index + 2]) / units
                y = int(tokens[index + 3]) / units
                orient = tokens[index + 5]
                components.append((tokens[1].lstrip("\\"), tokens[2], x, y, orient))
                break
    die_um = tuple(value / units for value in die)
    return design, units, die_um, components


def component_box(macros, master, x, y, orient):
    if master not in macros or macros[master]["size"] is None:
        raise PictureError(f"no LEF macro with a SIZE for {master}")
    width, height = macros[master]["size"]
    if orient in SWAPPED:
        width, height = height, width
    return db.DBox(x, y, x + width, y + height)


# ----------------------------------------------------------------------------
# Islands
# ----------------------------------------------------------------------------
def island_of(name):
    """Island of spare_<island>_<kind>_<n>, also with the number fused to the kind."""
    rest = re.sub(r"_\d+$", "", name[len("spare_"):])
    return rest.rsplit("_", 1)[0] if "_" in rest else rest


def island_boxes(macros, components, minimum):
    cells = collections.defaultdict(list)
    for name, master, x, y, orient in components:
        if name.startswith("spare_"):
            cells[island_of(name)].append(component_box(macros, master, x, y, orient))

    boxes = {}
    for island, members in sorted(cells.items()):
        box = db.DBox()
        for member in members:
            box += member
        grow_x = max(0.0, (minimum - box.width()) / 2)
        grow_y = max(0.0, (minimum - box.height()) / 2)
        boxes[island] = (box.enlarged(grow_x, grow_y), len(members))
    return boxes


# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
def reader_options(tech_path, lef_paths, units):
    technology = db.Technology()
    technology.load(tech_path)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = lef_paths
    config.read_lef_with_def = False
    config.dbu = 1.0 / units

    # The kit's LEF macros name a FOREIGN cell, so the reader would leave
    # them empty for a GDS to fill. Their LEF views are drawn instead, with
    # each cell's outline on the boundary layer that the GDS cells carry.
    config.macro_resolution_mode = 1
    config.produce_cell_outlines = True
    config.cell_outline_layer = "BOUNDARY"
    return technology, options


def layer_numbers(options, names):
    """GDS layer and datatype of each LEF/DEF layer name, from the kit's map."""
    layer_map = options.lefdef_config.layer_map
    numbers = {}
    for name in names:
        info = db.LayerInfo(name)
        if not layer_map.is_mapped(info):
            raise PictureError(f"the technology maps no layer {name}")
        target = layer_map.mapping(layer_map.logical(info))
        numbers[name] = f"{target.layer}/{target.datatype}"
    return numbers


def read_layout(args, options, design, die):
    source = args.gds or args.def_file
    layout = db.Layout()
    if args.gds:
        layout.read(args.gds)
    else:
        layout.read(args.def_file, options)

    tops = layout.top_cells()
    if len(tops) != 1 or tops[0].name != design:
        names = ", ".join(cell.name for cell in tops) or "none"
        raise PictureError(f"{source} should have the one top cell {design}, not {names}")
    top = tops[0]
    if not top.dbbox().overlaps(db.DBox(*die)):
        raise PictureError(f"{source} draws nothing inside the die")
    return layout, top


def insert_text(layout, cell, layer, text, x, y, height):
    generator = db.TextGenerator.default_generator()
    magnification = height / generator.dheight()
    region = generator.text(text, layout.dbu, magnification)
    shift = db.Trans(db.Vector(round(x / layout.dbu), round(y / layout.dbu)))
    cell.shapes(layer).insert(region.transformed(shift))
    return region.bbox().width() * layout.dbu


def insert_marks(layout, top, die, macro_boxes, islands, title):
    layers = {key: layout.layer(db.LayerInfo(number, 0)) for key, number in MARK_LAYERS.items()}

    top.shapes(layers["die"]).insert(db.DBox(*die))
    for box in macro_boxes:
        top.shapes(layers["macro"]).insert(box)
    for box, _count in islands.values():
        top.shapes(layers["island"]).insert(box)

    # Title and key, below the die
    text_height = 0.022 * (die[3] - die[1])
    base = die[1] - 1.9 * text_height
    width = insert_text(layout, top, layers["text"], title, die[0], base, text_height)
    x = die[0] + width + 3 * text_height
    for key, label in (("island", f"spare-cell island ({len(islands)})"),
                       ("macro", f"SRAM macro ({len(macro_boxes)})")):
        top.shapes(layers[key]).insert(db.DBox(x, base, x + text_height, base + text_height))
        x += 1.6 * text_height
        x += insert_text(layout, top, layers["text"], label, x, base, text_height) + 2.5 * text_height
    return text_height


# ----------------------------------------------------------------------------
# Drawing
# ----------------------------------------------------------------------------
def add_layer(view, source, fill, frame, dither):
    node = lay.LayerPropertiesNode()
    node.source = source
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = dither
    node.width = 1
    view.insert_layer(view.end_layers(), node)


def draw(layout, numbers, die, text_height, out, width):
    view = lay.LayoutView()
    view.set_config("drawing-workers", "2")
    view.set_config("background-color", f"#{BACKGROUND:06x}")
    view.set_config("grid-visible", "false")
    view.set_config("grid-show-ruler", "false")
    view.set_config("text-visible", "false")
    view.set_config("ghost-cells-visible", "false")
    view.set_config("inst-visible", "false")
    view.show_layout(layout, False)
    view.max_hier()

    # Later layers of the list are drawn over earlier ones
    view.clear_layers()
    for name, fill, frame, dither in LAYOUT_STYLE:
        add_layer(view, numbers[name], fill, frame, dither)
    add_layer(view, f"{MARK_LAYERS['macro']}/0", MACRO_FILL, MACRO_FRAME, 0)
    add_layer(view, f"{MARK_LAYERS['die']}/0", DIE_FRAME, DIE_FRAME, 1)
    add_layer(view, f"{MARK_LAYERS['text']}/0", TEXT_FILL, TEXT_FILL, 0)
    add_layer(view, f"{MARK_LAYERS['island']}/0", ISLAND_FILL, ISLAND_FRAME, 0)

    margin = 0.5 * text_height
    frame = db.DBox(die[0] - margin, die[1] - 2.6 * text_height, die[2] + margin, die[3] + margin)
    height = round(width * frame.height() / frame.width())
    os.makedirs(os.path.dirname(os.path.abspath(out)), exist_ok=True)
    if os.path.exists(out):
        os.remove(out)
    view.save_image_with_options(out, width, height, 0, 2, 0, frame, False)
    if not os.path.exists(out) or os.path.getsize(out) == 0:
        raise PictureError(f"no image was written to {out}")
    return height


def main():
    parser = argparse.ArgumentParser(description="PNG of a layout with its spare-cell islands marked")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF whose COMPONENTS give the macros and spares")
    parser.add_argument("--gds", help="GDS to draw instead of the DEF")
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1400, help="image width in pixels")
    parser.add_argument("--min-island-um", type=float, default=3.0, help="smallest side of an island's mark")
    parser.add_argument("--title", help="text below the die; the design name by default")
    args = parser.parse_args()

    try:
        design, units, die, components = read_def(args.def_file)
        macros = read_macros(args.lef)
        islands = island_boxes(macros, components, args.min_island_um)
        if not islands:
            raise PictureError(f"{args.def_file} places no spare_ cell")
        macro_boxes = [component_box(macros, master, x, y, orient)
                       for _name, master, x, y, orient in components
                       if macros.get(master, {}).get("class") == "BLOCK"]

        _technology, options = reader_options(args.tech, args.lef, units)
        numbers = layer_numbers(options, [name for name, *_ in LAYOUT_STYLE])
        layout, top = read_layout(args, options, design, die)
        text_height = insert_marks(layout, top, die, macro_boxes, islands, args.title or design)
        height = draw(layout, numbers, die, text_height, args.out, args.width)
    except (PictureError, OSError, RuntimeError, ValueError, IndexError) as error:
        if os.path.exists(args.out):
            os.remove(args.out)
        sys.exit(f"picture_spares: {error}")

    spares = sum(count for _box, count in islands.values())
    print(f"picture_spares: {len(islands)} islands of {spares} spare cells, "
          f"{len(macro_boxes)} macros, {args.width} x {height} px in {args.out}")


if __name__ == "__main__":
    main()
