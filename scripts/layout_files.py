"""Readers for the LEF and DEF files that the project's checks look at."""

import gzip
import os
import re
import subprocess


class CannotRun(Exception):
    pass


def open_text(path):
    if not os.path.exists(path):
        raise CannotRun(f"{path} does not exist")
    if path.endswith(".gz"):
        return gzip.open(path, "rt", errors="replace")
    return open(path, errors="replace")


class Macro:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = 0.0
        self.height = 0.0
        self.pins = {}

    @property
    def area(self):
        return self.width * self.height


def read_lefs(paths):
    macros = {}
    for path in paths:
        macro = None
        pin = None
        for line in open_text(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                macro = Macro(words[1])
                macros[macro.name] = macro
            elif macro is None:
                continue
            elif words[0] == "END" and len(words) > 1 and words[1] == macro.name:
                macro = None
            elif words[0] == "PIN" and len(words) > 1:
                pin = words[1]
                macro.pins[pin] = ["", "SIGNAL"]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif pin and words[0] == "DIRECTION":
                macro.pins[pin][0] = words[1]
            elif pin and words[0] == "USE":
                macro.pins[pin][1] = words[1]
            elif not pin and words[0] == "CLASS":
                macro.kind = " ".join(words[1:])
            elif not pin and words[0] == "SIZE" and len(words) >= 4:
                macro.width, macro.height = float(words[1]), float(words[3])
    if not macros:
        raise CannotRun("no LEF macro read")
    return macros


class Component:
    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.status = ""
        self.x = 0
        self.y = 0
        self.orient = "N"
        self.halo = None


class Design:
    def __init__(self):
        self.units = 1000
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.blockages = []
        self.nets = {}
        self.vias = {}
        self.placed_vias = {}

    def um(self, value):
        return value / self.units

    def core(self):
        if not self.rows:
            raise CannotRun("the DEF has no rows")
        return (min(row[0] for row in self.rows), min(row[1] for row in self.rows),
                max(row[2] for row in self.rows), max(row[3] for row in self.rows))

    def box(self, component, macro):
        width = round(macro.width * self.units)
        height = round(macro.height * self.units)
        if component.orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (component.x, component.y, component.x + width, component.y + height)


def statements(tokens, start):
    statement = []
    for index in range(start, len(tokens)):
        token = tokens[index]
        if token == ";":
            yield index, statement
            statement = []
        else:
            statement.append(token)


def points(statement):
    values = []
    for index, token in enumerate(statement):
        if token == "(":
            values.append(statement[index + 1:index + 3])
    return values


def read_via_layers(paths):
    """Layers of every fixed via of the LEFs."""
    vias = {}
    for path in paths:
        via = None
        for line in open_text(path):
            words = line.replace(";", " ").split()
            if len(words) < 2:
                continue
            if words[0] == "VIA" and via is None:
                via = words[1]
                vias[via] = set()
            elif via and words[0] == "END" and words[1] == via:
                via = None
            elif via and words[0] == "LAYER":
                vias[via].add(words[1])
    return vias


ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


def wiring(statement):
    """Layers that carry a wire segment or patch in one net's routing, and the names of the vias it places."""
    layers = set()
    vias = []
    position = 0
    while position < len(statement) - 1:
        if statement[position] not in ("ROUTED", "FIXED", "COVER", "NEW"):
            position += 1
            continue
        layer = statement[position + 1]
        position += 2
        points = 0
        placed = 0
        while position < len(statement) and statement[position] not in ("NEW", "+"):
            token = statement[position]
            if token == "(":
                points += 1
                position = statement.index(")", position) + 1
            elif token == "RECT":
                layers.add(layer)
                position = statement.index(")", position) + 1
            elif token in ("MASK", "STYLE", "TAPERRULE"):
                position += 2
            elif token in ("TAPER", "VIRTUAL") or token in ORIENTATIONS:
                position += 1
            else:
                vias.append(token)
                placed += 1
                position += 1
        # a lone point without a via is taken as a wire, so that it is not passed unseen
        if points > 1 or (points == 1 and not placed):
            layers.add(layer)
    return layers, vias


def read_def(path, sites=None, nets=False):
    text = open_text(path).read()
    text = re.sub(r"(?m)#.*$", "", text)
    tokens = text.replace(";", " ; ").split()
    design = Design()
    section = None
    for index, statement in statements(tokens, 0):
        if not statement:
            continue
        head = statement[0]
        if head == "END" and len(statement) > 1 and statement[1] == section:
            section = None
            statement = statement[2:]
            if not statement:
                continue
            head = statement[0]
        if head in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS", "SPECIALNETS", "VIAS", "GROUPS", "REGIONS",
                    "FILLS", "NONDEFAULTRULES", "PROPERTYDEFINITIONS", "SCANCHAINS"):
            section = head
            continue
        if section is None:
            if head == "UNITS":
                design.units = int(statement[3])
            elif head == "DIEAREA":
                corners = [(int(x), int(y)) for x, y in points(statement)]
                design.die = (min(x for x, _ in corners), min(y for _, y in corners),
                              max(x for x, _ in corners), max(y for _, y in corners))
            elif head == "ROW":
                site, x, y = statement[2], int(statement[3]), int(statement[4])
                count_x = int(statement[7]) if len(statement) > 7 else 1
                count_y = int(statement[9]) if len(statement) > 9 else 1
                step_x = int(statement[11]) if len(statement) > 11 else 0
                step_y = int(statement[12]) if len(statement) > 12 else 0
                width, height = (sites or {}).get(site, (0, 0))
                width = round(width * design.units)
                height = round(height * design.units)
                for row in range(count_y):
                    bottom = y + row * step_y
                    design.rows.append((x, bottom, x + max(count_x * step_x, width * count_x), bottom + height))
            continue
        if head != "-":
            continue
        if section == "COMPONENTS":
            component = Component(statement[1], statement[2])
            for position, token in enumerate(statement):
                if token in ("PLACED", "FIXED", "COVER") and statement[position + 1] == "(":
                    component.status = token
                    component.x, component.y = int(statement[position + 2]), int(statement[position + 3])
                    component.orient = statement[position + 5]
                elif token == "UNPLACED":
                    component.status = token
                elif token == "HALO":
                    offset = position + 1 + (statement[position + 1] == "SOFT")
                    component.halo = tuple(int(value) for value in statement[offset:offset + 4])
            design.components[component.name] = component
        elif section == "PINS":
            pin = {"net": "", "direction": "", "use": "SIGNAL", "layer": "", "at": None, "status": ""}
            for position, token in enumerate(statement):
                if token == "NET":
                    pin["net"] = statement[position + 1]
                elif token == "DIRECTION":
                    pin["direction"] = statement[position + 1]
                elif token == "USE":
                    pin["use"] = statement[position + 1]
                elif token == "LAYER" and not pin["layer"]:
                    pin["layer"] = statement[position + 1]
                elif token in ("PLACED", "FIXED") and statement[position + 1] == "(":
                    pin["status"] = token
                    pin["at"] = (int(statement[position + 2]), int(statement[position + 3]))
            design.pins[statement[1]] = pin
        elif section == "BLOCKAGES":
            kind = statement[1]
            layer = statement[2] if kind == "LAYER" else ""
            for position, token in enumerate(statement):
                if token == "RECT":
                    x0, y0, x1, y1 = (int(statement[position + offset]) for offset in (2, 3, 6, 7))
                    design.blockages.append((kind, layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
        elif section == "VIAS":
            layers = set()
            for position, token in enumerate(statement):
                if token in ("RECT", "POLYGON") and statement[position - 1] == "+":
                    layers.add(statement[position + 1])
                elif token == "LAYERS":
                    layers.update(statement[position + 1:position + 4])
            design.vias[statement[1]] = layers
        elif section == "NETS" and nets:
            connections = []
            position = 2
            while position < len(statement) and statement[position] == "(":
                connections.append((statement[position + 1], statement[position + 2]))
                position += 4
            layers, vias = wiring(statement)
            for via in vias:
                design.placed_vias.setdefault(via, [0, statement[1]])[0] += 1
            design.nets[statement[1]] = (connections, layers)
    if design.die is None:
        raise CannotRun(f"{path} has no DIEAREA")
    return design


def read_sites(paths):
    sites = {}
    for path in paths:
        site = None
        for line in open_text(path):
            words = line.replace(";", " ").split()
            if len(words) < 2:
                continue
            if words[0] == "SITE" and ";" not in line:
                site = words[1]
            elif words[0] == "END" and words[1] == site:
                site = None
            elif site and words[0] == "SIZE" and len(words) >= 4:
                sites[site] = (float(words[1]), float(words[3]))
    return sites


def standard_cell(macro):
    return macro.kind.startswith("CORE") and macro.kind != "CORE SPACER"


def utilization(design, macros):
    """Standard-cell area over the core less the macro footprints, fillers and decaps left out."""
    x0, y0, x1, y1 = design.core()
    core = design.um(x1 - x0) * design.um(y1 - y0)
    cells = 0
    cell_area = 0.0
    macro_area = 0.0
    for component in design.components.values():
        macro = macros.get(component.master)
        if macro is None:
            raise CannotRun(f"no LEF for {component.master}")
        if macro.kind.startswith("BLOCK"):
            bx0, by0, bx1, by1 = design.box(component, macro)
            width = max(0, min(bx1, x1) - max(bx0, x0))
            height = max(0, min(by1, y1) - max(by0, y0))
            macro_area += design.um(width) * design.um(height)
        elif standard_cell(macro):
            cells += 1
            cell_area += macro.area
    free = core - macro_area
    if free <= 0:
        raise CannotRun("the macros cover the whole core")
    return cell_area / free, cell_area, core, macro_area, cells


def read_settings(path, names, platform):
    """Values of Tcl variables after the flow's settings file is sourced."""
    if not os.path.exists(path):
        raise CannotRun(f"{path} does not exist")
    script = (f"set ::env(PLATFORM_DIR) {{{platform}}}\n"
              "if {![info exists ::env(FLOW_BUILD)]} { set ::env(FLOW_BUILD) . }\n"
              f"source {{{os.path.abspath(path)}}}\n"
              "foreach name $argv {\n"
              "  if {[info exists $name]} { puts \"$name\\t[string map {\\n { }} [set $name]]\" }\n"
              "}\n")
    try:
        result = subprocess.run(["tclsh", "/dev/stdin", *names], input=script, capture_output=True, text=True,
                                timeout=60)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise CannotRun(f"tclsh could not read {path}: {error}")
    if result.returncode != 0:
        raise CannotRun(f"tclsh could not read {path}: {result.stderr.strip()}")
    values = {}
    for line in result.stdout.splitlines():
        if "\t" in line:
            name, value = line.split("\t", 1)
            values[name] = value.strip()
    return values


def platform_dir():
    return os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms", "asap7")


def tcl_list(value):
    """Splits a plain Tcl list of words and braced groups."""
    words = []
    depth = 0
    current = ""
    for character in value:
        if character == "{":
            if depth:
                current += character
            depth += 1
        elif character == "}":
            depth -= 1
            if depth:
                current += character
            else:
                words.append(current)
                current = ""
        elif character.isspace() and depth == 0:
            if current:
                words.append(current)
                current = ""
        else:
            current += character
    if current:
        words.append(current)
    return words
