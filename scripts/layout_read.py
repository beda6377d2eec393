"""Readers for the parts of DEF and LEF that the own checks need, line by line so that a routed
top of some hundred megabytes stays quick."""

import re

POINT = re.compile(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)")


class Lef:
    """Macro sizes and classes, pin layers by use, pin directions, obstruction layers, and the layers of each via."""

    def __init__(self, paths):
        self.sizes, self.classes, self.pin_layers, self.obstructions, self.vias = {}, {}, {}, {}, {}
        self.directions = {}
        self.sites = {}
        for path in paths:
            self.read(path)

    def read(self, path):
        macro = pin = via = site = None
        use, section = "SIGNAL", None
        with open(path) as handle:
            for line in handle:
                words = line.split("#")[0].split()
                if not words:
                    continue
                if section == "properties":
                    section = None if words[:2] == ["END", "PROPERTYDEFINITIONS"] else section
                elif words[0] == "PROPERTYDEFINITIONS":
                    section = "properties"
                elif words[0] == "MACRO":
                    macro, section = words[1], "macro"
                    self.pin_layers[macro], self.obstructions[macro] = {}, set()
                    self.directions[macro] = {}
                elif words[0].upper() == "VIA" and macro is None:
                    via = words[1]
                    self.vias[via] = set()
                elif via and words[0] == "LAYER":
                    self.vias[via].add(words[1])
                elif via and words[:2] == ["END", via]:
                    via = None
                elif words[0] == "SITE" and macro is None:
                    site = words[1]
                elif site and words[0] == "SIZE":
                    self.sites[site] = (float(words[1]), float(words[3]))
                elif site and words[:2] == ["END", site]:
                    site = None
                elif macro is None:
                    continue
                elif words[0] == "SIZE":
                    self.sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "CLASS" and section == "macro":
                    self.classes[macro] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "PIN":
                    pin, use, section = words[1], "SIGNAL", "pin"
                elif words[0] == "USE" and section == "pin":
                    use = words[1]
                elif words[0] == "DIRECTION" and section == "pin":
                    self.directions[macro][pin] = words[1]
                elif words[0] == "LAYER" and section == "pin":
                    self.pin_layers[macro].setdefault(words[1], set()).add((pin, use))
                elif words[0] == "OBS":
                    section = "obs"
                elif words[0] == "LAYER" and section == "obs":
                    self.obstructions[macro].add(words[1])
                elif words[0] == "END" and len(words) > 1 and words[1] == pin and section == "pin":
                    section = "macro"
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro, section = None, None


class Def:
    """Die, rows, components, pins and, where asked, the routing of a DEF."""

    def __init__(self, path, lef=None, routing=False):
        self.path = path
        self.units = None
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.directions = {}
        self.vias = {}
        self.shapes = []
        section = None
        statement = []
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if section is None:
                    if words[0] == "UNITS":
                        self.units = float(words[3])
                    elif words[0] == "DIEAREA":
                        self.die = tuple(int(value) / self.units for value in re.findall(r"-?\d+", line)[:4])
                    elif words[0] == "ROW":
                        x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
                        self.rows.append((x / self.units, y / self.units, count * step / self.units, words[2]))
                    elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "VIAS"):
                        section, statement = words[0], []
                    continue
                if words[0] == "END" and words[1] == section:
                    section = None
                    continue
                if section in ("NETS", "SPECIALNETS") and not routing:
                    continue
                statement.append(line)
                if not line.rstrip().endswith(";"):
                    continue
                text = " ".join(statement)
                statement = []
                if section == "COMPONENTS":
                    self.component(text)
                elif section == "PINS":
                    self.pin(text)
                elif section == "VIAS":
                    name = text.split()[1]
                    self.vias[name] = set(re.findall(r"\+ RECT (\S+)", text))
                    layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", text)
                    if layers:
                        self.vias[name] |= set(layers.groups())
                else:
                    self.route(text, section, lef)
        if self.units is None or self.die is None:
            raise ValueError("%s has no UNITS or DIEAREA" % path)

    def component(self, text):
        match = re.match(r"\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", text)
        if match:
            name, master, x, y, orient = match.groups()
            self.components[name] = (master, int(x) / self.units, int(y) / self.units, orient)
        elif "+ UNPLACED" not in text and "+ COVER" not in text:
            raise ValueError("%s: component not understood: %s" % (self.path, text.strip()[:120]))

    def pin(self, text):
        name = re.match(r"\s*- (\S+)", text).group(1)
        layers = re.findall(r"\+ LAYER (\S+)", text)
        where = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", text)
        use = re.search(r"\+ USE (\S+)", text)
        direction = re.search(r"\+ DIRECTION (\S+)", text)
        if direction:
            self.directions[name] = direction.group(1)
        self.pins[name] = (layers, (int(where.group(1)) / self.units, int(where.group(2)) / self.units)
                           if where else None, use.group(1) if use else "SIGNAL")

    def route(self, text, section, lef):
        """Boxes of wires and vias, each as (layer, net, x1, y1, x2, y2) in um; a via gives all of its layers."""
        net = text.split()[1]
        for part in re.split(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD)|\bNEW\b|\+ SHIELD \S+", text)[1:]:
            tokens = part.split()
            if not tokens:
                continue
            layer = tokens[0]
            width = 0.0
            if section == "SPECIALNETS" and len(tokens) > 1 and re.match(r"\d+$", tokens[1]):
                width = int(tokens[1]) / self.units
            points = []
            for match in POINT.finditer(part):
                x, y = match.groups()
                previous = points[-1] if points else (0.0, 0.0)
                points.append((previous[0] if x == "*" else int(x) / self.units,
                               previous[1] if y == "*" else int(y) / self.units))
            half = width / 2
            for (x1, y1), (x2, y2) in zip(points, points[1:]):
                self.shapes.append((layer, net, min(x1, x2) - half, min(y1, y2) - half,
                                    max(x1, x2) + half, max(y1, y2) + half))
            rect = re.search(r"RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)", part)
            if rect and points:
                x, y = points[-1]
                x1, y1, x2, y2 = (int(value) / self.units for value in rect.groups())
                self.shapes.append((layer, net, x + x1, y + y1, x + x2, y + y2))
            via = re.search(r"\) (\w+)\s*(?:$|\+|;|N\b|S\b|E\b|W\b|F)", part.rstrip(" ;"))
            if via and points and via.group(1) not in ("RECT", "MASK", "VIRTUAL"):
                layers = self.vias.get(via.group(1)) or (lef.vias.get(via.group(1)) if lef else None)
                if layers is None:
                    raise ValueError("%s: via %s is defined neither in the DEF nor the LEF" % (self.path, via.group(1)))
                x, y = points[-1]
                for via_layer in layers:
                    self.shapes.append((via_layer, net, x, y, x, y))
            if len(points) == 1 and not rect and not via and section == "NETS":
                raise ValueError("%s: routing of %s not understood: %s" % (self.path, net, part.strip()[:120]))


def overlaps(box, area):
    return box[0] < area[2] and box[2] > area[0] and box[1] < area[3] and box[3] > area[1]
