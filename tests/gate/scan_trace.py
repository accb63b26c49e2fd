#!/usr/bin/env python3
"""Scan chains of a netlist, traced from scan_in to scan_out."""

import argparse
import collections
import pathlib
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")
SCAN_FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")


def net_name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


def read_netlist(path):
    loads = collections.defaultdict(list)
    cells = {}
    text = pathlib.Path(path).read_text()
    body = text[text.index(");") + 2:]
    for match in INSTANCE.finditer(body):
        master, name, pins = match.group(1), net_name(match.group(2)), match.group(3)
        if master in ("input", "output", "wire", "inout", "assign", "module"):
            continue
        connections = {pin: net_name(net) for pin, net in PIN.findall(pins)}
        cells[name] = (master, connections)
        for pin, net in connections.items():
            loads[net].append((name, pin))
    if re.search(r"^\s*assign\s", body, re.M):
        sys.exit("scan_trace: the netlist has assign statements, which the trace does not follow")
    return cells, loads


def next_stages(net, cells, loads, seen):
    """Scan inputs and scan outputs reached from net through buffers and inverters."""
    found = []
    if net.startswith("scan_out["):
        found.append(("port", net, 0, 0))
    for name, pin in loads.get(net, []):
        master, connections = cells[name]
        if SCAN_FLOP.match(master) and pin == "SI":
            found.append(("flop", name, 0, 0))
        elif (BUFFER.match(master) or INVERTER.match(master)) and pin == "A":
            if name in seen:
                continue
            seen.add(name)
            invert = 1 if INVERTER.match(master) else 0
            for kind, target, inversions, buffers in next_stages(connections.get("Y", ""), cells, loads, seen):
                found.append((kind, target, inversions + invert, buffers + 1))
    return found


def trace(chain, cells, loads, on_chain, errors):
    """Length, inversions and flops of one chain."""
    net = f"scan_in[{chain}]"
    flops = []
    inversions = 0
    buffers = 0
    while True:
        stages = next_stages(net, cells, loads, set())
        if len(stages) != 1:
            where = flops[-1] if flops else f"scan_in[{chain}]"
            what = ", ".join(target for _, target, _, _ in stages) or "nothing"
            errors.append(f"chain {chain}: after {where} the chain reaches {what}")
            return flops, inversions, buffers
        kind, target, path_inversions, path_buffers = stages[0]
        inversions += path_inversions
        buffers += path_buffers
        if kind == "port":
            if target != f"scan_out[{chain}]":
                errors.append(f"chain {chain}: ends at {target}")
            return flops, inversions, buffers
        if target in on_chain:
            errors.append(f"chain {chain}: {target} is already on chain {on_chain[target]}")
            return flops, inversions, buffers
        on_chain[target] = chain
        flops.append(target)

        # The scan flop has only QN, so every flop inverts
        inversions += 1
        net = cells[target][1].get("QN", "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--include", required=True, help="SystemVerilog include for the bench")
    parser.add_argument("--report", required=True)
    parser.add_argument("--margin", type=int, default=64, help="cycles shifted beyond twice the longest chain")
    args = parser.parse_args()

    # Read the netlist
    if not pathlib.Path(args.netlist).is_file():
        sys.exit(f"scan_trace: FAIL, no netlist {args.netlist}")
    cells, loads = read_netlist(args.netlist)
    scan_flops = sorted(name for name, (master, _) in cells.items() if SCAN_FLOP.match(master))
    print(f"scan_trace: {len(cells)} cells, {len(scan_flops)} scan flops in {args.netlist}")

    # Trace every chain
    errors = []
    on_chain = {}
    results = []
    for chain in range(args.chains):
        flops, inversions, buffers = trace(chain, cells, loads, on_chain, errors)
        results.append((chain, flops, inversions, buffers))
        print(f"scan_trace: chain {chain:2d}: {len(flops)} flops, {inversions} inversions, {buffers} buffers")

    # Check that the chains cover every scan flop once and are balanced
    missing = [name for name in scan_flops if name not in on_chain]
    if missing:
        errors.append(f"{len(missing)} scan flops on no chain, first {missing[0]}")
    lengths = [len(flops) for _, flops, _, _ in results]
    if max(lengths) - min(lengths) > 1:
        errors.append(f"chains not balanced: {min(lengths)} to {max(lengths)} flops")

    # Write the report
    report = pathlib.Path(args.report)
    report.parent.mkdir(parents=True, exist_ok=True)
    with report.open("w") as out:
        out.write(f"netlist {args.netlist}\n")
        out.write(f"scan flops {len(scan_flops)} chains {args.chains} lengths {min(lengths)} to {max(lengths)}\n")
        for chain, flops, inversions, buffers in results:
            first = flops[0] if flops else "-"
            last = flops[-1] if flops else "-"
            out.write(f"chain {chain} flops {len(flops)} inversions {inversions} buffers {buffers} "
                      f"first {first} last {last}\n")
        for error in errors:
            out.write(f"error {error}\n")
    if errors:
        for error in errors[:20]:
            print(f"scan_trace: {error}")
        sys.exit(f"scan_trace: FAIL, {len(errors)} faults in the chains (see {report})")

    # Write the expected lengths and polarities for the bench
    shift_cycles = 2 * max(lengths) + args.margin
    include = pathlib.Path(args.include)
    include.parent.mkdir(parents=True, exist_ok=True)
    with include.open("w") as out:
        out.write(f"// Chains traced from {pathlib.Path(args.netlist).name}\n")
        out.write(f"localparam int CHAINS = {args.chains};\n")
        out.write(f"localparam int SHIFT_CYCLES = {shift_cycles};\n")
        out.write("localparam int CHAIN_LENGTH [CHAINS] = '{" + ", ".join(str(n) for n in lengths) + "};\n")
        out.write("localparam bit CHAIN_INVERT [CHAINS] = '{"
                  + ", ".join(str(inversions % 2) for _, _, inversions, _ in results) + "};\n")
    print(f"scan_trace: PASS, {args.chains} chains of {min(lengths)} to {max(lengths)} flops cover all "
          f"{len(scan_flops)} scan flops, {shift_cycles} shift cycles")


if __name__ == "__main__":
    main()
