"""A small reader for the parts of a DEF file that the flow's scripts need."""

import re

UNITS = re.compile(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)")
DIEAREA = re.compile(r"DIEAREA\s+(.*);")
POINT = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")


class Component:
    def __init__(self, name, master, status, x, y, orient):
        self.name = name
        self.master = master
        self.status = status
        self.x = x
        self.y = y
        self.orient = orient


class Pin:
    def __init__(self, name):
        self.name = name
        self.net = None
        self.direction = None
        self.use = None
        self.layers = []
        self.status = None
        self.x = None
        self.y = None
        self.orient = None


class Def:
    def __init__(self, path):
        self.path = path
        self.units = None
        self.die = None
        self.components = []
        self.pins = []
        self.special_layers = {}
        self.nets = {}
        self.rows = []
        self._read(path)

    def _statements(self, path):
        buffer = []
        with open(path) as text:
            for line in text:
                stripped = line.strip()
                if not stripped or stripped.startswith("#"):
                    continue
                buffer.append(stripped)
                if stripped.endswith(";") or stripped.startswith("END ") or stripped == "END":
                    yield " ".join(buffer)
                    buffer = []
        if buffer:
            raise ValueError(f"{path}: statement without an end: {buffer[0][:60]}")

    def _read(self, path):
        section = None
        for statement in self._statements(path):
            words = statement.split()
            head = words[0]
            if section is None:
                if head == "UNITS":
                    self.units = int(UNITS.search(statement).group(1))
                elif head == "DIEAREA":
                    points = [(int(x), int(y)) for x, y in POINT.findall(statement)]
                    xs = [p[0] for p in points]
                    ys = [p[1] for p in points]
                    self.die = (min(xs), min(ys), max(xs), max(ys))
                elif head == "ROW":
                    self.rows.append((words[1], words[2], int(words[3]), int(words[4]), words[5],
                                      int(words[7]), int(words[9])))
                elif head in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
                    section = head
                continue
            if head == "END":
                section = None
                continue
            if not head.startswith("-"):
                continue
            if section == "COMPONENTS":
                self.components.append(self._component(words))
            elif section == "PINS":
                self.pins.append(self._pin(statement, words))
            elif section == "SPECIALNETS":
                self._special(words)
            elif section == "NETS":
                self._net(statement, words)
        if self.units is None or self.die is None:
            raise ValueError(f"{path}: no UNITS or DIEAREA")

    @staticmethod
    def _component(words):
        name, master = words[1], words[2]
        status = x = y = orient = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER", "FIRM"):
                status = word
                x, y = int(words[index + 2]), int(words[index + 3])
                orient = words[index + 5]
            elif word == "UNPLACED":
                status = word
        return Component(name, master, status, x, y, orient)

    @staticmethod
    def _pin(statement, words):
        pin = Pin(words[1])
        for index, word in enumerate(words):
            if word == "NET":
                pin.net = words[index + 1]
            elif word == "DIRECTION":
                pin.direction = words[index + 1]
            elif word == "USE":
                pin.use = words[index + 1]
            elif word == "LAYER":
                pin.layers.append(words[index + 1])
            elif word in ("PLACED", "FIXED", "COVER"):
                pin.status = word
                pin.x, pin.y = int(words[index + 2]), int(words[index + 3])
                pin.orient = words[index + 5]
        return pin

    def _special(self, words):
        """Counts the wires (two points or more) of each supply net by layer; vias and the fill
        patches inside via stacks are left out."""
        net = words[1]
        layers = self.special_layers.setdefault(net, {})
        text = " ".join(words)
        for segment in re.split(r"\b(?:ROUTED|NEW|FIXED|COVER|SHIELD)\b", text)[1:]:
            tokens = segment.split()
            if not tokens or "DRCFILL" in tokens:
                continue
            if len(POINT.findall(segment)) + segment.count("*") // 2 >= 2 or segment.count("(") >= 2:
                layers[tokens[0]] = layers.get(tokens[0], 0) + 1

    def _net(self, statement, words):
        name = words[1]
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
        self.nets[name] = connections

    def microns(self, value):
        return value / self.units
