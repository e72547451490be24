#!/usr/bin/env python3
"""usage: compare_abstract.py REFERENCE NEW [--reference-sha256 HASH] [--report FILE]"""
import argparse
import hashlib
import re
import sys
from collections import Counter
from decimal import Decimal, InvalidOperation

HEADER_STATEMENTS = ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "MANUFACTURINGGRID")
MACRO_STATEMENTS = ("CLASS", "ORIGIN", "FOREIGN", "SIZE", "SYMMETRY", "SITE")
PIN_STATEMENTS = ("DIRECTION", "USE", "SHAPE")
SUPPLY_USES = ("POWER", "GROUND")
TOKEN = re.compile(r'"[^"]*"|#.*$|;|[^\s;]+')
SHOWN_SHAPES = 4


class ParseError(Exception):
    pass


def number(word, where):
    try:
        value = Decimal(word)
    except InvalidOperation:
        raise ParseError(f"{where}: '{word}' is not a number")
    if not value.is_finite():
        raise ParseError(f"{where}: '{word}' is not a finite number")
    return value


def text(value):
    if isinstance(value, Decimal):
        return f"{value.normalize():f}"
    return str(value)


def words_value(words):
    """Numbers compare by value, every other word as written."""
    value = []
    for word in words:
        try:
            parsed = Decimal(word)
            value.append(parsed if parsed.is_finite() else word)
        except InvalidOperation:
            value.append(word)
    return tuple(value)


def shape_text(shape):
    layer, kind, coordinates = shape
    return f"{layer} {kind} " + " ".join(text(value) for value in coordinates)


# lef reader

class Reader:
    def __init__(self, path, lines, comments):
        self.path = path
        self.words = self.split(lines, comments)
        self.line = 0

    @staticmethod
    def split(lines, comments):
        for line_number, line in enumerate(lines, 1):
            for match in TOKEN.finditer(line):
                word = match.group(0)
                if word.startswith("#"):
                    comments.append((line_number, word))
                    continue
                yield line_number, word

    def next(self, ending_ok=False):
        try:
            self.line, word = next(self.words)
        except StopIteration:
            if ending_ok:
                return None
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


def read_abstract(path):
    with open(path, "rb") as stream:
        content = stream.read()
    abstract = {"path": path, "sha256": hashlib.sha256(content).hexdigest(), "header": [], "comments": [],
                "macros": {}}
    try:
        lines = content.decode("ascii").splitlines()
    except UnicodeDecodeError as error:
        raise ParseError(f"{path}: not plain ASCII ({error})")
    reader = Reader(path, lines, abstract["comments"])
    ended = False
    while True:
        word = reader.next(ending_ok=True)
        if word is None:
            break
        if ended:
            raise ParseError(f"{reader.where()}: '{word}' after END LIBRARY")
        if word == "END":
            closing = reader.next()
            if closing != "LIBRARY":
                raise ParseError(f"{reader.where()}: END {closing} outside any block")
            abstract["header"].append(("END LIBRARY", "present"))
            ended = True
        elif word in HEADER_STATEMENTS:
            abstract["header"].append((word, " ".join(reader.statement())))
        elif word == "UNITS":
            while True:
                unit = reader.next()
                if unit == "END":
                    if reader.next() != "UNITS":
                        raise ParseError(f"{reader.where()}: UNITS block not closed by END UNITS")
                    break
                abstract["header"].append((f"UNITS {unit}", " ".join(reader.statement())))
        elif word == "MACRO":
            name = reader.next()
            if name in abstract["macros"]:
                raise ParseError(f"{reader.where()}: MACRO {name} given twice")
            abstract["macros"][name] = read_macro(reader, name)
        else:
            raise ParseError(f"{reader.where()}: '{word}' outside MACRO is not read by this comparison")
    if not ended:
        abstract["header"].append(("END LIBRARY", "missing"))
    return abstract


def read_macro(reader, name):
    macro = {"name": name, "statements": {}, "pins": {}, "obs": []}
    while True:
        word = reader.next()
        if word == "END":
            closing = reader.next()
            if closing != name:
                raise ParseError(f"{reader.where()}: END {closing} inside MACRO {name}")
            return macro
        if word == "PIN":
            pin_name = reader.next()
            if pin_name in macro["pins"]:
                raise ParseError(f"{reader.where()}: pin {pin_name} given twice in MACRO {name}")
            macro["pins"][pin_name] = read_pin(reader, pin_name)
        elif word == "OBS":
            macro["obs"].extend(read_geometry(reader, f"OBS of MACRO {name}"))
        elif word in MACRO_STATEMENTS:
            if word in macro["statements"]:
                raise ParseError(f"{reader.where()}: {word} given twice in MACRO {name}")
            macro["statements"][word] = macro_statement(word, reader.statement(), reader.where())
        else:
            raise ParseError(f"{reader.where()}: '{word}' in MACRO {name} is not read by this comparison")


def macro_statement(word, words, where):
    if word == "SIZE":
        if len(words) != 3 or words[1] != "BY":
            raise ParseError(f"{where}: SIZE is not 'WIDTH BY HEIGHT'")
        return (number(words[0], where), "BY", number(words[2], where))
    if word == "ORIGIN":
        if len(words) != 2:
            raise ParseError(f"{where}: ORIGIN is not 'X Y'")
        return tuple(number(value, where) for value in words)
    if word == "SYMMETRY":
        return tuple(sorted(set(words)))
    if not words:
        raise ParseError(f"{where}: {word} without a value")
    return words_value(words)


def read_pin(reader, name):
    pin = {"name": name, "statements": {}, "ports": []}
    while True:
        word = reader.next()
        if word == "END":
            closing = reader.next()
            if closing != name:
                raise ParseError(f"{reader.where()}: END {closing} inside PIN {name}")
            return pin
        if word == "PORT":
            pin["ports"].append(frozenset(read_geometry(reader, f"PORT of PIN {name}")))
        elif word in PIN_STATEMENTS:
            if word in pin["statements"]:
                raise ParseError(f"{reader.where()}: {word} given twice in PIN {name}")
            words = reader.statement()
            if not words:
                raise ParseError(f"{reader.where()}: {word} without a value in PIN {name}")
            pin["statements"][word] = tuple(words)
        else:
            raise ParseError(f"{reader.where()}: '{word}' in PIN {name} is not read by this comparison")


def read_geometry(reader, block):
    """Shapes of a PORT or OBS block as (layer, kind, coordinates)."""
    shapes = []
    layer = None
    while True:
        word = reader.next()
        if word == "END":
            return shapes
        words = reader.statement()
        where = reader.where()
        if word == "LAYER":
            if len(words) != 1:
                raise ParseError(f"{where}: LAYER {' '.join(words)} in {block} is not read by this comparison")
            layer = words[0]
            continue
        if word not in ("RECT", "POLYGON"):
            raise ParseError(f"{where}: '{word}' in {block} is not read by this comparison")
        if layer is None:
            raise ParseError(f"{where}: {word} before any LAYER in {block}")
        if words and words[0] in ("MASK", "ITERATE"):
            raise ParseError(f"{where}: {word} {words[0]} in {block} is not read by this comparison")
        values = [number(value, where) for value in words]
        if word == "RECT":
            if len(values) != 4:
                raise ParseError(f"{where}: RECT with {len(values)} numbers in {block}")
            x1, y1, x2, y2 = values
            shapes.append((layer, "RECT", (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
        else:
            if len(values) < 6 or len(values) % 2:
                raise ParseError(f"{where}: POLYGON with {len(values)} numbers in {block}")
            shapes.append((layer, "POLYGON", polygon_key(values)))


def polygon_key(values):
    """The same outline from any start point or in either direction gives one key."""
    points = list(zip(values[0::2], values[1::2]))
    if len(points) > 1 and points[0] == points[-1]:
        points.pop()
    candidates = []
    for ring in (points, points[::-1]):
        for start in range(len(ring)):
            candidates.append(tuple(ring[start:] + ring[:start]))
    return tuple(value for point in min(candidates) for value in point)


# comparison

def statement_text(statements, word):
    if word not in statements:
        return "none"
    return " ".join(text(value) for value in statements[word])


def moved_by(only_reference, only_new):
    """The shift that takes every shape of one side onto the other, if there is one."""
    if len(only_reference) != len(only_new):
        return None

    def corner(shapes):
        return (min(shape[2][0] for shape in shapes), min(shape[2][1] for shape in shapes))

    (rx, ry), (nx, ny) = corner(only_reference), corner(only_new)
    dx, dy = nx - rx, ny - ry

    def shifted(shape):
        layer, kind, coordinates = shape
        return layer, kind, tuple(value + (dx if index % 2 == 0 else dy) for index, value in enumerate(coordinates))

    if {shifted(shape) for shape in only_reference} == set(only_new):
        return dx, dy
    return None


def compare_pin(macro, name, reference, new, errors):
    equal = True
    for word in PIN_STATEMENTS:
        before, after = statement_text(reference["statements"], word), statement_text(new["statements"], word)
        if before != after:
            errors.append(f"{macro} pin {name}: {word} {before} in the reference, {after} in the new abstract")
            equal = False

    reference_shapes = set().union(*reference["ports"]) if reference["ports"] else set()
    new_shapes = set().union(*new["ports"]) if new["ports"] else set()
    only_reference = sorted(reference_shapes - new_shapes)
    only_new = sorted(new_shapes - reference_shapes)
    if only_reference or only_new:
        shift = moved_by(only_reference, only_new) if only_reference and only_new else None
        parts = [f"{macro} pin {name}: shapes differ"]
        if shift:
            parts[0] += f", moved by ({text(shift[0])}, {text(shift[1])}) um"
        for side, shapes in (("reference", only_reference), ("new abstract", only_new)):
            if shapes:
                shown = "; ".join(shape_text(shape) for shape in shapes[:SHOWN_SHAPES])
                more = f" and {len(shapes) - SHOWN_SHAPES} more" if len(shapes) > SHOWN_SHAPES else ""
                parts.append(f"{len(shapes)} only in the {side}: {shown}{more}")
        errors.append(", ".join(parts))
        equal = False
    elif Counter(reference["ports"]) != Counter(new["ports"]):
        errors.append(f"{macro} pin {name}: the same shapes, grouped into {len(reference['ports'])} PORT blocks in "
                      f"the reference and {len(new['ports'])} in the new abstract")
        equal = False
    return equal


def layer_counts(shapes):
    counts = Counter(shape[0] for shape in shapes)
    return ", ".join(f"{layer} {count}" for layer, count in sorted(counts.items())) or "none"


def compare_macro(name, reference, new, errors, notes):
    same, absent = [], []
    for word in MACRO_STATEMENTS:
        before, after = statement_text(reference["statements"], word), statement_text(new["statements"], word)
        if before != after:
            errors.append(f"{name} {word}: {before} in the reference, {after} in the new abstract")
        elif before == "none":
            absent.append(word)
        else:
            same.append(f"{word} {before}")
    notes.append(f"{name}: equal " + ", ".join(same) + (f"; {', '.join(absent)} in neither file" if absent else ""))

    equal = Counter()
    for pin_name in sorted(set(reference["pins"]) | set(new["pins"])):
        if pin_name not in new["pins"]:
            pin = reference["pins"][pin_name]
            errors.append(f"{name} pin {pin_name}: in the reference (USE {statement_text(pin['statements'], 'USE')}), "
                          "missing from the new abstract")
            continue
        if pin_name not in reference["pins"]:
            pin = new["pins"][pin_name]
            errors.append(f"{name} pin {pin_name}: in the new abstract (USE {statement_text(pin['statements'], 'USE')}), "
                          "not in the reference")
            continue
        if compare_pin(name, pin_name, reference["pins"][pin_name], new["pins"][pin_name], errors):
            use = statement_text(reference["pins"][pin_name]["statements"], "USE")
            equal["supply" if use in SUPPLY_USES else "signal"] += 1

    supplies = sorted(pin_name for pin_name, pin in reference["pins"].items()
                      if statement_text(pin["statements"], "USE") in SUPPLY_USES)
    if not supplies:
        errors.append(f"{name}: the reference has no supply pin (USE POWER or GROUND), so none was compared")
    notes.append(f"{name}: pins compared equal: {sum(equal.values())} of {len(reference['pins'])} in the reference "
                 f"({equal['signal']} signal, {equal['supply']} supply of {', '.join(supplies) or 'none'}), "
                 f"{len(new['pins'])} in the new abstract")

    notes.append(f"{name}: obstruction shapes a layer, reference: {layer_counts(reference['obs'])}")
    notes.append(f"{name}: obstruction shapes a layer, new abstract: {layer_counts(new['obs'])}")
    if Counter(reference["obs"]) != Counter(new["obs"]):
        notes.append(f"{name}: obstructions differ, which is allowed")
    return sum(equal.values())


def compare_header(reference, new, notes):
    before, after = dict(reference["header"]), dict(new["header"])
    for key in sorted(set(before) | set(after)):
        if before.get(key) == after.get(key):
            notes.append(f"header {key} {before[key]}".rstrip() + ": same")
        else:
            notes.append(f"header {key}: {before.get(key, 'none')} in the reference, "
                         f"{after.get(key, 'none')} in the new abstract (allowed)")
    if [comment for _, comment in reference["comments"]] == [comment for _, comment in new["comments"]]:
        for line, comment in reference["comments"]:
            notes.append(f"comment line {line} {comment}: same")
        return
    for side, abstract in (("reference", reference), ("new abstract", new)):
        for line, comment in abstract["comments"]:
            notes.append(f"comment in the {side}, line {line}: {comment} (allowed)")


def compare(reference, new, errors, notes):
    if not reference["macros"]:
        errors.append(f"{reference['path']}: no MACRO in the reference")
    compare_header(reference, new, notes)
    equal = 0
    for name in sorted(set(reference["macros"]) | set(new["macros"])):
        if name not in new["macros"]:
            errors.append(f"MACRO {name}: in the reference, missing from the new abstract")
        elif name not in reference["macros"]:
            errors.append(f"MACRO {name}: in the new abstract, not in the reference")
        else:
            equal += compare_macro(name, reference["macros"][name], new["macros"][name], errors, notes)
    return equal


def main():
    parser = argparse.ArgumentParser(usage=__doc__.split(":", 1)[1].strip())
    parser.add_argument("reference")
    parser.add_argument("new")
    parser.add_argument("--reference-sha256")
    parser.add_argument("--report")
    args = parser.parse_args()

    errors, notes, lines = [], [], []
    equal = 0
    read = {}
    try:
        for role, path in (("reference", args.reference), ("new abstract", args.new)):
            read[role] = read_abstract(path)
            lines.append(f"{role}: {path} sha256 {read[role]['sha256']}")
        if args.reference_sha256 is None:
            notes.append("reference checksum not checked, no --reference-sha256 given")
        elif not re.fullmatch(r"[0-9a-fA-F]{64}", args.reference_sha256):
            errors.append(f"--reference-sha256 {args.reference_sha256} is not a SHA-256 checksum")
        elif read["reference"]["sha256"] != args.reference_sha256.lower():
            errors.append(f"reference checksum {read['reference']['sha256']} is not the expected "
                          f"{args.reference_sha256.lower()}, so the reference is another abstract")
        else:
            notes.append("reference checksum is the expected one")
        if read["reference"]["sha256"] == read["new abstract"]["sha256"]:
            notes.append("the two files are identical byte for byte")
        equal = compare(read["reference"], read["new abstract"], errors, notes)
    except (OSError, ParseError) as error:
        errors.append(str(error))
        for role, path in (("reference", args.reference), ("new abstract", args.new)):
            if role not in read:
                lines.append(f"{role}: {path} not read")

    lines.extend(notes)
    lines.extend(f"error: {error}" for error in errors)
    lines.append(f"pins compared equal: {equal}")
    lines.append(f"differences: {len(errors)}")
    lines.append("COMPARE FAIL" if errors else "COMPARE PASS")
    report = "\n".join(lines) + "\n"
    sys.stdout.write(report)
    if args.report:
        with open(args.report, "w") as stream:
            stream.write(report)
    sys.exit(1 if errors else 0)


if __name__ == "__main__":
    main()
