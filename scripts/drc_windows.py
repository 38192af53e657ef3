#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

import klayout.db as db

WINDOW_UM = 10.0
SMALL_UM = 3.0


def die_outline(def_path):
    with open(def_path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    match = re.search(r"DIEAREA\s+(.*?);", text, re.S)
    if not match:
        sys.exit(f"FAIL drc_windows: no DIEAREA in {def_path}")
    points = [(float(x) / units, float(y) / units) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", match.group(1))]
    return points


def notch_of(points):
    xs = sorted({x for x, _ in points})
    ys = sorted({y for _, y in points})
    if len(points) != 6 or len(xs) != 3 or len(ys) != 3:
        sys.exit(f"FAIL drc_windows: the outline is no L ({len(points)} corners)")
    return xs[1], ys[1], xs[2], ys[2]


# The clip of a window keeps every shape that touches it, so long straps run
# far outside. Small shapes alone mark where the window lies.
def window_box(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    box = db.Box()
    for index in layout.layer_indexes():
        if layout.get_info(index).layer == 235:
            continue
        shapes = top.begin_shapes_rec(index)
        while not shapes.at_end():
            shape_box = shapes.shape().bbox().transformed(shapes.trans())
            if shape_box.width() * layout.dbu < SMALL_UM and shape_box.height() * layout.dbu < SMALL_UM:
                box += shape_box
            shapes.next()
    if box.empty():
        return None
    dbu = layout.dbu
    return box.left * dbu, box.bottom * dbu, box.right * dbu, box.top * dbu


def main():
    parser = argparse.ArgumentParser(description="Which of sign-off's DRC windows lie along the notch's inner edges.")
    parser.add_argument("drc", help="the drc folder of a sign-off run")
    parser.add_argument("--def", dest="def_path", required=True, help="the top's final DEF")
    parser.add_argument("--label", required=True)
    args = parser.parse_args()

    notch_left, notch_bottom, right, top = notch_of(die_outline(args.def_path))
    paths = sorted(glob.glob(os.path.join(args.drc, "window*.gds")), key=lambda p: int(re.search(r"(\d+)\.gds$", p).group(1)))
    if not paths:
        print(f"FAIL drc_windows {args.label}: no window in {args.drc}")
        return 1

    along = []
    unread = 0
    for path in paths:
        box = window_box(path)
        if box is None:
            unread += 1
            continue
        centre_x, centre_y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        west_face = notch_left - WINDOW_UM <= centre_x < notch_left and centre_y >= notch_bottom - WINDOW_UM
        south_face = notch_bottom - WINDOW_UM <= centre_y < notch_bottom and centre_x >= notch_left - WINDOW_UM
        if west_face or south_face:
            face = "corner" if west_face and south_face else ("west" if west_face else "south")
            along.append((face, centre_x, centre_y, os.path.basename(path)))

    print(f"drc_windows {args.label}: {len(paths)} windows, {unread} without small shapes, "
          f"notch x {notch_left:.1f} to {right:.1f} um, y {notch_bottom:.1f} to {top:.1f} um")
    for face, centre_x, centre_y, name in sorted(along):
        print(f"     {face:6s} centre {centre_x:6.1f} {centre_y:6.1f} um  {name}")
    print(f"drc_windows {args.label}: {len(along)} windows within {WINDOW_UM:.0f} um of the notch's inner edges")
    return 0


if __name__ == "__main__":
    sys.exit(main())
