#!/usr/bin/env python3
# ============================================================================
# hold_correlation.py
# Hold slack of the flow's stages against sign-off
# ============================================================================

import argparse
import math
import os
import re
import subprocess
import sys
import time
from collections import deque
from pathlib import Path

from netlist_reader import (CLOCK_GATE_CELLS, FLOP_CELLS, LATCH_CELLS, asap7_lefs,
                            read_netlist)

ROOT = Path(__file__).resolve().parent.parent

# Stage, session table, and the hold report at FF that the stage wrote itself
STAGES = {
    "cts": ("hold_cts.tsv", "cts/timing_hold_ff.rpt"),
    "global_route": ("hold_global_route.tsv", "route/global_route_hold_ff.rpt"),
    "route": ("hold_route.tsv", "route/route_hold_ff.rpt"),
    "hold": ("hold_hold.tsv", "hold/hold_hold_ff.rpt"),
}
LABELS = {"global_route": "a", "cts": "b", "route": "c", "signoff": "d", "hold": "e"}

HOLD_BUFFER = re.compile(r"^hold\d+$")
SESSION_MAKEFILE = "hold-session:\n\t@$(HOLD_TOOL) -exit scripts/hold_correlation.tcl\n"


class InputError(Exception):
    pass


# ----------------------------------------------------------------------------
# Sessions of the layout tool
# ----------------------------------------------------------------------------

def measure(args):
    if not args.tool:
        raise InputError("no layout tool: give --tool or set LAYOUT_TOOL")
    build = Path(args.build).resolve()
    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)

    # The flow's settings reach the session as they reach a stage, through
    # make, with the thread count given here in place of the stage's own.
    for stage in args.stages:
        table = out / STAGES[stage][0]
        log = out / f"hold_{stage}.log"
        env = dict(os.environ, BUILD_DIR=str(build), HOLD_STAGE=stage, HOLD_OUT=str(table),
                   HOLD_TOOL=args.tool)
        command = ["make", "-s", "--no-print-directory", "-C", str(ROOT), "-f", "flow/settings.mk",
                   "-f", "-", "hold-session", f"THREADS={args.threads}"]
        start = time.monotonic()
        with open(log, "w") as handle:
            result = subprocess.run(command, input=SESSION_MAKEFILE, text=True, env=env,
                                    stdout=handle, stderr=subprocess.STDOUT)
        seconds = time.monotonic() - start
        if result.returncode != 0 or not table.is_file():
            tail = log.read_text().splitlines()[-20:]
            print("\n".join(tail), file=sys.stderr)
            raise InputError(f"session of {stage} failed after {seconds:.0f} s, see {log}")
        print(f"session {stage:13s} {seconds:6.1f} s  {table}")


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise InputError(f"{where}: '{text}' is not a number")
    if not math.isfinite(value):
        raise InputError(f"{where}: '{text}' is not finite")
    return value


def read_session(path):
    """Endpoint slacks in ps and the header facts of a session table."""
    if not path.is_file():
        raise InputError(f"missing session table {path}")
    facts = {}
    slacks = {}
    header_seen = False
    for count, line in enumerate(path.read_text().splitlines(), 1):
        where = f"{path}:{count}"
        if line.startswith("# "):
            words = line[2:].split(" ", 1)
            if len(words) != 2:
                raise InputError(f"{where}: unparsed header '{line}'")
            facts.setdefault(words[0], []).append(words[1])
            continue
        fields = line.split("\t")
        if fields == ["endpoint", "slack_ps", "startpoint"]:
            header_seen = True
            continue
        if not header_seen or len(fields) != 3 or not fields[0]:
            raise InputError(f"{where}: unparsed row '{line}'")
        if fields[0] in slacks:
            raise InputError(f"{where}: endpoint {fields[0]} appears twice")
        slacks[fields[0]] = number(fields[1], where)
    if not slacks:
        raise InputError(f"{path}: no endpoint rows")
    return facts, slacks


def read_signoff(path):
    """Early slacks in ps by endpoint from sign-off's timing facts."""
    if not path.is_file():
        raise InputError(f"missing sign-off table {path}")
    slacks = {}
    references = {}
    for count, line in enumerate(path.read_text().splitlines(), 1):
        where = f"{path}:{count}"
        fields = line.split("\t")
        if fields[0] == "reference":
            if len(fields) != 4:
                raise InputError(f"{where}: unparsed reference row")
            references[fields[1]] = fields[2]
        if fields[0] != "slack":
            continue
        if len(fields) != 7 or fields[1] not in ("max", "min") or fields[3] not in ("0", "1"):
            raise InputError(f"{where}: unparsed slack row '{line}'")
        if fields[1] != "min":
            continue
        endpoint = fields[5]
        if endpoint in slacks:
            raise InputError(f"{where}: endpoint {endpoint} has two early slacks")
        slacks[endpoint] = number(fields[4], where) * 1000.0
    if not slacks:
        raise InputError(f"{path}: no early slack rows")
    return slacks, references


PATH_HEADER = re.compile(r"^(\S+) \((.*?)\) Endpoint: (\S+) \((.*?)\) Path Group: \S+ Path Type: min "
                         r"Corner: (\S+)$")
PATH_END = re.compile(r"[v^] (\S+) \(")
PATH_SLACK = re.compile(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)$")
PORT_CLOCK = re.compile(r"^(input|output) port clocked by (\S+)$")


def read_stage_report(path, corner):
    """Paths of a stage's report_checks text: endpoint, slack and the clock
    and side of a port that the path starts or ends at."""
    if not path.is_file():
        raise InputError(f"missing stage report {path}")
    paths = []
    for block in path.read_text().split("Startpoint: ")[1:]:
        lines = block.splitlines()
        header_lines = []
        for line in lines:
            if line.startswith("Fanout") or line.startswith("  Delay"):
                break
            header_lines.append(line.strip())
        header = PATH_HEADER.match(" ".join(word for word in header_lines if word))
        # The arrival time stands below the endpoint pin and again in the sum.
        arrival = [index for index, line in enumerate(lines) if line.strip().endswith("data arrival time")]
        slack = [PATH_SLACK.match(line) for line in lines if PATH_SLACK.match(line)]
        if not header or len(arrival) != 2 or len(slack) != 1:
            raise InputError(f"{path}: unparsed path from {lines[0].split()[0]}")
        start, start_kind, _, end_kind, path_corner = header.groups()
        if path_corner != corner:
            raise InputError(f"{path}: path from {start} is timed at {path_corner}, not {corner}")
        endpoint = PATH_END.search(lines[arrival[0] - 1])
        if not endpoint:
            raise InputError(f"{path}: no endpoint pin on the path from {start}")
        port = None
        for kind in (start_kind, end_kind):
            side = PORT_CLOCK.match(kind)
            if side:
                port = f"{side.group(2)} {side.group(1)}"
        paths.append((endpoint.group(1), number(slack[0].group(1), str(path)), port))
    if not paths:
        raise InputError(f"{path}: no path")
    return paths


# ----------------------------------------------------------------------------
# Endpoints behind hold buffers
# ----------------------------------------------------------------------------

def is_timing_end(cell):
    return bool(FLOP_CELLS.match(cell) or LATCH_CELLS.match(cell) or CLOCK_GATE_CELLS.match(cell)
                or "_ASAP7_75t_" not in cell)


def hold_buffered_ends(netlist):
    """Endpoints that some path through a hold buffer reaches."""
    buffers = [name for name in netlist.instances if HOLD_BUFFER.match(name)]
    if not buffers:
        raise InputError("the final netlist has no hold buffer")
    ends = set()
    seen = set()
    pending = deque(buffers)
    while pending:
        name = pending.popleft()
        if name in seen:
            continue
        seen.add(name)
        instance = netlist.instances[name]
        for pin, net in instance.pins.items():
            if net is None or not netlist.is_output(instance.cell, pin.split("[")[0]):
                continue
            for load, load_pin in netlist.loads.get(netlist.net(net), []):
                if load == "port":
                    ends.add(load_pin)
                elif is_timing_end(netlist.instances[load].cell):
                    ends.add(f"{load}/{load_pin}")
                else:
                    pending.append(load)
    return len(buffers), ends


def pin_class(endpoint, netlist):
    if "/" not in endpoint:
        return "output port"
    name, pin = endpoint.rsplit("/", 1)
    cell = netlist.instances[name].cell
    if "_ASAP7_75t_" not in cell:
        return "SRAM pin"
    if CLOCK_GATE_CELLS.match(cell):
        return "clock gate enable"
    return {"D": "register D", "SI": "register SI", "SE": "register SE"}.get(pin, f"register {pin}")


# ----------------------------------------------------------------------------
# Statistics
# ----------------------------------------------------------------------------

def percentile(ordered, share):
    """Linear interpolation between the order statistics."""
    position = share * (len(ordered) - 1)
    low = math.floor(position)
    high = min(low + 1, len(ordered) - 1)
    return ordered[low] + (ordered[high] - ordered[low]) * (position - low)


def summary(values):
    ordered = sorted(values)
    count = len(ordered)
    mean = sum(ordered) / count
    deviation = math.sqrt(sum((value - mean) ** 2 for value in ordered) / (count - 1)) if count > 1 else 0.0
    return {"n": count, "mean": mean, "std": deviation, "min": ordered[0],
            "p1": percentile(ordered, 0.01), "p5": percentile(ordered, 0.05), "max": ordered[-1]}


STAT_COLUMNS = ("n", "mean", "std", "min", "p1", "p5", "max")


def stat_row(label, values):
    stats = summary(values)
    cells = [f"{stats['n']:>6d}"] + [f"{stats[key]:>7.2f}" for key in STAT_COLUMNS[1:]]
    return f"{label:<34s} " + " ".join(cells)


def stat_header(title):
    return f"{title:<34s} {'n':>6s} " + " ".join(f"{key:>7s}" for key in STAT_COLUMNS[1:])


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def check_state(stage, report, slacks, tolerance):
    """Holds a session to the stage's own report. Register paths must agree
    within the tolerance. Port paths of one clock and side may all move by
    the same amount, which is a different reference pin of the port delays."""
    register_gaps = []
    port_gaps = {}
    for endpoint, slack, port in report:
        if endpoint not in slacks:
            raise InputError(f"{stage}: endpoint {endpoint} of the stage's report is not in the session")
        gap = slacks[endpoint] - slack
        if port:
            port_gaps.setdefault(port, []).append(gap)
        else:
            register_gaps.append(gap)
    lines = [f"{stage:<13s} {len(report):>3d} paths  register paths: worst gap "
             f"{max((abs(gap) for gap in register_gaps), default=0.0):5.2f} ps of {len(register_gaps)}"]
    failed = []
    if register_gaps and max(abs(gap) for gap in register_gaps) > tolerance:
        failed.append("register paths")
    for port, gaps in sorted(port_gaps.items()):
        mean = sum(gaps) / len(gaps)
        spread = max(gaps) - min(gaps)
        lines.append(f"{'':<13s} {'':>3s}        {port} port paths: {len(gaps)}, offset {mean:+5.2f} ps, "
                     f"spread {spread:4.2f} ps")
        if spread > tolerance:
            failed.append(f"{port} port paths")
    return lines, failed


def tables(args):
    build = Path(args.build)
    sessions = Path(args.sessions)

    netlist_path = build / "final/spe.v"
    if not netlist_path.is_file():
        raise InputError(f"missing final netlist {netlist_path}")
    netlist = read_netlist(netlist_path, asap7_lefs(args.platform, macros=(os.environ.get("BANK_MASTER", "fakeram7_256x32"),)), "spe")
    buffer_count, ends = hold_buffered_ends(netlist)

    signoff, signoff_references = read_signoff(Path(args.signoff))
    columns = {"signoff": signoff}
    facts = {}
    state_lines = []
    state_failures = []
    for stage in args.stages:
        table, report = STAGES[stage]
        facts[stage], columns[stage] = read_session(sessions / table)
        lines, failed = check_state(stage, read_stage_report(build / report, "ff"), columns[stage],
                                    args.state_tolerance)
        state_lines += lines
        state_failures += [f"{stage} {item}" for item in failed]

    # Endpoints of every column
    unmatched = {}
    for source, slacks in columns.items():
        missing = sorted(ends - slacks.keys())
        if missing:
            unmatched[source] = missing
    total_unmatched = len(set().union(*unmatched.values())) if unmatched else 0
    matched = sorted(end for end in ends if all(end in slacks for slacks in columns.values()))

    order = [stage for stage in ("global_route", "cts", "route", "hold") if stage in args.stages] + ["signoff"]
    print("Hold slack at FF, func mode, in ps")
    print()
    print(f"final netlist          {netlist_path}")
    print(f"sign-off table         {args.signoff}")
    print(f"hold buffers           {buffer_count}")
    print(f"endpoints behind them  {len(ends)}, matched in every column {len(matched)}, "
          f"unmatched {total_unmatched} (allowed {args.max_unmatched})")
    for source, missing in unmatched.items():
        print(f"  not in {source}: {len(missing)}, first {missing[0]}")
    print()
    print("Reference pins of the port delays")
    for stage in order[:-1]:
        for reference in facts[stage].get("reference", []):
            print(f"  {stage:<13s} {reference}")
    for clock, pin in sorted(signoff_references.items()):
        print(f"  {'signoff':<13s} {clock} {pin}")
    print()
    print("Sessions against the stages' own hold reports at FF (report_checks, 0.1 ps digits)")
    for line in state_lines:
        print("  " + line)
    print()

    if total_unmatched > args.max_unmatched:
        raise InputError(f"{total_unmatched} endpoints unmatched, more than {args.max_unmatched}")
    if state_failures:
        raise InputError("sessions differ from their stages beyond "
                         f"{args.state_tolerance} ps: {', '.join(state_failures)}")

    names = {"global_route": "(a) global route", "cts": "(b) clock tree", "route": "(c) detailed route",
             "hold": "(e) hold repair", "signoff": "(d) sign-off"}
    print(stat_header("Slack per column"))
    for source in order:
        print(stat_row(names[source], [columns[source][end] for end in matched]))
    print()
    print(stat_header("Difference"))
    for stage in order[:-1]:
        print(stat_row(f"(d)-({LABELS[stage]}) sign-off - {stage}",
                       [signoff[end] - columns[stage][end] for end in matched]))
    everywhere = sorted(end for end in signoff if all(end in slacks for slacks in columns.values()))
    for stage in order[:-1]:
        print(stat_row(f"  all endpoints: (d)-({LABELS[stage]})",
                       [signoff[end] - columns[stage][end] for end in everywhere]))
    near = [end for end in matched if columns[order[0]][end] < args.near]
    if near:
        for stage in order[:-1]:
            print(stat_row(f"  ({LABELS[order[0]]}) < {args.near:g} ps: (d)-({LABELS[stage]})",
                           [signoff[end] - columns[stage][end] for end in near]))
    # The loss that a stage's margin must cover, on every endpoint that the
    # stage itself read near its margin
    for stage in order[:-1]:
        close = [end for end in everywhere if columns[stage][end] < args.near]
        if close:
            print(stat_row(f"  all, ({LABELS[stage]}) < {args.near:g} ps: (d)-({LABELS[stage]})",
                           [signoff[end] - columns[stage][end] for end in close]))
    print()

    classes = {}
    for end in matched:
        classes.setdefault(pin_class(end, netlist), []).append(end)
    for stage in order[:-1]:
        print(stat_header(f"(d)-({LABELS[stage]}) by endpoint pin"))
        for name, members in sorted(classes.items()):
            print(stat_row(name, [signoff[end] - columns[stage][end] for end in members]))
        print()

    print("Endpoints below a sign-off slack")
    print(f"{'limit':<10s} {'behind hold buffers':>20s} {'all endpoints':>14s}")
    for limit in (0.0, 2.0, 5.0):
        print(f"{limit:<4.0f} ps    {sum(signoff[end] < limit for end in matched):>20d} "
              f"{sum(value < limit for value in signoff.values()):>14d}")
    print(f"{'of':<10s} {len(matched):>20d} {len(signoff):>14d}")
    print()

    first = order[0]
    worst = sorted(matched, key=lambda end: signoff[end] - columns[first][end])[:args.worst]
    print(f"Largest losses from ({LABELS[first]}) to sign-off")
    print(f"{'endpoint':<64s} " + " ".join(f"{'(' + LABELS[source] + ')':>7s}" for source in order))
    for end in worst:
        print(f"{end:<64s} " + " ".join(f"{columns[source][end]:>7.2f}" for source in order))

    print()
    print("Lowest sign-off slacks of all endpoints (* behind a hold buffer)")
    print(f"{'endpoint':<64s} " + " ".join(f"{'(' + LABELS[source] + ')':>7s}" for source in order))
    for end in sorted(everywhere, key=signoff.get)[:args.worst]:
        mark = "*" if end in ends else " "
        print(f"{end:<63s}{mark} " + " ".join(f"{columns[source][end]:>7.2f}" for source in order))

    if args.joined:
        with open(args.joined, "w") as handle:
            handle.write("\t".join(["endpoint", "class"] + [f"{source}_ps" for source in order]) + "\n")
            for end in matched:
                handle.write("\t".join([end, pin_class(end, netlist)]
                                       + [f"{columns[source][end]:.3f}" for source in order]) + "\n")


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Hold slack of the flow's stages against sign-off.")
    commands = parser.add_subparsers(dest="command", required=True)

    run = commands.add_parser("measure", help="time each stage's database in the layout tool")
    run.add_argument("--tool", default=os.environ.get("LAYOUT_TOOL"), help="layout tool executable")
    run.add_argument("--build", required=True, help="build folder with the stage databases")
    run.add_argument("--out", required=True, help="folder for the session tables and logs")
    run.add_argument("--threads", type=int, default=4)
    run.add_argument("--stages", nargs="+", choices=list(STAGES), default=list(STAGES))

    join = commands.add_parser("tables", help="join the session tables with sign-off")
    join.add_argument("--build", required=True, help="build folder with final/spe.v and the stage reports")
    join.add_argument("--sessions", required=True, help="folder of the session tables")
    join.add_argument("--signoff", required=True, help="sign-off's sta.tsv of func mode at FF")
    join.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7"))
    join.add_argument("--stages", nargs="+", choices=list(STAGES), default=list(STAGES))
    join.add_argument("--max-unmatched", type=int, default=0,
                      help="endpoints behind hold buffers that may lack a slack in some column")
    join.add_argument("--state-tolerance", type=float, default=0.25,
                      help="ps by which a session may differ from its stage's report")
    join.add_argument("--near", type=float, default=15.0,
                      help="ps of slack in the first column below which endpoints are also shown apart")
    join.add_argument("--worst", type=int, default=10, help="endpoints listed with the largest loss")
    join.add_argument("--joined", help="writes the joined table to this file")

    args = parser.parse_args()
    try:
        if args.command == "measure":
            measure(args)
        else:
            tables(args)
    except (InputError, KeyError, ValueError, OSError) as error:
        print(f"hold_correlation: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
