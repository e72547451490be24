#!/usr/bin/env python3
"""Spare cells of the top in a final DEF and netlist, against the list that placement wrote."""

import argparse
import math
import re
import sys
from collections import Counter, defaultdict

BUFFERS = ("BUF", "HB")
INVERTERS = ("INV", "CKINV")


class Fail(Exception):
    pass


def read_lef(paths):
    macros = {}
    sites = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "SITE" and macro is None and len(words) == 2:
                    site = words[1]
                    for line in handle:
                        size = line.split()
                        if size and size[0] == "SIZE":
                            sites[site] = (float(size[1]), float(size[3]))
                            break
                elif words[0] == "MACRO":
                    macro = {"size": None, "pins": {}}
                    macros[words[1]] = macro
                elif macro is not None and words[0] == "SIZE" and pin is None:
                    macro["size"] = (float(words[1]), float(words[3]))
                elif macro is not None and words[0] == "PIN":
                    pin = words[1]
                elif macro is not None and pin is not None and words[0] == "DIRECTION":
                    macro["pins"][pin] = words[1].lower()
                elif words[0] == "END" and len(words) == 2 and pin is not None and words[1] == pin:
                    pin = None
    return macros, sites


def read_spare_list(path):
    groups = {}
    reach = room = None
    group = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "reach" and len(words) == 7 and words[2] == "room":
                reach = float(words[1])
                room = tuple(float(value) for value in words[3:7])
            elif words[0] == "group" and len(words) == 4:
                group = words[1]
                groups[group] = {"cells": {}}
            elif words[0] == "cell" and len(words) == 3 and group is not None:
                groups[group]["cells"][words[1]] = words[2]
            else:
                raise Fail(f"{path}:{number}: line not understood: {line.strip()}")
    if reach is None or not groups:
        raise Fail(f"{path}: no reach, room or groups")
    return reach, room, groups


def def_statements(path, section):
    """Statements of one DEF section, each as its words."""
    inside = False
    current = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if not inside:
                if stripped.startswith(section + " "):
                    inside = True
                continue
            if stripped.startswith("END " + section):
                return
            current.extend(stripped.split())
            if current and current[-1] == ";":
                yield current
                current = []
    if not inside:
        raise Fail(f"{path}: no {section} section")
    raise Fail(f"{path}: {section} section does not end")


def read_def(path):
    rows = []
    units = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "ROW":
                # ROW name site x y orient DO n BY 1 STEP sx sy ;
                rows.append((words[2], int(words[3]), int(words[4]), int(words[7]), int(words[11])))
            elif words[0] == "COMPONENTS":
                break
    if units is None or not rows:
        raise Fail(f"{path}: no UNITS or no ROW statements")
    components = {}
    for words in def_statements(path, "COMPONENTS"):
        name = words[1].replace("\\", "")
        status = x = y = orient = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER", "UNPLACED"):
                status = word
                if word != "UNPLACED":
                    x, y, orient = int(words[index + 2]), int(words[index + 3]), words[index + 5]
        components[name] = {"master": words[2], "status": status, "x": x, "y": y, "orient": orient}
    return units, rows, components


def read_netlist(path, macros):
    """Instances with their pins' nets, and each net's drivers and loads."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    instances = {}
    drivers = defaultdict(list)
    loads = defaultdict(list)
    ports = {}
    statement = re.compile(r"\s*(\S+)\s+(\\\S+|[^\s(]+)\s*\((.*)\)\s*$", re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
    for body in text.split(";"):
        body = body.strip()
        if not body or body.startswith(("module", "endmodule", "wire", "assign")):
            if body.startswith("assign"):
                left, right = body[len("assign"):].split("=", 1)
                drivers[clean(left)].append(("assign", clean(right), None))
                loads[clean(right)].append(("assign", clean(left), None))
            continue
        if body.startswith(("input", "output", "inout")):
            match = re.match(r"(input|output|inout)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", body, re.S)
            for name in match.group(5).split(","):
                name = clean(name)
                bits = [name]
                if match.group(2):
                    high, low = int(match.group(3)), int(match.group(4))
                    bits = [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
                for bit in bits:
                    ports[bit] = match.group(1)
                    if match.group(1) == "input":
                        drivers[bit].append(("port", bit, None))
                    else:
                        loads[bit].append(("port", bit, None))
            continue
        match = statement.match(body)
        if not match:
            raise Fail(f"{path}: statement not understood: {body[:100]}")
        master, name, pins_text = match.groups()
        name = clean(name)
        pins = {}
        for pin, net in connection.findall(pins_text):
            net = clean(net)
            if not net:
                continue
            pins[pin] = net
            direction = macros.get(master, {"pins": {}})["pins"].get(pin)
            if direction == "output":
                drivers[net].append(("cell", name, pin))
            elif direction == "input":
                loads[net].append(("cell", name, pin))
        instances[name] = (master, pins)
    return instances, drivers, loads, ports


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:].strip()
    return name.replace("\\", "")


def trace_back(net, instances, drivers, limit=64, source=False):
    """The port behind a net through buffers and inverters, and the number of inversions; with
    source, the first driver that is neither."""
    inversions = 0
    for _ in range(limit):
        found = drivers.get(net, [])
        if len(found) != 1:
            return None, inversions
        kind, name, pin = found[0]
        if kind == "port":
            return (found[0] if source else name), inversions
        if kind == "assign":
            net = name
            continue
        master, pins = instances[name]
        if master.startswith(INVERTERS):
            inversions += 1
        elif not master.startswith(BUFFERS):
            return (found[0] if source else None), inversions
        net = pins.get("A")
        if net is None:
            return None, inversions
    return None, inversions


def chain_loads(net, instances, loads, ports, limit=64):
    """What a scan output reaches through buffers and inverters: SI pins and ports."""
    reached = []
    stack = [(net, 0)]
    while stack:
        current, depth = stack.pop()
        for kind, name, pin in loads.get(current, []):
            if kind == "assign":
                if name in ports:
                    reached.append(("port", name, None))
                elif depth < limit:
                    stack.append((name, depth + 1))
                continue
            if kind == "cell" and instances[name][0].startswith(BUFFERS + INVERTERS) and depth < limit:
                output = instances[name][1].get("Y")
                if output:
                    stack.append((output, depth + 1))
                    continue
            reached.append((kind, name, pin))
    return reached


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
    parser.add_argument("--netlist", required=True, help="final netlist")
    parser.add_argument("--spares", required=True, help="spare_cells.txt written by the placement step")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the cells and partitions")
    parser.add_argument("--clock", default="clk", help="port of the spare flops' clock")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--grid", type=float, default=2.0, help="spacing of the measured points, um")
    arguments = parser.parse_args()

    misses = []
    macros, sites = read_lef(arguments.lef)
    reach, room, groups = read_spare_list(arguments.spares)
    units, rows, components = read_def(arguments.def_file)
    instances, drivers, loads, ports = read_netlist(arguments.netlist, macros)

    # groups and their cells
    kinds = Counter()
    centres = {}
    found_groups = 0
    for group, info in groups.items():
        present = []
        for name, master in info["cells"].items():
            component = components.get(name)
            if component is None:
                misses.append(f"{group}: {name} missing from the DEF")
                continue
            if component["master"] != master:
                misses.append(f"{group}: {name} is {component['master']}, listed as {master}")
            if component["status"] != "FIXED":
                misses.append(f"{group}: {name} is {component['status']}, not FIXED")
            if name not in instances:
                misses.append(f"{group}: {name} missing from the netlist")
                continue
            macro = macros.get(component["master"])
            if macro is None or macro["size"] is None:
                raise Fail(f"no LEF size for {component['master']}")
            width, height = macro["size"]
            if component["orient"] in ("E", "W", "FE", "FW"):
                width, height = height, width
            present.append((component["x"] / units + width / 2, component["y"] / units + height / 2))
            kinds[component["master"]] += 1
        if len(present) == len(info["cells"]):
            found_groups += 1
        if present:
            centres[group] = (sum(x for x, _ in present) / len(present), sum(y for _, y in present) / len(present))
    extra = sorted(name for name in components if name.startswith("spare_")
                   and not any(name in info["cells"] for info in groups.values()))
    for name in extra:
        misses.append(f"{name} is in the DEF but on no group's list")

    # connections
    tie_nets = set()
    for net, found in drivers.items():
        for kind, name, pin in found:
            if kind == "cell" and instances[name][0].startswith(("TIELO", "TIEHI")):
                tie_nets.add(net)
    for group, info in groups.items():
        for name in info["cells"]:
            if name not in instances:
                continue
            master, pins = instances[name]
            directions = macros.get(master, {"pins": {}})["pins"]
            if not directions:
                raise Fail(f"no LEF pins for {master}")
            flop = master.startswith("SDFH")
            for pin, direction in sorted(directions.items()):
                net = pins.get(pin)
                if direction == "input":
                    if flop and pin == "CLK":
                        port, _ = trace_back(net, instances, drivers) if net else (None, 0)
                        if port != arguments.clock:
                            misses.append(f"{name}/CLK is on {net}, not on the {arguments.clock} tree")
                    elif flop and pin == "SE":
                        port, inversions = trace_back(net, instances, drivers) if net else (None, 0)
                        if port != arguments.scan_enable or inversions % 2:
                            misses.append(f"{name}/SE is on {net}, not on {arguments.scan_enable} in its own polarity")
                    elif flop and pin == "SI":
                        source, _ = trace_back(net, instances, drivers, source=True) if net else (None, 0)
                        on_chain = source is not None and (
                            source[0] == "port" or (source[0] == "cell" and source[2] == "QN"
                                                    and instances[source[1]][0].startswith("SDFH")))
                        if not on_chain:
                            misses.append(f"{name}/SI is on {net}, which no port or scan flop drives")
                    elif net not in tie_nets:
                        misses.append(f"{name}/{pin} is on {net}, not on a tie cell")
                elif direction == "output":
                    reached = [item for item in loads.get(net, []) if item[1] != name] if net else []
                    if flop and pin == "QN":
                        chained = chain_loads(net, instances, loads, ports) if net else []
                        if not chained or any(not ((kind == "cell" and pin_name == "SI") or kind == "port")
                                              for kind, _, pin_name in chained):
                            misses.append(f"{name}/QN drives {len(chained)} pins, not the next element of a chain")
                    elif master.startswith(("TIELO", "TIEHI")):
                        continue
                    elif reached:
                        misses.append(f"{name}/{pin} drives {len(reached)} pins, where spare outputs are open")

    # rows of the top, less the partitions and the scoreboard's room
    partitions = []
    for name, component in components.items():
        macro = macros.get(component["master"])
        if macro and component["master"].startswith("zsc_") and component["x"] is not None:
            width, height = macro["size"]
            x, y = component["x"] / units, component["y"] / units
            partitions.append((x, y, x + width, y + height))
    if not partitions:
        misses.append("no partitions found in the DEF; the rows cannot be measured without them")

    def outside(x, y):
        if room[0] <= x <= room[2] and room[1] <= y <= room[3]:
            return False
        return not any(x1 <= x <= x2 and y1 <= y <= y2 for x1, y1, x2, y2 in partitions)

    worst = (0.0, None)
    points = 0
    centre_list = list(centres.items())
    for site, x, y, count, step in rows:
        if site not in sites:
            raise Fail(f"no LEF size for site {site}")
        height = sites[site][1]
        low = x / units
        high = (x + count * step) / units
        centre_y = y / units + height / 2
        xs = [low + index * arguments.grid for index in range(int((high - low) / arguments.grid) + 1)] + [high]
        for px in xs:
            if not outside(px, centre_y):
                continue
            points += 1
            nearest = min((math.hypot(cx - px, cy - centre_y), group) for group, (cx, cy) in centre_list) \
                if centre_list else (math.inf, None)
            if nearest[0] > worst[0]:
                worst = (nearest[0], (px, centre_y, nearest[1]))
    if points == 0:
        misses.append("no row points measured")
    if worst[0] > reach:
        px, py, group = worst[1]
        misses.append(f"row point ({px:.1f}, {py:.1f}) um is {worst[0]:.1f} um from the nearest group ({group}), "
                      f"over {reach:g}")

    print(f"spare groups: {found_groups} complete of {len(groups)} listed")
    print(f"spare cells: {sum(kinds.values())} of {sum(len(info['cells']) for info in groups.values())} listed")
    for master, count in sorted(kinds.items()):
        print(f"  {master} {count}")
    if worst[1] is not None:
        px, py, group = worst[1]
        print(f"row points measured: {points}, worst {worst[0]:.1f} um at ({px:.1f}, {py:.1f}) from {group}, "
              f"limit {reach:g}")
    for miss in misses[:40]:
        print(f"MISS {miss}")
    if len(misses) > 40:
        print(f"MISS and {len(misses) - 40} more")
    print("FAIL spares" if misses else "PASS spares")
    return 1 if misses else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Fail, OSError, ValueError, KeyError, IndexError) as error:
        print(f"ERROR spares: {error}")
        print("FAIL spares")
        sys.exit(2)
