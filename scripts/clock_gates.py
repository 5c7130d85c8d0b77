#!/usr/bin/env python3
# ============================================================================
# clock_gates.py
# Clock gates in front of the gated register groups
# ============================================================================

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

import netlist_reader as reader

UNGATED_HEADER = "Ungated register"
BORDER = re.compile(r"^=+( +=+)+\s*$")


def pattern_regex(pattern, wildcard=".*"):
    """Name pattern in which '*' is the only wildcard."""
    return re.compile("^" + wildcard.join(re.escape(part) for part in pattern.split("*")) + "$")


def register_name(instance):
    """RTL register of a netlist flop, without the bit index and the
    synthesis suffix."""
    name = re.sub(r"\$.*$", "", instance)
    return re.sub(r"(\[\d+\])+$", "", name)


def register_group(name):
    return re.sub(r"\[\d+\]", "[*]", name)


def read_ungated_table(path):
    """Rows of the one simple table whose first column is headed
    'Ungated register', as (pattern, reason)."""
    lines = Path(path).read_text().splitlines()
    tables = []
    index = 0
    while index < len(lines):
        if not BORDER.match(lines[index]):
            index += 1
            continue
        columns = [match.span() for match in re.finditer(r"=+", lines[index])]
        header_end = index + 1
        while header_end < len(lines) and not BORDER.match(lines[header_end]):
            header_end += 1
        header = lines[index + 1:header_end]
        body_end = header_end + 1
        while body_end < len(lines) and not BORDER.match(lines[body_end]):
            body_end += 1
        if header and header[0][columns[0][0]:columns[0][1]].strip() == UNGATED_HEADER:
            tables.append((columns, lines[header_end + 1:body_end], header_end + 2))
        index = body_end + 1

    if len(tables) != 1:
        raise ValueError(f"{len(tables)} tables headed '{UNGATED_HEADER}', expected one")

    columns, body, first_line = tables[0]
    split = columns[1][0]
    rows = []
    for offset, line in enumerate(body):
        if not line.strip():
            continue
        name = line[:split].strip()
        reason = line[split:].strip()
        if name:
            rows.append([name.strip("`"), reason, first_line + offset])
        elif rows:
            rows[-1][1] = f"{rows[-1][1]} {reason}".strip()
        else:
            raise ValueError(f"line {first_line + offset}: table row without a register")
    return rows


def main():
    parser = argparse.ArgumentParser(description="Check that register groups are clock-gated.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--registers", nargs="+", required=True, help="instance name patterns")
    parser.add_argument("--ungated", required=True, help="document with the table of ungated registers")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    try:
        listed = read_ungated_table(args.ungated)
    except (OSError, ValueError) as error:
        print(f"GATES FAIL: {args.ungated} gives no list of ungated registers: {error}")
        return 1

    try:
        netlist = reader.read_netlist(args.netlist, args.lef)
    except (OSError, ValueError, KeyError) as error:
        print(f"GATES FAIL: {args.netlist} could not be read: {error}")
        return 1

    # Registers and their clocks
    patterns = [(pattern, pattern_regex(pattern)) for pattern in args.registers]
    entries = [(pattern, pattern_regex(pattern, r"[^.]*")) for pattern, _, _ in listed]
    matched = Counter()
    gated = []
    gates = set()
    ungated = Counter()
    listed_ungated = Counter()
    listed_gated = Counter()
    faults = []
    for name, instance in sorted(netlist.instances.items()):
        if not (reader.FLOP_CELLS.match(instance.cell) or reader.LATCH_CELLS.match(instance.cell)):
            continue
        hits = [pattern for pattern, regex in patterns if regex.match(name)]
        if not hits:
            continue
        for pattern in hits:
            matched[pattern] += 1
        register = register_name(name)
        entry = next((pattern for pattern, regex in entries if regex.match(register)), None)
        source, port, _, through = reader.trace_back(netlist, instance.pins.get("CLK"), True)
        if source != "port":
            faults.append(f"{name}: clock traced to {source}/{port}, not to a port")
        if through:
            gated.append(name)
            gates.update(through)
            if entry:
                listed_gated[(entry, register_group(register))] += 1
        elif entry:
            listed_ungated[entry] += 1
        else:
            ungated[register] += 1

    # The list against the netlist
    for pattern, _ in patterns:
        if matched[pattern] == 0:
            faults.append(f"pattern {pattern} matches no register")
    for pattern, reason, line in listed:
        if not reason:
            faults.append(f"{args.ungated}:{line}: {pattern} has no reason")
        if listed_ungated[pattern] == 0 and not any(entry == pattern for entry, _ in listed_gated):
            faults.append(f"{args.ungated}:{line}: {pattern} matches no register")
    for (entry, group), count in sorted(listed_gated.items()):
        faults.append(f"{group} is listed as ungated ({entry}) but {count} of its flops are gated")

    # Report
    all_gates = [name for name, item in netlist.instances.items() if reader.CLOCK_GATE_CELLS.match(item.cell)]
    total = sum(matched.values())
    report = [f"{'pattern':<40} {'registers':>10}"]
    report += [f"{pattern:<40} {matched[pattern]:>10}" for pattern, _ in patterns]
    report.append(f"gated registers {len(gated)} behind {len(gates)} of {len(all_gates)} clock gates")
    report += [f"listed {count:>6}  {pattern}" for pattern, count in listed_ungated.items()]
    report += [f"ungated {count:>5}  {register}" for register, count in sorted(ungated.items())]
    report += [f"fault: {fault}" for fault in faults]
    Path(args.report).parent.mkdir(parents=True, exist_ok=True)
    Path(args.report).write_text("\n".join(report) + "\n")

    summary = (f"{len(gated)} of {total} registers gated by {len(gates)} clock gates "
               f"({len(all_gates)} in the netlist), {sum(listed_ungated.values())} ungated as listed "
               f"in {args.ungated}")
    if ungated or faults:
        for register, count in sorted(ungated.items())[:30]:
            print(f"  not gated and not listed: {register} ({count} flop{'s' if count > 1 else ''})")
        if len(ungated) > 30:
            print(f"  and {len(ungated) - 30} more registers")
        for fault in faults[:10]:
            print(f"  {fault}")
        print(f"GATES FAIL: {summary}, {sum(ungated.values())} flops ungated without a listed reason, "
              f"see {args.report}")
        return 1
    print(f"GATES PASS: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
