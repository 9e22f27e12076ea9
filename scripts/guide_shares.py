#!/usr/bin/env python3
"""Shares of the planned crossings by the global route's guides, before detailed routing."""
import argparse
import collections
import contextlib
import io
import sys
import tomllib

import check_bus_plan as plan_check

HORIZONTAL = ("M2", "M4", "M6")


def read_guides(path, scale):
    """West-east runs of each net's guides, as pieces at the middle of their gcell row."""
    runs = collections.defaultdict(list)
    net = None
    with open(path) as text:
        for line in text:
            words = line.split()
            if len(words) == 1 and words[0] not in ("(", ")"):
                net = plan_check.unescape(words[0])
            elif len(words) == 5 and net is not None:
                x0, y0, x1, y1 = (int(value) / scale for value in words[:4])
                # A box of one gcell is a via or a pin, and a run is longer than it is tall.
                if words[4] in HORIZONTAL and x1 - x0 > 1.5 * (y1 - y0):
                    runs[net].append((words[4], x0, (y0 + y1) / 2, x1, (y0 + y1) / 2))
    if not runs:
        raise plan_check.Failure(f"{path}: no west-east guides")
    return runs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the globally routed design")
    parser.add_argument("--guides", required=True)
    parser.add_argument("--plan", required=True)
    args = parser.parse_args()
    try:
        with open(args.plan, "rb") as text:
            plan = tomllib.load(text)
        masters, vias, layers = plan_check.read_lefs()
        data = plan_check.read_def(args.def_file, masters, vias)
        runs = read_guides(args.guides, data["scale"])
        data["wired"] = len(runs)
        checker = plan_check.Checker(plan_check.Design(data, masters), True, layers)
        checker.pieces = lambda nets: [piece for net in nets for piece in runs.get(net, [])]
        with contextlib.redirect_stdout(io.StringIO()):
            for bus in plan["bus"]:
                checker.bus(bus)
        checker.failures = 0
        print(f"plan {args.plan}, DEF {args.def_file} (sha256 {data['sha256'][:16]}), guides {args.guides}")
        checker.shares(plan)
    except (plan_check.Failure, OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL cannot estimate: {error!r}")
        return 2
    print(f"{checker.failures} crossings under their shares by the guides")
    return 1 if checker.failures else 0


if __name__ == "__main__":
    sys.exit(main())
