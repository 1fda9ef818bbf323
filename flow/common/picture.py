import os
import klayout.db as db
import klayout.lay as lay

platform = os.environ["PLATFORM_DIR"] + "/lef/"
options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = [name if name.startswith("/") else platform + name for name in os.environ["LEFS"].split()]
lefdef.macro_resolution_mode = 1
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE"

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.load_layout(os.environ["DEF"], options, True)
view.max_hier()

# layer, fill colour, dither pattern (1 hollow, 0 solid, 5 sparse)
styles = {
    "OUTLINE": (0x3a9a5a, 1),
    "PLACEMENT_BLK": (0xb0b0b0, 5),
    "M4.OBS": (0x6090e0, 0),
    "RVTN.OBS": (0x30a030, 0),
    "M4.PIN": (0xd02020, 0),
    "M6.PIN": (0xe0c070, 5),
    "M5": (0xc8c8e8, 5),
    "M6": (0xe8d8a0, 5),
    "M7": (0xd0a0d0, 5),
}
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    source = node.source.split("@")[0].strip()
    name = source.split(" ")[0]
    style = styles.get(name)
    node.visible = style is not None
    if style:
        node.fill_color = style[0]
        node.frame_color = style[0]
        node.dither_pattern = style[1]
    view.set_layer_properties(iterator, node)
    iterator.next()

view.zoom_fit()
view.save_image(os.environ["PNG"], int(os.environ.get("WIDTH", "1000")), int(os.environ.get("HEIGHT", "420")))
