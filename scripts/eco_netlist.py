"""Flat gate-level netlists for the functional ECO."""
import gzip
import re
from pathlib import Path

CELL_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")
DRIVE = re.compile(r"x\d+(p\d+)?(_|$)")


def lib_directions(paths):
    """Output pins of every cell in the given Liberty files."""
    outputs = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as text:
            for line in text:
                line = line.strip()
                match = re.match(r"cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    outputs.setdefault(cell, set())
                    continue
                match = re.match(r"pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"direction\s*:\s*\"?(\w+)", line)
                if match and cell and pin:
                    if match.group(1) == "output":
                        outputs[cell].add(pin)
                    pin = None
                match = re.match(r"bus\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
    return outputs


def split_nets(text):
    """The nets of a connection, bit by bit, most significant first."""
    text = text.strip()
    if text.startswith("{"):
        return [part.strip() for part in text[1:-1].split(",") if part.strip()]
    return [text]


class Netlist:
    def __init__(self, path, outputs):
        self.path = path
        self.cells = {}        # instance -> (cell type, {pin: [nets msb first]})
        self.ports = {}        # port -> direction
        self.port_width = {}
        self.assigns = []
        self._read(path)
        self.outputs = outputs
        self._index()

    def _read(self, path):
        text = Path(path).read_text()
        body = text[text.index(");", text.index("module")) + 2:]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement or statement.startswith("endmodule"):
                continue
            match = re.match(r"(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?(\S+)$", statement)
            if match:
                self.ports[match.group(5)] = match.group(1)
                if match.group(2):
                    self.port_width[match.group(5)] = (int(match.group(3)), int(match.group(4)))
                continue
            if statement.startswith("wire") or statement.startswith("//"):
                continue
            if statement.startswith("assign"):
                left, right = statement[6:].split("=", 1)
                self.assigns.append((left.strip(), right.strip()))
                continue
            match = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                raise ValueError(f"{path}: cannot read statement: {statement[:120]}")
            cell, name, connections = match.group(1), match.group(2).strip(), match.group(3)
            pins = {}
            for pin_match in re.finditer(r"\.(\w+)\s*\(\s*((\{[^}]*\})|[^()]*?)\s*\)", connections, re.S):
                pins[pin_match.group(1)] = split_nets(pin_match.group(2)) if pin_match.group(2) else []
            self.cells[name.lstrip("\\")] = (cell, pins)

    def _index(self):
        self.driver = {}       # net -> (instance, pin, bit index)
        self.loads = {}        # net -> [(instance, pin, bit index)]
        for name, (cell, pins) in self.cells.items():
            outs = self.outputs.get(cell)
            if outs is None:
                if not any(pins.values()):
                    continue
                raise ValueError(f"{self.path}: no Liberty for cell {cell} of {name}")
            for pin, nets in pins.items():
                for index, net in enumerate(nets):
                    if pin in outs:
                        self.driver[net] = (name, pin, index)
                    else:
                        self.loads.setdefault(net, []).append((name, pin, index))
        for left, right in self.assigns:
            self.driver[left] = ("=assign", right, 0)


def base_function(cell):
    cell = CELL_SUFFIX.sub("", cell)
    return DRIVE.sub(r"\2", cell)


def is_register(cell):
    return base_function(cell).startswith(("DFF", "SDF", "DHL", "DLL", "ICG"))
