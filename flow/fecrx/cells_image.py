# fecrx routed layout picture with every placed cell

import re
import sys

import klayout.db as db

import picture

gds, sram_lef, image = sys.argv[1:4]

# The SRAM's layout is an empty cell, so its outline comes from its abstract.
with open(sram_lef) as lef:
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef.read())
if not size:
    sys.exit(f"image: no SIZE in {sram_lef}")
sram_box = db.DBox(0, 0, float(size.group(1)), float(size.group(2)))

# fill colours by kind
colours = {
    "die": "#ffffff",
    "lane": "#e4e7eb",
    "sram": "#c9b37e",
    "cell": "#3c7dd9",
    "lane_cell": "#2e9e50",
}

# Standard cells but filler, tap and decap cells, which carry no logic.
# Via cells of the merged layout are left out too.
SPACERS = ("FILLER", "TAPCELL", "DECAP")


def logic(name):
    return "_ASAP7_75t_" in name and not name.startswith(SPACERS)

print(f"image: reading {gds}")
source = db.Layout()
source.read(gds)
top = source.top_cell()

layout = db.Layout()
layout.dbu = source.dbu
cell = layout.create_cell("fecrx")
layers = {kind: layout.layer(number, 0) for number, kind in enumerate(colours, start=1)}
cell.shapes(layers["die"]).insert(top.dbbox())

# Draw the top's cells, the SRAMs, and each partition with its own cells.
counts = {kind: 0 for kind in colours}
for inst in top.each_inst():
    name = inst.cell.name
    if name == "fecrx_lane":
        cell.shapes(layers["lane"]).insert(inst.dbbox())
        for inner in inst.cell.each_inst():
            if not logic(inner.cell.name):
                continue
            cell.shapes(layers["lane_cell"]).insert(inner.dbbox().transformed(inst.dcplx_trans))
            counts["lane_cell"] += 1
        counts["lane"] += 1
    elif name.startswith("fakeram"):
        cell.shapes(layers["sram"]).insert(sram_box.transformed(inst.dcplx_trans))
        counts["sram"] += 1
    elif logic(name):
        cell.shapes(layers["cell"]).insert(inst.dbbox())
        counts["cell"] += 1
print(f"image: {counts['cell']} top cells, {counts['sram']} SRAMs, {counts['lane']} partitions with {counts['lane_cell']} cells")
if counts["lane"] != 4 or counts["sram"] != 8 or counts["lane_cell"] == 0:
    sys.exit(f"image: {gds} does not hold four partitions with their cells and eight SRAMs")

# Show the layers with solid fills and save the picture.
picture.save(layout, "fecrx", colours, ("die", "lane", "sram"), image, (1200, 460))
print(f"image: wrote {image}")
