#!/usr/bin/env python3
"""Reach of the spare cells' pins on a routed layout."""

# DEF and LEF are read here rather than the router's own access points, so the handed-on layout alone is judged.

import argparse
import math
import re
import sys
from collections import Counter, defaultdict

# Spares as the spare modules name them. Tie cells are not counted, because an ECO only adds
# loads to their nets, which reach their pins already.
SPARE = re.compile(r"spare_\d+_[a-z0-9]+_\d+$")
ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
# side of the squares that shapes are filed under, in database units
TILE = 2000
MAX_NAMED = 10


class InputError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


def transform(orient, x, y):
    """A point turned by a DEF orientation about the origin."""
    return {
        "N": (x, y), "S": (-x, -y), "FN": (-x, y), "FS": (x, -y),
        "W": (-y, x), "E": (y, -x), "FW": (-y, -x), "FE": (y, x),
    }[orient]


def turn_rect(orient, rect, dx=0, dy=0):
    x1, y1 = transform(orient, rect[0], rect[1])
    x2, y2 = transform(orient, rect[2], rect[3])
    return (min(x1, x2) + dx, min(y1, y2) + dy, max(x1, x2) + dx, max(y1, y2) + dy)


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise InputError(f"{where}: {text!r} is not a number") from None


# LEF

class Tokens:
    """Words of a LEF file, with the line of each for messages."""

    def __init__(self, path):
        self.path = path
        self.words = []
        try:
            with open(path) as lines:
                for count, line in enumerate(lines, 1):
                    for word in re.findall(r'"[^"]*"|#.*|[^\s"]+', line):
                        if word.startswith("#"):
                            break
                        self.words.append((word, count))
        except OSError as error:
            raise InputError(f"{path}: {error.strerror}") from None
        self.position = 0

    def done(self):
        return self.position >= len(self.words)

    def where(self):
        line = self.words[min(self.position, len(self.words) - 1)][1] if self.words else 0
        return f"{self.path}:{line}"

    def next(self):
        if self.done():
            raise InputError(f"{self.path}: ends inside a statement")
        word = self.words[self.position][0]
        self.position += 1
        return word

    def peek(self):
        return None if self.done() else self.words[self.position][0]

    def statement(self):
        words = []
        while True:
            word = self.next()
            if word == ";":
                return words
            words.append(word)

    def end(self, name):
        word = self.next()
        if word != name:
            raise InputError(f"{self.where()}: END {word} closes {name}")


class Layer:
    def __init__(self, name):
        self.name = name
        self.kind = None
        self.rules = []
        self.width = None
        self.spacing = None
        self.lengths = None
        self.rows = None

    def min_spacing(self, width, length):
        """Spacing by the wider shape's width and the parallel run length, in microns."""
        if self.rows is None:
            return self.spacing
        values = self.rows[0][1]
        for row_width, row_values in self.rows:
            if width > row_width:
                values = row_values
        column = 0
        for index, run in enumerate(self.lengths):
            if length > run:
                column = index
        return values[column]


class Macro:
    def __init__(self, name):
        self.name = name
        self.size = None
        self.origin = (0.0, 0.0)
        self.pins = {}
        self.obstructions = []


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = "INPUT"
        self.use = "SIGNAL"
        self.shapes = []


class Library:
    def __init__(self):
        self.layers = {}
        self.order = []
        self.vias = {}
        self.default_vias = []
        self.macros = {}


SKIPPED_BLOCKS = {"UNITS", "PROPERTYDEFINITIONS", "VIARULE", "SITE", "NONDEFAULTRULE", "SPACING"}
SKIPPED_STATEMENTS = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "MANUFACTURINGGRID", "NAMESCASESENSITIVE",
                      "NOWIREEXTENSIONATPIN", "CLEARANCEMEASURE", "USEMINSPACING", "FIXEDMASK"}
MACRO_STATEMENTS = {"CLASS", "FOREIGN", "SYMMETRY", "SITE", "PROPERTY", "EEQ", "SOURCE", "FIXEDMASK"}
PIN_STATEMENTS = {"SHAPE", "NETEXPR", "MUSTJOIN", "TAPERRULE", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY",
                  "PROPERTY"}


def read_lef(path, library):
    stream = Tokens(path)
    while not stream.done():
        word = stream.next()
        key = word.upper()
        if key == "LAYER":
            read_layer(stream, library)
        elif key == "VIA":
            read_via(stream, library)
        elif key == "MACRO":
            read_macro(stream, library)
        elif key in SKIPPED_BLOCKS:
            name = key if key in ("UNITS", "PROPERTYDEFINITIONS", "SPACING") else stream.next()
            while not (stream.next().upper() == "END" and stream.peek() in (name, name.upper())):
                pass
            stream.next()
        elif key == "BEGINEXT":
            while stream.next().upper() != "ENDEXT":
                pass
        elif key in SKIPPED_STATEMENTS:
            stream.statement()
        elif key == "END" and stream.peek() and stream.peek().upper() == "LIBRARY":
            stream.next()
        else:
            raise InputError(f"{stream.where()}: {word} is not understood")


def read_layer(stream, library):
    layer = Layer(stream.next())
    for where, words in statements_until_end(stream, layer.name):
        key = words[0].upper() if words else ""
        if key == "TYPE":
            layer.kind = words[1].upper()
        elif key == "WIDTH" and len(words) == 2:
            layer.width = number(words[1], where)
        elif key == "SPACING" and len(words) == 2:
            if layer.spacing is None:
                layer.spacing = number(words[1], where)
        elif key == "SPACINGTABLE" and len(words) > 1 and words[1].upper() == "PARALLELRUNLENGTH":
            lengths = []
            position = 2
            while position < len(words) and words[position].upper() != "WIDTH":
                lengths.append(number(words[position], where))
                position += 1
            rows = []
            while position < len(words):
                values = words[position + 1:position + 2 + len(lengths)]
                if words[position].upper() != "WIDTH" or len(values) != len(lengths) + 1:
                    raise InputError(f"{where}: spacing table of {layer.name} is not understood")
                rows.append((number(values[0], where), [number(value, where) for value in values[1:]]))
                position += 2 + len(lengths)
            layer.lengths = lengths
            layer.rows = rows
        elif key in ("SPACING", "SPACINGTABLE"):
            layer.rules.append(words)
    library.layers[layer.name] = layer
    library.order.append(layer.name)


def statements_until_end(stream, name):
    """Statements of a block up to the END that closes it."""
    while True:
        if stream.peek() is not None and stream.peek().upper() == "END":
            stream.next()
            stream.end(name)
            return
        where = stream.where()
        yield where, stream.statement()


def geometry(stream, where, words, layer, shapes, library):
    key = words[0].upper()
    if key == "LAYER":
        options = [word.upper() for word in words[2:]]
        spacing = None
        rule_width = None
        if "SPACING" in options:
            spacing = number(words[2 + options.index("SPACING") + 1], where)
        if "DESIGNRULEWIDTH" in options:
            rule_width = number(words[2 + options.index("DESIGNRULEWIDTH") + 1], where)
        return (words[1], spacing, rule_width)
    if key == "RECT":
        values = words[1:]
        if values and values[0].upper() == "MASK":
            values = values[2:]
        if len(values) != 4 or layer is None:
            raise InputError(f"{where}: RECT {' '.join(values)} is not understood")
        x1, y1, x2, y2 = (number(value, where) for value in values)
        shapes.append((layer[0], (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)), layer[1], layer[2]))
    elif key == "VIA":
        values = words[1:]
        if values and values[0].upper() == "MASK":
            values = values[2:]
        if len(values) != 3 or values[2] not in library.vias:
            raise InputError(f"{where}: VIA {' '.join(values)} is not understood")
        x, y = number(values[0], where), number(values[1], where)
        for via_layer, rects in library.vias[values[2]].items():
            for rect in rects:
                shapes.append((via_layer, (rect[0] + x, rect[1] + y, rect[2] + x, rect[3] + y), None, None))
    elif key not in ("WIDTH", "CLASS"):
        raise InputError(f"{where}: {key} in a pin or obstruction is not understood")
    return layer


def read_via(stream, library):
    name = stream.next()
    default = False
    while stream.peek() and stream.peek().upper() in ("DEFAULT", "GENERATED"):
        default = stream.next().upper() == "DEFAULT" or default
    rects = defaultdict(list)
    layer = None
    for where, words in statements_until_end(stream, name):
        key = words[0].upper() if words else ""
        if key == "LAYER":
            layer = words[1]
        elif key == "RECT":
            values = words[1:]
            if values and values[0].upper() == "MASK":
                values = values[2:]
            if len(values) != 4 or layer is None:
                raise InputError(f"{where}: RECT of via {name} is not understood")
            x1, y1, x2, y2 = (number(value, where) for value in values)
            rects[layer].append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        elif key not in ("RESISTANCE", "PROPERTY", "TOPOFSTACKONLY", "FOREIGN"):
            raise InputError(f"{where}: {key} in via {name} is not understood")
    library.vias[name] = dict(rects)
    if default:
        library.default_vias.append(name)


def read_macro(stream, library):
    macro = Macro(stream.next())
    while True:
        key = stream.next().upper()
        where = stream.where()
        if key == "END":
            stream.end(macro.name)
            break
        if key == "PIN":
            read_pin(stream, macro, library)
        elif key == "OBS":
            layer = None
            while stream.peek().upper() != "END":
                where = stream.where()
                layer = geometry(stream, where, stream.statement(), layer, macro.obstructions, library)
            stream.next()
        elif key == "SIZE":
            words = stream.statement()
            if len(words) != 3 or words[1].upper() != "BY":
                raise InputError(f"{where}: SIZE {' '.join(words)} is not understood")
            macro.size = (number(words[0], where), number(words[2], where))
        elif key == "ORIGIN":
            words = stream.statement()
            if len(words) != 2:
                raise InputError(f"{where}: ORIGIN {' '.join(words)} is not understood")
            macro.origin = (number(words[0], where), number(words[1], where))
        elif key == "DENSITY":
            while stream.next().upper() != "END":
                pass
        elif key in MACRO_STATEMENTS:
            stream.statement()
        else:
            raise InputError(f"{where}: {key} in macro {macro.name} is not understood")
    if macro.size is None:
        raise InputError(f"{stream.where()}: macro {macro.name} has no SIZE")
    library.macros[macro.name] = macro


def read_pin(stream, macro, library):
    pin = Pin(stream.next())
    while True:
        key = stream.next().upper()
        where = stream.where()
        if key == "END":
            stream.end(pin.name)
            break
        if key == "PORT":
            layer = None
            while stream.peek().upper() != "END":
                where = stream.where()
                layer = geometry(stream, where, stream.statement(), layer, pin.shapes, library)
            stream.next()
        elif key == "DIRECTION":
            pin.direction = stream.statement()[0].upper()
        elif key == "USE":
            pin.use = stream.statement()[0].upper()
        elif key.startswith("ANTENNA") or key in PIN_STATEMENTS:
            stream.statement()
        else:
            raise InputError(f"{where}: {key} in pin {macro.name}/{pin.name} is not understood")
    macro.pins[pin.name] = pin


# stack names and rules

class Rules:
    """Metal1, Via1 and Metal2 of the stack, with the rules that the check applies, in database units."""

    def __init__(self, library, scale):
        routing = [name for name in library.order if library.layers[name].kind == "ROUTING"]
        if len(routing) < 2:
            raise InputError("the LEF files define fewer than two routing layers")
        self.metal1, self.metal2 = routing[0], routing[1]
        order = library.order
        cuts = [name for name in order[order.index(self.metal1) + 1:order.index(self.metal2)]
                if library.layers[name].kind == "CUT"]
        if len(cuts) != 1:
            raise InputError(f"no single cut layer between {self.metal1} and {self.metal2}")
        self.via1 = cuts[0]
        self.scale = scale
        metal2 = library.layers[self.metal2]
        cut = library.layers[self.via1]
        for layer in (metal2, cut):
            for words in layer.rules:
                upper = [word.upper() for word in words]
                if not (layer is cut and "ADJACENTCUTS" in upper):
                    raise InputError(f"rule {' '.join(words)} of {layer.name} is not understood")
        if metal2.width is None or (metal2.spacing is None and metal2.rows is None):
            raise InputError(f"{self.metal2} has no width or spacing")
        if cut.spacing is None:
            raise InputError(f"{self.via1} has no cut spacing")
        self.metal2_layer = metal2
        self.metal2_width = round(metal2.width * scale)
        self.cut_spacing = round(cut.spacing * scale)
        widest = max(value for _, values in metal2.rows for value in values) if metal2.rows else metal2.spacing
        self.reach = round(widest * scale)

        # single-cut vias that the router may drop on a Metal1 pin
        self.access_vias = []
        for name in library.default_vias:
            shapes = library.vias[name]
            if set(shapes) != {self.metal1, self.via1, self.metal2} or len(shapes[self.via1]) != 1:
                continue
            self.access_vias.append({layer: [self.units(rect) for rect in rects] for layer, rects in shapes.items()})
        if not self.access_vias:
            raise InputError(f"no default single-cut {self.via1} via in the LEF files")

    def units(self, rect):
        return tuple(round(value * self.scale) for value in rect)

    def metal2_spacing(self, a, b, width=None):
        """Least legal distance between two Metal2 rectangles."""
        if width is None:
            width = max(min(a[2] - a[0], a[3] - a[1]), min(b[2] - b[0], b[3] - b[1]))
        dx = max(b[0] - a[2], a[0] - b[2])
        dy = max(b[1] - a[3], a[1] - b[3])
        length = -dx if dy > 0 else (-dy if dx > 0 else 0)
        return round(self.metal2_layer.min_spacing(width / self.scale, length / self.scale) * self.scale)


def distance(a, b):
    dx = max(b[0] - a[2], a[0] - b[2], 0)
    dy = max(b[1] - a[3], a[1] - b[3], 0)
    return math.hypot(dx, dy) if dx and dy else max(dx, dy)


def covered(rect, rects):
    """Whether a rectangle lies inside the union of others."""
    xs = sorted({rect[0], rect[2]} | {x for other in rects for x in (other[0], other[2]) if rect[0] < x < rect[2]})
    ys = sorted({rect[1], rect[3]} | {y for other in rects for y in (other[1], other[3]) if rect[1] < y < rect[3]})
    for x1, x2 in zip(xs, xs[1:]):
        for y1, y2 in zip(ys, ys[1:]):
            x, y = (x1 + x2) / 2, (y1 + y2) / 2
            if not any(other[0] <= x <= other[2] and other[1] <= y <= other[3] for other in rects):
                return False
    return True


# DEF

class Layout:
    def __init__(self, library, ties, scan_pins):
        self.library = library
        self.ties = set(ties)
        self.scan_pins = set(scan_pins)
        self.scale = None
        self.rules = None
        self.tracks = {}
        self.vias = {}
        self.rule_spacing = {}
        self.rule_width = {}
        self.spares = {}
        self.tie_cells = set()
        self.placed = {}
        self.interest = set()
        self.blockers = defaultdict(list)
        self.pin_nets = {}
        self.net_pins = {}
        self.tie_nets = set()
        self.sections = []
        self.marked = False
        self.margin = 0
        self.metal2_masters = {}
        self.off_grid = set()
        self.spare_ties = 0
        self.spare_nets = {}

    # geometry filed by tile

    def tiles(self, rect, margin=0):
        for tx in range((rect[0] - margin) // TILE, (rect[2] + margin) // TILE + 1):
            for ty in range((rect[1] - margin) // TILE, (rect[3] + margin) // TILE + 1):
                yield tx, ty

    def add(self, kind, rect, owner, spacing=None, width=None):
        x1, y1, x2, y2 = rect
        for tx in range(x1 // TILE, x2 // TILE + 1):
            for ty in range(y1 // TILE, y2 // TILE + 1):
                if (tx, ty) in self.interest:
                    self.blockers[(tx, ty)].append((kind, rect, owner, spacing, width))

    def add_via(self, name, x, y, owner, orient="N", where=""):
        shapes = self.vias.get(name)
        if shapes is None:
            shapes = self.library.vias.get(name)
            if shapes is None:
                raise InputError(f"{where}: via {name} is defined nowhere")
            shapes = {layer: [self.rules.units(rect) for rect in rects] for layer, rects in shapes.items()}
            self.vias[name] = shapes
        for layer, rects in shapes.items():
            kind = "metal2" if layer == self.rules.metal2 else "via1" if layer == self.rules.via1 else None
            if kind:
                for rect in rects:
                    self.add(kind, turn_rect(orient, rect, x, y), owner)
        if owner in self.spare_nets and self.rules.via1 in shapes and self.rules.metal1 in shapes:
            landing = {layer: [turn_rect(orient, rect, x, y) for rect in rects] for layer, rects in shapes.items()}
            self.spare_nets[owner].append(landing)
        return shapes

    # header and small sections

    def set_units(self, words, where):
        if len(words) != 4 or words[:3] != ["UNITS", "DISTANCE", "MICRONS"]:
            raise InputError(f"{where}: units line is not understood")
        self.scale = int(words[3])
        self.rules = Rules(self.library, self.scale)

    def read_tracks(self, words, where):
        try:
            direction, start, count, step = words[1], int(words[2]), int(words[4]), int(words[6])
            layers = words[words.index("LAYER") + 1:]
        except (ValueError, IndexError):
            raise InputError(f"{where}: tracks line is not understood") from None
        if words[3] != "DO" or words[5] != "STEP":
            raise InputError(f"{where}: tracks line is not understood")
        for layer in layers:
            self.tracks[(layer, direction)] = (start, count, step)

    def read_via(self, words, where):
        name = words[1]
        options = {}
        rects = defaultdict(list)
        for key, values in options_of(words[2:], where, f"via {name}"):
            if key == "RECT":
                rects[values[0]].append(rectangle(values[1:], where))
            elif key in ("VIARULE", "CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE", "ROWCOL", "ORIGIN", "OFFSET"):
                options[key] = values
            elif key != "MASK":
                raise InputError(f"{where}: {key} in via {name} is not understood")
        if "VIARULE" in options:
            rects = generated_via(options, name, where)
        self.vias[name] = dict(rects)

    def read_rule(self, words, where):
        name = words[1]
        for key, values in options_of(words[2:], where, f"rule {name}"):
            if key == "LAYER":
                pairs = dict(zip(values[1::2], values[2::2]))
                if "WIDTH" in pairs:
                    self.rule_width[(name, values[0])] = int(pairs["WIDTH"])
                if "SPACING" in pairs:
                    self.rule_spacing[(name, values[0])] = int(pairs["SPACING"])
            elif key not in ("HARDSPACING", "VIA", "VIARULE", "MINCUTS", "PROPERTY"):
                raise InputError(f"{where}: {key} in rule {name} is not understood")

    # components and the spare pins' access points

    def read_component(self, words, where):
        if len(words) < 3:
            raise InputError(f"{where}: component is not understood")
        name, master_name = words[1], words[2]
        macro = self.library.macros.get(master_name)
        if macro is None:
            raise InputError(f"{where}: component {unescape(name)} has master {master_name}, which no LEF file defines")
        place = None
        for key in ("PLACED", "FIXED", "COVER"):
            if key in words:
                position = words.index(key)
                try:
                    x, y = int(words[position + 2]), int(words[position + 3])
                    orient = words[position + 5]
                except (ValueError, IndexError):
                    raise InputError(f"{where}: placement of {unescape(name)} is not understood") from None
                if orient not in ORIENTS:
                    raise InputError(f"{where}: orientation {orient} of {unescape(name)} is not understood")
                place = (x, y, orient)
        spare = SPARE.search(unescape(name)) is not None
        if master_name in self.ties:
            self.tie_cells.add(name)
            self.spare_ties += spare
            return
        if not spare and not self.on_metal2(macro):
            return
        if place is None:
            if spare:
                raise InputError(f"{where}: spare {unescape(name)} is not placed")
            return
        self.placed[name] = (macro, place)
        if spare:
            self.spares[name] = macro

    def on_metal2(self, macro):
        if macro.name not in self.metal2_masters:
            shapes = macro.obstructions + [shape for pin in macro.pins.values() for shape in pin.shapes]
            self.metal2_masters[macro.name] = any(shape[0] in (self.rules.metal2, self.rules.via1) for shape in shapes)
        return self.metal2_masters[macro.name]

    def shape_in_die(self, macro, place, rect):
        x, y, orient = place
        width, height = (round(value * self.scale) for value in macro.size)
        corner = turn_rect(orient, (0, 0, width, height))
        origin_x, origin_y = (round(value * self.scale) for value in macro.origin)
        local = self.rules.units(rect)
        local = (local[0] + origin_x, local[1] + origin_y, local[2] + origin_x, local[3] + origin_y)
        return turn_rect(orient, local, x - corner[0], y - corner[1])

    def access_points(self, name):
        """Every Via1 landing on each signal pin of a spare, by pin name."""
        macro, place = self.placed[name]
        rules = self.rules
        columns = self.tracks.get((rules.metal2, "X"))
        lines = self.tracks.get((rules.metal2, "Y"))
        if columns is None or lines is None:
            raise InputError(f"the DEF has no X and Y tracks on {rules.metal2}")
        points = {}
        for pin in macro.pins.values():
            if pin.use not in ("SIGNAL", "CLOCK"):
                continue
            rects = [self.shape_in_die(macro, place, shape[1]) for shape in pin.shapes if shape[0] == rules.metal1]
            found = []
            if rects:
                box = (min(r[0] for r in rects), min(r[1] for r in rects), max(r[2] for r in rects),
                       max(r[3] for r in rects))
                xs = grid(columns, box[0], box[2])
                ys = grid(lines, box[1], box[3])
                found = self.landings(rects, xs, ys)

                # A pin with no landing on the track grid is tried at the centre lines of its shapes
                # too, as the router does, because some outputs (xor2_1 X) lie between the tracks.
                if not found:
                    xs = sorted(set(xs) | {(r[0] + r[2]) // 2 for r in rects})
                    ys = sorted(set(ys) | {(r[1] + r[3]) // 2 for r in rects})
                    found = self.landings(rects, xs, ys)
                    self.off_grid.add((name, pin.name))
            points[pin.name] = found
        return points

    def landings(self, rects, xs, ys):
        rules = self.rules
        found = []
        for x in xs:
            for y in ys:
                for via in rules.access_vias:
                    bottom = [(r[0] + x, r[1] + y, r[2] + x, r[3] + y) for r in via[rules.metal1]]
                    if all(covered(rect, rects) for rect in bottom):
                        pads = [(r[0] + x, r[1] + y, r[2] + x, r[3] + y) for r in via[rules.metal2]]
                        cuts = [(r[0] + x, r[1] + y, r[2] + x, r[3] + y) for r in via[rules.via1]]
                        found.append(((x, y), pads, cuts))
        return found

    def mark_interest(self):
        self.margin = self.rules.reach + max(self.rule_spacing.values(), default=0)
        margin = self.margin
        self.marked = True
        self.points = {}
        for name in self.spares:
            self.points[name] = self.access_points(name)
            for found in self.points[name].values():
                for _, pads, cuts in found:
                    for rect in pads + cuts:
                        self.interest.update(self.tiles(rect, margin))

        # shapes of placed cells on Metal2 and Via1, the spares' own included
        for name, (macro, place) in self.placed.items():
            for pin in macro.pins.values():
                for layer, rect, spacing, width in pin.shapes:
                    if layer in (self.rules.metal2, self.rules.via1):
                        kind = "metal2" if layer == self.rules.metal2 else "via1"
                        owner = f"pin {unescape(name)}/{pin.name}"
                        self.add(kind, self.shape_in_die(macro, place, rect), owner, self.units(spacing), self.units(width))
            for layer, rect, spacing, width in macro.obstructions:
                if layer in (self.rules.metal2, self.rules.via1):
                    kind = "metal2" if layer == self.rules.metal2 else "via1"
                    owner = f"obstruction of {unescape(name)}"
                    self.add(kind, self.shape_in_die(macro, place, rect), owner, self.units(spacing), self.units(width))

    def units(self, value):
        return None if value is None else round(value * self.scale)

    # ports, blockages and fill

    def read_port_pin(self, words, where):
        net = words[1]
        shapes = []
        for key, values in options_of(words[2:], where, f"port {unescape(words[1])}"):
            if key == "NET":
                net = values[0]
            elif key == "PORT":
                shapes = []
            elif key == "LAYER":
                shapes.append((values[0], rectangle(values[1:], where)))
            elif key in ("PLACED", "FIXED", "COVER"):
                x, y, orient = int(values[1]), int(values[2]), values[4]
                for layer, rect in shapes:
                    self.add_layer_rect(layer, turn_rect(orient, rect, x, y), unescape(net))
            elif key in ("POLYGON", "VIA"):
                raise InputError(f"{where}: {key} in port {unescape(words[1])} is not understood")

    def read_blockage(self, words, where):
        if words[1] == "PLACEMENT":
            return
        if words[1] != "LAYER":
            raise InputError(f"{where}: blockage is not understood")
        layer = words[2]
        spacing = width = None
        position = 3
        while position < len(words):
            word = words[position]
            if word == "+":
                key = words[position + 1]
                if key == "SPACING":
                    spacing = int(words[position + 2])
                elif key == "DESIGNRULEWIDTH":
                    width = int(words[position + 2])
                elif key not in ("COMPONENT", "MASK", "SLOTS", "FILLS", "PUSHDOWN", "EXCEPTPGNET"):
                    raise InputError(f"{where}: {key} in a blockage is not understood")
                position += 3 if key in ("SPACING", "DESIGNRULEWIDTH", "COMPONENT", "MASK") else 2
            elif word == "RECT":
                self.add_layer_rect(layer, rectangle(words[position + 1:position + 9], where),
                                    f"blockage on {layer}", spacing, width)
                position += 9
            else:
                raise InputError(f"{where}: {word} in a blockage is not understood")

    def read_fill(self, words, where):
        if words[1] == "VIA":
            position = words.index("(")
            while position < len(words) and words[position] == "(":
                self.add_via(words[2], int(words[position + 1]), int(words[position + 2]), "fill", where=where)
                position += 4
            return
        if words[1] != "LAYER":
            raise InputError(f"{where}: fill is not understood")
        position = 3
        while position < len(words):
            if words[position] == "RECT":
                self.add_layer_rect(words[2], rectangle(words[position + 1:position + 9], where), "fill")
                position += 9
            elif words[position] == "+" and words[position + 1] in ("MASK", "OPC"):
                position += 3 if words[position + 1] == "MASK" else 2
            else:
                raise InputError(f"{where}: {words[position]} in a fill is not understood")

    def add_layer_rect(self, layer, rect, owner, spacing=None, width=None):
        if layer == self.rules.metal2:
            self.add("metal2", rect, owner, spacing, width)
        elif layer == self.rules.via1:
            self.add("via1", rect, owner, spacing, width)

    # wiring

    def read_net(self, words, where, special):
        name = words[1]
        position = 2
        pins = []
        while position < len(words) and words[position] == "(":
            end = words.index(")", position)
            pins.append(tuple(words[position + 1:position + 3]))
            position = end + 1
        rule = None
        if not special:
            self.connect(name, pins)
        while position < len(words):
            if words[position] == ";":
                break
            if words[position] != "+":
                raise InputError(f"{where}: {words[position]} in net {unescape(name)} is not understood")
            key = words[position + 1]
            position += 2
            if key in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                if special:
                    position = self.special_wiring(words, position, unescape(name), where)
                else:
                    position = self.wiring(words, position, unescape(name), rule, where)
                continue
            if key == "NONDEFAULTRULE":
                rule = words[position]
            elif key == "SHIELD" and special:
                position = self.special_wiring(words, position + 1, unescape(name), where)
                continue
            elif key in ("SUBNET", "VPIN", "POLYGON") or (key == "VIA" and special):
                raise InputError(f"{where}: {key} in net {unescape(name)} is not understood")
            elif key == "RECT" and special:
                self.add_layer_rect(words[position], rectangle(words[position + 1:position + 9], where),
                                    unescape(name))
                position += 9
                continue
            elif key not in ("USE", "SOURCE", "WEIGHT", "ORIGINAL", "PATTERN", "ESTCAP", "PROPERTY", "XTALK",
                             "FREQUENCY", "SHIELDNET", "VOLTAGE", "FIXEDBUMP", "SHAPE", "MASK"):
                raise InputError(f"{where}: {key} in net {unescape(name)} is not understood")
            while position < len(words) and words[position] not in ("+", ";"):
                position += 1

    def wiring(self, words, position, owner, rule, where):
        layer = words[position]
        position += 1
        taper = False
        previous = None
        while position < len(words):
            word = words[position]
            if word in ("+", ";"):
                return position
            if word == "NEW":
                layer = words[position + 1]
                position += 2
                taper = False
                previous = None
                continue
            if word in ("TAPER", "TAPERRULE"):
                taper = True
                position += 2 if word == "TAPERRULE" else 1
                continue
            if word == "STYLE":
                raise InputError(f"{where}: STYLE in net {owner} is not understood")
            if word == "MASK":
                position += 2
                continue
            width = self.rules.metal2_width
            spacing = None
            if rule is not None and not taper:
                width = self.rule_width.get((rule, layer), width)
                spacing = self.rule_spacing.get((rule, layer))
            if word == "(":
                end = words.index(")", position)
                values = words[position + 1:end]
                if len(values) not in (2, 3):
                    raise InputError(f"{where}: point ( {' '.join(values)} ) in net {owner} is not understood")
                x = previous[0] if values[0] == "*" else int(values[0])
                y = previous[1] if values[1] == "*" else int(values[1])
                extension = int(values[2]) if len(values) == 3 else width // 2
                if previous is not None and layer == self.rules.metal2:
                    self.add("metal2", segment(previous, (x, y, extension), width, where, owner), owner, spacing)
                previous = (x, y, extension)
                position = end + 1
            elif word == "RECT":
                dx1, dy1, dx2, dy2 = (int(words[position + offset]) for offset in (2, 3, 4, 5))
                if previous is None:
                    raise InputError(f"{where}: RECT without a point in net {owner}")
                if layer == self.rules.metal2:
                    self.add("metal2", (previous[0] + min(dx1, dx2), previous[1] + min(dy1, dy2),
                                        previous[0] + max(dx1, dx2), previous[1] + max(dy1, dy2)), owner, spacing)
                position += 7
            elif word == "VIRTUAL":
                previous = (int(words[position + 2]), int(words[position + 3]), 0)
                position += 5
            else:
                if previous is None:
                    raise InputError(f"{where}: via {word} without a point in net {owner}")
                orient = "N"
                if position + 1 < len(words) and words[position + 1] in ORIENTS:
                    orient = words[position + 1]
                    position += 1
                shapes = self.add_via(word, previous[0], previous[1], owner, orient, where)
                others = [name for name in shapes if name != layer and self.library.layers.get(name, Layer(name)).kind
                          != "CUT"]
                if others:
                    layer = others[0]
                position += 1
        return position

    def special_wiring(self, words, position, owner, where):
        layer = words[position]
        width = int(words[position + 1])
        position += 2
        previous = None
        while position < len(words):
            word = words[position]
            if word == ";":
                return position
            if word == "+":
                if words[position + 1] in ("SHAPE", "STYLE", "MASK"):
                    if words[position + 1] == "STYLE":
                        raise InputError(f"{where}: STYLE in net {owner} is not understood")
                    position += 3
                    continue
                return position
            if word == "NEW":
                layer = words[position + 1]
                width = int(words[position + 2])
                previous = None
                position += 3
                continue
            if word == "(":
                end = words.index(")", position)
                values = words[position + 1:end]
                if len(values) not in (2, 3):
                    raise InputError(f"{where}: point ( {' '.join(values)} ) in net {owner} is not understood")
                x = previous[0] if values[0] == "*" else int(values[0])
                y = previous[1] if values[1] == "*" else int(values[1])
                # Special wires end at their points unless an extension is given, as the router reads them.
                extension = int(values[2]) if len(values) == 3 else 0
                if previous is not None and layer in (self.rules.metal2, self.rules.via1):
                    self.add_layer_rect(layer, segment(previous, (x, y, extension), width, where, owner), owner)
                previous = (x, y, extension)
                position = end + 1
            else:
                if previous is None:
                    raise InputError(f"{where}: via {word} without a point in net {owner}")
                orient = "N"
                step = position + 1
                if step < len(words) and words[step] in ORIENTS:
                    orient = words[step]
                    step += 1
                if step < len(words) and words[step] == "DO":
                    columns, rows = int(words[step + 1]), int(words[step + 3])
                    step_x, step_y = int(words[step + 5]), int(words[step + 6])
                    for column in range(columns):
                        for row in range(rows):
                            self.add_via(word, previous[0] + column * step_x, previous[1] + row * step_y, owner,
                                         orient, where)
                    step += 7
                else:
                    self.add_via(word, previous[0], previous[1], owner, orient, where)
                position = step
        return position

    # connectivity

    def connect(self, name, pins):
        touches = False
        for cell, pin in pins:
            if cell in self.tie_cells:
                self.tie_nets.add(name)
            if cell in self.spares:
                self.pin_nets[(cell, pin)] = name
                touches = True
        if touches:
            self.net_pins[name] = pins
            self.spare_nets[unescape(name)] = []


def grid(track, low, high):
    start, count, step = track
    first = max(0, -(-(low - start) // step))
    last = min(count - 1, (high - start) // step)
    return [start + index * step for index in range(first, last + 1)]


def segment(start, end, width, where, owner):
    (x1, y1, e1), (x2, y2, e2) = start, end
    half = width // 2
    if y1 == y2:
        if x1 > x2:
            (x1, e1), (x2, e2) = (x2, e2), (x1, e1)
        return (x1 - e1, y1 - half, x2 + e2, y1 + width - half)
    if x1 == x2:
        if y1 > y2:
            (y1, e1), (y2, e2) = (y2, e2), (y1, e1)
        return (x1 - half, y1 - e1, x1 + width - half, y2 + e2)
    raise InputError(f"{where}: diagonal wire in net {owner}")


def rectangle(words, where):
    """( x1 y1 ) ( x2 y2 ) as a normalized rectangle."""
    if len(words) < 8 or [words[0], words[3], words[4], words[7]] != ["(", ")", "(", ")"]:
        raise InputError(f"{where}: rectangle {' '.join(words[:8])} is not understood")
    x1, y1, x2, y2 = (int(words[index]) for index in (1, 2, 5, 6))
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


def options_of(words, where, what):
    """The + KEY VALUES groups of a statement."""
    position = 0
    while position < len(words):
        if words[position] != "+" or position + 1 >= len(words):
            raise InputError(f"{where}: {words[position]} in {what} is not understood")
        end = position + 2
        while end < len(words) and words[end] != "+":
            end += 1
        yield words[position + 1], words[position + 2:end]
        position = end


def generated_via(options, name, where):
    try:
        cut_x, cut_y = (int(value) for value in options["CUTSIZE"])
        bottom, cut, top = options["LAYERS"]
        space_x, space_y = (int(value) for value in options["CUTSPACING"])
        bottom_x, bottom_y, top_x, top_y = (int(value) for value in options["ENCLOSURE"])
        rows, columns = (int(value) for value in options.get("ROWCOL", ["1", "1"]))
        origin_x, origin_y = (int(value) for value in options.get("ORIGIN", ["0", "0"]))
        offsets = [int(value) for value in options.get("OFFSET", ["0", "0", "0", "0"])]
    except (KeyError, ValueError):
        raise InputError(f"{where}: generated via {name} is not understood") from None
    width = columns * cut_x + (columns - 1) * space_x
    height = rows * cut_y + (rows - 1) * space_y
    left, low = origin_x - width // 2, origin_y - height // 2
    rects = defaultdict(list)
    for row in range(rows):
        for column in range(columns):
            x = left + column * (cut_x + space_x)
            y = low + row * (cut_y + space_y)
            rects[cut].append((x, y, x + cut_x, y + cut_y))
    box = (left, low, left + width, low + height)
    rects[bottom].append((box[0] - bottom_x + offsets[0], box[1] - bottom_y + offsets[1],
                          box[2] + bottom_x + offsets[0], box[3] + bottom_y + offsets[1]))
    rects[top].append((box[0] - top_x + offsets[2], box[1] - top_y + offsets[3],
                       box[2] + top_x + offsets[2], box[3] + top_y + offsets[3]))
    return rects


SKIPPED_SECTIONS = {"PROPERTYDEFINITIONS", "REGIONS", "GROUPS", "SCANCHAINS", "STYLES", "SLOTS", "HISTORY",
                    "EXTENSION", "PINPROPERTIES"}
HEADER = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "DIEAREA", "ROW", "GCELLGRID", "TECHNOLOGY",
          "NAMESCASESENSITIVE", "COMPONENTMASKSHIFT"}


def statements(lines, path, first_line):
    """Statements of a DEF section up to its END line, each as words with the line that starts it."""
    words = []
    start = None
    for count, line in enumerate(lines, first_line):
        split = line.split()
        if not split:
            continue
        if not words and split[0] == "END":
            return
        if start is None:
            start = count
        for word in split:
            if word == ";":
                yield f"{path}:{start}", words
                words = []
                start = None
            else:
                words.append(word)
        if words and start is None:
            start = count
    raise InputError(f"{path}: ends inside a section")


def read_def(path, layout):
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}") from None
    readers = {
        "VIAS": layout.read_via,
        "NONDEFAULTRULES": layout.read_rule,
        "COMPONENTS": layout.read_component,
        "PINS": layout.read_port_pin,
        "BLOCKAGES": layout.read_blockage,
        "SPECIALNETS": lambda words, where: layout.read_net(words, where, True),
        "NETS": lambda words, where: layout.read_net(words, where, False),
        "FILLS": layout.read_fill,
    }
    with handle:
        lines = iter(handle)
        count = 0
        for line in lines:
            count += 1
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            where = f"{path}:{count}"
            key = words[0]
            if key == "UNITS":
                layout.set_units([word for word in words if word != ";"], where)
            elif key == "TRACKS":
                layout.read_tracks([word for word in words if word != ";"], where)
            elif key == "END" and words[1:] == ["DESIGN"]:
                layout.sections.append("END DESIGN")
                break
            elif key in HEADER:
                continue
            elif key in readers or key in SKIPPED_SECTIONS:
                if layout.rules is None:
                    raise InputError(f"{where}: {key} comes before the UNITS line")
                if key in ("SPECIALNETS", "NETS", "PINS", "BLOCKAGES", "FILLS") and "COMPONENTS" not in layout.sections:
                    raise InputError(f"{where}: {key} comes before COMPONENTS")
                if key in ("SPECIALNETS", "NETS", "PINS", "BLOCKAGES", "FILLS") and not layout.marked:
                    layout.mark_interest()
                layout.sections.append(key)
                counted = _Counted(lines, count)
                for statement_where, statement in statements(counted, path, count + 1):
                    if key in readers:
                        if not statement or statement[0] != "-":
                            raise InputError(f"{statement_where}: statement in {key} is not understood")
                        try:
                            readers[key](statement, statement_where)
                        except (IndexError, ValueError):
                            raise InputError(f"{statement_where}: statement in {key} is not understood") from None
                count = counted.count
            else:
                raise InputError(f"{where}: {key} is not understood")
    if "END DESIGN" not in layout.sections:
        raise InputError(f"{path}: no END DESIGN, the file is cut short")
    for section in ("COMPONENTS", "NETS"):
        if section not in layout.sections:
            raise InputError(f"{path}: no {section} section")


class _Counted:
    """Lines of a file that keep count of how many were read."""

    def __init__(self, lines, count):
        self.lines = lines
        self.count = count

    def __iter__(self):
        for line in self.lines:
            self.count += 1
            yield line


# judgement

def judge(layout):
    """Free spares with the pins that an ECO would connect and, for each pin, whether it can be reached."""
    rules = layout.rules
    results = {}
    for name, macro in sorted(layout.spares.items()):

        # A gate is free while its output drives nothing. A scan flop's Q is in a chain, often
        # through a hold buffer, so a flop is free while one of its inputs is still tied.
        scan_flop = any(pin in layout.scan_pins for pin in macro.pins)
        in_use = False
        pins = []
        for pin in macro.pins.values():
            if pin.use not in ("SIGNAL", "CLOCK"):
                continue
            net = layout.pin_nets.get((name, pin.name))
            if pin.direction == "OUTPUT" and not scan_flop:
                if net is None or layout.net_pins[net] == [(name, pin.name)]:
                    pins.append((pin.name, net))
                else:
                    in_use = True
            elif pin.direction == "INPUT" and net in layout.tie_nets:
                pins.append((pin.name, net))
        if in_use or not pins:
            results[name] = None
            continue
        own = {unescape(net) for _, net in pins if net is not None}
        verdicts = []
        for pin_name, net in pins:
            blocked_by = Counter()
            reachable = False
            candidates = layout.points[name][pin_name] + own_landings(layout, name, pin_name, net)
            for point, pads, cuts in candidates:
                owners = set()
                for pad in pads:
                    for tile in layout.tiles(pad, layout.margin):
                        for kind, rect, owner, spacing, width in layout.blockers.get(tile, ()):
                            if kind != "metal2" or owner in own:
                                continue
                            need = rules.metal2_spacing(pad, rect, width)
                            if spacing is not None:
                                need = max(need, spacing)
                            if distance(pad, rect) < need:
                                owners.add(owner)
                for cut in cuts:
                    for tile in layout.tiles(cut, layout.margin):
                        for kind, rect, owner, spacing, width in layout.blockers.get(tile, ()):
                            if kind == "via1" and owner not in own \
                                    and distance(cut, rect) < max(rules.cut_spacing, spacing or 0):
                                owners.add(owner)
                if not owners:
                    reachable = True
                    break
                blocked_by.update(owners)
            verdicts.append((pin_name, reachable, len(candidates), blocked_by))
        results[name] = verdicts
    return results


def own_landings(layout, name, pin_name, net):
    """Via1 landings that the pin's own tie net made on it, which an ECO frees when it moves the pin.

    The router may have landed them off the track grid, where the check would not look.
    """
    if net is None:
        return []
    rules = layout.rules
    macro, place = layout.placed[name]
    rects = [layout.shape_in_die(macro, place, shape[1]) for shape in macro.pins[pin_name].shapes
             if shape[0] == rules.metal1]
    found = []
    for landing in layout.spare_nets.get(unescape(net), ()):
        if all(covered(rect, rects) for rect in landing[rules.metal1]):
            cuts = landing[rules.via1]
            found.append(((cuts[0][0], cuts[0][1]), landing.get(rules.metal2, []), cuts))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True, help="routed layout")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF files")
    parser.add_argument("--ties", nargs="+", required=True, help="tie cell masters, which are not counted")
    parser.add_argument("--scan-pins", nargs="+", default=["SCD"], help="scan input pins, which mark a scan flop")
    parser.add_argument("--min", type=float, default=95.0, help="least reachable share in percent")
    parser.add_argument("--unreachable", help="list of the spares that can't be reached")
    args = parser.parse_args()

    try:
        library = Library()
        for path in args.lef:
            read_lef(path, library)
        layout = Layout(library, args.ties, args.scan_pins)
        read_def(args.layout, layout)
        if not layout.spares:
            raise InputError(f"{args.layout}: no spare cells (names ending in spare_NN_KIND_N)")
        results = judge(layout)
    except InputError as error:
        print(f"spare_access: ERROR, {error}")
        return 2

    # counts by master
    table = defaultdict(Counter)
    unreachable = []
    for name, verdicts in results.items():
        master = layout.spares[name].name
        if verdicts is None:
            table[master]["in use"] += 1
            continue
        table[master]["free"] += 1
        blocked = [verdict for verdict in verdicts if not verdict[1]]
        if blocked:
            table[master]["unreachable"] += 1
            unreachable.append((unescape(name), master, blocked))
        else:
            table[master]["reachable"] += 1
    free = sum(counts["free"] for counts in table.values())
    reachable = sum(counts["reachable"] for counts in table.values())
    in_use = sum(counts["in use"] for counts in table.values())
    pins = sum(len(verdicts) for verdicts in results.values() if verdicts)
    blocked_pins = sum(len(item[2]) for item in unreachable)
    share = 100.0 * reachable / free if free else 0.0

    print(f"{'master':<18} {'free':>5} {'reachable':>9} {'unreachable':>11} {'in use':>6}")
    for master in sorted(table):
        counts = table[master]
        print(f"{master:<18} {counts['free']:>5} {counts['reachable']:>9} {counts['unreachable']:>11} "
              f"{counts['in use']:>6}")
    off_grid = sum(1 for name, pin in layout.off_grid if results.get(name))
    print(f"{layout.spare_ties} spare tie cells and {in_use} spares in use are not counted, "
          f"{blocked_pins} of {pins} pins to connect can't be reached, "
          f"{off_grid} spare pins have no landing on the track grid")
    for name, master, blocked in unreachable[:MAX_NAMED]:
        print(f"  {name} {master} " + " ".join(f"{pin} ({describe(count, owners)})"
                                                 for pin, _, count, owners in blocked))
    if len(unreachable) > MAX_NAMED:
        print(f"  and {len(unreachable) - MAX_NAMED} more")

    if args.unreachable:
        with open(args.unreachable, "w") as listing:
            listing.write("# spare master pin (access points, nets or obstructions that cover them)\n")
            for name, master, blocked in unreachable:
                for pin, _, count, owners in blocked:
                    listing.write(f"{name} {master} {pin} ({describe(count, owners)})\n")

    verdict = "PASS" if share >= args.min and free else "FAIL"
    print(f"spare_access: {verdict}, {reachable} of {free} free spares reachable ({share:.2f}%), "
          f"the limit is {args.min:g}%")
    return 0 if verdict == "PASS" else 1


def describe(count, owners):
    if count == 0:
        return "no Via1 landing on the pin"
    names = ", ".join(owner for owner, _ in owners.most_common(3))
    more = f" and {len(owners) - 3} more" if len(owners) > 3 else ""
    return f"{count} access points, covered by {names}{more}"


if __name__ == "__main__":
    sys.exit(main())
