#!/usr/bin/env python3
# ============================================================================
# hold_buffers.py
# Hold buffers classified by where their signal ends
# ============================================================================

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

import def_reader
import netlist_reader as reader

HOLD_NAME = re.compile(r"^hold\d+$")
UNIT_NAME = re.compile(r"(?:^|\.)u_(\w+)")
SCAN_FLOP_CELLS = re.compile(r"^SDFH")

SCAN = "scan input"
DATA = "register data"
GATE = "clock gate enable"
SRAM = "SRAM input"
PORT = "output port"
SEVERAL = "several"
CLASSES = (SCAN, DATA, GATE, SRAM, PORT, SEVERAL)


class HoldError(Exception):
    pass


def unit_of(name):
    """Unit of an instance, from its first u_ level, or top for the top level."""
    match = UNIT_NAME.search(name)
    return match.group(1) if match else "top"


def is_hold_buffer(netlist, name):
    return name in netlist.instances and bool(HOLD_NAME.match(name))


def read_design(netlist_path, lef_paths):
    """Netlist with LEF pin directions, checked to end with endmodule."""
    text = Path(netlist_path).read_text()
    if not text.rstrip().endswith("endmodule"):
        raise HoldError(f"{netlist_path} does not end with endmodule, so it is cut short")
    for path in lef_paths:
        if not Path(path).is_file():
            raise HoldError(f"LEF {path} cannot be read")
    return reader.read_netlist(netlist_path, lef_paths)


# ----------------------------------------------------------------------------
# Forward cone
# ----------------------------------------------------------------------------

def endpoint_of(netlist, name, pin):
    """Endpoint (class, instance, pin) of a load, or None where the signal goes on."""
    if name == "port":
        return (PORT, "port", pin)
    instance = netlist.instances[name]
    cell = instance.cell
    base = pin.split("[")[0]
    if reader.FLOP_CELLS.match(cell) or reader.LATCH_CELLS.match(cell):
        if base == "SI" and SCAN_FLOP_CELLS.match(cell):
            return (SCAN, name, pin)
        if base == "D":
            return (DATA, name, pin)
        raise HoldError(f"signal reaches {name}/{pin} ({cell}), which has no class")
    if reader.CLOCK_GATE_CELLS.match(cell):
        if base in ("ENA", "SE"):
            return (GATE, name, pin)
        raise HoldError(f"signal reaches clock gate pin {name}/{pin}")
    if cell.startswith("fakeram"):
        if base == "clk":
            raise HoldError(f"signal reaches SRAM clock {name}/{pin}")
        return (SRAM, name, pin)
    return None


def output_nets(netlist, name):
    instance = netlist.instances[name]
    return [netlist.net(net) for pin, net in instance.pins.items()
            if net is not None and netlist.is_output(instance.cell, pin.split("[")[0])]


def cone(netlist, net, memo, active=None):
    """Endpoints that a net reaches, and whether the way passes a logic cell."""
    if net in memo:
        return memo[net]
    active = active if active is not None else set()
    if net in active:
        raise HoldError(f"combinational loop through net {net}")
    active.add(net)

    endpoints = set()
    logic = False
    for name, pin in netlist.loads.get(net, []):
        endpoint = endpoint_of(netlist, name, pin)
        if endpoint is not None:
            endpoints.add(endpoint)
            continue
        cell = netlist.instances[name].cell
        if not (reader.BUFFER_CELLS.match(cell) or reader.INVERTER_CELLS.match(cell)):
            logic = True
        for successor in output_nets(netlist, name):
            found, through_logic = cone(netlist, successor, memo, active)
            endpoints.update(found)
            logic = logic or through_logic

    active.discard(net)
    memo[net] = (frozenset(endpoints), logic)
    return memo[net]


# ----------------------------------------------------------------------------
# Hold chains and launch points
# ----------------------------------------------------------------------------

def chain_head(netlist, name):
    """First hold buffer of the string that name is part of."""
    seen = set()
    while name not in seen:
        seen.add(name)
        driver = netlist.drivers.get(netlist.net(netlist.instances[name].pins.get("A")))
        if driver is None or not is_hold_buffer(netlist, driver[0]):
            return name
        name = driver[0]
    raise HoldError(f"hold buffers in a loop at {name}")


def launch_of(netlist, name):
    """Launch point behind buffers and inverters, as (kind, instance, pin)."""
    net = netlist.instances[name].pins.get("A")
    if net is None:
        raise HoldError(f"hold buffer {name} has no input net")
    source, pin, _, _ = reader.trace_back(netlist, net)
    if source is None:
        raise HoldError(f"hold buffer {name}: net {pin} has no driver")
    if source == "port":
        return ("input port", "port", pin)
    cell = netlist.instances[source].cell
    if reader.FLOP_CELLS.match(cell) or reader.LATCH_CELLS.match(cell):
        return ("register", source, pin)
    if cell.startswith("fakeram"):
        return ("SRAM output", source, pin)
    if cell.startswith("TIE"):
        return ("tie cell", source, pin)
    return ("logic", source, pin)


def classify(netlist, areas):
    """One record for every hold buffer."""
    names = sorted((name for name in netlist.instances if HOLD_NAME.match(name)),
                   key=lambda name: int(name[4:]))
    if not names:
        raise HoldError("no instance is named hold<N>")

    memo = {}
    records = []
    for name in names:
        instance = netlist.instances[name]
        if not reader.BUFFER_CELLS.match(instance.cell):
            raise HoldError(f"{name} is a {instance.cell}, not a buffer")
        if instance.cell not in areas:
            raise HoldError(f"cell {instance.cell} of {name} is in no LEF that was read")
        output = instance.pins.get("Y")
        if output is None:
            raise HoldError(f"hold buffer {name} has no output net")
        endpoints, logic = cone(netlist, netlist.net(output), memo)
        if not endpoints:
            raise HoldError(f"hold buffer {name} reaches no endpoint")

        kinds = sorted({kind for kind, _, _ in endpoints}, key=CLASSES.index)
        units = sorted({"output port" if kind == PORT else unit_of(owner) for kind, owner, _ in endpoints})
        head = chain_head(netlist, name)
        launch = launch_of(netlist, head)
        records.append({
            "buffer": name,
            "cell": instance.cell,
            "area": areas[instance.cell],
            "class": kinds[0] if len(kinds) == 1 else SEVERAL,
            "kinds": "+".join(kinds),
            "unit": units[0] if len(units) == 1 else "several",
            "units": "+".join(units),
            "cone": logic,
            "endpoints": sorted(endpoints),
            "head": head,
            "launch": launch,
        })

    lengths = Counter(record["head"] for record in records)
    for record in records:
        record["chain_length"] = lengths[record["head"]]
    return records


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def pin_name(owner, pin):
    return pin if owner == "port" else f"{owner}/{pin}"


def cell_size(cell):
    match = re.match(r"^[A-Z]+x(\d+)", cell)
    return f"x{match.group(1)}" if match else cell


def class_table(records):
    sizes = sorted({cell_size(record["cell"]) for record in records}, key=lambda size: int(size[1:]))
    lines = [f"{'class':<20} {'buffers':>8} " + " ".join(f"{'BUF' + size:>8}" for size in sizes)
             + f" {'area um2':>10} {'via cone':>9}"]
    for name in CLASSES + ("total",):
        group = [record for record in records if name in ("total", record["class"])]
        counts = Counter(cell_size(record["cell"]) for record in group)
        lines.append(f"{name:<20} {len(group):>8} " + " ".join(f"{counts[size]:>8}" for size in sizes)
                     + f" {sum(record['area'] for record in group):>10.3f}"
                     + f" {sum(record['cone'] for record in group):>9}")
    return lines


def unit_table(records):
    units = sorted({record["unit"] for record in records}, key=lambda unit: (unit == "several", unit))
    short = {SCAN: "scan", DATA: "data", GATE: "gate", SRAM: "sram", PORT: "port", SEVERAL: "several"}
    lines = [f"{'unit':<18} " + " ".join(f"{short[name]:>8}" for name in CLASSES)
             + f" {'buffers':>8} {'area um2':>10}"]
    for unit in units + ["total"]:
        group = [record for record in records if unit in ("total", record["unit"])]
        counts = Counter(record["class"] for record in group)
        lines.append(f"{unit:<18} " + " ".join(f"{counts[name]:>8}" for name in CLASSES)
                     + f" {len(group):>8} {sum(record['area'] for record in group):>10.3f}")
    return lines


def write_outputs(records, netlist_path, out):
    out.mkdir(parents=True, exist_ok=True)

    header = ["buffer", "cell", "area_um2", "class", "kinds", "unit", "units", "cone", "endpoints",
              "chain_head", "chain_length", "launch_kind", "launch", "first_endpoint"]
    rows = ["\t".join(header)]
    for record in records:
        kind, owner, pin = record["launch"]
        first = record["endpoints"][0]
        rows.append("\t".join(str(value) for value in (
            record["buffer"], record["cell"], f"{record['area']:.5f}", record["class"], record["kinds"],
            record["unit"], record["units"], "yes" if record["cone"] else "no", len(record["endpoints"]),
            record["head"], record["chain_length"], kind, pin_name(owner, pin), pin_name(first[1], first[2]))))
    (out / "hold_buffers.tsv").write_text("\n".join(rows) + "\n")

    # Pins for the timer: the functional endpoints and the hold buffer outputs before them
    endpoints = sorted({pin_name(owner, pin) for record in records
                        for kind, owner, pin in record["endpoints"] if kind != SCAN})
    through = [f"{record['buffer']}/Y" for record in records if record["kinds"] != SCAN]
    (out / "functional_endpoints.txt").write_text("\n".join(endpoints) + "\n")
    (out / "functional_through.txt").write_text("\n".join(through) + "\n")

    chains = {record["head"]: record for record in records}
    launch_kinds = Counter(record["launch"][0] for record in chains.values())
    lengths = Counter(record["chain_length"] for record in chains.values())
    combinations = Counter(record["kinds"] for record in records if record["class"] == SEVERAL)
    several_units = Counter(record["units"] for record in records if record["unit"] == "several")
    units = sorted({record["unit"] for record in records if record["unit"] != "several"})

    report = [f"Hold buffers of {netlist_path}", ""]
    report += ["Buffers by the class of the endpoints that their signal reaches:", ""]
    report += class_table(records)
    cone = sum(record["cone"] for record in records)
    report += ["", f"{cone} of {len(records)} buffers reach their endpoints only through a logic cell's "
               "fan-out cone (via cone); the others reach them through buffers and inverters alone."]
    report += ["", "Buffers of the class several, by endpoint classes:", ""]
    report += [f"  {count:>6}  {kinds}" for kinds, count in combinations.most_common()] or ["  none"]
    report += ["", "Buffers by unit of their endpoints and class:", ""]
    report += unit_table(records)
    report += ["", f"Units found: {', '.join(units)}."]
    report += ["", "Buffers whose endpoints lie in several units:", ""]
    report += [f"  {count:>6}  {names}" for names, count in several_units.most_common(12)] or ["  none"]
    if len(several_units) > 12:
        report.append(f"  and {len(several_units) - 12} other combinations")
    report += ["", f"Hold chains (strings of hold buffers): {len(chains)}, by launch point:", ""]
    report += [f"  {count:>6}  {kind}" for kind, count in launch_kinds.most_common()]
    report += ["", "Hold chains by number of buffers:", ""]
    report += [f"  {length:>3} {'buffer ' if length == 1 else 'buffers'}  {count:>6} chains"
               for length, count in sorted(lengths.items())]
    (out / "hold_buffers.rpt").write_text("\n".join(report) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Classify the hold buffers of a netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--out", required=True, help="folder for the report and tables")
    parser.add_argument("--max", type=int, help="most hold buffers that pass")
    args = parser.parse_args()

    try:
        netlist = read_design(args.netlist, args.lef)
        areas = {name: macro.width * macro.height for name, macro in def_reader.read_lef(args.lef).items()}
        records = classify(netlist, areas)
    except (OSError, ValueError, KeyError, HoldError) as error:
        print(f"HOLD FAIL: {error}")
        return 1

    write_outputs(records, args.netlist, Path(args.out))
    print("\n".join(class_table(records)))
    print(f"hold buffers: {len(records)} classified, written to {args.out}")
    if args.max is not None:
        if len(records) > args.max:
            print(f"HOLD FAIL: {len(records)} hold buffers, more than {args.max}")
            return 1
        print(f"HOLD PASS: {len(records)} hold buffers, at most {args.max}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
