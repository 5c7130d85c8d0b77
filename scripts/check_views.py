#!/usr/bin/env python3
# ============================================================================
# check_views.py
# Hand-off views against the final layout
# ============================================================================

import argparse
import fnmatch
import hashlib
import json
import os
import re
import shlex
import subprocess
import sys
from collections import Counter
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

VIEW_FILES = ["{design}.lef", "{design}.gds", "{design}.v", "{design}.spef", "{design}.sdc",
              "{design}_shift.sdc", "{design}_SS.lib", "{design}_FF.lib", "{design}_shift_SS.lib",
              "{design}_shift_FF.lib"]
CORNERS = ("SS", "FF")
MODEL_ARCS = {"setup": "setup", "hold": "hold", "Reg_Clk_to_Q": "clock-to-output",
              "period": "minimum period", "max_clock_tree_path": "clock-tree"}


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

def read_text(path):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"missing input {path}")
    return path.read_text()


def figure(text, pattern, source):
    match = re.search(pattern, text, re.M)
    if not match:
        raise CheckError(f"no figure /{pattern}/ in {source}")
    return float(match.group(1))


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# ----------------------------------------------------------------------------
# DEF and LEF
# ----------------------------------------------------------------------------

def transform(x, y, orient):
    return {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x),
    }[orient]


def box(x1, y1, x2, y2):
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


def def_section(text, name, source):
    match = re.search(rf"^\s*{name} \d+ ;(.*?)^\s*END {name}", text, re.S | re.M)
    if not match:
        raise CheckError(f"no {name} section in {source}")
    return match.group(1)


def read_def(path):
    text = read_text(path)
    units = figure(text, r"^\s*UNITS DISTANCE MICRONS (\d+)", path)
    die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    if not die:
        raise CheckError(f"no rectangular DIEAREA in {path}")
    layout = {"units": units, "die": box(*(int(value) for value in die.groups())), "pins": {}}

    layout["components"] = {}
    for entry in def_section(text, "COMPONENTS", path).split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)", entry)
        if match:
            layout["components"][match.group(1).replace("\\", "")] = match.group(2)

    for entry in def_section(text, "PINS", path).split(";"):
        tokens = entry.replace("(", " ( ").replace(")", " ) ").split()
        if not tokens or tokens[0] != "-":
            continue
        name = tokens[1].replace("\\", "")
        pin = {"direction": "", "use": "SIGNAL", "shapes": []}
        ports = [{"shapes": [], "place": None}]
        index = 2
        while index < len(tokens):
            word = tokens[index]
            if word in ("DIRECTION", "USE"):
                pin[word.lower()] = tokens[index + 1]
                index += 2
            elif word == "PORT":
                if ports[-1]["shapes"] or ports[-1]["place"]:
                    ports.append({"shapes": [], "place": None})
                index += 1
            elif word == "LAYER":
                layer = tokens[index + 1]
                index += 2
                while tokens[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    index += 2
                numbers = [int(value) for value in tokens[index:index + 8] if value not in ("(", ")")]
                ports[-1]["shapes"].append((layer, box(*numbers)))
                index += 8
            elif word in ("PLACED", "FIXED", "COVER"):
                x, y, orient = int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5]
                ports[-1]["place"] = (x, y, orient)
                index += 6
            elif word in ("POLYGON", "VIA"):
                raise CheckError(f"pin {name} has a {word} shape, which this check does not read")
            else:
                index += 1
        for port in ports:
            if port["shapes"] and not port["place"]:
                raise CheckError(f"pin {name} has a shape without placement")
            for layer, (x1, y1, x2, y2) in port["shapes"]:
                origin_x, origin_y, orient = port["place"]
                corner_a = transform(x1, y1, orient)
                corner_b = transform(x2, y2, orient)
                pin["shapes"].append((layer, box(corner_a[0] + origin_x, corner_a[1] + origin_y,
                                                 corner_b[0] + origin_x, corner_b[1] + origin_y)))
        layout["pins"][name] = pin
    return layout


def read_abstract(path, design, units):
    text = read_text(path)
    macro = re.search(rf"^\s*MACRO {re.escape(design)}\s*$(.*?)^\s*END {re.escape(design)}\s*$", text, re.S | re.M)
    if not macro:
        raise CheckError(f"no MACRO {design} in {path}")
    abstract = {"size": None, "origin": (0, 0), "pins": {}}
    pin = None
    layer = None
    for line in macro.group(1).splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "SIZE" and pin is None:
            abstract["size"] = (round(float(words[1]) * units), round(float(words[3]) * units))
        elif words[0] == "ORIGIN" and pin is None:
            abstract["origin"] = (round(float(words[1]) * units), round(float(words[2]) * units))
        elif words[0] == "PIN":
            pin = {"direction": "", "use": "SIGNAL", "shapes": []}
            abstract["pins"][words[1]] = pin
        elif words[0] == "OBS":
            pin = None
            layer = None
        elif pin is None:
            continue
        elif words[0] in ("DIRECTION", "USE"):
            pin[words[0].lower()] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            numbers = words[3:7] if words[1] == "MASK" else words[1:5]
            pin["shapes"].append((layer, box(*(round(float(value) * units) for value in numbers))))
        elif words[0] in ("POLYGON", "VIA"):
            raise CheckError(f"pin has a {words[0]} shape in {path}, which this check does not read")
        elif words[0] == "END" and len(words) > 1 and words[1] in abstract["pins"]:
            pin = None
    if abstract["size"] is None:
        raise CheckError(f"no SIZE for {design} in {path}")
    return abstract


def microns(value, units):
    return f"{value / units:g}"


def outline_text(die, units):
    return f"{microns(die[2] - die[0], units)} x {microns(die[3] - die[1], units)} um"


def names_text(names, limit=6):
    names = sorted(names)
    more = f" and {len(names) - limit} more" if len(names) > limit else ""
    return ", ".join(names[:limit]) + more


def compare_pins(layout, abstract, supply):
    die_x, die_y = layout["die"][0], layout["die"][1]
    origin_x, origin_y = abstract["origin"]
    offset = (die_x + origin_x, die_y + origin_y)

    def selected(pins):
        return {name: pin for name, pin in pins.items() if (pin["use"] in ("POWER", "GROUND")) == supply}

    layout_pins = selected(layout["pins"])
    abstract_pins = selected(abstract["pins"])
    faults = []
    missing = set(layout_pins) - set(abstract_pins)
    extra = set(abstract_pins) - set(layout_pins)
    if missing:
        faults.append(f"{len(missing)} missing from the LEF ({names_text(missing)})")
    if extra:
        faults.append(f"{len(extra)} not in the DEF ({names_text(extra)})")

    differing = []
    for name in set(layout_pins) & set(abstract_pins):
        ours = layout_pins[name]
        theirs = abstract_pins[name]
        shapes = Counter((layer, (x1 + offset[0], y1 + offset[1], x2 + offset[0], y2 + offset[1]))
                         for layer, (x1, y1, x2, y2) in theirs["shapes"])
        if (ours["direction"], ours["use"]) != (theirs["direction"], theirs["use"]) \
                or Counter(ours["shapes"]) != shapes or not shapes:
            differing.append(name)
    if differing:
        faults.append(f"{len(differing)} with other direction, use, layers or shapes ({names_text(differing)})")
    return layout_pins, faults


# ----------------------------------------------------------------------------
# Tools
# ----------------------------------------------------------------------------

def run_tool(command, log, environment=None):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                env={**os.environ, **(environment or {})})
    return result.returncode, Path(log).read_text()


def timer_figures(arguments, step, log, environment):
    command = shlex.split(arguments.timer) + [arguments.timer_script]
    status, text = run_tool(command, log, {"VIEWS_CHECK_STEP": step, "DESIGN": arguments.design, **environment})
    errors = [line for line in text.splitlines() if re.match(r"^\s*(\[ERROR|Error)", line)]
    if status != 0 or errors or not re.search(r"^views_check done$", text, re.M):
        detail = errors[0].strip() if errors else f"exit status {status}"
        raise CheckError(f"timer failed: {detail}, see {log}")
    figures = [line.split()[1:] for line in text.splitlines() if line.startswith("views_check ")]
    warnings = [line for line in text.splitlines() if line.startswith("Warning")]
    return figures, warnings


def sdc_clocks(path):
    clocks = {}
    for line in read_text(path).splitlines():
        if not re.match(r"^\s*create_clock\b", line):
            continue
        name = re.search(r"-name\s+(\S+)", line)
        period = re.search(r"-period\s+([0-9.]+)", line)
        port = re.search(r"get_ports\s+\{?\s*(\w+)", line)
        if not (period and port):
            raise CheckError(f"cannot read the clock of '{line.strip()}' in {path}")
        clocks[port.group(1)] = (name.group(1) if name else port.group(1), float(period.group(1)))
    if not clocks:
        raise CheckError(f"no create_clock in {path}")
    return clocks


def sdc_derate(path):
    factors = {}
    for line in read_text(path).splitlines():
        match = re.match(r"^\s*set_timing_derate\s+-(early|late)\s+([0-9.]+)\s+-cell_delay\s*$", line)
        if match:
            factors[match.group(1)] = float(match.group(2))
    if set(factors) != {"early", "late"}:
        raise CheckError(f"no early and late cell derate for the whole design in {path}")
    return factors["early"], factors["late"]


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

class Checks:
    def __init__(self, arguments):
        self.arguments = arguments
        self.design = arguments.design
        self.views = Path(arguments.views)
        self.work = self.views / "check"
        self.work.mkdir(parents=True, exist_ok=True)
        self.lines = []
        self.details = []
        self.cache = {}
        self.modes = {
            "func": {"suffix": "", "sdc": arguments.sdc, "model_sdc": arguments.model_sdc,
                     "outputs": arguments.registered_output.split(), "inputs": [], "every_clock": []},
            "shift": {"suffix": "_shift", "sdc": arguments.shift_sdc, "model_sdc": arguments.shift_model_sdc,
                      "outputs": arguments.shift_outputs.split(), "inputs": arguments.shift_inputs.split(),
                      "every_clock": arguments.shift_every_clock.split()},
        }
        self.references = {}

    def view(self, suffix):
        return self.views / f"{self.design}{suffix}"

    def signal_pins(self):
        return sum(1 for pin in self.layout()["pins"].values() if pin["use"] not in ("POWER", "GROUND"))

    def run(self, name, function, *args):
        try:
            passed, text = function(*args)
        except CheckError as error:
            passed, text = False, str(error)
        except Exception as error:  # a parser fault must fail the check, not stop the others
            passed, text = False, f"{type(error).__name__}: {error}"
        self.lines.append((name, passed, text))
        return passed

    def layout(self):
        if "layout" not in self.cache:
            self.cache["layout"] = read_def(self.arguments.final_def)
        return self.cache["layout"]

    def abstract(self):
        if "abstract" not in self.cache:
            self.cache["abstract"] = read_abstract(self.view(".lef"), self.design, self.layout()["units"])
        return self.cache["abstract"]

    # Files
    def files(self):
        names = [pattern.format(design=self.design) for pattern in VIEW_FILES]
        absent = [name for name in names if not (self.views / name).is_file() or (self.views / name).stat().st_size == 0]
        if absent:
            return False, f"missing or empty: {', '.join(absent)}"
        return True, f"{len(names)} views present in {self.views}"

    # Abstract
    def lef_outline(self):
        layout = self.layout()
        abstract = self.abstract()
        die = layout["die"]
        size = (die[2] - die[0], die[3] - die[1])
        units = layout["units"]
        text = f"LEF {microns(abstract['size'][0], units)} x {microns(abstract['size'][1], units)} um, " \
               f"DEF {outline_text(die, units)}"
        return abstract["size"] == size, text

    def lef_pins(self, supply):
        layout_pins, faults = compare_pins(self.layout(), self.abstract(), supply)
        if supply:
            uses = Counter(pin["use"] for pin in layout_pins.values())
            if not uses["POWER"] or not uses["GROUND"]:
                faults.append(f"{uses['POWER']} power and {uses['GROUND']} ground pins in the DEF")
            shapes = sum(len(pin["shapes"]) for pin in layout_pins.values())
            text = f"{len(layout_pins)} supply pins ({names_text(layout_pins)}) with {shapes} shapes"
        else:
            layers = Counter(layer for pin in layout_pins.values() for layer, _ in pin["shapes"])
            text = f"{len(layout_pins)} signal pins on " + ", ".join(f"{layer} {count}" for layer, count in sorted(layers.items()))
        if faults:
            return False, text + ": " + "; ".join(faults)
        return True, text + ", equal names, directions, layers and shapes"

    # Layout
    def gds(self):
        final = Path(self.arguments.final_gds)
        handoff = self.view(".gds")
        for path in (final, handoff):
            if not path.is_file():
                raise CheckError(f"missing input {path}")
        import klayout.db as db

        layout = db.Layout()
        layout.read(str(handoff))
        tops = [cell.name for cell in layout.top_cells()]
        faults = []
        if tops != [self.design]:
            faults.append(f"top cells {', '.join(tops) or 'none'}")
        units = self.layout()["units"]
        die = self.layout()["die"]
        bbox = None
        if tops:
            top = layout.cell(self.design) if self.design in tops else layout.top_cells()[0]
            extent = top.dbbox()
            bbox = tuple(round(value * units) for value in (extent.left, extent.bottom, extent.right, extent.top))
            if bbox != die:
                faults.append(f"bounding box {outline_text(bbox, units)} at ({microns(bbox[0], units)}, "
                              f"{microns(bbox[1], units)}) against the outline {outline_text(die, units)}")

        same = True
        if sha256(final) == sha256(handoff):
            equal = "byte for byte equal to the final GDS"
        else:
            reference = db.Layout()
            reference.read(str(final))
            same = db.LayoutDiff().compare(layout, reference, db.LayoutDiff.Silent)
            equal = "bytes differ, layout equal to the final GDS" if same else "layout differs from the final GDS"
        text = f"{equal}, top cell {', '.join(tops) or 'none'}" + (f" of {outline_text(bbox, units)}" if bbox else "")
        if faults:
            return False, text + ": " + "; ".join(faults)
        return same, text

    # Netlist
    def netlist(self):
        figures, _ = timer_figures(self.arguments, "netlist", self.work / "netlist.log",
                                   {"VIEWS_CHECK_NETLIST": str(self.view(".v")), "VIEWS_CHECK_WORK": str(self.work)})
        instances = int(next(values[1] for values in figures if values[0] == "instances"))
        ports = int(next(values[1] for values in figures if values[0] == "ports"))
        missing = [values[1:] for values in figures if values[0] == "missing"]
        self.cache["spares"] = [values[1:] for values in figures if values[0] == "spare"]
        netlist = dict(line.split() for line in read_text(self.work / "netlist_instances.txt").splitlines())

        physical = self.arguments.physical_cells.split()
        placed = {name: master for name, master in self.layout()["components"].items()
                  if not any(fnmatch.fnmatchcase(master, pattern) for pattern in physical)}
        signal_pins = self.signal_pins()

        faults = []
        if missing:
            cells = Counter(cell for _, cell in missing)
            faults.append(f"{len(missing)} instances of cells in no library ({names_text(cells)})")
        if len(netlist) != instances:
            faults.append(f"{len(netlist)} instances listed")
        absent = set(placed) - set(netlist)
        if absent:
            faults.append(f"{len(absent)} DEF instances not in the netlist ({names_text(absent)})")
        extra = set(netlist) - set(placed)
        if extra:
            faults.append(f"{len(extra)} netlist instances not in the DEF ({names_text(extra)})")
        other = [name for name in set(netlist) & set(placed) if netlist[name] != placed[name]]
        if other:
            faults.append(f"{len(other)} instances of another cell than in the DEF ({names_text(other)})")
        if ports != signal_pins:
            faults.append(f"the DEF has {signal_pins} signal pins")
        text = f"{instances} instances, {ports} ports, {len(missing)} missing cells"
        if faults:
            return False, text + ": " + "; ".join(faults)
        return True, text + ", instances, cells and ports equal to the DEF without tap, fill and decap cells"

    def spares(self):
        if "spares" not in self.cache:
            raise CheckError("the netlist was not read")
        groups = {}
        for name, cell in self.cache["spares"]:
            fields = name[len("spare_"):].rsplit("_", 2)
            group = fields[0] if len(fields) == 3 else name
            groups.setdefault(group, []).append((name, cell))
        self.details.append(f"Spare cells by group ({sum(len(members) for members in groups.values())})")
        if not groups:
            self.details.append("  none")
        for group, members in sorted(groups.items()):
            self.details.append(f"  {group:<12} {len(members):4d}  " + " ".join(sorted(name for name, _ in members)))
        summary = ", ".join(f"{group} {len(members)}" for group, members in sorted(groups.items()))
        figure = f"{len(self.cache['spares'])} spare cells in {len(groups)} groups" + (f" ({summary})" if summary else "")

        # The netlist of a fix must hold every spare of the layout, with its cell.
        placed = {name: master for name, master in self.layout()["components"].items()
                  if name.startswith("spare_")}
        listed = dict(self.cache["spares"])
        missing = sorted(set(placed) - set(listed))
        changed = sorted(name for name in set(placed) & set(listed) if placed[name] != listed[name])
        if not placed:
            return False, figure + ", but the final layout holds no spare cell"
        if missing or changed:
            first = (missing + changed)[0]
            return False, f"{figure}; {len(missing)} of the layout's spares missing and {len(changed)} " \
                          f"with another cell, first {first}"
        return True, figure + ", the same as in the final layout"

    # Timing models
    def clocks(self, mode):
        return {port: period for port, (_, period) in sdc_clocks(self.modes[mode]["sdc"]).items()}

    def port_bits(self, port):
        return sorted(name for name in self.layout()["pins"]
                      if name == port or re.fullmatch(rf"{re.escape(port)}\[\d+\]", name))

    def model_timer(self, mode, corner):
        settings = self.modes[mode]
        model = self.view(f"{settings['suffix']}_{corner}.lib")
        if not model.is_file():
            raise CheckError(f"missing input {model}")
        clocks = self.clocks(mode)
        log = self.work / f"model{settings['suffix']}_{corner}.log"
        environment = {
            "VIEWS_CHECK_MODEL": str(model),
            "VIEWS_CHECK_OUTPUTS": " ".join(settings["outputs"]),
            "VIEWS_CHECK_INPUTS": " ".join(settings["inputs"]),
            "VIEWS_CHECK_CLOCKS": " ".join(f"{port} {period:g}" for port, period in clocks.items()),
            "VIEWS_CHECK_DERATE": " ".join(f"{factor:g}" for factor in sdc_derate(settings["model_sdc"])),
            "VIEWS_CHECK_WORK": str(self.work),
            "VIEWS_CHECK_TRANSITION": str(self.arguments.transition),
            "VIEWS_CHECK_LOAD": str(self.arguments.load),
        }
        figures, warnings = timer_figures(self.arguments, "model", log, environment)
        warnings = [line for line in warnings if str(model) in line or model.name in line]
        arcs = {values[1]: int(values[2]) for values in figures if values[0] == "arcs"}
        pins = int(next(values[1] for values in figures if values[0] == "pins"))
        periods = [(values[1], float(values[2]), float(values[3])) for values in figures if values[0] == "min_period"]
        self.cache[f"clock_to_output_{mode}_{corner}"] = {
            values[1]: (values[2], float(values[3]), float(values[4])) for values in figures
            if values[0] == "clock_to_output"}

        signal_pins = self.signal_pins()
        faults = []
        absent = [label for role, label in MODEL_ARCS.items() if arcs.get(role, 0) == 0]
        if absent:
            faults.append("no " + ", ".join(absent) + " arcs")
        if pins != signal_pins:
            faults.append(f"{pins} pins against {signal_pins} signal pins in the DEF")
        for clock, minimum, period in periods:
            if minimum > period:
                faults.append(f"minimum period of {clock} {minimum:.1f} ps above its {period:g} ps")
        for port in settings["outputs"]:
            bits = self.port_bits(port)
            timed = self.cache[f"clock_to_output_{mode}_{corner}"]
            untimed = [bit for bit in bits if bit not in timed]
            if not bits or untimed:
                faults.append(f"{len(untimed)} of {len(bits)} bits of {port} without clock-to-output "
                              f"({names_text(untimed)})")
        input_text, input_faults = self.input_arcs(mode, figures, clocks)
        faults += input_faults
        if warnings:
            faults.append(f"{len(warnings)} warnings on the model, see {log}")
        text = f"{pins} pins, arcs " + ", ".join(f"{label} {arcs.get(role, 0)}" for role, label in MODEL_ARCS.items()) \
            + "; minimum period " + ", ".join(f"{clock} {minimum:.1f} of {period:g} ps" for clock, minimum, period in periods) \
            + input_text
        if faults:
            return False, text + ": " + "; ".join(faults)
        return True, text

    # Every bit of a named input needs setup and hold from the same clocks,
    # and the inputs under every_clock need them from each clock of the mode.
    def input_arcs(self, mode, figures, clocks):
        settings = self.modes[mode]
        if not settings["inputs"]:
            return "", []
        checks = {}
        for values in figures:
            if values[0] == "input_arc" and values[2] in ("setup", "hold"):
                checks.setdefault(values[1], {"setup": set(), "hold": set()})[values[2]].add(values[3])
        faults = []
        counts = []
        for port in settings["inputs"]:
            bits = self.port_bits(port)
            wanted = set(clocks) if port in settings["every_clock"] else None
            bad = []
            for bit in bits:
                setup = checks.get(bit, {}).get("setup", set())
                hold = checks.get(bit, {}).get("hold", set())
                if not setup or setup != hold or (wanted and setup != wanted):
                    bad.append(bit)
            counts.append(f"{port} {len(bits) - len(bad)} of {len(bits)}")
            if not bits or bad:
                faults.append(f"{len(bad)} of {len(bits)} bits of {port} without setup and hold arcs on "
                              f"{'every clock' if wanted else 'one set of clocks'} ({names_text(bad)})")
        return "; setup and hold on " + ", ".join(counts), faults

    def model_yosys(self, mode, corner):
        model = self.view(f"{self.modes[mode]['suffix']}_{corner}.lib")
        if not model.is_file():
            raise CheckError(f"missing input {model}")
        netlist = self.work / f"{model.stem}.json"
        netlist.unlink(missing_ok=True)
        log = self.work / f"yosys{self.modes[mode]['suffix']}_{corner}.log"
        script = f"read_liberty -lib {model}; write_json {netlist}"
        status, text = run_tool(shlex.split(self.arguments.yosys) + ["-p", script], log)
        errors = [line for line in text.splitlines() if line.startswith("ERROR")]
        warnings = [line for line in text.splitlines() if line.startswith("Warning")]
        if status != 0 or errors or not netlist.is_file():
            return False, (errors[0] if errors else f"exit status {status}") + f", see {log}"
        modules = json.loads(netlist.read_text())["modules"]
        if list(modules) != [self.design]:
            return False, f"cells {', '.join(modules) or 'none'} instead of {self.design}"
        bits = sum(len(port["bits"]) for port in modules[self.design]["ports"].values())
        signal_pins = self.signal_pins()
        text = f"cell {self.design} with {bits} pin bits, {len(warnings)} warnings"
        if bits != signal_pins or warnings:
            return False, text + f", against {signal_pins} signal pins in the DEF, see {log}"
        return True, text

    # Flat timing of the final netlist, one session a mode and corner, all
    # started at once since each reads the whole netlist and parasitics.
    def start_references(self, pool):
        for mode, settings in self.modes.items():
            try:
                clocks = self.clocks(mode)
            except CheckError:
                continue
            for corner in CORNERS:
                environment = {
                    "VIEWS_CHECK_CORNER": corner,
                    "VIEWS_CHECK_NETLIST": str(self.view(".v")),
                    "VIEWS_CHECK_SPEF": str(self.view(".spef")),
                    "VIEWS_CHECK_SDC": str(settings["model_sdc"]),
                    "VIEWS_CHECK_OUTPUTS": " ".join(settings["outputs"]),
                    "VIEWS_CHECK_CLOCKS": " ".join(f"{port} {period:g}" for port, period in clocks.items()),
                    "VIEWS_CHECK_TRANSITION": str(self.arguments.transition),
                    "VIEWS_CHECK_LOAD": str(self.arguments.load),
                }
                log = self.work / f"reference{settings['suffix']}_{corner}.log"
                self.references[(mode, corner)] = pool.submit(timer_figures, self.arguments, "reference", log, environment)

                # The routed stage reads the constraints with their driving
                # cells, which the models leave out, so it is compared with
                # flat timing under those constraints.
                if mode == "func":
                    signoff = dict(environment, VIEWS_CHECK_SDC=str(settings["sdc"]))
                    log = self.work / f"signoff_{corner}.log"
                    self.references[("signoff", corner)] = pool.submit(timer_figures, self.arguments, "signoff",
                                                                      log, signoff)

    def reference(self, mode, corner):
        if (mode, corner) not in self.references:
            raise CheckError(f"no flat timing of the {mode} mode at {corner}")
        figures, _ = self.references[(mode, corner)].result()
        return ({values[1]: (values[2], float(values[3]), float(values[4])) for values in figures
                 if values[0] == "arrival"},
                {values[1]: float(values[2]) for values in figures if values[0] == "slack"})

    def clock_to_output_flat(self, mode, corner):
        key = f"clock_to_output_{mode}_{corner}"
        if key not in self.cache:
            raise CheckError(f"the {mode} model at {corner} was not timed")
        model = self.cache[key]
        flat, _ = self.reference(mode, corner)
        tolerance = self.arguments.arrival_tolerance
        faults = []
        worst = (0.0, "", "")
        for bit, (clock, early, late) in sorted(model.items()):
            if bit not in flat or flat[bit][0] != clock:
                faults.append(f"{bit} not timed from {clock} in the flat netlist")
                continue
            for edge, ours, theirs in (("early", early, flat[bit][1]), ("late", late, flat[bit][2])):
                difference = abs(ours - theirs)
                if difference > worst[0]:
                    worst = (difference, bit, edge)
                if difference > tolerance:
                    faults.append(f"{bit} {edge} {ours:.1f} ps against {theirs:.1f} ps")
        ports = ", ".join(self.modes[mode]["outputs"])
        text = f"{len(model)} bits of {ports}, largest difference {worst[0]:.1f} ps"
        if worst[1]:
            text += f" ({worst[1]} {worst[2]})"
        text += f" against {tolerance:g} ps ({self.arguments.transition:g} ps, {self.arguments.load:g} fF)"
        if faults:
            return False, text + ": " + f"{len(faults)} beyond, " + "; ".join(faults[:4])
        return True, text

    def clock_to_output_corners(self, mode):
        for corner in CORNERS:
            if f"clock_to_output_{mode}_{corner}" not in self.cache:
                raise CheckError(f"the {mode} model at {corner} was not timed")
        slow = self.cache[f"clock_to_output_{mode}_SS"]
        fast = self.cache[f"clock_to_output_{mode}_FF"]
        bits = sorted(set(slow) & set(fast))
        if not bits or set(slow) != set(fast):
            return False, f"{len(slow)} timed bits at SS against {len(fast)} at FF"
        faster = [bit for bit in bits if fast[bit][1] < slow[bit][1] and fast[bit][2] < slow[bit][2]]
        ratio = min(slow[bit][2] / fast[bit][2] for bit in bits)
        first = bits[0]
        text = f"FF below SS on {len(faster)} of {len(bits)} bits, late SS at least {ratio:.2f} times FF; " \
               f"{first} late FF {fast[first][2]:.1f} SS {slow[first][2]:.1f} ps, " \
               f"early FF {fast[first][1]:.1f} SS {slow[first][1]:.1f} ps"
        return len(faster) == len(bits), text

    # Slack
    def slack(self, corner, kind):
        route_report = Path(self.arguments.route_report)
        bound = "max" if kind == "setup" else "min"
        _, slacks = self.reference("signoff", corner)
        if bound not in slacks:
            raise CheckError(f"no worst {bound} slack in the flat timing under the constraints at {corner}")
        routed = figure(read_text(route_report), rf"^{kind}_wns_{corner.lower()}\s+(-?[0-9.]+)", route_report)
        difference = abs(slacks[bound] - routed)
        tolerance = self.arguments.slack_tolerance
        text = f"flat netlist under {self.modes['func']['sdc']} {slacks[bound]:.1f} ps, routing {routed:.1f} ps " \
               f"({route_report}), difference {difference:.1f} ps against {tolerance:g} ps"
        return difference <= tolerance, text

    def slack_flat(self, mode, corner, kind):
        model_log = self.views / f"timing{self.modes[mode]['suffix']}_{corner}.log"
        bound = "max" if kind == "setup" else "min"
        model = figure(read_text(model_log), rf"^worst slack {bound} (-?[0-9.]+)", model_log)
        _, slacks = self.reference(mode, corner)
        if bound not in slacks:
            raise CheckError(f"no worst {bound} slack in the flat timing of the {mode} mode at {corner}")
        difference = abs(model - slacks[bound])
        tolerance = self.arguments.slack_tolerance
        text = f"model {model:.1f} ps ({model_log}), flat netlist {slacks[bound]:.1f} ps, " \
               f"difference {difference:.1f} ps against {tolerance:g} ps"
        return difference <= tolerance, text

    def write(self):
        failed = [name for name, passed, _ in self.lines if not passed]
        width = max(len(name) for name, _, _ in self.lines)
        out = [f"View check of {self.design}: {self.views} against {Path(self.arguments.final_def).parent}", ""]
        out += [f"{'PASS' if passed else 'FAIL'}  {name:<{width}}  {text}" for name, passed, text in self.lines]
        out += [""] + self.details + [""]
        out.append(f"{'FAIL' if failed else 'PASS'}  {len(self.lines) - len(failed)} of {len(self.lines)} checks passed")
        Path(self.arguments.report).write_text("\n".join(out) + "\n")
        print("\n".join(out))
        return not failed


def main():
    parser = argparse.ArgumentParser(description="Check the hand-off views against the final layout.")
    parser.add_argument("--design", required=True)
    parser.add_argument("--views", required=True, help="folder of the hand-off views")
    parser.add_argument("--final-def", required=True)
    parser.add_argument("--final-gds", required=True)
    parser.add_argument("--route-report", required=True, help="timing summary of the layout that the final stage reads")
    parser.add_argument("--sdc", required=True, help="functional constraints, for the clock periods")
    parser.add_argument("--model-sdc", required=True, help="constraints of the functional models")
    parser.add_argument("--shift-sdc", required=True, help="shift constraints, for the clock periods")
    parser.add_argument("--shift-model-sdc", required=True, help="constraints of the shift models")
    parser.add_argument("--physical-cells", required=True, help="cells that the netlist leaves out")
    parser.add_argument("--registered-output", required=True, help="outputs timed in the functional models")
    parser.add_argument("--shift-outputs", required=True, help="outputs timed in the shift models")
    parser.add_argument("--shift-inputs", required=True, help="inputs that need setup and hold in the shift models")
    parser.add_argument("--shift-every-clock", required=True, help="shift inputs checked on every clock")
    parser.add_argument("--transition", type=float, required=True, help="clock pin transition in ps")
    parser.add_argument("--load", type=float, required=True, help="output load in fF")
    parser.add_argument("--slack-tolerance", type=float, required=True, help="ps")
    parser.add_argument("--arrival-tolerance", type=float, required=True, help="ps")
    parser.add_argument("--timer", required=True, help="OpenSTA command that runs a Tcl file")
    parser.add_argument("--timer-script", required=True)
    parser.add_argument("--yosys", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    checks = Checks(arguments)
    with ThreadPoolExecutor(max_workers=len(CORNERS) * (len(checks.modes) + 1)) as pool:
        checks.start_references(pool)
        checks.run("views", checks.files)
        checks.run("lef outline", checks.lef_outline)
        checks.run("lef signal pins", checks.lef_pins, False)
        checks.run("lef supply pins", checks.lef_pins, True)
        checks.run("gds", checks.gds)
        checks.run("netlist", checks.netlist)
        checks.run("spare cells", checks.spares)
        for mode in checks.modes:
            label = "" if mode == "func" else f"{mode} "
            for corner in CORNERS:
                checks.run(f"model {label}{corner} timer", checks.model_timer, mode, corner)
                checks.run(f"model {label}{corner} yosys", checks.model_yosys, mode, corner)
            for corner in CORNERS:
                checks.run(f"clock to output {label}{corner} flat", checks.clock_to_output_flat, mode, corner)
            checks.run(f"clock to output {label}FF below SS", checks.clock_to_output_corners, mode)
        checks.run("slack setup SS routing", checks.slack, "SS", "setup")
        checks.run("slack hold FF routing", checks.slack, "FF", "hold")
        for mode in checks.modes:
            label = "" if mode == "func" else f"{mode} "
            checks.run(f"slack {label}setup SS flat", checks.slack_flat, mode, "SS", "setup")
            checks.run(f"slack {label}hold FF flat", checks.slack_flat, mode, "FF", "hold")
    return 0 if checks.write() else 1


if __name__ == "__main__":
    sys.exit(main())
