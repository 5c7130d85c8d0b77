#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py
# Floorplan, pin, scan and layer targets of the layout
# ============================================================================

import argparse
import fnmatch
import os
import re
import sys
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from def_reader import platform_lefs, read_def, read_lef, read_settings  # noqa: E402

TOLERANCE = 1e-3

# Edge of each port group, by name
PORT_EDGES = [
    ("weight_*", "south"),
    ("load_*", "west"),
    ("result_*", "east"),
    ("ahb_*", "north"),
    ("scan_*", "north"),
    ("hclk", "north"),
    ("hresetn", "north"),
    ("clk_core", "north"),
    ("rst_core_n", "north"),
]

# Cells that a clock or an enable passes on its way from the port, with the
# input pin that it enters
PASS_THROUGH = {"ICG": "CLK", "BUF": "A", "INV": "A", "HB": "A", "CKINV": "A"}


class Check:
    def __init__(self):
        self.lines = []
        self.failures = 0

    def item(self, name, passed, detail):
        self.lines.append(f"{'pass' if passed else 'FAIL'}  {name:<28} {detail}")
        if not passed:
            self.failures += 1

    def note(self, detail):
        self.lines.append(f"note  {detail}")


def edge_of(pin, die):
    left, bottom, right, top = die
    distances = {
        "west": abs(pin.x - left),
        "east": abs(right - pin.x),
        "south": abs(pin.y - bottom),
        "north": abs(top - pin.y),
    }
    return min(distances, key=distances.get)


def row_bounds(layout):
    heights = sorted({row.y for row in layout.rows})
    pitch = min(b - a for a, b in zip(heights, heights[1:]))
    left = min(row.x for row in layout.rows)
    right = max(row.x + row.count * row.step for row in layout.rows)
    return left, heights[0], right, heights[-1] + pitch, pitch


def box_of(component, macros):
    macro = macros[component.master]
    if component.orient in ("E", "W", "FE", "FW"):
        width, height = macro.height, macro.width
    else:
        width, height = macro.width, macro.height
    return component.x, component.y, component.x + width, component.y + height


def pin_height_in_die(component, macro, pin):
    box = macro.pin_boxes[pin][0]
    centre = (box[1] + box[3]) / 2
    if component.orient in ("FS", "S"):
        return component.y + macro.height - centre
    return component.y + centre


def check_outline(check, floorplan, settings, macros, goals):
    left, bottom, right, top, _ = row_bounds(floorplan)
    core_area = (right - left) * (top - bottom)
    cells = 0.0
    for component in floorplan.components.values():
        macro = macros.get(component.master)
        if macro is None:
            check.item("library", False, f"no LEF macro {component.master}")
            continue
        if macro.cell_class.startswith("CORE WELLTAP") or component.master.startswith("TAPCELL"):
            continue
        cells += macro.width * macro.height
    utilization = 100.0 * cells / core_area
    target = float(settings["CORE_UTILIZATION"])
    check.item("utilization", abs(utilization - target) <= 1.0,
               f"{utilization:.2f}% of the core at the floorplan, target {target:.0f}%")

    x0, y0, x1, y1 = floorplan.die
    aspect = (x1 - x0) / (y1 - y0)
    wanted = float(settings["DIE_ASPECT"])
    check.item("outline", abs(aspect - wanted) <= 0.005 * wanted,
               f"die {x1 - x0:.3f} x {y1 - y0:.3f} um, {aspect:.4f}:1")

    # The limits' outline goals, where they give them
    area = (x1 - x0) * (y1 - y0)
    for goal in goals:
        if goal.get("figure") == "die_area_um2":
            check.item("die_area", area <= goal["max"], f"{area:.1f} um2, at most {goal['max']}")
        if goal.get("figure") == "die_aspect":
            check.item("die_aspect", goal["min"] <= aspect <= goal["max"],
                       f"width over height {aspect:.4f}, {goal['min']} to {goal['max']}")


def check_banks(check, placed, settings, macros, banks_wanted):
    master = settings["BANK_MASTER"]

    # Every macro placed is the bank that the limits give power for
    if banks_wanted:
        placed_macros = sorted({c.master for c in placed.components.values()
                                if c.master in macros and macros[c.master].cell_class.startswith("BLOCK")})
        check.item("bank_master", placed_macros == banks_wanted and master in banks_wanted,
                   f"settings {master}, placed {', '.join(placed_macros) or 'none'}, "
                   f"limits {', '.join(banks_wanted)}")
    banks = sorted((c for c in placed.components.values() if c.master == master), key=lambda c: c.name)
    check.item("bank_count", len(banks) == 8, f"{len(banks)} instances of {master}")
    order = sorted(banks, key=lambda c: int(re.search(r"\[(\d+)\]", c.name).group(1)))

    # Banks 0 to n-1 form the south row, flipped, and any further row of n
    # stands north of it unflipped, so that every row's read pins face the
    # band between the rows.
    rows = int(settings.get("BANK_ROWS", "1"))
    per_row = len(order) // rows
    wanted = {c.name: "FS" if i // per_row == 0 else "N" for i, c in enumerate(order)}
    wrong = [f"{c.name} {c.orient}" for c in order if c.orient != wanted[c.name]]
    check.item("bank_orientation", not wrong, f"{rows} row(s), south row FS, others N" if not wrong
               else f"{len(wrong)} wrong, first {', '.join(wrong[:4])}")
    heights = [sorted({round(c.y, 3) for c in order[r * per_row:(r + 1) * per_row]}) for r in range(rows)]
    rising = all(len(h) == 1 for h in heights) and all(a[0] < b[0] for a, b in zip(heights, heights[1:]))
    check.item("bank_row", rising and len(order) == rows * per_row,
               f"{rows} row(s) of {per_row}, bottom edges at {[h[0] for h in heights]} um" if rising
               else f"bottom edges by row {heights}")
    ascending = all(a.x < b.x for r in range(rows)
                    for a, b in zip(order[r * per_row:(r + 1) * per_row], order[r * per_row + 1:(r + 1) * per_row]))
    check.item("bank_order", ascending, "bank k west of bank k+1 in each row" if ascending
               else "banks out of index order")
    unfixed = [c.name for c in banks if c.status != "FIXED"]
    check.item("bank_fixed", not unfixed, "all fixed" if not unfixed else f"not fixed: {', '.join(unfixed)}")
    return order


def check_keepouts(check, floorplan, placed, banks, settings, macros):
    halo_x = float(settings["BANK_HALO_X"])
    halo_y = float(settings["BANK_HALO_Y"])
    _, _, _, _, pitch = row_bounds(floorplan)
    zones = []
    for bank in banks:
        x0, y0, x1, y1 = box_of(bank, macros)
        zones.append((bank.name, x0 - halo_x + TOLERANCE, y0 - halo_y + TOLERANCE,
                      x1 + halo_x - TOLERANCE, y1 + halo_y - TOLERANCE))
    rows_in = []
    for row in floorplan.rows:
        for name, x0, y0, x1, y1 in zones:
            if row.x < x1 and row.x + row.count * row.step > x0 and row.y < y1 and row.y + pitch > y0:
                rows_in.append(row.name)
    check.item("keepout_rows", not rows_in,
               f"no rows within {halo_x} x {halo_y} um of a bank" if not rows_in
               else f"{len(rows_in)} rows inside a halo, first {rows_in[0]}")
    cells_in = []
    for component in placed.components.values():
        if component.master == settings["BANK_MASTER"] or component.master not in macros:
            continue
        x0, y0, x1, y1 = box_of(component, macros)
        for name, zx0, zy0, zx1, zy1 in zones:
            if x0 < zx1 and x1 > zx0 and y0 < zy1 and y1 > zy0:
                cells_in.append(component.name)
    check.item("keepout_cells", not cells_in,
               "no cell inside a bank halo" if not cells_in
               else f"{len(cells_in)} cells inside a halo, first {cells_in[0]}")


def check_pins(check, placed, banks, settings, macros):
    die = placed.die
    wrong = []
    unplaced = []
    for pin in placed.pins.values():
        if pin.use in ("POWER", "GROUND"):
            continue
        if pin.x is None:
            unplaced.append(pin.name)
            continue
        for pattern, edge in PORT_EDGES:
            if fnmatch.fnmatchcase(pin.name, pattern):
                if edge_of(pin, die) != edge:
                    wrong.append(f"{pin.name} on {edge_of(pin, die)}")
                break
        else:
            wrong.append(f"{pin.name} has no edge")
    check.item("pins_placed", not unplaced, f"{len(placed.pins) - 2} signal pins" if not unplaced
               else f"unplaced: {', '.join(unplaced[:8])}")
    check.item("pin_sides", not wrong, "every port group on its edge" if not wrong
               else f"{len(wrong)} wrong, first {', '.join(wrong[:6])}")

    # Lane k's weight bits lie under tile k, between the east edge of the
    # bank west of bank k in its row and that of bank k.
    lanes = len(banks)
    weights = [p for p in placed.pins.values() if re.match(r"weight_data\[\d+\]$", p.name)]
    width = len(weights) // lanes
    left, _, _, _, _ = row_bounds(placed)
    tiles = []
    for bank in banks:
        x0, y0, x1, _ = box_of(bank, macros)
        west = [box_of(b, macros)[2] for b in banks if round(b.y, 3) == round(bank.y, 3) and b.x < bank.x]
        tiles.append((max(west, default=left), x1))
    misplaced = []
    for pin in weights:
        lane = int(re.search(r"\[(\d+)\]", pin.name).group(1)) // width
        if not tiles[lane][0] - TOLERANCE <= pin.x <= tiles[lane][1] + TOLERANCE:
            misplaced.append(pin.name)
    check.item("weight_lanes", not misplaced, f"{len(weights)} bits, lane k under tile k" if not misplaced
               else f"{len(misplaced)} outside their tile, first {misplaced[0]}")

    # Load bits lie within the height of the banks' write data pins.
    bank = banks[0]
    macro = macros[bank.master]
    writes = [pin_height_in_die(bank, macro, name) for name in macro.pin_boxes if name.startswith("wd_in[")]
    low, high = min(writes) - 1.0, max(writes) + 1.0
    loads = [p for p in placed.pins.values() if p.name.startswith("load_data[")]
    outside = [p.name for p in loads if not low <= p.y <= high]
    check.item("load_height", not outside, f"{len(loads)} bits within {low:.2f} to {high:.2f} um" if not outside
               else f"{len(outside)} outside the write data band, first {outside[0]}")


def check_layers(check, placed, settings):
    top = settings["MAX_ROUTING_LAYER"]
    check.item("top_signal_layer", top == "M7", f"signal routing up to {top}")
    high = {"M8", "M9", "Pad"}
    signals = [p for p in placed.pins.values() if p.use not in ("POWER", "GROUND")]
    pins = [p.name for p in signals if p.layer in high]
    wires = sorted(layer for layer in placed.routed_layers if layer in high)
    check.item("signal_layers", not pins and not wires,
               f"{len(signals)} signal pins and all signal wires on M7 or below" if not pins and not wires
               else f"pins {pins[:4]} wires on {wires}")
    supplies = {p.name: p.layer for p in placed.pins.values() if p.use in ("POWER", "GROUND")}
    check.item("supply_pins", bool(supplies) and set(supplies.values()) == {"M9"},
               f"supply pins {supplies}")


def drivers_and_loads(placed, macros):
    drivers = {}
    loads = {}
    pin_nets = {}
    for net, terms in placed.nets.items():
        for instance, pin in terms:
            if instance == "PIN":
                port = placed.pins.get(pin)
                if port and port.direction == "INPUT":
                    drivers[net] = ("PIN", pin)
                else:
                    loads.setdefault(net, []).append(("PIN", pin))
                continue
            component = placed.components.get(instance)
            direction = macros[component.master].directions.get(pin, "INPUT") if component else "INPUT"
            pin_nets[(instance, pin)] = net
            if direction == "OUTPUT":
                drivers[net] = (instance, pin)
            else:
                loads.setdefault(net, []).append((instance, pin))
    return drivers, loads, pin_nets


def passes_through(master):
    for prefix, pin in PASS_THROUGH.items():
        if master.startswith(prefix):
            return pin
    return None


def source_port(placed, drivers, pin_nets, instance, pin):
    net = pin_nets.get((instance, pin))
    for _ in range(64):
        if net is None or net not in drivers:
            return None
        source, source_pin = drivers[net]
        if source == "PIN":
            return source_pin
        through = passes_through(placed.components[source].master)
        if through is None:
            return None
        net = pin_nets.get((source, through))
    return None


def scan_successors(placed, loads, pin_nets, net):
    """SI pins and scan output ports that a net reaches through buffers and
    inverters, which repair may have put on a chain."""
    found = []
    pending = [net]
    visited = set()
    while pending:
        current = pending.pop()
        if current in visited:
            continue
        visited.add(current)
        for instance, pin in loads.get(current, []):
            if instance == "PIN":
                if pin.startswith("scan_out["):
                    found.append(("PIN", pin))
                continue
            master = placed.components[instance].master
            if master.startswith("SDF") and pin == "SI":
                found.append((instance, pin))
            elif not master.startswith("ICG") and passes_through(master) == pin:
                output = pin_nets.get((instance, "Y"))
                if output:
                    pending.append(output)
    return found


def check_scan(check, placed, settings, macros):
    drivers, loads, pin_nets = drivers_and_loads(placed, macros)
    flops = {name for name, c in placed.components.items() if c.master.startswith("SDF")}
    # Spare flip-flops stay off the chains, and are listed by name.
    spare_pattern = settings.get("SPARE_PATTERN", "")
    registers = [name for name, c in placed.components.items() if re.match(r"(DFF|DHL|DLL)", c.master)]
    spares = sorted(name for name in registers if spare_pattern and fnmatch.fnmatchcase(name, spare_pattern))
    plain = sorted(name for name in registers if name not in spares)
    check.item("scan_flops", not plain, f"{len(flops)} scan flops, {len(spares)} spare flip-flops off the chains"
               if not plain else f"{len(plain)} registers without scan, first {plain[0]}")
    for name in spares:
        check.note(f"spare flip-flop {name} ({placed.components[name].master}) off the chains")

    # scan_enable reaches every SE pin through buffers alone, as a tree.
    enables = [(n, "SE") for n, c in placed.components.items()
               if c.master.startswith("SDF") or c.master.startswith("ICG")]
    off = [name for name, pin in enables if source_port(placed, drivers, pin_nets, name, pin) != "scan_enable"]
    check.item("scan_enable", not off, f"{len(enables)} test enables on scan_enable" if not off
               else f"{len(off)} off scan_enable, first {off[0]}")
    enable_nets = {pin_nets.get((name, pin)) for name, pin in enables}
    largest = max((len(loads.get(net, [])) for net in enable_nets), default=0)
    port_loads = loads.get(placed.pins["scan_enable"].net, [])
    direct = [instance for instance, pin in port_loads
              if instance == "PIN" or not placed.components[instance].master.startswith("BUF")]
    check.item("scan_enable_tree", len(enable_nets) > 1 and not direct,
               f"port drives {len(port_loads)} buffers, {len(enable_nets)} leaf nets, at most {largest} loads each"
               if not direct else f"port drives {len(direct)} loads other than buffers")

    sync_first = settings["SCAN_SYNC_FIRST_STAGE"]
    chains = int(settings["SCAN_CHAINS"])
    seen = set()
    for chain in range(chains):
        name = f"chain {chain}"
        net = placed.pins.get(f"scan_in[{chain}]").net if f"scan_in[{chain}]" in placed.pins else None
        members = []
        ended = False
        for _ in range(len(flops) + 1):
            if net is None:
                break
            targets = scan_successors(placed, loads, pin_nets, net)
            if targets == [("PIN", f"scan_out[{chain}]")]:
                ended = True
                break
            if len(targets) != 1 or targets[0][0] == "PIN":
                break
            members.append(targets[0][0])
            net = pin_nets.get((targets[0][0], "QN"))
        clocks = {source_port(placed, drivers, pin_nets, flop, "CLK") for flop in members}
        problems = []
        if not ended:
            problems.append("does not reach its scan_out")
        if len(clocks) != 1 or None in clocks:
            problems.append(f"clocks {sorted(str(c) for c in clocks)}")
        if members and fnmatch.fnmatchcase(members[-1], sync_first):
            problems.append(f"ends on synchronizer stage {members[-1]}")
        if seen & set(members):
            problems.append("shares flops with another chain")
        seen |= set(members)
        clock = next(iter(clocks)) if len(clocks) == 1 else "?"
        check.item(f"scan_{name.replace(' ', '_')}", not problems,
                   f"scan_in[{chain}] to scan_out[{chain}], {len(members)} flops on {clock}"
                   if not problems else "; ".join(problems))
    check.item("scan_coverage", seen == flops, f"{len(seen)} of {len(flops)} scan flops in chains")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", nargs="+", default=["flow/settings.mk"],
                        help="settings files, a later one overriding an earlier")
    parser.add_argument("--limits", help="the grade's limits, for its bank and outline goals")
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    settings = {}
    for path in arguments.settings:
        settings.update(read_settings(path))
    limits = tomllib.loads(Path(arguments.limits).read_text()) if arguments.limits else {}
    goals = limits.get("goal", [])
    banks_wanted = sorted(limits.get("power", {}).get("macro_mw", {}))
    macros = read_lef(platform_lefs(settings, os.environ.get("FLOW_HOME", "/opt/orfs/flow")))
    floorplan = read_def(arguments.floorplan)
    placed = read_def(arguments.placed)

    check = Check()
    check_outline(check, floorplan, settings, macros, goals)
    banks = check_banks(check, placed, settings, macros, banks_wanted)
    check_keepouts(check, floorplan, placed, banks, settings, macros)
    check_pins(check, placed, banks, settings, macros)
    check_layers(check, placed, settings)
    check_scan(check, placed, settings, macros)

    verdict = "PASS" if check.failures == 0 else f"FAIL ({check.failures})"
    check.lines.append(f"floorplan check: {verdict}")
    Path(arguments.report).write_text("\n".join(check.lines) + "\n")
    print("\n".join(check.lines))
    return 0 if check.failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
