#!/usr/bin/env python3
"""usage: check_abstract.py LEF DEF [--obstruct-through LAYER] [--supply-layer LAYER] [--shell VERILOG]"""
import argparse
import re
import sys
from collections import Counter
from decimal import Decimal, InvalidOperation

# an orientation maps (x, y) of a pin's shape before it is placed
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FE": lambda x, y: (-y, -x),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
}
SUPPLY_USES = ("POWER", "GROUND")
DEF_SECTIONS = ("COMPONENTS", "NETS", "SPECIALNETS", "PINS", "VIAS", "NONDEFAULTRULES", "BLOCKAGES",
                "REGIONS", "GROUPS", "FILLS", "STYLES", "PROPERTYDEFINITIONS", "PINPROPERTIES", "SLOTS",
                "SCANCHAINS")
DEF_PIN_SKIPPED = ("NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "SPECIAL")
BIT = re.compile(r"^(.+)\[(\d+)\]$")

# DEF units a micron, as the DEF gives them
UNITS = 1000


class ParseError(Exception):
    pass


def um(value):
    return f"{Decimal(value) / UNITS:f}"


def shape_text(shape):
    layer, x1, y1, x2, y2 = shape
    return f"{layer} ({um(x1)} {um(y1)}) ({um(x2)} {um(y2)})"


# def

def def_statements(path, wanted):
    """Yields (section, line, tokens) of the header and of the wanted sections, until all are read."""
    section = None
    pending = set(wanted)
    tokens = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if section is None and words[0] in DEF_SECTIONS:
                section = words[0]
                continue
            if section is not None and words == ["END", section]:
                pending.discard(section)
                if not pending:
                    return
                section = None
                continue
            if section is not None and section not in wanted:
                continue
            tokens.extend(words)
            if tokens[-1].endswith(";"):
                tokens[-1] = tokens[-1][:-1]
                if not tokens[-1]:
                    tokens.pop()
                yield section, number, tokens
                tokens = []
            if words == ["END", "DESIGN"]:
                break
    raise ParseError(f"{path}: no complete {' and '.join(sorted(pending))} section")


def point(tokens, index, where):
    if tokens[index] != "(" or tokens[index + 3] != ")":
        raise ParseError(f"{where}: expected a point at '{' '.join(tokens[index:index + 4])}'")
    try:
        return int(tokens[index + 1]), int(tokens[index + 2]), index + 4
    except ValueError:
        raise ParseError(f"{where}: point is not in whole DEF units")


def def_pin(tokens, where):
    """Name, net, direction, use and placed shapes of one PINS statement."""
    if tokens[0] != "-":
        raise ParseError(f"{where}: pin statement does not start with '-'")
    pin = {"name": tokens[1], "direction": None, "use": "SIGNAL", "shapes": []}
    ports = []
    port = None
    index = 2
    while index < len(tokens):
        if tokens[index] != "+":
            raise ParseError(f"{where}: unexpected '{tokens[index]}'")
        keyword = tokens[index + 1]
        index += 2
        if keyword == "NET":
            pin["net"] = tokens[index]
            index += 1
        elif keyword == "DIRECTION":
            pin["direction"] = tokens[index]
            index += 1
        elif keyword == "USE":
            pin["use"] = tokens[index]
            index += 1
        elif keyword in DEF_PIN_SKIPPED or keyword.startswith("ANTENNA"):
            while index < len(tokens) and tokens[index] != "+":
                index += 1
        elif keyword == "PORT":
            port = {"rects": [], "place": None}
            ports.append(port)
        elif keyword == "LAYER":
            if port is None:
                port = {"rects": [], "place": None}
                ports.append(port)
            layer = tokens[index]
            index += 1
            while tokens[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            x1, y1, index = point(tokens, index, where)
            x2, y2, index = point(tokens, index, where)
            port["rects"].append((layer, x1, y1, x2, y2))
        elif keyword in ("PLACED", "FIXED", "COVER"):
            if port is None:
                raise ParseError(f"{where}: placement before any shape")
            x, y, index = point(tokens, index, where)
            orientation = tokens[index]
            index += 1
            if orientation not in ORIENTATIONS:
                raise ParseError(f"{where}: unknown orientation {orientation}")
            port["place"] = (x, y, orientation)
        else:
            raise ParseError(f"{where}: '+ {keyword}' is not read by this check")
    for port in ports:
        if port["place"] is None:
            if port["rects"]:
                raise ParseError(f"{where}: a port with shapes is not placed")
            continue
        x, y, orientation = port["place"]
        turn = ORIENTATIONS[orientation]
        for layer, x1, y1, x2, y2 in port["rects"]:
            (ax, ay), (bx, by) = turn(x1, y1), turn(x2, y2)
            pin["shapes"].append((layer, x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by)))
    return pin


def special_wires(tokens, layer, where):
    """Rectangles of a special net's path wires on one layer, in DEF units."""
    rects = []
    index = 0
    while index < len(tokens):
        if tokens[index] == "RECT" and tokens[index - 1] == "+":
            x1, y1, after = point(tokens, index + 2, where)
            x2, y2, after = point(tokens, after, where)
            if tokens[index + 1] == layer:
                rects.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            index = after
            continue
        if tokens[index] not in ("ROUTED", "NEW", "FIXED", "COVER") or index + 2 >= len(tokens):
            index += 1
            continue
        wire_layer, width = tokens[index + 1], tokens[index + 2]
        index += 3
        while index < len(tokens) and tokens[index] == "+" and tokens[index + 1] in ("SHAPE", "STYLE", "MASK"):
            index += 3
        points = []
        while index < len(tokens) and tokens[index] == "(":
            close = tokens.index(")", index)
            x, y = tokens[index + 1:index + 3]
            previous = points[-1] if points else None
            try:
                points.append((previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y)))
            except (TypeError, ValueError):
                raise ParseError(f"{where}: special wire point '{' '.join(tokens[index:close + 1])}' not read")
            index = close + 1
            if index < len(tokens) and tokens[index] not in ("(", "NEW", "+", ";"):
                index += 1
        if wire_layer != layer or len(points) < 2:
            continue
        half = int(width) // 2
        if int(width) % 2:
            raise ParseError(f"{where}: special wire of odd width {width} on {layer}")
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            if x1 == x2:
                rects.append((layer, x1 - half, min(y1, y2), x1 + half, max(y1, y2)))
            elif y1 == y2:
                rects.append((layer, min(x1, x2), y1 - half, max(x1, x2), y1 + half))
            else:
                raise ParseError(f"{where}: diagonal special wire on {layer}")
    return rects


def read_def(path, supply_layer):
    design = {"pins": {}, "path": path, "straps": {}}
    wanted = ("PINS", "SPECIALNETS") if supply_layer else ("PINS",)
    for section, number, tokens in def_statements(path, wanted):
        where = f"{path}:{number}"
        if section == "PINS":
            pin = def_pin(tokens, where)
            if pin["name"] in design["pins"]:
                raise ParseError(f"{where}: pin {pin['name']} given twice")
            design["pins"][pin["name"]] = pin
        elif section == "SPECIALNETS":
            if tokens[0] != "-":
                raise ParseError(f"{where}: special net statement does not start with '-'")
            design["straps"].setdefault(tokens[1], []).extend(special_wires(tokens, supply_layer, where))
        elif tokens[0] == "DESIGN":
            design["name"] = tokens[1]
        elif tokens[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            design["units"] = int(tokens[3])
        elif tokens[0] == "DIEAREA":
            corners = []
            index = 1
            while index < len(tokens):
                x, y, index = point(tokens, index, where)
                corners.append((x, y))
            if len(corners) != 2:
                raise ParseError(f"{where}: the die is not a rectangle ({len(corners)} corners)")
            (x1, y1), (x2, y2) = corners
            design["die"] = (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
    for key in ("name", "units", "die"):
        if key not in design:
            raise ParseError(f"{path}: no {key.upper() if key != 'die' else 'DIEAREA'} in the header")
    return design


# lef

def lef_tokens(path):
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            for word in line.split("#", 1)[0].replace(";", " ; ").split():
                yield number, word


class Tokens:
    def __init__(self, path):
        self.path = path
        self.stream = lef_tokens(path)
        self.line = 0

    def next(self):
        try:
            self.line, word = next(self.stream)
        except StopIteration:
            raise ParseError(f"{self.path}: ends early, after line {self.line}")
        return word

    def statement(self):
        words = []
        while True:
            word = self.next()
            if word == ";":
                return words
            words.append(word)

    def where(self):
        return f"{self.path}:{self.line}"


def lef_number(word, scale, where):
    try:
        value = Decimal(word) * scale
    except InvalidOperation:
        raise ParseError(f"{where}: '{word}' is not a number")
    if value != value.to_integral_value():
        raise ParseError(f"{where}: {word} um is off the DEF grid of 1/{scale} um")
    return int(value)


def lef_geometry(tokens, scale, end_words):
    """Rectangles of a PORT or OBS block, as (layer, x1, y1, x2, y2) in DEF units."""
    rects = []
    layer = None
    while True:
        word = tokens.next()
        if word in end_words:
            return rects
        rest = tokens.statement()
        if word == "LAYER":
            layer = rest[0]
        elif word == "RECT":
            if rest and rest[0] == "MASK":
                rest = rest[2:]
            if layer is None or len(rest) != 4:
                raise ParseError(f"{tokens.where()}: RECT without a layer or with {len(rest)} numbers")
            x1, y1, x2, y2 = (lef_number(value, scale, tokens.where()) for value in rest)
            rects.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        elif word == "CLASS":
            pass
        else:
            raise ParseError(f"{tokens.where()}: '{word}' in a PORT or OBS block is not read by this check")


def read_lef(path, units):
    tokens = Tokens(path)
    scale = Decimal(units)
    macro = None
    while True:
        word = tokens.next()
        if word == "END":
            if tokens.next() != "LIBRARY":
                raise ParseError(f"{tokens.where()}: END of a block that was not opened")
            break
        if word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
            tokens.statement()
        elif word == "UNITS":
            while tokens.next() != "END":
                pass
            tokens.next()
        elif word == "MACRO":
            if macro is not None:
                raise ParseError(f"{tokens.where()}: a second MACRO")
            macro = read_macro(tokens, tokens.next(), scale)
        else:
            raise ParseError(f"{tokens.where()}: '{word}' is not read by this check")
    if macro is None:
        raise ParseError(f"{path}: no MACRO")
    return macro


def read_macro(tokens, name, scale):
    macro = {"name": name, "pins": {}, "obs": [], "origin": (0, 0)}
    while True:
        word = tokens.next()
        if word == "END":
            if tokens.next() != name:
                raise ParseError(f"{tokens.where()}: END of another block inside MACRO {name}")
            return macro
        if word == "PIN":
            pin = read_lef_pin(tokens, tokens.next(), scale)
            if pin["name"] in macro["pins"]:
                raise ParseError(f"{tokens.where()}: pin {pin['name']} given twice")
            macro["pins"][pin["name"]] = pin
        elif word == "OBS":
            macro["obs"].extend(lef_geometry(tokens, scale, ("END",)))
        else:
            rest = tokens.statement()
            if word == "CLASS":
                macro["class"] = " ".join(rest)
            elif word == "SIZE":
                if len(rest) != 3 or rest[1] != "BY":
                    raise ParseError(f"{tokens.where()}: SIZE is not 'W BY H'")
                macro["size"] = (lef_number(rest[0], scale, tokens.where()), lef_number(rest[2], scale, tokens.where()))
            elif word == "ORIGIN":
                macro["origin"] = (lef_number(rest[0], scale, tokens.where()), lef_number(rest[1], scale, tokens.where()))
            elif word not in ("FOREIGN", "SYMMETRY", "SITE", "PROPERTY", "SOURCE", "EEQ", "LEQ"):
                raise ParseError(f"{tokens.where()}: '{word}' in MACRO {name} is not read by this check")


def read_lef_pin(tokens, name, scale):
    pin = {"name": name, "direction": None, "use": "SIGNAL", "shapes": []}
    while True:
        word = tokens.next()
        if word == "END":
            if tokens.next() != name:
                raise ParseError(f"{tokens.where()}: END of another block inside PIN {name}")
            return pin
        if word == "PORT":
            pin["shapes"].extend(lef_geometry(tokens, scale, ("END",)))
            continue
        rest = tokens.statement()
        if word == "DIRECTION":
            pin["direction"] = rest[0]
        elif word == "USE":
            pin["use"] = rest[0]
        elif not (word.startswith("ANTENNA") or word in ("SHAPE", "TAPERRULE", "NETEXPR", "MUSTJOIN",
                                                          "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "PROPERTY")):
            raise ParseError(f"{tokens.where()}: '{word}' in PIN {name} is not read by this check")


# comparison

def covers(rects, box):
    """True when the union of the rectangles covers the box."""
    x_edges = sorted({box[0], box[2]} | {x for rect in rects for x in (rect[0], rect[2]) if box[0] < x < box[2]})
    for left, right in zip(x_edges, x_edges[1:]):
        spans = sorted((rect[1], rect[3]) for rect in rects if rect[0] <= left and rect[2] >= right)
        reach = box[1]
        for bottom, top in spans:
            if bottom > reach:
                break
            reach = max(reach, top)
        if reach < box[3]:
            return False
    return True


def moved_by(only_def, only_lef):
    if len(only_def) != 1 or len(only_lef) != 1:
        return ""
    (layer_a, ax1, ay1, ax2, ay2), (layer_b, bx1, by1, bx2, by2) = only_def[0], only_lef[0]
    if layer_a != layer_b or (ax2 - ax1, ay2 - ay1) != (bx2 - bx1, by2 - by1):
        return ""
    return f" (moved by {um(bx1 - ax1)}, {um(by1 - ay1)} um)"


def compare_pin(name, expected, found, offset, errors):
    if found["direction"] != expected["direction"]:
        errors.append(f"pin {name}: direction {found['direction']} in the abstract, {expected['direction']} in the DEF")
    if found["use"] != expected["use"]:
        errors.append(f"pin {name}: use {found['use']} in the abstract, {expected['use']} in the DEF")
    placed = Counter((layer, x1 + offset[0], y1 + offset[1], x2 + offset[0], y2 + offset[1])
                     for layer, x1, y1, x2, y2 in found["shapes"])
    wanted = Counter(expected["shapes"])
    if placed != wanted:
        only_def = sorted((wanted - placed).elements())
        only_lef = sorted((placed - wanted).elements())
        parts = []
        if only_def:
            parts.append(f"{len(only_def)} shape(s) only in the DEF: " + "; ".join(shape_text(s) for s in only_def[:4]))
        if only_lef:
            parts.append(f"{len(only_lef)} shape(s) only in the abstract: " + "; ".join(shape_text(s) for s in only_lef[:4]))
        errors.append(f"pin {name}: shapes differ{moved_by(only_def, only_lef)}, " + ", ".join(parts))


def compare_straps(name, pin, straps, layer, errors):
    """The supply pin is exactly the special net's straps on the supply layer."""
    others = sorted({shape[0] for shape in pin["shapes"]} - {layer})
    if others:
        errors.append(f"supply pin {name}: shapes on {', '.join(others)} besides {layer}")
    if not straps:
        errors.append(f"supply pin {name}: the DEF's special net {name} has no wire on {layer}")
        return
    unpinned = sorted(set(straps) - set(pin["shapes"]))
    extra = sorted(set(pin["shapes"]) - set(straps) - {shape for shape in pin["shapes"] if shape[0] != layer})
    if unpinned:
        errors.append(f"supply pin {name}: {len(unpinned)} of the special net's {len(set(straps))} {layer} straps "
                      f"are not pin shapes, first " + shape_text(unpinned[0]))
    if extra:
        errors.append(f"supply pin {name}: {len(extra)} {layer} shapes are not straps of the special net, first "
                      + shape_text(extra[0]))


def compare(macro, design, obstruct_layers, supply_layer, errors, notes):
    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    if macro["name"] != design["name"]:
        errors.append(f"macro {macro['name']} in the abstract, design {design['name']} in the DEF")
    if macro.get("class") != "BLOCK":
        errors.append(f"macro class is {macro.get('class', 'missing')}, not BLOCK")
    if macro.get("size") != (width, height):
        size = macro.get("size")
        errors.append(f"size {'missing' if size is None else f'{um(size[0])} x {um(size[1])} um'} in the abstract, "
                      f"die {um(width)} x {um(height)} um in the DEF")

    # lef shapes plus the origin sit on the die's lower left corner
    offset = (die[0] + macro["origin"][0], die[1] + macro["origin"][1])
    notes.append(f"outline {um(width)} x {um(height)} um, die lower left ({um(die[0])}, {um(die[1])}), "
                 f"abstract origin ({um(macro['origin'][0])}, {um(macro['origin'][1])})")

    signals = supplies = 0
    for name, expected in sorted(design["pins"].items()):
        if expected["use"] in SUPPLY_USES:
            supplies += 1
        else:
            signals += 1
        found = macro["pins"].get(name)
        if found is None:
            errors.append(f"pin {name}: in the DEF ({expected['direction']}, {expected['use']}, "
                          f"{len(expected['shapes'])} shape(s)), missing from the abstract")
            continue
        if not expected["shapes"]:
            errors.append(f"pin {name}: no shape in the DEF, so no chip could reach it")
        compare_pin(name, expected, found, offset, errors)
        if supply_layer and expected["use"] in SUPPLY_USES:
            compare_straps(name, expected, design["straps"].get(name, []), supply_layer, errors)
        if expected["use"] in SUPPLY_USES:
            layers = Counter(shape[0] for shape in expected["shapes"])
            notes.append(f"supply pin {name}: {expected['use']}, "
                         + ", ".join(f"{count} shapes on {layer}" for layer, count in sorted(layers.items()))
                         + (f", special net {name} has {len(set(design['straps'].get(name, [])))} straps on {supply_layer}"
                            if supply_layer else ""))
    for name in sorted(set(macro["pins"]) - set(design["pins"])):
        errors.append(f"pin {name}: in the abstract, not in the DEF")
    if supplies == 0:
        errors.append("no supply pin (USE POWER or GROUND) in the DEF")
    notes.append(f"{signals} signal pins and {supplies} supply pins in the DEF")

    outline = (-macro["origin"][0], -macro["origin"][1], width - macro["origin"][0], height - macro["origin"][1])
    for layer in obstruct_layers:
        rects = [rect[1:] for rect in macro["obs"] if rect[0] == layer]
        if not rects:
            errors.append(f"obstruction: none on {layer}")
        elif not covers(rects, outline):
            errors.append(f"obstruction: {layer} does not cover the whole die ({len(rects)} rectangles)")
    # the chip crosses the block above the top layer, so nothing may close those layers
    for layer in sorted({rect[0] for rect in macro["obs"]}):
        level = re.fullmatch(r"M(\d+)", layer)
        if level and int(level.group(1)) > len(obstruct_layers):
            errors.append(f"obstruction: {layer} is above {obstruct_layers[-1]}, where the chip routes over the block")
    obstructed = sorted({rect[0] for rect in macro["obs"]})
    notes.append(f"obstructions on {', '.join(obstructed) or 'no layer'}; "
                 f"{obstruct_layers[0]} to {obstruct_layers[-1]} required over the whole die")


# verilog shell

def read_shell(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", open(path).read(), flags=re.S)
    header = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\)\s*;(.*?)\bendmodule\b", text, re.S)
    if header is None:
        raise ParseError(f"{path}: no module with a port list")
    ports = {}
    declaration = re.compile(r"^(input|output|inout)\s+(?:wire\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?(\w+)$")
    for item in [part.strip() for part in header.group(2).split(",")] + \
            [part.strip() for part in header.group(3).split(";") if part.strip()]:
        if re.fullmatch(r"\w+", item):
            continue
        match = declaration.match(" ".join(item.split()))
        if match is None:
            raise ParseError(f"{path}: '{item}' is not a port declaration")
        direction, msb, lsb, name = match.groups()
        bits = {None} if msb is None else set(range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1))
        ports[name] = (direction.upper(), bits)
    return header.group(1), ports


def compare_shell(path, design, errors, notes):
    module, ports = read_shell(path)
    if module != design["name"]:
        errors.append(f"shell: module {module}, design {design['name']} in the DEF")
    pins = {}
    for name, pin in design["pins"].items():
        if pin["use"] in SUPPLY_USES:
            continue
        match = BIT.match(name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        direction, bits = pins.setdefault(base, (pin["direction"], set()))
        if direction != pin["direction"]:
            errors.append(f"shell: DEF pins of {base} have both {direction} and {pin['direction']}")
        bits.add(bit)
    for name in sorted(set(ports) | set(pins)):
        if name not in pins:
            errors.append(f"shell: port {name} is not among the DEF's pins")
        elif name not in ports:
            errors.append(f"shell: DEF pins {name} ({len(pins[name][1])} bits) have no port in the shell")
        elif ports[name][1] != pins[name][1]:
            errors.append(f"shell: port {name} has {len(ports[name][1])} bits, the DEF {len(pins[name][1])}")
        elif ports[name][0] != pins[name][0]:
            errors.append(f"shell: port {name} is {ports[name][0]}, the DEF's pins {pins[name][0]}")
    notes.append(f"shell {module}: {len(ports)} ports, {sum(len(bits) for _, bits in ports.values())} bits "
                 f"against {len(pins)} DEF pin groups")


def main():
    parser = argparse.ArgumentParser(usage=__doc__.split(":", 1)[1].strip())
    parser.add_argument("lef")
    parser.add_argument("def_file", metavar="def")
    parser.add_argument("--obstruct-through", default="M7")
    parser.add_argument("--supply-layer")
    parser.add_argument("--shell")
    args = parser.parse_args()

    top = re.fullmatch(r"M(\d+)", args.obstruct_through)
    if top is None:
        sys.exit(f"--obstruct-through {args.obstruct_through}: not a metal layer name")
    obstruct_layers = [f"M{level}" for level in range(1, int(top.group(1)) + 1)]

    global UNITS
    errors, notes = [], []
    try:
        design = read_def(args.def_file, args.supply_layer)
        UNITS = design["units"]
        macro = read_lef(args.lef, design["units"])
        compare(macro, design, obstruct_layers, args.supply_layer, errors, notes)
        if args.shell:
            compare_shell(args.shell, design, errors, notes)
    except (OSError, ParseError, IndexError, ValueError) as error:
        print(f"error: {error}")
        print("ABSTRACT FAIL")
        sys.exit(2)

    print(f"abstract {args.lef} against {args.def_file}" + (f" and shell {args.shell}" if args.shell else ""))
    for note in notes:
        print(note)
    for error in errors:
        print(f"error: {error}")
    print(f"differences: {len(errors)}")
    print("ABSTRACT FAIL" if errors else "ABSTRACT PASS")
    sys.exit(1 if errors else 0)


if __name__ == "__main__":
    main()
