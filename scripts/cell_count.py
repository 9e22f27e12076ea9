#!/usr/bin/env python3
"""Count the cells of a flat netlist by unit.

Registers and macros keep their hierarchy in their names. A logic cell counts to the unit of the first
register or macro found downstream of it, so a unit holds the logic of its own input cones."""
import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
OUTPUTS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "IQ", "H", "L", "rd_out"}
STATE = re.compile(r"^(DFF|SDF|ASYNC|ICG|DHL|DLL|fakeram)")


def unit_of(name, depth):
    parts = [re.sub(r"\[\d+\]$", "", part) for part in name.lstrip("\\").split(".")[:-1]]
    return ".".join(parts[:depth]) if parts else "(top)"


def nets_of(text):
    text = text.strip()
    if text.startswith("{"):
        return [net.strip() for net in text.strip("{}").split(",") if net.strip()]
    return [text] if text else []


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--depth", type=int, default=2, help="hierarchy levels that name a unit")
    args = parser.parse_args()

    with open(args.netlist) as netlist:
        text = netlist.read()
    cells = {}
    driver = {}
    for master, name, pins in INSTANCE.findall(text):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        inputs = []
        for pin, connection in PIN.findall(pins):
            for net in nets_of(connection):
                if pin in OUTPUTS:
                    driver[net] = name
                else:
                    inputs.append(net)
        cells[name] = (master, inputs)
    if not cells:
        sys.exit(f"{args.netlist}: no cells found")

    unit = {}
    queue = collections.deque()
    for name, (master, inputs) in cells.items():
        if STATE.match(master):
            unit[name] = unit_of(name, args.depth)
            queue.append(name)
    while queue:
        name = queue.popleft()
        for net in cells[name][1]:
            source = driver.get(net)
            if source and source not in unit:
                unit[source] = unit[name]
                queue.append(source)

    counts = collections.Counter()
    flops = collections.Counter()
    macros = collections.Counter()
    for name, (master, _) in cells.items():
        owner = unit.get(name, "(ports)")
        if master.startswith("fakeram"):
            macros[owner] += 1
            continue
        counts[owner] += 1
        if re.match(r"(DFF|SDF|ASYNC)", master):
            flops[owner] += 1

    width = max(len(owner) for owner in counts)
    print(f"{'unit':<{width}}  {'cells':>7}  {'flops':>7}  {'macros':>6}")
    for owner in sorted(counts):
        print(f"{owner:<{width}}  {counts[owner]:>7}  {flops[owner]:>7}  {macros[owner]:>6}")
    print(f"{'total':<{width}}  {sum(counts.values()):>7}  {sum(flops.values()):>7}  {sum(macros.values()):>6}")


if __name__ == "__main__":
    main()
