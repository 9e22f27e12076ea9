#!/usr/bin/env python3
"""Repeated-wire delay and the length limit of each hop of the bus plan, from a routed design's timing."""
import argparse
import collections
import math
import os
import re
import statistics
import sys
import tomllib

import check_bus_plan as plan_check

BUFFER = re.compile(r"^(BUF|INV)")
CHAIN_MIN = 80.0
LAYER_SHARE_MIN = 0.7
WIRE_LAYERS = ("M4", "M6")


def chains(design, checker):
    """Repeater chains over CHAIN_MIN um with most of their wire on M4 or M6, as their first input and far end."""
    def buffer(instance):
        return instance != "PIN" and bool(BUFFER.match(design.components[instance][0]))

    found = []
    for instance in design.components:
        if not buffer(instance):
            continue
        master = design.master(instance)
        start = (instance, sorted(master["inputs"])[0])
        feeder = design.driver.get(design.pin_net.get(start))
        if feeder and buffer(feeder[0]) and len(design.sinks[design.pin_net[start]]) == 1:
            continue
        nets, stages, inversions, current = [], 0, 0, instance
        end = None
        while True:
            net = design.pin_net.get((current, sorted(design.master(current)["outputs"])[0]))
            sinks = design.sinks.get(net, [])
            if net is None or len(sinks) != 1 or not design.data["nets"][net]["wires"]:
                break
            nets.append(net)
            stages += 1
            inversions += design.components[current][0].startswith("INV")
            if buffer(sinks[0][0]):
                current = sinks[0][0]
                continue
            end = sinks[0]
            break
        if end is None:
            continue
        span = plan_check.hpwl([design.position(*start), design.position(*end)])
        if span < CHAIN_MIN:
            continue
        by_layer = collections.Counter()
        for piece in checker.pieces(nets):
            by_layer[piece[0]] += abs(piece[3] - piece[1]) + abs(piece[4] - piece[2])
        layer, length = by_layer.most_common(1)[0]
        if layer in WIRE_LAYERS and length >= LAYER_SHARE_MIN * sum(by_layer.values()):
            found.append((layer, span, stages, inversions % 2, start, end))
    return found


def pin_access(design, checker, regions):
    """M2 wire of each repeater in a spine within 1 um of its cell, as the pin access that the spine must keep."""
    lines = []
    for region in regions.values():
        for spine in region.areas["between"] if region.kind == "column" else []:
            lengths = []
            for instance, part in design.components.items():
                if not BUFFER.match(part[0]):
                    continue
                left, bottom, right, top = design.box(instance)
                if not (spine[0] <= left and right <= spine[2] and spine[1] <= bottom and top <= spine[3]):
                    continue
                near = (left - 1.0, bottom - 0.3, right + 1.0, top + 0.3)
                pins = design.master(instance)["inputs"] | design.master(instance)["outputs"]
                nets = {design.pin_net[(instance, pin)] for pin in pins if (instance, pin) in design.pin_net}
                lengths.append(sum(plan_check.clipped(piece, near) for piece in checker.pieces(nets) if piece[0] == "M2"))
            if lengths:
                lines.append(f"{region.name} spine: {len(lengths)} repeaters, M2 within 1 um median {statistics.median(lengths):.2f}, "
                             f"mean {statistics.mean(lengths):.2f}, upper quartile {quartile(lengths):.2f} um")
            else:
                lines.append(f"{region.name} spine: no repeaters")
    return lines


def pin_name(pin):
    return pin[1] if pin[0] == "PIN" else f"{pin[0]}/{pin[1]}"


def export(args):
    with open(args.plan, "rb") as text:
        plan = tomllib.load(text)
    masters, vias, layers = plan_check.read_lefs()
    data = plan_check.read_def(args.def_file, masters, vias)
    design = plan_check.Design(data, masters)
    checker = plan_check.Checker(design, True, layers)
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "chains.txt"), "w") as out:
        for layer, span, stages, inverted, start, end in chains(design, checker):
            out.write(f"{layer} {span:.2f} {stages} {inverted} {pin_name(start)} {pin_name(end)} {int(end[0] == 'PIN')}\n")
    with open(os.path.join(args.out, "pin_access.rpt"), "w") as out:
        out.write("\n".join(pin_access(design, checker, checker.regions(plan["regions"]))) + "\n")
    with open(os.path.join(args.out, "hops.txt"), "w") as out:
        for bus in plan["bus"]:
            for hop in bus.get("hop", []):
                checker.hop(hop)
                sources, sinks = checker.endpoints[hop["name"]]
                out.write(f"hop {bus['name']}|{hop['name']}\n")
                out.write("from " + " ".join(sorted({source[1] if source[0] == "PIN" else source[0] for source in sources})) + "\n")
                out.write("to " + " ".join(pin_name(sink) for sink in sinks) + "\n")
    print(f"DEF {args.def_file} (sha256 {data['sha256'][:16]}): hops and chains in {args.out}")


def read_chains(path):
    delays = collections.defaultdict(list)
    with open(path) as text:
        for line in text:
            layer, span, stages, delay = line.split()[:4]
            delays[layer].append((float(delay) / float(span), float(span), int(stages)))
    return delays


def read_hops(path):
    hops = {}
    with open(path) as text:
        for line in text:
            name, *values = line.rstrip("\n").split("\t")
            if values[0] == "none":
                hops[name] = None
                continue
            fields = dict(value.split("=", 1) for value in values)
            hops[name] = fields
    return hops


def quartile(values):
    ordered = sorted(values)
    return ordered[math.ceil(0.75 * len(ordered)) - 1]


def limits(args):
    with open(args.plan, "rb") as text:
        plan = tomllib.load(text)
    delays = read_chains(os.path.join(args.dir, "chains.rpt"))
    hops = read_hops(os.path.join(args.dir, "hops.rpt"))
    failures = 0

    # delay per um of each layer
    per_um = {}
    print("layer  chains  spacing um  ps/um median  upper quartile  range")
    for layer in WIRE_LAYERS:
        if not delays[layer]:
            print(f"FAIL {layer}: no chain measured")
            return 1
        values = [value for value, _, _ in delays[layer]]
        spacing = statistics.median(span / stages for _, span, stages in delays[layer])
        per_um[layer] = quartile(values)
        print(f"{layer:5} {len(values):7} {spacing:11.0f} {statistics.median(values):13.2f} {per_um[layer]:15.2f}  {min(values):.2f} to {max(values):.2f}")

    # each hop's limit from its budget
    # Repeater and wire delay beyond the layer's rate over the path's own distance is fan-out or hold
    # buffering, which a shorter wire does not remove, so it is kept with the logic.
    print()
    print("hop | budget | launch | setup | logic | buffering | ps/um | limit um | plan um | worst path")
    for bus in plan["bus"]:
        layers_of = collections.defaultdict(set)
        for crossing in bus.get("crossing", []):
            for area in ("over", "between"):
                layers_of[crossing.get("hop")].update(crossing.get(area, []))
        for hop in bus.get("hop", []):
            name = f"{bus['name']}|{hop['name']}"
            path = hops.get(name)
            if path is None:
                print(f"FAIL {name}: no timed path")
                failures += 1
                continue
            wire_layers = (layers_of[hop["name"]] | layers_of[None]) & set(WIRE_LAYERS) or {"M4"}
            rate = max(per_um[layer] for layer in wire_layers)
            launch = float(path["launch"]) if path["source"] == "register" else 0.0
            setup = float(path["setup"]) if path["sink"] == "register" else 0.0
            logic = float(path["logic"])
            buffering = max(0.0, float(path["repeaters"]) + float(path["wire"]) - rate * float(path["distance"]))
            budget = hop["budget"][path["source"]] if isinstance(hop["budget"], dict) else hop["budget"]
            limit = (budget - launch - setup - logic - buffering) / rate
            derived = 10 * math.floor(limit / 10)
            marker = "" if hop.get("length_max") == derived else "  (plan differs)"
            print(f"{name} | {budget:.0f} | {launch:.1f} | {setup:.1f} | {logic:.1f} | {buffering:.1f} | {rate:.2f} {'/'.join(sorted(wire_layers))}"
                  f" | {derived} | {hop.get('length_max', 0):.0f}{marker} | {path['start']} to {path['end']}, {float(path['distance']):.0f} um, slack {float(path['slack']):.1f}")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    first = commands.add_parser("export", help="write the hops' end pins and the repeater chains for the timer")
    first.add_argument("--def", dest="def_file", required=True)
    first.add_argument("--plan", required=True)
    first.add_argument("--out", required=True)
    second = commands.add_parser("limits", help="derive the delay per um and each hop's length limit")
    second.add_argument("--plan", required=True)
    second.add_argument("--dir", required=True)
    args = parser.parse_args()
    try:
        return export(args) or 0 if args.command == "export" else limits(args)
    except (plan_check.Failure, OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL cannot derive: {error!r}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
