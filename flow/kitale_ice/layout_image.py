# ----------------------------------------------------------------------------
# layout_image.py : PNG picture of the top level from its DEF
# ----------------------------------------------------------------------------

import argparse
import re

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("def_file", help="placed or routed DEF of the top")
parser.add_argument("image")
parser.add_argument("--lef", nargs="*", default=[], help="LEFs of the cells and macros")
parser.add_argument("--routed", action="store_true", help="draw the signal wires too")
parser.add_argument("--width", type=int, default=600)
arguments = parser.parse_args()

# Colours, bottom first: macros, cells by the unit that holds them, wires
MACROS = [("kitale_tile", "#9fb4d8"), ("fakeram_256x128", "#e8c07a")]
UNITS = [
    ("u_feeder", "#d04030"),
    ("u_sequencer", "#2e9e4f"),
    ("u_readout", "#3a5fcd"),
    ("u_ring", "#8e44ad"),
    ("u_crossing", "#8e44ad"),
    ("u_fold", "#e0a020"),
    ("clk", "#000000"),
    ("tile_clock", "#000000"),
    ("", "#9a9a9a"),
]
WIRES = {"M2": "#c8c8c8", "M3": "#b0c8e0", "M4": "#b8dcb8", "M5": "#e8c8a0", "M6": "#d8b8e0", "M7": "#f0a0a0"}


def master_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        for line in open(path):
            found = re.match(r"\s*MACRO\s+(\S+)", line)
            if found:
                master = found.group(1)
            found = re.match(r"\s*SIZE\s+(\S+)\s+BY\s+(\S+)", line)
            if found and master:
                sizes[master] = (float(found.group(1)), float(found.group(2)))
    return sizes


sizes = master_sizes(arguments.lef)
text = open(arguments.def_file).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("kitale_ice")
drawn = []


def layer(index, colour):
    drawn.append(("%d/0" % index, colour))
    return layout.layer(index, 0)


macro_layers = {name: layer(index + 1, colour) for index, (name, colour) in enumerate(MACROS)}
unit_layers = [layer(index + 10, colour) for index, (prefix, colour) in enumerate(UNITS)]
wire_layers = {name: layer(index + 30, colour) for index, (name, colour) in enumerate(WIRES.items())} if arguments.routed else {}
outline = layer(100, "#000000")
top.shapes(outline).insert(db.DBox(*die))

# Components
component = re.compile(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)", re.S)
section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
for entry in section.split(";"):
    found = component.search(entry)
    if not found or found.group(2) not in sizes:
        continue
    name, master, x, y, orient = found.groups()
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = db.DBox(float(x) / units, float(y) / units, float(x) / units + width, float(y) / units + height)
    if master in macro_layers:
        top.shapes(macro_layers[master]).insert(box)
        continue
    if master.startswith(("TAPCELL", "FILLER", "DECAP")):
        continue
    for index, (prefix, colour) in enumerate(UNITS):
        if name.lstrip("\\").startswith(prefix):
            top.shapes(unit_layers[index]).insert(box)
            break

# Routed signal wires, drawn as thin paths
if arguments.routed:
    nets = text[text.index("\nNETS"):text.index("END NETS")]
    segment = re.compile(r"(?:ROUTED|NEW)\s+(M\d)\s+(?:\d+\s+)?((?:\(\s*[-\d*]+\s+[-\d*]+(?:\s+[-\d]+)?\s*\)\s*)+)")
    point = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)")
    for found in segment.finditer(nets):
        name = found.group(1)
        if name not in wire_layers:
            continue
        points = []
        for x, y in point.findall(found.group(2)):
            x = points[-1].x if x == "*" else float(x) / units
            y = points[-1].y if y == "*" else float(y) / units
            points.append(db.DPoint(x, y))
        if len(points) > 1:
            top.shapes(wire_layers[name]).insert(db.DPath(points, 0.3))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().top_cell().cell_index(), index)
view.clear_layers()

# Solid fill, one colour a layer, the outline as a frame; wires go on top
order = [entry for entry in drawn if not entry[0].startswith("3")] + [entry for entry in drawn if entry[0].startswith("3")]
for source, colour in order:
    node = lay.LayerPropertiesNode()
    node.source = source
    node.fill_color = int(colour.lstrip("#"), 16)
    node.frame_color = node.fill_color
    node.dither_pattern = 1 if source == "100/0" else 0
    view.insert_layer(view.end_layers(), node)

view.max_hier()
view.zoom_fit()
box = view.active_cellview().cell.dbbox()
view.save_image(arguments.image, arguments.width, int(arguments.width * box.height() / box.width()))
