"""Split routed paths at a flush end"""

import sys

import pya


def split(path):
    """Return the paths that give a routed path the database's extent.

    OpenDB extends each segment of a DEF path by half the width at either
    end unless a point sets its own extension. KLayout reads the path as one
    with the extensions of its first and last points only, so where the router
    ended a wire with a short flush stub, the half width beyond the point
    before the stub is lost. Split such a stub off as a path of its own.
    """
    points = list(path.each_point())
    half = path.width // 2
    if len(points) < 3 or (path.bgn_ext != 0 and path.end_ext != 0):
        return [path]
    pieces = []
    if path.bgn_ext == 0:
        pieces.append(pya.Path(points[:2], path.width, 0, half, False))
        points = points[1:]
    if path.end_ext == 0 and len(points) >= 3:
        pieces.append(pya.Path(points[-2:], path.width, half, 0, False))
        points = points[:-1]
        end_ext = half
    else:
        end_ext = path.end_ext
    begin_ext = half if path.bgn_ext == 0 else path.bgn_ext
    if len(points) >= 2:
        pieces.append(pya.Path(points, path.width, begin_ext, end_ext, False))
    return pieces


def main(gds, design):
    layout = pya.Layout()
    layout.read(gds)
    top = layout.cell(design)
    if top is None:
        sys.exit(f"gds paths: no cell {design} in {gds}")
    split_count = 0
    for layer in layout.layer_indexes():
        shapes = top.shapes(layer)
        for shape in list(shapes.each(pya.Shapes.SPaths)):
            path = shape.path
            pieces = split(path)
            if len(pieces) == 1:
                continue
            properties = shape.prop_id
            shapes.erase(shape)
            for piece in pieces:
                shapes.insert(piece, properties)
            split_count += 1
    layout.write(gds)
    print(f"merge: {split_count} routed paths with a flush end split in {gds}")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
