# ---------------------------------------------------------------------------
# layout_picture.py  PNG of a placed or routed DEF
# ---------------------------------------------------------------------------
# klayout -zz -r scripts/layout_picture.py -rd def=FILE -rd png=FILE -rd lefs="A.lef B.lef"
#         [-rd layers="M4 M5"]  shows only the named layers (all shapes of each)
import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

view = pya.LayoutView()
view.load_layout(def_file if "def_file" in globals() else globals()["def"], options, True)
view.max_hier()
if "layers" in globals() and layers:
    shown = layers.split()
    it = view.begin_layers()
    while not it.at_end():
        node = it.current()
        name = node.source_name if hasattr(node, "source_name") else ""
        info = view.cellview(node.cellview()).layout().get_info(node.layer_index()) if node.layer_index() >= 0 else None
        layer_name = info.name if info is not None else ""
        node.visible = any(layer_name == n or layer_name.startswith(n + ".") for n in shown)
        it.next()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(png, 900, 760)
