# Lane partition routed layout picture

import numpy
import pya

# Load the layout
layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()
die = top.bbox()
width = 800
pixel = die.width() / width
height = int(round(die.height() / pixel))
print(f"image: {gds} read, {width} x {height} px at {pixel * layout.dbu:.3f} um a pixel")

# Drawn wires at a pixel's scale are thinner than a line, so each layer is
# rasterised to its share of every pixel and blended by that share. A plain
# layout view draws every wire one pixel wide and the picture turns solid.
def coverage(region):
    areas = region.rasterize(pya.Point(die.left, die.bottom), pya.Vector(pixel, pixel), pya.Vector(pixel, pixel),
                             width, height)
    return numpy.array(areas, dtype=float)[::-1] / (pixel * pixel)

# Collect the placed cells, without fillers and taps
cells = pya.Region()
for inst in top.each_inst():
    name = inst.cell.name
    if "ASAP7" in name and not name.startswith(("FILLER", "TAPCELL", "DECAP")):
        cells.insert(inst.bbox())
print(f"image: {cells.count()} cells")

# Blend the cells in grey, then M1 to M5 in strong colours on black, lowest first
image = numpy.zeros((height, width, 3))
layers = [
    (cells, (0x80, 0x80, 0x80), 1.0),
    (19, (0xff, 0x30, 0x30), 0.8),
    (20, (0xff, 0xc0, 0x00), 1.2),
    (30, (0x30, 0x80, 0xff), 1.5),
    (40, (0x20, 0xe0, 0x20), 1.5),
    (50, (0xff, 0x40, 0xff), 1.5),
]
for source, colour, gain in layers:
    if isinstance(source, int):
        region = pya.Region(top.begin_shapes_rec(layout.layer(source, 0)))
        region.merge()
    else:
        region = cells
    alpha = numpy.clip(coverage(region) * gain, 0.0, 1.0)[..., None]
    image = image * (1.0 - alpha) + numpy.array(colour, dtype=float) * alpha

# Write the picture
buffer = pya.PixelBuffer(width, height)
pixels = numpy.clip(image, 0, 255).astype(numpy.uint32)
packed = (0xff << 24) | (pixels[..., 0] << 16) | (pixels[..., 1] << 8) | pixels[..., 2]
for row in range(height):
    for column in range(width):
        buffer.set_pixel(column, row, int(packed[row, column]))
buffer.write_png(png)
print(f"image: {png} written")
