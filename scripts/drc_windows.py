import argparse
import glob
import os
import sys

import klayout.db as db

# The drc check cuts the die into a grid of windows and runs the deck on a sample of them, each from a
# clipped GDS of its own (window*.gds in the check's folder). A clipped layer that fills its window reaches
# the window's edges plus a border, cut at the die's edge, so such an extent names the window exactly.
# A window with too few shapes for that is placed by the centre of its clipped layers instead.
parser = argparse.ArgumentParser()
parser.add_argument("--columns", type=int, default=38)
parser.add_argument("--rows", type=int, default=21)
parser.add_argument("--width", type=float, default=373.68)
parser.add_argument("--height", type=float, default=204.12)
parser.add_argument("--boundary-layer", type=int, default=235)
parser.add_argument("--border", type=float, default=0.615)
parser.add_argument("folders", nargs="+", help="output folders of drc draws")
args = parser.parse_args()

pitch_x = args.width / args.columns
pitch_y = args.height / args.rows


def matching(low, high, pitch, size):
    index = round((low + args.border) / pitch)
    if abs(max(0.0, index * pitch - args.border) - low) > 0.06:
        index = 0 if low < 0.06 else None
    if index is None:
        return None
    if abs(min(size, (index + 1) * pitch + args.border) - high) > 0.06:
        return None
    return index


# the centre of the widest extent no wider than a window and its border, which whole cells do not pass
def clipped_centre(spans, pitch, fallback):
    clipped = [(high - low, (low + high) / 2) for low, high in spans if high - low <= pitch + 2 * args.border + 0.1]
    if not clipped:
        return fallback
    return max(clipped)[1]


def window_of(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    spans_x = []
    spans_y = []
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
        spans_x.append((box.left, box.right))
        spans_y.append((box.bottom, box.top))
    columns = [index for low, high in spans_x for index in [matching(low, high, pitch_x, args.width)] if index is not None]
    rows = [index for low, high in spans_y for index in [matching(low, high, pitch_y, args.height)] if index is not None]
    exact = bool(columns and rows)
    if exact and (len(set(columns)) > 1 or len(set(rows)) > 1):
        sys.exit(f"{path}: its layers name more than one window ({sorted(set(columns))}, {sorted(set(rows))})")
    column = columns[0] if columns else int(clipped_centre(spans_x, pitch_x, (left + right) / 2) // pitch_x)
    row = rows[0] if rows else int(clipped_centre(spans_y, pitch_y, (bottom + top_edge) / 2) // pitch_y)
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
    if estimated > len(files) / 2:
        sys.exit(f"{folder}: {estimated} of {len(files)} windows match no window of the grid of {args.columns} x {args.rows}")
    if len(windows) != len(files):
        sys.exit(f"{folder}: {len(files)} window files give only {len(windows)} windows")
    print(f"{folder}: {len(files)} windows, {estimated} placed by their clipped layers' centre")

total = args.columns * args.rows
print(f"covered: {len(covered)} of {total} windows, {sum(1 for exact in covered.values() if not exact)} of them placed by that centre alone")
