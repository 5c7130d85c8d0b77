#!/usr/bin/env python3
# ============================================================================
# power_breakdown.py
# Sign-off power of a layout by group, cell kind and unit
# ============================================================================

import argparse
import csv
import json
import math
import os
import re
import sys
import tomllib
from collections import Counter, defaultdict
from dataclasses import dataclass
from pathlib import Path

import def_reader
import netlist_reader as reader

FIELDS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
GROUPS = ("macro", "clock", "sequential", "combinational")
KINDS = (
    "hold buffers",
    "repair buffers",
    "clock tree buffers",
    "clock gates",
    "registers, gated clock",
    "registers, clock from the tree",
    "spare cells, idle",
    "spare cells, in use",
    "physical cells",
    "other logic",
)
HOLD_BUFFER = re.compile(r"^hold\d+$")
REPAIR_BUFFER = re.compile(r"^(rebuffer|input|output|load_slew|port_buffer)\d+$")
CLOCK_BUFFER = re.compile(r"^clkbuf_")
UNIT = re.compile(r"^u_(\w+)$")
FAMILY = re.compile(r"^([A-Z]+[0-9]*?)(?:x[0-9p]+f?)?_ASAP7_75t_")
SHARED = "shared"
UNASSIGNED = "unassigned"


class InputError(Exception):
    pass


@dataclass
class Tally:
    cells: int = 0
    internal: float = 0.0
    switching: float = 0.0
    leakage: float = 0.0

    def add(self, row):
        self.cells += 1
        self.internal += row.internal
        self.switching += row.switching
        self.leakage += row.leakage

    def merge(self, other):
        self.cells += other.cells
        self.internal += other.internal
        self.switching += other.switching
        self.leakage += other.leakage

    @property
    def total(self):
        return self.internal + self.switching + self.leakage


@dataclass
class Row:
    name: str
    cell: str
    internal: float
    switching: float
    leakage: float


def milliwatt(value):
    return f"{value * 1e3:9.3f}"


def family(cell):
    match = FAMILY.match(cell)
    return match.group(1) if match else cell


def ruled(title):
    return ["", title, "-" * len(title)]


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def need(path, what):
    path = Path(path)
    if not path.is_file():
        raise InputError(f"{what} {path} is missing")
    return path


def read_instances(path):
    rows = []
    with open(path, newline="") as handle:
        lines = csv.reader(handle, delimiter="\t", quoting=csv.QUOTE_NONE)
        header = next(lines, None)
        if header != FIELDS:
            raise InputError(f"{path}: header {header} is not {FIELDS}")
        seen = set()
        for number, fields in enumerate(lines, start=2):
            if len(fields) != len(FIELDS):
                raise InputError(f"{path}:{number}: {len(fields)} fields, not {len(FIELDS)}")
            name, cell = fields[0], fields[1]
            try:
                values = [float(value) for value in fields[2:]]
            except ValueError:
                raise InputError(f"{path}:{number}: unparsed number in {fields[2:]}") from None
            if not name or not cell or not all(math.isfinite(value) for value in values):
                raise InputError(f"{path}:{number}: empty name or power that is not a number")
            internal, switching, leakage, total = values

            # The timer keeps single-precision parts, so the total is held to 1e-5 of itself
            if abs(total - internal - switching - leakage) > 1e-5 * total + 1e-15:
                raise InputError(f"{path}:{number}: total {total} is not the sum of its parts")
            if name in seen:
                raise InputError(f"{path}:{number}: {name} is listed twice")
            seen.add(name)
            rows.append(Row(name, cell, internal, switching, leakage))
    if not rows:
        raise InputError(f"{path} lists no instance")
    return rows


def read_figures(path):
    try:
        figures = json.loads(Path(path).read_text())["figures"]
    except (ValueError, KeyError, TypeError) as error:
        raise InputError(f"{path}: no figures ({error})") from None
    wanted = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw"]
    wanted += [f"{group}_power_mw" for group in GROUPS]
    missing = [key for key in wanted if not isinstance(figures.get(key), (int, float))]
    if missing:
        raise InputError(f"{path}: figures {', '.join(missing)} are missing")
    return figures


def read_limits(path):
    try:
        limits = tomllib.loads(Path(path).read_text())
    except tomllib.TOMLDecodeError as error:
        raise InputError(f"{path}: {error}") from None
    adders = limits.get("power", {}).get("macro_mw", {})
    clocks = {entry["name"]: entry for entry in limits.get("timing", {}).get("clock", [])
              if entry.get("name") != "*" and "func" in entry.get("modes", ["func"])}
    if not clocks:
        raise InputError(f"{path}: no functional clock in [[timing.clock]]")
    return adders, clocks


def read_macro_liberty(path):
    """Cell name, clk pin energies in pJ and leakage in W of a macro Liberty."""
    text = Path(path).read_text()
    capacitance = re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*(\w+)\s*\)", text)
    voltage = re.search(r"voltage_unit\s*:\s*\"(\w+)\"", text)
    if not (capacitance and voltage) or (capacitance.group(1).lower(), voltage.group(1)) != ("pf", "1V"):
        raise InputError(f"{path}: energy unit is not pF x 1V^2 (pJ)")
    cell = re.search(r"^\s*cell\s*\(\s*(\w+)\s*\)", text, re.M)
    unit = re.search(r"leakage_power_unit\s*:\s*\"1(\w+)\"", text)
    leakage = re.search(r"^\s*cell_leakage_power\s*:\s*([-\d.eE+]+)", text, re.M)
    clock = re.search(r"pin\s*\(\s*clk\s*\)(.*?)\n\s*\}\s*\n\s*(?:bus|pin)\s*\(", text, re.S)
    if not (cell and unit and leakage and clock):
        raise InputError(f"{path}: cell, leakage or clk pin power not found")
    scale = {"W": 1.0, "mW": 1e-3, "uW": 1e-6, "nW": 1e-9, "pW": 1e-12}.get(unit.group(1))
    if scale is None:
        raise InputError(f"{path}: leakage unit {unit.group(1)} not known")
    energies = {}
    for edge in ("rise", "fall"):
        table = re.search(rf"{edge}_power\s*\([^)]*\)\s*\{{.*?values\s*\(\s*\"([^\"]*)\"", clock.group(1), re.S)
        if not table:
            raise InputError(f"{path}: no {edge}_power table on pin clk")
        energies[edge] = [float(value) for value in table.group(1).split(",")]
    return {
        "cell": cell.group(1),
        "leakage_w": float(leakage.group(1)) * scale,
        "rise_pj": energies["rise"],
        "fall_pj": energies["fall"],
    }


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

def is_register(cell):
    return bool(reader.FLOP_CELLS.match(cell) or reader.LATCH_CELLS.match(cell))


def output_nets(netlist, instance):
    nets = []
    for pin, net in instance.pins.items():
        if net is not None and netlist.is_output(instance.cell, pin.split("[")[0]):
            nets.append(netlist.net(net))
    return nets


def input_nets(netlist, instance):
    nets = []
    for pin, net in instance.pins.items():
        if net is not None and not netlist.is_output(instance.cell, pin.split("[")[0]):
            nets.append((pin, netlist.net(net)))
    return nets


def clock_network(netlist, clock_ports, macros):
    """Clock and gating of every net from the clock ports to the register clock pins."""
    nets = {}
    pending = []
    for port in clock_ports:
        net = netlist.net(port)
        nets[net] = (port, False)
        pending.append(net)
    while pending:
        net = pending.pop()
        clock, gated = nets[net]
        for name, pin in netlist.loads.get(net, []):
            if name == "port":
                continue
            instance = netlist.instances[name]
            if is_register(instance.cell) or instance.cell in macros:
                continue
            if reader.CLOCK_GATE_CELLS.match(instance.cell):
                if pin != "CLK":
                    continue
                next_gated = True
            else:
                next_gated = gated
            for out in output_nets(netlist, instance):
                if out not in nets:
                    nets[out] = (clock, next_gated)
                    pending.append(out)
    return nets


def spares_used(netlist):
    """Spare cells that drive functional logic, directly or through other spares."""
    spares = [name for name in netlist.instances if name.startswith("spare_")]
    loads = {name: [load for net in output_nets(netlist, netlist.instances[name])
                    for load, _ in netlist.loads.get(net, [])] for name in spares}
    used = {name for name in spares if any(not load.startswith("spare_") for load in loads[name])}
    grown = True
    while grown:
        grown = False
        for name in spares:
            if name not in used and any(load in used for load in loads[name]):
                used.add(name)
                grown = True
    return used


def unit_of(name):
    for part in name.split("."):
        match = UNIT.match(re.sub(r"\[\d+\]$", "", part))
        if match:
            return match.group(1)
    return None


def register_stem(name):
    """RTL register name below its unit, without bit indices or the cell suffix."""
    name = re.sub(r"\$.*$", "", name)
    parts = name.split(".")
    for index, part in enumerate(parts):
        if UNIT.match(re.sub(r"\[\d+\]$", "", part)):
            parts = parts[index + 1:]
            break
    return re.sub(r"\[\d+\]", "", ".".join(parts)) or "(unit)"


def traced_units(netlist, named):
    """Units of the registers, macros and ports that each unnamed cell drives.

    The walk goes forward through unnamed cells and stops at the first named
    instance on every branch. An output port takes the units of the named
    cells behind it."""
    behind = {}

    def units_behind(start):
        found = set()
        stack = [start]
        seen = set()
        while stack:
            name = stack.pop()
            if name in seen:
                continue
            seen.add(name)
            for _, net in input_nets(netlist, netlist.instances[name]):
                driver = netlist.drivers.get(net)
                if driver is None or driver[0] == "port":
                    continue
                if driver[0] in named:
                    found.add(named[driver[0]])
                else:
                    stack.append(driver[0])
        return frozenset(found)

    def port_units(port):
        if port not in behind:
            driver = netlist.drivers.get(netlist.net(port))
            if driver is None or driver[0] == "port":
                behind[port] = frozenset()
            elif driver[0] in named:
                behind[port] = frozenset([named[driver[0]]])
            else:
                behind[port] = units_behind(driver[0])
        return behind[port]

    reached = {}
    for start in netlist.instances:
        if start in named or start in reached:
            continue
        stack = [(start, False)]
        active = set()
        while stack:
            name, expanded = stack.pop()
            if name in reached:
                continue
            instance = netlist.instances[name]
            loads = [load for net in output_nets(netlist, instance) for load in netlist.loads.get(net, [])]
            if not expanded:
                active.add(name)
                stack.append((name, True))
                for load, _ in loads:
                    if load != "port" and load not in named and load not in reached and load not in active:
                        stack.append((load, False))
                continue
            found = set()
            for load, pin in loads:
                if load == "port":
                    found |= port_units(pin)
                elif load in named:
                    found.add(named[load])
                else:
                    found |= reached.get(load, frozenset())
            reached[name] = frozenset(found)
            active.discard(name)
    return reached


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def power_header(first, width, extra=""):
    return f"{first:<{width}} {'cells':>6} {'internal':>9} {'switching':>9} {'leakage':>9} {'total':>9}{extra}"


def power_line(label, width, tally, extra=""):
    return (f"{label:<{width}} {tally.cells:>6} {milliwatt(tally.internal)} {milliwatt(tally.switching)} "
            f"{milliwatt(tally.leakage)} {milliwatt(tally.total)}{extra}")


def group_table(groups, members, added, figures, tolerance):
    faults = []
    lines = ruled("1  Sign-off groups from instances.tsv (mW)")
    lines.append(power_header("group", 14, f" {'adder':>8} {'figure':>9} {'report':>9} {'diff':>7}"))
    whole = Tally()
    for group in GROUPS:
        whole.merge(groups[group])
    entries = [(group, groups[group], added if group == "macro" else 0.0, f"{group}_power_mw") for group in GROUPS]
    entries.append(("total", whole, added, "power_mw"))
    for label, tally, adder, key in entries:
        figure = tally.total * 1e3 + adder
        report = figures[key]
        difference = figure - report
        shown = round(difference, 3) + 0.0
        lines.append(power_line(label, 14, tally, f" {adder:>8.3f} {figure:>9.3f} {report:>9.3f} {shown:>7.3f}"))
        if abs(difference) > tolerance:
            faults.append(f"{label}: {figure:.3f} mW against {key} {report:.3f} mW in the report")
    reported = [figures[f"{part}_power_mw"] for part in ("internal", "switching", "leakage")]
    lines.append(f"{'report parts':<14} {'':>6} {reported[0]:>9.3f} {reported[1]:>9.3f} {reported[2]:>9.3f}")
    for part, value in zip(("internal", "switching", "leakage"), reported):
        measured = getattr(whole, part) * 1e3
        if abs(measured - value) > tolerance:
            faults.append(f"{part}: {measured:.3f} mW against {value:.3f} mW in the report")

    lines.append("")
    lines.append("Cells in each group, by precedence (largest kinds first):")
    for group in GROUPS:
        kinds = members[group].most_common()
        shown = ", ".join(f"{kind} {count}" for kind, count in kinds[:8])
        more = f", {len(kinds) - 8} more kinds" if len(kinds) > 8 else ""
        lines.append(f"  {group:<14} {shown}{more}")
    lines.append("  macro: cells of a macro Liberty. clock: every output pin on a clock net.")
    lines.append("  sequential: flip-flops and latches. combinational: the rest, cells without outputs included.")
    lines.append("  Leakage is a part of every group, not a group of its own. The adder is power.macro_mw.")
    verdict = "within" if not faults else "NOT within"
    lines.append(f"  Group sums are {verdict} {tolerance} mW of report.json.")
    return lines, faults


def macro_table(rows, liberty, adder_mw, period_ns, note, figures, tolerance):
    faults = []
    lines = ruled("2  Macro power: Liberty view and the specification's adder (mW)")
    lines.append(f"{'instance':<28} {'internal':>9} {'switching':>9} {'leakage':>9} "
                 f"{'Liberty':>9} {'adder':>8} {'total':>9}")
    liberty_sum = Tally()
    for row in rows:
        liberty_sum.add(row)
        own = row.internal + row.switching + row.leakage
        lines.append(f"{row.name:<28} {milliwatt(row.internal)} {milliwatt(row.switching)} "
                     f"{milliwatt(row.leakage)} {milliwatt(own)} {adder_mw:>8.3f} {own * 1e3 + adder_mw:>9.3f}")
    count = len(rows)
    total = liberty_sum.total * 1e3 + adder_mw * count
    lines.append(f"{'all ' + str(count):<28} {milliwatt(liberty_sum.internal)} {milliwatt(liberty_sum.switching)} "
                 f"{milliwatt(liberty_sum.leakage)} {milliwatt(liberty_sum.total)} "
                 f"{adder_mw * count:>8.3f} {total:>9.3f}")

    # Liberty's own figures
    flat = all(len(set(table)) == 1 for table in (liberty["rise_pj"], liberty["fall_pj"]))
    cycle_pj = liberty["rise_pj"][0] + liberty["fall_pj"][0]
    clock_mw = cycle_pj / period_ns
    other_mw = liberty_sum.internal * 1e3 / count - clock_mw
    lines.append("")
    lines.append(f"Per macro, the Liberty view ({liberty['cell']}) gives:")
    lines.append(f"  clk pin        {liberty['rise_pj'][0]:.3f} pJ rise + {liberty['fall_pj'][0]:.3f} pJ fall "
                 f"a cycle at {period_ns:g} ns = {clock_mw:.3f} mW"
                 f"{' (tables do not vary with slew)' if flat else ''}")
    lines.append(f"  other pins     {other_mw:.4f} mW of the internal power (address, data and enables)")
    lines.append(f"  leakage        {liberty['leakage_w'] * 1e3:.4f} mW (cell_leakage_power)")
    lines.append(f"  switching      {liberty_sum.switching * 1e3 / count:.3f} mW mean on the rd_out nets, "
                 f"from the layout's loads")
    lines.append(f"  adder          {adder_mw:.3f} mW from power.macro_mw, added to each instance")
    for row in rows:
        if abs(row.leakage - liberty["leakage_w"]) > 1e-3 * liberty["leakage_w"]:
            faults.append(f"{row.name}: leakage {row.leakage} W is not the Liberty's {liberty['leakage_w']} W")
    added = figures["macro_power_mw"] - liberty_sum.total * 1e3
    matches = abs(added - adder_mw * count) <= tolerance
    if not matches:
        faults.append(f"macro figure less the Liberty part is {added:.3f} mW, not {count} x {adder_mw} mW")
    lines.append("")
    verb = "is" if matches else "is NOT"
    lines.append(f"The macro figure {figures['macro_power_mw']:.3f} mW less the Liberty part "
                 f"{liberty_sum.total * 1e3:.3f} mW leaves {added:.3f} mW, which {verb} {count} x {adder_mw:g} mW.")
    if note:
        lines.append(f"Sign-off's note: \"{note}\".")
    lines.append(f"The adder of {adder_mw * count:.3f} mW is the specification's assumption of "
                 f"{adder_mw:g} mW a macro, added on top of the Liberty view's "
                 f"{liberty_sum.total * 1e3 / count:.3f} mW a macro.")
    if flat:
        lines.append("The Liberty part follows the workload's activity, but the view's tables are placeholders: "
                     "its clk tables hold one value for every slew.")
    return lines, faults


def kind_table(kinds, logic):
    lines = ruled("3  Logic by cell kind (mW, macros left out)")
    lines.append(power_header("kind", 31, f" {'share':>6}"))
    for kind in KINDS:
        tally = kinds.get(kind, Tally())
        share = 100.0 * tally.total / logic.total if logic.total else 0.0
        lines.append(power_line(kind, 31, tally, f" {share:>5.1f}%"))
    lines.append(power_line("logic", 31, logic, f" {100.0:>5.1f}%"))
    return lines


def unit_table(units, gated, ungated, unnamed):
    lines = ruled("4  Logic by unit (mW, lanes and banks summed)")
    lines.append(power_header("unit", 20, f" {'unnamed':>7} {'gated':>6} {'ungated':>7}"))
    order = sorted((unit for unit in units if unit not in (SHARED, UNASSIGNED)),
                   key=lambda unit: -units[unit].total)
    order += [unit for unit in (SHARED, UNASSIGNED) if unit in units]
    whole = Tally()
    for unit in order:
        tally = units[unit]
        whole.merge(tally)
        lines.append(power_line(unit, 20, tally,
                                f" {unnamed[unit]:>7} {gated[unit]:>6} {ungated[unit]:>7}"))
    lines.append(power_line("logic", 20, whole,
                            f" {sum(unnamed.values()):>7} {sum(gated.values()):>6} {sum(ungated.values()):>7}"))
    lines.append("Cells without a unit name take the unit of the registers, macro pins (sram) or output ports")
    lines.append(f"that they drive through other such cells. {SHARED}: they drive more than one unit.")
    lines.append(f"{UNASSIGNED}: they drive no register, macro or port of a unit (physical cells, idle spares,")
    lines.append("constant outputs).")
    return lines


def ungated_table(stems):
    lines = ruled("5  Registers clocked straight from the tree, by unit and register (mW)")
    lines.append(f"{'unit':<18} {'register':<34} {'clock':<8} {'cells':>6} {'internal':>9} "
                 f"{'switching':>9} {'leakage':>9} {'total':>9}")
    whole = Tally()
    for (unit, stem, clock), tally in sorted(stems.items(), key=lambda item: -item[1].total):
        whole.merge(tally)
        lines.append(f"{unit:<18} {stem:<34} {clock:<8} {tally.cells:>6} {milliwatt(tally.internal)} "
                     f"{milliwatt(tally.switching)} {milliwatt(tally.leakage)} {milliwatt(tally.total)}")
    lines.append(f"{'all':<18} {'':<34} {'':<8} {whole.cells:>6} {milliwatt(whole.internal)} "
                 f"{milliwatt(whole.switching)} {milliwatt(whole.leakage)} {milliwatt(whole.total)}")
    return lines


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def breakdown(arguments):
    signoff = Path(arguments.signoff)
    instances_path = need(arguments.instances or signoff / "power" / "instances.tsv", "instance power table")
    figures_path = need(signoff / "report.json", "sign-off report")
    netlist_path = need(arguments.netlist, "netlist")
    def_path = need(arguments.def_file, "DEF")
    limits_path = need(arguments.limits, "limits file")

    rows = read_instances(instances_path)
    figures = read_figures(figures_path)
    adders, clocks = read_limits(limits_path)
    power_notes = json.loads(figures_path.read_text()).get("checks", {}).get("power", {}).get("notes", [])

    platform = Path(arguments.flow_home) / "platforms" / "asap7"
    macro_names = sorted({row.cell for row in rows if not FAMILY.match(row.cell)})
    if len(macro_names) != 1:
        raise InputError(f"{instances_path} holds macros {macro_names}, where one kind is expected")
    libraries = {}
    for name in macro_names:
        path = need(arguments.macro_lib or platform / "lib" / "NLDM" / f"{name}.lib", "macro Liberty")
        library = read_macro_liberty(path)
        if library["cell"] != name:
            raise InputError(f"{path} describes {library['cell']}, not {name}")
        if name not in adders:
            raise InputError(f"{limits_path} gives no power.macro_mw for {name}")
        libraries[name] = library

    lefs = reader.asap7_lefs(platform, macros=macro_names)
    for lef in lefs:
        need(lef, "LEF")
    try:
        netlist = reader.read_netlist(netlist_path, lefs)
    except (ValueError, KeyError) as error:
        raise InputError(f"{netlist_path}: {error}") from None
    layout = def_reader.read_def(def_path)
    if not layout.components:
        raise InputError(f"{def_path} has no components")

    # Same layout in every input
    faults = []
    listed = {row.name: row.cell for row in rows}
    for name, component in layout.components.items():
        if listed.get(name) != component.master:
            faults.append(f"{name} ({component.master}) of the DEF is "
                          f"{'missing from' if name not in listed else 'another cell in'} {instances_path.name}")
    for name, cell in listed.items():
        if name not in layout.components:
            faults.append(f"{name} of {instances_path.name} is not in the DEF")
        instance = netlist.instances.get(name)
        if instance is None and not reader.PHYSICAL_CELLS.match(cell):
            faults.append(f"{name} ({cell}) is not in the netlist")
        elif instance is not None and instance.cell != cell:
            faults.append(f"{name} is {instance.cell} in the netlist and {cell} in the power table")
    if faults:
        raise InputError(f"inputs are not of one layout: {len(faults)} differences, first {faults[0]}")

    clock_ports = [name for name in clocks if netlist.ports.get(name) == "input"]
    if len(clock_ports) != len(clocks):
        raise InputError(f"clocks {sorted(set(clocks) - set(clock_ports))} are no input ports of the netlist")
    clock_nets = clock_network(netlist, clock_ports, libraries)

    # Sign-off groups
    groups = {group: Tally() for group in GROUPS}
    members = {group: Counter() for group in GROUPS}
    kinds = defaultdict(Tally)
    units = defaultdict(Tally)
    gated = Counter()
    ungated = Counter()
    unnamed = Counter()
    stems = defaultdict(Tally)
    logic = Tally()
    unclocked = []

    named = {}
    for name in netlist.instances:
        unit = unit_of(name)
        if unit is not None:
            named[name] = unit
    reached = traced_units(netlist, named)
    spares_in_use = spares_used(netlist)

    for row in rows:
        instance = netlist.instances.get(row.name)
        outputs = output_nets(netlist, instance) if instance else []
        on_clock = [net in clock_nets for net in outputs]
        if row.cell in libraries:
            group = "macro"
        elif on_clock and all(on_clock):
            group = "clock"
        elif is_register(row.cell):
            group = "sequential"
        else:
            group = "combinational"
        groups[group].add(row)
        members[group][family(row.cell)] += 1
        if group == "macro":
            continue
        logic.add(row)

        clock = None
        if reader.PHYSICAL_CELLS.match(row.cell):
            kind = "physical cells"
        elif row.name.startswith("spare_"):
            kind = "spare cells, in use" if row.name in spares_in_use else "spare cells, idle"
        elif reader.CLOCK_GATE_CELLS.match(row.cell):
            kind = "clock gates"
        elif is_register(row.cell):
            clock = clock_nets.get(netlist.net(instance.pins.get("CLK")))
            if clock is None:
                unclocked.append(row.name)
                kind = "other logic"
            else:
                kind = "registers, gated clock" if clock[1] else "registers, clock from the tree"
        elif any(on_clock) or CLOCK_BUFFER.match(row.name):
            kind = "clock tree buffers"
        elif HOLD_BUFFER.match(row.name):
            kind = "hold buffers"
        elif REPAIR_BUFFER.match(row.name):
            kind = "repair buffers"
        else:
            kind = "other logic"
        kinds[kind].add(row)

        if row.name in named:
            unit = named[row.name]
        else:
            found = reached.get(row.name, frozenset())
            unit = next(iter(found)) if len(found) == 1 else (SHARED if found else UNASSIGNED)
            unnamed[unit] += 1
        units[unit].add(row)
        if kind == "registers, gated clock":
            gated[unit] += 1
        elif kind == "registers, clock from the tree":
            ungated[unit] += 1
            stems[(unit, register_stem(row.name), clock[0])].add(row)

    if unclocked:
        raise InputError(f"{len(unclocked)} registers have no clock from {', '.join(clock_ports)}, "
                         f"first {unclocked[0]}")

    tolerance = arguments.tolerance
    lines = [f"Power of {figures_path.parent} at its own corner and workload",
             f"  {instances_path}", f"  {netlist_path}", f"  {def_path}"]
    macro_counts = Counter(row.cell for row in rows if row.cell in libraries)
    added = sum(adders[name] * count for name, count in macro_counts.items())
    table, faults = group_table(groups, members, added, figures, tolerance)
    lines += table

    name, library = next(iter(libraries.items()))
    macro_rows = [row for row in rows if row.cell == name]
    clock = clock_nets.get(netlist.net(netlist.instances[macro_rows[0].name].pins.get("clk")))
    if clock is None:
        raise InputError(f"clk of {macro_rows[0].name} is on no clock net")
    note = next((text for text in power_notes if name in text), "")
    table, macro_faults = macro_table(macro_rows, library, adders[name], clocks[clock[0]]["period_ns"],
                                      note, figures, tolerance)
    lines += table
    faults += macro_faults

    lines += kind_table(kinds, logic)
    lines += unit_table(units, gated, ungated, unnamed)
    lines += ungated_table(stems)
    return lines, faults


def main():
    parser = argparse.ArgumentParser(description="Break the sign-off power of a layout down.")
    parser.add_argument("--signoff", required=True, help="sign-off output folder with report.json and power/")
    parser.add_argument("--instances", help="instance power table, default SIGNOFF/power/instances.tsv")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--limits", default="signoff/spe.limits.toml")
    parser.add_argument("--macro-lib", help="macro Liberty, default the platform's")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--tolerance", type=float, default=0.05, help="mW allowed against report.json")
    parser.add_argument("--report", help="file that also receives the tables")
    arguments = parser.parse_args()

    try:
        lines, faults = breakdown(arguments)
    except (InputError, OSError) as error:
        print(f"POWER FAIL: {error}")
        return 1

    lines += [f"fault: {fault}" for fault in faults]
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if arguments.report:
        Path(arguments.report).parent.mkdir(parents=True, exist_ok=True)
        Path(arguments.report).write_text(text)
    if faults:
        print(f"POWER FAIL: {len(faults)} sums do not match")
        return 1
    print("POWER PASS: groups, macro adder and parts match report.json")
    return 0


if __name__ == "__main__":
    sys.exit(main())
