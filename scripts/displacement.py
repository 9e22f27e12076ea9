#!/usr/bin/env python3
"""Compare the cell locations of two DEFs of one design, by region, to measure legalization displacement."""
import argparse
import re
import statistics

REGIONS = [("ingress", 0, 50), ("pair_a", 50, 147), ("centre", 147, 227), ("pair_b", 227, 324), ("egress", 324, 370)]


def locations(path):
    with open(path) as text:
        content = text.read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", content).group(1))
    body = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", content, re.S | re.M).group(1)
    found = {}
    for name, master, x, y in re.findall(r"-\s+(\S+)\s+(\S+)\s+\+\s+PLACED\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", body):
        found[name] = (master, int(x) / scale, int(y) / scale)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--core-left", type=float, default=1.836)
    parser.add_argument("--worst", type=int, default=10)
    args = parser.parse_args()
    before = locations(args.before)
    after = locations(args.after)
    moves = []
    for name, (master, x, y) in after.items():
        if name in before:
            _, x0, y0 = before[name]
            moves.append((abs(x - x0) + abs(y - y0), name, master, x0 - args.core_left, x - args.core_left, y))
    if not moves:
        raise SystemExit("no cell is placed in both")
    print(f"{len(moves)} cells in both, {len(after) - len(moves)} new after the first")
    print(f"{'region':<8} {'cells':>7} {'mean um':>8} {'max um':>7}")
    for region, left, right in REGIONS + [("core", 0, 1e9)]:
        inside = [move[0] for move in moves if left <= move[3] < right]
        if inside:
            print(f"{region:<8} {len(inside):>7} {statistics.mean(inside):>8.2f} {max(inside):>7.1f}")
    print("largest moves (Manhattan um, cell, master, x before and after, y after):")
    for distance, name, master, x0, x, y in sorted(moves, reverse=True)[: args.worst]:
        print(f"  {distance:6.1f} {name} {master} {x0:.1f} -> {x:.1f}, y {y:.1f}")


if __name__ == "__main__":
    main()
