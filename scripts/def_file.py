import re


def transform(orient, x, y):
    return {
        "N": (x, y), "W": (-y, x), "S": (-x, -y), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (-y, -x), "FE": (y, x),
    }[orient]


def statements(text):
    return [part.strip() for part in re.split(r"\s;\s", text) if part.strip()]


class Def:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        self.path = path
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
        die = re.search(r"^DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
        if not units or not die:
            raise ValueError(f"{path}: no UNITS or rectangular DIEAREA")
        self.units = int(units.group(1))
        self.die = tuple(int(value) / self.units for value in die.groups())

        # ROWS
        self.rows = []
        for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                                 text, re.M):
            site, x, y, across, up, step_x, step_y = match.groups()
            self.rows.append((site, int(x) / self.units, int(y) / self.units, int(across), int(up),
                              int(step_x) / self.units, int(step_y) / self.units))

        # COMPONENTS
        self.components = {}
        for statement in statements(self.section(text, "COMPONENTS")):
            match = re.match(r"-\s+(\S+)\s+(\S+)(.*)", statement, re.S)
            if not match:
                raise ValueError(f"{path}: unparsed component {statement[:60]!r}")
            name, master, rest = match.groups()
            place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
            location = None
            if place:
                location = (int(place.group(2)) / self.units, int(place.group(3)) / self.units, place.group(4))
            self.components[name.replace("\\", "")] = (master, location)

        # PINS
        self.pins = {}
        for statement in statements(self.section(text, "PINS")):
            match = re.match(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*)", statement, re.S)
            if not match:
                raise ValueError(f"{path}: unparsed pin {statement[:60]!r}")
            name, _, rest = match.groups()
            direction = re.search(r"\+\s+DIRECTION\s+(\S+)", rest)
            use = re.search(r"\+\s+USE\s+(\S+)", rest)
            shapes = []
            for port in re.split(r"\+\s+PORT\b", rest):
                if "POLYGON" in port:
                    raise ValueError(f"{path}: pin {name} has a polygon, which is not read")
                place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", port)
                layers = re.findall(r"\+\s+LAYER\s+(\S+)(?:\s+MASK\s+\d+)?(?:\s+SPACING\s+\d+|\s+DESIGNRULEWIDTH\s+\d+)?"
                                    r"\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
                if layers and not place:
                    raise ValueError(f"{path}: pin {name} has a shape without a placement")
                for layer, x0, y0, x1, y1 in layers:
                    corners = [transform(place.group(4), int(x), int(y)) for x, y in ((x0, y0), (x1, y1))]
                    origin = int(place.group(2)), int(place.group(3))
                    xs = [origin[0] + corner[0] for corner in corners]
                    ys = [origin[1] + corner[1] for corner in corners]
                    shapes.append((layer, min(xs) / self.units, min(ys) / self.units,
                                   max(xs) / self.units, max(ys) / self.units))
            self.pins[name] = {"direction": direction.group(1) if direction else None,
                               "use": use.group(1) if use else None, "shapes": shapes}

        # ROUTING LAYERS
        self.net_layers = self.routing_layers(self.section(text, "NETS"))
        self.special_layers = self.routing_layers(self.section(text, "SPECIALNETS"))

    @staticmethod
    def section(text, name):
        match = re.search(r"^" + name + r"\s+\d+\s*;(.*?)^END " + name + r"\b", text, re.M | re.S)
        return match.group(1) if match else ""

    @staticmethod
    def routing_layers(section):
        """{net: {layer: wire count}} of the routed wires and vias of each net."""
        layers = {}
        for statement in statements(section):
            match = re.match(r"-\s+(\S+)", statement)
            if not match:
                continue
            found = {}
            for layer in re.findall(r"(?:\+\s+(?:ROUTED|FIXED|COVER|SHIELD\s+\S+)|\bNEW)\s+(\S+)", statement):
                found[layer] = found.get(layer, 0) + 1
            layers[match.group(1)] = found
        return layers

    def width(self):
        return self.die[2] - self.die[0]

    def height(self):
        return self.die[3] - self.die[1]
