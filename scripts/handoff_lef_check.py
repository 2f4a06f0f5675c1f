#!/usr/bin/env python3
# Abstract check against the final layout

import argparse
import bisect
import math
import re
import sys
import time
import traceback

LEF_TOKEN = re.compile(r'"[^"]*"|#[^\n]*|\S+')
DEF_TOKEN = re.compile(r'"[^"]*"|\S+')
ESCAPE = re.compile(r"\\(.)")

# Turn a point about the placement point by a DEF orientation
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FW": lambda x, y: (y, x),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (-y, -x),
}

DEF_SECTIONS = {
    "VIAS", "NONDEFAULTRULES", "REGIONS", "COMPONENTMASKSHIFT", "COMPONENTS", "PINS", "PINPROPERTIES",
    "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "NETS", "SCANCHAINS", "GROUPS", "STYLES", "PROPERTYDEFINITIONS",
}
WIRE_STATUS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
NET_OPTIONS = {
    "USE", "SOURCE", "WEIGHT", "NONDEFAULTRULE", "ORIGINAL", "PATTERN", "ESTCAP", "PROPERTY", "SHIELDNET",
    "XTALK", "FREQUENCY", "VOLTAGE", "FIXEDBUMP", "STYLE",
}
COMPONENT_OPTIONS = {
    "SOURCE", "PLACED", "FIXED", "COVER", "UNPLACED", "WEIGHT", "REGION", "EEQMASTER", "GENERATE", "MASKSHIFT",
    "HALO", "ROUTEHALO", "PROPERTY",
}
VIA_RULE_OPTIONS = {"VIARULE", "CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE", "ROWCOL", "ORIGIN", "OFFSET", "PATTERN"}
START = time.monotonic()


class ParseError(Exception):
    pass


# Point at a place in a LEF file, counting its line only when printed
class Location:
    def __init__(self, tokens, index):
        self.tokens = tokens
        self.index = index

    def __str__(self):
        tokens = self.tokens
        if tokens.lines is None:
            tokens.lines = [position for position, character in enumerate(tokens.text) if character == "\n"]
        position = tokens.items[min(self.index, len(tokens.items) - 1)][1] if tokens.items else 0
        return f"{tokens.path}:{bisect.bisect_left(tokens.lines, position) + 1}"


def say(text):
    print(f"lef check: {text}", flush=True)


def elapsed():
    return f"{time.monotonic() - START:.1f} s"


# Drop escapes and write bus bits with []
def plain_name(name, bus_left="[", bus_right="]"):
    name = ESCAPE.sub(r"\1", name)
    if bus_left != "[" and name.endswith(bus_right) and bus_left in name:
        stem, _, index = name[:-1].rpartition(bus_left)
        if index.isdigit():
            name = f"{stem}[{index}]"
    return name


def plural(count, noun):
    if count == 1:
        return f"{count:,} {noun}"
    return f"{count:,} {noun}es" if noun.endswith(("ch", "sh", "s", "x")) else f"{count:,} {noun}s"


def number(token, where):
    try:
        return float(token)
    except ValueError:
        raise ParseError(f"{where}: expected a number, found {token!r}") from None


def integer(token, where):
    try:
        return int(token)
    except ValueError:
        raise ParseError(f"{where}: expected an integer, found {token!r}") from None


# Split a LEF file into tokens with their positions
class LefTokens:
    def __init__(self, path):
        try:
            with open(path) as source:
                self.text = source.read()
        except OSError as error:
            raise ParseError(f"cannot read {path}: {error.strerror}") from None
        self.path = path
        self.items = [(match.group(), match.start()) for match in LEF_TOKEN.finditer(self.text)
                      if not match.group().startswith("#")]
        self.index = 0
        self.lines = None

    def where(self):
        return Location(self, self.index)

    def done(self):
        return self.index >= len(self.items)

    def peek(self):
        if self.done():
            raise ParseError(f"{self.path}: unexpected end of file")
        return self.items[self.index][0]

    def next(self):
        token = self.peek()
        self.index += 1
        return token

    def expect(self, value):
        where = self.where()
        token = self.next()
        if token != value:
            raise ParseError(f"{where}: expected {value!r}, found {token!r}")

    def statement(self):
        tokens = []
        while True:
            token = self.next()
            if token == ";":
                return tokens
            tokens.append(token)

    def skip_to_end(self, name):
        while not self.done():
            if self.next() == "END" and not self.done() and self.peek() == name:
                self.index += 1
                return
        raise ParseError(f"{self.path}: no END {name}")


# Read the technology: layer types, width, spacing and vias
def read_technology(path):
    tokens = LefTokens(path)
    layers, vias, via_shapes = {}, {}, {}
    while not tokens.done():
        keyword = tokens.next()
        if keyword == "END" and tokens.peek() == "LIBRARY":
            break
        if keyword == "LAYER":
            name = tokens.next()
            layer = {"type": None, "spacing": None, "width": None, "order": len(layers)}
            while not (tokens.peek() == "END" and tokens.items[tokens.index + 1][0] == name):
                statement = tokens.statement()
                if statement[:1] == ["TYPE"] and len(statement) == 2:
                    layer["type"] = statement[1]
                elif statement[:1] == ["SPACING"] and len(statement) == 2 and layer["spacing"] is None:
                    layer["spacing"] = number(statement[1], tokens.where())
                elif statement[:1] == ["WIDTH"] and len(statement) == 2 and layer["width"] is None:
                    layer["width"] = number(statement[1], tokens.where())
            tokens.index += 2
            layers[name] = layer
        elif keyword == "VIA":
            name = tokens.next()
            vias[name], shapes = read_via(tokens, name)
            via_shapes[name] = (shapes, True)
        elif keyword in ("VIARULE", "SITE", "NONDEFAULTRULE", "MACRO"):
            tokens.skip_to_end(tokens.next())
        elif keyword in ("UNITS", "PROPERTYDEFINITIONS", "SPACING", "ARRAY"):
            tokens.skip_to_end(keyword)
        else:
            while tokens.next() != ";":
                pass
    for name, layer in layers.items():
        if layer["type"] is None:
            raise ParseError(f"{path}: layer {name} has no TYPE")
    routing = [name for name, layer in layers.items() if layer["type"] == "ROUTING"]
    if not routing:
        raise ParseError(f"{path}: no routing layers")
    return layers, vias, via_shapes


# Read a via's layers and rectangles in microns
def read_via(tokens, name):
    if tokens.peek().upper() in ("DEFAULT", "GENERATED"):
        tokens.index += 1
    layers, shapes, rule = [], [], {}
    layer = None
    while not (tokens.peek() == "END" and tokens.index + 1 < len(tokens.items)
               and tokens.items[tokens.index + 1][0] == name):
        where = tokens.where()
        statement = tokens.statement()
        keyword = statement[0] if statement else None
        if keyword == "LAYER" and len(statement) > 1:
            layer = statement[1]
            layers.append(layer)
        elif keyword in ("RECT", "POLYGON"):
            if layer is None:
                raise ParseError(f"{where}: {keyword} before any LAYER in via {name}")
            shapes.append((layer, bounding([number(value, where) for value in without_mask(statement[1:])], where)))
        elif keyword in VIA_RULE_OPTIONS:
            rule[keyword] = statement[1:]
    tokens.index += 2
    if rule:
        return rule_via(rule, where)
    return layers, shapes


def without_mask(values):
    return values[2:] if values[:1] == ["MASK"] else values


# Enclose a list of x y values
def bounding(values, where):
    if len(values) < 4 or len(values) % 2:
        raise ParseError(f"{where}: cannot read the points {' '.join(str(value) for value in values)}")
    xs, ys = values[0::2], values[1::2]
    return (min(xs), min(ys), max(xs), max(ys))


# Build the metal of a via from its rule: cut array, enclosures and offsets
def rule_via(rule, where):
    def values(key, count, default=None):
        if key not in rule:
            if default is None:
                raise ParseError(f"{where}: via rule without {key}")
            return default
        if len(rule[key]) < count:
            raise ParseError(f"{where}: cannot read {key} {' '.join(rule[key])}")
        return [number(value, where) for value in rule[key][:count]]

    if len(rule.get("LAYERS", [])) != 3:
        raise ParseError(f"{where}: via rule without its three LAYERS")
    bottom, cut, top = rule["LAYERS"]
    cut_width, cut_height = values("CUTSIZE", 2)
    spacing_x, spacing_y = values("CUTSPACING", 2)
    bottom_x, bottom_y, top_x, top_y = values("ENCLOSURE", 4)
    rows, columns = values("ROWCOL", 2, [1, 1])
    origin_x, origin_y = values("ORIGIN", 2, [0, 0])
    offsets = values("OFFSET", 4, [0, 0, 0, 0])
    half_width = (columns * cut_width + (columns - 1) * spacing_x) / 2
    half_height = (rows * cut_height + (rows - 1) * spacing_y) / 2
    shapes = []
    for layer, grow_x, grow_y, shift_x, shift_y in ((bottom, bottom_x, bottom_y, offsets[0], offsets[1]),
                                                    (top, top_x, top_y, offsets[2], offsets[3])):
        x, y = origin_x + shift_x, origin_y + shift_y
        shapes.append((layer, (x - half_width - grow_x, y - half_height - grow_y,
                               x + half_width + grow_x, y + half_height + grow_y)))
    return [bottom, cut, top], shapes


# Read the layers that each cell and SRAM uses in its pins and obstructions
# Shapes are kept, in microns, only on the layers whose every shape the
# check must find under the abstract.
def read_masters(paths, vias, via_shapes, shape_layers):
    masters = {}
    for path in paths:
        tokens = LefTokens(path)
        while not tokens.done():
            keyword = tokens.next()
            if keyword == "END" and not tokens.done() and tokens.peek() == "LIBRARY":
                break
            if keyword == "MACRO":
                name = tokens.next()
                master = {"layers": set(), "class": None, "size": None, "origin": (0.0, 0.0), "shapes": []}
                previous, layer, owner = None, None, "obstruction"
                while True:
                    where = tokens.where()
                    token = tokens.next()
                    if token == "END" and tokens.peek() == name:
                        tokens.index += 1
                        break
                    if previous == "LAYER":
                        master["layers"].add(token)
                        layer = token
                    elif previous == "CLASS" and master["class"] is None:
                        master["class"] = token
                    elif previous == "PIN":
                        owner = f"pin {token}"
                    elif token == "OBS":
                        owner = "obstruction"
                    elif token in ("SIZE", "ORIGIN") and previous in (None, ";"):
                        values = tokens.statement()
                        if token == "SIZE" and len(values) == 3 and values[1] == "BY":
                            master["size"] = (number(values[0], where), number(values[2], where))
                        elif token == "ORIGIN" and len(values) == 2:
                            master["origin"] = (number(values[0], where), number(values[1], where))
                        else:
                            raise ParseError(f"{where}: cannot read {token} {' '.join(values)} in MACRO {name}")
                        token = ";"
                    elif token in ("RECT", "POLYGON") and layer in shape_layers:
                        values = [number(value, where) for value in without_mask(tokens.statement())]
                        master["shapes"].append((layer, bounding(values, where), owner))
                        token = ";"
                    elif token == "VIA" and previous in (";", "PORT", "OBS"):
                        values = without_mask(tokens.statement())
                        if len(values) != 3 or values[2] not in vias:
                            raise ParseError(f"{where}: cannot read VIA {' '.join(values)} in MACRO {name}")
                        master["layers"].update(vias[values[2]])
                        x, y = number(values[0], where), number(values[1], where)
                        for via_layer, box in via_shapes[values[2]][0]:
                            if via_layer in shape_layers:
                                master["shapes"].append((via_layer, (box[0] + x, box[1] + y, box[2] + x, box[3] + y),
                                                         owner))
                        token = ";"
                    previous = token
                if master["shapes"] and master["size"] is None:
                    raise ParseError(f"{path}: MACRO {name} has no SIZE")
                masters[name] = master
            elif keyword in ("LAYER", "VIA", "VIARULE", "SITE", "NONDEFAULTRULE"):
                tokens.skip_to_end(tokens.next())
            elif keyword in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
                tokens.skip_to_end(keyword)
            else:
                while tokens.next() != ";":
                    pass
    return masters


# Read the abstract strictly
def read_abstract(path):
    tokens = LefTokens(path)
    abstract = {"bus": ("[", "]"), "units": None, "macro": None}
    while not tokens.done():
        where = tokens.where()
        keyword = tokens.next()
        if keyword == "END":
            tokens.expect("LIBRARY")
            if not tokens.done():
                raise ParseError(f"{tokens.where()}: text after END LIBRARY")
            break
        if keyword in ("VERSION", "DIVIDERCHAR", "NAMESCASESENSITIVE", "NOWIREEXTENSIONATPIN"):
            tokens.statement()
        elif keyword == "BUSBITCHARS":
            value = tokens.statement()
            if len(value) != 1 or len(value[0]) != 4:
                raise ParseError(f"{where}: BUSBITCHARS {value}")
            abstract["bus"] = (value[0][1], value[0][2])
        elif keyword == "UNITS":
            while True:
                statement = tokens.statement() if tokens.peek() != "END" else None
                if statement is None:
                    tokens.expect("END")
                    tokens.expect("UNITS")
                    break
                if statement[:2] == ["DATABASE", "MICRONS"] and len(statement) == 3:
                    abstract["units"] = integer(statement[2], where)
        elif keyword == "PROPERTYDEFINITIONS":
            tokens.skip_to_end(keyword)
        elif keyword == "MACRO":
            if abstract["macro"] is not None:
                raise ParseError(f"{where}: a second MACRO in the abstract")
            abstract["macro"] = read_macro(tokens, tokens.next())
        else:
            raise ParseError(f"{where}: unexpected {keyword!r} in the abstract")
    if abstract["macro"] is None:
        raise ParseError(f"{path}: no MACRO")
    return abstract


def read_macro(tokens, name):
    macro = {"name": name, "class": None, "foreign": None, "origin": None, "size": None, "pins": [],
             "obstructions": []}
    while True:
        where = tokens.where()
        keyword = tokens.next()
        if keyword == "END":
            closing = tokens.next()
            if closing != name:
                raise ParseError(f"{where}: END {closing} closes MACRO {name}")
            return macro
        if keyword == "PIN":
            macro["pins"].append(read_pin(tokens, tokens.next(), where))
        elif keyword == "OBS":
            macro["obstructions"].extend(read_geometry(tokens, "OBS"))
        elif keyword == "DENSITY":
            tokens.skip_to_end("DENSITY")
        elif keyword == "CLASS":
            macro["class"] = " ".join(tokens.statement())
        elif keyword == "FOREIGN":
            macro["foreign"] = tokens.statement()
        elif keyword == "ORIGIN":
            values = tokens.statement()
            if len(values) != 2:
                raise ParseError(f"{where}: ORIGIN {values}")
            macro["origin"] = tuple(number(value, where) for value in values)
        elif keyword == "SIZE":
            values = tokens.statement()
            if len(values) != 3 or values[1] != "BY":
                raise ParseError(f"{where}: SIZE {values}")
            macro["size"] = (number(values[0], where), number(values[2], where))
        elif keyword in ("SYMMETRY", "SITE", "PROPERTY", "EEQ", "SOURCE", "FIXEDMASK"):
            tokens.statement()
        else:
            raise ParseError(f"{where}: unexpected {keyword!r} in MACRO {name}")


def read_pin(tokens, name, where):
    pin = {"name": name, "direction": None, "use": "SIGNAL", "shapes": []}
    while True:
        here = tokens.where()
        keyword = tokens.next()
        if keyword == "END":
            closing = tokens.next()
            if closing != name:
                raise ParseError(f"{here}: END {closing} closes PIN {name}")
            return pin
        if keyword == "PORT":
            pin["shapes"].extend(read_geometry(tokens, f"PIN {name}"))
        elif keyword == "DIRECTION":
            values = tokens.statement()
            if not values or values[0] not in ("INPUT", "OUTPUT", "INOUT", "FEEDTHRU"):
                raise ParseError(f"{here}: DIRECTION {values}")
            pin["direction"] = values[0]
        elif keyword == "USE":
            values = tokens.statement()
            if len(values) != 1:
                raise ParseError(f"{here}: USE {values}")
            pin["use"] = values[0]
        elif keyword.startswith("ANTENNA") or keyword in (
                "SHAPE", "TAPERRULE", "MUSTJOIN", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "PROPERTY"):
            tokens.statement()
        else:
            raise ParseError(f"{here}: unexpected {keyword!r} in PIN {name}")


# Read rectangles of a PORT or OBS until its END
def read_geometry(tokens, owner):
    shapes = []
    layer = None
    while True:
        where = tokens.where()
        keyword = tokens.next()
        if keyword == "END":
            return shapes
        statement = tokens.statement()
        if keyword == "LAYER":
            if not statement:
                raise ParseError(f"{where}: LAYER without a name in {owner}")
            layer = statement[0]
        elif keyword == "RECT":
            if statement[:1] == ["MASK"]:
                statement = statement[2:]
            if len(statement) != 4:
                raise ParseError(f"{where}: cannot read RECT {' '.join(statement)} in {owner}")
            if layer is None:
                raise ParseError(f"{where}: RECT before any LAYER in {owner}")
            shapes.append((layer, tuple(number(value, where) for value in statement), where))
        elif keyword in ("WIDTH", "CLASS"):
            pass
        elif keyword in ("POLYGON", "PATH", "VIA"):
            raise ParseError(f"{where}: {keyword} in {owner} cannot be compared, only RECT")
        else:
            raise ParseError(f"{where}: unexpected {keyword!r} in {owner}")


# Read the DEF as a stream of statements, section by section
class DefReader:
    def __init__(self, path, sections, handlers):
        self.path = path
        self.sections = sections
        self.handlers = handlers
        self.header = {}
        self.counts = {}

    def tokens(self, line):
        if "#" in line:
            line = re.sub(r'(^|\s)#.*', "", line)
        if '"' in line:
            return DEF_TOKEN.findall(line)
        return line.split()

    def run(self):
        try:
            source = open(self.path)
        except OSError as error:
            raise ParseError(f"cannot read {self.path}: {error.strerror}") from None
        with source:
            section, declared, found = None, 0, 0
            statement, first_line = [], 0
            skipping = None
            ended = False
            for line_number, line in enumerate(source, 1):
                if skipping:
                    words = line.split()
                    if words[:2] == ["END", skipping]:
                        say(f"DEF {skipping} skipped ({elapsed()})")
                        skipping = None
                    continue
                words = self.tokens(line)
                if not words:
                    continue
                if section and words[:2] == ["END", section]:
                    if statement:
                        raise ParseError(f"{self.path}:{first_line}: statement without ';' before END {section}")
                    if found != declared:
                        raise ParseError(f"{self.path}:{line_number}: {section} declares {declared}, "
                                         f"holds {found}")
                    self.counts[section] = found
                    if section in self.handlers:
                        self.handlers[section](None, line_number)
                    section = None
                    continue
                if not section and not statement and words == ["PROPERTYDEFINITIONS"]:
                    skipping = "PROPERTYDEFINITIONS"
                    continue
                if not section and words[:2] == ["END", "DESIGN"]:
                    if statement:
                        raise ParseError(f"{self.path}:{first_line}: statement without ';' before END DESIGN")
                    ended = True
                    break
                if not statement:
                    first_line = line_number
                for word in words:
                    if word != ";":
                        statement.append(word)
                        continue
                    if section:
                        found += 1
                        where = f"{self.path}, statement from line {first_line}"
                        try:
                            self.handlers[section](statement, where)
                        except (IndexError, ValueError):
                            raise ParseError(f"{where}: statement ends early or is malformed") from None
                    else:
                        opened = self.top_level(statement, f"{self.path}, statement from line {first_line}")
                        if opened:
                            name, declared = opened
                            found = 0
                            if name in self.sections:
                                section = name
                                self.counts[name] = declared
                            else:
                                skipping = name
                    statement = []
                    first_line = line_number
                if skipping:
                    statement = []
            if not ended:
                raise ParseError(f"{self.path}: no END DESIGN, the file is cut short")

    def top_level(self, statement, where):
        keyword = statement[0]
        if keyword in DEF_SECTIONS:
            declared = 0
            if len(statement) == 2:
                declared = integer(statement[1], where)
            elif keyword != "PROPERTYDEFINITIONS":
                raise ParseError(f"{where}: cannot read section start {' '.join(statement)}")
            return keyword, declared
        self.header[keyword] = statement[1:]
        return None


def parse_point(tokens, index, where, last=None):
    if tokens[index] != "(":
        raise ParseError(f"{where}: expected '(' at {' '.join(tokens[index:index + 4])}")
    try:
        closing = tokens.index(")", index)
    except ValueError:
        raise ParseError(f"{where}: point without ')'") from None
    values = tokens[index + 1:closing]
    if len(values) not in (2, 3):
        raise ParseError(f"{where}: cannot read point ( {' '.join(values)} )")
    point = []
    for axis, value in enumerate(values[:2]):
        if value == "*":
            if last is None:
                raise ParseError(f"{where}: '*' with no previous point")
            point.append(last[axis])
        else:
            point.append(integer(value, where))
    return tuple(point), closing + 1


# Collect the layers of wires and vias in NETS or SPECIALNETS
# Wires, vias and rectangles on the shape layers are kept as written and
# turned into rectangles once the DEF units are known.
class LayerCollector:
    def __init__(self, technology, vias, special, shape_layers):
        self.technology = technology
        self.vias = vias
        self.special = special
        self.shape_layers = shape_layers
        self.layers = set()
        self.uses = {}
        self.wires = []
        self.via_places = []
        self.rectangles = []
        self.metals = {}

    def layer(self, name, where):
        if name not in self.technology:
            raise ParseError(f"{where}: unknown layer {name}")
        self.layers.add(name)

    def via(self, name, where):
        if name not in self.vias:
            raise ParseError(f"{where}: via {name} is defined neither in the DEF VIAS nor in the technology")
        self.layers.update(self.vias[name])

    def place_via(self, name, point, orientation, label, where):
        if point is None:
            raise ParseError(f"{where}: via {name} without a point")
        if self.shape_layers.intersection(self.vias[name]):
            self.via_places.append((name, point, orientation, label))

    def points(self, statement, index, where):
        found = []
        while index < len(statement) and statement[index] == "(":
            point, index = parse_point(statement, index, where, found[-1] if found else None)
            found.append(point)
        return found, index

    def __call__(self, statement, where):
        if statement is None:
            return
        if len(statement) < 2 or statement[0] != "-":
            raise ParseError(f"{where}: cannot read net statement {' '.join(statement[:6])}")
        label = f"{'special net' if self.special else 'net'} {statement[1]}"
        rule = None
        if not self.special and self.shape_layers.intersection(statement) and "NONDEFAULTRULE" in statement:
            rule = statement[statement.index("NONDEFAULTRULE") + 1]
        index = 2
        count = len(statement)
        while index < count and statement[index] == "(":
            index = statement.index(")", index) + 1
        while index < count:
            if statement[index] != "+" or index + 1 >= count:
                raise ParseError(f"{where}: unparsed {' '.join(statement[index:index + 6])}")
            keyword = statement[index + 1]
            index += 2
            if keyword in WIRE_STATUS:
                index = self.wiring(statement, index, where, label, rule)
            elif self.special and keyword in ("RECT", "POLYGON"):
                layer = statement[index]
                self.layer(layer, where)
                index += 1
                while statement[index:index + 2] == ["+", "MASK"]:
                    index += 3
                found, index = self.points(statement, index, where)
                if layer in self.shape_layers:
                    self.rectangles.append((layer, bounding([value for point in found for value in point], where),
                                            label))
                index = self.skip_option(statement, index)
            elif self.special and keyword == "VIA":
                name = statement[index]
                self.via(name, where)
                index += 1
                while statement[index:index + 2] == ["+", "MASK"]:
                    index += 3
                orientation = "N"
                if statement[index] in ORIENTATIONS:
                    orientation = statement[index]
                    index += 1
                found, index = self.points(statement, index, where)
                for point in found:
                    self.place_via(name, point, orientation, label, where)
                index = self.skip_option(statement, index)
            elif keyword in NET_OPTIONS:
                if keyword == "USE":
                    self.uses[statement[1]] = statement[index]
                index = self.skip_option(statement, index)
            else:
                raise ParseError(f"{where}: option + {keyword} in {statement[1]} is not read by this check")

    def skip_option(self, statement, index):
        depth = 0
        while index < len(statement):
            token = statement[index]
            if token == "(":
                depth += 1
            elif token == ")":
                depth -= 1
            elif token == "+" and depth == 0:
                return index
            index += 1
        return index

    def wiring(self, statement, index, where, label, rule):
        count = len(statement)
        layer = statement[index]
        self.layer(layer, where)
        index += 1
        width, segment_rule = None, rule
        last, last_extension, last_via = None, None, None
        after_layer = True
        while index < count:
            token = statement[index]
            if token == "NEW":
                layer = statement[index + 1]
                self.layer(layer, where)
                index += 2
                width, segment_rule = None, rule
                last, last_via = None, None
                after_layer = True
                continue
            if token == "+":
                if self.special and statement[index + 1] in ("SHAPE", "STYLE", "MASK") and index + 2 < count:
                    index += 3
                    continue
                return index
            if token == "(" or token == "VIRTUAL":
                start = index + 1 if token == "VIRTUAL" else index
                point, index = parse_point(statement, start, where, last)
                if layer in self.shape_layers:
                    extension = integer(statement[start + 3], where) if index - start == 5 else None
                    if last is not None and token != "VIRTUAL":
                        self.wires.append((layer, last, last_extension, point, extension, width, segment_rule,
                                           self.special, label))
                    last_extension = extension
                last = point
            elif token == "RECT":
                if statement[index + 1] != "(" or statement[index + 6] != ")":
                    raise ParseError(f"{where}: cannot read {' '.join(statement[index:index + 7])}")
                if layer in self.shape_layers:
                    if last is None:
                        raise ParseError(f"{where}: RECT without a point")
                    dx1, dy1, dx2, dy2 = (integer(value, where) for value in statement[index + 2:index + 6])
                    self.rectangles.append((layer, (last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2),
                                            label))
                index += 7
            elif token == "TAPER":
                segment_rule = None
                index += 1
            elif token == "TAPERRULE":
                segment_rule = statement[index + 1]
                index += 2
            elif token in ("STYLE", "MASK"):
                index += 2
            elif token == "DO" and self.special:
                if statement[index + 2] != "BY" or statement[index + 4] != "STEP" or last_via is None:
                    raise ParseError(f"{where}: cannot read {' '.join(statement[index:index + 7])}")
                columns, rows, step_x, step_y = (integer(statement[index + offset], where) for offset in (1, 3, 5, 6))
                name, orientation = last_via
                for column in range(columns):
                    for row in range(rows):
                        if column or row:
                            point = (last[0] + column * step_x, last[1] + row * step_y)
                            self.place_via(name, point, orientation, label, where)
                index += 7
            elif after_layer and self.special and re.fullmatch(r"-?\d+", token):
                width = int(token)
                index += 1
            else:
                self.via(token, where)
                index += 1
                orientation = "N"
                if index < count and statement[index] in ORIENTATIONS:
                    orientation = statement[index]
                    index += 1
                self.place_via(token, last, orientation, label, where)
                last_via = (token, orientation)
                if token not in self.metals:
                    self.metals[token] = [name for name in self.vias[token]
                                          if self.technology[name]["type"] == "ROUTING"]
                metals = self.metals[token]
                if layer in metals and len(metals) == 2:
                    layer = metals[1 - metals.index(layer)]
            after_layer = False
        return index


# Read the widths of the DEF's non-default rules
class RuleCollector:
    def __init__(self):
        self.rules = {}

    def __call__(self, statement, where):
        if statement is None:
            return
        if len(statement) < 2 or statement[0] != "-":
            raise ParseError(f"{where}: cannot read rule statement {' '.join(statement[:6])}")
        layers = {}
        for index, token in enumerate(statement):
            if token == "LAYER" and statement[index - 1] == "+":
                width, extension = None, None
                position = index + 2
                while position + 1 < len(statement) and statement[position] != "+":
                    if statement[position] == "WIDTH":
                        width = integer(statement[position + 1], where)
                    elif statement[position] == "WIREEXT":
                        extension = integer(statement[position + 1], where)
                    position += 2
                if width is None:
                    raise ParseError(f"{where}: rule {statement[1]} layer {statement[index + 1]} has no WIDTH")
                layers[statement[index + 1]] = (width, extension)
        self.rules[statement[1]] = layers


# Collect the fill shapes
class FillCollector:
    def __init__(self, shape_layers, vias):
        self.shape_layers = shape_layers
        self.vias = vias
        self.layers = set()
        self.rectangles = []
        self.via_places = []

    def __call__(self, statement, where):
        if statement is None:
            return
        if len(statement) < 3 or statement[0] != "-" or statement[1] not in ("LAYER", "VIA"):
            raise ParseError(f"{where}: cannot read fill statement {' '.join(statement[:6])}")
        name = statement[2]
        label = f"fill {name}"
        index = 3
        while index < len(statement):
            token = statement[index]
            if token == "+" and statement[index + 1] == "MASK":
                index += 3
            elif token == "+" and statement[index + 1] == "OPC":
                index += 2
            elif token in ("RECT", "POLYGON") and statement[1] == "LAYER":
                points = []
                index += 1
                while index < len(statement) and statement[index] == "(":
                    point, index = parse_point(statement, index, where)
                    points.extend(point)
                if name in self.shape_layers:
                    self.rectangles.append((name, bounding(points, where), label))
            elif token == "(" and statement[1] == "VIA":
                point, index = parse_point(statement, index, where)
                if name not in self.vias:
                    raise ParseError(f"{where}: unknown fill via {name}")
                if self.shape_layers.intersection(self.vias[name]):
                    self.via_places.append((name, point, "N", label))
            else:
                raise ParseError(f"{where}: unparsed {' '.join(statement[index:index + 6])}")
        self.layers.update(self.vias.get(name, [name]))


# Collect the DEF pins with their ports and placements
class PinCollector:
    def __init__(self, technology):
        self.technology = technology
        self.pins = {}

    def __call__(self, statement, where):
        if statement is None:
            return
        if len(statement) < 2 or statement[0] != "-":
            raise ParseError(f"{where}: cannot read pin statement {' '.join(statement[:6])}")
        pin = {"name": statement[1], "net": None, "special": False, "direction": None, "use": "SIGNAL",
               "ports": []}
        port = None
        index, count = 2, len(statement)
        while index < count:
            if statement[index] != "+" or index + 1 >= count:
                raise ParseError(f"{where}: unparsed {' '.join(statement[index:index + 6])}")
            keyword = statement[index + 1]
            index += 2
            if keyword == "NET":
                pin["net"] = statement[index]
                index += 1
            elif keyword == "SPECIAL":
                pin["special"] = True
            elif keyword == "DIRECTION":
                pin["direction"] = statement[index]
                index += 1
            elif keyword == "USE":
                pin["use"] = statement[index]
                index += 1
            elif keyword in ("NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY"):
                index += 1
            elif keyword.startswith("ANTENNA"):
                while index < count and statement[index] != "+":
                    index += 1
            elif keyword == "PORT":
                port = {"shapes": [], "place": None}
                pin["ports"].append(port)
            elif keyword == "LAYER":
                if port is None:
                    port = {"shapes": [], "place": None}
                    pin["ports"].append(port)
                layer = statement[index]
                if layer not in self.technology:
                    raise ParseError(f"{where}: unknown layer {layer} in pin {pin['name']}")
                index += 1
                while statement[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    index += 2
                low, index = parse_point(statement, index, where)
                high, index = parse_point(statement, index, where)
                port["shapes"].append((layer, low + high))
            elif keyword in ("PLACED", "FIXED", "COVER"):
                if port is None:
                    port = {"shapes": [], "place": None}
                    pin["ports"].append(port)
                location, index = parse_point(statement, index, where)
                orientation = statement[index]
                if orientation not in ORIENTATIONS:
                    raise ParseError(f"{where}: unknown orientation {orientation} of pin {pin['name']}")
                index += 1
                port["place"] = (location, orientation)
            elif keyword in ("POLYGON", "VIA"):
                raise ParseError(f"{where}: + {keyword} in pin {pin['name']} cannot be compared, only LAYER")
            else:
                raise ParseError(f"{where}: option + {keyword} in pin {pin['name']} is not read by this check")
        self.pins.setdefault(pin["name"], []).append(pin)


# Turn a pin box by its orientation and move it to its location
def place_rectangle(box, location, orientation):
    turn = ORIENTATIONS[orientation]
    x1, y1 = turn(box[0], box[1])
    x2, y2 = turn(box[2], box[3])
    return (min(x1, x2) + location[0], min(y1, y2) + location[1],
            max(x1, x2) + location[0], max(y1, y2) + location[1])


# Count the masters of the components and place those with shapes to check
class ComponentCollector:
    def __init__(self, shaped):
        self.shaped = shaped
        self.masters = {}
        self.placed = []

    def __call__(self, statement, where):
        if statement is None:
            return
        if len(statement) < 3 or statement[0] != "-" or statement[2] in ("+", "("):
            raise ParseError(f"{where}: cannot read component statement {' '.join(statement[:6])}")
        index, count = 3, len(statement)
        while index < count:
            if statement[index] != "+" or index + 1 >= count:
                raise ParseError(f"{where}: unparsed {' '.join(statement[index:index + 6])}")
            keyword = statement[index + 1]
            if keyword not in COMPONENT_OPTIONS:
                raise ParseError(f"{where}: option + {keyword} in component {statement[1]} is not read by this check")
            index += 2
            if keyword in ("PLACED", "FIXED", "COVER"):
                location, index = parse_point(statement, index, where)
                if index >= count or statement[index] not in ORIENTATIONS:
                    raise ParseError(f"{where}: component {statement[1]} has no orientation")
                if statement[2] in self.shaped:
                    self.placed.append((statement[2], statement[1], location, statement[index]))
                index += 1
            while index < count and statement[index] != "+":
                index += 1
        master = statement[2]
        self.masters[master] = self.masters.get(master, 0) + 1


# Record the layers and metal of every via of the DEF
class ViaCollector:
    def __init__(self, technology, vias, via_shapes):
        self.technology = technology
        self.vias = dict(vias)
        self.shapes = dict(via_shapes)

    def __call__(self, statement, where):
        if statement is None:
            return
        if len(statement) < 2 or statement[0] != "-":
            raise ParseError(f"{where}: cannot read via statement {' '.join(statement[:6])}")
        layers, shapes, rule = [], [], {}
        index, count = 2, len(statement)
        while index < count:
            if statement[index] != "+":
                raise ParseError(f"{where}: unparsed {' '.join(statement[index:index + 6])}")
            keyword = statement[index + 1]
            index += 2
            if keyword in ("RECT", "POLYGON"):
                layer = statement[index]
                layers.append(layer)
                index += 1
                while statement[index:index + 2] == ["+", "MASK"]:
                    index += 3
                points = []
                while index < count and statement[index] == "(":
                    point, index = parse_point(statement, index, where)
                    points.extend(point)
                shapes.append((layer, bounding(points, where)))
                continue
            start = index
            while index < count and statement[index] != "+":
                index += 1
            if keyword in VIA_RULE_OPTIONS:
                rule[keyword] = statement[start:index]
            elif keyword != "MASK":
                raise ParseError(f"{where}: option + {keyword} in via {statement[1]} is not read by this check")
        if rule:
            layers, shapes = rule_via(rule, where)
        for layer in layers:
            if layer not in self.technology:
                raise ParseError(f"{where}: unknown layer {layer} in via {statement[1]}")
        if not layers:
            raise ParseError(f"{where}: via {statement[1]} names no layer")
        self.vias[statement[1]] = layers
        self.shapes[statement[1]] = (shapes, False)


# Measure a union of rectangles by a sweep over x
def union_area(rectangles):
    if not rectangles:
        return 0
    ys = sorted({value for box in rectangles for value in (box[1], box[3])})
    slot = {value: index for index, value in enumerate(ys)}
    size = len(ys) - 1
    count = [0] * (4 * size + 4)
    length = [0] * (4 * size + 4)

    def update(node, low, high, start, stop, delta):
        if stop <= low or high <= start:
            return
        if start <= low and high <= stop:
            count[node] += delta
        else:
            middle = (low + high) // 2
            update(2 * node, low, middle, start, stop, delta)
            update(2 * node + 1, middle, high, start, stop, delta)
        if count[node] > 0:
            length[node] = ys[high] - ys[low]
        elif high - low == 1:
            length[node] = 0
        else:
            length[node] = length[2 * node] + length[2 * node + 1]

    events = []
    for x1, y1, x2, y2 in rectangles:
        events.append((x1, 1, slot[y1], slot[y2]))
        events.append((x2, -1, slot[y1], slot[y2]))
    events.sort()
    area = 0
    last_x = events[0][0]
    for x, delta, start, stop in events:
        area += length[1] * (x - last_x)
        last_x = x
        update(1, 0, size, start, stop, delta)
    return area


# Enclose a wire segment of the given width and end extensions
def wire_box(start, start_extension, end, end_extension, width):
    if start > end:
        start, start_extension, end, end_extension = end, end_extension, start, start_extension
    (x1, y1), (x2, y2) = start, end
    low = -(width // 2)
    if x1 == x2:
        return (x1 + low, y1 - start_extension, x1 + low + width, y2 + end_extension)
    if y1 == y2:
        return (x1 - start_extension, y1 + low, x2 + end_extension, y1 + low + width)
    reach = width + max(start_extension, end_extension)
    return (x1 - reach, min(y1, y2) - reach, x2 + reach, max(y1, y2) + reach)


# Find the first shape that the cover leaves partly open
def first_open(boxes, cover):
    for box in boxes:
        parts = [part for part in (clip(other, box) for other in cover) if part]
        if union_area(parts) < (box[2] - box[0]) * (box[3] - box[1]):
            return box
    return boxes[0]


# Cut a rectangle to the die
def clip(box, die):
    x1, y1 = max(box[0], die[0]), max(box[1], die[1])
    x2, y2 = min(box[2], die[2]), min(box[3], die[3])
    if x1 < x2 and y1 < y2:
        return (x1, y1, x2, y2)
    return None


# Name a run of routing layers as M1..M9
def layer_span(names, technology):
    ordered = sorted(names, key=lambda name: technology[name]["order"])
    if not ordered:
        return "none"
    routing = [name for name, layer in sorted(technology.items(), key=lambda item: item[1]["order"])
               if layer["type"] == "ROUTING"]
    positions = [routing.index(name) for name in ordered if name in routing]
    if len(ordered) > 2 and len(positions) == len(ordered) and positions[-1] - positions[0] == len(positions) - 1:
        return f"{ordered[0]}..{ordered[-1]}"
    return ", ".join(ordered)


class Check:
    def __init__(self, arguments):
        self.arguments = arguments
        self.failures = 0
        self.off_grid = []

    def fail(self, text):
        self.failures += 1
        say(f"FAIL {text}")

    # Convert microns to database units, noting values off the grid
    def units(self, value, where):
        scaled = value * self.scale
        nearest = round(scaled)
        if abs(scaled - nearest) > 1e-3:
            self.off_grid.append((value, where))
        return nearest

    def microns(self, value):
        text = f"{value / self.scale:.6f}".rstrip("0").rstrip(".")
        return text if text != "-0" else "0"

    def box_text(self, box):
        return " ".join(self.microns(value) for value in box)

    def run(self):
        arguments = self.arguments

        # Read the platform
        technology, technology_vias, via_shapes = read_technology(arguments.tech_lef)
        routing = [name for name, layer in technology.items() if layer["type"] == "ROUTING"]
        say(f"technology {arguments.tech_lef}: {len(technology)} layers, routing {layer_span(routing, technology)}, "
            f"{len(technology_vias)} vias")
        for layer in arguments.cover_layers:
            if layer not in technology:
                raise ParseError(f"cover layer {layer} is not in the technology")
            if technology[layer]["type"] != "ROUTING":
                raise ParseError(f"cover layer {layer} is a {technology[layer]['type']} layer, not a routing layer")
        shape_layers = set(routing) - set(arguments.cover_layers)
        say(f"full cover on {layer_span(arguments.cover_layers, technology)}, the layout's own shapes on "
            f"{layer_span(shape_layers, technology)}")
        masters = read_masters(arguments.cell_lef, technology_vias, via_shapes, shape_layers)
        say(f"{plural(len(masters), 'cell and macro view')} in {plural(len(arguments.cell_lef), 'LEF file')} "
            f"({elapsed()})")

        # Read the abstract
        say(f"reading {arguments.lef}")
        abstract = read_abstract(arguments.lef)
        macro = abstract["macro"]
        obstruction_layers = sorted({shape[0] for shape in macro["obstructions"]},
                                    key=lambda name: technology.get(name, {"order": 999})["order"])
        say(f"abstract {macro['name']} at {abstract['units']} units per um: {plural(len(macro['pins']), 'pin')}, "
            f"{plural(len(macro['obstructions']), 'obstruction rectangle')} on "
            f"{plural(len(obstruction_layers), 'layer')} ({elapsed()})")
        for layer in {shape[0] for pin in macro["pins"] for shape in pin["shapes"]} | set(obstruction_layers):
            if layer not in technology:
                raise ParseError(f"{arguments.lef}: layer {layer} is not in the technology")

        # Read the layout
        say(f"reading {arguments.def_file}")
        vias = ViaCollector(technology, technology_vias, via_shapes)
        rules = RuleCollector()
        components = ComponentCollector({name for name, master in masters.items() if master["shapes"]})
        pins = PinCollector(technology)
        nets = LayerCollector(technology, vias.vias, False, shape_layers)
        special_nets = LayerCollector(technology, vias.vias, True, shape_layers)
        fills = FillCollector(shape_layers, vias.vias)
        handlers = {"VIAS": vias, "NONDEFAULTRULES": rules, "COMPONENTS": components, "PINS": pins, "NETS": nets,
                    "SPECIALNETS": special_nets, "FILLS": fills}
        for name, handler in handlers.items():
            handlers[name] = self.reporting(name, handler)
        reader = DefReader(arguments.def_file, set(handlers), handlers)
        reader.run()
        for name in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
            if name not in reader.counts:
                raise ParseError(f"{arguments.def_file}: no {name} section")
        self.read_header(reader.header, arguments.def_file)

        # Compare the outline
        self.check_outline(macro)

        # Compare the pins
        self.check_pins(macro, abstract["bus"], pins, special_nets)

        # Gather the routing layers that the layout uses
        missing = sorted(master for master in components.masters if master not in masters)
        if missing:
            raise ParseError(f"no view among the cell LEF files for {plural(len(missing), 'master')} of the DEF: "
                             f"{', '.join(missing[:5])}")
        block_layers, cell_layers = set(), set()
        for master in components.masters:
            target = block_layers if masters[master]["class"] == "BLOCK" else cell_layers
            target.update(masters[master]["layers"])
        pin_layers = {layer for entries in pins.pins.values() for pin in entries for port in pin["ports"]
                      for layer, _ in port["shapes"]}
        sources = {"nets": nets.layers, "special nets": special_nets.layers, "pins": pin_layers,
                   "cells": cell_layers, "macros": block_layers}
        if fills.layers:
            sources["fill"] = fills.layers
        for label, layers in sources.items():
            unknown = sorted(layers - set(technology))
            if unknown:
                raise ParseError(f"the {label} of the layout use layer {unknown[0]}, which is not in the technology")
            sources[label] = {layer for layer in layers if technology[layer]["type"] == "ROUTING"}
        used_routing = set().union(*sources.values())
        listed = ", ".join(f"{label} {layer_span(layers, technology)}" for label, layers in sources.items())
        say(f"the layout uses routing layers {layer_span(used_routing, technology)} ({listed})")

        # Compare the obstructions
        shapes = self.layout_shapes(technology, masters, components, pins, nets, special_nets, fills, vias, rules,
                                    shape_layers)
        self.check_obstructions(macro, technology, used_routing, arguments.cover_layers, shapes)

        off_grid = sorted({(str(where), value) for value, where in self.off_grid})
        for where, value in off_grid[:10]:
            self.fail(f"coordinate {value} at {where} is off the {1 / self.scale:g} um grid")
        if len(off_grid) > 10:
            self.fail(f"{len(off_grid) - 10:,} more coordinates are off the grid")
        return self.failures

    def reporting(self, name, handler):
        def report(statement, where):
            handler(statement, where)
            if statement is None:
                say(f"DEF {name} read ({elapsed()})")
        return report

    def read_header(self, header, path):
        units = header.get("UNITS")
        if not units or units[:2] != ["DISTANCE", "MICRONS"] or len(units) != 3:
            raise ParseError(f"{path}: no UNITS DISTANCE MICRONS")
        self.scale = integer(units[2], path)
        area = header.get("DIEAREA")
        if not area:
            raise ParseError(f"{path}: no DIEAREA")
        points = []
        index = 0
        while index < len(area):
            point, index = parse_point(area, index, path)
            points.append(point)
        if len(points) != 2:
            raise ParseError(f"{path}: DIEAREA with {len(points)} points is not a rectangle, the check reads "
                             "only a rectangular die")
        (x1, y1), (x2, y2) = points
        self.die = (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
        self.design = (header.get("DESIGN") or [None])[0]
        bus = (header.get("BUSBITCHARS") or ['"[]"'])[0]
        self.def_bus = (bus[1], bus[2]) if len(bus) == 4 else ("[", "]")

    def check_outline(self, macro):
        die = self.die
        if macro["name"] != self.design:
            self.fail(f"macro {macro['name']}, the DEF design is {self.design}")
        if macro["size"] is None:
            self.fail("the abstract has no SIZE")
        else:
            width = self.units(macro["size"][0], "SIZE")
            height = self.units(macro["size"][1], "SIZE")
            die_width, die_height = die[2] - die[0], die[3] - die[1]
            if (width, height) == (die_width, die_height):
                say(f"size {self.microns(width)} x {self.microns(height)} um equals the die")
            else:
                self.fail(f"size {self.microns(width)} x {self.microns(height)} um, the die is "
                          f"{self.microns(die_width)} x {self.microns(die_height)} um")
        origin = (0, 0) if macro["origin"] is None else tuple(self.units(value, "ORIGIN")
                                                               for value in macro["origin"])
        written = "ORIGIN" if macro["origin"] is not None else "no ORIGIN, so 0 0"
        if origin == (-die[0], -die[1]):
            say(f"origin {self.microns(origin[0])} {self.microns(origin[1])} ({written}) fits the die corner "
                f"at {self.microns(die[0])} {self.microns(die[1])}")
        else:
            self.fail(f"origin {self.microns(origin[0])} {self.microns(origin[1])} ({written}), the die corner "
                      f"at {self.microns(die[0])} {self.microns(die[1])} needs "
                      f"{self.microns(-die[0])} {self.microns(-die[1])}")
        if macro["foreign"] and macro["foreign"][0] != macro["name"]:
            self.fail(f"FOREIGN {macro['foreign'][0]} differs from the macro {macro['name']}")

    def check_pins(self, macro, lef_bus, def_pins, special_nets):
        lef_pins = {}
        for pin in macro["pins"]:
            name = plain_name(pin["name"], *lef_bus)
            if name in lef_pins:
                self.fail(f"pin {name} appears twice in the abstract")
            lef_pins[name] = pin
        layout_pins = {}
        for raw, entries in def_pins.pins.items():
            name = plain_name(raw, *self.def_bus)
            if name in layout_pins or len(entries) > 1:
                self.fail(f"pin {name} appears twice in the DEF")
            layout_pins[name] = entries[0]
        power_nets = {plain_name(name) for name, use in special_nets.uses.items() if use in ("POWER", "GROUND")}

        # Names
        for name in sorted(set(layout_pins) - set(lef_pins)):
            self.fail(f"pin {name} is in the DEF but not in the abstract")
        uncompared = []
        for name in sorted(set(lef_pins) - set(layout_pins)):
            pin = lef_pins[name]
            if pin["use"] in ("POWER", "GROUND") and name in power_nets:
                uncompared.append(name)
            else:
                self.fail(f"pin {name} is in the abstract but not in the DEF")
        for name in uncompared:
            say(f"power pin {name} is a special net of the DEF without a DEF pin, its shapes are not compared")

        # Direction, use and shapes
        equal = {"signal": [], "power": []}
        rectangles = {"signal": 0, "power": 0}
        layers = {"signal": set(), "power": set()}
        for name in sorted(set(lef_pins) & set(layout_pins)):
            lef_pin, layout_pin = lef_pins[name], layout_pins[name]
            kind = "power" if lef_pin["use"] in ("POWER", "GROUND") or layout_pin["special"] else "signal"
            before = self.failures
            if layout_pin["direction"] is None:
                self.fail(f"pin {name} has no DIRECTION in the DEF")
            elif lef_pin["direction"] != layout_pin["direction"]:
                self.fail(f"pin {name} direction {lef_pin['direction']} in the abstract, "
                          f"{layout_pin['direction']} in the DEF")
            if lef_pin["use"] != layout_pin["use"]:
                self.fail(f"pin {name} use {lef_pin['use']} in the abstract, {layout_pin['use']} in the DEF")
            lef_shapes = {}
            for layer, box, where in lef_pin["shapes"]:
                units = tuple(self.units(value, where) for value in box)
                units = (min(units[0], units[2]), min(units[1], units[3]), max(units[0], units[2]),
                         max(units[1], units[3]))
                lef_shapes.setdefault(layer, []).append(units)
            layout_shapes = {}
            for port in layout_pin["ports"]:
                if port["place"] is None:
                    if port["shapes"]:
                        self.fail(f"pin {name} has shapes but no placement in the DEF")
                    continue
                for layer, box in port["shapes"]:
                    layout_shapes.setdefault(layer, []).append(place_rectangle(box, *port["place"]))
            if not layout_shapes:
                self.fail(f"pin {name} has no placed shape in the DEF")
            elif sorted(lef_shapes) != sorted(layout_shapes):
                self.fail(f"pin {name} layer {', '.join(sorted(lef_shapes)) or 'none'} in the abstract, "
                          f"{', '.join(sorted(layout_shapes))} in the DEF")
            else:
                for layer in sorted(layout_shapes):
                    self.compare_shapes(name, layer, lef_shapes[layer], layout_shapes[layer])
            if self.failures == before:
                equal[kind].append(name)
                rectangles[kind] += sum(len(boxes) for boxes in layout_shapes.values())
                layers[kind].update(layout_shapes)
        for kind in ("signal", "power"):
            listed = f" ({', '.join(equal[kind])})" if kind == "power" else ""
            span = ", ".join(sorted(layers[kind])) or "no layer"
            say(f"{plural(len(equal[kind]), kind + ' pin')}{listed} equal in name, direction, use and "
                f"{plural(rectangles[kind], 'rectangle')} on {span}")

    # Match rectangles exactly in database units
    # The abstract's microns are rounded to the unit first, so only their
    # printing is forgiven and a shift of one unit fails.
    def compare_shapes(self, name, layer, lef_boxes, layout_boxes):
        remaining = sorted(lef_boxes)
        unmatched = []
        for box in sorted(layout_boxes):
            if box in remaining:
                remaining.remove(box)
            else:
                unmatched.append(box)
        if not unmatched and not remaining:
            return
        if len(unmatched) == 1 and len(remaining) == 1:
            shift = max(abs(a - b) for a, b in zip(unmatched[0], remaining[0]))
            self.fail(f"pin {name} rectangle on {layer} off by {plural(shift, 'database unit')}, "
                      f"{self.box_text(remaining[0])} in the abstract, {self.box_text(unmatched[0])} in the DEF")
        else:
            self.fail(f"pin {name} rectangles on {layer}: {len(remaining)} of the abstract and {len(unmatched)} "
                      f"of the DEF have no equal, first "
                      f"{self.box_text(remaining[0]) if remaining else 'none'} against "
                      f"{self.box_text(unmatched[0]) if unmatched else 'none'}")

    def box_units(self, box, where):
        units = tuple(self.units(value, where) for value in box)
        return (min(units[0], units[2]), min(units[1], units[3]), max(units[0], units[2]), max(units[1], units[3]))

    # Scale a box in microns out to whole database units
    def scaled(self, box, factor):
        low = [math.floor(round(value * factor, 6)) for value in box[:2]]
        high = [math.ceil(round(value * factor, 6)) for value in box[2:]]
        return (low[0], low[1], high[0], high[1])

    # Turn the kept wires, vias, cells, fill and pins into rectangles
    def layout_shapes(self, technology, masters, components, pins, nets, special_nets, fills, vias, rules,
                      shape_layers):
        shapes = {}
        via_metal = {}
        for collector in (nets, special_nets, fills):
            for layer, box, label in collector.rectangles:
                shapes.setdefault(layer, []).append((box, label))
            for name, point, orientation, label in collector.via_places:
                if name not in via_metal:
                    metal, in_microns = vias.shapes[name]
                    factor = self.scale if in_microns else 1
                    via_metal[name] = [(layer, self.scaled(box, factor)) for layer, box in metal
                                       if layer in shape_layers]
                for layer, box in via_metal[name]:
                    shapes.setdefault(layer, []).append((place_rectangle(box, point, orientation),
                                                         f"{label} via {name}"))

        # Wires, with the width of the layer or of the net's rule
        # Special wires end flush with their points and regular wires run on
        # by half their width, unless a point gives its own extension.
        for layer, start, start_extension, end, end_extension, width, rule, special, label in (
                nets.wires + special_nets.wires):
            extension = 0
            if not special:
                if rule is not None and rule not in rules.rules:
                    raise ParseError(f"{label} uses the rule {rule}, which the DEF does not define")
                width, extension = rules.rules.get(rule, {}).get(layer, (None, None))
                if width is None:
                    if technology[layer]["width"] is None:
                        raise ParseError(f"layer {layer} has no WIDTH in the technology for {label}")
                    width = round(technology[layer]["width"] * self.scale)
                if extension is None:
                    extension = width // 2
            elif width is None:
                raise ParseError(f"{label} has a wire on {layer} without a width")
            box = wire_box(start, extension if start_extension is None else start_extension,
                           end, extension if end_extension is None else end_extension, width)
            shapes.setdefault(layer, []).append((box, f"{label} wire"))

        # Cells and macros placed by their outline
        for master_name, instance, location, orientation in components.placed:
            master = masters[master_name]
            width, height = (round(value * self.scale) for value in master["size"])
            outline = place_rectangle((0, 0, width, height), (0, 0), orientation)
            shift = (location[0] - outline[0], location[1] - outline[1])
            origin_x, origin_y = master["origin"]
            for layer, box, owner in master["shapes"]:
                moved = (box[0] + origin_x, box[1] + origin_y, box[2] + origin_x, box[3] + origin_y)
                shapes.setdefault(layer, []).append((place_rectangle(self.scaled(moved, self.scale), shift,
                                                                     orientation),
                                                     f"{instance} ({master_name}) {owner}"))

        for name, entries in pins.pins.items():
            for pin in entries:
                for port in pin["ports"]:
                    if port["place"] is None:
                        continue
                    for layer, box in port["shapes"]:
                        if layer in shape_layers:
                            shapes.setdefault(layer, []).append((place_rectangle(box, *port["place"]),
                                                                 f"pin {plain_name(name, *self.def_bus)}"))
        counted = ", ".join(f"{layer} {len(shapes[layer]):,}" for layer in sorted(
            shapes, key=lambda name: technology[name]["order"]))
        say(f"layout shapes outside the cover: {counted or 'none'} ({elapsed()})")
        return shapes

    def check_obstructions(self, macro, technology, used_routing, cover_layers, layout_shapes):
        die = self.die
        die_area = (die[2] - die[0]) * (die[3] - die[1])
        obstructions, pin_boxes, cutouts = {}, {}, {}
        for layer, box, where in macro["obstructions"]:
            clipped = clip(self.box_units(box, where), die)
            if clipped:
                obstructions.setdefault(layer, []).append(clipped)
        # Allow each pin a cut-out of one minimum spacing on its layer
        # A writer may clear a pin that far so that the parent's router can
        # reach it. A wider gap is not accepted, because it could hide routed
        # metal of the block from the parent.
        for pin in macro["pins"]:
            for layer, box, where in pin["shapes"]:
                spacing = self.units(technology[layer]["spacing"] or 0, where)
                units = self.box_units(box, where)
                pin_boxes.setdefault(layer, []).append(units)
                grown = (units[0] - spacing, units[1] - spacing, units[2] + spacing, units[3] + spacing)
                clipped = clip(grown, die)
                if clipped:
                    cutouts.setdefault(layer, []).append(clipped)
        rank = {name: layer["order"] for name, layer in technology.items()}

        # Full cover on the listed layers
        full = []
        for layer in sorted(set(cover_layers), key=rank.get):
            boxes = obstructions.get(layer, [])
            if not boxes:
                self.fail(f"obstruction on {layer} missing, {layer} must be covered")
                continue
            covered = union_area(boxes)
            open_area = die_area - union_area(boxes + cutouts.get(layer, []))
            percent = 100.0 * covered / die_area
            shown = "100" if covered == die_area else f"{math.floor(percent * 100) / 100:.2f}"
            if open_area == 0:
                full.append(layer)
                say(f"obstruction on {layer} covers {shown}% of the die, {plural(len(boxes), 'rectangle')}")
            else:
                self.fail(f"obstruction on {layer} covers {shown}% of the die, "
                          f"{open_area / self.scale ** 2:,.3f} um2 open outside the pin cut-outs "
                          f"({plural(len(boxes), 'rectangle')})")
        if full and len(full) == len(set(cover_layers)):
            say(f"obstruction on {layer_span(full, technology)} covers the die outside the pin cut-outs")

        # The layout's own shapes on the other layers
        for layer in sorted(used_routing - set(cover_layers), key=rank.get):
            self.check_shapes(layer, obstructions.get(layer, []), pin_boxes.get(layer, []),
                              layout_shapes.get(layer, []))
        extra = sorted(set(obstructions) - used_routing - set(cover_layers), key=rank.get)
        if extra:
            say(f"obstructions also on {', '.join(extra)}, which neither rule needs")

    # Find every shape of the layout on a layer under its obstructions and pins
    def check_shapes(self, layer, obstructions, pins, shapes):
        cover = obstructions + pins
        if not cover:
            self.fail(f"obstruction on {layer} missing, the layout uses {layer} and the abstract has no pin there")
            return
        labels = {}
        for box, label in shapes:
            if box[0] < box[2] and box[1] < box[3]:
                labels.setdefault(box, label)
        boxes = sorted(labels)
        counts = f"{plural(len(obstructions), 'obstruction rectangle')}, {plural(len(pins), 'pin rectangle')}"
        if not boxes:
            say(f"the layout has no shape on {layer} ({counts})")
            return
        area = union_area(boxes)
        uncovered = union_area(boxes + cover) - union_area(cover)
        percent = 100.0 * (area - uncovered) / area
        shown = "100" if uncovered == 0 else f"{math.floor(percent * 100) / 100:.2f}"
        total = f"{area / self.scale ** 2:,.3f} um2 in {plural(len(boxes), 'shape')}"
        if uncovered == 0:
            say(f"obstructions and pins on {layer} cover {shown}% of the layout's {total}, 0 um2 uncovered "
                f"({counts})")
            return
        first = first_open(boxes, cover)
        self.fail(f"obstructions and pins on {layer} leave {uncovered / self.scale ** 2:,.3f} um2 of the layout's "
                  f"{total} uncovered ({shown}% covered), first {labels[first]} at {self.box_text(first)} ({counts})")


def main():
    parser = argparse.ArgumentParser(description="Compare the abstract LEF with the final DEF.")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--cell-lef", nargs="+", required=True)
    parser.add_argument("--cover-layers", nargs="+", required=True)
    arguments = parser.parse_args()
    try:
        failures = Check(arguments).run()
    except ParseError as error:
        say(f"ERROR {error}")
        say("cannot run, FAIL")
        return 2
    except Exception:
        traceback.print_exc()
        say("crashed, FAIL")
        return 2
    if failures:
        say(f"{plural(failures, 'mismatch')}, FAIL ({elapsed()})")
        return 1
    say(f"the abstract matches the layout, PASS ({elapsed()})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
