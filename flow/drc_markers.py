"""Summarize a detailed router's marker report.

Usage: python3 flow/drc_markers.py REPORT [SQUARE_X_UM SQUARE_Y_UM]

Counts the markers by layer and kind, split by whether a supply net (VDD or VSS) is one of
their sources, and prints their counts in squares of the die, north at the top. A report with
no marker in it, or a line of a marker that cannot be read, is an error.
"""

import collections
import re
import sys

SUPPLY = re.compile(r"net:(VDD|VSS)\b")
MARKER = re.compile(
    r"violation type: (?P<kind>.*)\n"
    r"\tsrcs: (?P<sources>.*)\n"
    r"\tbbox = \((?P<x>[-\d.]+), (?P<y>[-\d.]+)\) - \([-\d.]+, [-\d.]+\) on Layer (?P<layer>\S+)\n"
)


def main():
    report = sys.argv[1]
    square_x = float(sys.argv[2]) if len(sys.argv) > 2 else 25.0
    square_y = float(sys.argv[3]) if len(sys.argv) > 3 else 20.0
    text = open(report).read()
    markers = list(MARKER.finditer(text))
    headers = text.count("violation type:")
    if headers != len(markers):
        sys.exit(f"drc_markers: read {len(markers)} of {headers} markers in {report}")
    if not markers:
        sys.exit(f"drc_markers: no marker in {report}")

    kinds = collections.Counter()
    squares = collections.Counter()
    supply = 0
    for marker in markers:
        on_supply = bool(SUPPLY.search(marker["sources"]))
        supply += on_supply
        kinds[(marker["layer"], marker["kind"], "supply" if on_supply else "signal")] += 1
        squares[(int(float(marker["x"]) // square_x), int(float(marker["y"]) // square_y))] += 1

    print(f"{len(markers)} markers, {supply} with a supply net ({100.0 * supply / len(markers):.1f}%)")
    for (layer, kind, side), count in kinds.most_common(20):
        print(f"{count:8d}  {layer:4s} {kind:28s} {side}")
    columns = max(x for x, _ in squares) + 1
    rows = max(y for _, y in squares) + 1
    print(f"markers in {square_x:g} x {square_y:g} um squares, north at the top:")
    for y in range(rows - 1, -1, -1):
        print(" ".join(f"{squares[(x, y)]:5d}" for x in range(columns)))


if __name__ == "__main__":
    main()
