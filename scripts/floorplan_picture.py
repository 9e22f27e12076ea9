#!/usr/bin/env python3
"""Draw the floorplan of a placed or routed DEF: macros, and the standard cells coloured by unit."""
import argparse
import glob
import re

import numpy

from shrink_png import write_png

PLATFORM = "/opt/orfs/flow/platforms/asap7"
SCALE = 2.0

# unit colours, first match wins
UNITS = [
    (r"^context_path\.validator\.", (230, 60, 60)),
    (r"^packer\.", (245, 150, 40)),
    (r"^station\.", (240, 220, 60)),
    (r"^egress\.", (170, 120, 220)),
    (r"^context_path\.(fetch|head)\.(ad|cf|cs)_payload", (60, 200, 230)),
    (r"^context_path\.(window|aligner|fetch|writeback)\.", (70, 130, 240)),
    (r"^ingress\.", (90, 200, 120)),
    (r"^apb_", (200, 200, 200)),
]
LOGIC = (120, 120, 120)
SPARE = (255, 0, 255)
MACRO = (60, 90, 60)
MACRO_EDGE = (200, 240, 160)
CORE_EDGE = (90, 90, 90)
SKIPPED = re.compile(r"^(TAPCELL|FILLER|DECAP|TIE)")


def lef_sizes():
    sizes = {}
    for path in glob.glob(f"{PLATFORM}/lef/*.lef"):
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) > 1 and words[0] == "MACRO":
                macro = words[1]
            elif macro and words and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("png")
    args = parser.parse_args()

    text = open(args.def_file).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    width, height = int(die[2] * SCALE) + 1, int(die[3] * SCALE) + 1
    image = numpy.zeros((height, width, 3), dtype=numpy.uint8)
    sizes = lef_sizes()
    colours = [(re.compile(pattern), colour) for pattern, colour in UNITS]

    def fill(x, y, w, h, colour):
        left, right = int(x * SCALE), max(int((x + w) * SCALE), int(x * SCALE) + 1)
        bottom, top = int(y * SCALE), max(int((y + h) * SCALE), int(y * SCALE) + 1)
        image[height - top:height - bottom, left:right] = colour

    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    macros = []
    spares = []
    for name, master, x, y, orientation in re.findall(
            r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", components):
        if master not in sizes or (SKIPPED.match(master) and not name.startswith("spare_")):
            continue
        w, h = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            w, h = h, w
        x, y = float(x) / units, float(y) / units
        if master.startswith("fakeram"):
            macros.append((x, y, w, h))
            continue
        name = name.replace("\\", "")
        if name.startswith("spare_"):
            spares.append((x, y, w, h))
            continue
        colour = next((colour for pattern, colour in colours if pattern.match(name)), LOGIC)
        fill(x, y, w, h, colour)

    # spare cells on top, a little enlarged so that a group shows at this scale
    for x, y, w, h in spares:
        fill(x - 0.5, y - 0.5, w + 1.0, h + 1.0, SPARE)
    for x, y, w, h in macros:
        fill(x, y, w, h, MACRO_EDGE)
        fill(x + 0.5, y + 0.5, w - 1.0, h - 1.0, MACRO)
    fill(0, 0, die[2], 0.5, CORE_EDGE)
    fill(0, die[3] - 0.5, die[2], 0.5, CORE_EDGE)
    fill(0, 0, 0.5, die[3], CORE_EDGE)
    fill(die[2] - 0.5, 0, 0.5, die[3], CORE_EDGE)
    write_png(args.png, image)


if __name__ == "__main__":
    main()
