#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

TOKEN = re.compile(r'"[^"]*"|\S+')
ENTRY_END = re.compile(r'"[^"]*"|;')
SECTION = re.compile(r"^(VIAS|NONDEFAULTRULES|COMPONENTS|SPECIALNETS|NETS) (\d+) ;[ \t]*\r?$", re.M)
INTEGER = re.compile(r"-?\d+")
SPACE = re.compile(r"\s*")
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
WIRE_STATUS = {"ROUTED", "FIXED", "COVER"}
NET_VALUE_OPTIONS = {"USE", "SOURCE", "WEIGHT", "ORIGINAL", "PATTERN", "ESTCAP"}
SPECIAL_VALUE_OPTIONS = NET_VALUE_OPTIONS | {"VOLTAGE"}
UNHANDLED_NET_OPTIONS = {"NOSHIELD", "SHIELDNET", "VPIN", "SUBNET", "XTALK", "FREQUENCY"}
WIRING_END = {"NEW", "+", ";"}
PINS_A_LINE = 8


class DefError(Exception):
    pass


def read_text(path):
    try:
        with open(path, encoding="latin-1", newline="") as handle:
            return handle.read()
    except OSError as error:
        raise DefError(f"cannot read {path}: {error.strerror}")


def write_text(path, text):
    with open(path, "w", encoding="latin-1", newline="") as handle:
        handle.write(text)


def line_of(text, offset):
    return text.count("\n", 0, offset) + 1


# TOKENS
# Token offsets are worked out only for an entry that is cut or has a fault, since finding them for every token of a
# large DEF doubles the run time.
class Tokens:
    def __init__(self, text, start, end, path):
        self.text = text
        self.start = start
        self.end = end
        self.path = path
        self.items = TOKEN.findall(text, start, end)
        self.items.append(None)
        self.index = 0
        self.offsets = None

    def offset(self, index):
        if self.offsets is None:
            self.offsets = [match.start() for match in TOKEN.finditer(self.text, self.start, self.end)]
            self.offsets.append(self.end)
        return self.offsets[index]

    def end_offset(self, index):
        return self.offset(index) + len(self.items[index])

    def peek(self, ahead=0):
        return self.items[self.index + ahead]

    def take(self):
        token = self.items[self.index]
        if token is None:
            self.fail("unexpected end of entry")
        self.index += 1
        return token

    def expect(self, wanted):
        token = self.take()
        if token != wanted:
            self.fail(f"'{wanted}' expected, found '{token}'", self.index - 1)
        return token

    def number(self):
        token = self.take()
        if not INTEGER.fullmatch(token):
            self.fail(f"integer expected, found '{token}'", self.index - 1)
        return int(token)

    def fail(self, message, index=None):
        index = min(self.index if index is None else index, len(self.items) - 1)
        raise DefError(f"{self.path}:{line_of(self.text, self.offset(index))}: {message}")


# TECHNOLOGY LEF
class Technology:
    def __init__(self, path):
        self.path = path
        self.layers = {}
        self.order = []
        self.vias = {}
        text = re.sub(r'("[^"]*")|#[^\n]*', lambda match: match.group(1) or "", read_text(path))
        tokens = TOKEN.findall(text) + [None, None]
        index = 0
        while tokens[index] is not None:
            keyword = tokens[index]
            if keyword == "END" and tokens[index + 1] == "LIBRARY":
                break
            if keyword in ("LAYER", "VIA"):
                name = tokens[index + 1]
                index += 2
                if keyword == "VIA" and tokens[index].upper() in ("DEFAULT", "GENERATED"):
                    index += 1
                statements, index = self.block_statements(tokens, index, name)
                if keyword == "LAYER":
                    self.add_layer(name, statements)
                else:
                    self.add_via(name, statements)
            elif keyword in ("VIARULE", "SITE", "MACRO", "NONDEFAULTRULE", "UNITS", "PROPERTYDEFINITIONS",
                             "SPACING", "ARRAY", "BEGINEXT"):
                closing = tokens[index + 1] if keyword in ("VIARULE", "SITE", "MACRO", "NONDEFAULTRULE") else keyword
                index += 1
                while tokens[index] is not None and not (tokens[index] == "END" and tokens[index + 1] == closing):
                    index += 1
                if tokens[index] is None:
                    raise DefError(f"{path}: {keyword} {closing} has no END")
                index += 2
            else:
                while tokens[index] not in (";", None):
                    index += 1
                index += 1
        self.routing_layers = {name for name, layer in self.layers.items() if layer["type"] == "ROUTING"}
        if not self.routing_layers:
            raise DefError(f"{path}: no routing layers found")

    def block_statements(self, tokens, index, name):
        statements = []
        while tokens[index] is not None:
            if tokens[index] == "END" and tokens[index + 1] == name:
                return statements, index + 2
            statement = []
            while tokens[index] not in (";", None):
                statement.append(tokens[index])
                index += 1
            statements.append(statement)
            index += 1
        raise DefError(f"{self.path}: {name} has no END")

    def add_layer(self, name, statements):
        layer = {"type": None, "width": None, "extension": None}
        for statement in statements:
            if statement[:1] == ["TYPE"]:
                layer["type"] = statement[1]
            elif len(statement) == 2 and statement[0] == "WIDTH":
                layer["width"] = float(statement[1])
            elif len(statement) == 2 and statement[0] == "WIREEXTENSION":
                layer["extension"] = float(statement[1])
        self.layers[name] = layer
        self.order.append(name)

    def add_via(self, name, statements):
        layers = []
        for statement in statements:
            if statement[:1] == ["LAYER"]:
                layers.append(statement[1])
            elif statement[:1] == ["LAYERS"]:
                layers.extend(statement[1:4])
        self.vias[name] = layers

    def routing(self, name):
        return name in self.routing_layers

    def wire_size(self, name, units):
        """Default width and end extension of a wire on a layer, in DEF units."""
        width = self.layers[name]["width"]
        if width is None:
            raise DefError(f"{self.path}: layer {name} has no WIDTH")
        width = round(width * units)
        extension = self.layers[name]["extension"]
        return width, width // 2 if extension is None else round(extension * units)


class Entry:
    def __init__(self, name):
        self.name = name


# DEF
class Design:
    def __init__(self, path, technology):
        if not path.endswith(".def"):
            raise DefError(f"{path}: a DEF file is expected")
        self.path = path
        self.text = read_text(path)
        self.technology = technology
        self.sections = {}
        for match in SECTION.finditer(self.text):
            name = match.group(1)
            closing = re.compile(rf"^END {name}[ \t]*\r?$", re.M).search(self.text, match.end())
            if closing is None:
                raise DefError(f"{path}: {name} has no END {name}")
            if name in self.sections:
                raise DefError(f"{path}: two {name} sections")
            self.sections[name] = (match.start(), match.end(), closing.start(), closing.end(), int(match.group(2)))
        for name in ("COMPONENTS", "NETS"):
            if name not in self.sections:
                raise DefError(f"{path}: no {name} section")
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", self.text, re.M)
        if units is None:
            raise DefError(f"{path}: no UNITS DISTANCE MICRONS line")
        self.units = int(units.group(1))
        self.vias = self.read_entries("VIAS", self.via_entry)
        self.rules = self.read_entries("NONDEFAULTRULES", self.rule_entry)
        self.nets = self.read_entries("NETS", self.net_entry)
        self.special = self.read_entries("SPECIALNETS", self.special_entry)

    def count(self, name):
        return self.sections[name][4] if name in self.sections else 0

    def read_entries(self, name, reader):
        entries = {}
        if name not in self.sections:
            return entries
        _, body_start, body_end, _, count = self.sections[name]
        start = body_start
        for match in ENTRY_END.finditer(self.text, body_start, body_end):
            if match.group() != ";":
                continue
            tokens = Tokens(self.text, start, match.end(), self.path)
            start = match.end()
            tokens.expect("-")
            entry = reader(tokens)
            if tokens.peek() is not None:
                tokens.fail(f"'{tokens.peek()}' after the end of {entry.name}")
            entry.start = SPACE.match(self.text, tokens.start).end()
            entry.end = match.end()
            if entry.name in entries:
                tokens.fail(f"{name} lists {entry.name} twice", 0)
            entries[entry.name] = entry
        if self.text[start:body_end].strip():
            raise DefError(f"{self.path}:{line_of(self.text, start)}: {name} ends in an entry without ';'")
        if len(entries) != count:
            raise DefError(f"{self.path}: {name} says {count} entries and holds {len(entries)}")
        return entries

    # VIAS
    def via_entry(self, tokens):
        entry = Entry(tokens.take())
        entry.layers = []
        words = []
        while tokens.peek() != ";":
            token = tokens.take()
            words.append(token)
            if token == "LAYERS":
                layers = [tokens.take() for _ in range(3)]
                entry.layers.extend(layers)
                words.extend(layers)
            elif token in ("RECT", "POLYGON") and words[-2:-1] == ["+"]:
                entry.layers.append(tokens.peek())
        tokens.expect(";")
        entry.words = words
        return entry

    # NONDEFAULTRULES
    def rule_entry(self, tokens):
        entry = Entry(tokens.take())
        entry.layers = {}
        while tokens.peek() != ";":
            tokens.expect("+")
            keyword = tokens.take()
            values = {}
            if keyword == "LAYER":
                layer = tokens.take()
            while tokens.peek() not in ("+", ";"):
                key = tokens.take()
                values[key] = tokens.take() if tokens.peek() not in ("+", ";") else None
            if keyword == "LAYER":
                if "WIDTH" not in values:
                    tokens.fail(f"rule {entry.name} gives {layer} no WIDTH")
                extension = values.get("WIREEXT")
                entry.layers[layer] = (int(values["WIDTH"]), None if extension is None else int(extension))
        tokens.expect(";")
        return entry

    # NETS
    def net_entry(self, tokens):
        entry = read_pins(tokens)
        entry.options = []
        entry.wiring = []
        entry.wiring_tokens = []
        entry.rule = None
        while tokens.peek() != ";":
            plus_index = tokens.index
            tokens.expect("+")
            keyword = tokens.take()
            if keyword in WIRE_STATUS:
                entry.wiring.append((keyword, read_regular_wiring(tokens, self)))
                entry.wiring_tokens.append((plus_index, tokens.index))
            elif keyword == "NONDEFAULTRULE":
                entry.rule = tokens.take()
                entry.options.append((keyword, (entry.rule,)))
            elif keyword in NET_VALUE_OPTIONS:
                entry.options.append((keyword, (tokens.take(),)))
            elif keyword == "FIXEDBUMP":
                entry.options.append((keyword, ()))
            elif keyword == "PROPERTY":
                entry.options.append((keyword, read_values(tokens)))
            elif keyword in UNHANDLED_NET_OPTIONS:
                tokens.fail(f"net {entry.name}: + {keyword} is not handled", plus_index + 1)
            else:
                tokens.fail(f"net {entry.name}: unknown option + {keyword}", plus_index + 1)
        tokens.expect(";")
        return entry

    # SPECIALNETS
    def special_entry(self, tokens):
        entry = read_pins(tokens)
        entry.options = []
        entry.shapes = []
        while tokens.peek() != ";":
            plus_index = tokens.index
            tokens.expect("+")
            keyword = tokens.take()
            if keyword in WIRE_STATUS or keyword == "SHIELD":
                if keyword == "SHIELD":
                    tokens.take()
                read_special_wiring(tokens, self, entry.shapes)
            elif keyword in ("RECT", "POLYGON", "VIA"):
                tokens.index -= 2
                read_special_wiring(tokens, self, entry.shapes)
            elif keyword in SPECIAL_VALUE_OPTIONS:
                entry.options.append((keyword, (tokens.take(),)))
            elif keyword == "FIXEDBUMP":
                entry.options.append((keyword, ()))
            elif keyword == "PROPERTY":
                entry.options.append((keyword, read_values(tokens)))
            else:
                tokens.fail(f"special net {entry.name}: unknown option + {keyword}", plus_index + 1)
        tokens.expect(";")
        return entry

    def via_layers(self, name):
        """Routing layers that a via joins, lower first, or None for a via that neither file defines."""
        if name in self.vias:
            layers = self.vias[name].layers
        elif name in self.technology.vias:
            layers = self.technology.vias[name]
        else:
            return None
        layers = {layer for layer in layers if self.technology.routing(layer)}
        return sorted(layers, key=self.technology.order.index)

    def rule(self, name, net):
        rule = self.rules.get(name)
        if rule is None:
            raise DefError(f"{self.path}: net {net} names rule {name}, which the DEF does not define")
        return rule


def read_values(tokens):
    values = []
    while tokens.peek() not in ("+", ";"):
        values.append(tokens.take())
    return tuple(values)


def read_pins(tokens):
    entry = Entry(tokens.take())
    if entry.name == "MUSTJOIN":
        tokens.fail("MUSTJOIN nets are not handled", tokens.index - 1)
    entry.pins = []
    while tokens.peek() == "(":
        tokens.take()
        component = tokens.take()
        pin = tokens.take()
        synthesized = False
        if tokens.peek() == "+":
            tokens.take()
            tokens.expect("SYNTHESIZED")
            synthesized = True
        tokens.expect(")")
        entry.pins.append((component, pin, synthesized))
    if tokens.peek() not in ("+", ";"):
        tokens.fail(f"net {entry.name}: '{tokens.peek()}' where a pin, '+' or ';' belongs")
    return entry


# WIRING
def read_point(tokens, previous):
    """A point ( x y [extension] ), '*' taking the previous point's coordinate; the extension is None if not given."""
    items = tokens.items
    index = tokens.index
    if items[index + 3] == ")":
        values = items[index + 1:index + 3]
        extension = None
        tokens.index = index + 4
    elif items[index + 4] == ")":
        values = items[index + 1:index + 3]
        extension = items[index + 3]
        tokens.index = index + 5
    else:
        tokens.fail("a point holds two coordinates and an optional extension", index)
    try:
        x = previous[0] if values[0] == "*" else int(values[0])
        y = previous[1] if values[1] == "*" else int(values[1])
        if extension is not None:
            extension = int(extension)
            if extension < 0:
                raise ValueError
    except (TypeError, ValueError):
        tokens.fail(f"bad point ( {' '.join(items[index + 1:tokens.index - 1])} )", index)
    return x, y, extension


def read_regular_wiring(tokens, design):
    """Statements of one regular wiring option; each is (layer, taper, elements) with elements in order:
    ('point', (x, y, extension), mask), ('rect', (dx1, dy1, dx2, dy2), mask), ('via', (name, orient), mask)."""
    technology = design.technology
    statements = []
    items = tokens.items
    while True:
        layer = tokens.take()
        if not technology.routing(layer):
            tokens.fail(f"'{layer}' is not a routing layer", tokens.index - 1)
        taper = None
        if items[tokens.index] == "TAPER":
            tokens.index += 1
            taper = "TAPER"
        elif items[tokens.index] == "TAPERRULE":
            tokens.index += 1
            taper = ("TAPERRULE", tokens.take())
        if items[tokens.index] == "STYLE":
            tokens.fail("wire STYLE is not handled")
        elements = []
        previous = None
        mask = 0
        while True:
            token = items[tokens.index]
            if token == "(":
                if previous is None and mask:
                    tokens.fail("MASK before the first point of a wire")
                previous = read_point(tokens, previous)
                elements.append(("point", previous, mask))
                mask = 0
            elif token in WIRING_END or token is None:
                break
            elif token == "MASK":
                tokens.index += 1
                mask = tokens.take()
            elif token == "RECT":
                tokens.index += 1
                tokens.expect("(")
                delta = tuple(tokens.number() for _ in range(4))
                tokens.expect(")")
                if previous is None:
                    tokens.fail("RECT with no point before it")
                elements.append(("rect", delta, mask))
                mask = 0
            elif token == "VIRTUAL":
                tokens.fail("VIRTUAL points are not handled")
            else:
                check_via(tokens, design, token)
                tokens.index += 1
                orient = "N"
                if items[tokens.index] in ORIENTS:
                    orient = tokens.take()
                if previous is None:
                    tokens.fail(f"via {token} with no point before it", tokens.index - 1)
                elements.append(("via", (token, orient), mask))
                mask = 0
        if not elements or elements[0][0] != "point":
            tokens.fail("a wire statement must start with a point")
        statements.append((layer, taper, elements))
        if token != "NEW":
            return statements
        tokens.index += 1


def wire_size(design, net, layer, taper):
    """Width and default end extension of a regular wire on a layer."""
    technology = design.technology
    rule = None
    if isinstance(taper, tuple):
        rule = design.rule(taper[1], net.name)
    elif taper is None and net.rule is not None:
        rule = design.rule(net.rule, net.name)
    if rule is None:
        return technology.wire_size(layer, design.units)
    if layer not in rule.layers:
        raise DefError(f"{design.path}: rule {rule.name} gives layer {layer} no width (net {net.name})")
    width, extension = rule.layers[layer]
    return width, width // 2 if extension is None else extension


def regular_shapes(design, net):
    """The shapes that each wiring option of a regular net draws, by option:
    ('wire', layer, width, (x1, y1, extension1), (x2, y2, extension2), mask),
    ('rect', layer, (x1, y1, x2, y2), mask) and ('via', lower layer, name, orient, (x, y), mask)."""
    result = []
    for status, statements in net.wiring:
        shapes = []
        for layer, taper, elements in statements:
            width, extension = wire_size(design, net, layer, taper)
            previous = None
            for kind, value, mask in elements:
                if kind == "point":
                    x, y, point_extension = value
                    point = (x, y, extension if point_extension is None else point_extension)
                    if previous is not None:
                        shapes.append(("wire", layer, width, previous, point, mask))
                    previous = point
                elif kind == "rect":
                    x, y, _ = previous
                    shapes.append(("rect", layer, (x + value[0], y + value[1], x + value[2], y + value[3]), mask))
                else:
                    name, orient = value
                    layers = design.via_layers(name)
                    if layers is None or len(layers) != 2:
                        raise DefError(f"{design.path}: net {net.name} uses via {name}, which joins no two known "
                                       "routing layers")
                    if layer not in layers:
                        raise DefError(f"{design.path}: net {net.name} has via {name} on {layer}")
                    shapes.append(("via", layers[0], name, orient, previous[:2], mask))
                    layer = layers[1] if layer == layers[0] else layers[0]
                    width, extension = wire_size(design, net, layer, taper)
                    previous = (previous[0], previous[1], extension)
        result.append((status, shapes))
    return result


def read_special_wiring(tokens, design, shapes):
    """Shapes of one special wiring option and its NEW parts, read from just after its status keyword.
    Special wires end at their points unless a point gives an extension."""
    technology = design.technology
    items = tokens.items
    while True:
        shape_mask = 0
        while items[tokens.index] == "+" and items[tokens.index + 1] in ("SHAPE", "MASK"):
            tokens.index += 1
            if tokens.take() == "MASK":
                shape_mask = tokens.take()
            else:
                tokens.take()
        if items[tokens.index] == "+" and items[tokens.index + 1] in ("RECT", "POLYGON", "VIA"):
            tokens.index += 1
            read_special_figure(tokens, design, shapes, shape_mask)
            return
        layer = tokens.take()
        if not technology.routing(layer):
            tokens.fail(f"'{layer}' is not a routing layer", tokens.index - 1)
        width = tokens.number()
        while items[tokens.index] == "+" and items[tokens.index + 1] in ("SHAPE", "STYLE", "MASK"):
            tokens.index += 1
            keyword = tokens.take()
            if keyword == "STYLE":
                tokens.fail("wire STYLE is not handled", tokens.index - 1)
            value = tokens.take()
            if keyword == "MASK":
                shape_mask = value
        previous = None
        mask = shape_mask
        while True:
            token = items[tokens.index]
            if token == "(":
                if previous is None and mask != shape_mask:
                    tokens.fail("MASK before the first point of a wire")
                x, y, extension = read_point(tokens, previous)
                point = (x, y, 0 if extension is None else extension)
                if previous is not None:
                    shapes.append(("wire", layer, width, previous, point, mask))
                previous = point
                mask = shape_mask
            elif token in WIRING_END or token is None:
                break
            elif token == "MASK":
                tokens.index += 1
                mask = tokens.take()
            else:
                check_via(tokens, design, token)
                tokens.index += 1
                orient = tokens.take() if items[tokens.index] in ORIENTS else "N"
                if previous is None:
                    tokens.fail(f"via {token} with no point before it", tokens.index - 1)
                places = [previous[:2]]
                if items[tokens.index] == "DO":
                    tokens.index += 1
                    columns = tokens.number()
                    tokens.expect("BY")
                    rows = tokens.number()
                    tokens.expect("STEP")
                    step_x, step_y = tokens.number(), tokens.number()
                    places = [(previous[0] + column * step_x, previous[1] + row * step_y)
                              for column in range(columns) for row in range(rows)]
                for place in places:
                    shapes.append(("via", None, token, orient, place, mask))
                mask = shape_mask
        if token != "NEW":
            return
        tokens.index += 1


def read_special_figure(tokens, design, shapes, mask):
    keyword = tokens.take()
    if keyword == "VIA":
        check_via(tokens, design, tokens.peek())
        name = tokens.take()
        orient = tokens.take() if tokens.peek() in ORIENTS else "N"
        while tokens.peek() == "(":
            x, y, _ = read_point(tokens, None)
            shapes.append(("via", None, name, orient, (x, y), mask))
        return
    layer = tokens.take()
    if layer not in design.technology.layers:
        tokens.fail(f"'{layer}' is not a layer of the LEF", tokens.index - 1)
    if tokens.peek() == "+" and tokens.peek(1) == "MASK":
        tokens.index += 2
        mask = tokens.take()
    points = []
    while tokens.peek() == "(":
        x, y, _ = read_point(tokens, points[-1] if points else None)
        points.append((x, y))
    xs = sorted({x for x, _ in points})
    ys = sorted({y for _, y in points})
    if keyword == "RECT":
        if len(points) != 2:
            tokens.fail("+ RECT needs two points")
        shapes.append(("rect", layer, (xs[0], ys[0], xs[-1], ys[-1]), mask))
    elif len(points) == 4 and len(xs) == 2 and len(ys) == 2:
        shapes.append(("rect", layer, (xs[0], ys[0], xs[1], ys[1]), mask))
    else:
        shapes.append(("polygon", layer, tuple(points), mask))


def check_via(tokens, design, name):
    if name not in design.vias and name not in design.technology.vias:
        tokens.fail(f"'{name}' is neither a via of the DEF or LEF nor a wiring keyword")


def wire_box(layer, width, start, end, where):
    (x1, y1, extension1), (x2, y2, extension2) = start, end
    if width % 2:
        raise DefError(f"{where}: {layer} wire of odd width {width}")
    half = width // 2
    if y1 == y2 and x1 != x2:
        if x1 > x2:
            x1, extension1, x2, extension2 = x2, extension2, x1, extension1
        return (x1 - extension1, y1 - half, x2 + extension2, y1 + half)
    if x1 == x2 and y1 != y2:
        if y1 > y2:
            y1, extension1, y2, extension2 = y2, extension2, y1, extension1
        return (x1 - half, y1 - extension1, x1 + half, y2 + extension2)
    if x1 == x2:
        raise DefError(f"{where}: zero-length {layer} wire at ( {x1} {y1} )")
    raise DefError(f"{where}: diagonal {layer} wire from ( {x1} {y1} ) to ( {x2} {y2} )")


def normal_shapes(shapes, where):
    """Shapes as a multiset of rectangles by layer and of vias by place, however the wiring was written."""
    counted = collections.Counter()
    for shape in shapes:
        kind = shape[0]
        if kind == "wire":
            _, layer, width, start, end, mask = shape
            counted[("box", layer, wire_box(layer, width, start, end, where), str(mask))] += 1
        elif kind == "rect":
            _, layer, (x1, y1, x2, y2), mask = shape
            counted[("box", layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)), str(mask))] += 1
        elif kind == "polygon":
            _, layer, points, mask = shape
            counted[("polygon", layer, points, str(mask))] += 1
        else:
            _, _, name, orient, point, mask = shape
            counted[("via", name, orient, point, str(mask))] += 1
    return counted


# HOLD
def read_changed(path):
    names = []
    seen = set()
    for number, line in enumerate(read_text(path).splitlines(), 1):
        name = line.strip()
        if not name:
            continue
        if len(name.split()) > 1:
            raise DefError(f"{path}:{number}: one net name a line")
        if name in seen:
            raise DefError(f"{path}:{number}: {name} is listed twice")
        seen.add(name)
        names.append(name)
    if not names:
        raise DefError(f"{path}: no nets listed")
    return names


def check_listed(design, changed, path):
    missing = [name for name in changed if name not in design.nets]
    if missing:
        raise DefError(f"{path} lists nets that are not in NETS of {design.path}: {' '.join(missing[:10])}")


def special_entry_text(design, net):
    pins = [f"( {component} {pin}{' + SYNTHESIZED' if synthesized else ''} )"
            for component, pin, synthesized in net.pins]
    lines = []
    for start in range(0, max(len(pins), 1), PINS_A_LINE):
        lines.append("      " + " ".join(pins[start:start + PINS_A_LINE]))
    lines[0] = f"    - {net.name}" + (" " + lines[0].lstrip() if pins else "")
    where = f"{design.path}: net {net.name}"
    for status, shapes in regular_shapes(design, net):
        lead = f"      + {status} "
        for shape in shapes:
            kind = shape[0]
            if kind == "wire":
                _, layer, width, start, end, mask = shape
                wire_box(layer, width, start, end, where)
                mask_text = f"MASK {mask} " if mask else ""
                lines.append(f"{lead}{layer} {width} ( {start[0]} {start[1]} {start[2]} ) "
                             f"{mask_text}( {end[0]} {end[1]} {end[2]} )")
            elif kind == "via":
                _, layer, name, orient, (x, y), mask = shape
                # The DEF reader refuses a rotated via in special wiring.
                if orient != "N":
                    raise DefError(f"{where}: via {name} at ( {x} {y} ) is rotated ({orient}), and special wiring "
                                   "holds no rotated via")
                mask_text = f"MASK {mask} " if mask else ""
                lines.append(f"{lead}{layer} 0 ( {x} {y} ) {mask_text}{name}")
            else:
                continue
            lead = "      NEW "
        for shape in shapes:
            if shape[0] == "rect":
                _, layer, box, mask = shape
                mask_text = f" + MASK {mask}" if mask else ""
                lines.append(f"      + {status} + RECT {layer}{mask_text} ( {box[0]} {box[1]} ) ( {box[2]} {box[3]} )")
    for keyword, values in net.options:
        if keyword != "NONDEFAULTRULE":
            lines.append(" ".join(("      +", keyword) + values))
    return "\n".join(lines) + " ;\n"


def unrouted_entry_text(design, net):
    """A net's entry with its wiring options cut out and every other byte kept."""
    text = design.text
    tokens = Tokens(text, net.start, net.end, design.path)
    pieces = []
    position = net.start
    for first, last in net.wiring_tokens:
        pieces.append(text[position:tokens.end_offset(first - 1)])
        pieces.append(" ")
        position = tokens.offset(last)
    pieces.append(text[position:net.end])
    return "".join(pieces)


def hold(arguments):
    technology = Technology(arguments.tech_lef)
    design = Design(arguments.patched, technology)
    changed = read_changed(arguments.changed)
    check_listed(design, changed, arguments.changed)
    listed = set(changed)
    forgotten = [net.name for net in design.nets.values()
                 if net.name not in listed and not net.wiring and len(net.pins) > 1]
    if forgotten:
        raise DefError(f"{len(forgotten)} nets of several pins have no wiring and are not listed as changed: "
                       f"{' '.join(forgotten[:10])}")
    text = design.text
    held = [net for net in design.nets.values() if net.name not in listed and net.wiring]
    kept = []
    for net in design.nets.values():
        if net.name in listed and net.wiring:
            kept.append("    " + unrouted_entry_text(design, net) + "\n")
        elif net.name in listed or not net.wiring:
            kept.append("    " + text[net.start:net.end] + "\n")
    nets_start, _, _, nets_close, nets_count = design.sections["NETS"]
    nets = [f"NETS {nets_count - len(held)} ;\n"] + kept + ["END NETS"]

    special = [f"SPECIALNETS {design.count('SPECIALNETS') + len(held)} ;\n"]
    if "SPECIALNETS" in design.sections:
        special_start, special_body, special_end, special_close, _ = design.sections["SPECIALNETS"]
        if special_start > nets_start:
            raise DefError(f"{design.path}: SPECIALNETS after NETS is not handled")
        special.append(text[special_body:special_end].lstrip("\r\n"))
    special.extend(special_entry_text(design, net) for net in held)
    special.append("END SPECIALNETS\n")

    if "SPECIALNETS" in design.sections:
        pieces = [text[:special_start], "".join(special), text[special_close:nets_start].lstrip("\r\n")]
    else:
        pieces = [text[:nets_start], "".join(special)]
    pieces += ["".join(nets), text[nets_close:]]
    write_text(arguments.scratch, "".join(pieces))
    print(f"eco_held_def: {len(held)} nets held as special wiring, {len(changed)} changed nets left to route, "
          f"wrote {arguments.scratch}")
    return 0


# SPLICE
def splice(arguments):
    technology = Technology(arguments.tech_lef)
    patched = Design(arguments.patched, technology)
    routed = Design(arguments.routed, technology)
    changed = read_changed(arguments.changed)
    check_listed(patched, changed, arguments.changed)
    listed = set(changed)
    faults = []
    if patched.count("COMPONENTS") != routed.count("COMPONENTS"):
        faults.append(f"{patched.count('COMPONENTS')} components in {patched.path}, "
                      f"{routed.count('COMPONENTS')} in {routed.path}")

    # CHANGED NETS
    replacements = []
    for name in changed:
        original = patched.nets[name]
        net = routed.nets.get(name)
        if net is None:
            faults.append(f"{name} is missing from NETS of {routed.path}")
            continue
        if not net.wiring and len(original.pins) > 1:
            faults.append(f"{name} is not routed in {routed.path}")
            continue
        if collections.Counter(net.pins) != collections.Counter(original.pins):
            faults.append(f"{name} has other pins in {routed.path}")
        if sorted(net.options) != sorted(original.options):
            faults.append(f"{name} has other options in {routed.path}")
        faults.extend(via_faults(patched, routed, net))
        replacements.append((original.start, original.end, routed.text[net.start:net.end]))

    # HELD NETS
    held = {name for name, net in patched.nets.items() if name not in listed and net.wiring}
    for name in sorted(held):
        net = patched.nets[name]
        special = routed.special.get(name)
        if special is None:
            faults.append(f"held net {name} is missing from SPECIALNETS of {routed.path}")
            continue
        expected = normal_shapes([shape for _, shapes in regular_shapes(patched, net) for shape in shapes],
                                 f"{patched.path}: net {name}")
        found = normal_shapes(special.shapes, f"{routed.path}: special net {name}")
        if expected != found:
            faults.append(f"held net {name} differs in {routed.path}: {shape_difference(expected, found)}")
        if not same_pins(net.pins, special.pins):
            faults.append(f"held net {name} has other pins in {routed.path}")
    for name, special in patched.special.items():
        other = routed.special.get(name)
        if other is None:
            faults.append(f"special net {name} is missing from {routed.path}")
            continue
        expected = normal_shapes(special.shapes, f"{patched.path}: special net {name}")
        found = normal_shapes(other.shapes, f"{routed.path}: special net {name}")
        if expected != found:
            faults.append(f"special net {name} differs in {routed.path}: {shape_difference(expected, found)}")
    extra = sorted(name for name in routed.special if name not in held and name not in patched.special)
    if extra:
        faults.append(f"{routed.path} has special nets that were not held: {' '.join(extra[:10])}")

    # OTHER NETS
    regular = set(patched.nets) - held
    extra = sorted(set(routed.nets) - regular)
    if extra:
        faults.append(f"{routed.path} has nets that are not in {patched.path}: {' '.join(extra[:10])}")
    wired = sorted(name for name in regular - listed if name in routed.nets and routed.nets[name].wiring)
    if wired:
        faults.append(f"{routed.path} routed nets that are not listed: {' '.join(wired[:10])}")

    if faults:
        for fault in faults[:40]:
            print(f"eco_held_def: {fault}", file=sys.stderr)
        if len(faults) > 40:
            print(f"eco_held_def: {len(faults) - 40} more faults", file=sys.stderr)
        print(f"eco_held_def: FAIL, {arguments.out} not written", file=sys.stderr)
        return 1

    pieces = []
    position = 0
    for start, end, replacement in sorted(replacements):
        pieces.append(patched.text[position:start])
        pieces.append(replacement)
        position = end
    pieces.append(patched.text[position:])
    write_text(arguments.out, "".join(pieces))
    print(f"eco_held_def: {len(replacements)} changed nets spliced, {len(held)} held nets unchanged, "
          f"wrote {arguments.out}")
    return 0


def same_pins(pins, special_pins):
    """Whether a special net's pins are a regular net's. A special net's writer may give a pin that only one
    component has as ( * PIN ), which then stands for every pin of that name in the regular net."""
    remaining = collections.Counter(pins)
    for component, pin, synthesized in special_pins:
        if component == "*":
            matches = [key for key in remaining if key[1] == pin and key[2] == synthesized]
            if not matches:
                return False
            for key in matches:
                del remaining[key]
        elif remaining[(component, pin, synthesized)] > 0:
            remaining[(component, pin, synthesized)] -= 1
        else:
            return False
    return not +remaining


def via_faults(patched, routed, net):
    """Vias of a routed net that the patched DEF cannot resolve to the same definition."""
    faults = set()
    for _, statements in net.wiring:
        for _, _, elements in statements:
            for kind, value, _ in elements:
                if kind != "via":
                    continue
                name = value[0]
                if name in routed.vias:
                    if name not in patched.vias or patched.vias[name].words != routed.vias[name].words:
                        faults.add(f"{net.name} uses via {name}, which {patched.path} does not define alike")
                elif name not in patched.vias and name not in patched.technology.vias:
                    faults.add(f"{net.name} uses via {name}, which no file defines")
    return sorted(faults)


def shape_difference(expected, found):
    lost = expected - found
    added = found - expected
    parts = []
    if lost:
        parts.append(f"{sum(lost.values())} shapes lost, first {sorted(lost)[0]}")
    if added:
        parts.append(f"{sum(added.values())} shapes added, first {sorted(added)[0]}")
    return ", ".join(parts)


def main():
    parser = argparse.ArgumentParser(prog="eco_held_def.py")
    default_lef = None
    if "FLOW_HOME" in os.environ:
        default_lef = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef/asap7_tech_1x_201209.lef")
    parser.add_argument("--tech-lef", default=default_lef, help="technology LEF, for wire widths and vias")
    commands = parser.add_subparsers(dest="command", required=True)
    hold_parser = commands.add_parser("hold", help="hold every unchanged net as special wiring")
    hold_parser.add_argument("patched")
    hold_parser.add_argument("changed")
    hold_parser.add_argument("scratch")
    splice_parser = commands.add_parser("splice", help="take the changed nets' routes into the patched DEF")
    splice_parser.add_argument("patched")
    splice_parser.add_argument("routed")
    splice_parser.add_argument("changed")
    splice_parser.add_argument("out")
    arguments = parser.parse_args()
    if arguments.tech_lef is None:
        parser.error("--tech-lef is needed where FLOW_HOME is not set")
    try:
        if arguments.command == "hold":
            return hold(arguments)
        return splice(arguments)
    except DefError as error:
        print(f"eco_held_def: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
