#!/usr/bin/env python3
"""Trace the scan chains of a netlist and write the table that the scan-shift testbench expects.

usage: scan_chains.py NETLIST STITCH_RECORD TABLE

The stitch record has a line "CHAIN CLOCK LENGTH" for each chain. The table gets a line
"CHAIN LENGTH INVERTED" for each, with the length that the stitch reported.
"""

import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", re.M)
SCAN_FLOP = re.compile(r"^SDF")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    body = text[text.index(");") + 2:]
    loads = {}
    flops = {}
    for match in INSTANCE.finditer(body):
        master, name, connections = match.groups()
        if master in ("module", "input", "output", "wire", "inout"):
            continue
        pins = dict(PIN.findall(connections))
        name = name.strip()
        if SCAN_FLOP.match(master):
            flops[name] = pins
            kind = "flop"
        elif BUFFER.match(master):
            kind = "buffer"
        elif INVERTER.match(master):
            kind = "inverter"
        else:
            continue
        for pin, net in pins.items():
            if kind == "flop" and pin == "SI" or kind != "flop" and pin == "A":
                loads.setdefault(net, []).append((kind, name, pins))
    for target, source in ASSIGN.findall(body):
        loads.setdefault(source, []).append(("buffer", "assign " + target, {"A": source, "Y": target}))
    return flops, loads


def next_link(net, loads):
    """Follow a net through buffers and inverters to the scan inputs and ports it reaches."""
    reached = []
    inverters = {net: []}
    pending = [net]
    while pending:
        current = pending.pop()
        if current.startswith("scan_out["):
            reached.append(("port", current, inverters[current]))
        for kind, name, pins in loads.get(current, []):
            if kind == "flop":
                reached.append(("flop", name, inverters[current]))
                continue
            output = pins.get("Y")
            if output and output not in inverters:
                inverters[output] = inverters[current] + ([name] if kind == "inverter" else [])
                pending.append(output)
    return reached


def trace(start, flops, loads):
    order = []
    inverters = []
    net = start
    seen = set()
    while True:
        reached = next_link(net, loads)
        if len(reached) != 1:
            names = ", ".join(name for _, name, _ in reached) or "nothing"
            return order, inverters, None, f"net {net} reaches {names}"
        kind, name, inversions = reached[0]
        inverters += inversions
        if kind == "port":
            return order, inverters, name, None
        if name in seen:
            return order, inverters, None, f"loop at {name}"
        seen.add(name)
        order.append(name)
        net = flops[name].get("QN", "")


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__.strip())
    netlist, record_path, table_path = sys.argv[1:]
    flops, loads = read_netlist(netlist)

    record = {}
    with open(record_path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 3:
                sys.exit(f"scan_chains: unparsed line in {record_path}: {line.rstrip()}")
            record[int(fields[0])] = (fields[1], int(fields[2]))
    if not record or sorted(record) != list(range(len(record))):
        sys.exit(f"scan_chains: {record_path} does not list chains 0 to N-1")

    faults = []
    owner = {}
    table = []
    names = {}
    print(f"{'chain':>5}  {'clock':<5}  {'stitched':>8}  {'traced':>6}  {'inverters':>9}  end")
    for chain, (clock, length) in sorted(record.items()):
        order, found, end, problem = trace(f"scan_in[{chain}]", flops, loads)
        inverters = len(found)
        for name in found:
            prefix = re.match(r"[A-Za-z]*", name.lstrip("\\")).group(0) or "numbered"
            names[prefix] = names.get(prefix, 0) + 1
        print(f"{chain:>5}  {clock:<5}  {length:>8}  {len(order):>6}  {inverters:>9}  {end or problem}")
        if problem:
            faults.append(f"chain {chain}: broken after {len(order)} flip-flops, {problem}")
        elif end != f"scan_out[{chain}]":
            faults.append(f"chain {chain}: ends at {end}")
        elif len(order) != length:
            faults.append(f"chain {chain}: {len(order)} flip-flops traced, {length} stitched")
        for name in order:
            if name in owner:
                faults.append(f"chain {chain}: {name} is also on chain {owner[name]}")
            owner.setdefault(name, chain)
        table.append(f"{chain} {length} {(length + inverters) % 2}")

    # The spare flip-flops stay off the chains until a change stitches one in.
    spares = {name for name in flops if name.lstrip("\\").startswith("spare_")}
    for name in sorted(spares & set(owner)):
        faults.append(f"spare flip-flop {name} is on chain {owner[name]}")
    missing = len(flops) - len(spares) - len(set(owner) - spares)
    if missing:
        faults.append(f"{missing} of {len(flops) - len(spares)} scan flip-flops are on no chain")
    print(f"{len(flops) - len(spares)} scan flip-flops, {len(set(owner) - spares)} on chains, "
          f"{sum(length for _, length in record.values())} stitched; {len(spares)} spare flip-flops")
    # inverters by the leading letters of their names, which tell the step that inserted them
    print("inverters by name: " + (", ".join(f"{prefix} {count}" for prefix, count in sorted(names.items())) or "none"))

    with open(table_path, "w") as handle:
        handle.write("\n".join(table) + "\n")
    for fault in faults:
        print("FAULT " + fault)
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
