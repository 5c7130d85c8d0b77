#!/usr/bin/env python3
# ============================================================================
# hold_timing.py
# Clock arrivals and paths behind the hold buffers
# ============================================================================

import argparse
import statistics
import sys
from collections import Counter, defaultdict
from pathlib import Path

import hold_buffers as holds
import netlist_reader as reader
import scan_chains

HOLD_COLUMNS = ["buffer", "cell", "area_um2", "class", "kinds", "unit", "units", "cone", "endpoints",
                "chain_head", "chain_length", "launch_kind", "launch", "first_endpoint"]
ARRIVAL_COLUMNS = ["register", "cell", "clock_pin", "early_ps", "late_ps", "leaf"]
PATH_COLUMNS = ["endpoint", "startpoint", "start_clock_ps", "input_delay_ps", "arrival_ps", "required_ps",
                "capture_clock_ps", "hold_time_ps", "slack_ps"]
POINT_COLUMNS = ["endpoint", "pin", "cell", "arrival_ps"]
CHECK_COLUMNS = ["endpoint", "startpoint", "arrival_ps", "required_ps", "capture_clock_ps", "hold_time_ps",
                 "slack_ps", "hold_buffers", "hold_delay_ps"]


def read_table(path, columns):
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t") != columns:
        raise holds.HoldError(f"{path}: header is not {' '.join(columns)}")
    rows = []
    for line_number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(columns):
            raise holds.HoldError(f"{path} line {line_number}: {len(fields)} fields, not {len(columns)}")
        rows.append(dict(zip(columns, fields)))
    if not rows:
        raise holds.HoldError(f"{path} holds no rows")
    return rows


def number(row, column, path):
    try:
        return float(row[column])
    except ValueError:
        owner = row.get("endpoint") or row.get("register")
        raise holds.HoldError(f"{path}: {column} of {owner} is '{row[column]}', not a number") from None


def percentile(values, fraction):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(fraction * len(ordered)))]


# ----------------------------------------------------------------------------
# Scan hops
# ----------------------------------------------------------------------------

def hold_buffers_before(netlist, net, launch):
    """Hold buffers between a scan input net and its launch point."""
    found = []
    net = netlist.net(net)
    for _ in range(1000):
        driver = netlist.drivers.get(net)
        if driver is None:
            raise holds.HoldError(f"scan net {net} has no driver")
        name, pin = driver
        if name == launch or (name == "port" and pin == launch):
            return found
        cell = netlist.instances[name].cell if name != "port" else ""
        if not (reader.BUFFER_CELLS.match(cell) or reader.INVERTER_CELLS.match(cell)):
            raise holds.HoldError(f"scan path to {launch} passes {name}/{pin} ({cell})")
        if holds.HOLD_NAME.match(name):
            found.append(name)
        net = netlist.net(netlist.instances[name].pins.get("A"))
    raise holds.HoldError(f"scan path from {launch} does not end")


def scan_hops(netlist, chains):
    """Every hop of every chain as (chain, launch, capture, hold buffers)."""
    owner = {}
    hops = []
    for index in range(chains):
        flops, _, problems = scan_chains.trace_chain(netlist, index, owner)
        if problems:
            raise holds.HoldError(f"scan chain {index}: {'; '.join(problems)}")
        previous = f"scan_in[{index}]"
        for flop in flops:
            buffers = hold_buffers_before(netlist, netlist.instances[flop].pins["SI"], previous)
            hops.append((index, previous, flop, buffers))
            previous = flop
        output = f"scan_out[{index}]"
        hops.append((index, previous, output, hold_buffers_before(netlist, output, previous)))
    return hops


def statistics_row(label, values, extra=""):
    if not values:
        return f"{label:<24} {0:>6}{extra}"
    return (f"{label:<24} {len(values):>6}{extra} {min(values):>7.1f} {percentile(values, 0.1):>7.1f} "
            f"{statistics.median(values):>7.1f} {percentile(values, 0.9):>7.1f} {max(values):>7.1f} "
            f"{statistics.mean(values):>7.1f}")


def scan_report(netlist, hops, arrivals, checks, hold_rows, checks_file):
    registers = [hop for hop in hops if hop[1] in netlist.instances and hop[2] in netlist.instances]
    ports = [hop for hop in hops if hop[1] not in netlist.instances or hop[2] not in netlist.instances]

    # Every buffer that reaches a scan input must sit on a hop
    on_hops = {buffer for hop in hops for buffer in hop[3]}
    scan_buffers = {row["buffer"] for row in hold_rows if holds.SCAN in row["kinds"].split("+")}
    missing = scan_buffers - on_hops
    if missing:
        raise holds.HoldError(f"{len(missing)} scan hold buffers lie on no chain hop, first {sorted(missing)[0]}")

    rows = ["\t".join(["chain", "launch", "capture", "launch_mean_ps", "capture_mean_ps", "skew_ps",
                       "launch_early_ps", "capture_late_ps", "check_skew_ps", "clock_margin_ps", "slack_ps",
                       "bare_slack_ps", "launch_leaf", "capture_leaf", "hold_buffers"])]
    hops_by = {True: [], False: []}
    leaves = {"one leaf": [], "different leaves": []}
    for chain, launch, capture, buffers in registers:
        for name in (launch, capture):
            if name not in arrivals:
                raise holds.HoldError(f"register {name} of scan chain {chain} has no clock arrival")
        check = checks.get(f"{capture}/SI")
        if check is None:
            raise holds.HoldError(f"{checks_file}: no hold check at {capture}/SI")
        if check["startpoint"].rsplit("/", 1)[0] != launch:
            raise holds.HoldError(f"{checks_file}: hold path to {capture}/SI starts at {check['startpoint']}, "
                                  f"not at {launch}")
        if check["hold_buffers"] != len(buffers):
            raise holds.HoldError(f"{checks_file}: {check['hold_buffers']:.0f} hold buffers on the path to "
                                  f"{capture}/SI, the netlist has {len(buffers)}")
        first, second = arrivals[launch], arrivals[capture]
        hop = {
            "skew": second["mean"] - first["mean"],
            "check_skew": check["capture_clock"] - first["early"],
            "clock_margin": check["required"] - check["capture_clock"] - check["hold_time"],
            "slack": check["slack"],
            "bare_slack": check["slack"] - check["hold_delay"],
            "buffers": len(buffers),
        }
        hops_by[bool(buffers)].append(hop)
        leaves["one leaf" if first["leaf"] == second["leaf"] else "different leaves"].append(hop)
        rows.append("\t".join(str(value) for value in (
            chain, launch, capture, f"{first['mean']:.2f}", f"{second['mean']:.2f}", f"{hop['skew']:.2f}",
            f"{first['early']:.2f}", f"{check['capture_clock']:.2f}", f"{hop['check_skew']:.2f}",
            f"{hop['clock_margin']:.2f}", f"{hop['slack']:.2f}", f"{hop['bare_slack']:.2f}",
            first["leaf"], second["leaf"], len(buffers))))
    report = [f"Scan hops between two registers of the {len({hop[0] for hop in hops})} chains, "
              "func mode at FF with propagated clocks, in ps.", ""]
    heading = (f"{'hops':<24} {'count':>6} {'buffers':>8} {'min':>7} {'p10':>7} {'median':>7} "
               f"{'p90':>7} {'max':>7} {'mean':>7}")
    measures = (
        ("skew", "Capture minus launch clock arrival, each the mean of early and late:"),
        ("check_skew", "Late capture minus early launch clock arrival, as the hold check takes them:"),
        ("clock_margin", "Uncertainty less the common path pessimism removed, at the capture pin:"),
        ("slack", "Hold slack at the scan input:"),
        ("bare_slack", "Hold slack less the cell delays of the hold buffers on the hop:"),
    )
    for key, title in measures:
        report += [title, "", heading]
        for label, flag in (("with hold buffers", True), ("without hold buffers", False)):
            items = hops_by[flag]
            report.append(statistics_row(label, [hop[key] for hop in items],
                                         f" {sum(hop['buffers'] for hop in items):>8}"))
        report.append("")

    report += ["Hops by late capture minus early launch arrival (bins of 10 ps, lower edge included):", ""]
    values = [hop["check_skew"] for flag in (True, False) for hop in hops_by[flag]]
    report.append(f"{'check skew':>14} {'with':>7} {'without':>8}")
    for edge in range(int(min(values) // 10) * 10, int(max(values) // 10) * 10 + 10, 10):
        inside = [sum(edge <= hop["check_skew"] < edge + 10 for hop in hops_by[flag]) for flag in (True, False)]
        report.append(f"{f'{edge} to {edge + 10}':>14} {inside[0]:>7} {inside[1]:>8}")

    report += ["", "Hops by clock tree leaf of their two registers. The leaf is the nearest clock buffer",
               "above the highest clock gate, so registers behind one gate share the leaf that drives it.", ""]
    report.append(f"{'registers on':<18} {'hops':>6} {'with buffers':>13} {'buffers':>8} {'per hop':>8} "
                  f"{'skew':>7} {'check skew':>11} {'margin':>7}")
    for relation, items in leaves.items():
        buffers = sum(hop["buffers"] for hop in items)
        report.append(f"{relation:<18} {len(items):>6} {sum(1 for hop in items if hop['buffers']):>13} "
                      f"{buffers:>8} {buffers / max(len(items), 1):>8.3f} "
                      f"{statistics.mean(hop['skew'] for hop in items):>7.1f} "
                      f"{statistics.mean(hop['check_skew'] for hop in items):>11.1f} "
                      f"{statistics.mean(hop['clock_margin'] for hop in items):>7.1f}")
    report.append("The last three columns are means.")

    report += ["", "Hops at the scan ports:", ""]
    into = [hop for hop in ports if hop[1].startswith("scan_in")]
    out_of = [hop for hop in ports if hop[2].startswith("scan_out")]
    report.append(f"  scan_in to first register   {len(into):>3} hops, "
                  f"{sum(len(hop[3]) for hop in into):>4} hold buffers")
    report.append(f"  last register to scan_out   {len(out_of):>3} hops, "
                  f"{sum(len(hop[3]) for hop in out_of):>4} hold buffers")
    report.append("")
    report.append(f"Hold buffers on chain hops: {len(on_hops)}. The buffers that reach a scan input "
                  f"({len(scan_buffers)}) are all among them.")
    bare = [hop["bare_slack"] for hop in hops_by[True]]
    report.append(f"Of the {len(bare)} register hops with hold buffers, {sum(value < 0 for value in bare)} fail hold "
                  f"without the buffers' cell delays, {sum(0 <= value < 10 for value in bare)} keep 0 to 10 ps "
                  f"and {sum(value >= 10 for value in bare)} keep 10 ps or more.")
    return report, rows


# ----------------------------------------------------------------------------
# Functional paths
# ----------------------------------------------------------------------------

def path_records(paths, points, arrivals, netlist, path_file, point_file):
    steps = defaultdict(list)
    for row in points:
        steps[row["endpoint"]].append((row["pin"], row["cell"], number(row, "arrival_ps", point_file)))

    records = []
    for row in paths:
        endpoint = row["endpoint"]
        route = steps.get(endpoint)
        if not route:
            raise holds.HoldError(f"{point_file}: no points for {endpoint}")
        start = row["startpoint"]
        if route[0][0] != start or route[-1][0] != endpoint:
            raise holds.HoldError(f"{point_file}: points of {endpoint} do not run from {start}")

        if row["start_clock_ps"] == "-":
            launch = start.rsplit("/", 1)[0]
            if launch not in arrivals:
                raise holds.HoldError(f"launch register {launch} of {endpoint} has no clock arrival")
            launch_clock = arrivals[launch]["early"]
            input_delay = None
        else:
            launch = start
            launch_clock = number(row, "start_clock_ps", path_file)
            input_delay = number(row, "input_delay_ps", path_file)

        buffers = []
        logic = set()
        owners = {start.rsplit("/", 1)[0], endpoint.rsplit("/", 1)[0]}
        for index, (pin, cell, arrival) in enumerate(route):
            name = pin.rsplit("/", 1)[0] if "/" in pin else pin
            if holds.HOLD_NAME.match(name) and pin.endswith("/Y"):
                before = route[index - 1]
                if before[0] != f"{name}/A":
                    raise holds.HoldError(f"{point_file}: {pin} of {endpoint} follows {before[0]}, not its input")
                buffers.append(arrival - before[2])
            elif (cell != "port" and name not in owners and not holds.HOLD_NAME.match(name)
                  and not reader.BUFFER_CELLS.match(cell) and not reader.INVERTER_CELLS.match(cell)):
                logic.add(name)

        arrival = number(row, "arrival_ps", path_file)
        required = number(row, "required_ps", path_file)
        capture_clock = number(row, "capture_clock_ps", path_file)
        hold_time = number(row, "hold_time_ps", path_file)
        delay = arrival - launch_clock
        records.append({
            "endpoint": endpoint,
            "launch": launch,
            "port": input_delay is not None,
            "input_delay": input_delay,
            "launch_clock": launch_clock,
            "capture_clock": capture_clock,
            "buffers": len(buffers),
            "inserted": sum(buffers),
            "delay": delay,
            "bare": delay - sum(buffers),
            "logic": len(logic),
            "hold_time": hold_time,
            "clock_margin": required - capture_clock - hold_time,
            "need": required - launch_clock,
            "slack": number(row, "slack_ps", path_file),
            "sram": netlist.instances.get(endpoint.rsplit("/", 1)[0], reader.Instance("", "")).cell
                    .startswith("fakeram"),
        })
    return records


def plural(count, word):
    return f"{count} {word}" if count == 1 else f"{count} {word}s"


def reason(record):
    """Largest term of the hold requirement against the path without buffers."""
    skew = record["capture_clock"] - record["launch_clock"]
    kind = "direct Q to D copy" if record["logic"] == 0 else f"path through {plural(record['logic'], 'logic cell')}"
    if record["sram"]:
        kind = kind.replace("Q to D", "Q to SRAM")
    bare = record["slack"] - record["inserted"]
    verdict = f"met by {bare:.0f} ps without buffers" if bare >= 0 else f"short by {-bare:.0f} ps without buffers"
    if record["port"]:
        cause = (f"input port with {record['input_delay']:.0f} ps min input delay, capture clock "
                 f"{skew:.0f} ps after its reference")
    elif record["hold_time"] > skew:
        cause = (f"{record['hold_time']:.0f} ps {'SRAM input' if record['sram'] else 'register'} hold time, "
                 f"capture clock {skew:.0f} ps after launch")
    else:
        cause = f"capture clock {skew:.0f} ps after launch"
    return f"{cause} on a {kind} of {record['bare']:.0f} ps, {verdict}"


def functional_report(records, hold_rows, count):
    report = [f"Worst hold paths through hold buffers to the {len(records)} functional endpoints",
              "(register D, clock gate enable, SRAM input and output port) at FF in func mode. Clock",
              "arrivals are those the check uses (early launch, late capture). Delay is the data arrival",
              "less the launch clock, and bare is that delay less the cell delays of the hold buffers.",
              "A path from an input port counts from the clock arrival of its input delay's reference.", ""]

    starts = Counter("input port" if record["port"] else "register" for record in records)
    ends = Counter("SRAM input" if record["sram"] else "register or port" for record in records)
    report.append(f"Endpoints: {len(records)} ({', '.join(f'{value} {key}' for key, value in ends.items())}), "
                  f"launched from {', '.join(f'{value} {key}' for key, value in starts.items())}.")
    per_path = Counter(record["buffers"] for record in records)
    report.append("Hold buffers on the worst path: "
                  + ", ".join(f"{value} paths with {key}" for key, value in sorted(per_path.items())) + ".")
    functional = sum(1 for row in hold_rows if row["class"] != holds.SCAN)
    report.append(f"Hold buffers timed: {count} buffer outputs of {functional} functional or mixed buffers.")
    report.append("")

    groups = (
        ("from input ports", [record for record in records if record["port"]]),
        ("register to register", [record for record in records if not record["port"] and not record["sram"]]),
        ("register to SRAM", [record for record in records if record["sram"]]),
    )
    report.append("Paths by launch and capture, in ps (bare slack is the slack less the buffers' cell delays):")
    report.append("")
    report.append(f"{'paths':<24} {'count':>6} {'buffers':>8} {'inserted':>9} {'need':>7} {'bare':>7} "
                  f"{'slack':>7} {'bare slack':>11} {'< 0':>5} {'0 to 10':>8} {'>= 10':>6}")
    for label, group in groups:
        if not group:
            report.append(f"{label:<24} {0:>6}")
            continue
        bare = [record["slack"] - record["inserted"] for record in group]
        report.append(
            f"{label:<24} {len(group):>6} {sum(record['buffers'] for record in group):>8} "
            f"{statistics.mean(record['inserted'] for record in group):>9.1f} "
            f"{statistics.mean(record['need'] for record in group):>7.1f} "
            f"{statistics.mean(record['bare'] for record in group):>7.1f} "
            f"{statistics.mean(record['slack'] for record in group):>7.1f} {statistics.mean(bare):>11.1f} "
            f"{sum(value < 0 for value in bare):>5} {sum(0 <= value < 10 for value in bare):>8} "
            f"{sum(value >= 10 for value in bare):>6}")
    report.append("Inserted, need (required time less the launch clock), bare, slack and bare slack are means.")
    report.append("")

    ranked = sorted(records, key=lambda record: (-record["buffers"], -record["inserted"], record["endpoint"]))
    report.append("The 20 worst endpoints by hold buffers on their path, then by inserted delay, in ps:")
    report.append("")
    header = (f"{'#':>2} {'endpoint':<58} {'launch':<58} {'launch':>7} {'capture':>7} {'bufs':>4} "
              f"{'inserted':>8} {'delay':>6} {'bare':>6} {'slack':>6}  reason")
    report.append(header)
    for rank, record in enumerate(ranked[:20], 1):
        report.append(f"{rank:>2} {record['endpoint']:<58} {record['launch']:<58} {record['launch_clock']:>7.1f} "
                      f"{record['capture_clock']:>7.1f} {record['buffers']:>4} {record['inserted']:>8.1f} "
                      f"{record['delay']:>6.1f} {record['bare']:>6.1f} {record['slack']:>6.1f}  {reason(record)}")

    report += ["", "The five worst of each group by the same order:", ""]
    for label, group in groups:
        report.append(f"{label}:")
        for record in [record for record in ranked if record in group][:5]:
            report.append(f"  {record['endpoint']}  from {record['launch']}, {plural(record['buffers'], 'buffer')}, "
                          f"{record['inserted']:.1f} ps inserted, slack {record['slack']:.1f} ps: {reason(record)}")
    return report, ranked


def main():
    parser = argparse.ArgumentParser(description="Clock arrivals and paths of the hold buffers.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--holds", required=True, help="hold_buffers.tsv of hold_buffers.py")
    parser.add_argument("--arrivals", required=True, help="clock_arrivals.tsv of clock_arrivals.tcl")
    parser.add_argument("--scan-checks", required=True, help="scan_checks.tsv of clock_arrivals.tcl")
    parser.add_argument("--paths", required=True, help="hold_paths.tsv of clock_arrivals.tcl")
    parser.add_argument("--points", required=True, help="hold_path_points.tsv of clock_arrivals.tcl")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    out = Path(args.out)

    try:
        netlist = holds.read_design(args.netlist, args.lef)
        hold_rows = read_table(args.holds, HOLD_COLUMNS)
        arrivals = {}
        for row in read_table(args.arrivals, ARRIVAL_COLUMNS):
            early = number(row, "early_ps", args.arrivals)
            late = number(row, "late_ps", args.arrivals)
            arrivals[row["register"]] = {"early": early, "late": late, "mean": (early + late) / 2,
                                         "leaf": row["leaf"]}
        names = {row["buffer"] for row in hold_rows}
        present = {name for name in netlist.instances if holds.HOLD_NAME.match(name)}
        if names != present:
            raise holds.HoldError(f"{args.holds} lists {len(names)} hold buffers, the netlist has {len(present)}")

        checks = {}
        for row in read_table(args.scan_checks, CHECK_COLUMNS):
            checks[row["endpoint"]] = {"startpoint": row["startpoint"]}
            for column in CHECK_COLUMNS[2:]:
                checks[row["endpoint"]][column.removesuffix("_ps")] = number(row, column, args.scan_checks)

        hops = scan_hops(netlist, args.chains)
        scan, hop_rows = scan_report(netlist, hops, arrivals, checks, hold_rows, args.scan_checks)

        paths = read_table(args.paths, PATH_COLUMNS)
        points = read_table(args.points, POINT_COLUMNS)
        records = path_records(paths, points, arrivals, netlist, args.paths, args.points)
        through = {row["pin"].rsplit("/", 1)[0] for row in points if holds.HOLD_NAME.match(row["pin"].split("/")[0])}
        functional, ranked = functional_report(records, hold_rows, len(through))
    except (OSError, ValueError, KeyError, holds.HoldError) as error:
        print(f"HOLD TIMING FAIL: {error}")
        return 1

    rows = ["\t".join(["endpoint", "launch", "launch_clock_ps", "capture_clock_ps", "hold_buffers", "inserted_ps",
                       "delay_ps", "bare_ps", "logic_cells", "hold_time_ps", "slack_ps", "reason"])]
    for record in ranked:
        rows.append("\t".join(str(value) for value in (
            record["endpoint"], record["launch"], f"{record['launch_clock']:.2f}", f"{record['capture_clock']:.2f}",
            record["buffers"], f"{record['inserted']:.2f}", f"{record['delay']:.2f}", f"{record['bare']:.2f}",
            record["logic"], f"{record['hold_time']:.2f}", f"{record['slack']:.2f}", reason(record))))
    out.mkdir(parents=True, exist_ok=True)
    (out / "scan_hops.tsv").write_text("\n".join(hop_rows) + "\n")
    (out / "functional_paths.tsv").write_text("\n".join(rows) + "\n")
    (out / "scan_hops.rpt").write_text("\n".join(scan) + "\n")
    (out / "functional_paths.rpt").write_text("\n".join(functional) + "\n")
    print("\n".join(scan))
    print()
    print("\n".join(functional[6:10]))
    print(f"hold timing: {len(hops)} scan hops and {len(records)} functional paths written to {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
