import glob
import os
import re
from dataclasses import dataclass, field

PLATFORM_LEF = "$FLOW_HOME/platforms/asap7/lef"
ORIENTATIONS = {"N": "R0", "S": "R180", "W": "R90", "E": "R270", "FN": "MY", "FS": "MX", "FW": "MX90", "FE": "MY90"}


@dataclass
class Pin:
    direction: str = "INPUT"
    use: str = "SIGNAL"
    rects: list = field(default_factory=list)


@dataclass
class Master:
    name: str
    macro_class: str = "CORE"
    width: float = 0.0
    height: float = 0.0
    pins: dict = field(default_factory=dict)

    @property
    def is_block(self):
        return self.macro_class.startswith("BLOCK")

    @property
    def is_physical(self):
        return self.macro_class in ("CORE WELLTAP", "CORE SPACER") or re.match(r"(TAPCELL|FILLER|DECAP)", self.name) is not None

    @property
    def is_tap(self):
        return self.macro_class == "CORE WELLTAP" or self.name.startswith("TAPCELL")

    @property
    def is_scan_flop(self):
        return {"SI", "SE"} <= self.pins.keys() and not self.name.startswith("ICG")

    @property
    def is_flop(self):
        return self.is_scan_flop or re.match(r"(ASYNC_)?DFF", self.name) is not None

    def outputs(self):
        return [name for name, pin in self.pins.items() if pin.direction == "OUTPUT" and pin.use == "SIGNAL"]

    def inputs(self):
        return [name for name, pin in self.pins.items() if pin.direction == "INPUT" and pin.use == "SIGNAL"]


class Library:
    def __init__(self):
        self.masters = {}
        self.layers = []
        self.sites = {}

    def read(self, path):
        master = pin = None
        layer = site = None
        in_obs = in_properties = False
        for line in open(path, errors="replace"):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            key = words[0]
            if key in ("PROPERTYDEFINITIONS", "END") and words[-1] == "PROPERTYDEFINITIONS":
                in_properties = key != "END"
                continue
            if in_properties:
                continue

            # TECHNOLOGY
            if master is None and site is None:
                if key == "LAYER" and len(words) == 2 and not line[0].isspace():
                    layer = words[1]
                elif key == "TYPE" and layer and words[1] == "ROUTING" and layer not in self.layers:
                    self.layers.append(layer)
                elif key == "SITE" and len(words) == 2:
                    site = words[1]
                elif key == "MACRO":
                    master = Master(words[1])
                    self.masters[master.name] = master
                continue

            # SITES
            if site is not None:
                if key == "SIZE":
                    self.sites[site] = (float(words[1]), float(words[3]))
                elif key == "END" and words[1:2] == [site]:
                    site = None
                continue

            # MACROS
            if pin is not None:
                if key == "DIRECTION":
                    pin.direction = words[1]
                elif key == "USE":
                    pin.use = words[1]
                elif key == "RECT":
                    pin.rects.append(tuple(float(value) for value in words[1:5]))
                elif key == "END" and len(words) == 2 and words[1] == pin_name:
                    pin = None
                continue
            if in_obs:
                in_obs = key != "END" or len(words) != 1
                continue
            if key == "CLASS":
                master.macro_class = " ".join(words[1:]).rstrip(" ;")
            elif key == "SIZE":
                master.width, master.height = float(words[1]), float(words[3])
            elif key == "PIN":
                pin_name = words[1]
                pin = master.pins[pin_name] = Pin()
            elif key == "OBS":
                in_obs = True
            elif key == "END" and words[1:2] == [master.name]:
                master = None
        return self

    def layer_index(self, name):
        return self.layers.index(name) if name in self.layers else None


def platform_library(extra=()):
    folder = os.path.expandvars(PLATFORM_LEF)
    files = sorted(glob.glob(f"{folder}/asap7_tech_*.lef")) + sorted(glob.glob(f"{folder}/asap7sc7p5t_28_*_1x_*.lef"))
    files += sorted(glob.glob(f"{folder}/fakeram*.lef"))
    if not files:
        raise FileNotFoundError(f"no LEF under {folder}")
    library = Library()
    for path in files + list(extra):
        library.read(path)
    return library


@dataclass
class Component:
    name: str
    master: str
    x: float = None
    y: float = None
    orient: str = "N"
    status: str = "UNPLACED"


@dataclass
class Port:
    name: str
    net: str
    direction: str = "INPUT"
    use: str = "SIGNAL"
    layer: str = None
    x: float = None
    y: float = None
    box: tuple = None


def unescape(name):
    return name.replace("\\", "")


class Design:
    def __init__(self, path):
        text = open(path, errors="replace").read()
        self.path = path
        units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
        self.dbu = float(units[1]) if units else 1000.0
        self.name = (re.search(r"^\s*DESIGN\s+(\S+)", text, re.M) or [None, ""])[1]
        area = re.search(r"^\s*DIEAREA\s+(.*?);", text, re.M | re.S)
        points = [self.um(value) for value in re.findall(r"-?\d+", area[1])] if area else []
        xs, ys = points[0::2], points[1::2]
        self.die = (min(xs), min(ys), max(xs), max(ys)) if xs else None
        self.rows = []
        for row in re.finditer(r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
            site, x, y, across, up, step_x, step_y = row.groups()
            self.rows.append((site, self.um(x), self.um(y), int(across), int(up), self.um(step_x), self.um(step_y)))
        self.components = {}
        for statement in self._section(text, "COMPONENTS"):
            words = statement.split()
            part = Component(unescape(words[1]), words[2])
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER"):
                    part.status = word
                    part.x, part.y = self.um(words[index + 2]), self.um(words[index + 3])
                    part.orient = words[index + 5]
                    break
            self.components[part.name] = part
        self.ports = {}
        for statement in self._section(text, "PINS"):
            words = statement.split()
            port = Port(unescape(words[1]), unescape(self._after(words, "NET") or words[1]))
            port.direction = self._after(words, "DIRECTION") or port.direction
            port.use = self._after(words, "USE") or port.use
            port.layer = self._after(words, "LAYER")
            if port.layer:
                at = words.index("LAYER")
                port.box = tuple(self.um(words[at + index]) for index in (3, 4, 7, 8))
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER"):
                    port.x, port.y = self.um(words[index + 2]), self.um(words[index + 3])
                    break
            self.ports[port.name] = port
        self.nets = {}
        self.net_layers = set()
        for statement in self._section(text, "NETS"):
            head, _, tail = statement.partition(" + ")
            name = head.split()[1]
            self.nets[unescape(name)] = [(unescape(owner), unescape(pin)) for owner, pin in re.findall(r"\(\s*(\S+)\s+(\S+?)(?:\s+\+\s*SYNTHESIZED)?\s*\)", head)]
            self.net_layers.update(re.findall(r"(?:ROUTED|FIXED|COVER|NEW)\s+(\w+)", tail))
        self.supply_layers = set()
        for statement in self._section(text, "SPECIALNETS"):
            self.supply_layers.update(re.findall(r"(?:ROUTED|FIXED|COVER|NEW)\s+(\w+)", statement))
            self.supply_layers.update(re.findall(r"\+\s+(?:RECT|POLYGON)\s+(\w+)", statement))

    def um(self, value):
        return float(value) / self.dbu

    @staticmethod
    def _after(words, key):
        return words[words.index(key) + 1] if key in words else None

    @staticmethod
    def _section(text, name):
        found = re.search(rf"^\s*{name}\s+\d+\s*;(.*?)^\s*END\s+{name}\b", text, re.M | re.S)
        if not found:
            return []
        return [statement.strip() for statement in found[1].split(";") if statement.strip().startswith("-")]

    def core(self, library):
        """Bounding box of the rows."""
        if not self.rows:
            return self.die
        boxes = [self.row_box(row, library) for row in self.rows]
        return (min(box[0] for box in boxes), min(box[1] for box in boxes), max(box[2] for box in boxes), max(box[3] for box in boxes))

    @staticmethod
    def row_box(row, library):
        site, x, y, across, up, step_x, step_y = row
        width, height = library.sites.get(site, (0.0, 0.0))
        return (x, y, x + (step_x * across if across > 1 else width), y + (step_y * up if up > 1 else height))


def outline(component, master):
    """Placed box of a component, from its master's size and the orientation."""
    turned = component.orient in ("W", "E", "FW", "FE")
    width, height = (master.height, master.width) if turned else (master.width, master.height)
    return (component.x, component.y, component.x + width, component.y + height)


def pin_side(master, orient, pin_names=None):
    """Edge of the placed macro (north, south, east, west) that its signal pins lie on, or None if they are spread."""
    sides = set()
    for name, pin in master.pins.items():
        if pin.use != "SIGNAL" or not pin.rects or (pin_names and name not in pin_names):
            continue
        x0, y0, x1, y1 = pin.rects[0]
        centre_x, centre_y = (x0 + x1) / 2, (y0 + y1) / 2
        edges = {"west": centre_x, "east": master.width - centre_x, "south": centre_y, "north": master.height - centre_y}
        sides.add(min(edges, key=edges.get))
    if len(sides) != 1:
        return None
    return turn(sides.pop(), orient)


def turn(side, orient):
    """Where an edge of the unturned master ends up after a DEF orientation."""
    flips = {"FN": {"west": "east", "east": "west"}, "FS": {"north": "south", "south": "north"},
             "S": {"west": "east", "east": "west", "north": "south", "south": "north"}}
    turns = {"W": {"north": "west", "west": "south", "south": "east", "east": "north"},
             "E": {"north": "east", "east": "south", "south": "west", "west": "north"}}
    if orient in ("FW", "FE"):
        side = flips["FN"].get(side, side)
        return turns[orient[1]].get(side, side)
    if orient in turns:
        return turns[orient].get(side, side)
    return flips.get(orient, {}).get(side, side)


def read_settings(path):
    """Variables of a flow configuration: make assignments, with $(NAME) expanded, and plain Tcl 'set' lines."""
    values = {}
    pending = ""
    for line in open(path):
        line = line.split("#", 1)[0].rstrip("\n")
        if line.rstrip().endswith("\\"):
            pending += line.rstrip()[:-1] + " "
            continue
        line, pending = pending + line, ""
        tcl = re.match(r'\s*set\s+(\w+)\s+(\{[^}]*\}|"[^"]*"|[^\s;\[]+)', line)
        if tcl:
            values[tcl[1]] = tcl[2].strip('{}"')
            continue
        found = re.match(r"\s*(?:export\s+|override\s+)*([A-Za-z_]\w*)\s*(\?=|:=|\+=|=)\s*(.*)$", line)
        if not found:
            continue
        name, how, value = found.groups()

        def expand(match):
            key = match[1] or match[2]
            return values.get(key, os.environ.get(key, ""))
        value = re.sub(r"\$\((\w+)\)|\$\{(\w+)\}", expand, value).strip()
        if how == "?=" and name in values:
            continue
        values[name] = f"{values[name]} {value}".strip() if how == "+=" and name in values else value
    return values
