# Writes a small PNG of a DEF: klayout -zz -r scripts/layout_png.py -rd def_file=X.def -rd png=X.png -rd lefs="a.lef b.lef" -rd width=W -rd height=H
import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.macro_resolution_mode = 1

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.zoom_fit()
view.save_image(png, int(width), int(height))
