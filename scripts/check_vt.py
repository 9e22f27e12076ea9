#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser(description="SLVT share of the standard cells of a DEF")
parser.add_argument("def_file")
parser.add_argument("--limit", type=float, default=35.0, help="largest SLVT share in percent")
args = parser.parse_args()

# physical-only cells carry no logic and are left out of the count
physical = re.compile(r"^(TAPCELL|FILLER|DECAP|FILLERxp5)")
component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")

cells = 0
slvt = 0
inside = False
with open(args.def_file) as lines:
    for line in lines:
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            inside = False
            break
        if not inside:
            continue
        found = component.match(line)
        if not found:
            continue
        master = found.group(2)
        if "_ASAP7_75t_" not in master or physical.match(master):
            continue
        cells += 1
        if master.endswith("_SL"):
            slvt += 1

if cells == 0:
    print(f"VT FAIL: no standard cells found in {args.def_file}")
    sys.exit(1)

share = 100.0 * slvt / cells
verdict = "PASS" if share <= args.limit else "FAIL"
print(f"VT {verdict}: {slvt} of {cells} standard cells are SLVT, {share:.1f}% against at most {args.limit:.0f}%")
sys.exit(0 if verdict == "PASS" else 1)
