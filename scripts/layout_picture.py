# ---------------------------------------------------------------------------
# layout_picture.py  PNG of a placed or routed DEF
# ---------------------------------------------------------------------------
# klayout -zz -r scripts/layout_picture.py -rd def=FILE -rd png=FILE -rd lefs="A.lef B.lef"
import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

view = pya.LayoutView()
view.load_layout(def_file if "def_file" in globals() else globals()["def"], options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(png, 900, 760)
