# ============================================================================
# layout_image.py    PNG of a placed DEF, run by klayout -zz
# ============================================================================
# klayout -zz -r scripts/layout_image.py -rd def=X.def -rd lefs=A.lef,B.lef -rd png=X.png

import pya

width = int(globals().get("width", "1600"))
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split(",")
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.read_lef_with_def = False

view = pya.LayoutView()
view.load_layout(globals()["def"], options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
# Supply layers named in hide, which cover the whole die at the top
hidden = {name for name in globals().get("hide", "").split(",") if name}
layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current()
    layout = view.cellview(properties.cellview()).layout()
    if properties.layer_index() >= 0 and layout.get_info(properties.layer_index()).name.split(".")[0] in hidden:
        properties.visible = False
    layers.next()

box = view.active_cellview().cell.dbbox()
height = int(width * box.height() / box.width())
view.resize(width, height)
view.zoom_box(box)
view.save_image(png, width, height)
print(f"layout_image: {png} ({width} x {height})")
