# ----------------------------------------------------------------------------
# layout_image.py : PNG picture of a tile layout
# ----------------------------------------------------------------------------

import argparse
import re

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("layout", help="GDS of the tile, or its placed DEF with --lef")
parser.add_argument("image")
parser.add_argument("--lef", nargs="*", default=[], help="cell LEFs, to draw a DEF's cells by unit")
parser.add_argument("--layers", default="19/0:#7a7a7a,20/0:#3a5fcd,30/0:#2e9e4f,40/0:#d04030,50/0:#e0a020",
                    help="GDS layers drawn, bottom first, as LAYER/TYPE:COLOUR")
parser.add_argument("--width", type=int, default=420)
arguments = parser.parse_args()

# Cells of a placed DEF, coloured by the unit that holds them
UNITS = [
    ("u_boundary", "#d04030"),
    ("u_rotation", "#3a5fcd"),
    ("u_context_bank", "#2e9e4f"),
    ("u_store_controller", "#e0a020"),
    ("clk", "#000000"),
    ("", "#b8b8b8"),
]


def placed_layout(def_path, lef_paths):
    sizes = {}
    for path in lef_paths:
        master = None
        for line in open(path):
            found = re.match(r"\s*MACRO\s+(\S+)", line)
            if found:
                master = found.group(1)
            found = re.match(r"\s*SIZE\s+(\S+)\s+BY\s+(\S+)", line)
            if found and master:
                sizes[master] = (float(found.group(1)), float(found.group(2)))
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("kitale_tile")
    layers = [layout.layer(index + 1, 0) for index in range(len(UNITS))]
    units = 1000.0
    text = open(def_path).read()
    found = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if found:
        units = float(found.group(1))
    found = re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text)
    die = [float(value) / units for value in found.groups()]
    top.shapes(layout.layer(100, 0)).insert(db.DBox(*die))
    component = re.compile(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)", re.S)
    section = text[text.index("COMPONENTS"):text.index("END COMPONENTS")]
    for entry in section.split(";"):
        found = component.search(entry)
        if not found or found.group(2) not in sizes:
            continue
        name, master, x, y, orient = found.groups()
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x = float(x) / units
        y = float(y) / units
        for index, (prefix, colour) in enumerate(UNITS):
            if name.lstrip("\\").startswith(prefix):
                top.shapes(layers[index]).insert(db.DBox(x, y, x + width, y + height))
                break
    return layout, [("%d/0" % (index + 1), colour) for index, (prefix, colour) in enumerate(UNITS)] + [("100/0", "#000000")]


view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

if arguments.lef:
    layout, drawn = placed_layout(arguments.layout, arguments.lef)
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.select_cell(view.cellview(index).layout().top_cell().cell_index(), index)
else:
    view.load_layout(arguments.layout, True)
    drawn = [entry.split(":") for entry in arguments.layers.split(",")]
view.clear_layers()

# Solid fill, one colour a layer
for source, colour in drawn:
    node = lay.LayerPropertiesNode()
    node.source = source
    node.fill_color = int(colour.lstrip("#"), 16)
    node.frame_color = node.fill_color
    node.dither_pattern = 1 if source == "100/0" else 0
    view.insert_layer(view.end_layers(), node)

view.max_hier()
view.zoom_fit()

box = view.active_cellview().cell.dbbox()
height = int(arguments.width * box.height() / box.width())
view.save_image(arguments.image, arguments.width, height)
