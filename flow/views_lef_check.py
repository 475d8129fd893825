#!/usr/bin/env python3
"""Check that a LEF abstract draws the L of DIE_AREA and keeps its notch free."""

import re
import sys

METAL_LAYERS = [f"M{level}" for level in range(1, 10)]
PIN_SETTINGS = {"DIRECTION", "USE", "SHAPE", "TAPERRULE", "MUSTJOIN", "NETEXPR",
                "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "PROPERTY"}
MACRO_SETTINGS = {"CLASS", "FOREIGN", "SYMMETRY", "SITE", "PROPERTY", "EEQ", "FIXEDMASK"}
HEADER_SETTINGS = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"}


class LefError(Exception):
    pass


def to_dbu(text):
    try:
        return round(float(text) * 1000)
    except ValueError:
        raise LefError(f"'{text}' is not a number") from None


def read_die_area(config_path):
    with open(config_path) as config:
        for line in config:
            match = re.match(r"\s*(?:export\s+)?DIE_AREA\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                values = [to_dbu(word) for word in match.group(1).split()]
                if len(values) < 8 or len(values) % 2:
                    raise LefError(f"DIE_AREA in {config_path} is not a polygon: {match.group(1)}")
                return list(zip(values[0::2], values[1::2]))
    raise LefError(f"no DIE_AREA in {config_path}")


def inside_polygon(x, y, points):
    inside = False
    for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]):
        if (y1 > y) != (y2 > y) and x < x1 + (y - y1) * (x2 - x1) / (y2 - y1):
            inside = not inside
    return inside


def split_outline(points):
    """Cells of the bounding box on the polygon's own grid, inside and outside the die."""
    xs = sorted({x for x, _ in points})
    ys = sorted({y for _, y in points})
    die_cells, notch_cells = [], []
    for xl, xh in zip(xs, xs[1:]):
        for yl, yh in zip(ys, ys[1:]):
            cell = (xl, yl, xh, yh)
            if inside_polygon((xl + xh) / 2, (yl + yh) / 2, points):
                die_cells.append(cell)
            else:
                notch_cells.append(cell)
    return die_cells, notch_cells


def overlap_area(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return width * height if width > 0 and height > 0 else 0


def clip(a, b):
    return (max(a[0], b[0]), max(a[1], b[1]), min(a[2], b[2]), min(a[3], b[3]))


def inside(a, b):
    return a[0] >= b[0] and a[1] >= b[1] and a[2] <= b[2] and a[3] <= b[3]


def touches(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def union_area(rects):
    xs = sorted({x for rect in rects for x in (rect[0], rect[2])})
    area = 0
    for xl, xh in zip(xs, xs[1:]):
        spans = sorted((rect[1], rect[3]) for rect in rects if rect[0] <= xl and rect[2] >= xh)
        covered, top = 0, None
        for yl, yh in spans:
            if top is None or yl > top:
                covered += yh - yl
                top = yh
            elif yh > top:
                covered += yh - top
                top = yh
        area += covered * (xh - xl)
    return area


# LEF reader
# Only what an abstract of this block can hold is read. Any other statement
# stops the check, so that a shape is never skipped unseen.
def tokenize(text):
    tokens = []
    for number, line in enumerate(text.splitlines(), 1):
        line = line.split("#", 1)[0]
        for word in re.findall(r'"[^"]*"|;|[^\s;]+', line):
            tokens.append((word, number))
    return tokens


class Reader:
    def __init__(self, tokens):
        self.tokens = tokens
        self.position = 0

    def next(self):
        if self.position >= len(self.tokens):
            raise LefError("the file ends inside a statement")
        word, _ = self.tokens[self.position]
        self.position += 1
        return word

    def peek(self):
        return self.tokens[self.position][0] if self.position < len(self.tokens) else None

    def line(self):
        return self.tokens[min(self.position, len(self.tokens) - 1)][1]

    def statement(self):
        words = []
        while True:
            word = self.next()
            if word == ";":
                return words
            words.append(word)

    def skip_block(self, name):
        while True:
            if self.next() == "END" and self.peek() == name:
                self.next()
                return


def read_geometry(reader, owner):
    """Rectangles of a PORT or OBS block as (layer, rect)."""
    shapes = []
    layer = None
    while True:
        line = reader.line()
        keyword = reader.next()
        if keyword == "END":
            return shapes
        words = reader.statement()
        if keyword == "LAYER":
            layer = words[0]
        elif keyword in ("WIDTH", "CLASS"):
            pass
        elif keyword == "RECT":
            if words and words[0] == "MASK":
                words = words[2:]
            if len(words) != 4 or layer is None:
                raise LefError(f"line {line}: RECT of {owner} not read")
            xl, yl, xh, yh = (to_dbu(word) for word in words)
            shapes.append((layer, (min(xl, xh), min(yl, yh), max(xl, xh), max(yl, yh))))
        else:
            raise LefError(f"line {line}: {keyword} in {owner} is not read by this check")


def read_macro(reader, name):
    macro = {"name": name, "size": None, "pins": [], "pin_names": [], "obs": []}
    while True:
        line = reader.line()
        keyword = reader.next()
        if keyword == "END":
            if reader.next() != name:
                raise LefError(f"line {line}: END does not close MACRO {name}")
            return macro
        if keyword == "SIZE":
            words = reader.statement()
            if len(words) != 3 or words[1] != "BY":
                raise LefError(f"line {line}: SIZE not read")
            macro["size"] = (to_dbu(words[0]), to_dbu(words[2]))
        elif keyword == "ORIGIN":
            words = reader.statement()
            if [to_dbu(word) for word in words] != [0, 0]:
                raise LefError(f"line {line}: ORIGIN {' '.join(words)} is not read by this check")
        elif keyword == "PIN":
            pin = reader.next()
            macro["pin_names"].append(pin)
            while True:
                line = reader.line()
                word = reader.next()
                if word == "END":
                    reader.next()
                    break
                if word == "PORT":
                    macro["pins"] += [(pin, layer, rect) for layer, rect in read_geometry(reader, f"pin {pin}")]
                elif word in PIN_SETTINGS or word.startswith("ANTENNA"):
                    reader.statement()
                else:
                    raise LefError(f"line {line}: {word} in pin {pin} is not read by this check")
        elif keyword == "OBS":
            macro["obs"] += read_geometry(reader, "OBS")
        elif keyword in MACRO_SETTINGS:
            reader.statement()
        else:
            raise LefError(f"line {line}: {keyword} in MACRO {name} is not read by this check")


def read_lef(path):
    with open(path) as lef:
        reader = Reader(tokenize(lef.read()))
    macros = []
    while reader.peek() is not None:
        line = reader.line()
        keyword = reader.next()
        if keyword in HEADER_SETTINGS:
            reader.statement()
        elif keyword == "UNITS":
            reader.skip_block("UNITS")
        elif keyword == "MACRO":
            macros.append(read_macro(reader, reader.next()))
        elif keyword == "END" and reader.peek() == "LIBRARY":
            break
        else:
            raise LefError(f"line {line}: {keyword} is not read by this check")
    if len(macros) != 1:
        raise LefError(f"{len(macros)} macros, not one")
    return macros[0]


def microns(rect):
    return " ".join(f"{value / 1000:.3f}" for value in rect)


def check(lef_path, config_path):
    points = read_die_area(config_path)
    x0 = min(x for x, _ in points)
    y0 = min(y for _, y in points)
    points = [(x - x0, y - y0) for x, y in points]
    width = max(x for x, _ in points)
    height = max(y for _, y in points)
    die_cells, notch = split_outline(points)
    if not notch:
        raise LefError(f"DIE_AREA in {config_path} has no notch")
    die_area = sum((xh - xl) * (yh - yl) for xl, yl, xh, yh in die_cells)
    box = (0, 0, width, height)
    macro = read_lef(lef_path)
    failures = []

    # Outline
    if macro["size"] != (width, height):
        size = "none" if macro["size"] is None else " BY ".join(f"{value / 1000:.3f}" for value in macro["size"])
        failures.append(f"SIZE {size} is not the die's bounding box {width / 1000:.3f} BY {height / 1000:.3f}")

    # Pins clear of the notch and its edges
    shaped = {pin for pin, _, _ in macro["pins"]}
    for pin in macro["pin_names"]:
        if pin not in shaped:
            failures.append(f"pin {pin} has no shape")
    for pin, layer, rect in macro["pins"]:
        if any(touches(rect, cell) for cell in notch):
            failures.append(f"pin {pin} lies on the notch or its edges ({layer} {microns(rect)})")
        elif not inside(rect, box):
            failures.append(f"pin {pin} reaches outside the die ({layer} {microns(rect)})")

    # Obstructions inside the L
    for layer, rect in macro["obs"]:
        if any(overlap_area(rect, cell) for cell in notch):
            failures.append(f"OBS on {layer} lies in the notch ({microns(rect)})")
        elif not inside(rect, box):
            failures.append(f"OBS on {layer} reaches outside the die ({microns(rect)})")

    # The L on every metal layer
    for layer in METAL_LAYERS:
        rects = [rect for name, rect in macro["obs"] if name == layer]
        parts = [clip(rect, cell) for rect in rects for cell in die_cells if overlap_area(rect, cell)]
        covered = union_area(parts)
        if not rects:
            failures.append(f"no OBS on {layer}, so the L is not drawn there")
        elif covered != die_area:
            failures.append(f"OBS on {layer} covers {covered / 1e6:.1f} of the L's {die_area / 1e6:.1f} um2")
    return macro, failures


def main():
    if len(sys.argv) != 3:
        print(f"usage: {sys.argv[0]} LEF CONFIG_MK", file=sys.stderr)
        return 2
    lef_path, config_path = sys.argv[1:]
    try:
        macro, failures = check(lef_path, config_path)
    except (LefError, OSError) as error:
        print(f"FAIL {lef_path}: {error}")
        return 1
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    print(f"PASS {lef_path}: MACRO {macro['name']} draws the L on {', '.join(METAL_LAYERS)},"
          f" with {len(macro['pins'])} pin shapes and {len(macro['obs'])} obstructions clear of the notch")
    return 0


if __name__ == "__main__":
    sys.exit(main())
