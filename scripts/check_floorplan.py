#!/usr/bin/env python3
"""Hold a placed DEF and the flow's settings to the floorplan and scan targets of the specification."""
import argparse
import collections
import glob
import os
import re
import sys

PLATFORM = "/opt/orfs/flow/platforms/asap7"
UTILIZATION_MAX = 0.60
CLOCK_PIN_OFFSET_MAX = 10.0
FLUSH_TOLERANCE = 0.3
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "IQ"}
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
SOUTH_PORTS = re.compile(r"^(apb_|scan_|test_mode$|rst_n$|presetn$|pclk$|clk$)")
MEMORY_SIDES = {"fakeram7_64x256": "east", "fakeram_256x64": "east", "fakeram7_256x32": "west"}
MEMORY_COUNTS = {"fakeram7_64x256": 2, "fakeram7_256x256": 8, "fakeram_256x64": 4, "fakeram7_256x32": 1}
PINS_EAST = {"FN", "S"}


class Failure(Exception):
    pass


def read_config(path):
    settings = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_sizes():
    sizes = {}
    for lef in glob.glob(os.path.join(PLATFORM, "lef", "*.lef")):
        macro = None
        with open(lef) as text:
            for line in text:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:1] == ["SIZE"] and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
    if not sizes:
        raise Failure(f"no cell sizes found in {PLATFORM}/lef")
    return sizes


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "blockages": [], "special_layers": set()}
    with open(path) as text:
        content = text.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", content)
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", content)
    if not units or not die:
        raise Failure(f"{path}: no UNITS or DIEAREA")
    scale = float(units.group(1))
    design["die"] = [int(value) / scale for value in die.groups()]

    def section(name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", content, re.S | re.M)
        return match.group(1) if match else ""

    for record in section("COMPONENTS").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", record, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            design["components"][name] = (master, status, int(x) / scale, int(y) / scale, orient)
    for record in section("PINS").split(";"):
        name = re.search(r"-\s+(\S+)", record)
        placed = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", record)
        layer = re.search(r"LAYER\s+(\S+)", record)
        if name:
            design["pins"][name.group(1)] = (
                (int(placed.group(1)) / scale, int(placed.group(2)) / scale) if placed else None,
                layer.group(1) if layer else None,
            )
    for record in section("NETS").split(";"):
        name = re.search(r"-\s+(\S+)", record)
        if name:
            design["nets"][name.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", record)
    for record in section("SPECIALNETS").split(";"):
        design["special_layers"].update(re.findall(r"(?:ROUTED|NEW|FIXED)\s+(\w+)", record))
    for record in section("BLOCKAGES").split(";"):
        if "PLACEMENT" in record and "SOFT" not in record and "PARTIAL" not in record:
            for box in re.findall(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", record):
                design["blockages"].append([int(value) / scale for value in box])
    if not design["components"] or not design["pins"] or not design["nets"]:
        raise Failure(f"{path}: no components, pins or nets")
    return design


def box_of(component, sizes):
    master, _, x, y, orient = component
    if master not in sizes:
        raise Failure(f"no LEF size for {master}")
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and a[2] > b[0] + 1e-6 and a[1] < b[3] - 1e-6 and a[3] > b[1] + 1e-6


class Checker:
    def __init__(self, design, settings, sizes):
        self.design = design
        self.settings = settings
        self.sizes = sizes
        self.failures = 0
        core = [float(value) for value in settings["CORE_AREA"].split()]
        self.core = core
        self.macros = {name: part for name, part in design["components"].items() if part[0].startswith("fakeram")}
        self.cells = {name: part for name, part in design["components"].items() if name not in self.macros}

    def report(self, item, problems, figure=""):
        verdict = "FAIL" if problems else "PASS"
        print(f"{verdict} {item}{': ' + figure if figure else ''}")
        for problem in problems[:10]:
            print(f"     {problem}")
        if len(problems) > 10:
            print(f"     and {len(problems) - 10} more")
        self.failures += bool(problems)

    def utilization(self):
        core_area = (self.core[2] - self.core[0]) * (self.core[3] - self.core[1])
        cell_area = sum((lambda b: (b[2] - b[0]) * (b[3] - b[1]))(box_of(part, self.sizes)) for part in self.cells.values())
        macro_area = sum((lambda b: (b[2] - b[0]) * (b[3] - b[1]))(box_of(part, self.sizes)) for part in self.macros.values())
        share = (cell_area + macro_area) / core_area
        problems = [] if share <= UTILIZATION_MAX else [f"{share:.1%} is over {UTILIZATION_MAX:.0%}"]
        self.report("utilization", problems, f"cells {cell_area:.0f} um2 and macros {macro_area:.0f} um2 over a core of {core_area:.0f} um2, {share:.1%}")

    def keep_outs(self):
        halo_x = float(self.settings.get("MACRO_ROWS_HALO_X", 0))
        halo_y = float(self.settings.get("MACRO_ROWS_HALO_Y", 0))
        problems = []
        zones = [(f"halo of {name}", (lambda b: (b[0] - halo_x, b[1] - halo_y, b[2] + halo_x, b[3] + halo_y))(box_of(part, self.sizes)))
                 for name, part in self.macros.items()]
        zones += [(f"blockage at {box}", tuple(box)) for box in self.design["blockages"]]
        for name, part in self.macros.items():
            box = box_of(part, self.sizes)
            if box[0] < self.core[0] - 1e-6 or box[1] < self.core[1] - 1e-6 or box[2] > self.core[2] + 1e-6 or box[3] > self.core[3] + 1e-6:
                problems.append(f"{name} leaves the core")
            if part[1] != "FIXED":
                problems.append(f"{name} is {part[1]}, not FIXED")
        for name, part in self.cells.items():
            if part[0].startswith(("TAPCELL", "FILLER", "DECAP")):
                continue
            box = box_of(part, self.sizes)
            for label, zone in zones:
                if overlaps(box, zone):
                    problems.append(f"{name} ({part[0]}) lies in the {label}")
                    break
        self.report("keep-outs", problems, f"{len(self.macros)} macro halos of {halo_x} x {halo_y} um, {len(self.design['blockages'])} hard blockages")

    def pin_sides(self):
        left, bottom, right, top = self.design["die"]
        problems = []
        buses = collections.defaultdict(list)
        for name, (place, layer) in self.design["pins"].items():
            if place is None:
                problems.append(f"{name} is not placed")
                continue
            x, y = place
            if name.startswith("s_axis_"):
                side = abs(x - left) < 1
            elif name.startswith("m_axis_"):
                side = abs(x - right) < 1
            elif SOUTH_PORTS.match(name):
                side = abs(y - bottom) < 1
            else:
                side = True
            if not side:
                problems.append(f"{name} at ({x}, {y}) is on the wrong edge")
            if name == "clk" and abs(x - (left + right) / 2) > CLOCK_PIN_OFFSET_MAX:
                problems.append(f"clk at x = {x} is over {CLOCK_PIN_OFFSET_MAX} um from the middle of the south edge")
            bit = re.match(r"(.*)\[(\d+)\]$", name)
            if bit:
                buses[bit.group(1)].append((int(bit.group(2)), x, y))
        for bus, bits in buses.items():
            bits.sort()
            for axis in (1, 2):
                steps = [b[axis] - a[axis] for a, b in zip(bits, bits[1:])]
                if any(step > 0 for step in steps) and any(step < 0 for step in steps):
                    problems.append(f"{bus} is not in index order")
                    break
        self.report("pin sides", problems, f"{len(self.design['pins'])} pins, {len(buses)} buses")

    def macro_orientation(self):
        problems = []
        counts = collections.Counter(part[0] for part in self.macros.values())
        for master, count in MEMORY_COUNTS.items():
            if counts[master] != count:
                problems.append(f"{counts[master]} of {master}, not {count}")
        carry = {name: box_of(part, self.sizes) for name, part in self.macros.items() if part[0] == "fakeram7_256x256"}
        columns = sorted({box[0] for box in carry.values()})
        for name, part in self.macros.items():
            master, orient = part[0], part[4]
            side = "east" if orient in PINS_EAST else "west"
            box = box_of(part, self.sizes)
            if master in MEMORY_SIDES and side != MEMORY_SIDES[master]:
                problems.append(f"{name} ({orient}) has its pins {side}, not {MEMORY_SIDES[master]}")
            if master == "fakeram7_256x256":
                index = columns.index(box[0])
                partner = index + 1 if index % 2 == 0 else index - 1
                wanted = "east" if partner > index else "west"
                if side != wanted:
                    problems.append(f"{name} ({orient}) has its pins {side}, away from its channel")
                if abs(box[1] - self.core[1]) > FLUSH_TOLERANCE and abs(box[3] - self.core[3]) > FLUSH_TOLERANCE:
                    problems.append(f"{name} is not flush with the top or bottom core edge")
        if len(columns) != 4:
            problems.append(f"carry macros stand in {len(columns)} columns, not 4")
        self.report("macro orientation", problems, f"{len(self.macros)} macros")

    def scan(self):
        expected = int(self.settings.get("SCAN_CHAINS", 0))
        problems = []
        pin_net = {}
        sinks = collections.defaultdict(list)
        driver = {}
        for net, connections in self.design["nets"].items():
            for instance, pin in connections:
                pin_net[(instance, pin)] = net
                if instance == "PIN":
                    if not re.match(r"scan_out|.*_out", pin) and (pin, "PIN") not in driver:
                        driver.setdefault(net, ("PIN", pin))
                elif pin in OUTPUT_PINS:
                    driver[net] = (instance, pin)
                else:
                    sinks[net].append((instance, pin))

        def clock_of(instance):
            net = pin_net.get((instance, "CLK"))
            for _ in range(64):
                if net is None or net not in driver:
                    return None
                source, pin = driver[net]
                if source == "PIN":
                    return pin
                master = self.design["components"][source][0]
                net = pin_net.get((source, "CLK" if master.startswith("ICG") else "A"))
            return None

        # spare flip-flops stay off the chains
        spares = {name for name, part in self.cells.items() if part[0].startswith("SDF") and name.startswith("spare_")}
        flops = {name for name, part in self.cells.items() if part[0].startswith("SDF")} - spares
        plain = [name for name, part in self.cells.items() if re.match(r"DFF[HL]Q", part[0])]
        if plain:
            problems.append(f"{len(plain)} functional flip-flops without scan, such as {plain[0]}")
        # Repair may put buffers and inverters into a link, so a link is followed through them.
        ports_of = collections.defaultdict(set)
        for net, connections in self.design["nets"].items():
            for instance, pin in connections:
                if instance == "PIN":
                    ports_of[net].add(pin)

        def reach(net):
            found, ports, queue, visited = [], set(), [net], set()
            while queue:
                net = queue.pop()
                if net is None or net in visited:
                    continue
                visited.add(net)
                ports |= ports_of[net]
                for instance, pin in sinks.get(net, []):
                    if instance == "PIN":
                        continue
                    if pin == "SI":
                        found.append(instance)
                    elif pin == "A" and re.match(r"(BUF|INV|HB)", self.design["components"][instance][0]):
                        queue.append(pin_net.get((instance, "Y")))
            return found, ports

        seen = set()
        chains = []
        for index in range(expected):
            following, ports = reach(pin_net.get(("PIN", f"scan_in[{index}]")))
            links = []
            ends = False
            while True:
                if len(following) != 1:
                    if len(following) > 1:
                        problems.append(f"chain {index} forks after {links[-1] if links else 'its scan input'}")
                    break
                instance = following[0]
                if instance in seen:
                    problems.append(f"chain {index} loops at {instance}")
                    break
                seen.add(instance)
                links.append(instance)
                following, ports = reach(pin_net.get((instance, "QN")))
                ends = f"scan_out[{index}]" in ports
            if not links:
                problems.append(f"chain {index} has no flip-flop")
                continue
            if not ends:
                problems.append(f"chain {index} does not reach scan_out[{index}]")
            clocks = {clock_of(instance) for instance in links}
            wanted = "pclk" if index == expected - 1 else "clk"
            if clocks != {wanted}:
                problems.append(f"chain {index} is clocked by {sorted(map(str, clocks))}, not {wanted} alone")
            last = links[-1]
            data = driver.get(pin_net.get((last, "D")))
            for _ in range(2):
                if data is None or data[0] == "PIN":
                    break
                master = self.design["components"][data[0]][0]
                if re.match(r"(SDF|DFF|ASYNC)", master):
                    if clock_of(data[0]) != clock_of(last):
                        problems.append(f"chain {index} ends on {last}, the first stage of a synchronizer")
                    break
                if not re.match(r"(BUF|INV|HB)", master):
                    break
                data = driver.get(pin_net.get((data[0], "A")))
            chains.append(len(links))
        for name in sorted(spares & seen):
            problems.append(f"spare flip-flop {name} is on a chain")
        missing = flops - seen
        if missing:
            problems.append(f"{len(missing)} scan flip-flops on no chain, such as {sorted(missing)[0]}")
        figure = (f"{len(chains)} chains of {min(chains) if chains else 0} to {max(chains) if chains else 0} flip-flops, "
                  f"{len(flops)} scan flip-flops, {len(spares)} spare flip-flops off the chains")
        self.report("scan chains", problems, figure)

    def routing_layers(self):
        problems = []
        low = self.settings.get("MIN_ROUTING_LAYER")
        high = self.settings.get("MAX_ROUTING_LAYER")
        if high != "M7":
            problems.append(f"MAX_ROUTING_LAYER is {high}, not M7")
        if low not in LAYERS or LAYERS.index(low) > LAYERS.index("M2"):
            problems.append(f"MIN_ROUTING_LAYER is {low}")
        above = {layer for layer in self.design["special_layers"] if layer in LAYERS and LAYERS.index(layer) > LAYERS.index("M7")}
        if above:
            problems.append(f"supply wires on {sorted(above)}")
        for name, (_, layer) in self.design["pins"].items():
            if layer in LAYERS and LAYERS.index(layer) > LAYERS.index("M7"):
                problems.append(f"pin {name} on {layer}")
        if "M7" not in self.design["special_layers"]:
            problems.append("no supply straps on M7")
        self.report("routing layers", problems, f"{low} to {high}, supply on {sorted(self.design['special_layers'] & set(LAYERS))}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    args = parser.parse_args()
    try:
        settings = read_config(args.config)
        for key in ("CORE_AREA", "SCAN_CHAINS", "MAX_ROUTING_LAYER", "MIN_ROUTING_LAYER"):
            if key not in settings:
                raise Failure(f"{args.config} sets no {key}")
        checker = Checker(read_def(args.def_file), settings, read_sizes())
        for check in (checker.utilization, checker.keep_outs, checker.pin_sides, checker.macro_orientation, checker.scan, checker.routing_layers):
            check()
    except (Failure, OSError, KeyError, ValueError) as error:
        print(f"FAIL cannot check: {error}")
        return 2
    print("FLOORPLAN FAIL" if checker.failures else "FLOORPLAN PASS")
    return 1 if checker.failures else 0


if __name__ == "__main__":
    sys.exit(main())
