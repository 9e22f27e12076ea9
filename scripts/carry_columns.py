import argparse
import re
import sys

CARRY = "fakeram7_256x256"
CARRY_SIZE = (33.25, 84.0)

parser = argparse.ArgumentParser(description="M6 use across the carry columns")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--guides", help="route guides of the global router; without them the routed wires of the DEF count")
args = parser.parse_args()

text = open(args.def_file).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

# columns: x span of each pair of carry macros
columns = {}
for name, x, y in re.findall(r"-\s+(\S+)\s+" + CARRY + r"\s+\+\s+\w+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text):
    columns.setdefault(int(x), []).append(int(y))
if len(columns) != 4:
    sys.exit(f"FAIL: {len(columns)} carry columns found in {args.def_file}, 4 expected")
width = round(CARRY_SIZE[0] * units)
height = round(CARRY_SIZE[1] * units)

tracks = []
for start, count, step in re.findall(r"TRACKS Y (-?\d+) DO (\d+) STEP (\d+) LAYER M6\b", text):
    tracks += [int(start) + i * int(step) for i in range(int(count))]
if not tracks:
    sys.exit("FAIL: no M6 tracks in the DEF")

# crossings: M6 shapes that span the middle of each column, as (y low, y high)
crossings = {x: [] for x in columns}
if args.guides:
    lines = open(args.guides).read().split("\n")
    for line in lines:
        parts = line.split()
        if len(parts) != 5 or parts[4] != "M6":
            continue
        x1, y1, x2, y2 = (int(v) for v in parts[:4])
        for x in columns:
            middle = x + width // 2
            if x1 <= middle <= x2:
                crossings[x].append((y1, y2))
    kind = "global-route guides"
else:
    nets = text[text.index("\nNETS "):text.index("END NETS")]
    for statement in nets.split(";"):
        for segment in re.split(r"\+ ROUTED|\+ FIXED|\+ COVER|\bNEW\b", statement)[1:]:
            tokens = segment.split()
            if not tokens or tokens[0] != "M6":
                continue
            points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", segment)
            previous = None
            for px, py in points:
                if previous is None:
                    previous = (int(px), int(py))
                    continue
                point = (previous[0] if px == "*" else int(px), previous[1] if py == "*" else int(py))
                if point[1] == previous[1]:
                    low, high = sorted((previous[0], point[0]))
                    for x in columns:
                        middle = x + width // 2
                        if low <= middle <= high:
                            crossings[x].append((point[1], point[1]))
                previous = point
    kind = "routed wires"

print(f"M6 across the middle of each carry column, from the {kind}")
print(f"{'column x (um)':>14} {'region':>8} {'tracks':>7} {'used':>6} {'share':>7}")
for x in sorted(columns):
    bottoms = sorted(columns[x])
    regions = {
        "south": (bottoms[0], bottoms[0] + height),
        "spine": (bottoms[0] + height, bottoms[-1]),
        "north": (bottoms[-1], bottoms[-1] + height),
    }
    for region, (low, high) in regions.items():
        capacity = sum(1 for y in tracks if low <= y < high)
        used = sum(1 for y1, y2 in crossings[x] if low <= (y1 + y2) / 2 < high)
        share = used / capacity if capacity else 0.0
        print(f"{x / units:14.2f} {region:>8} {capacity:7d} {used:6d} {100 * share:6.1f}%")
print("A guide counts as one net on one track of its global-route cell, a routed wire as one track.")
