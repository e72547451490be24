#!/usr/bin/env python3

import argparse
import glob
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

PIN_LAYER = "M4"
BIN_UM = 2.0
SLACK_UM = 1e-6
LISTED_MARKERS = 20

# (x, y) to (a x + b y, c x + d y)
ORIENTATIONS = {
    "N": (1, 0, 0, 1),
    "S": (-1, 0, 0, -1),
    "W": (0, -1, 1, 0),
    "E": (0, 1, -1, 0),
    "FN": (-1, 0, 0, 1),
    "FS": (1, 0, 0, -1),
    "FW": (0, 1, 1, 0),
    "FE": (0, -1, -1, 0),
}

NUMBER = r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?"
POINT = NUMBER + "," + NUMBER
POINTS = POINT + "(?:;" + POINT + ")*"
CONTOUR = r"\(" + POINTS + "(?:/" + POINTS + r")*\)"
MARKER_VALUE = re.compile(r"(edge|edge-pair|polygon|box): (" + CONTOUR + r"(?:[/|]" + CONTOUR + r")*)")


class InputError(Exception):
    pass


def transform_point(transform, x, y):
    a, b, c, d, dx, dy = transform
    return a * x + b * y + dx, c * x + d * y + dy


def transform_rect(transform, rect):
    x0, y0 = transform_point(transform, rect[0], rect[1])
    x1, y1 = transform_point(transform, rect[2], rect[3])
    return min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)


# DEF places the lower-left corner of the oriented bounding box at the given point.
def placement(orientation, box, location):
    a, b, c, d = ORIENTATIONS[orientation]
    x0, y0, _, _ = transform_rect((a, b, c, d, 0.0, 0.0), box)
    return a, b, c, d, location[0] - x0, location[1] - y0


def compose(outer, inner):
    a, b, c, d, dx, dy = inner
    oa, ob, oc, od, _, _ = outer
    x, y = transform_point(outer, dx, dy)
    return oa * a + ob * c, oa * b + ob * d, oc * a + od * c, oc * b + od * d, x, y


def def_tokens(line):
    return re.findall(r"[^\s;]+|;", line)


def read_def(path):
    units = None
    die = None
    components = {}
    statement = []
    in_components = False
    finished = False
    with open(path) as file:
        for line in file:
            tokens = def_tokens(line)
            if not in_components:
                if tokens[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(tokens[3])
                elif tokens[:1] == ["DIEAREA"]:
                    if tokens[-1] != ";":
                        raise InputError(f"{path}: DIEAREA over more than one line is not handled")
                    die = [int(token) for token in tokens if re.fullmatch(r"-?\d+", token)]
                elif tokens[:1] == ["COMPONENTS"]:
                    in_components = True
                continue

            if tokens[:2] == ["END", "COMPONENTS"]:
                finished = True
                break
            for token in tokens:
                if token != ";":
                    statement.append(token)
                    continue
                if len(statement) < 3 or statement[0] != "-":
                    raise InputError(f"{path}: component statement not read: {' '.join(statement)}")
                components[statement[1]] = (statement[2], def_location(path, statement))
                statement = []

    if not finished or statement:
        raise InputError(f"{path}: no complete COMPONENTS section")
    if units is None:
        raise InputError(f"{path}: no UNITS DISTANCE MICRONS before COMPONENTS")
    if die is not None:
        if len(die) < 4 or len(die) % 2:
            raise InputError(f"{path}: DIEAREA not read")
        xs = [value / units for value in die[0::2]]
        ys = [value / units for value in die[1::2]]
        die = (min(xs), min(ys), max(xs), max(ys))
    scaled = {}
    for name, (master, location) in components.items():
        if location is not None:
            x, y, orientation = location
            location = (x / units, y / units, orientation)
        scaled[name] = (master, location)
    return die, scaled


def def_location(path, statement):
    for index, token in enumerate(statement):
        if token in ("PLACED", "FIXED", "COVER"):
            words = statement[index + 1:index + 6]
            if len(words) < 5 or words[0] != "(" or words[3] != ")" or words[4] not in ORIENTATIONS:
                raise InputError(f"{path}: placement of {statement[1]} not read: {' '.join(words)}")
            return int(words[1]), int(words[2]), words[4]
    return None


LEF_HEADER = ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "MANUFACTURINGGRID")


def read_lef(path):
    with open(path) as file:
        tokens = iter(re.findall(r"[^\s;]+|;", re.sub(r"#[^\n]*", "", file.read())))

    def rest_of_statement():
        words = []
        for token in tokens:
            if token == ";":
                return words
            words.append(token)
        raise InputError(f"{path}: unfinished statement at the end")

    def next_word():
        word = next(tokens, None)
        if word is None or word == ";":
            raise InputError(f"{path}: name missing at the end of a block")
        return word

    macros = {}
    blocks = []
    macro = None
    layer = None
    for keyword in tokens:
        kind = blocks[-1][0] if blocks else None
        if keyword == "END":
            if not blocks:
                if next_word() != "LIBRARY":
                    raise InputError(f"{path}: END outside a block")
                continue
            kind, name = blocks.pop()
            if name is not None and next_word() != name:
                raise InputError(f"{path}: {kind} {name} is not closed by its name")
            continue

        if kind in ("PROPERTYDEFINITIONS", "UNITS", "OBS"):
            rest_of_statement()
        elif kind is None:
            if keyword == "MACRO":
                name = next_word()
                macro = {"size": None, "rects": []}
                macros[name] = macro
                blocks.append(("MACRO", name))
            elif keyword in ("PROPERTYDEFINITIONS", "UNITS"):
                blocks.append((keyword, keyword))
            elif keyword in LEF_HEADER:
                rest_of_statement()
            else:
                raise InputError(f"{path}: {keyword} outside a macro is not handled")
        elif kind == "MACRO":
            if keyword == "PIN":
                blocks.append(("PIN", next_word()))
            elif keyword == "OBS":
                blocks.append(("OBS", None))
            elif keyword in ("DENSITY", "MACRO", "PORT"):
                raise InputError(f"{path}: {keyword} in macro {blocks[-1][1]} is not handled")
            else:
                words = rest_of_statement()
                if keyword == "SIZE":
                    if len(words) != 3 or words[1] != "BY":
                        raise InputError(f"{path}: SIZE {' '.join(words)} not read")
                    macro["size"] = (float(words[0]), float(words[2]))
                elif keyword == "ORIGIN" and [float(word) for word in words] != [0.0, 0.0]:
                    raise InputError(f"{path}: ORIGIN of {blocks[-1][1]} is not 0 0 and is not handled")
        elif kind == "PIN":
            if keyword == "PORT":
                blocks.append(("PORT", None))
                layer = None
            elif keyword in ("MACRO", "PIN", "OBS"):
                raise InputError(f"{path}: {keyword} inside pin {blocks[-1][1]}")
            else:
                rest_of_statement()
        else:
            words = rest_of_statement()
            if keyword == "LAYER":
                layer = words[0] if words else None
            elif keyword == "RECT":
                values = words[2:] if words[:1] == ["MASK"] else words
                if len(values) != 4:
                    raise InputError(f"{path}: RECT {' '.join(words)} not read")
                if layer == PIN_LAYER:
                    x0, y0, x1, y1 = (float(value) for value in values)
                    macro["rects"].append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
            elif keyword not in ("CLASS", "WIDTH"):
                raise InputError(f"{path}: pin shape {keyword} is not handled")

    if blocks:
        raise InputError(f"{path}: {blocks[-1][0]} {blocks[-1][1] or ''} is not closed")
    if not macros:
        raise InputError(f"{path}: no macro")
    for name, macro in macros.items():
        if macro["size"] is None:
            raise InputError(f"{path}: macro {name} has no SIZE")
        if not macro["rects"]:
            raise InputError(f"{path}: macro {name} has no {PIN_LAYER} pin rectangle")
    return macros


def sram_pin_rects(top_def, partition_defs, lefs):
    macros = {}
    for path in lefs:
        macros.update(read_lef(path))

    _, top_components = read_def(top_def)
    rects = []
    instances = 0
    for master, path in partition_defs:
        die, components = read_def(path)
        if die is None:
            raise InputError(f"{path}: no DIEAREA")
        srams = [(name, entry) for name, entry in components.items() if entry[0] in macros]
        if not srams:
            raise InputError(f"{path}: no component of the SRAM masters {' '.join(sorted(macros))}")
        placed = [(name, location) for name, (component_master, location) in top_components.items()
                  if component_master == master]
        if not placed:
            raise InputError(f"{top_def}: no component of {master}")

        for partition_name, partition_location in placed:
            if partition_location is None:
                raise InputError(f"{top_def}: {partition_name} is not placed")
            x, y, orientation = partition_location
            partition = placement(orientation, die, (x, y))
            for sram_name, (sram_master, sram_location) in srams:
                if sram_location is None:
                    raise InputError(f"{path}: {sram_name} is not placed")
                x, y, orientation = sram_location
                width, height = macros[sram_master]["size"]
                sram = placement(orientation, (0.0, 0.0, width, height), (x, y))
                transform = compose(partition, sram)
                rects.extend(transform_rect(transform, rect) for rect in macros[sram_master]["rects"])
                instances += 1
    return rects, instances


def category_name(text):
    text = (text or "").strip()
    if len(text) >= 2 and text[0] == text[-1] == "'":
        return text[1:-1]
    return text


def marker_box(path, rule, item):
    coordinates = []
    values = item.find("values")
    for value in values if values is not None else []:
        match = MARKER_VALUE.fullmatch((value.text or "").strip())
        if match is None:
            raise InputError(f"{path}: {rule} marker value not read: {value.text}")
        numbers = [float(number) for number in re.findall(NUMBER, match.group(2))]
        coordinates.extend(zip(numbers[0::2], numbers[1::2]))
    if not coordinates:
        raise InputError(f"{path}: {rule} marker without geometry")
    xs = [x for x, _ in coordinates]
    ys = [y for _, y in coordinates]
    return min(xs), min(ys), max(xs), max(ys)


def read_markers(drc_folder, rules):
    paths = sorted(glob.glob(os.path.join(drc_folder, "window*.lyrdb")))
    if not paths:
        raise InputError(f"{drc_folder}: no window*.lyrdb")
    markers = {rule: {} for rule in rules}
    for path in paths:
        try:
            root = ElementTree.parse(path).getroot()
        except ElementTree.ParseError as error:
            raise InputError(f"{path}: {error}")
        top_cell = root.findtext("top-cell")
        items = root.find("items")
        if root.tag != "report-database" or not top_cell or items is None:
            raise InputError(f"{path}: not a report database with a top cell and items")

        for item in items:
            rule = category_name(item.findtext("category"))
            if rule not in markers:
                continue
            # coordinates are only the top's when the marker sits in the top cell
            if item.findtext("cell") != top_cell:
                raise InputError(f"{path}: {rule} marker in cell {item.findtext('cell')}, not {top_cell}")
            box = marker_box(path, rule, item)
            key = tuple(round(value, 4) for value in box)
            markers[rule].setdefault(key, (box, os.path.basename(path)))
    return len(paths), markers


def pin_bins(rects, distance):
    bins = {}
    for rect in rects:
        grown = (rect[0] - distance, rect[1] - distance, rect[2] + distance, rect[3] + distance)
        for column in range(int(grown[0] // BIN_UM), int(grown[2] // BIN_UM) + 1):
            for row in range(int(grown[1] // BIN_UM), int(grown[3] // BIN_UM) + 1):
                bins.setdefault((column, row), []).append(grown)
    return bins


def on_pin(bins, box):
    for grown in bins.get((int(box[0] // BIN_UM), int(box[1] // BIN_UM)), []):
        if (grown[0] - SLACK_UM <= box[0] and grown[1] - SLACK_UM <= box[1]
                and box[2] <= grown[2] + SLACK_UM and box[3] <= grown[3] + SLACK_UM):
            return True
    return False


def partition_argument(text):
    master, separator, path = text.partition("=")
    if not separator or not master or not path:
        raise argparse.ArgumentTypeError(f"expected MASTER=DEF, got {text}")
    return master, path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--drc", required=True, help="folder with the deck's window*.lyrdb")
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--partition", action="append", type=partition_argument, required=True,
                        metavar="MASTER=DEF")
    parser.add_argument("--lef", action="append", required=True, help="an SRAM abstract")
    parser.add_argument("--distance", type=float, default=0.05,
                        help="um by which a marker may stand off an SRAM pin, default 0.05: a spacing "
                             "marker can lie on the shape that faces a pin, up to M4.S.2's 40 nm from it")
    parser.add_argument("rules", nargs="+")
    arguments = parser.parse_args()

    try:
        rects, instances = sram_pin_rects(arguments.top_def, arguments.partition, arguments.lef)
        windows, markers = read_markers(arguments.drc, arguments.rules)
    except (InputError, OSError, ValueError) as error:
        print(f"error: {error}")
        print("DRC SRAM PINS FAIL")
        return 1

    print(f"{windows} window reports, {instances} SRAM instances, {len(rects)} {PIN_LAYER} pin rectangles, "
          f"distance {arguments.distance:g} um")
    bins = pin_bins(rects, arguments.distance)
    passed = True
    for rule in arguments.rules:
        elsewhere = [(box, window) for box, window in markers[rule].values() if not on_pin(bins, box)]
        found = len(markers[rule])
        print(f"{rule}: markers {found}, on SRAM pins {found - len(elsewhere)}, elsewhere {len(elsewhere)}")
        if found == 0:
            print(f"error: {rule} has no marker in any window report")
            passed = False
        for box, window in sorted(elsewhere)[:LISTED_MARKERS]:
            print(f"  {rule} at ({box[0]:.3f}, {box[1]:.3f}) ({box[2]:.3f}, {box[3]:.3f}) in {window}")
        if len(elsewhere) > LISTED_MARKERS:
            print(f"  and {len(elsewhere) - LISTED_MARKERS} more")
        if elsewhere:
            passed = False

    print("DRC SRAM PINS PASS" if passed else "DRC SRAM PINS FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
