# Lane partition placement picture

import sys

import klayout.db as db
import klayout.lay as lay

cells, picture = sys.argv[1], sys.argv[2]
colours = {
    "u_capture": 0xe41a1c,
    "u_fifo": 0xff7f00,
    "u_reset": 0xffff33,
    "u_deprecode": 0x4daf4a,
    "u_gearbox": 0x377eb8,
    "u_classify": 0x984ea3,
    "u_chase": 0xf781bf,
    "other": 0xb0b0b0,
    "tap": 0x404040,
}

# Draw each unit's cells on a layer of its own
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("fecrx_lane")
layers = {unit: layout.layer(index, 0, unit) for index, unit in enumerate(colours, start=1)}
outline = layout.layer(100, 0, "die")
with open(cells) as listing:
    for line in listing:
        unit, *box = line.split()
        box = db.DBox(*map(float, box))
        if unit == "die":
            top.shapes(outline).insert(db.DPath([box.p1, db.DPoint(box.left, box.top), box.p2,
                                                 db.DPoint(box.right, box.bottom), box.p1], 0.3))
        else:
            top.shapes(layers.get(unit, layers["other"])).insert(box)

# Render with a solid fill for each unit
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell_name = "fecrx_lane"
for unit, colour in list(colours.items()) + [("die", 0x000000)]:
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layers.get(unit, outline)).layer}/0@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image_with_options(picture, 900, 620, 0, 0, 0, db.DBox(), False)
print(f"image: {picture} written")
