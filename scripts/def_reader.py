# ============================================================================
# def_reader.py
# DEF, LEF and make settings for the layout checks
# ============================================================================

import re
from dataclasses import dataclass, field
from pathlib import Path


def plain(name):
    return name.replace("\\", "")


@dataclass
class Component:
    name: str
    master: str
    status: str
    x: float
    y: float
    orient: str


@dataclass
class Pin:
    name: str
    net: str
    direction: str
    use: str
    layer: str
    x: float
    y: float


@dataclass
class Row:
    name: str
    site: str
    x: float
    y: float
    orient: str
    count: int
    step: float


@dataclass
class Layout:
    units: float = 1000.0
    die: tuple = (0.0, 0.0, 0.0, 0.0)
    rows: list = field(default_factory=list)
    components: dict = field(default_factory=dict)
    pins: dict = field(default_factory=dict)
    nets: dict = field(default_factory=dict)
    routed_layers: dict = field(default_factory=dict)


@dataclass
class Macro:
    name: str
    width: float = 0.0
    height: float = 0.0
    cell_class: str = ""
    directions: dict = field(default_factory=dict)
    pin_boxes: dict = field(default_factory=dict)


def sections(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    return match.group(1) if match else ""


def read_def(path):
    text = Path(path).read_text()
    layout = Layout()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    layout.units = float(units.group(1)) if units else 1000.0
    scale = layout.units

    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if die:
        layout.die = tuple(int(value) / scale for value in die.groups())

    for match in re.finditer(
        r"^ROW (\S+) (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY \d+ STEP (\d+) \d+", text, re.M
    ):
        name, site, x, y, orient, count, step = match.groups()
        layout.rows.append(
            Row(name, site, int(x) / scale, int(y) / scale, orient, int(count), int(step) / scale)
        )

    for entry in sections(text, "COMPONENTS").split(";"):
        match = re.search(
            r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
            entry,
            re.S,
        )
        if match:
            name, master, status, x, y, orient = match.groups()
            layout.components[plain(name)] = Component(
                plain(name), master, status, int(x) / scale, int(y) / scale, orient
            )
        else:
            match = re.search(r"-\s+(\S+)\s+(\S+)", entry)
            if match:
                name, master = match.groups()
                layout.components[plain(name)] = Component(plain(name), master, "UNPLACED", 0, 0, "N")

    for entry in sections(text, "PINS").split(";\n"):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", entry)
        if not match:
            continue
        name, net = match.groups()
        direction = re.search(r"DIRECTION (\S+)", entry)
        use = re.search(r"USE (\S+)", entry)
        layer = re.search(r"LAYER (\S+)", entry)
        place = re.search(r"(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        layout.pins[plain(name)] = Pin(
            plain(name),
            plain(net),
            direction.group(1) if direction else "",
            use.group(1) if use else "SIGNAL",
            layer.group(1) if layer else "",
            int(place.group(1)) / scale if place else None,
            int(place.group(2)) / scale if place else None,
        )

    for entry in sections(text, "NETS").split(";\n"):
        match = re.search(r"-\s+(\S+)", entry)
        if not match:
            continue
        net = plain(match.group(1))
        head = entry.split("+", 1)[0]
        layout.nets[net] = [
            (plain(instance), pin) for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        ]
        for layer in re.findall(r"(?:ROUTED|NEW)\s+(\S+)", entry):
            layout.routed_layers.setdefault(layer, set()).add(net)
    return layout


def read_lef(paths):
    macros = {}
    for path in paths:
        macro = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = Macro(words[1])
                macros[macro.name] = macro
            elif macro is None:
                continue
            elif words[0] == "SIZE":
                macro.width, macro.height = float(words[1]), float(words[3])
            elif words[0] == "CLASS" and pin is None:
                macro.cell_class = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin:
                macro.directions[pin] = words[1]
            elif words[0] == "RECT" and pin:
                macro.pin_boxes.setdefault(pin, []).append(tuple(float(value) for value in words[1:5]))
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro.name:
                    macro = None
    return macros


def read_settings(path):
    settings = {}
    text = re.sub(r"\\\n\s*", " ", Path(path).read_text())
    for line in text.splitlines():
        match = re.match(r"^\s*(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def platform_lefs(settings, flow_home):
    platform = Path(settings["PLATFORM_DIR"].replace("$(FLOW_HOME)", flow_home))
    lefs = [platform / "lef" / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in settings["VT_LIST"].split()]
    lefs.append(platform / "lef" / f"{settings['BANK_MASTER']}.lef")
    return lefs

