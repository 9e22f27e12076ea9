#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from pin_list import EDGES, PinError, read_pins, um


def keyed(rows):
    """signal pins by name, supply straps by name and their count from the west"""
    found = {}
    straps = {}
    for row in sorted(rows, key=lambda row: (row["edge"], row["order"])):
        if row["edge"] == "supply":
            straps[row["pin"]] = straps.get(row["pin"], 0) + 1
            key = f"{row['pin']} strap {straps[row['pin']]}"
        else:
            key = row["pin"]
        if key in found:
            raise PinError(f"pin {key} given twice")
        found[key] = row
    return found


def changes(first, second):
    found = []
    for field in ("edge", "layer", "x", "y", "width", "height", "order"):
        if first[field] != second[field]:
            if isinstance(first[field], float):
                found.append(f"{field} {um(first[field])} -> {um(second[field])}")
            else:
                found.append(f"{field} {first[field]} -> {second[field]}")
    return found


def along(row):
    return row["y"] if row["edge"] in ("west", "east") else row["x"]


def main():
    parser = argparse.ArgumentParser(description="pin-by-pin comparison of two pin lists, LEFs or DEFs")
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--macro", default="oed")
    args = parser.parse_args()
    try:
        first = keyed(read_pins(args.first, args.macro))
        second = keyed(read_pins(args.second, args.macro))
    except (PinError, OSError, KeyError, IndexError, ValueError) as error:
        print(f"PIN COMPARE ERROR: {error}")
        sys.exit(2)

    print(f"first:  {args.first}")
    print(f"second: {args.second}")
    equal_total = 0
    differ_total = 0
    for edge in EDGES:
        names = [key for key, row in first.items() if row["edge"] == edge]
        names += [key for key, row in second.items() if row["edge"] == edge and key not in first]
        lines = []
        kinds = {"edge": 0, "layer": 0, "position": 0, "size": 0, "order": 0, "missing": 0}
        shifts = []
        for key in names:
            if key not in second:
                lines.append(f"  {key}: only in the first, order {first[key]['order']}")
                kinds["missing"] += 1
                continue
            if key not in first:
                lines.append(f"  {key}: only in the second, order {second[key]['order']}")
                kinds["missing"] += 1
                continue
            found = changes(first[key], second[key])
            if not found:
                continue
            lines.append(f"  {key}: {', '.join(found)}")
            fields = {change.split()[0] for change in found}
            kinds["edge"] += "edge" in fields
            kinds["layer"] += "layer" in fields
            kinds["position"] += bool(fields & {"x", "y"})
            kinds["size"] += bool(fields & {"width", "height"})
            kinds["order"] += "order" in fields
            if "edge" not in fields and fields & {"x", "y"}:
                shifts.append(along(second[key]) - along(first[key]))
        count_first = sum(1 for row in first.values() if row["edge"] == edge)
        count_second = sum(1 for row in second.values() if row["edge"] == edge)
        equal = len(names) - len(lines)
        equal_total += equal
        differ_total += len(lines)
        noun = "straps" if edge == "supply" else "pins"
        summary = f"{edge}: {count_first} and {count_second} {noun}, {equal} equal, {len(lines)} differ"
        if lines:
            summary += " (" + ", ".join(f"{kind} {count}" for kind, count in kinds.items() if count) + ")"
        if shifts:
            summary += f", moved along the edge by {min(shifts):+.3f} to {max(shifts):+.3f} um"
        print(summary)
        for line in lines:
            print(line)

    verdict = "PINS EQUAL" if differ_total == 0 else "PINS DIFFER"
    print(f"{verdict}: {equal_total + differ_total} compared, {equal_total} equal, {differ_total} differ")
    sys.exit(0 if differ_total == 0 else 1)


if __name__ == "__main__":
    main()
