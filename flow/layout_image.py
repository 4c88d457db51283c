import glob
import os

import klayout.db as db
import klayout.lay as lay

platform = os.environ["PLATFORM_DIR"]
options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = (
    [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    + sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
    + [os.path.join(platform, "lef", name + ".lef")
       for name in ("fakeram_256x64", "fakeram7_256x32", "fakeregfile_64x64")])
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE (200/0)"
lefdef.macro_resolution_mode = 1

view = lay.LayoutView(True)
view.load_layout(os.environ["LAYOUT_DEF"], options, True)
layout = view.active_cellview().layout()

# fill and decap cells would cover every gap in the rows
top = layout.top_cell()
for instance in list(top.each_inst()):
    if instance.cell.name.startswith(("FILLER", "DECAP")):
        instance.delete()

# cells coloured by threshold voltage, macros green, pins yellow and cyan
styles = {
    "OUTLINE": 0x404040,
    "RVTN.OBS": 0x3060c0,
    "LVTN.OBS": 0xd08020,
    "SLVTN.OBS": 0xd02020,
    "M4.OBS": 0x50a050,
    "M4.PIN": 0xffff00,
    "M5.PIN": 0xffff00,
    "M6.PIN": 0x00ffff,
}
view.clear_layers()
for name, colour in styles.items():
    for index in layout.layer_indexes():
        if layout.get_info(index).name == name:
            properties = lay.LayerProperties()
            properties.source_layer_index = index
            properties.fill_color = colour
            properties.frame_color = colour
            properties.dither_pattern = 0
            view.insert_layer(view.end_layers(), properties)

view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image_with_options(os.environ["LAYOUT_PNG"], 900, 660, 0, 1, 0, db.DBox(), False)
