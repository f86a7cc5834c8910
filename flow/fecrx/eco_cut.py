# fecrx via repair on the routed top, the last session of the ECO stage
#
# The kit's tech LEF gives V1 only an 18 nm edge spacing, so the detailed
# router keeps 18 nm from a standard cell's own V1 cuts (clock gates and
# some flops have them off the routing grid). The design rules want 23 nm
# corner to corner between two end-capped cuts (V1.S.2, "asap7 DRM", via
# rules). On run top-dev-5 one router cut on a clock gate's clock pin stood
# 20.6 nm corner to corner from the gate's own cut, and sign-off's DRC
# failed on it. On the grid, two diagonal cuts stand 25.5 nm apart, so
# this session looks for router V1 cuts nearer than 25 nm diagonally to a
# cell's own cut. It blocks V1 around each such own cut, routes the nets of
# the router cuts again, takes the blockages away, and fails if a pair is
# left or the router reports a violation. With no pair it writes nothing,
# and eco.odb stays as the hold ECO left it.
#
# Usage: openroad -python eco_cut.py BUILD_DIR [--find]
#   --find lists the pairs and fails if there are any, without repair.

import math
import sys

import odb
from openroad import Design, Tech

# Under the grid's 25.5 nm diagonal, over the rule's 23 nm
NEAR_NM = 25.0
# Blockage around a cell's own cut: the router then keeps 18 nm from the
# blockage, so at least 18 + 5 * sqrt(2) = 25.1 nm from the cut at a corner
BLOAT_NM = 5
THREADS = 8
GRID = 400

build = sys.argv[1]
find_only = "--find" in sys.argv[2:]

tech = Tech()
design = Design(tech)
design.readDb(f"{build}/eco.odb")
block = design.getBlock()
database = block.getDataBase()
dbu = block.getDbUnitsPerMicron()
v1 = database.getTech().findLayer("V1")
if v1 is None:
    sys.exit("eco: the technology has no layer V1")


def own_cuts():
    """The V1 boxes of every placed standard cell, in a grid of buckets."""
    by_master = {}
    for library in database.getLibs():
        for master in library.getMasters():
            boxes = [b for b in master.getObstructions() if b.getTechLayer() == v1]
            for mterm in master.getMTerms():
                for mpin in mterm.getMPins():
                    boxes += [b for b in mpin.getGeometry() if b.getTechLayer() == v1]
            if boxes:
                by_master[master.getName()] = [(b.xMin(), b.yMin(), b.xMax(), b.yMax()) for b in boxes]
    buckets = {}
    count = 0
    for inst in block.getInsts():
        boxes = by_master.get(inst.getMaster().getName())
        if not boxes:
            continue
        transform = inst.getTransform()
        for x0, y0, x1, y1 in boxes:
            low, high = odb.Point(x0, y0), odb.Point(x1, y1)
            transform.apply(low)
            transform.apply(high)
            box = (min(low.x(), high.x()), min(low.y(), high.y()),
                   max(low.x(), high.x()), max(low.y(), high.y()))
            buckets.setdefault((box[0] // GRID, box[1] // GRID), []).append(box)
            count += 1
    return buckets, count


def near_pairs(buckets):
    """Router V1 cuts nearer than NEAR_NM to a cell's own cut at a corner."""
    cut_of = {}
    pairs = []
    for net in block.getNets():
        wire = net.getWire()
        if wire is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        point = None
        while True:
            op = decoder.next()
            if op == odb.dbWireDecoder.END_DECODE:
                break
            if op in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
                point = decoder.getPoint()[:2]
            elif op in (odb.dbWireDecoder.TECH_VIA, odb.dbWireDecoder.VIA):
                via = decoder.getTechVia() if op == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
                name = via.getName()
                if name not in cut_of:
                    cuts = [b for b in via.getBoxes() if b.getTechLayer() == v1]
                    cut_of[name] = [(b.xMin(), b.yMin(), b.xMax(), b.yMax()) for b in cuts]
                if point is None:
                    sys.exit(f"eco: a via of net {net.getName()} comes before any point")
                for c0, d0, c1, d1 in cut_of[name]:
                    x0, y0, x1, y1 = c0 + point[0], d0 + point[1], c1 + point[0], d1 + point[1]
                    for bx in (x0 // GRID - 1, x0 // GRID, x0 // GRID + 1):
                        for by in (y0 // GRID - 1, y0 // GRID, y0 // GRID + 1):
                            for own in buckets.get((bx, by), ()):
                                gap_x = max(own[0] - x1, x0 - own[2])
                                gap_y = max(own[1] - y1, y0 - own[3])
                                if gap_x > 0 and gap_y > 0:
                                    distance = math.hypot(gap_x, gap_y) * 1000.0 / dbu
                                    if distance < NEAR_NM:
                                        pairs.append((net, (x0, y0, x1, y1), own, distance))
    return pairs


def report(pairs):
    for net, cut, own, distance in pairs:
        print(f"eco: V1 of {net.getName()} at ({cut[0] / dbu:.3f}, {cut[1] / dbu:.3f}) "
              f"stands {distance:.1f} nm from a cell's own cut at ({own[0] / dbu:.3f}, {own[1] / dbu:.3f})")


buckets, count = own_cuts()
if count == 0:
    sys.exit("eco: no standard cell has a V1 cut of its own, which cannot be right for this kit")
pairs = near_pairs(buckets)
print(f"eco: {len(pairs)} router V1 cuts under {NEAR_NM} nm from {count} cells' own V1 cuts")
report(pairs)
if find_only:
    sys.exit(1 if pairs else 0)
if not pairs:
    print("eco: no V1 repair, eco.odb unchanged")
    sys.exit(0)

# Block V1 around each own cut, and route the nets again
bloat = int(round(BLOAT_NM * dbu / 1000.0))
blockages = []
nets = {}
for net, cut, own, distance in pairs:
    blockages.append(odb.dbObstruction_create(block, v1, own[0] - bloat, own[1] - bloat,
                                              own[2] + bloat, own[3] + bloat))
    nets[net.getName()] = net


def tcl(command):
    design.evalTclString(command)


tcl(f"set_thread_count {THREADS}")
tcl("set_routing_layers -signal M2-M7 -clock M4-M7")
tcl("global_route -start_incremental")
for name, net in sorted(nets.items()):
    odb.dbWire_destroy(net.getWire())
    print(f"eco: net {name} routed again")
tcl(f"global_route -end_incremental -congestion_report_file {build}/eco/cut_congestion.rpt")
tcl(f"detailed_route -output_drc {build}/eco/cut_route_drc.rpt -verbose 1")
violations = int(design.evalTclString("detailed_route_num_drvs"))
print(f"eco: {violations} violations after the V1 repair's detailed routing")
for blockage in blockages:
    odb.dbObstruction_destroy(blockage)
if violations:
    sys.exit(f"eco: V1 repair left {violations} routing violations, see {build}/eco/cut_route_drc.rpt")

left = near_pairs(buckets)
report(left)
if left:
    sys.exit(f"eco: V1 repair left {len(left)} router cuts under {NEAR_NM} nm from a cell's own cut")
print(f"eco: V1 repair done, {len(nets)} nets routed again, no cut under {NEAR_NM} nm left")
tcl(f"write_db {build}/eco.odb")
tcl(f"write_def {build}/eco.def")
tcl(f"write_verilog {build}/eco.v")
print(f"eco: wrote {build}/eco.odb, eco.def and eco.v")
