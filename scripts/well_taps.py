#!/usr/bin/env python3
"""Well taps of a merged GDS"""

# Every merged n-well of the layout, partitions included, must touch a tap
# cell placed anywhere in the cell hierarchy. The GDS is read flat, so the
# partitions' own taps count for the wells inside them.

import argparse
import fnmatch
import sys

import klayout.db as kdb

NWELL = (1, 0)

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("--tap", default="TAPCELL_ASAP7_75t_*", help="tap cell names, as a pattern")
parser.add_argument("--drop-taps", metavar="GDS", help="write a copy without tap cells and stop")
args = parser.parse_args()

layout = kdb.Layout()
layout.read(args.gds)
top = layout.top_cell()
print(f"wells: read {args.gds}, top cell {top.name}")

# Write a copy with every tap removed, as a bad input for this check
if args.drop_taps:
    taps = [cell.cell_index() for cell in layout.each_cell() if fnmatch.fnmatch(cell.name, args.tap)]
    if not taps:
        sys.exit(f"wells: no cell {args.tap} in {args.gds}")
    layout.delete_cells(taps)
    layout.write(args.drop_taps)
    print(f"wells: wrote {args.drop_taps} without {args.tap}")
    sys.exit(0)

# Merge the n-wells of the whole hierarchy
layer = layout.find_layer(*NWELL)
if layer is None:
    sys.exit(f"wells: FAIL, {args.gds} has no n-well layer {NWELL[0]}/{NWELL[1]}")
wells = kdb.Region(top.begin_shapes_rec(layer))
wells.merge()
print(f"wells: {wells.count()} merged n-wells")

# Collect the outlines of every placed tap
taps = kdb.Region()
placements = top.begin_instances_rec()
while not placements.at_end():
    cell = placements.inst_cell()
    if fnmatch.fnmatch(cell.name, args.tap):
        taps.insert((placements.trans() * placements.inst_trans()) * cell.bbox())
    placements.next()
print(f"wells: {taps.count()} taps of {args.tap}")

# Report each well that no tap touches
missing = wells.not_interacting(taps)
for polygon in list(missing.each())[:10]:
    box = polygon.bbox().to_dtype(layout.dbu)
    print(f"wells: no tap in the n-well {box.left:.3f},{box.bottom:.3f} to {box.right:.3f},{box.top:.3f} um")
if wells.count() == 0 or taps.count() == 0 or missing.count() > 0:
    print(f"wells: FAIL, {missing.count()} of {wells.count()} n-wells reach no tap")
    sys.exit(1)
print(f"wells: PASS, {wells.count()} n-wells each reach a tap")
