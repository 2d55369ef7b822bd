# Layout picture
import pya

lefs = lefs.split()
options = pya.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

print(f"picture: reading {def_file}")
view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.load_layer_props(layer_properties)
view.max_hier()

# Hide the top power layers, which would cover the whole core
hidden = hidden.split(",") if "hidden" in globals() else []
layer = view.begin_layers()
while not layer.at_end():
    if any(name in layer.current().name for name in hidden if name):
        props = layer.current().dup()
        props.visible = False
        view.set_layer_properties(layer, props)
    layer.next()
view.zoom_fit()

width = int(size)
box = view.cellview(0).layout().top_cell().dbbox()
height = int(width * box.height() / box.width())
view.save_image(png, width, height)
print(f"picture: wrote {png} ({width} x {height})")
