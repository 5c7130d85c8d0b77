#!/usr/bin/env python3
# ============================================================================
# endpoint_classes.py
# Setup slack of spe by endpoint class
# ============================================================================
"""Groups setup endpoints into the path classes of the design specification
(section 4.12) and prints, for each class, how many endpoints lie below 0,
50, 100 and 200 ps of slack, the worst slack, and the worst endpoint with its
startpoint.

The input is a table of rows 'slack, max, setup, 0, slack in ns, endpoint,
startpoint', as sign-off writes in timing/MODE/CORNER/sta.tsv and as the
layout stages write with write_endpoint_slacks (flow/report.tcl). Other rows
are skipped. A file with no setup row is an error, and so is an endpoint that
no class takes when --strict is given.

    endpoint_classes.py TABLE [--period-shift NS] [--out FILE]

--period-shift subtracts the given time from every slack, to read a 1.0 ns
table as it would stand at a shorter period (for register paths only;
ports keep their share of the period, which this cannot follow).
"""

import argparse
import re
import sys

# Class name, description, endpoint pattern, startpoint pattern or None.
# The first class that matches takes the endpoint.
CLASSES = [
    ("scan", "scan data inputs and scan outputs",
     r"/SI$|^scan_out", None),
    ("weight_capture", "weight port capture of the weight inputs",
     r"u_weight_port\.gen_capture\[\d+\]\.capture_slice", None),
    ("weight_retry", "weight port retry and ready",
     r"u_weight_port\.(retry|capture_valid)|^weight_ready$", None),
    ("multiplier_stage1", "lane multiplier first stage",
     r"u_lane_datapath\.product_stage1\[", None),
    ("multiplier_stage2", "lane multiplier second stage",
     r"u_lane_datapath\.product_stage2\[", None),
    ("adder_tree", "lane adder tree",
     r"u_lane_datapath\.tree_(sum|first|final)", None),
    ("accumulator", "lane accumulator loop",
     r"u_lane_datapath\.accumulator\[", None),
    ("bank_pins", "bank address, enable and data pins",
     r"gen_bank\[\d+\]\.u_sram\.u_ram/", None),
    ("bank_pointer_gate", "bank arbiter pointer gate enable",
     r"u_bank_arbiter\.u_mask_gate\.u_icg/ENA$", None),
    ("bank_arbiter", "bank arbiter state",
     r"u_bank_arbiter\.", None),
    ("lane_stall", "lane control stall flags",
     r"u_lane_control\.(retry|lane_retry|lane_fresh|reserved|served|token_mark)(\$|$|/)", None),
    ("requantizer_stage1", "requantizer first stage",
     r"u_requantizer\.stage1_", None),
    ("requantizer_later", "requantizer later stages",
     r"u_requantizer\.", None),
    ("result_port", "result port and result outputs",
     r"^result_|u_result_port\.", None),
    ("clock_gate_enables", "other clock gate enables",
     r"u_icg/ENA$", None),
    ("lane_control", "lane control, other registers",
     r"u_lane_control\.", None),
    ("lane_datapath", "lane datapath, other registers",
     r"u_lane_datapath\.", None),
    ("lane_fifo", "lane FIFO",
     r"u_lane_fifo\.", None),
    ("load_port", "activation load port",
     r"u_load_port\.|^load_", None),
    ("result_collector", "result collector",
     r"u_result_collector\.", None),
    ("registers", "register file, bridge and AHB slave",
     r"u_registers\.|u_register_bridge\.|u_ahb_slave\.|^ahb_", None),
    ("slot_control", "slot control",
     r"u_slot_control\.", None),
    ("other", "anything else", r".", None),
]

BOUNDS_PS = (0, 50, 100, 200)


def read_rows(path):
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) < 7 or fields[1] != "max" or fields[2] != "setup":
                continue
            try:
                slack_ns = float(fields[4])
            except ValueError:
                raise SystemExit(f"{path}:{number}: slack '{fields[4]}' is not a number")
            rows.append((slack_ns * 1000.0, fields[5], fields[6]))
    if not rows:
        raise SystemExit(f"{path}: no setup slack rows")
    return rows


def classify(endpoint, startpoint):
    for name, _, end_pattern, start_pattern in CLASSES:
        if re.search(end_pattern, endpoint) and (start_pattern is None or re.search(start_pattern, startpoint)):
            return name
    return "other"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("table")
    parser.add_argument("--period-shift", type=float, default=0.0, help="ns taken off every slack")
    parser.add_argument("--out")
    parser.add_argument("--strict", action="store_true", help="fail on endpoints in class other")
    args = parser.parse_args()

    rows = read_rows(args.table)
    shift_ps = args.period_shift * 1000.0
    stats = {name: {"count": 0, "below": [0] * len(BOUNDS_PS), "worst": None} for name, *_ in CLASSES}
    for slack, endpoint, startpoint in rows:
        slack -= shift_ps
        entry = stats[classify(endpoint, startpoint)]
        entry["count"] += 1
        for index, bound in enumerate(BOUNDS_PS):
            if slack < bound:
                entry["below"][index] += 1
        if entry["worst"] is None or slack < entry["worst"][0]:
            entry["worst"] = (slack, endpoint, startpoint)

    lines = [f"# {args.table}: {len(rows)} setup endpoints"
             + (f", slack less {args.period_shift} ns" if shift_ps else "")]
    lines.append("%-20s %7s %6s %6s %6s %6s %9s  %s" % (
        "class", "ends", "<0", "<50", "<100", "<200", "worst_ps", "worst endpoint <- startpoint"))
    for name, *_ in CLASSES:
        entry = stats[name]
        if entry["count"] == 0:
            continue
        worst, endpoint, startpoint = entry["worst"]
        lines.append("%-20s %7d %6d %6d %6d %6d %9.1f  %s <- %s" % (
            name, entry["count"], *entry["below"], worst, endpoint, startpoint))
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    if args.strict and stats["other"]["count"]:
        sys.exit(f"endpoint_classes: {stats['other']['count']} endpoints in no class")


if __name__ == "__main__":
    main()
