import argparse
import re
import sys


def read_macro(path, name):
    size = None
    pins = {}
    pin = None
    layer = None
    inside = False
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[:2] == ["MACRO", name]:
                inside = True
            elif not inside:
                continue
            elif words[:2] == ["END", name]:
                break
            elif words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = {"direction": "", "use": "", "shapes": []}
            elif pin is None:
                continue
            elif words[0] == "DIRECTION":
                pins[pin]["direction"] = words[1].lower()
            elif words[0] == "USE":
                pins[pin]["use"] = words[1].lower()
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                box = [float(value) for value in words[1:5]]
                pins[pin]["shapes"].append((layer, box))
            elif words[:2] == ["END", pin]:
                pin = None
    if size is None:
        sys.exit(f"{path}: no macro {name} with a SIZE")
    return size, pins


def edge_of(box, size, tolerance):
    left, bottom, right, top = box
    width, height = size
    if left <= tolerance:
        return "west"
    if right >= width - tolerance:
        return "east"
    if bottom <= tolerance:
        return "south"
    if top >= height - tolerance:
        return "north"
    return None


def bus_name(pin):
    return re.sub(r"\[\d+\]$", "", pin)


def write_report(path, edge, rows, source):
    with open(path, "w") as report:
        report.write(f"{edge} edge of {source}, north to south\n")
        report.write(f"{'order':>5}  {'pin':<22} {'direction':<9} {'layer':<5} {'y (um)':>9}\n")
        for order, (y, pin, direction, layer) in enumerate(rows, 1):
            report.write(f"{order:>5}  {pin:<22} {direction:<9} {layer:<5} {y:>9.3f}\n")
        report.write("\nbuses, north to south\n")
        report.write(f"{'bus':<16} {'pins':>5} {'first':<22} {'last':<22} {'north y':>9} {'south y':>9}\n")
        groups = []
        for y, pin, direction, layer in rows:
            if groups and groups[-1][0] == bus_name(pin):
                groups[-1][1].append((y, pin))
            else:
                groups.append((bus_name(pin), [(y, pin)]))
        for name, members in groups:
            report.write(f"{name:<16} {len(members):>5} {members[0][1]:<22} {members[-1][1]:<22} "
                         f"{members[0][0]:>9.3f} {members[-1][0]:>9.3f}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--macro", default="oed")
    parser.add_argument("--west", required=True, help="report of the west edge")
    parser.add_argument("--east", required=True, help="report of the east edge")
    parser.add_argument("--tolerance", type=float, default=0.5, help="distance from the edge, um")
    args = parser.parse_args()

    size, pins = read_macro(args.lef, args.macro)
    edges = {"west": [], "east": []}
    for pin, data in pins.items():
        if data["use"] in ("power", "ground"):
            continue
        if not data["shapes"]:
            sys.exit(f"{args.lef}: pin {pin} has no shape")
        layer, box = data["shapes"][0]
        edge = edge_of(box, size, args.tolerance)
        if edge is None:
            sys.exit(f"{args.lef}: pin {pin} lies on no edge")
        if edge in edges:
            edges[edge].append(((box[1] + box[3]) / 2, pin, data["direction"], layer))

    for edge, path in (("west", args.west), ("east", args.east)):
        rows = sorted(edges[edge], key=lambda row: -row[0])
        if not rows:
            sys.exit(f"{args.lef}: no pin on the {edge} edge")
        write_report(path, edge, rows, args.macro)
        print(f"{edge}: {len(rows)} pins, {path}")


if __name__ == "__main__":
    main()
