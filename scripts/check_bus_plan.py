#!/usr/bin/env python3
"""Hold a placed or routed DEF to the bus plan in scripts/bus_plan.toml."""
import argparse
import bisect
import collections
import glob
import hashlib
import os
import re
import statistics
import sys
import tomllib

PLATFORM = "/opt/orfs/flow/platforms/asap7"
SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC|ICG|fakeram)")
REPEATER = re.compile(r"^(BUF|INV|HB)")
SCAN_AND_CLOCK = ("SI", "SE", "CLK")
SUPPLY_PINS = {"VDD", "VSS"}
CONE_LIMIT = 20000
EDGE = 1.0


class Failure(Exception):
    pass


def read_lefs():
    """Masters, vias as metal rectangles by layer, and the width and spacing rules of each layer."""
    masters = {}
    vias = {}
    layers = {}
    files = sorted(glob.glob(os.path.join(PLATFORM, "lef", "*.lef")))
    if not files:
        raise Failure(f"no LEF files in {PLATFORM}/lef")
    for path in files:
        macro = pin = via = layer = via_layer = None
        direction = "INPUT"
        in_property = in_table = in_obstruction = False
        with open(path) as text:
            for line in text:
                # LEF58 rules are quoted strings that can run over several lines, and they are not read.
                quotes = line.count('"') % 2
                if in_property:
                    in_property = not quotes
                    continue
                words = line.split()
                if not words:
                    continue
                key = words[0]
                if key == "PROPERTY":
                    in_property = bool(quotes)
                    continue
                if key == "MACRO":
                    macro = {"size": (0.0, 0.0), "outputs": set(), "inputs": set(), "points": {}, "obstructions": set()}
                    masters[words[1]] = macro
                elif macro is None and key == "VIA":
                    via = words[1]
                    vias[via] = {}
                elif macro is None and via is None and key == "LAYER" and len(words) == 2:
                    layer = words[1]
                    layers[layer] = {"width": 0.0, "spacing": 0.0, "wide": []}
                elif macro is None and via is None and layer:
                    if key == "END" and words[1:2] == [layer]:
                        layer = None
                    elif key == "SPACINGTABLE":
                        in_table = True
                    elif in_table and key == "WIDTH":
                        layers[layer]["wide"].append((float(words[1]), float(words[2].rstrip(";"))))
                        in_table = not line.rstrip().endswith(";")
                    elif key in ("WIDTH", "SPACING") and words[2:3] == [";"]:
                        layers[layer][key.lower()] = float(words[1])
                elif macro is None and via:
                    if key == "LAYER":
                        via_layer = words[1] if re.match(r"M\d+$", words[1]) else None
                        if via_layer:
                            vias[via][via_layer] = []
                    elif key == "RECT" and via_layer:
                        vias[via][via_layer].append(tuple(float(value) for value in words[1:5]))
                    elif key == "END" and words[1:2] == [via]:
                        via = via_layer = None
                elif macro is None:
                    continue
                elif key == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif key == "PIN":
                    pin = words[1]
                    direction = "INPUT"
                elif key == "DIRECTION" and pin:
                    direction = words[1]
                elif key == "RECT" and pin and pin not in macro["points"]:
                    x0, y0, x1, y1 = (float(value) for value in words[1:5])
                    macro["points"][pin] = ((x0 + x1) / 2, (y0 + y1) / 2)
                elif key == "END" and pin and words[1:2] == [pin]:
                    if pin not in SUPPLY_PINS:
                        (macro["outputs"] if direction == "OUTPUT" else macro["inputs"]).add(pin)
                    pin = None
                elif key == "OBS":
                    in_obstruction = True
                elif key == "LAYER" and in_obstruction:
                    macro["obstructions"].add(words[1])
                elif key == "END" and len(words) == 1 and in_obstruction:
                    in_obstruction = False
                elif key == "END" and len(words) > 1 and masters.get(words[1]) is macro:
                    macro = None
    return masters, vias, layers


def unescape(name):
    return name.replace("\\", "")


def rule_via(record, scale):
    """Metal rectangles of a via that a DEF gives by its via rule."""
    def numbers(key, count):
        match = re.search(rf"\+\s+{key}\s+" + r"\s+".join([r"(-?\d+)"] * count), record)
        return [int(value) / scale for value in match.groups()] if match else None

    names = re.search(r"\+\s+LAYERS\s+(\S+)\s+\S+\s+(\S+)", record)
    cut = numbers("CUTSIZE", 2)
    spacing = numbers("CUTSPACING", 2)
    enclosure = numbers("ENCLOSURE", 4)
    rowcol = re.search(r"\+\s+ROWCOL\s+(\d+)\s+(\d+)", record)
    if not (names and cut and spacing and enclosure and rowcol) or re.search(r"\+\s+(ORIGIN|OFFSET|PATTERN)\b", record):
        raise Failure(f"unparsed via rule {record.split()[1]}")
    rows, columns = int(rowcol.group(1)), int(rowcol.group(2))
    half_width = (columns * cut[0] + (columns - 1) * spacing[0]) / 2
    half_height = (rows * cut[1] + (rows - 1) * spacing[1]) / 2
    bottom_x, bottom_y, top_x, top_y = enclosure
    return {names.group(1): [(-half_width - bottom_x, -half_height - bottom_y, half_width + bottom_x, half_height + bottom_y)],
            names.group(2): [(-half_width - top_x, -half_height - top_y, half_width + top_x, half_height + top_y)]}


def read_def(path, masters, vias):
    with open(path, "rb") as binary:
        content = binary.read()
    digest = hashlib.sha256(content).hexdigest()
    content = content.decode()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", content)
    if not units:
        raise Failure(f"{path}: no UNITS")
    scale = float(units.group(1))

    def section(name, required=True):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", content, re.S | re.M)
        if not match:
            if required:
                raise Failure(f"{path}: no {name} section")
            return ""
        return match.group(1)

    vias = dict(vias)
    for record in section("VIAS", False).split(";"):
        name = re.search(r"-\s+(\S+)", record)
        if not name:
            continue
        if "VIARULE" in record:
            vias[name.group(1)] = rule_via(record, scale)
            continue
        shapes = collections.defaultdict(list)
        for layer, *corners in re.findall(r"\+\s+RECT\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", record):
            if re.match(r"M\d+$", layer):
                shapes[layer].append(tuple(int(value) / scale for value in corners))
        vias[name.group(1)] = dict(shapes)

    tracks = collections.defaultdict(set)
    for start, count, step, layer in re.findall(r"^TRACKS Y (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+) ;", content, re.M):
        tracks[layer] |= {(int(start) + index * int(step)) / scale for index in range(int(count))}

    components = {}
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", section("COMPONENTS")):
        name, master, x, y, orient = match.groups()
        components[unescape(name)] = (master, int(x) / scale, int(y) / scale, orient)

    ports = {}
    for record in section("PINS").split(";"):
        name = re.search(r"-\s+(\S+)", record)
        placed = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", record)
        direction = re.search(r"DIRECTION\s+(\w+)", record)
        if name and placed:
            ports[unescape(name.group(1))] = (int(placed.group(1)) / scale, int(placed.group(2)) / scale,
                                              direction.group(1) if direction else "INPUT")

    nets = {}
    wired = 0
    for match in re.finditer(r"^\s*-\s+(\S+)(.*?);\s*$", section("NETS"), re.S | re.M):
        name = unescape(match.group(1))
        body = match.group(2)
        wiring = re.search(r"\+\s+(ROUTED|FIXED|COVER|NOSHIELD)\b", body)
        routed = wiring.start() if wiring else -1
        connections = body if routed < 0 else body[:routed]
        pins = [(unescape(instance), pin) for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections)]
        nets[name] = {"pins": pins, "wires": body[routed:] if routed >= 0 else ""}
        wired += routed >= 0
    if not components or not nets:
        raise Failure(f"{path}: no components or nets")
    return {"scale": scale, "sha256": digest, "components": components, "ports": ports, "nets": nets, "wired": wired,
            "vias": vias, "tracks": tracks, "supply": supply_shapes(section("SPECIALNETS", False), scale, vias)}


def supply_shapes(text, scale, vias):
    """Rectangles (layer, x0, y0, x1, y1) of the supply wires and of the metal of their vias."""
    shapes = []
    for statement in text.split(";"):
        for part in re.split(r"\+\s+ROUTED\b|\bNEW\b", statement)[1:]:
            words = re.findall(r"\(\s*[^)]*\)|[^\s()]+", part)
            if len(words) < 2:
                continue
            layer, width = words[0], int(words[1]) / scale
            point = None
            for word in words[2:]:
                if word.startswith("("):
                    values = word.strip("()").split()
                    x = point[0] if values[0] == "*" else int(values[0]) / scale
                    y = point[1] if values[1] == "*" else int(values[1]) / scale
                    if point is not None and width > 0:
                        half = width / 2
                        shapes.append((layer, min(point[0], x) - (half if point[0] == x else 0), min(point[1], y) - (half if point[1] == y else 0),
                                       max(point[0], x) + (half if point[0] == x else 0), max(point[1], y) + (half if point[1] == y else 0)))
                    point = (x, y)
                elif word in vias and point is not None:
                    for via_layer, rectangles in vias[word].items():
                        shapes += [(via_layer, point[0] + x0, point[1] + y0, point[0] + x1, point[1] + y1) for x0, y0, x1, y1 in rectangles]
                elif word in ("+", "SHAPE", "STRIPE", "FOLLOWPIN", "COREWIRE", "RING", "BLOCKWIRE", "DRCFILL", "IOWIRE",
                              "PADRING", "BLOCKRING", "FILLWIRE"):
                    continue
                else:
                    raise Failure(f"unparsed supply wiring {word!r}")
    return shapes


def segments(wires, scale, vias):
    """Axis-parallel pieces (layer, x0, y0, x1, y1) of a net's routing, in microns."""
    pieces = []
    tokens = re.findall(r"\(\s*[^)]*\)|[^\s()]+", wires)
    layer = None
    point = None
    index = 0
    while index < len(tokens):
        token = tokens[index]
        index += 1
        if token == "+":
            if index < len(tokens) and tokens[index] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                layer = None
                point = None
                index += 1
                continue
            if index < len(tokens) and tokens[index] in ("SHAPE", "STYLE", "MASK"):
                index += 2
                continue
            break
        if token in ("SHAPE", "STYLE", "TAPERRULE", "MASK"):
            index += 1
            continue
        if token == "TAPER":
            continue
        if token == "NEW":
            layer = tokens[index]
            index += 1
            point = None
            continue
        if token in ("RECT", "VIRTUAL"):
            index += 1
            if token == "VIRTUAL":
                point = None
            continue
        if token.startswith("("):
            values = token.strip("()").split()
            if len(values) < 2:
                continue
            x = point[0] if values[0] == "*" and point else int(values[0]) / scale
            y = point[1] if values[1] == "*" and point else int(values[1]) / scale
            if point is not None and layer is not None and (x, y) != point:
                pieces.append((layer, point[0], point[1], x, y))
            point = (x, y)
            continue
        if layer is None and re.match(r"(M\d+|Pad)$", token):
            layer = token
            continue
        if token in vias and layer in vias[token]:
            other = sorted(set(vias[token]) - {layer})
            if other:
                layer = other[0]
            continue
        if re.match(r"M\d+$", token):
            layer = token
            continue
        raise Failure(f"unparsed wiring {token!r}")
    return pieces


class Design:
    def __init__(self, data, masters):
        self.data = data
        self.masters = masters
        self.components = data["components"]
        self.pin_net = {}
        self.driver = {}
        self.sinks = collections.defaultdict(list)
        for net, record in data["nets"].items():
            for instance, pin in record["pins"]:
                self.pin_net[(instance, pin)] = net
                if instance == "PIN":
                    if data["ports"].get(pin, (0, 0, "INPUT"))[2] == "INPUT":
                        self.driver[net] = (instance, pin)
                    else:
                        self.sinks[net].append((instance, pin))
                    continue
                master = self.master(instance)
                if pin in master["outputs"]:
                    self.driver[net] = (instance, pin)
                else:
                    self.sinks[net].append((instance, pin))
        levels = [stem((name, "")).split(".") for name in self.components if "." in name]
        self.holders = {parts[0] for parts in levels if len(parts) == 2}

    def master(self, instance):
        name = self.components[instance][0]
        if name not in self.masters:
            raise Failure(f"no LEF for {name} of {instance}")
        return self.masters[name]

    def is_sequential(self, instance):
        return instance == "PIN" or bool(SEQUENTIAL.match(self.components[instance][0]))

    def is_repeater(self, instance):
        return instance != "PIN" and bool(REPEATER.match(self.components[instance][0]))

    def box(self, instance):
        master, x, y, orient = self.components[instance]
        width, height = self.master(instance)["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (x, y, x + width, y + height)

    def position(self, instance, pin):
        if instance == "PIN":
            x, y, _ = self.data["ports"][pin]
            return (x, y)
        master, x, y, orient = self.components[instance]
        width, height = self.master(instance)["size"]
        if not master.startswith("fakeram"):
            return (x + width / 2, y + height / 2)
        px, py = self.master(instance)["points"][pin]
        if orient == "S":
            return (x + width - px, y + height - py)
        if orient == "FN":
            return (x + width - px, y + py)
        if orient == "FS":
            return (x + px, y + height - py)
        return (x + px, y + py)

    def cone(self, sink):
        """Backward cone of a sink pin through combinational cells, as its nets and sequential sources."""
        nets = {}
        sources = set()
        queue = [self.pin_net.get(sink)]
        while queue:
            net = queue.pop()
            if net is None or net in nets:
                continue
            driver = self.driver.get(net)
            nets[net] = driver
            if len(nets) > CONE_LIMIT:
                raise Failure(f"cone of {sink[0]}/{sink[1]} passes {CONE_LIMIT} nets")
            if driver is None:
                continue
            instance, _ = driver
            if self.is_sequential(instance):
                sources.add(driver)
                continue
            for pin in self.master(instance)["inputs"]:
                queue.append(self.pin_net.get((instance, pin)))
        return nets, sources

    def fanout(self, net):
        """Sequential pins and ports that a net reaches through combinational cells."""
        seen = set()
        ends = set()
        queue = [net]
        while queue:
            net = queue.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            if len(seen) > CONE_LIMIT:
                raise Failure(f"fan-out of {net} passes {CONE_LIMIT} nets")
            for instance, pin in self.sinks.get(net, []):
                if self.is_sequential(instance):
                    ends.add((instance, pin))
                    continue
                queue += [self.pin_net.get((instance, output)) for output in self.master(instance)["outputs"]]
        return ends

    def path_nets(self, nets, sources):
        """Nets of a cone that lie on a path from the given sources."""
        inside = set()
        queue = [self.pin_net[source] for source in sources if source in self.pin_net]
        while queue:
            net = queue.pop()
            if net in inside or net not in nets:
                continue
            inside.add(net)
            for instance, _ in self.sinks.get(net, []):
                if instance == "PIN" or self.is_sequential(instance):
                    continue
                for pin in self.master(instance)["outputs"]:
                    queue.append(self.pin_net.get((instance, pin)))
        return inside

    def unit(self, pattern):
        """A top-level instance, or an instance below a top level that holds no cells of its own. A port is a unit
        of its own."""
        if pattern.startswith("PIN/"):
            return pattern
        parts = pattern.split(".")
        if parts[0] in self.holders or len(parts) < 3:
            return parts[0]
        return ".".join(parts[:2]).removesuffix("[]")

    def behind(self, driver):
        """Registers, macros and ports that a driver is formed from, through logic."""
        if named(driver):
            return {driver}
        instance = driver[0]
        found = set()
        for pin in self.master(instance)["inputs"]:
            if pin not in SCAN_AND_CLOCK:
                found |= self.cone((instance, pin))[1]
        return {source for source in found if named(source)}

    def beyond(self, ends):
        """Registers, macros and ports that the far ends of a repeated net load, through logic and through the
        clock gates that the tree builder cloned, as pins marked when they lie behind such a gate."""
        found = set()
        queue = [(end, False) for end in ends]
        seen = set()
        nets = set()
        while queue:
            end, gated = queue.pop()
            if end in seen:
                continue
            seen.add(end)
            if named(end):
                found.add((end, gated))
                continue
            instance, pin = end
            if self.is_sequential(instance):
                if pin in SCAN_AND_CLOCK:
                    continue
                gated = True
            for output in self.master(instance)["outputs"]:
                net = self.pin_net.get((instance, output))
                nets.add(net)
                queue += [(sink, gated) for sink in self.sinks.get(net, [])]
            if len(nets) > CONE_LIMIT:
                raise Failure(f"fan-out of {ends[0][0]}/{ends[0][1]} passes {CONE_LIMIT} nets")
        return found


def matcher(pattern):
    expression = re.compile(pattern)
    return lambda instance, pin: expression.fullmatch(f"{instance}/{pin}")


def hpwl(points):
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    return max(xs) - min(xs) + max(ys) - min(ys)


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def clipped(piece, box):
    _, x0, y0, x1, y1 = piece
    left, bottom, right, top = box
    if x0 == x1:
        if not left <= x0 <= right:
            return 0.0
        return max(0.0, min(max(y0, y1), top) - max(min(y0, y1), bottom))
    if not bottom <= y0 <= top:
        return 0.0
    return max(0.0, min(max(x0, x1), right) - max(min(x0, x1), left))


def pin_access(piece, box, depth=0.5):
    """A west-east piece that stays within a pin's reach of the column's west or east face."""
    _, x0, _, x1, _ = piece
    left, _, right, _ = box
    return min(x0, x1) >= right - depth or max(x0, x1) <= left + depth


def listing(members, shown=3):
    """The leading patterns with the number of nets that reach each, ties broken by their pins."""
    nets = collections.Counter(pattern for patterns in members for pattern in patterns)
    pins = sum(members, collections.Counter())
    ranked = sorted(nets, key=lambda pattern: (-nets[pattern], -pins[pattern], pattern))
    text = ", ".join(f"{pattern} {nets[pattern]}" for pattern in ranked[:shown])
    return text + (f", {len(ranked) - shown} more" if len(ranked) > shown else "")


def stem(end):
    """The register or port name of a pin with its indices taken out, which names its group."""
    if end[0] == "PIN":
        return "PIN/" + re.sub(r"\[\d+\]", "[]", end[1])
    if "." not in end[0]:
        return "logic"
    return re.sub(r"\[\d+\]", "[]", end[0]).split("$")[0]


def named(end):
    """Synthesis keeps the hierarchy only in the names of registers, clock gates and macros and names its logic
    flat, as repair and the tree builder name their buffers, resized gates and cloned clock gates."""
    return end[0] == "PIN" or "." in end[0]


class Region:
    """A carry column with its spine, or the channel of a bank pair, and its areas by name."""

    def __init__(self, name, kind, box, areas):
        self.name = name
        self.kind = kind
        self.box = box
        self.areas = areas
        self.middle = (box[0] + box[2]) / 2


class Checker:
    def __init__(self, design, routed, layers):
        self.design = design
        self.routed = routed
        self.layers = layers
        self.failures = 0
        self.covered = set()
        self.cache = {}
        self.wired = design.data["wired"] > 0
        self.members = collections.defaultdict(set)
        self.endpoints = {}

    def report(self, item, problems, figure=""):
        verdict = "FAIL" if problems else "PASS"
        print(f"{verdict} {item}{': ' + figure if figure else ''}")
        for problem in problems[:8]:
            print(f"     {problem}")
        if len(problems) > 8:
            print(f"     and {len(problems) - 8} more")
        self.failures += bool(problems)

    def macros(self, pattern):
        expression = re.compile(pattern)
        found = [self.design.box(name) for name, part in self.design.components.items()
                 if part[0].startswith("fakeram") and expression.fullmatch(name)]
        if not found:
            raise Failure(f"no macro matches {pattern}")
        return found

    def hop(self, hop):
        source_match = matcher(hop["from"])
        sink_match = matcher(hop["to"])
        key_pattern = re.compile(hop["to"])
        bits = collections.defaultdict(list)
        for (instance, pin), net in self.design.pin_net.items():
            if net in self.design.driver and self.design.driver[net] == (instance, pin):
                continue
            if sink_match(instance, pin):
                match = key_pattern.fullmatch(f"{instance}/{pin}")
                key = match.groupdict().get("bit") or match.group(0)
                if "bits" in hop and not hop["bits"][0] <= int(re.sub(r"\D", "", key) or -1) <= hop["bits"][1]:
                    continue
                bits[key].append((instance, pin))
        lengths = []
        bus_nets = set()
        unsourced = []
        reached = collections.defaultdict(set)
        for key, sinks in sorted(bits.items()):
            found = set()
            for sink in sinks:
                nets, sources = self.design.cone(sink)
                matched = {source for source in sources if source_match(*source)}
                found |= matched
                bus_nets |= self.design.path_nets(nets, matched)
                for source in matched:
                    reached[source].add(sink)
            if not found:
                unsourced.append(key)
                continue
            lengths.append(max(distance(self.design.position(*source), self.design.position(*sink)) for source in found for sink in sinks))
        self.covered |= bus_nets
        self.endpoints[hop["name"]] = (sorted(reached), sorted(sink for sinks in bits.values() for sink in sinks))
        # A control line is counted at its source and spans every pin that it reaches.
        if hop.get("count") == "sources":
            bits = reached
            lengths = [max(distance(self.design.position(*source), self.design.position(*sink)) for sink in sinks)
                       for source, sinks in reached.items()]
        return bits, lengths, bus_nets, unsourced

    def pieces(self, nets):
        found = []
        for net in nets:
            if net not in self.cache:
                self.cache[net] = segments(self.design.data["nets"][net]["wires"], self.design.data["scale"], self.design.data["vias"])
            found += self.cache[net]
        return found

    def bus(self, bus):
        name = bus["name"]
        problems = []
        widths = []
        hop_lengths = []
        for number, hop in enumerate(bus.get("hop", [])):
            bits, lengths, nets, unsourced = self.hop(hop)
            label = hop.get("name", f"hop {number + 1}")
            widths.append(len(bits))
            self.members[(name, label)] = nets
            if len(bits) != hop["width"]:
                problems.append(f"{label}: width {len(bits)}, not {hop['width']}")
            if unsourced:
                problems.append(f"{label}: {len(unsourced)} of {len(bits)} bits not driven from {hop['from']} without a register between, such as {unsourced[0]}")
            if lengths:
                longest = max(lengths)
                hop_lengths.append((label, statistics.median(lengths), longest))
                if longest > hop["length_max"]:
                    problems.append(f"{label}: longest bit {longest:.0f} um over {hop['length_max']} um")
        if not bus.get("hop"):
            return
        lengths_text = ", ".join(f"{label} {median:.0f} (longest {longest:.0f})" for label, median, longest in hop_lengths)
        self.report(f"{name}: width, stations and length", problems,
                    f"{' + '.join(map(str, widths))} bits over {len(bus['hop'])} hops, source to receiver {lengths_text} um")

    def bus_nets(self, bus, hop=None):
        return set().union(*[nets for (name, label), nets in self.members.items() if name == bus and hop in (None, label)])

    def trees(self, buses, candidates):
        """Nets of the fan-out buses among the candidates: every source, or every end, matches the bus's pattern."""
        for bus in buses:
            for group in bus.get("nets", []):
                sources = matcher(group["from"]) if "from" in group else None
                ends = matcher(group["to"]) if "to" in group else None
                found = set()
                for net in candidates:
                    if not self.design.sinks.get(net):
                        continue
                    if sources:
                        starts = self.design.cone(self.design.sinks[net][0])[1]
                        if not starts or not all(sources(*start) for start in starts):
                            continue
                    if ends:
                        reached = self.design.fanout(net)
                        if not reached or not all(ends(*end) for end in reached):
                            continue
                    found.add(net)
                self.members[(bus["name"], group["name"])] |= found

    def regions(self, settings):
        """Each carry column with its areas over the macros and between them, and each pair's channel."""
        boxes = self.macros(settings["macros"])
        lefts = sorted({box[0] for box in boxes})
        if len(lefts) != len(settings["columns"]):
            raise Failure(f"{len(lefts)} carry columns found, {len(settings['columns'])} named")
        found = {}
        for name, left in zip(settings["columns"], lefts):
            column = sorted((box for box in boxes if box[0] == left), key=lambda box: box[1])
            right = column[0][2]
            bottom, top = column[0][1], column[-1][3]
            over = list(column)
            between = [(left, lower[3], right, upper[1]) for lower, upper in zip(column, column[1:])]
            found[name] = Region(name, "column", (left, bottom, right, top), {"over": over, "between": between})
        for name, (west, east) in settings.get("channels", {}).items():
            box = (found[west].box[2], found[west].box[1], found[east].box[0], found[west].box[3])
            found[name] = Region(name, "channel", box, {"between": [box]})
        return found

    def free_tracks(self, region, area, layer):
        """Tracks of a west-east layer in an area that no supply shape or macro obstruction blocks across the region."""
        rule = self.layers.get(layer)
        tracks = self.design.data["tracks"].get(layer)
        if not rule or not tracks:
            raise Failure(f"no tracks or rules of {layer}")
        if area == "over" and any(layer in self.design.master(name)["obstructions"] for name in self.macros_in(region)):
            return 0
        left, _, right, _ = region.box
        blocked = []
        for shape_layer, x0, y0, x1, y1 in self.design.data["supply"]:
            if shape_layer != layer or x1 <= left or x0 >= right:
                continue
            narrow = min(x1 - x0, y1 - y0)
            reach = max([rule["spacing"]] + [space for width, space in rule["wide"] if narrow >= width]) + rule["width"] / 2
            blocked.append((y0 - reach, y1 + reach))
        merged = []
        for low, high in sorted(blocked):
            if merged and low <= merged[-1][1]:
                merged[-1][1] = max(merged[-1][1], high)
            else:
                merged.append([low, high])
        lows = [low for low, _ in merged]
        count = 0
        for bottom, top in ((box[1], box[3]) for box in region.areas[area]):
            for track in tracks:
                if not bottom <= track < top:
                    continue
                index = bisect.bisect_left(lows, track) - 1
                if index < 0 or merged[index][1] <= track:
                    count += 1
        return count

    def macros_in(self, region):
        left, bottom, right, top = region.box
        return [name for name, part in self.design.components.items()
                if part[0].startswith("fakeram") and left <= part[1] < right and bottom <= part[2] < top]

    def capacity(self, region, settings):
        """Free tracks by area and layer, the share that the global router uses of them, and their sum for buses."""
        free = {}
        usable = {}
        figures = []
        for area, boxes in region.areas.items():
            for layer in settings["layers"]:
                tracks = sum(1 for track in self.design.data["tracks"].get(layer, ()) for box in boxes if box[1] <= track < box[3])
                free[(area, layer)] = self.free_tracks(region, area, layer)
                usable[(area, layer)] = int(free[(area, layer)] * (1 - settings["adjustment"][layer]))
                if tracks:
                    figures.append(f"{area} {layer} {usable[(area, layer)]} of {free[(area, layer)]} free of {tracks}")
        access = settings["pin_access"]["layer"]
        total = sum(count for (area, layer), count in usable.items() if layer != access)
        problems = [] if total else ["no free track"]
        left, _, right, _ = region.box
        if not any(x0 < right and x1 > left for _, x0, _, x1, _ in self.design.data["supply"]):
            problems.append("no supply shapes, so the tracks that they block are not known")
        self.report(f"{region.name}: usable tracks", problems,
                    f"{', '.join(figures)}; {total} for buses, {access} kept for pin access")
        return free, usable, total

    def crossing_nets(self, region):
        """Nets with pins on both sides of a region. A macro pin lies just inside its bank's edge, so one within
        EDGE um of the region counts as inside it."""
        left, _, right, _ = region.box
        found = set()
        for net, record in self.design.data["nets"].items():
            if net in ("clk", "pclk"):
                continue
            west = east = False
            for pin in record["pins"]:
                x = self.design.position(*pin)[0]
                edge = EDGE if pin[0] != "PIN" and self.design.components[pin[0]][0].startswith("fakeram") else 0.0
                west |= x < left - edge
                east |= x > right + edge
            if west and east:
                found.add(net)
        return found

    def planned_crossings(self, plan, regions):
        found = collections.defaultdict(list)
        for bus in plan["bus"]:
            for crossing in bus.get("crossing", []):
                for name in crossing.get("regions", [crossing.get("region")]):
                    if name not in regions:
                        raise Failure(f"{bus['name']}: no region {name}")
                    found[name].append((bus, crossing))
        return found

    def columns(self, plan):
        settings = plan["regions"]
        minimum_bits = plan["survey"]["bits_min"]
        regions = self.regions(settings)
        crossings = self.planned_crossings(plan, regions)
        across = {name: self.crossing_nets(region) for name, region in regions.items()}
        self.trees(plan["bus"], set().union(*across.values()) - set().union(*self.members.values()))
        for name, region in regions.items():
            free, usable, total = self.capacity(region, settings)
            self.plan_capacity(region, crossings[name], usable)
            self.crossers(region, across[name], crossings[name], minimum_bits)
            problems = [f"{len(across[name])} nets across over {total} tracks"] if len(across[name]) > total else []
            self.report(f"{name}: nets across", problems, f"{len(across[name])} against {total} tracks for buses")
            if self.wired:
                self.routed_use(region, settings, free)
            else:
                print(f"NOT JUDGED {name}: routed tracks: no wires")

    def plan_capacity(self, region, crossings, usable):
        """Planned wires against the tracks of the areas and layers that their crossings allow."""
        demand = collections.Counter()
        supply = collections.Counter()
        for area in region.areas:
            allowed = set().union(*[crossing.get(area, []) for _, crossing in crossings])
            supply[area] = sum(usable[(area, layer)] for layer in allowed)
        for _, crossing in crossings:
            demand[tuple(area for area in region.areas if area in crossing)] += crossing["wires"]
        problems = [f"{demand[(area,)]} wires only {area} the macros over {supply[area]} tracks"
                    for area in region.areas if demand[(area,)] > supply[area]]
        if sum(demand.values()) > sum(supply.values()):
            problems.append(f"{sum(demand.values())} planned wires over {sum(supply.values())} tracks")
        split = ", ".join(f"{' or '.join(areas)} {wires}" for areas, wires in sorted(demand.items()))
        self.report(f"{region.name}: planned wires", problems,
                    f"{sum(demand.values())} of {len(crossings)} crossings ({split or 'none'}) against {sum(supply.values())} tracks")

    def crossers(self, region, nets, crossings, minimum_bits):
        """Nets across a region by bus against the planned wires, and the rest by the units at their ends."""
        planned = {(bus["name"], crossing.get("hop")): crossing["wires"] for bus, crossing in crossings}
        owners = collections.defaultdict(set)
        for net in nets:
            owner = [key for key, members in self.members.items() if net in members]
            preferred = [key for key in owner if key in planned or (key[0], None) in planned]
            if owner:
                owners[(preferred or owner)[0]].add(net)
        for (bus, label), members in sorted(owners.items(), key=lambda item: (-len(item[1]), item[0])):
            wires = planned.get((bus, label), planned.get((bus, None), 0))
            problems = []
            if len(members) > wires and (wires or len(members) >= minimum_bits):
                problems.append(f"{len(members)} across, {wires} planned" if wires else f"{len(members)} across, no crossing planned")
            self.report(f"{region.name}: {bus}: {label}", problems, f"nets across {len(members)}, planned {wires}")
        groups = collections.Counter()
        for net in nets - set().union(set(), *owners.values()):
            starts = self.design.cone(self.design.sinks[net][0])[1] if self.design.sinks.get(net) else set()
            ends = self.design.fanout(net)
            groups[(min(map(stem, starts), default="none"), min(map(stem, ends), default="none"))] += 1
        ranked = sorted(groups.items(), key=lambda item: (-item[1], item[0]))
        problems = [f"{count} from {source} to {sink}" for (source, sink), count in ranked if count >= minimum_bits]
        largest = ", ".join(f"{count} from {source} to {sink}" for (source, sink), count in ranked[:3])
        self.report(f"{region.name}: nets of no bus", problems,
                    f"{sum(groups.values())} in {len(groups)} groups" + (f", largest {largest}" if largest else ""))

    def horizontal(self):
        if not hasattr(self, "west_east"):
            self.west_east = [piece for net in self.design.data["nets"] for piece in self.pieces([net]) if piece[2] == piece[4]]
        return self.west_east

    def routed_use(self, region, settings, free):
        """Tracks taken at the middle of a region by area and layer, and the pin-access layer's share in its spine."""
        access = settings["pin_access"]
        used = collections.Counter()
        length = 0.0
        for piece in self.horizontal():
            layer, x0, y0, x1, y1 = piece
            if max(x0, x1) < region.box[0] or min(x0, x1) > region.box[2]:
                continue
            for area, boxes in region.areas.items():
                for box in boxes:
                    if not box[1] <= y0 <= box[3]:
                        continue
                    if min(x0, x1) <= region.middle <= max(x0, x1):
                        used[(area, layer)] += 1
                    if area == "between" and layer == access["layer"]:
                        length += clipped(piece, box)
        width = region.box[2] - region.box[0]
        capacity = free.get(("between", access["layer"]), 0) * width
        share = length / capacity if capacity else 0.0
        problems = []
        if region.kind == "column" and share > access["share"]:
            problems.append(f"{access['layer']} in the spine {share:.1%} used, over the {access['share']:.0%} kept for pin access")
        figure = ", ".join(f"{area} {layer} {count}" for (area, layer), count in sorted(used.items()) if layer in settings["layers"])
        where = "in the spine" if region.kind == "column" else "in the channel, not judged"
        self.report(f"{region.name}: routed tracks at the middle", problems, f"{figure}; {access['layer']} {where} {share:.1%} used")

    def shares(self, plan):
        """Each planned crossing's wire within its region: the share in the allowed areas, and on their layers."""
        regions = self.regions(plan["regions"])
        for bus in plan["bus"]:
            for crossing in bus.get("crossing", []):
                if "route_share_min" not in crossing:
                    continue
                item = f"{bus['name']}: {crossing.get('hop') or 'all hops'} across {crossing['region']}"
                if not self.wired:
                    print(f"NOT JUDGED {item}: no wires")
                    if self.routed:
                        self.failures += 1
                    continue
                region = regions[crossing["region"]]
                nets = self.bus_nets(bus["name"], crossing.get("hop"))
                # Wire that reaches no further into the column than its pins' access is not wire across it
                # (route 80: the stubs on bank 0's own read-enable pins at its east face, 0.5 um of 35).
                pieces = [piece for piece in self.pieces(nets) if piece[2] == piece[4] and not pin_access(piece, region.box)]
                field = (region.box[0], -1e9, region.box[2], 1e9)
                total = sum(clipped(piece, field) for piece in pieces)
                if total < region.box[2] - region.box[0]:
                    self.report(item, [], f"{total:.0f} um west-east, less than one bit across, so no share is judged")
                    continue
                in_route = on_layers = 0.0
                by_layer = collections.Counter()
                for piece in pieces:
                    by_layer[piece[0]] += clipped(piece, field)
                    for area in ("over", "between"):
                        if area not in crossing:
                            continue
                        inside = sum(clipped(piece, box) for box in region.areas.get(area, []))
                        in_route += inside
                        on_layers += inside if piece[0] in crossing[area] else 0.0
                route_share = in_route / total
                layer_share = on_layers / total
                allowed = " or ".join(f"{'/'.join(crossing[area])} {area}" for area in ("over", "between") if area in crossing)
                problems = []
                if route_share < crossing["route_share_min"]:
                    problems.append(f"{route_share:.1%} {' or '.join(area for area in ('over', 'between') if area in crossing)} the macros, under {crossing['route_share_min']:.0%}")
                if layer_share < crossing["layer_share_min"]:
                    problems.append(f"{layer_share:.1%} on {allowed}, under {crossing['layer_share_min']:.0%}")
                layers_text = " ".join(f"{layer} {length / total:.0%}" for layer, length in sorted(by_layer.items()) if length > 0)
                self.report(item, problems, f"{total:.0f} um west-east, {layers_text}, {route_share:.0%} in its areas, {layer_share:.0%} on {allowed}")

    def hop_layers(self, plan):
        """The routed wire of each hop that the plan gives layers, in every direction, on those layers."""
        for bus in plan["bus"]:
            for hop in bus.get("hop", []):
                if "layers" not in hop:
                    continue
                item = f"{bus['name']}: {hop['name']}: layers"
                if not self.wired:
                    print(f"NOT JUDGED {item}: no wires")
                    if self.routed:
                        self.failures += 1
                    continue
                by_layer = collections.Counter()
                for layer, x0, y0, x1, y1 in self.pieces(self.bus_nets(bus["name"], hop["name"])):
                    by_layer[layer] += abs(x1 - x0) + abs(y1 - y0)
                total = sum(by_layer.values())
                if not total:
                    self.report(item, ["no routed wire"])
                    continue
                share = sum(length for layer, length in by_layer.items() if layer in hop["layers"]) / total
                minimum = hop.get("layer_share_min", 1.0)
                allowed = "/".join(hop["layers"])
                problems = [f"{share:.1%} on {allowed}, under {minimum:.0%}"] if share < minimum else []
                layers_text = " ".join(f"{layer} {length / total:.0%}" for layer, length in sorted(by_layer.items()) if length > 0)
                self.report(item, problems, f"{total:.0f} um routed, {layers_text}, {share:.1%} on {allowed}")

    def detours(self, plan):
        for bus in plan["bus"]:
            if "detour_max" not in bus:
                continue
            if not self.wired:
                print(f"NOT JUDGED {bus['name']}: detour: no wires")
                if self.routed:
                    self.failures += 1
                continue
            routed = 0.0
            perimeter = 0.0
            for net in self.bus_nets(bus["name"]):
                pins = [self.design.position(*pin) for pin in self.design.data["nets"][net]["pins"]]
                if len(pins) < 2:
                    continue
                perimeter += hpwl(pins)
                routed += sum(abs(piece[3] - piece[1]) + abs(piece[4] - piece[2]) for piece in self.pieces([net]))
            detour = routed / perimeter if perimeter else 0.0
            problems = [f"routed wire is {detour:.2f} times the half-perimeter of its nets, over {bus['detour_max']}"] if detour > bus["detour_max"] else []
            self.report(f"{bus['name']}: detour", problems, f"{routed:.0f} um routed, {detour:.2f} times the half-perimeter")

    def repeated(self, net):
        """A net with the repeaters below it, as its nets and the pins at its far ends."""
        nets, ends, queue = [], [], [net]
        while queue:
            net = queue.pop()
            if net is None or net in nets:
                continue
            nets.append(net)
            for instance, pin in self.design.sinks.get(net, []):
                if self.design.is_repeater(instance):
                    queue += [self.design.pin_net.get((instance, output)) for output in self.design.master(instance)["outputs"]]
                else:
                    ends.append((instance, pin))
        return nets, ends

    def survey(self, threshold, minimum_bits):
        """Repeated nets over the threshold that no planned bus contains, grouped by the units that hold most of the
        registers behind their driver and most of their loads. An end without a hierarchical name is followed to
        the registers, macros and ports behind or beyond it, and a net that stays unnamed fails the survey."""
        groups = collections.defaultdict(list)
        unnamed = collections.defaultdict(list)
        for net, driver in self.design.driver.items():
            if self.design.is_repeater(driver[0]):
                continue
            nets, ends = self.repeated(net)
            ends = [end for end in ends if end[1] not in SCAN_AND_CLOCK]
            if not ends or driver == ("PIN", "clk") or self.covered.intersection(nets):
                continue
            length = hpwl([self.design.position(*driver)] + [self.design.position(*end) for end in ends])
            if length < threshold:
                continue

            try:
                sources = self.design.behind(driver)
            except Failure as error:
                unnamed["driver"].append(f"{net} ({error})")
                continue
            if not sources:
                unnamed["driver"].append(f"{net} from {driver[0]} ({self.design.components[driver[0]][0]})")
                continue
            try:
                reached = self.design.beyond(ends)
            except Failure as error:
                unnamed["loads"].append(f"{net} ({error})")
                continue
            # A net that reaches only scan and clock pins is named by them.
            loads = [(end, gated) for end, gated in reached if gated or end[1] not in SCAN_AND_CLOCK] or sorted(reached)
            if not loads:
                unnamed["loads"].append(f"{net} to {ends[0][0]} ({self.design.components[ends[0][0]][0]})")
                continue

            source_patterns = collections.Counter(stem(source) for source in sources)
            load_patterns = collections.Counter(stem(end) + ("/CLK" if gated else "") for end, gated in loads)
            key = tuple(self.leading(patterns) for patterns in (source_patterns, load_patterns))
            groups[key].append((length, source_patterns, load_patterns))

        problems = []
        for (source, sink), members in sorted(groups.items(), key=lambda item: (-len(item[1]), item[0])):
            if len(members) < minimum_bits:
                continue
            drivers = [patterns for _, patterns, _ in members]
            loads = [patterns for _, _, patterns in members]
            problems.append(f"{len(members)} nets from {source} ({listing(drivers)}) to {sink} ({listing(loads)}), "
                            f"up to {max(length for length, _, _ in members):.0f} um")
        failing = len(problems)
        for side in ("driver", "loads"):
            if unnamed[side]:
                problems.append(f"{len(unnamed[side])} nets whose {side} cannot be named, such as {unnamed[side][0]}")
        figure = (f"{sum(map(len, groups.values()))} nets named in {len(groups)} groups, {failing} of them with {minimum_bits} or more nets, "
                  f"{sum(map(len, unnamed.values()))} nets not named")
        self.report(f"survey: {minimum_bits} or more nets over {threshold} um between one pair of units outside the planned buses",
                    problems, figure)
        return groups

    def leading(self, patterns):
        """The unit with the most pins among the given patterns."""
        units = collections.Counter()
        for pattern, count in patterns.items():
            units[self.design.unit(pattern.removesuffix("/CLK"))] += count
        return min(units.items(), key=lambda item: (-item[1], item[0]))[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--routed", action="store_true", help="fail unless the layer and route checks run")
    args = parser.parse_args()
    try:
        with open(args.plan, "rb") as text:
            plan = tomllib.load(text)
        masters, vias, layers = read_lefs()
        data = read_def(args.def_file, masters, vias)
        print(f"plan {args.plan}, DEF {args.def_file} (sha256 {data['sha256'][:16]})")
        checker = Checker(Design(data, masters), args.routed, layers)
        if args.routed and not checker.wired:
            print(f"FAIL routed check: {args.def_file} holds no wires")
            checker.failures += 1
        for bus in plan["bus"]:
            checker.bus(bus)
        checker.shares(plan)
        checker.hop_layers(plan)
        checker.detours(plan)
        checker.columns(plan)
        survey = plan["survey"]
        checker.survey(survey["length_min"], survey["bits_min"])
    except (Failure, OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL cannot check: {error!r}")
        return 2
    print("BUS PLAN FAIL" if checker.failures else "BUS PLAN PASS")
    return 1 if checker.failures else 0


if __name__ == "__main__":
    sys.exit(main())
