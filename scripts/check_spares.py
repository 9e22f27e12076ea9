#!/usr/bin/env python3
"""Hold the spare cells of a placed or routed DEF to the plan of flow/config.mk: every group whole and fixed,
and every logic cell outside the spines within the reach of a spare of each kind."""
import argparse
import collections
import re
import sys

import numpy

SKIPPED = re.compile(r"^(TAPCELL|FILLER|DECAP|fakeram)")
CARRY_LEF = "/opt/orfs/flow/platforms/asap7/lef/fakeram7_256x256.lef"


def carry_size():
    match = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", open(CARRY_LEF).read())
    return float(match.group(1)), float(match.group(2))


def settings(path):
    values = {}
    for line in open(path):
        match = re.match(r"^export (\w+) = (.*)$", line.strip())
        if match:
            values[match.group(1)] = match.group(2)
    return values


def components(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start = text.index("\nCOMPONENTS")
    block = text[start:text.index("END COMPONENTS", start)]
    cells = []
    for name, master, status, x, y in re.findall(
            r"- (\S+) (\S+) .*?\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", block):
        cells.append((name.replace("\\", ""), master, status, float(x) / units, float(y) / units))
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--reach", type=float, required=True, help="largest distance in um to a spare of each kind")
    args = parser.parse_args()

    plan = []
    for entry in settings(args.config)["SPARE_GROUP"].split():
        kind, master, count = entry.split(":")
        for index in range(int(count)):
            plan.append((f"{kind}{index}", master))

    cells = components(args.def_path)
    groups = collections.defaultdict(dict)
    logic = []
    columns = collections.defaultdict(list)
    width, height = carry_size()
    for name, master, status, x, y in cells:
        match = re.match(r"^(spare_\d+)_(\w+)$", name)
        if match:
            groups[match.group(1)][match.group(2)] = (master, status, x, y)
        elif master == "fakeram7_256x256":
            columns[x].append(y)
        elif not SKIPPED.match(master):
            logic.append((x, y))

    # The spine of a carry column, between its south and north macros, holds the repeaters of the long
    # buses and no spare, so its cells are reported apart.
    spines = [(x, min(ys) + height, x + width, max(ys)) for x, ys in columns.items() if len(ys) == 2]

    def in_spine(point):
        return any(left <= point[0] <= right and bottom <= point[1] <= top for left, bottom, right, top in spines)

    problems = []
    if not groups:
        problems.append("no spare group")
    for group, members in sorted(groups.items()):
        for kind, master in plan:
            if kind not in members:
                problems.append(f"{group} has no {kind}")
            elif members[kind][0] != master:
                problems.append(f"{group}_{kind} is {members[kind][0]}, not {master}")
            elif members[kind][1] != "FIXED":
                problems.append(f"{group}_{kind} is {members[kind][1]}, not FIXED")
        extra = sorted(set(members) - {kind for kind, _ in plan})
        if extra:
            problems.append(f"{group} has cells outside the plan: {', '.join(extra)}")

    spine_points = numpy.array([point for point in logic if in_spine(point)]).reshape(-1, 2)
    points = numpy.array([point for point in logic if not in_spine(point)]).reshape(-1, 2)
    print(f"{len(groups)} spare groups, {sum(len(m) for m in groups.values())} spare cells, "
          f"{len(logic)} logic cells ({100.0 * sum(len(m) for m in groups.values()) / max(len(logic), 1):.2f}% spares)")
    for kind, _ in plan:
        spares = numpy.array([members[kind][2:] for members in groups.values() if kind in members])
        if not len(spares) or not len(points):
            problems.append(f"no {kind} spare or no logic cell to reach")
            continue
        distance = numpy.full(len(points), numpy.inf)
        spine_distance = numpy.full(len(spine_points), numpy.inf)
        for x, y in spares:
            distance = numpy.minimum(distance, numpy.hypot(points[:, 0] - x, points[:, 1] - y))
            spine_distance = numpy.minimum(spine_distance, numpy.hypot(spine_points[:, 0] - x, spine_points[:, 1] - y))
        worst = int(numpy.argmax(distance))
        spine = f", {len(spine_points)} spine cells up to {spine_distance.max():.1f} um (not judged)" if len(spine_points) else ""
        print(f"{kind}: {len(spares)} spares, farthest logic cell {distance[worst]:.1f} um away "
              f"at ({points[worst][0]:.1f}, {points[worst][1]:.1f}){spine}")
        if distance[worst] > args.reach:
            problems.append(f"a logic cell at ({points[worst][0]:.1f}, {points[worst][1]:.1f}) is "
                            f"{distance[worst]:.1f} um from the nearest {kind} spare, over {args.reach} um")

    for problem in problems:
        print(f"FAIL {problem}")
    print("SPARES FAIL" if problems else "SPARES PASS")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
