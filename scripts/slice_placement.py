#!/usr/bin/env python3
# ============================================================================
# slice_placement.py
# Slice placement figure of the lane datapath registers
# ============================================================================

import argparse
import csv
import re
import statistics
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from def_reader import read_def, read_settings  # noqa: E402


def lane_registers(layout, settings):
    groups = settings["SLICE_GROUPS"].split()
    lane_pattern = re.escape(settings["SLICE_LANE"]).replace("%d", r"(\d+)")
    pattern = re.compile(rf"^{lane_pattern}\.(\w+)\[(\d+)\]")
    found = {}
    for name in layout.components:
        match = pattern.match(name)
        if match and match.group(2) in groups:
            found[name] = (int(match.group(1)), match.group(2), int(match.group(3)))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--sites", required=True)
    parser.add_argument("--settings", nargs="+", default=["flow/settings.mk"],
                        help="settings files, a later one overriding an earlier")
    parser.add_argument("--stage", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    settings = {}
    for path in arguments.settings:
        settings.update(read_settings(path))
    limit = float(settings["SLICE_LIMIT"])
    layout = read_def(arguments.def_file)
    row_heights = sorted({row.y for row in layout.rows})
    row_height = min(b - a for a, b in zip(row_heights, row_heights[1:]))

    with open(arguments.sites) as handle:
        sites = {row["instance"]: row for row in csv.DictReader(handle, delimiter="\t")}

    registers = lane_registers(layout, settings)
    if not registers:
        print(f"slice placement: no lane datapath registers found in {arguments.def_file}")
        return 1

    # A register counts when the slice script placed it and it still lies in
    # its assigned row or the next one, within one row height along the row.
    held = 0
    moved = []
    missing = []
    offsets = {}
    for name, (lane, group, bit) in sorted(registers.items()):
        component = layout.components[name]
        site = sites.get(name)
        if site is None or component.status == "UNPLACED":
            missing.append(name)
            continue
        dx = abs(component.x - float(site["x_um"]))
        dy = abs(component.y - float(site["y_um"]))
        if dy <= row_height + 1e-6 and dx <= row_height + 1e-6:
            held += 1
        else:
            moved.append((name, dx, dy))
        centre = component.y + row_height / 2
        offsets.setdefault(group, []).append(abs(centre - float(site["pin_y_um"])))

    share = 100.0 * held / len(registers)
    lines = [
        f"stage                 {arguments.stage}",
        f"layout                {arguments.def_file}",
        f"lane_registers        {len(registers)}",
        f"script_placed         {len(registers) - len(missing)}",
        f"within_one_row        {held}",
        f"slice_placement_pct   {share:.2f}",
        f"limit_pct             {limit:.2f}",
        "",
        "Distance from each register's centre to its read pin, in um:",
        f"{'group':<18} {'count':>6} {'mean':>8} {'max':>8}",
    ]
    for group in settings["SLICE_GROUPS"].split():
        values = offsets.get(group, [])
        if values:
            lines.append(f"{group:<18} {len(values):>6} {statistics.mean(values):>8.3f} {max(values):>8.3f}")
    if moved:
        lines.append("")
        lines.append("Registers off their assigned site (dx, dy in um):")
        for name, dx, dy in sorted(moved, key=lambda item: -max(item[1], item[2]))[:40]:
            lines.append(f"  {name}  {dx:.3f} {dy:.3f}")
    if missing:
        lines.append("")
        lines.append(f"Registers without a scripted site: {len(missing)}")
        for name in missing[:40]:
            lines.append(f"  {name}")

    verdict = "PASS" if share >= limit else "FAIL"
    lines.append("")
    lines.append(f"slice placement {arguments.stage}: {share:.2f}% of {len(registers)} lane registers, {verdict}")
    Path(arguments.report).write_text("\n".join(lines) + "\n")
    print(lines[-1])
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
