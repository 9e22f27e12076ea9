#!/usr/bin/env python3
"""Write wrapper modules that map the LVT and SLVT cells of a netlist onto RVT models.

usage: cell_map.py NETLIST MODEL.v... > cell_map.v
"""

import re
import sys

CELL = re.compile(r"\b(\w+)_ASAP7_75t_(L|SL)\b")
MODULE = re.compile(r"^\s*module\s+(\w+)_ASAP7_75t_R\s*(?:\(([^)]*)\))?\s*;", re.M)
DIRECTION = re.compile(r"^\s*(input|output|inout)\s+([^;]+);", re.M)


def read_models(paths):
    models = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in MODULE.finditer(text):
            end = text.index("endmodule", match.end())
            body = text[match.end():end]
            ports = [name.strip() for name in (match.group(2) or "").split(",") if name.strip()]
            directions = {}
            for declaration in DIRECTION.finditer(body):
                for name in declaration.group(2).split(","):
                    directions[name.strip()] = declaration.group(1)
            models[match.group(1)] = [(name, directions[name]) for name in ports]
    return models


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__.strip())
    with open(sys.argv[1]) as handle:
        used = sorted(set(CELL.findall(handle.read())))
    models = read_models(sys.argv[2:])

    missing = sorted({base for base, _ in used if base not in models})
    if missing:
        sys.exit("cell_map: no RVT model for " + ", ".join(missing))

    for base, threshold in used:
        ports = models[base]
        names = ", ".join(name for name, _ in ports)
        print(f"module {base}_ASAP7_75t_{threshold} ({names});")
        for name, direction in ports:
            print(f"  {direction} {name};")
        connections = ", ".join(f".{name}({name})" for name, _ in ports)
        print(f"  {base}_ASAP7_75t_R model ({connections});")
        print("endmodule")
        print()


if __name__ == "__main__":
    main()
