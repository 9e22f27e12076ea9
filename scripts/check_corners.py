import argparse
import itertools
import re
import sys

CORNERS = ["SS", "TT", "FF"]
FIGURE = re.compile(r"^figure (.+?) (-?\d+(?:\.\d+)?)(?: to (-?\d+(?:\.\d+)?))? ps$")


def read_figures(path):
    figures = {}
    with open(path) as log:
        for line in log:
            if not line.startswith("figure "):
                continue
            match = FIGURE.match(line.strip())
            if not match:
                sys.exit(f"check_corners: unparsed line in {path}: {line.strip()}")
            name, low, high = match.groups()
            if name in figures:
                sys.exit(f"check_corners: {name} twice in {path}")
            figures[name] = (float(low), float(high if high is not None else low))
    return figures


def read_libraries(path):
    corners = set()
    count = 0
    with open(path) as log:
        for line in log:
            match = re.match(r"read \S*asap7sc7p5t_\w+?_(SS|TT|FF)_nldm_\S+", line)
            if match:
                corners.add(match.group(1))
                count += 1
    return corners, count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--checks", nargs=3, required=True, metavar="LOG", help="read-back of each view, SS, TT and FF")
    parser.add_argument("--sessions", nargs=3, metavar="LOG", help="log of the session that wrote each view")
    args = parser.parse_args()
    failures = []

    figures = {corner: read_figures(path) for corner, path in zip(CORNERS, args.checks)}
    names = sorted(set().union(*[set(found) for found in figures.values()]))
    if not names:
        failures.append("no figure in the read-back logs")
    for name in names:
        values = []
        for corner in CORNERS:
            if name not in figures[corner]:
                failures.append(f"{name}: no figure at {corner}")
                values.append(None)
                continue
            values.append(figures[corner][name])
        print(f"{name}: " + ", ".join(f"{corner} {value[0]:.2f}" + (f" to {value[1]:.2f}" if value and value[1] != value[0] else "")
                                      if value else f"{corner} none" for corner, value in zip(CORNERS, values)) + " ps")
        for (first, one), (second, other) in itertools.combinations(zip(CORNERS, values), 2):
            if one is not None and other is not None and one == other:
                failures.append(f"{name}: the same at {first} and {second}")
        if name.startswith("clk-to-output") and None not in values:
            if not values[0][1] > values[1][1] > values[2][1]:
                failures.append(f"{name}: the latest arc does not fall from SS to TT to FF")

    # Each view must come from a session that loaded its own corner's libraries only.
    for corner, path in zip(CORNERS, args.sessions or []):
        loaded, count = read_libraries(path)
        print(f"{path}: {count} cell libraries of {' '.join(sorted(loaded)) or 'no corner'}")
        if loaded != {corner}:
            failures.append(f"the {corner} view was written with the libraries of {' '.join(sorted(loaded)) or 'no corner'}")

    for failure in failures:
        print(f"FAIL {failure}")
    print("CORNERS FAIL" if failures else "CORNERS PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
