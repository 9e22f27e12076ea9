#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from pin_order import read_macro

COLUMNS = ["pin", "edge", "order", "layer", "x", "y", "width", "height"]
EDGES = ["west", "east", "south", "north", "supply"]

# DEF orientations as (x, y) -> (a*x + b*y, c*x + d*y)
ORIENTATIONS = {
    "N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "W": (0, -1, 1, 0), "E": (0, 1, -1, 0),
    "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FW": (0, 1, 1, 0), "FE": (0, -1, -1, 0),
}


class PinError(Exception):
    pass


def um(value):
    text = f"{value:.4f}"
    return text[:-1] if text.endswith("0") else text


def edge_of(box, die):
    left, bottom, right, top = box
    if left <= die[0]:
        return "west"
    if right >= die[2]:
        return "east"
    if bottom <= die[1]:
        return "south"
    if top >= die[3]:
        return "north"
    return None


def make_rows(source, die, pins):
    """pins: name -> (use, [(layer, box)]), boxes in um"""
    rows = []
    for name, (use, shapes) in pins.items():
        if not shapes:
            raise PinError(f"{source}: pin {name} has no shape")
        if use in ("power", "ground"):
            for layer, box in shapes:
                rows.append({"pin": name, "edge": "supply", "layer": layer, "box": box})
            continue
        if len(shapes) != 1:
            raise PinError(f"{source}: signal pin {name} has {len(shapes)} shapes, one is expected")
        layer, box = shapes[0]
        edge = edge_of(box, die)
        if edge is None:
            raise PinError(f"{source}: pin {name} touches no edge of the die")
        rows.append({"pin": name, "edge": edge, "layer": layer, "box": box})
    for row in rows:
        left, bottom, right, top = (round(value, 4) for value in row["box"])
        row.update(x=round((left + right) / 2, 4), y=round((bottom + top) / 2, 4),
                   width=round(right - left, 4), height=round(top - bottom, 4))
    number_rows(rows)
    return rows


def number_rows(rows):
    """order along each edge: from the south end on west and east, from the west end elsewhere"""
    for edge in EDGES:
        members = [row for row in rows if row["edge"] == edge]
        if edge in ("west", "east"):
            members.sort(key=lambda row: (row["y"], row["x"], row["pin"]))
        else:
            members.sort(key=lambda row: (row["x"], row["y"], row["pin"]))
        for order, row in enumerate(members, 1):
            row["order"] = order


def def_tokens(path):
    with open(path) as text:
        content = text.read()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", content, re.M)
    die = re.search(r"^\s*DIEAREA\s+([^;]*);", content, re.M)
    section = re.search(r"^\s*PINS\s+(\d+)\s*;(.*?)^\s*END\s+PINS", content, re.S | re.M)
    if not units or not die or not section:
        raise PinError(f"{path}: no UNITS, DIEAREA or PINS section")
    scale = float(units.group(1))
    points = [int(value) for value in re.findall(r"-?\d+", die.group(1))]
    xs, ys = points[0::2], points[1::2]
    die_box = [min(xs) / scale, min(ys) / scale, max(xs) / scale, max(ys) / scale]
    statements = [statement.split() for statement in section.group(2).split(";") if statement.strip()]
    if len(statements) != int(section.group(1)):
        raise PinError(f"{path}: PINS gives {section.group(1)} pins, the section holds {len(statements)}")
    return scale, die_box, statements


def read_def(path):
    scale, die, statements = def_tokens(path)
    pins = {}
    for words in statements:
        if words[0] != "-" or len(words) < 2:
            raise PinError(f"{path}: pin statement not understood: {' '.join(words[:6])}")
        name = words[1]
        if name in pins:
            raise PinError(f"{path}: pin {name} given twice")
        use = "signal"
        shapes = []
        pending = []
        position = 2
        while position < len(words):
            word = words[position]
            if word == "+":
                position += 1
                continue
            if word in ("NET", "DIRECTION"):
                position += 2
            elif word == "USE":
                use = words[position + 1].lower()
                position += 2
            elif word in ("SPECIAL", "PORT"):
                position += 1
            elif word == "LAYER":
                if words[position + 2] != "(" or words[position + 6] != "(":
                    raise PinError(f"{path}: pin {name}: layer shape not understood")
                corners = [int(words[position + 3]), int(words[position + 4]),
                           int(words[position + 7]), int(words[position + 8])]
                pending.append((words[position + 1], corners))
                position += 10
            elif word in ("PLACED", "FIXED", "COVER"):
                x, y = int(words[position + 2]), int(words[position + 3])
                a, b, c, d = ORIENTATIONS[words[position + 5]]
                for layer, (x1, y1, x2, y2) in pending:
                    corner_a = (a * x1 + b * y1, c * x1 + d * y1)
                    corner_b = (a * x2 + b * y2, c * x2 + d * y2)
                    box = [(x + min(corner_a[0], corner_b[0])) / scale, (y + min(corner_a[1], corner_b[1])) / scale,
                           (x + max(corner_a[0], corner_b[0])) / scale, (y + max(corner_a[1], corner_b[1])) / scale]
                    shapes.append((layer, box))
                pending = []
                position += 6
            else:
                raise PinError(f"{path}: pin {name}: '{word}' not understood")
        if pending:
            raise PinError(f"{path}: pin {name} is not placed")
        pins[name] = (use, shapes)
    return make_rows(path, die, pins)


def read_lef(path, macro):
    try:
        size, found = read_macro(path, macro)
    except SystemExit as error:
        raise PinError(str(error))
    pins = {name: (data["use"] or "signal", [(layer, box) for layer, box in data["shapes"]])
            for name, data in found.items()}
    return make_rows(path, [0.0, 0.0, size[0], size[1]], pins)


def read_list(path):
    rows = []
    header = None
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if header is None:
                if words != COLUMNS:
                    raise PinError(f"{path}:{number}: header '{' '.join(COLUMNS)}' expected")
                header = words
                continue
            if len(words) != len(COLUMNS) or words[1] not in EDGES:
                raise PinError(f"{path}:{number}: line not understood")
            try:
                row = {"pin": words[0], "edge": words[1], "order": int(words[2]), "layer": words[3],
                       "x": float(words[4]), "y": float(words[5]), "width": float(words[6]), "height": float(words[7])}
            except ValueError:
                raise PinError(f"{path}:{number}: line not understood")
            rows.append(row)
    if not rows:
        raise PinError(f"{path}: no pins")
    written = [row["order"] for row in rows]
    number_rows(rows)
    if written != [row["order"] for row in rows]:
        raise PinError(f"{path}: the order column does not follow the positions")
    return rows


def read_pins(path, macro="oed"):
    """a pin list, a LEF or a DEF, told apart by content"""
    with open(path) as text:
        head = text.read(200000)
    if re.search(r"^\s*MACRO\s", head, re.M):
        return read_lef(path, macro)
    if re.search(r"^\s*DIEAREA\s", head, re.M):
        return read_def(path)
    return read_list(path)


def write_list(rows, out, title):
    out.write(f"# {title}\n")
    out.write("# Generated by scripts/pin_list.py. Centres and sizes are in um, order runs from the south end of\n")
    out.write("# the west and east edges and from the west end of the south edge, and supply straps from the west.\n")
    widths = [22, 6, 5, 5, 9, 9, 7, 7]
    out.write(" ".join(f"{column:<{width}}" for column, width in zip(COLUMNS, widths)).rstrip() + "\n")
    for edge in EDGES:
        for row in sorted((row for row in rows if row["edge"] == edge), key=lambda row: row["order"]):
            values = [row["pin"], row["edge"], str(row["order"]), row["layer"],
                      um(row["x"]), um(row["y"]), um(row["width"]), um(row["height"])]
            out.write(" ".join(f"{value:<{width}}" for value, width in zip(values, widths)).rstrip() + "\n")


def main():
    parser = argparse.ArgumentParser(description="pin list of a DEF or LEF, by edge and in order along it")
    parser.add_argument("source", help="DEF, LEF or pin list")
    parser.add_argument("--macro", default="oed")
    parser.add_argument("--title", help="first line of the list")
    args = parser.parse_args()
    try:
        rows = read_pins(args.source, args.macro)
    except (PinError, OSError, KeyError, IndexError, ValueError) as error:
        print(f"PIN LIST ERROR: {error}", file=sys.stderr)
        sys.exit(2)
    write_list(rows, sys.stdout, args.title or f"pins of {args.source}")


if __name__ == "__main__":
    main()
