"""Die, ports and supply straps of a DEF, read without the rest of the layout."""

import re


class Unreadable(Exception):
    pass


def _point(text, previous):
    """A DEF point, where * repeats the previous coordinate."""
    values = text.split()
    return tuple(previous[index] if value == "*" else int(value) for index, value in enumerate(values))


def read(path, strap_layers=()):
    """{'scale', 'die', 'pins', 'straps'}: pins by name with direction, use and (layer, rect) shapes in
    microns; straps by supply net and layer, as rectangles in microns."""
    design = {"pins": {}, "straps": {}}
    section = None
    statement = ""
    with open(path) as def_file:
        for line in def_file:
            stripped = line.strip()
            if section is None:
                match = re.match(r"UNITS DISTANCE MICRONS (\d+)", stripped)
                if match:
                    design["scale"] = float(match.group(1))
                match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", stripped)
                if match:
                    design["die"] = tuple(int(value) for value in match.groups())
                if re.match(r"PINS \d+ ;", stripped):
                    section = "pins"
                elif re.match(r"SPECIALNETS \d+ ;", stripped) and strap_layers:
                    section = "straps"
                elif stripped.startswith("NETS ") and "pins" in design and (design["straps"] or not strap_layers):
                    break
                continue
            if stripped.startswith("END "):
                if statement.strip():
                    raise Unreadable(f"{path}: unfinished statement in {section}")
                section = None
                continue
            statement += " " + stripped
            if stripped.endswith(";"):
                if section == "pins":
                    _add_pin(design, statement, path)
                else:
                    _add_straps(design, statement, strap_layers)
                statement = ""
    if "scale" not in design or "die" not in design:
        raise Unreadable(f"{path}: no units or die area")
    if not design["pins"]:
        raise Unreadable(f"{path}: no pins")
    scale = design["scale"]
    design["die"] = tuple(value / scale for value in design["die"])
    return design


def _add_pin(design, statement, path):
    match = re.match(r"\s*- (\S+) \+ NET (\S+)(.*);$", statement)
    if not match:
        raise Unreadable(f"{path}: unparsed pin statement: {statement.strip()[:80]}")
    name, _, rest = match.groups()
    direction = re.search(r"\+ DIRECTION (\w+)", rest)
    use = re.search(r"\+ USE (\w+)", rest)
    scale = design["scale"]
    shapes = []
    for port in re.split(r"\+ PORT", rest)[1:] or [rest]:
        place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
        layers = re.findall(r"\+ LAYER (\S+)(?: \+ \w+ \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
        if not place or not layers:
            raise Unreadable(f"{path}: pin {name} has no placed shape")
        x, y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
        if orient != "N":
            raise Unreadable(f"{path}: pin {name} is placed {orient}, only N is read")
        for layer, x1, y1, x2, y2 in layers:
            rect = (x + int(x1), y + int(y1), x + int(x2), y + int(y2))
            shapes.append((layer, tuple(value / scale for value in rect)))
    design["pins"][name] = {
        "direction": direction.group(1) if direction else "",
        "use": use.group(1) if use else "SIGNAL",
        "shapes": shapes,
    }


def _add_straps(design, statement, layers):
    match = re.match(r"\s*- (\S+)", statement)
    if not match:
        return
    net = match.group(1)
    scale = design["scale"]
    for layer, width, points in re.findall(r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE STRIPE ((?:\( [-\d* ]+ \) ?)+)",
                                           statement):
        if layer not in layers or int(width) == 0:
            continue
        previous = (0, 0)
        corners = []
        for text in re.findall(r"\( ([-\d* ]+) \)", points):
            previous = _point(text, previous)
            corners.append(previous)
        if len(corners) != 2:
            continue
        (x1, y1), (x2, y2) = corners
        half = int(width) // 2
        if y1 == y2:
            rect = (min(x1, x2), y1 - half, max(x1, x2), y1 + half)
        else:
            rect = (x1 - half, min(y1, y2), x1 + half, max(y1, y2))
        design["straps"].setdefault(net, {}).setdefault(layer, []).append(tuple(v / scale for v in rect))
