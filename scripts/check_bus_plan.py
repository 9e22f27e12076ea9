#!/usr/bin/env python3
"""Hold a placed or routed DEF to the bus plan in scripts/bus_plan.toml."""
import argparse
import collections
import glob
import os
import re
import statistics
import sys
import tomllib

PLATFORM = "/opt/orfs/flow/platforms/asap7"
SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC|ICG|fakeram)")
REPEATER = re.compile(r"^(BUF|INV|HB)")
SUPPLY_PINS = {"VDD", "VSS"}
CONE_LIMIT = 20000


class Failure(Exception):
    pass


def read_lefs():
    masters = {}
    vias = {}
    files = sorted(glob.glob(os.path.join(PLATFORM, "lef", "*.lef")))
    if not files:
        raise Failure(f"no LEF files in {PLATFORM}/lef")
    for path in files:
        macro = pin = via = None
        direction = "INPUT"
        with open(path) as text:
            for line in text:
                words = line.split()
                if not words:
                    continue
                key = words[0]
                if key == "MACRO":
                    macro = {"size": (0.0, 0.0), "outputs": set(), "inputs": set(), "points": {}}
                    masters[words[1]] = macro
                elif key == "VIA" and macro is None:
                    via = words[1]
                    vias[via] = set()
                elif key == "LAYER" and via and macro is None and re.match(r"M\d+$", words[1]):
                    vias[via].add(words[1])
                elif key == "END" and len(words) > 1 and words[1] == via:
                    via = None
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
                elif key == "END" and len(words) > 1 and pin and words[1] == pin:
                    if pin not in SUPPLY_PINS:
                        (macro["outputs"] if direction == "OUTPUT" else macro["inputs"]).add(pin)
                    pin = None
                elif key == "END" and len(words) > 1 and words[1] in masters and masters[words[1]] is macro:
                    macro = None
    return masters, vias


def unescape(name):
    return name.replace("\\", "")


def read_def(path, masters, vias):
    with open(path) as text:
        content = text.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", content)
    if not units:
        raise Failure(f"{path}: no UNITS")
    scale = float(units.group(1))

    def section(name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", content, re.S | re.M)
        if not match:
            raise Failure(f"{path}: no {name} section")
        return match.group(1)

    vias = dict(vias)
    if re.search(r"^VIAS \d+ ;", content, re.M):
        for record in section("VIAS").split(";"):
            name = re.search(r"-\s+(\S+)", record)
            if name:
                vias[name.group(1)] = set(re.findall(r"\b(M\d+)\b", record))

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
    text = section("NETS")
    for match in re.finditer(r"^\s*-\s+(\S+)(.*?);\s*$", text, re.S | re.M):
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
    supply_vias = []
    special = section("SPECIALNETS") if re.search(r"^SPECIALNETS \d+ ;", content, re.M) else ""
    for x, y, via in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", special):
        if via in vias:
            supply_vias.append((int(x) / scale, int(y) / scale, vias[via]))
    return {"scale": scale, "components": components, "ports": ports, "nets": nets, "wired": wired, "vias": vias,
            "supply_vias": supply_vias}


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
            other = sorted(vias[token] - {layer})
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

    def master(self, instance):
        name = self.components[instance][0]
        if name not in self.masters:
            raise Failure(f"no LEF for {name} of {instance}")
        return self.masters[name]

    def is_sequential(self, instance):
        return instance == "PIN" or bool(SEQUENTIAL.match(self.components[instance][0]))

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


def matcher(pattern):
    expression = re.compile(pattern)
    return lambda instance, pin: expression.fullmatch(f"{instance}/{pin}")


def hpwl(points):
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    return max(xs) - min(xs) + max(ys) - min(ys)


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


def inside(piece, boxes):
    """Length of a piece within the union of boxes."""
    _, x0, y0, x1, y1 = piece
    spans = []
    for left, bottom, right, top in boxes:
        if x0 == x1 and left <= x0 <= right:
            spans.append((max(min(y0, y1), bottom), min(max(y0, y1), top)))
        elif y0 == y1 and bottom <= y0 <= top:
            spans.append((max(min(x0, x1), left), min(max(x0, x1), right)))
    length = 0.0
    reach = None
    for low, high in sorted(span for span in spans if span[1] > span[0]):
        if reach is None or low > reach:
            length += high - low
            reach = high
        elif high > reach:
            length += high - reach
            reach = high
    return length


class Checker:
    def __init__(self, design, routed):
        self.design = design
        self.routed = routed
        self.failures = 0
        self.covered = set()
        self.cache = {}
        self.wired = design.data["wired"] > 0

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

    def areas(self, route):
        """Boxes over the named macros, and the bounding boxes of named macro groups with those macros cut out."""
        over = [box for pattern in route.get("over", []) for box in self.macros(pattern)]
        between = []
        cut = []
        for group in route.get("between", []):
            boxes = [box for pattern in group for box in self.macros(pattern)]
            between.append((min(box[0] for box in boxes), min(box[1] for box in boxes),
                            max(box[2] for box in boxes), max(box[3] for box in boxes)))
            cut += [box for box in boxes if box not in over and box not in cut]
        if not over and not between:
            raise Failure("a route names no macros")
        everything = over + between
        field = (min(box[0] for box in everything), -1e9, max(box[2] for box in everything), 1e9)
        return over, between, cut, field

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
            points = [self.design.position(*sink) for sink in sinks]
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
            points += [self.design.position(*source) for source in found]
            lengths.append(hpwl(points))
        self.covered |= bus_nets
        # A control line is counted at its source and spans every pin that it reaches.
        if hop.get("count") == "sources":
            bits = reached
            lengths = [hpwl([self.design.position(*source)] + [self.design.position(*sink) for sink in sinks])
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
        all_nets = set()
        for number, hop in enumerate(bus["hop"]):
            bits, lengths, nets, unsourced = self.hop(hop)
            label = hop.get("name", f"hop {number + 1}")
            widths.append(len(bits))
            all_nets |= nets
            if len(bits) != hop["width"]:
                problems.append(f"{label}: width {len(bits)}, not {hop['width']}")
            if unsourced:
                problems.append(f"{label}: {len(unsourced)} of {len(bits)} bits not driven from {hop['from']} without a register between, such as {unsourced[0]}")
            if lengths:
                longest = max(lengths)
                hop_lengths.append((label, statistics.median(lengths), longest))
                if longest > hop["length_max"]:
                    problems.append(f"{label}: longest bit {longest:.0f} um over {hop['length_max']} um")
        lengths_text = ", ".join(f"{label} {median:.0f} (longest {longest:.0f})" for label, median, longest in hop_lengths)
        self.report(f"{name}: width, stations and length", problems,
                    f"{' + '.join(map(str, widths))} bits over {len(bus['hop'])} hops, half-perimeter {lengths_text} um")

        route = bus.get("route")
        if not route:
            return
        if not self.wired:
            print(f"NOT JUDGED {name}: layers and route: no wires")
            if self.routed:
                self.failures += 1
            return
        over, between, cut, field = self.areas(route)
        pieces = self.pieces(all_nets)
        total = sum(clipped(piece, field) for piece in pieces)
        problems = []
        if total <= 0:
            problems.append(f"no wire of the bus crosses x {field[0]:.1f} to {field[2]:.1f} um")
            self.report(f"{name}: layers and route", problems)
            return
        across = set(route["layers"])
        along = set(route.get("vertical_layers", []))
        horizontal = [piece for piece in pieces if piece[2] == piece[4]]
        judged = sum(clipped(piece, field) for piece in (pieces if along else horizontal))
        on_layers = sum(clipped(piece, field) for piece in pieces
                        if (piece[2] == piece[4] and piece[0] in across) or (piece[1] == piece[3] and piece[0] in along))
        by_layer = collections.Counter()
        for piece in pieces:
            by_layer[piece[0]] += clipped(piece, field)
        in_over = sum(inside(piece, over) for piece in pieces)
        in_route = sum(inside(piece, over + between) - inside(piece, cut) for piece in pieces)
        layer_share = on_layers / judged if judged else 0.0
        route_share = in_route / total
        planned = "/".join(sorted(across)) + (" west-east and " + "/".join(sorted(along)) + " north-south" if along else " west-east")
        if layer_share < route["layer_share_min"]:
            problems.append(f"{layer_share:.1%} on {planned}, under {route['layer_share_min']:.0%}")
        if route_share < route["route_share_min"]:
            problems.append(f"{route_share:.1%} over or between the named macros, under {route['route_share_min']:.0%}")
        detour = self.detour(all_nets)
        if detour > route["detour_max"]:
            problems.append(f"routed wire is {detour:.2f} times the half-perimeter of its nets, over {route['detour_max']}")
        layers_text = " ".join(f"{layer} {length / total:.0%}" for layer, length in sorted(by_layer.items()) if length > 0)
        routed_per_bit = sum(abs(piece[3] - piece[1]) + abs(piece[4] - piece[2]) for piece in pieces) / max(1, sum(widths))
        self.report(f"{name}: layers and route", problems,
                    f"{total:.0f} um of wire in x {field[0]:.1f} to {field[2]:.1f}, {layers_text}, "
                    f"{layer_share:.0%} on {planned}, {in_over / total:.0%} over and {(in_route - in_over) / total:.0%} between the named macros, "
                    f"{routed_per_bit:.0f} um routed per bit, {detour:.2f} times the half-perimeter")

    def detour(self, nets):
        routed = 0.0
        perimeter = 0.0
        for net in nets:
            pins = [self.design.position(*pin) for pin in self.design.data["nets"][net]["pins"]]
            if len(pins) < 2:
                continue
            perimeter += hpwl(pins)
            routed += sum(abs(piece[3] - piece[1]) + abs(piece[4] - piece[2]) for piece in self.pieces([net]))
        return routed / perimeter if perimeter else 0.0

    def columns(self, settings):
        """West-east wires needed across each carry column against the tracks of its only west-east layer."""
        boxes = self.macros(settings["macros"])
        problems = []
        if not self.design.data["supply_vias"]:
            problems.append("no supply vias in the DEF, so the tracks under them are not known")
        figures = []
        layer_pieces = []
        if self.wired:
            layer_pieces = [piece for piece in self.pieces(self.design.data["nets"])
                            if piece[0] == settings["layer"] and piece[2] == piece[4]]
        for left in sorted({box[0] for box in boxes}):
            column = [box for box in boxes if box[0] == left]
            right = column[0][2]
            bottom = min(box[1] for box in column)
            top = max(box[3] for box in column)
            # A supply via stack that lands on the layer blocks the tracks of its pad across the column.
            stacks = {y for x, y, layers in self.design.data["supply_vias"]
                      if settings["layer"] in layers and left <= x <= right and bottom <= y <= top}
            tracks = int((top - bottom) / settings["pitch"])
            blocked = len(stacks) * settings["tracks_per_stack"]
            supply = int((tracks - blocked) * (1 - settings["derating"]))
            crossing = 0
            for net, record in self.design.data["nets"].items():
                if net in ("clk", "pclk"):
                    continue
                xs = [self.design.position(*pin)[0] for pin in record["pins"]]
                if xs and min(xs) < left and max(xs) > right:
                    crossing += 1
            figure = (f"x {left:.1f}: {crossing} nets cross, {supply} usable of {tracks} {settings['layer']} tracks "
                      f"with {blocked} under {len(stacks)} rows of supply vias")
            if self.wired:
                used = 0.0
                for piece in layer_pieces:
                    used += clipped(piece, (left, bottom, right, top))
                figure += f", {used / (right - left):.0f} tracks used"
            figures.append(figure)
            if crossing > supply:
                problems.append(f"column at x {left:.1f} um: {crossing} crossing nets over {supply} tracks")
        self.report(f"{settings['layer']} tracks over the carry columns", problems, "; ".join(figures))

    def repeated(self, net):
        """A net with the repeaters below it, as its nets and the pins at its far ends."""
        nets, ends, queue = [], [], [net]
        while queue:
            net = queue.pop()
            if net is None or net in nets:
                continue
            nets.append(net)
            for instance, pin in self.design.sinks.get(net, []):
                if instance != "PIN" and REPEATER.match(self.design.components[instance][0]):
                    queue += [self.design.pin_net.get((instance, output)) for output in self.design.master(instance)["outputs"]]
                else:
                    ends.append((instance, pin))
        return nets, ends

    def survey(self, threshold, minimum_bits):
        """Repeated nets over the threshold that no planned bus contains, grouped by their end registers."""
        def stem(end):
            if end[0] == "PIN":
                return re.sub(r"\[\d+\]", "[]", end[1])
            if "." not in end[0]:
                return "logic"
            return re.sub(r"\[\d+\]", "[]", end[0]).split("$")[0]

        groups = collections.defaultdict(list)
        for net, driver in self.design.driver.items():
            if driver[0] != "PIN" and REPEATER.match(self.design.components[driver[0]][0]):
                continue
            nets, ends = self.repeated(net)
            ends = [end for end in ends if end[1] not in ("SI", "SE", "CLK")]
            if not ends or driver == ("PIN", "clk") or self.covered.intersection(nets):
                continue
            length = hpwl([self.design.position(*driver)] + [self.design.position(*end) for end in ends])
            if length < threshold:
                continue
            groups[(stem(driver), min(stem(end) for end in ends))].append(length)
        problems = [f"{len(lengths)} nets from {source} to {sink}, up to {max(lengths):.0f} um"
                    for (source, sink), lengths in sorted(groups.items(), key=lambda item: -len(item[1]))
                    if len(lengths) >= minimum_bits]
        self.report(f"survey: {minimum_bits} or more nets over {threshold} um between one pair of units outside the planned buses",
                    problems, f"{len(problems)} groups")
        return groups


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--routed", action="store_true", help="fail unless the layer and route checks run")
    args = parser.parse_args()
    try:
        with open(args.plan, "rb") as text:
            plan = tomllib.load(text)
        masters, vias = read_lefs()
        design = Design(read_def(args.def_file, masters, vias), masters)
        checker = Checker(design, args.routed)
        if args.routed and not checker.wired:
            print(f"FAIL routed check: {args.def_file} holds no wires")
            checker.failures += 1
        for bus in plan["bus"]:
            checker.bus(bus)
        checker.columns(plan["columns"])
        survey = plan["survey"]
        checker.survey(survey["length_min"], survey["bits_min"])
    except (Failure, OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL cannot check: {error!r}")
        return 2
    print("BUS PLAN FAIL" if checker.failures else "BUS PLAN PASS")
    return 1 if checker.failures else 0


if __name__ == "__main__":
    sys.exit(main())
