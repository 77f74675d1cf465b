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
USED_FILL    = 0x00e5ff
USED_FRAME   = 0xffffff
NET_FILL     = 0xff40c0
DIE_FRAME    = 0xd0d0d0
TEXT_FILL    = 0xd0d0d0

# Layers of the marks, above any that the kit uses
MARK_LAYERS = {"die": 1000, "macro": 1001, "island": 1002, "text": 1003, "net": 1004, "used": 1005}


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


def read_mapping(path):
    """Spare instances that a mapping of pin moves connects."""
    spares = set()
    with open(path) as mapping:
        for line in mapping:
            words = line.split("#", 1)[0].split()
            if len(words) == 5 and words[1].startswith("spare_"):
                spares.add(words[1])
    if not spares:
        raise PictureError(f"{path} moves no spare pin")
    return spares


def route_shapes(words, units):
    """Wire paths, and boxes of vias and patches, of one net's regular wiring, in um."""
    paths = []
    boxes = []
    points = []
    index = 0
    while index < len(words):
        word = words[index]
        if word in ("ROUTED", "FIXED", "COVER", "NEW", "NOSHIELD"):
            if len(points) > 1:
                paths.append(points)
            points = []
            index += 2
        elif word == "(":
            close = words.index(")", index)
            values = words[index + 1:close]
            previous = points[-1] if points else (0.0, 0.0)
            x = previous[0] if values[0] == "*" else int(values[0]) / units
            y = previous[1] if values[1] == "*" else int(values[1]) / units
            points.append((x, y))
            index = close + 1
        elif word == "VIRTUAL":
            if len(points) > 1:
                paths.append(points)
            points = []
            index += 1
        elif word == "RECT":
            close = words.index(")", index)
            values = [int(value) / units for value in words[index + 2:close]]
            if points and len(values) == 4:
                x, y = points[-1]
                boxes.append(db.DBox(x + values[0], y + values[1], x + values[2], y + values[3]))
            index = close + 1
        elif word in ("MASK", "STYLE", "TAPERRULE"):
            index += 2
        elif word == "TAPER":
            index += 1
        elif word == "+" and words[index + 1:index + 2] in (["ROUTED"], ["FIXED"], ["COVER"], ["NOSHIELD"]):
            index += 1
        elif word.startswith("+"):
            break
        else:
            if points:
                boxes.append(db.DBox(db.DPoint(*points[-1]), db.DPoint(*points[-1])))
            index += 1
    if len(points) > 1:
        paths.append(points)
    return paths, boxes


def read_net_routes(path, names, units):
    """Wiring of the named nets from the DEF's NETS section: name -> (paths, boxes)."""
    wanted = {name.replace("\\", ""): name for name in names}
    routes = {}
    in_nets = False
    statement = None
    with open(path) as def_file:
        for line in def_file:
            if not in_nets:
                in_nets = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                break
            stripped = line.strip()
            if statement is None:
                if not stripped.startswith("- "):
                    continue
                name = stripped.split()[1].replace("\\", "")
                if name not in wanted:
                    continue
                statement = [name]
            statement.append(stripped)
            if stripped.endswith(";"):
                words = " ".join(statement[1:]).rstrip(";").split()
                start = next((i for i, word in enumerate(words)
                              if word in ("ROUTED", "FIXED", "COVER", "NOSHIELD")), len(words))
                routes[wanted[statement[0]]] = route_shapes(words[start:], units)
                statement = None
    if not in_nets:
        raise PictureError(f"{path} has no NETS section")
    missing = sorted(set(names) - set(routes))
    if missing:
        raise PictureError(f"{path} has no net {', '.join(missing)}")
    return routes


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


def used_boxes(macros, components, used, minimum):
    """Mark of each used spare, grown to the smallest side given."""
    boxes = []
    placed = {name: (master, x, y, orient) for name, master, x, y, orient in components}
    for name in sorted(used):
        if not name.startswith("spare_"):
            raise PictureError(f"{name} is not a spare cell")
        if name not in placed:
            raise PictureError(f"no placed spare {name}")
        box = component_box(macros, *placed[name])
        grow_x = max(0.0, (minimum - box.width()) / 2)
        grow_y = max(0.0, (minimum - box.height()) / 2)
        boxes.append(box.enlarged(grow_x, grow_y))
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


def text_region(layout, text, height):
    generator = db.TextGenerator.default_generator()
    return generator.text(text, layout.dbu, height / generator.dheight())


def insert_text(layout, cell, layer, text, x, y, height):
    region = text_region(layout, text, height)
    shift = db.Trans(db.Vector(round(x / layout.dbu), round(y / layout.dbu)))
    cell.shapes(layer).insert(region.transformed(shift))
    return region.bbox().width() * layout.dbu


def insert_marks(layout, top, die, macro_boxes, islands, title, used=(), routes=None, net_width=0.5):
    layers = {key: layout.layer(db.LayerInfo(number, 0)) for key, number in MARK_LAYERS.items()}

    top.shapes(layers["die"]).insert(db.DBox(*die))
    for box in macro_boxes:
        top.shapes(layers["macro"]).insert(box)
    for box, _count in islands.values():
        top.shapes(layers["island"]).insert(box)
    for box in used:
        top.shapes(layers["used"]).insert(box)

    # Wires are drawn far wider than they are, to stay in view at the
    # picture's scale.
    for paths, boxes in (routes or {}).values():
        for points in paths:
            top.shapes(layers["net"]).insert(db.DPath([db.DPoint(x, y) for x, y in points], net_width))
        for box in boxes:
            top.shapes(layers["net"]).insert(box.enlarged(net_width / 2, net_width / 2))

    # Title and key, below the die
    text_height = 0.022 * (die[3] - die[1])
    base = die[1] - 1.9 * text_height
    width = insert_text(layout, top, layers["text"], title, die[0], base, text_height)
    x = die[0] + width + 3 * text_height
    key_left = x
    lines = 1
    key_entries = [("island", f"spare-cell island ({len(islands)})"), ("macro", f"SRAM macro ({len(macro_boxes)})")]
    if used:
        key_entries.append(("used", f"used spare ({len(used)})"))
    if routes:
        key_entries.append(("net", f"highlighted net ({len(routes)})"))
    # An entry that would pass the die's right edge starts a new line
    for key, label in key_entries:
        label_width = text_region(layout, label, text_height).bbox().width() * layout.dbu
        if x > key_left and x + 1.6 * text_height + label_width > die[2]:
            x = key_left
            base -= 1.6 * text_height
            lines += 1
        top.shapes(layers[key]).insert(db.DBox(x, base, x + text_height, base + text_height))
        x += 1.6 * text_height
        x += insert_text(layout, top, layers["text"], label, x, base, text_height) + 2.5 * text_height
    return text_height, lines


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


def draw(layout, numbers, die, text_height, key_lines, out, width):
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
    add_layer(view, f"{MARK_LAYERS['net']}/0", NET_FILL, NET_FILL, 0)
    add_layer(view, f"{MARK_LAYERS['used']}/0", USED_FILL, USED_FRAME, 0)

    margin = 0.5 * text_height
    bottom = die[1] - (2.6 + 1.6 * (key_lines - 1)) * text_height
    frame = db.DBox(die[0] - margin, bottom, die[2] + margin, die[3] + margin)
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
    parser.add_argument("--used", nargs="+", default=[], metavar="NAME", help="spares to mark as used")
    parser.add_argument("--mapping", help="mapping of pin moves; its spare instances are marked as used")
    parser.add_argument("--nets", nargs="+", default=[], metavar="NAME",
                        help="nets whose routed wires, from the DEF, are drawn highlighted")
    parser.add_argument("--min-used-um", type=float, default=1.5, help="smallest side of a used spare's mark")
    parser.add_argument("--net-width-um", type=float, default=0.5, help="drawn width of a highlighted wire")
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

        used_names = set(args.used) | (read_mapping(args.mapping) if args.mapping else set())
        used = used_boxes(macros, components, used_names, args.min_used_um)
        routes = read_net_routes(args.def_file, args.nets, units) if args.nets else {}

        _technology, options = reader_options(args.tech, args.lef, units)
        numbers = layer_numbers(options, [name for name, *_ in LAYOUT_STYLE])
        layout, top = read_layout(args, options, design, die)
        text_height, key_lines = insert_marks(layout, top, die, macro_boxes, islands, args.title or design, used,
                                              routes, args.net_width_um)
        height = draw(layout, numbers, die, text_height, key_lines, args.out, args.width)
    except (PictureError, OSError, RuntimeError, ValueError, IndexError) as error:
        if os.path.exists(args.out):
            os.remove(args.out)
        sys.exit(f"picture_spares: {error}")

    spares = sum(count for _box, count in islands.values())
    print(f"picture_spares: {len(islands)} islands of {spares} spare cells, "
          f"{len(macro_boxes)} macros, {args.width} x {height} px in {args.out}")
    if used or routes:
        unrouted = sorted(name for name, (paths, boxes) in routes.items() if not paths and not boxes)
        print(f"picture_spares: {len(used)} used spares, {len(routes)} nets highlighted"
              + (f", without wires: {' '.join(unrouted)}" if unrouted else ""))


if __name__ == "__main__":
    main()
