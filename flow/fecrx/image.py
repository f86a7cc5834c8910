# fecrx placed layout picture

import sys

import klayout.db as db
import klayout.lay as lay

boxes_file, image = sys.argv[1:3]

# fill colours by kind
colours = {
    "die": "#ffffff",
    "lane": "#9aa5b1",
    "sram": "#c9b37e",
    "cell": "#3c7dd9",
    "txb": "#d9483c",
    "ring": "#2e9e50",
}

# Draw each placed box on the layer of its kind.
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("fecrx")
layers = {kind: layout.layer(number, 0) for number, kind in enumerate(colours, start=1)}
count = 0
with open(boxes_file) as boxes:
    for line in boxes:
        kind, *corners = line.split()
        x0, y0, x1, y1 = (float(value) for value in corners)
        top.shapes(layers[kind]).insert(db.DBox(x0, y0, x1, y1))
        count += 1
print(f"image: {count} boxes from {boxes_file}")

# Show the layers with solid fills and save the picture.
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(False)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell_name = "fecrx"
for number, kind in enumerate(colours, start=1):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.fill_color = int(colours[kind][1:], 16)
    properties.frame_color = 0x000000 if kind in ("die", "lane", "sram") else int(colours[kind][1:], 16)
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(image, 1200, 460)
print(f"image: wrote {image}")
