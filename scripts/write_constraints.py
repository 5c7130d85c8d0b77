#!/usr/bin/env python3
# ============================================================================
# write_constraints.py
# Constraints of every grade from one template a mode
# ============================================================================

"""Write constraints/<grade>_<mode>.sdc from the grade table and mode templates.

A budget is the grade's share of its period in whole ps, and a share that
gives a fraction of a ps stops the script rather than being rounded.
"""

import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
MODES = {
    "func": "Functional mode constraints",
    "shift": "Scan shift mode constraints",
}
RULE = "# " + "=" * 76
PLACEHOLDER = re.compile(r"@([A-Z_]+)@")

# Budgets in the sign-off configuration: port pattern, modes the entry names
# (None for every mode), the share that sets its budget, and its budget keys
TOML_BUDGETS = [
    ("scan_in*", None, "scan", ("input_ns",)),
    ("scan_out*", None, "scan", ("output_ns",)),
    ("weight_*", ["shift"], "weight", ("input_ns", "output_ns")),
    ("load_*", ["shift"], "load", ("input_ns", "output_ns")),
    ("result_*", ["shift"], "result", ("input_ns", "output_ns")),
    ("ahb_*", ["shift"], "ahb", ("input_ns", "output_ns")),
]


class InputError(Exception):
    pass


def budget(period_ps, share, name):
    if not isinstance(period_ps, int) or not isinstance(share, int):
        raise InputError(f"{name}: period and share must be whole numbers")
    if not 0 < share < 100:
        raise InputError(f"{name}: a share of {share}% lies outside 1 to 99%")
    if (period_ps * share) % 100:
        raise InputError(f"{name}: {share}% of {period_ps} ps is {period_ps * share / 100} ps, "
                         "not a whole ps")
    return period_ps * share // 100


def field(entry, key, where):
    if key not in entry:
        raise InputError(f"{where}: no {key}")
    return entry[key]


def values(grade, entry, source):
    where = f"{source}, grade {grade}"
    core = field(entry, "core_period_ps", where)
    hclk = field(entry, "hclk_period_ps", where)
    table = {"CORE_PERIOD": core, "HCLK_PERIOD": hclk, "BANK": entry.get("bank", "fakeram7_256x32")}
    shares = {}
    for period, key in ((core, "core_shares"), (hclk, "hclk_shares")):
        for port, share in field(entry, key, where).items():
            if port in shares:
                raise InputError(f"{where}: {port} has a share of both periods")
            table[f"{port.upper()}_SHARE"] = share
            table[f"{port.upper()}_BUDGET"] = budget(period, share, f"{grade} {port}")
            shares[port] = table[f"{port.upper()}_BUDGET"]
    return table, shares


def render(grade, entry, mode, template, table):
    def fill(match):
        name = match.group(1)
        if name not in table:
            raise InputError(f"{template}: no value for @{name}@ in grade {grade}")
        return str(table[name])

    lines = [line for line in template.read_text().splitlines() if not line.startswith("#@")]
    body = PLACEHOLDER.sub(fill, "\n".join(lines) + "\n")
    header = [
        RULE,
        f"# {grade}_{mode}.sdc",
        f"# {MODES[mode]} of {field(entry, 'title', grade)}",
        RULE,
        "",
        f"# Written by scripts/write_constraints.py from constraints/{mode}.sdc.in",
        "# and constraints/grades.json. Change those and run make constraints.",
    ]
    return "\n".join(header) + "\n" + body


def toml_misses(grade, shares):
    path = ROOT / "signoff" / f"{grade}.toml"
    config = tomllib.loads(path.read_text())
    entries = config.get("timing", {}).get("port", [])
    misses = []
    for pattern, modes, port, keys in TOML_BUDGETS:
        found = [e for e in entries if e.get("name") == pattern and e.get("modes") == modes]
        if len(found) != 1:
            misses.append(f"{path.name}: {len(found)} [[timing.port]] entries for {pattern} "
                          f"in modes {modes or 'all'}, 1 expected")
            continue
        wanted = shares[port] / 1000.0
        for key in keys:
            if key not in found[0]:
                misses.append(f"{path.name}: {pattern} has no {key}")
                continue
            low, high = found[0][key]
            if low != 0.0 or abs(high - wanted) > 1e-9:
                misses.append(f"{path.name}: {pattern} {key} = [{low}, {high}], "
                              f"[0.0, {wanted:g}] from the {port} share")
    return misses


def shown(path):
    try:
        return str(path.resolve().relative_to(ROOT))
    except ValueError:
        return str(path)


# Functional budgets of the specification's limits: port pattern and share.
# A limit gives each budget as a percentage of the period or in ns.
LIMIT_BUDGETS = [
    ("weight_*", "weight"),
    ("load_*", "load"),
    ("result_*", "result"),
    ("ahb_*", "ahb"),
]


def limit_misses(grade, entry, shares):
    path = ROOT / "signoff" / f"{grade}.limits.toml"
    entries = tomllib.loads(path.read_text()).get("timing", {}).get("port", [])
    all_shares = dict(entry["core_shares"], **entry["hclk_shares"])
    misses = []
    for pattern, port in LIMIT_BUDGETS:
        found = [e for e in entries if e.get("name") == pattern and e.get("modes") == ["func"]]
        if len(found) != 1:
            misses.append(f"{path.name}: {len(found)} [[timing.port]] entries for {pattern} in func, 1 expected")
            continue
        keys = [k for k in ("input_pct", "output_pct", "input_ns", "output_ns") if k in found[0]]
        if sorted(k.split("_")[0] for k in keys) != ["input", "output"]:
            misses.append(f"{path.name}: {pattern} has {keys or 'no budgets'}, one input and one output expected")
            continue
        for key in keys:
            low, high = found[0][key]
            wanted = all_shares[port] if key.endswith("_pct") else shares[port] / 1000.0
            if low != 0 or abs(high - wanted) > 1e-9:
                misses.append(f"{path.name}: {pattern} {key} = [{low}, {high}], the grade table gives "
                              f"[0, {wanted:g}]")
    return misses


def design_misses(grade, entry):
    config = tomllib.loads((ROOT / "signoff" / f"{grade}.toml").read_text())
    path = ROOT / field(config, "design", f"signoff/{grade}.toml")
    design = json.loads(path.read_text())
    clocks = {field(clock, "port", shown(path)): clock for clock in field(design, "clocks", shown(path))}
    misses = []
    for port, key in (("clk_core", "core_period_ps"), ("hclk", "hclk_period_ps")):
        wanted = entry[key] / 1000.0
        clock = clocks.get(port)
        if clock is None:
            misses.append(f"{shown(path)}: no clock {port}")
            continue
        for name in ("period_ns", "target_ns"):
            if abs(clock.get(name, -1.0) - wanted) > 1e-9:
                misses.append(f"{shown(path)}: {port} {name} = {clock.get(name)}, {wanted:g} in the grade table")
    return misses


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--check", action="store_true",
                        help="write nothing; fail where a file differs from the templates and table")
    parser.add_argument("--grades", default=str(ROOT / "constraints" / "grades.json"))
    parser.add_argument("--out", default=str(ROOT / "constraints"))
    arguments = parser.parse_args()

    table_file = Path(arguments.grades)
    grades = field(json.loads(table_file.read_text()), "grades", shown(table_file))
    out = Path(arguments.out)
    misses = []
    written = 0
    for grade, entry in grades.items():
        table, shares = values(grade, entry, shown(table_file))
        for mode in MODES:
            text = render(grade, entry, mode, ROOT / "constraints" / f"{mode}.sdc.in", table)
            target = out / f"{grade}_{mode}.sdc"
            if arguments.check:
                if not target.is_file():
                    misses.append(f"{shown(target)}: missing")
                elif target.read_text() != text:
                    misses.append(f"{shown(target)}: differs from constraints/{mode}.sdc.in with the "
                                  f"values of {grade}")
            else:
                target.write_text(text)
                written += 1
        if arguments.check:
            misses.extend(toml_misses(grade, shares))
            misses.extend(limit_misses(grade, entry, shares))
            misses.extend(design_misses(grade, entry))

    if arguments.check:
        for miss in misses:
            print(f"constraints check: {miss}")
        if misses:
            print(f"constraints check: FAIL, {len(misses)} differences")
            return 1
        print(f"constraints check: PASS, {len(grades)} grades x {len(MODES)} modes as written, "
              f"{len(grades) * (len(TOML_BUDGETS) + len(LIMIT_BUDGETS))} port entries of the sign-off "
              f"configurations and limits at their shares, and "
              f"{len(grades)} design files' clocks at the grade's periods")
        return 0
    print(f"constraints: {written} files written to {shown(out)}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (InputError, OSError, ValueError) as error:
        print(f"constraints: FAIL, {error}")
        sys.exit(1)
