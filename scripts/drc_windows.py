import argparse
import glob
import os
import sys

import klayout.db as db

# The drc check cuts the die into a grid of windows and runs the deck on a sample of them, each from a
# clipped GDS of its own (window*.gds in the check's folder). A window's clipped layers reach its edges
# plus a border, so the layer extents that are one window and its border wide give the window's centre.
# A window with too few shapes for that is placed by the overlap of its layers' extents instead.
parser = argparse.ArgumentParser()
parser.add_argument("--columns", type=int, default=38)
parser.add_argument("--rows", type=int, default=21)
parser.add_argument("--width", type=float, default=373.68)
parser.add_argument("--height", type=float, default=204.12)
parser.add_argument("--boundary-layer", type=int, default=235)
parser.add_argument("folders", nargs="+", help="output folders of drc draws")
args = parser.parse_args()

pitch_x = args.width / args.columns
pitch_y = args.height / args.rows


def window_of(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    widths = []
    heights = []
    left = bottom = -1e9
    right = top_edge = 1e9
    for index in layout.layer_indexes():
        if layout.get_info(index).layer == args.boundary_layer:
            continue
        region = db.Region(top.begin_shapes_rec(index))
        if region.is_empty():
            continue
        box = region.bbox().to_dtype(layout.dbu)
        left = max(left, box.left)
        bottom = max(bottom, box.bottom)
        right = min(right, box.right)
        top_edge = min(top_edge, box.top)
        widths.append((box.width(), box.center().x))
        heights.append((box.height(), box.center().y))
    full_x = [centre for size, centre in widths if pitch_x + 0.9 < size < pitch_x + 1.5]
    full_y = [centre for size, centre in heights if pitch_y + 0.9 < size < pitch_y + 1.5]
    centre_x = full_x[0] if full_x else (left + right) / 2
    centre_y = full_y[0] if full_y else (bottom + top_edge) / 2
    column = int(centre_x // pitch_x)
    row = int(centre_y // pitch_y)
    exact = bool(full_x and full_y)
    if exact and (abs(centre_x - (column + 0.5) * pitch_x) > 0.3 or abs(centre_y - (row + 0.5) * pitch_y) > 0.3):
        sys.exit(f"{path}: centre {centre_x:.2f} {centre_y:.2f} is off the grid of {args.columns} x {args.rows}")
    return (column, row), exact


covered = {}
for folder in args.folders:
    files = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")))
    if not files:
        sys.exit(f"{folder}: no window GDS of the drc check")
    windows = set()
    estimated = 0
    for path in files:
        window, exact = window_of(path)
        windows.add(window)
        estimated += not exact
        covered[window] = covered.get(window, True) and exact
    if len(windows) != len(files):
        sys.exit(f"{folder}: {len(files)} window files give only {len(windows)} windows")
    print(f"{folder}: {len(files)} windows, {estimated} placed by their layers' overlap")

total = args.columns * args.rows
print(f"covered: {len(covered)} of {total} windows, {sum(1 for exact in covered.values() if not exact)} of them placed by overlap alone")
