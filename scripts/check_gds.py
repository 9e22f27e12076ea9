import argparse
import collections
import re
import sys

import klayout.db as db

# KLayout's names for the DEF orientations that the floorplan uses
ORIENTATIONS = {"N": "r0", "S": "r180", "FN": "m90", "FS": "m0"}


def read_def(path):
    units = None
    die = None
    components = collections.Counter()
    memories = []
    inside = False
    with open(path) as text:
        for line in text:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[:1] == ["DIEAREA"]:
                die = [int(value) / units for value in re.findall(r"-?\d+", line)]
            elif words[:1] == ["COMPONENTS"]:
                inside = True
            elif words[:2] == ["END", "COMPONENTS"]:
                break
            elif inside and words[:1] == ["-"]:
                match = re.match(r"\s*- (\S+) (\S+) (?:\+ SOURCE \w+ )?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+) ;", line)
                if not match:
                    sys.exit(f"check_gds: unparsed component in {path}: {line.strip()}")
                name, master, x, y, orientation = match.groups()
                components[master] += 1
                if master.startswith("fakeram"):
                    memories.append((master, int(x) / units, int(y) / units, orientation))
    if units is None or die is None or not components:
        sys.exit(f"check_gds: {path} has no UNITS, DIEAREA or COMPONENTS")
    return die, components, memories


def read_abstracts(paths):
    sizes = {}
    pins = collections.defaultdict(set)
    for path in paths:
        macro = None
        with open(path) as text:
            for line in text:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:1] == ["SIZE"] and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[:1] == ["PIN"] and macro:
                    pins[macro].add(words[1])
    return sizes, pins


def read_layer_names(path):
    names = {}
    with open(path) as text:
        content = text.read()
    for name, layer, datatype in re.findall(r"<name>([^<]*)</name>\s*<source>(\d+)/(\d+)@\d+</source>", content):
        names[(int(layer), int(datatype))] = re.sub(r"^\s*\d+\s*/\s*\d+\s+", "", name)
    if not names:
        sys.exit(f"check_gds: no layer names in {path}")
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="layout that the GDS was streamed from")
    parser.add_argument("--lef", required=True, help="abstract of the block")
    parser.add_argument("--macro-lef", nargs="+", required=True, help="abstracts of the memories")
    parser.add_argument("--layers", required=True, help="KLayout layer properties of the kit")
    parser.add_argument("--top", default="oed")
    parser.add_argument("--metals", type=int, default=7, help="top metal of the block")
    args = parser.parse_args()

    die, components, memories = read_def(args.def_file)
    sizes, pins = read_abstracts([args.lef] + args.macro_lef)
    names = read_layer_names(args.layers)
    failures = []

    layout = db.Layout()
    layout.read(args.gds)
    print(f"{args.gds}: {layout.cells()} cells, database unit {layout.dbu * 1000:g} nm")

    # top cell and its size
    tops = [cell.name for cell in layout.top_cells()]
    print(f"top cells: {' '.join(tops)}")
    if tops != [args.top]:
        failures.append(f"the top cells are {tops}, not {args.top} alone")
        top = layout.cell(args.top) or layout.top_cells()[0]
    else:
        top = layout.cell(args.top)
    box = top.dbbox()
    print(f"top {top.name}: {box.left:.3f} {box.bottom:.3f} to {box.right:.3f} {box.top:.3f} um, "
          f"die {die[0]:.3f} {die[1]:.3f} to {die[2]:.3f} {die[3]:.3f} um")
    if [round(value, 3) for value in (box.left, box.bottom, box.right, box.top)] != [round(value, 3) for value in die]:
        failures.append("the top cell's extent differs from the die")
    if args.top not in sizes:
        failures.append(f"{args.lef} has no SIZE of {args.top}")
    elif [round(value, 3) for value in sizes[args.top]] != [round(die[2] - die[0], 3), round(die[3] - die[1], 3)]:
        failures.append(f"the abstract's size {sizes[args.top]} differs from the die")

    # layers with shapes anywhere below the top
    present = []
    for index in layout.layer_indexes():
        if not top.begin_shapes_rec(index).at_end():
            info = layout.get_info(index)
            present.append((info.layer, info.datatype))
    present.sort()
    print("layers: " + ", ".join(f"{layer}/{datatype} {names.get((layer, datatype), 'unnamed')}" for layer, datatype in present))
    for level in range(1, args.metals + 1):
        for needed in (f"M{level} drawing", f"V{level - 1} drawing"):
            if needed not in [names.get(key) for key in present]:
                failures.append(f"no shape on {needed}")
    for key in present:
        name = names.get(key, "")
        level = re.match(r"[MV](\d+) ", name)
        if level and int(level.group(1)) > args.metals - (name[0] == "V"):
            failures.append(f"shapes on {name} ({key[0]}/{key[1]}), above the block's top metal M{args.metals}")

    # pin labels against the abstract
    labels = collections.defaultdict(set)
    for index in layout.layer_indexes():
        for shape in top.shapes(index).each(db.Shapes.STexts):
            labels[names.get((layout.get_info(index).layer, layout.get_info(index).datatype), "unnamed")].add(shape.text_string)
    labelled = set().union(*labels.values()) if labels else set()
    print(f"pin labels: {len(labelled)} names (" + ", ".join(f"{len(texts)} on {name}" for name, texts in sorted(labels.items()))
          + f"), {len(pins[args.top])} pins in the abstract")
    if labelled != pins[args.top]:
        failures.append(f"labels without a pin: {sorted(labelled - pins[args.top])[:5]}, pins without a label: "
                        f"{sorted(pins[args.top] - labelled)[:5]}")

    # cell references against the DEF
    placed = collections.Counter()
    streamed = []
    for instance in top.each_inst():
        placed[instance.cell.name] += instance.size()
        if instance.cell.name.startswith("fakeram"):
            streamed.append(instance)
    missing = {master: count for master, count in components.items() if placed[master] != count}
    print(f"{sum(components.values())} components of {len(components)} masters in the DEF, "
          f"{sum(placed[master] for master in components)} instances of them in the GDS")
    for master, count in sorted(missing.items()):
        failures.append(f"{master}: {count} in the DEF, {placed[master]} in the GDS")

    # Only the memories may be empty, because the kit gives them as abstracts; every other cell must
    # have been merged in with its layout.
    empty = []
    for master in sorted(components):
        cell = layout.cell(master)
        if cell is None:
            continue
        if cell.is_empty() and not cell.child_cells():
            empty.append(master)
        if master.startswith("fakeram") and master not in empty:
            failures.append(f"memory {master} has a layout, not an empty black box")
        elif not master.startswith("fakeram") and cell.is_empty():
            failures.append(f"cell {master} has no shapes in the GDS")
    print(f"cells without shapes: {' '.join(empty) or 'none'}")

    # memory black boxes where the DEF places them
    expected = collections.Counter()
    for master, x, y, orientation in memories:
        width, height = sizes[master]
        if orientation not in ORIENTATIONS:
            failures.append(f"{master} at ({x}, {y}) has orientation {orientation}")
            continue
        expected[(master, round(x, 3), round(y, 3), round(x + width, 3), round(y + height, 3), ORIENTATIONS[orientation])] += 1
    found = collections.Counter()
    for instance in streamed:
        width, height = sizes.get(instance.cell.name, (0, 0))
        if instance.is_complex():
            failures.append(f"{instance.cell.name} is placed with a magnification or an odd angle")
        transform = instance.dtrans
        outline = transform * db.DBox(0, 0, width, height)
        rotation = str(transform).split()[0]
        found[(instance.cell.name, round(outline.left, 3), round(outline.bottom, 3), round(outline.right, 3),
               round(outline.top, 3), rotation)] += 1
    counts = collections.Counter(key[0] for key in found.elements())
    print(f"memory instances: {sum(counts.values())} ("
          + ", ".join(f"{count} {master}" for master, count in sorted(counts.items())) + ")")
    for key in sorted((expected - found).elements()):
        failures.append(f"no {key[0]} at ({key[1]}, {key[2]}) {key[5]} in the GDS")
    for key in sorted((found - expected).elements()):
        failures.append(f"{key[0]} at ({key[1]}, {key[2]}) {key[5]} in the GDS, not in the DEF")

    for failure in failures:
        print(f"FAIL {failure}")
    print("GDS FAIL" if failures else "GDS PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
