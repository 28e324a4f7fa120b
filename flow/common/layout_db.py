"""DEF and LEF reading for the layout checks"""

import os
import re
from dataclasses import dataclass, field

PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
KIT = os.path.join(PDK_ROOT, "ihp-sg13g2", "libs.ref")
# The flow's technology LEF, whose via rules the DEF names
TECH_LEF = os.path.join(FLOW_HOME, "platforms", "ihp-sg13g2", "lef", "sg13g2_tech.lef")
CELL_LEF = os.path.join(KIT, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")
SRAM_LEF_DIR = os.path.join(KIT, "sg13g2_sram", "lef")

FILLER_PATTERN = re.compile(r"sg13g2_(fill|decap|antenna)")


@dataclass
class Master:
    name: str
    width: float = 0.0
    height: float = 0.0
    macro_class: str = ""
    pins: dict = field(default_factory=dict)  # name -> (direction, use)

    @property
    def signal_pins(self):
        return [name for name, (_, use) in self.pins.items() if use not in ("POWER", "GROUND")]


@dataclass
class Component:
    name: str
    master: str
    x: float
    y: float
    orient: str
    status: str


@dataclass
class Wire:
    net: str
    layer: str
    rect: tuple
    special: bool
    via: bool = False


class Library:
    """Layers, vias and masters from LEF files"""

    def __init__(self, paths):
        self.layers = {}
        self.layer_order = []
        self.vias = {}
        self.masters = {}
        for path in paths:
            self.read(path)

    def read(self, path):
        text = open(path).read()
        for match in re.finditer(r"^LAYER (\S+)(.*?)^END \1", text, re.S | re.M):
            name, body = match.groups()
            kind = re.search(r"TYPE\s+(\S+)", body)
            width = re.search(r"^\s*WIDTH\s+([\d.]+)", body, re.M)
            direction = re.search(r"DIRECTION\s+(\S+)", body)
            pitch = re.search(r"^\s*PITCH\s+([\d.]+)", body, re.M)
            if name not in self.layers:
                self.layer_order.append(name)
            self.layers[name] = {
                "type": kind.group(1) if kind else "",
                "width": float(width.group(1)) if width else 0.0,
                "direction": direction.group(1) if direction else "",
                "pitch": float(pitch.group(1)) if pitch else 0.0,
            }
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            name, body = match.groups()
            master = Master(name)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                master.width, master.height = float(size.group(1)), float(size.group(2))
            macro_class = re.search(r"^\s*CLASS\s+(\S+)", body, re.M)
            master.macro_class = macro_class.group(1) if macro_class else ""
            for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1", body, re.S | re.M):
                pin_name, pin_body = pin.groups()
                direction = re.search(r"DIRECTION\s+(\S+)", pin_body)
                use = re.search(r"USE\s+(\S+)", pin_body)
                master.pins[pin_name] = (
                    direction.group(1) if direction else "",
                    use.group(1) if use else "SIGNAL",
                )
            self.masters[name] = master


class Design:
    """Placed or routed design from a DEF file"""

    def __init__(self, path, library):
        self.library = library
        self.name = ""
        self.units = 1000.0
        self.die = (0.0, 0.0, 0.0, 0.0)
        self.rows = []
        self.components = {}
        self.pins = {}
        self.pin_nets = {}
        self.port_directions = {}
        self.blockages = []
        self.vias = {}
        self.rules = {}
        self.nets = {}
        self.clock_nets = set()
        self.wires = []
        self.read(path)

    def um(self, value):
        return float(value) / self.units

    def read(self, path):
        text = open(path).read()
        self.name = re.search(r"^DESIGN (\S+)", text, re.M).group(1)
        self.units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        self.die = tuple(self.um(value) for value in die.groups())
        for row in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M):
            site, x, y, count, step = row.groups()
            self.rows.append((self.um(x), self.um(y), int(count), self.um(step)))
        self.read_vias(self.section(text, "VIAS"))
        self.read_rules(self.section(text, "NONDEFAULTRULES"))
        self.read_components(self.section(text, "COMPONENTS"))
        self.read_pins(self.section(text, "PINS"))
        self.read_blockages(self.section(text, "BLOCKAGES"))
        self.read_nets(self.section(text, "SPECIALNETS"), special=True)
        self.read_nets(self.section(text, "NETS"), special=False)

    @staticmethod
    def section(text, name):
        match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.S | re.M)
        return match.group(1) if match else ""

    @staticmethod
    def statements(body):
        for statement in body.split(";\n"):
            statement = statement.strip()
            if statement.startswith("-"):
                yield statement

    def read_vias(self, body):
        for statement in self.statements(body):
            name = statement.split()[1]
            layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", statement)
            if not layers:
                self.vias[name] = {}
                for rect in re.finditer(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
                    layer, *corners = rect.groups()
                    self.vias[name].setdefault(layer, []).append(tuple(self.um(value) for value in corners))
                continue
            bottom, _, top = layers.groups()
            cut = [self.um(value) for value in re.search(r"CUTSIZE (\d+) (\d+)", statement).groups()]
            spacing = [self.um(value) for value in re.search(r"CUTSPACING (\d+) (\d+)", statement).groups()]
            enclosure = [self.um(value) for value in re.search(r"ENCLOSURE (\d+) (\d+) (\d+) (\d+)", statement).groups()]
            rowcol = re.search(r"ROWCOL (\d+) (\d+)", statement)
            rows, columns = (int(value) for value in rowcol.groups()) if rowcol else (1, 1)
            array_x = columns * cut[0] + (columns - 1) * spacing[0]
            array_y = rows * cut[1] + (rows - 1) * spacing[1]
            shapes = {}
            for layer, (ex, ey) in ((bottom, enclosure[0:2]), (top, enclosure[2:4])):
                half_x = array_x / 2 + ex
                half_y = array_y / 2 + ey
                shapes[layer] = [(-half_x, -half_y, half_x, half_y)]
            self.vias[name] = shapes

    def read_rules(self, body):
        for statement in self.statements(body):
            name = statement.split()[1]
            self.rules[name] = {layer: self.um(width) for layer, width in
                                re.findall(r"\+ LAYER (\S+) WIDTH (\d+)", statement)}

    def read_components(self, body):
        for statement in self.statements(body):
            words = statement.split()
            placement = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
            if placement:
                status, x, y, orient = placement.groups()
                self.components[words[1]] = Component(words[1], words[2], self.um(x), self.um(y), orient, status)
            else:
                self.components[words[1]] = Component(words[1], words[2], 0.0, 0.0, "N", "UNPLACED")

    def read_pins(self, body):
        for statement in self.statements(body):
            words = statement.split()
            name = words[1]
            net = re.search(r"\+ NET (\S+)", statement)
            self.pin_nets[name] = net.group(1) if net else name
            direction = re.search(r"\+ DIRECTION (\S+)", statement)
            self.port_directions[name] = direction.group(1) if direction else ""
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", statement)
            layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
            if place and layer:
                x, y = (self.um(value) for value in place.groups()[:2])
                self.pins[name] = {"x": x, "y": y, "layer": layer.group(1)}

    def read_blockages(self, body):
        for statement in self.statements(body):
            match = re.search(r"LAYER (\S+).*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
            if match:
                layer, *corners = match.groups()
                self.blockages.append((layer, tuple(self.um(value) for value in corners)))
            else:
                match = re.search(r"PLACEMENT.*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
                if match:
                    self.blockages.append(("PLACEMENT", tuple(self.um(value) for value in match.groups())))

    def read_nets(self, body, special):
        for statement in self.statements(body):
            words = statement.split()
            name = words[1]
            head = statement.split("+", 1)[0]
            connections = re.findall(r"\( (\S+) (\S+) \)", head)
            if not special:
                self.nets[name] = connections
                if re.search(r"\+ USE CLOCK\b", statement):
                    self.clock_nets.add(name)
            rule = re.search(r"\+ NONDEFAULTRULE (\S+)", statement)
            rule_widths = self.rules.get(rule.group(1)) if rule else None
            routing = re.sub(r"\+ (?:USE|NONDEFAULTRULE|WEIGHT|SOURCE|SHAPE) \S+", "", statement)
            for segment in re.split(r"\+ ROUTED|\+ FIXED|\+ COVER|\bNEW\b", routing)[1:]:
                self.read_segment(name, segment, special, rule_widths)

    def read_segment(self, net, segment, special, rule_widths=None):
        tokens = re.findall(r"\( [^)]* \)|\S+", segment)
        if not tokens:
            return
        layer = tokens[0]
        width = self.library.layers.get(layer, {}).get("width", 0.0)
        if rule_widths and layer in rule_widths:
            width = rule_widths[layer]
        position = 1
        if special and position < len(tokens) and re.fullmatch(r"\d+", tokens[position]):
            width = self.um(tokens[position])
            position += 1
        points = []
        last = None
        pending_rect = False
        skip = 0
        for token in tokens[position:]:
            if skip:
                skip -= 1
                continue
            if token == "TAPER":
                width = self.library.layers.get(layer, {}).get("width", 0.0)
            elif token in ("TAPERRULE", "MASK", "STYLE", "SHAPE"):
                skip = 1
            elif token == "RECT":
                pending_rect = True
            elif token == "VIRTUAL":
                points.append(None)
            elif token.startswith("("):
                values = token.strip("() ").split()
                if pending_rect and last is not None:
                    left, bottom, right, top = (self.um(value) for value in values[:4])
                    rect = (last[0] + left, last[1] + bottom, last[0] + right, last[1] + top)
                    self.wires.append(Wire(net, layer, rect, special))
                    pending_rect = False
                    continue
                x = last[0] if values[0] == "*" else self.um(values[0])
                y = last[1] if values[1] == "*" else self.um(values[1])
                last = (x, y)
                points.append(last)
            elif token in self.vias and last is not None:
                for via_layer, rects in self.vias[token].items():
                    for left, bottom, right, top in rects:
                        rect = (last[0] + left, last[1] + bottom, last[0] + right, last[1] + top)
                        self.wires.append(Wire(net, via_layer, rect, special, True))
        half = width / 2
        extension = 0.0 if special else half
        for start, end in zip(points, points[1:]):
            if start is None or end is None:
                continue
            if start[1] == end[1]:
                left, right = sorted((start[0], end[0]))
                rect = (left - extension, start[1] - half, right + extension, start[1] + half)
            else:
                bottom, top = sorted((start[1], end[1]))
                rect = (start[0] - half, bottom - extension, start[0] + half, top + extension)
            self.wires.append(Wire(net, layer, rect, special))

    def box(self, component):
        master = self.library.masters[component.master]
        if component.orient in ("N", "S", "FN", "FS"):
            width, height = master.width, master.height
        else:
            width, height = master.height, master.width
        return (component.x, component.y, component.x + width, component.y + height)

    def core(self):
        left = min(row[0] for row in self.rows)
        bottom = min(row[1] for row in self.rows)
        right = max(row[0] + row[2] * row[3] for row in self.rows)
        height = self.library.masters["sg13g2_inv_1"].height
        top = max(row[1] for row in self.rows) + height
        return (left, bottom, right, top)

    def drivers_and_loads(self):
        """For every net, its driving pin and its loads, as (component, pin)"""
        result = {}
        for net, connections in self.nets.items():
            driver = None
            loads = []
            for component, pin in connections:
                if component == "PIN":
                    if self.port_directions.get(pin) == "INPUT":
                        driver = ("PIN", pin)
                    else:
                        loads.append(("PIN", pin))
                    continue
                master = self.library.masters.get(self.components[component].master)
                direction = master.pins.get(pin, ("", ""))[0] if master else ""
                if direction == "OUTPUT":
                    driver = (component, pin)
                else:
                    loads.append((component, pin))
            result[net] = (driver, loads)
        return result


def read_design(path, extra_lefs=()):
    paths = [TECH_LEF, CELL_LEF]
    paths += sorted(os.path.join(SRAM_LEF_DIR, name) for name in os.listdir(SRAM_LEF_DIR) if name.endswith(".lef"))
    paths += [lef for lef in extra_lefs if os.path.exists(lef)]
    return Design(path, Library(paths))


def read_make_settings(path):
    """Plain 'export NAME = value' settings of a config.mk"""
    settings = {}
    text = open(path).read().replace("\\\n", " ")
    for match in re.finditer(r"^(?:export[ \t]+)?([A-Z_]+)[ \t]*[?+]?=[ \t]*(.*)$", text, re.M):
        settings[match.group(1)] = match.group(2).strip()
    return settings


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]
