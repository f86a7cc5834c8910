# fecrx pin plan picture

import re
import sys
from collections import defaultdict

import klayout.db as db

import picture

top_lef, top_def, lane_lef, sram_lef, image = sys.argv[1:6]

colours = {
    "die": "#ffffff",
    "lane": "#9aa5b1",
    "sram": "#c9b37e",
    "M4": "#2e9e50",
    "M5": "#3c7dd9",
    "M7": "#d9483c",
    "text": "#000000",
}
BAR = 4.0
TEXT = 5.0


def lef_size(path, macro):
    text = open(path).read()
    match = re.search(r"MACRO " + macro + r"\b.*?SIZE (\S+) BY (\S+) ;", text, re.S)
    if not match:
        raise SystemExit(f"pin_image: no SIZE for {macro} in {path}")
    return float(match.group(1)), float(match.group(2))


# Read the die and the signal pins of the top's abstract
width, height = lef_size(top_lef, "fecrx")
groups = defaultdict(list)
for name, body in re.findall(r"\n  PIN (\S+)\n(.*?)\n  END \1", open(top_lef).read(), re.S):
    if re.search(r"USE (POWER|GROUND)", body):
        continue
    match = re.search(r"LAYER (\S+) ;\s+RECT\s+(\S+) (\S+) (\S+) (\S+)", body)
    if not match:
        raise SystemExit(f"pin_image: pin {name} has no shape")
    layer = match.group(1)
    x0, y0, x1, y1 = (float(value) for value in match.groups()[1:])
    if y1 >= height - 0.01:
        edge, position = "north", (x0 + x1) / 2
    elif y0 <= 0.01:
        edge, position = "south", (x0 + x1) / 2
    elif x0 <= 0.01:
        edge, position = "west", (y0 + y1) / 2
    else:
        edge, position = "east", (y0 + y1) / 2
    lane = re.match(r"(lane\d|dec\d)_", name)
    group = lane.group(1) + "_*" if lane else re.sub(r"\[\d+\]$", "", name)
    groups[edge, layer, group].append(position)
pins = sum(len(positions) for positions in groups.values())
print(f"pin_image: {pins} signal pins in {len(groups)} groups from {top_lef}")

# Read the placed partitions and SRAMs
sizes = {"fecrx_lane": lef_size(lane_lef, "fecrx_lane"), "fakeram7_64x256": lef_size(sram_lef, "fakeram7_64x256")}
macros = []
placed = re.compile(r"^\s*- (\S+) (fecrx_lane|fakeram7_64x256) \+ (?:FIXED|PLACED) \( (\d+) (\d+) \) (\S+)")
with open(top_def) as lines:
    for line in lines:
        match = placed.match(line)
        if match:
            name, master, x, y, orient = match.groups()
            macro_width, macro_height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                macro_width, macro_height = macro_height, macro_width
            macros.append((name, master, int(x) / 1000, int(y) / 1000, macro_width, macro_height))
print(f"pin_image: {len(macros)} partitions and SRAMs from {top_def}")

# Draw the die, the macros, one bar for each pin group outside its edge, and the labels
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("fecrx")
layers = {kind: layout.layer(number, 0) for number, kind in enumerate(colours, start=1)}
top.shapes(layers["die"]).insert(db.DBox(0, 0, width, height))
for name, master, x, y, macro_width, macro_height in macros:
    kind = "lane" if master == "fecrx_lane" else "sram"
    top.shapes(layers[kind]).insert(db.DBox(x, y, x + macro_width, y + macro_height))
    if kind == "lane":
        top.shapes(layers["text"]).insert(db.DText(name, db.DTrans(db.DVector(x + 4, y + macro_height - TEXT - 4))))

# Join the groups that stand within 1.5 um of each other on one edge and layer
clusters = []
for (edge, layer, group), positions in sorted(groups.items(), key=lambda item: (item[0][:2], min(item[1]))):
    low, high = min(positions) - 0.5, max(positions) + 0.5
    last = clusters[-1] if clusters else None
    if last and last["edge"] == edge and last["layer"] == layer and low - last["high"] < 0.5:
        last["names"].append(group)
        last["count"] += len(positions)
        last["high"] = max(last["high"], high)
    else:
        clusters.append(dict(edge=edge, layer=layer, names=[group], count=len(positions), low=low, high=high))

# Put M7 bars outside the M5 bars. West labels and those of short north groups stand inside the die.
row = BAR + TEXT + 4
for cluster in clusters:
    edge, layer, low, high = cluster["edge"], cluster["layer"], cluster["low"], cluster["high"]
    inner = 1 + row * (layer == "M7")
    outer = inner + BAR
    label = f"{', '.join(cluster['names'])} ({cluster['count']}, {layer})"
    if edge == "north":
        box = db.DBox(low, height + inner, high, height + outer)
        spot = db.DVector(low, height + outer + 1)
        if high - low < 10:
            spot = db.DVector(low, height - TEXT - 2)
    elif edge == "south":
        box = db.DBox(low, -outer, high, -inner)
        spot = db.DVector(low, -outer - TEXT - 1)
    elif edge == "west":
        box = db.DBox(-outer, low, -inner, high)
        spot = db.DVector(2, (low + high) / 2 - TEXT / 2)
    else:
        box = db.DBox(width + inner, low, width + outer, high)
        spot = db.DVector(width + outer + 2, (low + high) / 2 - TEXT / 2)
    top.shapes(layers[layer]).insert(box)
    top.shapes(layers["text"]).insert(db.DText(label, db.DTrans(spot)))

# Show the layers with solid fills and the labels, and save the picture
picture.save(layout, "fecrx", colours, ("die", "lane", "sram", "text"), image, (1600, 640),
             box=db.DBox(-15, -35, width + 75, height + 35), text_size=TEXT)
print(f"pin_image: wrote {image}")
