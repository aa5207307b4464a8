# Floorplan picture for the README, drawn from the final DEF
# klayout -zz -r scripts/layout_picture.py -rd def_file=DEF -rd tech=LYT -rd out=PNG [-rd width=800]
import re

import pya

width = int(globals().get("width", "800"))

# design read
# The technology file made by the flow lists the trimmed technology LEF and
# every cell and macro LEF. Every cell is taken from its LEF, which gives it
# its outline. Nets are left out, and names are kept as properties.
technology = pya.Technology()
technology.load(tech)
technology_options = technology.load_layout_options
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = technology_options.lefdef_config.lef_files
config.dbu = 0.001
config.macro_resolution_mode = 1
config.produce_routing = False
config.produce_via_geometry = False
config.produce_lef_pins = False
config.produce_obstructions = False
config.instance_property_name = "name"
config.pin_property_name = "name"
options.create_other_layers = True

design = pya.Layout()
design.read(def_file, options)
top = design.top_cell()
die = top.dbbox_per_layer(design.find_layer(pya.LayerInfo("DIEAREA"))) or top.dbbox()


def design_shapes(layer_name):
    index = design.find_layer(pya.LayerInfo(layer_name))
    return [] if index is None else list(top.shapes(index).each())


# picture layers
picture = pya.Layout()
picture.dbu = design.dbu
canvas = picture.create_cell("floorplan")
styles = {}


def layer(fill, frame=None, pattern=0, line=1):
    index = picture.layer(len(styles) + 1, 0)
    styles[index] = (fill, frame or fill, pattern, line)
    return index


# The view draws each layer over the ones defined before it. Labels get a
# zero line width, which hides the dot the view puts at each text origin.
rows_layer = layer(0xe8e8e8)
logic_layer = layer(0xa9d18e)
state_layer = layer(0x8fb4de, 0x2f5d8f)
list_layer = layer(0xf2c18d, 0xa05a10)
histogram_layer = layer(0xc9b3e6, 0x5e3c8c)
m6_layer = layer(0xc8b070)
m7_layer = layer(0x6b4e00)
keepout_layer = layer(0xd62728, pattern=5, line=2)
die_layer = layer(0x000000, pattern=1)
pin_layers = {
    "metadata": layer(0x1f77b4),
    "collector": layer(0xd62728),
    "AXI4-Lite": layer(0x2ca02c),
    "clocks, resets": layer(0x9467bd),
    "scan": layer(0x8c564b),
}
text_layer = layer(0x000000, line=0)


def label(text, x, y, rotated=False):
    transform = pya.DTrans(pya.DTrans.R90 if rotated else pya.DTrans.R0, pya.DVector(x, y))
    shape = pya.DText(text, transform)
    shape.halign = pya.HAlign.HAlignCenter
    shape.valign = pya.VAlign.VAlignCenter
    canvas.shapes(text_layer).insert(shape)


canvas.shapes(die_layer).insert(die)

# macros and cells
histogram_names = ["size", "packets", "duration"]
rows = pya.Region()
logic = pya.Region()
for instance in top.each_inst():
    master = instance.cell.name
    name = instance.property("name") or ""
    box = instance.dbbox()
    if master == "fakeram_256x128":
        bank = re.search(r"bank\[(\d+)\]", name)[1]
        canvas.shapes(state_layer).insert(box)
        label("state", box.center().x, box.center().y + 2.2)
        label(f"bank {bank}", box.center().x, box.center().y - 2.2)
    elif master == "fakeram7_2048x39":
        pair, half = re.search(r"pair\[(\d+)\].*(high|low)_half", name).groups()
        canvas.shapes(list_layer).insert(box)
        label(f"list {pair}", box.center().x, box.center().y + 2.2)
        label(half, box.center().x, box.center().y - 2.2)
    elif master == "fakeregfile_64x64":
        histogram = int(re.search(r"histogram\[(\d+)\]", name)[1])
        canvas.shapes(histogram_layer).insert(box)
        label(histogram_names[histogram], box.center().x, box.center().y, rotated=True)
    else:
        cell_box = instance.bbox()
        rows.insert(cell_box)
        if not re.match(r"(FILLER|DECAP|TAPCELL)", master):
            logic.insert(cell_box)
canvas.shapes(rows_layer).insert(rows.merged())

# Closing the logic by 0.4 um keeps single free sites from speckling it.
canvas.shapes(logic_layer).insert(logic.merged().sized(400).sized(-400))

# keep-out
keepout = design_shapes("M1.BLK")[0].dbbox()
canvas.shapes(keepout_layer).insert(keepout)
label("keep-out", keepout.center().x, keepout.center().y)

# straps
# Each VDD and VSS pair is drawn as one line along its middle.
for layer_name, strap_layer in (("M6", m6_layer), ("M7", m7_layer)):
    straps = pya.Region()
    for shape in design_shapes(layer_name):
        straps.insert(shape.polygon)
    for polygon in straps.sized(250).merged().each():
        box = polygon.bbox().to_dtype(design.dbu)
        if box.width() > box.height():
            line = pya.DEdge(box.left, box.center().y, box.right, box.center().y)
        else:
            line = pya.DEdge(box.center().x, box.bottom, box.center().x, box.top)
        canvas.shapes(strap_layer).insert(line)

# pins
# Each pin is drawn as a tick outside the die, so the interface spans read at
# this scale, and each interface is named beside its ticks.
tick = 3
marks = {}
for layer_name in ("M4.PIN", "M5.PIN"):
    for shape in design_shapes(layer_name):
        name = shape.property("name")
        if name.startswith("md_"):
            interface = "metadata"
        elif name.startswith("col_"):
            interface = "collector"
        elif name.startswith("axil_"):
            interface = "AXI4-Lite"
        elif name.startswith("scan_"):
            interface = "scan"
        else:
            interface = "clocks, resets"
        box = shape.dbbox()
        if box.left <= die.left:
            mark = pya.DBox(die.left - tick, box.bottom - 0.4, die.left, box.top + 0.4)
        elif box.right >= die.right:
            mark = pya.DBox(die.right, box.bottom - 0.4, die.right + tick, box.top + 0.4)
        elif box.bottom <= die.bottom:
            mark = pya.DBox(box.left - 0.4, die.bottom - tick, box.right + 0.4, die.bottom)
        else:
            mark = pya.DBox(box.left - 0.4, die.top, box.right + 0.4, die.top + tick)
        canvas.shapes(pin_layers[interface]).insert(mark)
        marks.setdefault(interface, []).append(mark)

# Names stand at the mean position of their ticks, beside the bulk of them.
for interface, boxes in marks.items():
    x = sum(box.center().x for box in boxes) / len(boxes)
    y = sum(box.center().y for box in boxes) / len(boxes)
    if x < die.left:
        label(interface, die.left - tick - 3, y, rotated=True)
    elif x > die.right:
        label(interface, die.right + tick + 3, y, rotated=True)
    else:
        label(interface, x, die.bottom - tick - 3)

# legend
legend = [
    (state_layer, "flow-state macro"),
    (list_layer, "burst-list macro"),
    (histogram_layer, "histogram macro"),
    (logic_layer, "logic cells"),
    (die_layer, f"die {die.width():.1f} x {die.height():.1f} um"),
    (rows_layer, "rows with fill and taps"),
    (keepout_layer, f"keep-out {keepout.width():.0f} x {keepout.height():.0f} um"),
    (m6_layer, "M6 straps"),
    (m7_layer, "M7 straps"),
]
column_width = (die.width() + 12) / 3
for number, (index, text) in enumerate(legend):
    x = die.left - 6 + (number % 3) * column_width
    y = die.bottom - 15 - (number // 3) * 6.5
    if index in (m6_layer, m7_layer):
        swatch = pya.DEdge(x, y, x + 5, y)
    else:
        swatch = pya.DBox(x, y - 2, x + 5, y + 2)
    canvas.shapes(index).insert(swatch)
    entry = pya.DText(text, pya.DTrans(pya.DVector(x + 7, y)))
    entry.valign = pya.VAlign.VAlignCenter
    canvas.shapes(text_layer).insert(entry)

# view
view = pya.LayoutView()
view.show_layout(picture, False)
view.clear_layers()
for index, (fill, frame, pattern, line) in styles.items():
    node = pya.LayerPropertiesNode()
    node.source = f"{picture.get_info(index).layer}/0"
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = pattern
    node.width = line
    view.insert_layer(view.end_layers(), node)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("apply-text-trans", "true")
view.set_config("text-font", "3")
view.set_config("default-text-size", "3.4")
view.max_hier()

frame = canvas.dbbox().enlarged(3, 3)
height = int(width * frame.height() / frame.width())
view.save_image_with_options(out, width, height, 0, 1, 0, frame, False)
print("wrote", out, width, height)
