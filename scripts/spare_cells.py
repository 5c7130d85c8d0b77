#!/usr/bin/env python3
# ============================================================================
# spare_cells.py
# Spare cell groups of a layout against the settings
# ============================================================================

import argparse
import re
import statistics
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from def_reader import platform_lefs, read_def, read_lef, read_settings  # noqa: E402


def expected_groups(layout, settings):
    lanes = {int(match.group(1)) for name in layout.components
             for match in [re.match(r"^gen_lane\[(\d+)\]\.", name)] if match}
    groups = [f"tile{lane}" for lane in sorted(lanes)]
    groups += [entry.split(":")[0] for entry in settings["SPARE_UNIT_GROUPS"].split()]
    kinds = []
    for entry in settings["SPARE_CELLS"].split():
        kind, count = entry.split(":")
        kinds += [(kind, index) for index in range(int(count))]
    return groups, kinds


def main():
    parser = argparse.ArgumentParser(description="Check the spare cells of a layout.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", default="flow/settings.mk")
    parser.add_argument("--flow-home", default="/opt/orfs/flow")
    parser.add_argument("--stage", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    layout = read_def(arguments.def_file)
    macros = read_lef(platform_lefs(settings, arguments.flow_home))
    flavor = settings["SPARE_FLAVOR"]
    tie_master = f"{settings['SPARE_TIE']}_ASAP7_75t_{flavor}"
    reach = float(settings["SPARE_REACH"])
    groups, kinds = expected_groups(layout, settings)

    # Pin to net, and each net's driver
    net_of = {}
    for net, terms in layout.nets.items():
        for instance, pin in terms:
            net_of[(instance, pin)] = net
    driver_of = {}
    for net, terms in layout.nets.items():
        for instance, pin in terms:
            component = layout.components.get(instance)
            macro = macros.get(component.master) if component else None
            if macro and macro.directions.get(pin) == "OUTPUT":
                driver_of[net] = component

    faults = []
    rows = []
    expected = 0
    for group in groups:
        members = []
        in_use = 0
        for kind, index in kinds:
            expected += 1
            name = f"spare_{group}_{kind}_{index}".lower()
            component = layout.components.get(name)
            if component is None:
                faults.append(f"{name} is missing")
                continue
            master = f"{kind}_ASAP7_75t_{flavor}"
            if component.master != master:
                faults.append(f"{name} is {component.master}, not {master}")
            if component.status not in ("PLACED", "FIXED"):
                faults.append(f"{name} is {component.status}")
            members.append(component)

            macro = macros.get(component.master)
            if macro is None:
                faults.append(f"{name}: no LEF view of {component.master}")
                continue
            outputs = [pin for pin, direction in macro.directions.items() if direction == "OUTPUT"]
            used = any(len(layout.nets.get(net_of.get((name, pin)), [])) > 1 for pin in outputs)
            in_use += used
            for pin, direction in macro.directions.items():
                if direction != "INPUT":
                    continue
                net = net_of.get((name, pin))
                if net is None:
                    faults.append(f"{name}/{pin} is not connected")
                elif pin != "CLK" and not used:
                    driver = driver_of.get(net)
                    if driver is None or driver.master != tie_master:
                        faults.append(f"{name}/{pin} is on {net}, not on a {tie_master} output")

        if not members:
            continue
        centre_x = statistics.median(component.x for component in members)
        centre_y = statistics.median(component.y for component in members)
        for component in members:
            distance = abs(component.x - centre_x) + abs(component.y - centre_y)
            if distance > reach:
                faults.append(f"{component.name} stands {distance:.1f} um from its group, "
                              f"more than {reach:g} um")
        flops = sum(component.master.startswith("DFF") for component in members)
        rows.append((group, len(members), flops, in_use, centre_x, centre_y,
                     min(c.x for c in members), max(c.x for c in members),
                     min(c.y for c in members), max(c.y for c in members)))

    found = sum(row[1] for row in rows)
    strays = sorted(name for name, component in layout.components.items()
                    if name.startswith("spare_") and component.master != tie_master
                    and not any(name.startswith(f"spare_{group}_") for group in groups))
    faults += [f"{name} belongs to no group" for name in strays]

    report = [f"spare cells at {arguments.stage}: {arguments.def_file}",
              f"{'group':<10} {'cells':>5} {'flops':>5} {'in use':>6} {'x_um':>8} {'y_um':>8}  "
              f"{'x range':>15} {'y range':>15}"]
    report += [f"{group:<10} {cells:>5} {flops:>5} {used:>6} {x:>8.2f} {y:>8.2f}  "
               f"{low_x:>7.2f}-{high_x:<7.2f} {low_y:>7.2f}-{high_y:<7.2f}"
               for group, cells, flops, used, x, y, low_x, high_x, low_y, high_y in rows]
    report += [f"fault: {fault}" for fault in faults]
    report.append(f"spare cells {found} of {expected} in {len(rows)} groups")
    Path(arguments.report).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.report).write_text("\n".join(report) + "\n")

    if faults or not expected:
        for fault in faults[:20]:
            print(f"  {fault}")
        print(f"spare cells {arguments.stage}: FAIL, {len(faults)} faults, see {arguments.report}")
        return 1
    print(f"spare cells {arguments.stage}: {found} of {expected} in {len(rows)} groups, PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
