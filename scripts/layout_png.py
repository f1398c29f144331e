# Writes a small PNG of a DEF: klayout -zz -r scripts/layout_png.py -rd def_file=X.def -rd png=X.png -rd lefs="a.lef b.lef" -rd layers="M4 M5" -rd width=W -rd height=H
import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.macro_resolution_mode = 1

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# Only the named layers, so that the wiring reads at this size.
shown = tuple(layers.split()) if "layers" in globals() else ("M4", "M5", "M6", "M7", "OUTLINE")
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    name = properties.source_name if properties.source_name else properties.name
    properties.visible = any(name == item or name.startswith(item + ".") for item in shown) and "PIN" not in name
    layer.next()
view.zoom_fit()
view.save_image(png, int(width), int(height))
