import glob
import os
import re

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
lefdef.produce_net_names = True
lefdef.net_property_name = "net"

# the nets that the change routed again, from the stage's report
changed = set()
with open(os.environ["ECO_REPORT"]) as report:
    for line in report:
        match = re.match(r"reroute (\S+)$", line.strip())
        if match:
            changed.add(match.group(1))
if not changed:
    raise SystemExit("eco_image: no rerouted net in " + os.environ["ECO_REPORT"])

view = lay.LayoutView(True)
view.load_layout(os.environ["LAYOUT_DEF"], options, True)
layout = view.active_cellview().layout()
top = layout.top_cell()

for instance in list(top.each_inst()):
    if instance.cell.name.startswith(("FILLER", "DECAP", "TAPCELL")):
        instance.delete()

# wires and vias of the changed nets onto one layer
highlight = layout.layer(300, 0, "ECO")
found = set()
for index in layout.layer_indexes():
    name = layout.get_info(index).name
    if not re.fullmatch(r"(M[1-9]|V[1-9])(\.(VIA|PIN))?", name or ""):
        continue
    for shape in top.shapes(index).each():
        net = shape.property("net")
        if net in changed:
            top.shapes(highlight).insert(shape)
            found.add(net)
missing = changed - found
if missing:
    raise SystemExit("eco_image: no wire drawn for " + ", ".join(sorted(missing)))

# the window around the changed wires
box = top.bbox_per_layer(highlight).to_dtype(layout.dbu).enlarged(db.DVector(6.0, 6.0))

styles = {
    "OUTLINE": (0x606060, 1),
    "RVTN.OBS": (0x2c4a80, 0),
    "LVTN.OBS": (0x805820, 0),
    "SLVTN.OBS": (0x802020, 0),
    "M4.OBS": (0x2c602c, 0),
    "ECO": (0xff40ff, 0),
}
view.clear_layers()
for name, (colour, hollow) in styles.items():
    for index in layout.layer_indexes():
        if layout.get_info(index).name == name:
            properties = lay.LayerProperties()
            properties.source_layer_index = index
            properties.fill_color = colour
            properties.frame_color = colour
            properties.dither_pattern = 1 if hollow else 0
            properties.width = 3 if name == "ECO" else 1
            view.insert_layer(view.end_layers(), properties)

view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_box(box)
view.save_image_with_options(os.environ["ECO_PNG"], 900, 660, 0, 1, 0, box, False)
print("eco_image: %d nets drawn in %.1f x %.1f um at %.1f %.1f" % (
    len(found), box.width(), box.height(), box.left, box.bottom))
