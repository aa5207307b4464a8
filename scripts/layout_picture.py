# Layout picture for the README: reads a DEF (or GDS) with the trimmed technology and saves a PNG.
# klayout -zz -r scripts/layout_picture.py -rd layout=FILE -rd tech=LYT -rd lefs="A.lef B.lef" -rd out=PNG [-rd layers="20/0 30/0"]
import pya

width = int(globals().get("width", "900"))
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
if layout.endswith(".def"):
    options.lefdef_config.macro_resolution_mode = 1
    options.lefdef_config.lef_files = lefs.split()
    options.lefdef_config.read_lef_with_def = False

view = pya.LayoutView()
view.load_layout(layout, options, technology.name)
view.max_hier()

# only the listed layers (layer/datatype), when given
if "layers" in globals():
    shown = set(layers.split())
    properties = view.begin_layers()
    while not properties.at_end():
        node = properties.current().dup()
        node.visible = f"{node.source_layer}/{node.source_datatype}" in shown
        view.set_layer_properties(properties, node)
        properties.next()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()

box = view.active_cellview().cell.dbbox()
height = int(width * box.height() / box.width())
view.save_image(out, width, height)
print("wrote", out, width, height)
