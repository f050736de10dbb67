#!/usr/bin/env python3
import argparse
import sys

RING_BITS = ["valid", "first"] + [f"data[{bit}]" for bit in range(16)]
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
SUPPLY_LAYER = "TopMetal1"
OUTLINE_LAYER = "OVERLAP"

PIN_STATEMENTS = {"DIRECTION", "USE", "SHAPE", "TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY",
                  "GROUNDSENSITIVITY", "MUSTJOIN", "PROPERTY"}
MACRO_STATEMENTS = {"CLASS", "FOREIGN", "SYMMETRY", "SITE", "PROPERTY", "EEQ", "FIXEDMASK"}
HEADER_STATEMENTS = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"}


class LefError(Exception):
    pass


class Lef:
    def __init__(self, path, cell):
        self.cell = cell
        self.dbu = None
        self.size = None
        self.origin = (0, 0)
        self.pins = {}
        self.obstructions = []
        self.outline = None
        self.macros = []
        with open(path) as lef:
            text = lef.read()
        tokens = []
        for line in text.split("\n"):
            line = line.split("#", 1)[0]
            tokens.extend(word for word in line.replace("(", " ").replace(")", " ").split())
        self.tokens = tokens
        self.position = 0
        self.parse()

    # TOKENS
    def next(self):
        if self.position >= len(self.tokens):
            raise LefError("file ends inside a statement")
        token = self.tokens[self.position]
        self.position += 1
        return token

    def statement(self, first):
        words = [first]
        while True:
            word = self.next()
            if word == ";":
                return words
            if word.endswith(";"):
                words.append(word[:-1])
                return words
            words.append(word)

    def expect_end(self, name):
        words = [self.next()]
        if words[0] != name:
            raise LefError(f"END {name} expected, END {words[0]} found")

    def micron(self, word):
        try:
            return round(float(word) * self.dbu)
        except ValueError:
            raise LefError(f"'{word}' is not a number")

    # SECTIONS
    def parse(self):
        while self.position < len(self.tokens):
            word = self.next()
            if word in HEADER_STATEMENTS:
                self.statement(word)
            elif word == "UNITS":
                self.parse_units()
            elif word == "MACRO":
                name = self.next()
                self.macros.append(name)
                self.parse_macro(name)
            elif word == "END":
                if self.next() != "LIBRARY":
                    raise LefError("END LIBRARY expected")
            else:
                raise LefError(f"unparsed statement {word} at the top level")

    def parse_units(self):
        while True:
            word = self.next()
            if word == "END":
                self.expect_end("UNITS")
                return
            words = self.statement(word)
            if words[:2] == ["DATABASE", "MICRONS"]:
                self.dbu = float(words[2])

    def parse_macro(self, name):
        if self.dbu is None:
            raise LefError("no UNITS DATABASE MICRONS before MACRO")
        keep = name == self.cell
        while True:
            word = self.next()
            if word == "END":
                self.expect_end(name)
                return
            if word == "PIN":
                pin = self.next()
                shapes, fields = self.parse_pin(pin)
                if keep:
                    self.pins[pin] = {"shapes": shapes, **fields}
            elif word == "OBS":
                shapes, polygons = self.parse_geometry()
                if keep:
                    self.obstructions.extend(shapes)
                    for layer, points in polygons:
                        if layer != OUTLINE_LAYER:
                            raise LefError(f"polygon on {layer} in OBS is not handled")
                        self.outline = points
            elif word == "SIZE":
                words = self.statement(word)
                if len(words) != 4 or words[2] != "BY":
                    raise LefError("SIZE w BY h expected")
                if keep:
                    self.size = (self.micron(words[1]), self.micron(words[3]))
            elif word == "ORIGIN":
                words = self.statement(word)
                if keep:
                    self.origin = (self.micron(words[1]), self.micron(words[2]))
            elif word in MACRO_STATEMENTS:
                self.statement(word)
            else:
                raise LefError(f"unparsed statement {word} in MACRO {name}")

    def parse_pin(self, pin):
        shapes = []
        fields = {}
        while True:
            word = self.next()
            if word == "END":
                self.expect_end(pin)
                return shapes, fields
            if word == "PORT":
                port_shapes, polygons = self.parse_geometry()
                if polygons:
                    raise LefError(f"polygon in pin {pin} is not handled")
                shapes.extend(port_shapes)
            elif word in PIN_STATEMENTS or word.startswith("ANTENNA"):
                words = self.statement(word)
                fields[word] = " ".join(words[1:])
            else:
                raise LefError(f"unparsed statement {word} in PIN {pin}")

    def parse_geometry(self):
        shapes = []
        polygons = []
        layer = None
        while True:
            word = self.next()
            if word == "END":
                return shapes, polygons
            words = self.statement(word)
            if word == "LAYER":
                layer = words[1]
            elif word in ("WIDTH", "CLASS"):
                pass
            elif word in ("RECT", "POLYGON"):
                if layer is None:
                    raise LefError(f"{word} before any LAYER")
                values = words[1:]
                if values[:1] == ["MASK"]:
                    values = values[2:]
                numbers = [self.micron(value) for value in values]
                if word == "RECT":
                    if len(numbers) != 4:
                        raise LefError(f"RECT with {len(numbers)} numbers")
                    x0, y0, x1, y1 = numbers
                    shapes.append((layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
                else:
                    if len(numbers) < 8 or len(numbers) % 2:
                        raise LefError("POLYGON with an odd or short list of numbers")
                    polygons.append((layer, list(zip(numbers[::2], numbers[1::2]))))
            else:
                raise LefError(f"unparsed statement {word} in a PORT or OBS")


# GEOMETRY
def polygon_rects(points):
    """Splits a rectilinear polygon into rectangles, one band per pair of
    neighbouring vertex y values."""
    edges = []
    for index, (x0, y0) in enumerate(points):
        x1, y1 = points[(index + 1) % len(points)]
        if x0 != x1 and y0 != y1:
            raise LefError("the outline polygon is not rectilinear")
        if x0 == x1 and y0 != y1:
            edges.append((x0, min(y0, y1), max(y0, y1)))
    levels = sorted({y for _, y in points})
    rects = []
    for low, high in zip(levels, levels[1:]):
        middle = (low + high) / 2
        crossings = sorted(x for x, y0, y1 in edges if y0 < middle < y1)
        for left, right in zip(crossings[::2], crossings[1::2]):
            rects.append((left, low, right, high))
    return rects


def subtract(box, rects):
    """Parts of a box not covered by rectangles that lie inside it."""
    xs = sorted({box[0], box[2]} | {r[0] for r in rects} | {r[2] for r in rects})
    ys = sorted({box[1], box[3]} | {r[1] for r in rects} | {r[3] for r in rects})
    parts = []
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            if x0 < box[0] or x1 > box[2] or y0 < box[1] or y1 > box[3]:
                continue
            centre = ((x0 + x1) / 2, (y0 + y1) / 2)
            if not any(r[0] < centre[0] < r[2] and r[1] < centre[1] < r[3] for r in rects):
                parts.append((x0, y0, x1, y1))
    return parts


def overlap(a, b):
    return min(a[2], b[2]) > max(a[0], b[0]) and min(a[3], b[3]) > max(a[1], b[1])


def inside(shape, rects):
    """True if the rectangles cover the shape."""
    clipped = [(max(r[0], shape[0]), max(r[1], shape[1]), min(r[2], shape[2]), min(r[3], shape[3]))
               for r in rects if overlap(r, shape)]
    return not subtract(shape, clipped)


def shift(rect, dx):
    return (rect[0] + dx, rect[1], rect[2] + dx, rect[3])


class Report:
    def __init__(self, dbu):
        self.dbu = dbu
        self.items = 0
        self.failures = 0

    def um(self, value):
        return f"{value / self.dbu:.3f}".rstrip("0").rstrip(".")

    def box(self, rect):
        return "(" + " ".join(self.um(value) for value in rect) + ")"

    def item(self, passed, text, failure, note=""):
        self.items += 1
        if passed:
            print(f"PASS {text}" + (f" ({note})" if note else ""))
        else:
            self.failures += 1
            print(f"FAIL {text}: {failure}")


def main():
    parser = argparse.ArgumentParser(description="Place abutted copies of a block from its LEF abstract and check the joins.")
    parser.add_argument("lef")
    parser.add_argument("--cell", default="ldpcd")
    parser.add_argument("--count", type=int, default=4)
    args = parser.parse_args()

    try:
        lef = Lef(args.lef, args.cell)
    except (OSError, LefError, IndexError, ValueError) as error:
        print(f"FAIL LEF {args.lef} read: {error}")
        print("row_of_four: FAILED, the abstract could not be read")
        return 2

    report = Report(lef.dbu or 1000)
    count = args.count

    # SECTIONS
    report.item(lef.cell in lef.macros, f"MACRO {lef.cell}", f"macros found: {' '.join(lef.macros) or 'none'}")
    report.item(lef.size is not None, "SIZE", "no SIZE statement")
    report.item(lef.origin == (0, 0), "ORIGIN at 0 0", f"ORIGIN {report.um(lef.origin[0])} {report.um(lef.origin[1])}")
    report.item(bool(lef.obstructions), "OBS with rectangles", "no obstruction")
    report.item(lef.outline is not None, f"outline polygon on {OUTLINE_LAYER}", "no polygon")
    expected = [f"ring_{side}_{bit}" for bit in RING_BITS for side in ("in", "out")]
    missing = [pin for pin in expected if not lef.pins.get(pin, {}).get("shapes")]
    report.item(not missing, f"{len(expected)} ring pins with shapes", "missing " + " ".join(missing))
    for net, use in SUPPLIES.items():
        pin = lef.pins.get(net, {})
        straps = [rect for layer, rect in pin.get("shapes", []) if layer == SUPPLY_LAYER]
        report.item(pin.get("USE") == use and bool(straps), f"{net} pin, USE {use}, {SUPPLY_LAYER} shapes",
                    f"USE {pin.get('USE', 'none')}, {len(straps)} {SUPPLY_LAYER} shapes", f"{len(straps)} shapes")

    if lef.size is None or lef.outline is None or lef.origin != (0, 0) or lef.cell not in lef.macros:
        print(f"row_of_four: FAILED, {report.failures} of {report.items} items failed, the row was not built")
        return 1

    # OUTLINE AND NOTCH
    width, height = lef.size
    try:
        outline = polygon_rects(lef.outline)
    except LefError as error:
        report.item(False, "outline", str(error))
        print(f"row_of_four: FAILED, {report.failures} of {report.items} items failed, the row was not built")
        return 1
    xs = [x for x, _ in lef.outline]
    ys = [y for _, y in lef.outline]
    bounds = (min(xs), min(ys), max(xs), max(ys))
    report.item(bounds == (0, 0, width, height), "outline polygon spans SIZE",
                f"polygon {report.box(bounds)}, SIZE {report.um(width)} x {report.um(height)}")
    notch = subtract((0, 0, width, height), outline)
    notch_note = ""
    if notch:
        notch_note = "x >= {} and y <= {} um".format(report.um(min(r[0] for r in notch)), report.um(max(r[3] for r in notch)))
    report.item(bool(notch), "outline has a notch", "the polygon fills SIZE", notch_note)

    # ROW
    pitch = width
    shapes = []
    for index in range(count):
        offset = index * pitch
        for pin, fields in lef.pins.items():
            for layer, rect in fields["shapes"]:
                shapes.append((index, f"pin {pin} {layer}", layer, shift(rect, offset), pin))
        for layer, rect in lef.obstructions:
            shapes.append((index, f"OBS {layer}", layer, shift(rect, offset), None))
    outlines = [[shift(rect, index * pitch) for rect in outline] for index in range(count)]
    notches = [[shift(rect, index * pitch) for rect in notch] for index in range(count)]
    print(f"row_of_four: {count} instances of {lef.cell}, {report.um(width)} x {report.um(height)} um, "
          f"at x = 0, {report.um(pitch)}, ... um")

    # OWN OUTLINE
    for index in range(count):
        outside = [(name, rect) for owner, name, _, rect, _ in shapes
                   if owner == index and not inside(rect, outlines[index])]
        report.item(not outside, f"instance {index} shapes inside its outline",
                    "; ".join(f"{name} {report.box(rect)}" for name, rect in outside[:5]))

    # NEIGHBOURS AND NOTCH
    for index in range(count - 1):
        intruders = []
        for owner, name, _, rect, _ in shapes:
            other = index + 1 if owner == index else index if owner == index + 1 else None
            if other is not None and any(overlap(rect, part) for part in outlines[other]):
                intruders.append(f"instance {owner} {name} {report.box(rect)} in instance {other}")
        report.item(not intruders, f"edge {index}|{index + 1}: no shape enters the neighbour's outline",
                    "; ".join(intruders[:5]))
    for index in range(count):
        intruders = [f"instance {owner} {name} {report.box(rect)}" for owner, name, _, rect, _ in shapes
                     if any(overlap(rect, part) for part in notches[index])]
        report.item(not intruders, f"instance {index} notch free of every instance's shapes", "; ".join(intruders[:5]))

    # RING JOINS
    def pin_shapes(index, pin):
        return [(layer, rect) for owner, _, layer, rect, name in shapes if owner == index and name == pin]

    for index in range(count - 1):
        edge = (index + 1) * pitch
        for bit in RING_BITS:
            outs = pin_shapes(index, f"ring_out_{bit}")
            ins = pin_shapes(index + 1, f"ring_in_{bit}")
            joined = any(out_layer == in_layer and out_rect[1] == in_rect[1] and out_rect[3] == in_rect[3]
                         and out_rect[2] >= edge >= in_rect[0]
                         for out_layer, out_rect in outs for in_layer, in_rect in ins)
            detail = (f"ring_out_{bit} " + (", ".join(f"{layer} {report.box(rect)}" for layer, rect in outs) or "none")
                      + f"; ring_in_{bit} " + (", ".join(f"{layer} {report.box(rect)}" for layer, rect in ins) or "none"))
            note = ", ".join(f"{layer} y {report.um(rect[1])} to {report.um(rect[3])}" for layer, rect in outs)
            report.item(joined, f"edge {index}|{index + 1}: ring_out_{bit} meets ring_in_{bit}", detail, note)

    # SUPPLY ACROSS THE EDGES
    # Every supply shape that reaches a shared edge must meet one of the same
    # net, layer, y and width on the other side, and none of the other net.
    for index in range(count - 1):
        edge = (index + 1) * pitch
        west = [(layer, rect, pin) for owner, _, layer, rect, pin in shapes
                if owner == index and pin in SUPPLIES and rect[2] >= edge]
        east = [(layer, rect, pin) for owner, _, layer, rect, pin in shapes
                if owner == index + 1 and pin in SUPPLIES and rect[0] <= edge]
        problems = []
        for side, mine, theirs in (("west", west, east), ("east", east, west)):
            for layer, rect, net in mine:
                partners = [other for other in theirs
                            if other[0] == layer and other[1][1] == rect[1] and other[1][3] == rect[3]]
                if not any(other[2] == net for other in partners):
                    problems.append(f"{side} {net} {layer} {report.box(rect)} has no partner")
                shorts = [other for other in theirs if other[0] == layer and other[2] != net
                          and min(other[1][3], rect[3]) >= max(other[1][1], rect[1])]
                if shorts:
                    problems.append(f"{side} {net} {layer} {report.box(rect)} touches {shorts[0][2]}")
        if west or east:
            note = f"{len(west) + len(east)} supply shapes reach the edge"
        else:
            west_straps = [(edge - rect[2], pin) for owner, _, layer, rect, pin in shapes
                           if owner == index and pin in SUPPLIES and layer == SUPPLY_LAYER]
            east_straps = [(rect[0] - edge, pin) for owner, _, layer, rect, pin in shapes
                           if owner == index + 1 and pin in SUPPLIES and layer == SUPPLY_LAYER]
            note = "no supply shape reaches the edge"
            if west_straps and east_straps:
                gap_west, net_west = min(west_straps)
                gap_east, net_east = min(east_straps)
                note += (f", nearest straps {net_west} {report.um(gap_west)} um west"
                         f" and {net_east} {report.um(gap_east)} um east of it")
        report.item(not problems, f"edge {index}|{index + 1}: supply shapes line up", "; ".join(problems[:5]), note)

    verdict = "passed" if report.failures == 0 else "FAILED"
    print(f"row_of_four: {verdict}, {report.items - report.failures} of {report.items} items passed")
    return 0 if report.failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
