# fecrx placed layout picture

import sys

import klayout.db as db

import picture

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
picture.save(layout, "fecrx", colours, ("die", "lane", "sram"), image, (1200, 460))
print(f"image: wrote {image}")
