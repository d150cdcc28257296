#!/usr/bin/env python3
"""Scan chain expectations from a gate netlist and the flow's chain report."""

import argparse
import re
import sys
from collections import defaultdict

CHAIN_COUNT = 8
CHAIN_CLOCKS = ["clk_core"] * 7 + ["clk_reg"]
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN", "rd_out"}
SCAN_FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_")
INVERTER = re.compile(r"^INV\w*_ASAP7_75t_")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|[^=]+?)\s*=\s*(\\\S+\s|[^;]+?)\s*;", re.M)
REPORT_LINE = re.compile(r"^chain (\d+): (\d+) flip-flops, (\w+), first (\S+), last (\S+)")


def fail(message):
    print(f"scan_chains: FAIL {message}")
    sys.exit(1)


def normal(net):
    net = net.strip()
    return net[1:] if net.startswith("\\") else net


def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read the netlist: {error}")
    match = re.search(r"\bmodule\s+aiu\b(.*?)\bendmodule", text, re.S)
    if not match:
        fail(f"{path} has no module aiu")
    body = match.group(1)

    cells = {}
    loads = defaultdict(list)
    drivers = {}
    for cell_type, name, pins in INSTANCE.findall(body):
        if cell_type in ("module", "input", "output", "wire", "assign"):
            continue
        connections = {pin: normal(net) for pin, net in CONNECTION.findall(pins)}
        name = normal(name)
        cells[name] = (cell_type, connections)
        for pin, net in connections.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))

    # treat each assign as a buffer
    for target, source in ASSIGN.findall(body):
        name = f"assign {normal(target)}"
        cells[name] = ("ASSIGN", {"A": normal(source), "Y": normal(target)})
        loads[normal(source)].append((name, "A"))
        drivers[normal(target)] = (name, "Y")
    return cells, loads, drivers


def next_stage(net, cells, loads):
    """Follow a net through buffers and inverters to scan inputs and the scan outputs."""
    found = []
    pending = [(net, 0)]
    visited = set()
    while pending:
        net, inversions = pending.pop()
        if net in visited:
            continue
        visited.add(net)
        match = re.fullmatch(r"scan_out\[(\d+)\]", net)
        if match:
            found.append(("port", int(match.group(1)), inversions))
        for name, pin in loads.get(net, []):
            cell_type, connections = cells[name]
            if SCAN_FLOP.match(cell_type) and pin == "SI":
                found.append(("flop", name, inversions))
            elif cell_type == "ASSIGN" or BUFFER.match(cell_type):
                pending.append((connections["Y"], inversions))
            elif INVERTER.match(cell_type):
                pending.append((connections["Y"], inversions + 1))
    return found


def clock_port(name, cells, drivers):
    """Trace a flip-flop's clock back to a port through buffers, inverters and clock gates."""
    net = cells[name][1].get("CLK")
    for _ in range(64):
        if net is None or net not in drivers:
            return net
        driver, _pin = drivers[net]
        cell_type, connections = cells[driver]
        if CLOCK_GATE.match(cell_type):
            net = connections.get("CLK")
        elif cell_type == "ASSIGN" or BUFFER.match(cell_type) or INVERTER.match(cell_type):
            net = connections.get("A")
        else:
            return None
    return None


def trace(chain, cells, loads, drivers):
    """Walk one chain from scan_in[chain]; return its flip-flops, inversions and end."""
    flops = []
    inversions = 0
    net = f"scan_in[{chain}]"
    seen = set()
    while True:
        stages = next_stage(net, cells, loads)
        if len(stages) != 1:
            where = flops[-1] if flops else f"scan_in[{chain}]"
            reason = "ends nowhere" if not stages else f"forks into {len(stages)} scan inputs or ports"
            return flops, inversions, f"broken after {where}: {reason}"
        kind, target, count = stages[0]
        inversions += count
        if kind == "port":
            if target != chain:
                return flops, inversions, f"reaches scan_out[{target}]"
            return flops, inversions, None
        if target in seen:
            return flops, inversions, f"loops back to {target}"
        seen.add(target)
        flops.append(target)
        inversions += 1
        net = cells[target][1].get("QN")
        if net is None:
            return flops, inversions, f"{target} has no QN connection"


def read_report(path):
    chains = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read the chain report: {error}")
    for line in lines:
        match = REPORT_LINE.match(line)
        if match:
            chains[int(match.group(1))] = {
                "length": int(match.group(2)),
                "clock": match.group(3),
                "first": match.group(4).replace("\\", ""),
                "last": match.group(5).replace("\\", ""),
            }
    if sorted(chains) != list(range(CHAIN_COUNT)):
        fail(f"{path} reports chains {sorted(chains)}, not 0 to {CHAIN_COUNT - 1}")
    return chains


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", required=True, help="flow log with the 'chain N:' lines")
    parser.add_argument("--plusargs", required=True, help="file for the simulation's expectations")
    args = parser.parse_args()

    # read both sources
    print(f"scan_chains: reading {args.netlist}")
    cells, loads, drivers = read_netlist(args.netlist)
    scan_flops = [name for name, (cell_type, _) in cells.items() if SCAN_FLOP.match(cell_type)]
    print(f"scan_chains: {len(cells)} instances, {len(scan_flops)} scan flip-flops")
    if not scan_flops:
        fail("the netlist has no scan flip-flops")
    report = read_report(args.report)

    # trace every chain and compare it with the report
    plusargs = []
    problems = 0
    on_chains = 0
    print("chain  report  traced  inverters  polarity     clock     structure")
    for chain in range(CHAIN_COUNT):
        flops, inversions, broken = trace(chain, cells, loads, drivers)
        on_chains += len(flops)
        expected = report[chain]
        length = expected["length"]
        # Take the inverters between the stages from the trace, and the stage count from the report,
        # so that a relinked chain keeps its intended length.
        extra = inversions - len(flops)
        invert = (length + extra) % 2
        clocks = {clock_port(name, cells, drivers) for name in flops}
        notes = []
        if broken:
            notes.append(broken)
        if len(flops) != length:
            notes.append(f"{len(flops)} stages, report says {length}")
        if flops and (flops[0] != expected["first"] or flops[-1] != expected["last"]):
            notes.append("ends differ from the report")
        if clocks != {CHAIN_CLOCKS[chain]}:
            notes.append(f"clocked by {', '.join(sorted(str(clock) for clock in clocks))}")
        if expected["clock"] != CHAIN_CLOCKS[chain]:
            notes.append(f"report puts it on {expected['clock']}")
        problems += bool(notes)
        structure = "; ".join(notes) if notes else "matches the report"
        print(f"{chain:5d}  {length:6d}  {len(flops):6d}  {extra:9d}  "
              f"{'inverting' if invert else 'true':11s}  {CHAIN_CLOCKS[chain]:8s}  {structure}")
        plusargs += [f"+length{chain}={length}", f"+invert{chain}={invert}"]

    print(f"scan_chains: {on_chains} of {len(scan_flops)} scan flip-flops traced on the chains, "
          f"{problems} chains differ from the report")
    with open(args.plusargs, "w") as output:
        output.write(" ".join(plusargs) + "\n")
    print(f"scan_chains: expectations written to {args.plusargs}")


if __name__ == "__main__":
    main()
