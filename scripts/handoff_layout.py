"""Pins, supply straps and outlines of a routed DEF and of a LEF abstract, in microns."""

import pathlib
import re


class LayoutError(ValueError):
    pass


def _text(path):
    path = pathlib.Path(path)
    if not path.is_file():
        raise LayoutError(f"{path} is missing")
    return path.read_text()


def _section(text, name, path):
    start = re.search(rf"^{name} \d+ ;", text, re.M)
    end = re.search(rf"^END {name}\b", text, re.M)
    if not start or not end:
        raise LayoutError(f"{path} has no {name} section")
    return text[start.end():end.start()]


def read_def(path, supply_layers=("M8", "M9")):
    """Die, signal pins, supply pins, supply stripes on the given layers, and
    the layers that the signal nets' wiring uses"""
    text = _text(path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        raise LayoutError(f"{path} has no units or die area")
    scale = int(units.group(1))
    die = tuple(int(value) / scale for value in die.groups())

    pins = {}
    for block in re.split(r"^\s*- ", _section(text, "PINS", path), flags=re.M)[1:]:
        name = block.split()[0]
        use = re.search(r"\+ USE (\S+)", block)
        direction = re.search(r"\+ DIRECTION (\S+)", block)
        shapes = []
        for port in block.split("+ PORT")[1:] or [block]:
            place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
            if not place:
                raise LayoutError(f"{path}: pin {name} is not placed")
            if place.group(3) != "N":
                raise LayoutError(f"{path}: pin {name} has orientation {place.group(3)}, which is not read")
            x, y = int(place.group(1)), int(place.group(2))
            for layer, *box in re.findall(r"\+ LAYER (\S+)(?: \+ \S+ \S+)* \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                x0, y0, x1, y1 = map(int, box)
                shapes.append((layer, ((x + x0) / scale, (y + y0) / scale, (x + x1) / scale, (y + y1) / scale)))
        if not shapes:
            raise LayoutError(f"{path}: pin {name} has no shape")
        pins[name] = {
            "use": use.group(1) if use else "SIGNAL",
            "direction": direction.group(1) if direction else None,
            "shapes": shapes,
        }

    stripes = {}
    for block in re.split(r"^\s*- ", _section(text, "SPECIALNETS", path), flags=re.M)[1:]:
        net = block.split()[0]
        for layer, width, x0, y0, x1, y1 in re.findall(
                r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", block):
            if layer not in supply_layers:
                continue
            half = int(width) / 2
            x0, y0 = int(x0), int(y0)
            x1 = x0 if x1 == "*" else int(x1)
            y1 = y0 if y1 == "*" else int(y1)
            if x0 == x1:
                box = (x0 - half, min(y0, y1), x0 + half, max(y0, y1))
            elif y0 == y1:
                box = (min(x0, x1), y0 - half, max(x0, x1), y0 + half)
            else:
                raise LayoutError(f"{path}: a {layer} stripe of {net} is not straight")
            stripes.setdefault(net, []).append((layer, tuple(value / scale for value in box)))

    signal_layers = set(re.findall(r"(?:ROUTED|NEW) (M\d+)\b", _section(text, "NETS", path)))
    components = re.search(r"^COMPONENTS (\d+) ;", text, re.M)
    return {
        "die": die,
        "pins": pins,
        "stripes": stripes,
        "signal_layers": signal_layers,
        "components": int(components.group(1)) if components else None,
    }


def read_lef(path):
    """Size, pins (with their shapes by layer) and obstructions of the one macro of a LEF file"""
    text = _text(path)
    macros = re.findall(r"^MACRO (\S+)\n(.*?)^END \1\b", text, re.M | re.S)
    if len(macros) != 1:
        raise LayoutError(f"{path} holds {len(macros)} macros, not one")
    name, body = macros[0]
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", body, re.M)
    if not size:
        raise LayoutError(f"{path}: {name} has no size")
    pins = {}
    for pin, pin_body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", body, re.M | re.S):
        use = re.search(r"^\s*USE (\S+) ;", pin_body, re.M)
        direction = re.search(r"^\s*DIRECTION (\S+) ;", pin_body, re.M)
        pins[pin] = {
            "use": use.group(1) if use else "SIGNAL",
            "direction": direction.group(1) if direction else None,
            "shapes": _shapes(pin_body, f"{path}: pin {pin}"),
        }
    obstruction = re.search(r"^  OBS\n(.*?)^  END\n", body, re.M | re.S)
    return {
        "name": name,
        "size": (float(size.group(1)), float(size.group(2))),
        "pins": pins,
        "obstructions": _shapes(obstruction.group(1), f"{path}: OBS") if obstruction else [],
    }


def _shapes(body, where):
    shapes = []
    layer = None
    for line in body.splitlines():
        line = line.strip()
        if not line or line in ("PORT", "END") or line.startswith(("DIRECTION", "USE", "SHAPE", "CLASS")):
            continue
        match = re.fullmatch(r"LAYER (\S+) ;", line)
        if match:
            layer = match.group(1)
            continue
        match = re.fullmatch(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line)
        if match and layer:
            shapes.append((layer, tuple(float(value) for value in match.groups())))
            continue
        raise LayoutError(f"{where}: unread line {line!r}")
    return shapes


def edge_of(box, die, tolerance=1e-6):
    """The die edge that a pin shape touches, or None"""
    x0, y0, x1, y1 = box
    touches = [name for name, hit in (
        ("south", abs(y0 - die[1]) < tolerance), ("west", abs(x0 - die[0]) < tolerance),
        ("north", abs(y1 - die[3]) < tolerance), ("east", abs(x1 - die[2]) < tolerance)) if hit]
    return touches[0] if len(touches) == 1 else None


def subtract(outline, holes):
    """Rectangles that cover the outline less the holes, cut in vertical or
    horizontal slabs, whichever gives fewer"""
    upright = _slabs(outline, holes)
    swap = lambda box: (box[1], box[0], box[3], box[2])
    lying = [swap(box) for box in _slabs(swap(outline), [swap(hole) for hole in holes])]
    return min(upright, lying, key=len)


def _slabs(outline, holes):
    x0, y0, x1, y1 = outline
    holes = [(max(a, x0), max(b, y0), min(c, x1), min(d, y1)) for a, b, c, d in holes]
    holes = [hole for hole in holes if hole[0] < hole[2] and hole[1] < hole[3]]
    cuts = sorted({x0, x1} | {hole[0] for hole in holes} | {hole[2] for hole in holes})
    slabs = []
    for left, right in zip(cuts, cuts[1:]):
        spans = sorted((hole[1], hole[3]) for hole in holes if hole[0] <= left and hole[2] >= right)
        free = []
        bottom = y0
        for low, high in spans:
            if low > bottom:
                free.append((bottom, low))
            bottom = max(bottom, high)
        if bottom < y1:
            free.append((bottom, y1))
        if slabs and slabs[-1][2] == left and slabs[-1][3] == free:
            slabs[-1][2] = right
        else:
            slabs.append([left, None, right, free])
    return [(left, low, right, high) for left, _, right, free in slabs for low, high in free]


def area(boxes):
    return sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in boxes)


def overlap(a, b):
    return min(a[2], b[2]) - max(a[0], b[0]) > 1e-9 and min(a[3], b[3]) - max(a[1], b[1]) > 1e-9
