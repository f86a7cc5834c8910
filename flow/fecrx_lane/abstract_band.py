#!/usr/bin/env python3
# Partition abstract with drawn edges

import re
import sys

BAND = 1.0
OPEN_LAYERS = ("M2", "M3", "M4", "M5")


def obstruction_section(text):
    start = text.index("\n  OBS\n")
    end = text.index("\n  END\n", start)
    return start, end


def rects_by_layer(section):
    layers = {}
    layer = None
    for line in section.splitlines():
        match = re.match(r"\s*LAYER (\S+)", line)
        if match:
            layer = match.group(1)
            layers.setdefault(layer, [])
            continue
        match = re.match(r"\s*RECT\s+(\S+) (\S+) (\S+) (\S+)", line)
        if match:
            layers[layer].append(tuple(float(value) for value in match.groups()))
    return layers


def main():
    abstract_path, detailed_path, out_path = sys.argv[1:4]
    abstract = open(abstract_path).read()
    detailed = open(detailed_path).read()
    size = re.search(r"SIZE (\S+) BY (\S+) ;", abstract)
    if not size:
        raise SystemExit("abstract_band: no SIZE in the abstract")
    width, height = float(size.group(1)), float(size.group(2))

    start, end = obstruction_section(abstract)
    blocked = rects_by_layer(abstract[start:end])
    detailed_start, detailed_end = obstruction_section(detailed)
    drawn = rects_by_layer(detailed[detailed_start:detailed_end])
    missing = [layer for layer in OPEN_LAYERS if layer not in blocked or layer not in drawn]
    if missing:
        raise SystemExit(f"abstract_band: layers {missing} missing from the abstracts")

    # Block each routing layer whole except for a band along the edges, where
    # the partition's drawn shapes, widened by one spacing, stand instead. A
    # layer blocked up to the edge puts every edge pin inside a wide shape, and
    # the top's router then breaks the wide-metal spacing at each pin.
    lines = ["  OBS"]
    kept = 0
    for layer, rects in blocked.items():
        lines.append(f"    LAYER {layer} ;")
        if layer not in OPEN_LAYERS:
            lines += [f"     RECT  {x0:g} {y0:g} {x1:g} {y1:g} ;" for x0, y0, x1, y1 in rects]
            continue
        lines.append(f"     RECT  {BAND:g} {BAND:g} {width - BAND:g} {height - BAND:g} ;")
        for x0, y0, x1, y1 in drawn[layer]:
            if x0 < BAND or y0 < BAND or x1 > width - BAND or y1 > height - BAND:
                lines.append(f"     RECT  {x0:g} {y0:g} {x1:g} {y1:g} ;")
                kept += 1

    with open(out_path, "w") as out:
        out.write(abstract[:start + 1] + "\n".join(lines) + abstract[end:])
    print(f"views: {out_path} keeps {kept} drawn shapes in a {BAND:g} um band on {', '.join(OPEN_LAYERS)}")


main()
