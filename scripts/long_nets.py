#!/usr/bin/env python3
"""Wire estimate against extraction for the long signal nets of one routed layout."""

import argparse
import math
import re
import sys

SIGNAL_USES = {"SIGNAL", "SCAN", "RESET", "TIEOFF"}
TIE_MASTER = re.compile(r"^TIE(HI|LO)")
PATH_OPTIONS = {"TAPER": 0, "TAPERRULE": 1, "STYLE": 1, "MASK": 1}
NET_OPTIONS = {"SOURCE": 1, "WEIGHT": 1, "NONDEFAULTRULE": 1, "ORIGINAL": 1, "PATTERN": 1,
               "ESTCAP": 1, "FIXEDBUMP": 0}
UNITS = {"F": 1e15, "PF": 1e3, "FF": 1.0, "NF": 1e6, "UF": 1e9,
         "OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6}


class ParseError(Exception):
    pass


def plain(name):
    return re.sub(r"\\(.)", r"\1", name)


def unique_key(keys, name, where):
    key = plain(name)
    if key in keys and keys[key] != name:
        raise ParseError("%s: nets %s and %s have the same name once unescaped" % (where, keys[key], name))
    keys[key] = name
    return key


# routed DEF

def def_statements(path, units):
    """NETS statements of a DEF as (first line, tokens); units gets its distance unit."""
    in_nets = False
    tokens = []
    first = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not in_nets:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units["dbu"] = float(words[3])
                elif words[:1] == ["NETS"]:
                    in_nets = True
                continue
            if words[:2] == ["END", "NETS"]:
                if tokens:
                    raise ParseError("%s:%d: net statement not closed before END NETS" % (path, number))
                return
            for word in words:
                if not tokens:
                    first = number
                tokens.append(word)
                if word == ";":
                    yield first, tokens
                    tokens = []
    if not in_nets:
        raise ParseError("%s: no NETS section" % path)
    raise ParseError("%s: no END NETS" % path)


def read_def(path):
    nets = {}
    keys = {}
    units = {}
    for line, tokens in def_statements(path, units):
        where = "%s:%d" % (path, line)
        if tokens[0] != "-" or len(tokens) < 3:
            raise ParseError("%s: unparsed net statement: %s" % (where, " ".join(tokens[:6])))
        name = tokens[1]
        use = "SIGNAL"
        layers = {}
        position = 2
        instances = []
        while tokens[position] == "(":
            close = tokens.index(")", position)
            if close - position == 3 and tokens[position + 1] != "PIN":
                instances.append(plain(tokens[position + 1]))
            position = close + 1
        while tokens[position] != ";":
            if tokens[position] != "+":
                raise ParseError("%s: net %s: unparsed token %s" % (where, name, tokens[position]))
            key = tokens[position + 1]
            position += 2
            if key == "USE":
                use = tokens[position]
                position += 1
            elif key in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                position = read_wiring(tokens, position, layers, where, name)
            elif key in NET_OPTIONS:
                position += NET_OPTIONS[key]
            elif key == "PROPERTY":
                while tokens[position] not in ("+", ";"):
                    position += 1
            else:
                raise ParseError("%s: net %s: unparsed option + %s" % (where, name, key))
        nets[unique_key(keys, name, path)] = {"name": name, "use": use, "layers": layers, "instances": instances}
    if not units.get("dbu"):
        raise ParseError("%s: no UNITS DISTANCE MICRONS" % path)
    for net in nets.values():
        net["layers"] = {layer: length / units["dbu"] for layer, length in net["layers"].items()}
    return nets


def read_components(path):
    """Master of each placed instance, from the DEF's COMPONENTS section."""
    masters = {}
    in_components = False
    statement = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not in_components:
                if words[:1] == ["COMPONENTS"]:
                    in_components = True
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                return masters
            statement += words
            if statement and statement[-1] == ";":
                if statement[0] != "-" or len(statement) < 3:
                    raise ParseError("%s:%d: unparsed component: %s" % (path, number, " ".join(statement[:4])))
                masters[plain(statement[1])] = statement[2]
                statement = []
    raise ParseError("%s: no COMPONENTS section closed by END COMPONENTS" % path)


def read_wiring(tokens, position, layers, where, name):
    """One wiring statement from its first layer; wires add their length, vias and patches none."""
    while True:
        layer = tokens[position]
        position += 1
        point = None
        after_via = False
        while tokens[position] not in ("NEW", "+", ";"):
            word = tokens[position]
            if word == "(":
                close = tokens.index(")", position)
                values = tokens[position + 1:close]
                position = close + 1
                if len(values) not in (2, 3):
                    raise ParseError("%s: net %s: unparsed point %s" % (where, name, " ".join(values)))
                if after_via:
                    raise ParseError("%s: net %s: wire goes on after a via on %s" % (where, name, layer))
                x = point[0] if values[0] == "*" else int(values[0])
                y = point[1] if values[1] == "*" else int(values[1])
                if point is not None:
                    if x != point[0] and y != point[1]:
                        raise ParseError("%s: net %s: diagonal wire on %s" % (where, name, layer))
                    layers[layer] = layers.get(layer, 0) + abs(x - point[0]) + abs(y - point[1])
                point = (x, y)
            elif word == "RECT":
                close = tokens.index(")", position)
                if close - position != 6:
                    raise ParseError("%s: net %s: unparsed RECT" % (where, name))
                position = close + 1
            elif word == "VIRTUAL":
                raise ParseError("%s: net %s: VIRTUAL wire not handled" % (where, name))
            elif word in PATH_OPTIONS:
                position += 1 + PATH_OPTIONS[word]
            elif point is not None and re.match(r"^[A-Za-z_][\w\[\]]*$", word):
                after_via = True
                position += 1
            else:
                raise ParseError("%s: net %s: unparsed token %s in wiring" % (where, name, word))
        if tokens[position] != "NEW":
            return position
        position += 1


# SPEF

def read_spef(path):
    """Per net: total resistance (ohm), ground and coupling capacitance (fF), header total (fF)."""
    names = {}
    nets = {}
    keys = {}
    units = {}
    section = "header"
    net = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words or words[0].startswith("//"):
                continue
            head = words[0]
            where = "%s:%d" % (path, number)
            if head == "*D_NET":
                if net is not None:
                    raise ParseError("%s: *D_NET inside net %s" % (where, net["name"]))
                if "C" not in units or "R" not in units:
                    raise ParseError("%s: *D_NET before *C_UNIT and *R_UNIT" % where)
                name = names.get(words[1], words[1])
                net = {"name": name, "r": 0.0, "c_ground": 0.0, "c_coupling": 0.0,
                       "c_header": float(words[2]) * units["C"]}
                nets[unique_key(keys, name, path)] = net
                section = "net"
            elif head == "*END":
                if net is None:
                    raise ParseError("%s: *END outside a net" % where)
                net = None
                section = "between"
            elif head in ("*CONN", "*CAP", "*RES"):
                if net is None:
                    raise ParseError("%s: %s outside a net" % (where, head))
                section = head
            elif section == "header" and head in ("*C_UNIT", "*R_UNIT"):
                unit = words[2].upper()
                if unit not in UNITS:
                    raise ParseError("%s: unit %s not handled" % (where, words[2]))
                units[head[1]] = float(words[1]) * UNITS[unit]
            elif section == "header" and head in ("*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM",
                                                   "*VERSION", "*DESIGN_FLOW", "*DIVIDER", "*DELIMITER",
                                                   "*BUS_DELIMITER", "*T_UNIT", "*L_UNIT"):
                continue
            elif head == "*NAME_MAP" and section == "header":
                section = "*NAME_MAP"
            elif head == "*PORTS" and section in ("header", "*NAME_MAP"):
                section = "*PORTS"
            elif section == "*NAME_MAP" and len(words) == 2 and re.match(r"^\*\d+$", head):
                names[head] = words[1]
            elif section == "*PORTS" and len(words) >= 2 and words[1] in ("I", "O", "B"):
                continue
            elif section == "*CONN" and head in ("*P", "*I"):
                continue
            elif section == "*CAP" and len(words) == 3:
                net["c_ground"] += float(words[2]) * units["C"]
            elif section == "*CAP" and len(words) == 4:
                net["c_coupling"] += float(words[3]) * units["C"]
            elif section == "*RES" and len(words) == 4:
                net["r"] += float(words[3]) * units["R"]
            else:
                raise ParseError("%s: unparsed line in %s: %s" % (where, section, line.strip()[:80]))
    if net is not None:
        raise ParseError("%s: net %s not closed by *END" % (path, net["name"]))
    return nets


# figures

def percentile(values, share):
    ordered = sorted(values)
    place = share * (len(ordered) - 1)
    low = math.floor(place)
    high = min(low + 1, len(ordered) - 1)
    return ordered[low] + (ordered[high] - ordered[low]) * (place - low)


def layer_order(layer):
    digits = re.sub(r"\D", "", layer)
    return (int(digits) if digits else 99, layer)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--estimate", required=True, help="SPEF of the wire estimate")
    parser.add_argument("--extracted", required=True, help="SPEF extracted from the same netlist")
    parser.add_argument("--min-length", type=float, default=100.0, help="routed length in um above which a net is long")
    parser.add_argument("--report", required=True, help="text report")
    parser.add_argument("--tsv", required=True, help="one row a long net")
    parser.add_argument("--title", default="Long nets: estimate against extraction")
    parser.add_argument("--worst", type=int, default=20)
    args = parser.parse_args()

    try:
        routed = read_def(args.def_file)
        masters = read_components(args.def_file)
        estimate = read_spef(args.estimate)
        extracted = read_spef(args.extracted)
    except ParseError as error:
        sys.exit("error: %s" % error)

    long_nets = []
    constant_nets = []
    for key, net in routed.items():
        if net["use"] not in SIGNAL_USES or sum(net["layers"].values()) <= args.min_length:
            continue
        unknown = [instance for instance in net["instances"] if instance not in masters]
        if unknown:
            sys.exit("error: net %s: instance %s not among the DEF's components" % (net["name"], unknown[0]))
        # a tie cell's net switches never, so the estimate carries no wire for it
        if any(TIE_MASTER.match(masters[instance]) for instance in net["instances"]):
            constant_nets.append(net["name"])
        else:
            long_nets.append(key)
    missing = []
    for label, spef in (("estimate", estimate), ("extraction", extracted)):
        absent = sorted(routed[key]["name"] for key in long_nets if key not in spef)
        if absent:
            missing.append("%d long net(s) missing from the %s SPEF, first: %s"
                           % (len(absent), label, " ".join(absent[:10])))
    if missing:
        sys.exit("error: " + "\nerror: ".join(missing))
    if not long_nets:
        sys.exit("error: no signal net over %g um in %s" % (args.min_length, args.def_file))

    rows = []
    mix = {}
    for key in long_nets:
        layers = routed[key]["layers"]
        length = sum(layers.values())
        for layer, part in layers.items():
            mix[layer] = mix.get(layer, 0.0) + part
        ext = extracted[key]
        est = estimate[key]
        ext_c = ext["c_ground"] + ext["c_coupling"]
        est_c = est["c_ground"] + est["c_coupling"]
        if ext["r"] <= 0 or ext_c <= 0:
            sys.exit("error: net %s has no extracted resistance or capacitance" % routed[key]["name"])
        rows.append({"net": routed[key]["name"], "length": length, "layers": layers,
                     "ext_r": ext["r"] / length, "ext_c": ext_c / length,
                     "est_r": est["r"] / length, "est_c": est_c / length,
                     "ext_r_total": ext["r"], "ext_c_total": ext_c,
                     "est_r_total": est["r"], "est_c_total": est_c,
                     "r_ratio": est["r"] / ext["r"], "c_ratio": est_c / ext_c})

    layers_seen = sorted(mix, key=layer_order)
    total = sum(row["length"] for row in rows)
    rows.sort(key=lambda row: -max(abs(math.log(row["r_ratio"])), abs(math.log(row["c_ratio"]))))

    with open(args.tsv, "w") as stream:
        stream.write("\t".join(["net", "length_um"] + ["share_" + layer for layer in layers_seen]
                               + ["ext_r_ohm_um", "ext_c_ff_um", "est_r_ohm_um", "est_c_ff_um",
                                  "r_ratio", "c_ratio"]) + "\n")
        for row in sorted(rows, key=lambda row: row["net"]):
            stream.write("\t".join([row["net"], "%.3f" % row["length"]]
                                   + ["%.4f" % (row["layers"].get(layer, 0.0) / row["length"]) for layer in layers_seen]
                                   + ["%.3f" % row["ext_r"], "%.5f" % row["ext_c"],
                                      "%.3f" % row["est_r"], "%.5f" % row["est_c"],
                                      "%.4f" % row["r_ratio"], "%.4f" % row["c_ratio"]]) + "\n")

    text = [args.title, "=" * len(args.title), "",
            "routed DEF       %s" % args.def_file,
            "estimate SPEF    %s" % args.estimate,
            "extracted SPEF   %s" % args.extracted, "",
            "Signal nets routed over %g um: %d, %.1f um in all (%.1f um a net on average)."
            % (args.min_length, len(rows), total, total / len(rows)),
            "Nets of tie cells over %g um, left out since no estimate carries them: %d%s."
            % (args.min_length, len(constant_nets), (" (" + ", ".join(sorted(constant_nets)[:10]) + ")") if constant_nets else ""),
            "R and C a micron are each SPEF's totals of the net over its routed length, so a ratio",
            "(estimate over extraction) is the ratio of the totals. Extracted C holds ground and",
            "coupling capacitance, and R every resistor of the net, vias and pin access among them.", "",
            "Layer mix of the long nets", "",
            "%-6s %12s %7s" % ("layer", "length um", "share")]
    for layer in layers_seen:
        text.append("%-6s %12.1f %6.1f%%" % (layer, mix[layer], 100.0 * mix[layer] / total))

    r_ratios = [row["r_ratio"] for row in rows]
    c_ratios = [row["c_ratio"] for row in rows]
    ext_r = sum(row["ext_r_total"] for row in rows)
    ext_c = sum(row["ext_c_total"] for row in rows)
    est_r = sum(row["est_r_total"] for row in rows)
    est_c = sum(row["est_c_total"] for row in rows)
    text += ["", "Per micron over all long nets", "",
             "%-10s %14s %14s %8s" % ("", "extracted", "estimate", "ratio"),
             "%-10s %14.2f %14.2f %8.3f" % ("R ohm/um", ext_r / total, est_r / total, est_r / ext_r),
             "%-10s %14.4f %14.4f %8.3f" % ("C fF/um", ext_c / total, est_c / total, est_c / ext_c),
             "", "Ratio of estimate over extraction, per net", "",
             "%-6s %8s %8s %8s %12s" % ("", "p10", "median", "p90", "within 10%")]
    for label, ratios in (("R", r_ratios), ("C", c_ratios)):
        within = sum(1 for ratio in ratios if abs(ratio - 1.0) <= 0.10)
        text.append("%-6s %8.3f %8.3f %8.3f %11.1f%%" % (label, percentile(ratios, 0.10), percentile(ratios, 0.50),
                                                         percentile(ratios, 0.90), 100.0 * within / len(ratios)))
    both = sum(1 for row in rows if abs(row["r_ratio"] - 1.0) <= 0.10 and abs(row["c_ratio"] - 1.0) <= 0.10)
    text.append("both   %8s %8s %8s %11.1f%%" % ("", "", "", 100.0 * both / len(rows)))

    text += ["", "Worst %d nets by the larger of the two ratios or their inverses" % min(args.worst, len(rows)), "",
             "%-44s %8s %-22s %8s %8s %8s %8s %6s %6s" % ("net", "um", "main layers", "ext R", "est R",
                                                          "ext C", "est C", "R x", "C x")]
    for row in rows[:args.worst]:
        main_layers = sorted(row["layers"], key=lambda layer: -row["layers"][layer])[:3]
        shares = " ".join("%s %d%%" % (layer, round(100.0 * row["layers"][layer] / row["length"]))
                          for layer in main_layers)
        text.append("%-44s %8.1f %-22s %8.2f %8.2f %8.4f %8.4f %6.2f %6.2f"
                    % (row["net"][:44], row["length"], shares, row["ext_r"], row["est_r"],
                       row["ext_c"], row["est_c"], row["r_ratio"], row["c_ratio"]))
    text.append("")
    text.append("R in ohm and C in fF a micron of routed length.")

    with open(args.report, "w") as stream:
        stream.write("\n".join(text) + "\n")
    print("\n".join(text))


if __name__ == "__main__":
    main()
