#!/usr/bin/env python3
"""Swap the scan inputs of two flip-flops two stages apart on chain 4."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "sim"))
import scan_chains  # noqa: E402

CHAIN = 4
POSITION = 1000


def statement(text, name):
    """Find the instance statement of one cell by its name."""
    written = "\\" + name + " " if not re.fullmatch(r"[A-Za-z_][\w$]*", name) else name
    match = re.search(r"^\s*\w+\s+" + re.escape(written) + r"\s*\(.*?\)\s*;", text, re.S | re.M)
    if not match:
        sys.exit(f"swap_scan_links: {name} not found")
    return match


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--input", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # find the two flip-flops
    cells, loads, drivers = scan_chains.read_netlist(args.input)
    flops, _inversions, broken = scan_chains.trace(CHAIN, cells, loads, drivers)
    if broken or len(flops) < POSITION + 3:
        sys.exit(f"swap_scan_links: chain {CHAIN} cannot be traced ({broken})")
    first = flops[POSITION]
    second = flops[POSITION + 2]

    # exchange their SI connections
    # The chain then runs from stage 999 straight to stage 1002, and stages 1000 and 1001 form a
    # loop of their own, so chain 4 is two stages short and keeps its polarity.
    text = Path(args.input).read_text()
    edits = []
    for name, other in ((first, second), (second, first)):
        found = statement(text, name)
        new_net = cells[other][1]["SI"]
        written = new_net if re.fullmatch(r"[A-Za-z_][\w$]*(\[\d+\])?", new_net) else "\\" + new_net + " "
        replaced, count = re.subn(r"\.SI\s*\((\\\S+\s|[^()]*?)\s*\)", lambda _: f".SI({written})", found.group(0))
        if count != 1:
            sys.exit(f"swap_scan_links: {name} has {count} SI connections")
        edits.append((found.start(), found.end(), replaced))
    for begin, end, replaced in sorted(edits, reverse=True):
        text = text[:begin] + replaced + text[end:]
    Path(args.output).write_text(text)
    print(f"swap_scan_links: chain {CHAIN}: SI of {first} and {second} exchanged in {args.output}")


if __name__ == "__main__":
    main()
