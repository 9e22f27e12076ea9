#!/usr/bin/env python3
"""Write a copy of a netlist with broken scan chains, for the scan-shift check to fail on."""

import argparse
import re
import sys

from scan_chains import read_netlist, trace


def flop_at(place, flops, loads):
    chain, position = (int(field) for field in place.split(":"))
    order, _, end, problem = trace(f"scan_in[{chain}]", flops, loads)
    if problem or position >= len(order):
        sys.exit(f"break_chain: chain {chain} has no flip-flop {position}")
    return order[position]


def set_scan_input(text, name, net):
    start = re.search(r"^\s*\w+\s+" + re.escape(name) + r"\s*\(", text, re.M)
    if not start:
        sys.exit(f"break_chain: {name} not found")
    end = text.index(");", start.end())
    block, count = re.subn(r"\.SI\([^()]*\)", f".SI({net})", text[start.end():end])
    if count != 1:
        sys.exit(f"break_chain: {name} has {count} scan inputs")
    return text[:start.end()] + block + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__, epilog="Positions count from 0 at scan_in.")
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--swap", nargs=2, action="append", default=[], metavar="CHAIN:POSITION",
                        help="exchange the scan inputs of two flip-flops, which crosses their chains")
    parser.add_argument("--skip", action="append", default=[], metavar="CHAIN:POSITION",
                        help="feed the next flip-flop from the scan input of this one, which shortens the chain by one")
    parser.add_argument("--cut", action="append", default=[], metavar="CHAIN:POSITION",
                        help="leave the scan input of the flip-flop open")
    args = parser.parse_args()

    flops, loads = read_netlist(args.netlist)
    with open(args.netlist) as handle:
        text = handle.read()

    changes = []
    for first, second in args.swap:
        names = [flop_at(place, flops, loads) for place in (first, second)]
        nets = [flops[name]["SI"] for name in names]
        changes += [(names[0], nets[1]), (names[1], nets[0])]
        print(f"swapped the scan inputs of {first} ({names[0]}) and {second} ({names[1]})")
    for place in args.skip:
        chain, position = place.split(":")
        name = flop_at(place, flops, loads)
        following = flop_at(f"{chain}:{int(position) + 1}", flops, loads)
        changes.append((following, flops[name]["SI"]))
        print(f"fed the scan input of {chain}:{int(position) + 1} ({following}) from that of {place} ({name})")
    for place in args.cut:
        name = flop_at(place, flops, loads)
        changes.append((name, ""))
        print(f"cut the scan input of {place} ({name})")
    for name, net in changes:
        text = set_scan_input(text, name, net)

    with open(args.out, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
