#!/usr/bin/env python3
# ============================================================================
# scan_chains.py
# Scan chains traced from scan_out back to scan_in
# ============================================================================

import argparse
import fnmatch
import sys
from pathlib import Path

import netlist_reader as reader


def flop_clock(netlist, name):
    source, port, inversions, _ = reader.trace_back(netlist, netlist.instances[name].pins.get("CLK"), True)
    if source != "port":
        return None
    edge = "fall" if (inversions + reader.falling_edge(netlist.instances[name].cell)) % 2 else "rise"
    return f"{port} {edge}"


def trace_chain(netlist, index, owner):
    """Flops of chain index from scan_in to scan_out, the inversions between
    the two ports and the faults found on the way."""
    output = f"scan_out[{index}]"
    if output not in netlist.ports:
        return [], 0, [f"port {output} missing"]

    flops = []
    inversions = 0
    source, pin, count, _ = reader.trace_back(netlist, output)
    while True:
        inversions += count
        if source == "port":
            if pin != f"scan_in[{index}]":
                return flops, inversions, [f"starts at {pin}, not scan_in[{index}]"]
            break
        if source is None:
            return flops, inversions, [f"net {pin} has no driver"]
        cell = netlist.instances[source].cell
        if not reader.FLOP_CELLS.match(cell) or "SI" not in netlist.instances[source].pins:
            return flops, inversions, [f"reaches {source}/{pin} ({cell}), which is no scan flop"]
        if source in owner:
            return flops, inversions, [f"{source} is already on chain {owner[source]}"]
        owner[source] = index
        flops.append(source)
        if pin == "QN":
            inversions += 1
        source, pin, count, _ = reader.trace_back(netlist, netlist.instances[source].pins.get("SI"))

    flops.reverse()
    return flops, inversions, []


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--include", required=True, help="chain lengths for the testbench")
    parser.add_argument("--report", required=True)
    parser.add_argument("--spares", default="",
                        help="name pattern of the spare flip-flops, which stay off the chains")
    args = parser.parse_args()

    try:
        netlist = reader.read_netlist(args.netlist, args.lef)
    except (OSError, ValueError, KeyError) as error:
        print(f"SCAN FAIL: {args.netlist} could not be read: {error}")
        return 1

    owner = {}
    rows = []
    faults = []
    lengths = []
    parities = []
    for index in range(args.chains):
        flops, inversions, problems = trace_chain(netlist, index, owner)
        clocks = sorted({flop_clock(netlist, flop) or "none" for flop in flops})
        if len(clocks) > 1:
            problems.append(f"mixes clocks {', '.join(clocks)}")
        if not flops and not problems:
            problems.append("holds no flop")
        faults.extend(f"chain {index}: {problem}" for problem in problems)
        lengths.append(len(flops))
        parities.append(inversions % 2)
        rows.append((index, ",".join(clocks), len(flops), inversions % 2,
                     flops[0] if flops else "-", flops[-1] if flops else "-"))

    registers = [name for name, item in netlist.instances.items()
                 if reader.FLOP_CELLS.match(item.cell) or reader.LATCH_CELLS.match(item.cell)]
    spares = sorted(name for name in registers
                    if args.spares and fnmatch.fnmatchcase(name, args.spares))
    for name in spares:
        if name in owner:
            faults.append(f"spare flip-flop {name} is on a chain")
    off_chain = sorted(name for name in registers if name not in owner and name not in spares)
    if off_chain:
        faults.append(f"{len(off_chain)} registers on no chain, first {off_chain[0]}")

    report = [f"{'chain':<6} {'clock':<16} {'flops':>6} {'inverted':>8}  first ... last"]
    report += [f"{index:<6} {clock:<16} {length:>6} {parity:>8}  {first} ... {last}"
               for index, clock, length, parity, first, last in rows]
    report += [f"spare: {name} ({netlist.instances[name].cell}) off the chains, "
               f"a spare flip-flop for metal-only fixes" for name in spares]
    report += [f"fault: {fault}" for fault in faults]
    report.append(f"registers {len(registers)}, on chains {len(owner)}, spares {len(spares)}")
    Path(args.report).parent.mkdir(parents=True, exist_ok=True)
    Path(args.report).write_text("\n".join(report) + "\n")

    lines = [
        f"localparam int CHAINS = {args.chains};",
        f"localparam int CHAIN_LENGTH [{args.chains}] = '{{{', '.join(str(length) for length in lengths)}}};",
        f"localparam bit CHAIN_INVERTED [{args.chains}] = '{{{', '.join(str(parity) for parity in parities)}}};",
    ]
    Path(args.include).write_text("\n".join(lines) + "\n")

    if faults:
        for fault in faults[:20]:
            print(f"  {fault}")
        print(f"SCAN FAIL: {len(faults)} faults in the chains of {args.netlist}, see {args.report}")
        return 1
    print(f"scan chains: {args.chains} chains of {min(lengths)} to {max(lengths)} flops, "
          f"{len(owner)} of {len(registers)} registers, {len(spares)} spare flip-flops off the chains")
    return 0


if __name__ == "__main__":
    sys.exit(main())
