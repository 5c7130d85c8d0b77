#!/usr/bin/env python3
# ============================================================================
# bank_paths.py
# Bank paths by class beside each bank's clock lead
# ============================================================================
"""Prints, for each bank of one layout, its clock lead over the mean register
clock at SS and the worst slack of its three path classes:

  read        from the bank's clock through its rd_out pins into the lane
              capture registers
  address     into the bank's addr_in, ce_in and we_in pins
  write data  into the bank's wd_in pins

Setup is read at SS, hold at FF and at SS, in the functional mode, from the
tables of scripts/bank_paths.tcl (one a corner), and the hold of the bank
inputs at FF in the shift mode from the table that sign-off writes in
timing/shift/FF/sta.tsv. OpenSTA passes no clock through a clock gate whose
test enable is held at 1, so the project's own session cannot time the
shift mode; sign-off's table gives each bank input pin its worst hold path.
A bank input's hold slack holds the bank's own 50 ps hold requirement. The
leads come from the bank rows of the project's clock report at SS, and the
hold buffers that end at each bank's inputs from the hold check's table.
A missing table, a bank or class without a row, or a bank without a lead
is an error.

    bank_paths.py --ss TSV --ff TSV --shift-sta TSV --clock-report FILE
                  [--hold-buffers TSV] [--out FILE]
"""

import argparse
import csv
import math
import re
import sys
from pathlib import Path

BANK = re.compile(r"gen_bank\\?\[(\d+)\\?\]\.u_sram\.u_ram/(\w+)")
INPUT_CLASS = {"addr_in": "address", "ce_in": "address", "we_in": "address", "wd_in": "write data"}
LEAD_ROW = re.compile(r"^\S+\s+gen_bank\[(\d+)\]\.u_sram\.u_ram/clk\s+(\S+)\s+(\S+)\s+(\S+)")
# Column title, class, source, check
COLUMNS = (
    ("read setup SS", "read", "SS", "setup"),
    ("read hold FF", "read", "FF", "hold"),
    ("address setup SS", "address", "SS", "setup"),
    ("address hold FF", "address", "FF", "hold"),
    ("address hold FF shift", "address", "shift", "hold"),
    ("address hold SS", "address", "SS", "hold"),
    ("write data setup SS", "write data", "SS", "setup"),
    ("write data hold FF", "write data", "FF", "hold"),
    ("write data hold FF shift", "write data", "shift", "hold"),
    ("write data hold SS", "write data", "SS", "hold"),
)


class BankPathError(Exception):
    pass


def read_session(path):
    """{(bank, class, check): slack in ps} from a table of bank_paths.tcl."""
    table = {}
    with Path(path).open() as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 8:
                raise BankPathError(f"{path}: row with {len(fields)} fields: {line.strip()}")
            table[(int(fields[2]), fields[3], fields[4])] = float(fields[5])
    if not table:
        raise BankPathError(f"{path}: no rows")
    return table


def read_signoff_inputs(path):
    """{(bank, class, 'hold'): worst hold slack in ps} of the bank input pins."""
    table = {}
    rows = 0
    with Path(path).open() as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1] != "min":
                continue
            if len(fields) < 7:
                raise BankPathError(f"{path}: slack row with {len(fields)} fields: {line.strip()}")
            rows += 1
            match = BANK.search(fields[5])
            if not match or match.group(2) not in INPUT_CLASS:
                continue
            key = (int(match.group(1)), INPUT_CLASS[match.group(2)], "hold")
            table[key] = min(table.get(key, math.inf), float(fields[4]) * 1000.0)
    if rows == 0:
        raise BankPathError(f"{path}: no hold rows")
    return table


def read_leads(path):
    leads = {}
    with Path(path).open() as handle:
        for line in handle:
            match = LEAD_ROW.match(line)
            if match:
                leads[int(match.group(1))] = (float(match.group(2)), float(match.group(3)))
    if not leads:
        raise BankPathError(f"{path}: no bank rows (a clock report with bank leads is needed)")
    return leads


def read_hold_buffers(path):
    counts = {}
    with Path(path).open() as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            if row["class"] != "SRAM input":
                continue
            match = BANK.search(row["first_endpoint"])
            if not match:
                raise BankPathError(f"{path}: SRAM input buffer {row['buffer']} ends at {row['first_endpoint']}")
            counts[int(match.group(1))] = counts.get(int(match.group(1)), 0) + 1
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--ss", required=True, help="bank_paths.tcl table at SS, functional mode")
    parser.add_argument("--ff", required=True, help="bank_paths.tcl table at FF, functional mode")
    parser.add_argument("--shift-sta", required=True, help="sign-off's timing/shift/FF/sta.tsv")
    parser.add_argument("--clock-report", required=True, help="the project's clock report at SS")
    parser.add_argument("--hold-buffers", help="hold_buffers.tsv of the hold check")
    parser.add_argument("--out", help="file to write (default: standard output)")
    args = parser.parse_args()

    try:
        leads = read_leads(args.clock_report)
        sources = {"SS": read_session(args.ss), "FF": read_session(args.ff),
                   "shift": read_signoff_inputs(args.shift_sta)}
        buffers = read_hold_buffers(args.hold_buffers) if args.hold_buffers else None
        banks = sorted(leads)
        for bank in banks:
            for title, cls, source, check in COLUMNS:
                if (bank, cls, check) not in sources[source]:
                    raise BankPathError(f"bank {bank}: no {title} figure")
    except (BankPathError, OSError, KeyError, ValueError) as error:
        print(f"bank_paths: {error}", file=sys.stderr)
        return 1

    header = ["bank", "arrival", "lead"] + [title for title, *_ in COLUMNS]
    if buffers is not None:
        header.append("input hold buffers")
    lines = ["\t".join(header)]
    worst = {title: math.inf for title, *_ in COLUMNS}
    for bank in banks:
        arrival, lead = leads[bank]
        row = [str(bank), f"{arrival:.1f}", f"{lead:.1f}"]
        for title, cls, source, check in COLUMNS:
            value = sources[source][(bank, cls, check)]
            worst[title] = min(worst[title], value)
            row.append(f"{value:.1f}")
        if buffers is not None:
            row.append(str(buffers.get(bank, 0)))
        lines.append("\t".join(row))
    lead_values = [leads[bank][1] for bank in banks]
    row = ["worst", "-", f"{min(lead_values):.1f}..{max(lead_values):.1f}"]
    row += [f"{worst[title]:.1f}" for title, *_ in COLUMNS]
    if buffers is not None:
        row.append(str(sum(buffers.values())))
    lines.append("\t".join(row))

    text = "\n".join(lines) + "\n"
    if args.out:
        Path(args.out).write_text(text)
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
