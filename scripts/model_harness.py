import argparse
import fnmatch
import re
import sys

DECLARATION = re.compile(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]*);")


def block_ports(netlist, module):
    ports = {}
    inside = False
    with open(netlist) as text:
        for line in text:
            if not inside:
                inside = re.match(r"\s*module\s+%s\b" % re.escape(module), line) is not None
                continue
            if re.match(r"\s*endmodule\b", line):
                break
            found = DECLARATION.match(line)
            if found:
                direction, high, low, names = found.groups()
                for name in names.split(","):
                    name = name.strip()
                    if name:
                        ports[name] = (direction, None if high is None else (int(high), int(low)))
            elif ports and re.match(r"\s*[A-Za-z_\\]\S*\s+\S+\s*\(", line):
                break
    if not ports:
        sys.exit("error: no ports of module %s in %s" % (module, netlist))
    return ports


def bits(name, width):
    if width is None:
        return [(name, name.replace("[", "_").replace("]", ""))]
    high, low = width
    step = -1 if high >= low else 1
    return [("%s[%d]" % (name, bit), "%s_%d" % (name, bit)) for bit in range(high, low + step, step)]


def matches(direction, port, patterns):
    for pattern in patterns:
        wanted, _, glob = pattern.rpartition(":")
        if wanted and {"in": "input", "out": "output"}.get(wanted) != direction:
            continue
        if fnmatch.fnmatchcase(port, glob):
            return True
    return False


def boundary_spef(block_spef, out_path, design, instance, pins):
    names = {}
    section = "header"
    header = []
    written = 0
    net = None
    with open(block_spef) as text, open(out_path, "w") as out:
        for line in text:
            if section != "nets" and line.startswith(("*PORTS", "*D_NET")):
                out.write("".join(header).rstrip() + "\n\n")
                section = "nets"
            if section == "header":
                if line.startswith("*NAME_MAP"):
                    section = "names"
                elif line.startswith("*DESIGN "):
                    header.append('*DESIGN "%s"\n' % design)
                else:
                    header.append(line)
            elif section == "names":
                fields = line.split()
                if len(fields) == 2:
                    names[fields[0]] = fields[1]
            elif line.startswith("*D_NET"):
                net = [line]
            elif net is not None:
                net.append(line)
                if line.startswith("*END"):
                    written += stitched_net(net, names, instance, pins, out)
                    net = None
    return written


def stitched_net(lines, names, instance, pins, out):
    ports = [line.split()[1] for line in lines if line.startswith("*P ")]
    if not ports:
        return 0
    missing = [port for port in ports if port not in pins]
    if missing:
        sys.exit("error: the harness has no pin for port %s" % ", ".join(missing))
    index = lines[0].split()[1]
    name = pins[ports[0]][0]

    def node(text):
        if text in pins:
            return pins[text][1]
        owner, colon, pin = text.partition(":")
        if owner == index:
            return name + colon + pin
        return "%s/%s%s%s" % (instance, names.get(owner, owner), colon, pin)

    connections = []
    members = set(ports)
    grounded = {}
    resistors = []
    section = None
    for line in lines[1:]:
        fields = line.split()
        if not fields:
            continue
        if fields[0] in ("*CONN", "*CAP", "*RES", "*END"):
            section = fields[0]
        elif section == "*CONN" and fields[0] == "*P":
            connections.append(pins[fields[1]][2])
        elif section == "*CONN" and fields[0] == "*I":
            members.add(fields[1])
            connections.append(" ".join(["*I", node(fields[1])] + fields[2:]))
        elif section == "*CAP":
            # a coupling capacitance is kept as ground, as the timer counts it
            own = fields[1]
            if len(fields) == 4 and own not in members and own.partition(":")[0] != index:
                own = fields[2]
            grounded[own] = grounded.get(own, 0.0) + float(fields[-1])
        elif section == "*RES":
            resistors.append("%s %s %s" % (node(fields[1]), node(fields[2]), fields[3]))
    # the harness's own loads of a port, such as its flops' clock pins, sit on the port
    for port in ports:
        for load in pins[port][3]:
            connections.append("*I %s I" % load)
            resistors.append("%s %s 0.001" % (pins[port][1], load))
    out.write("*D_NET %s %s\n*CONN\n" % (name, lines[0].split()[2]))
    out.write("".join(line + "\n" for line in connections))
    out.write("*CAP\n")
    for number, (key, value) in enumerate(grounded.items(), 1):
        out.write("%d %s %.6g\n" % (number, node(key), value))
    out.write("*RES\n")
    for number, resistor in enumerate(resistors, 1):
        out.write("%d %s\n" % (number, resistor))
    out.write("*END\n\n")
    return 1


def harness_sdc(block_sdc, harness_sdc_path):
    kept = ("create_clock", "set_clock_uncertainty", "set_case_analysis", "set_timing_derate")
    lines = [line.rstrip() for line in open(block_sdc) if line.startswith(kept)]
    if not any(line.startswith("create_clock") for line in lines):
        sys.exit("error: no clock in %s" % block_sdc)
    with open(harness_sdc_path, "w") as sdc:
        sdc.write("# written by scripts/model_harness.py from %s\n" % block_sdc)
        sdc.write("\n".join(lines) + "\n")
        sdc.write("set_propagated_clock [all_clocks]\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--module", required=True)
    parser.add_argument("--instance", default="u_block")
    parser.add_argument("--flop", required=True, help="cell with pins CLK, D and QN")
    parser.add_argument("--group", nargs="+", action="append", required=True, metavar="NAME CLOCK PATTERN",
                        help="[in:|out:]PATTERN selects the ports of a group")
    parser.add_argument("--sdc", required=True, help="block constraints that give clocks, uncertainty and derates")
    parser.add_argument("--out", required=True)
    parser.add_argument("--out-sdc", required=True)
    parser.add_argument("--spef", nargs=2, action="append", default=[], metavar=("BLOCK_SPEF", "HARNESS_SPEF"),
                        help="writes the block's port nets tied to the harness pins")
    arguments = parser.parse_args()

    ports = block_ports(arguments.netlist, arguments.module)
    harness = arguments.module + "_harness"
    owner = {}
    for group in arguments.group:
        if len(group) < 3:
            sys.exit("error: group %s needs a clock and a pattern" % group[0])
        name, clock, patterns = group[0], group[1], group[2:]
        if ports.get(clock, ("",))[0] != "input":
            sys.exit("error: group %s: %s is no input of %s" % (name, clock, arguments.module))
        chosen = [port for port, (direction, _) in ports.items()
                  if port != clock and matches(direction, port, patterns)]
        if not chosen:
            sys.exit("error: group %s matches no port" % name)
        for port in chosen:
            if port in owner:
                sys.exit("error: %s is in groups %s and %s" % (port, owner[port][0], name))
            if ports[port][0] == "inout":
                sys.exit("error: %s is bidirectional" % port)
            owner[port] = (name, clock)

    through = [port for port in ports if port not in owner]
    body = []
    counts = {}
    pins = {}
    clocked = {}
    for port, (direction, width) in ports.items():
        if port in through:
            for bit, _ in bits(port, width):
                pins[bit] = (bit, bit, "*P %s %s" % (bit, "I" if direction == "input" else "O"), clocked.setdefault(bit, []))
            continue
        group, clock = owner[port]
        range_text = "" if width is None else "[%d:%d] " % width
        body.append("  wire %s%s;" % (range_text, port))
        side = "launch" if direction == "input" else "capture"
        for bit, label in bits(port, width):
            flop = "%s_%s_%s" % (group, side, label)
            if direction == "input":
                body.append("  %s %s (.CLK(%s), .D(launch_data), .QN(%s));" % (arguments.flop, flop, clock, bit))
                pins[bit] = (bit, flop + ":QN", "*I %s:QN O *D %s" % (flop, arguments.flop), [])
            else:
                body.append("  %s %s (.CLK(%s), .D(%s), .QN());" % (arguments.flop, flop, clock, bit))
                pins[bit] = (bit, flop + ":D", "*I %s:D I *D %s" % (flop, arguments.flop), [])
            clocked.setdefault(clock, []).append("%s:CLK" % flop)
            counts[(group, side)] = counts.get((group, side), 0) + 1

    connections = ",\n".join("    .%s(%s)" % (port, port) for port in ports)
    with open(arguments.out, "w") as verilog:
        verilog.write("// written by scripts/model_harness.py from the ports of %s in %s\n"
                      % (arguments.module, arguments.netlist))
        verilog.write("module %s (%s);\n" % (harness, ", ".join(through + ["launch_data"])))
        for port in through:
            direction, width = ports[port]
            range_text = "" if width is None else "[%d:%d] " % width
            verilog.write("  %s %s%s;\n" % (direction, range_text, port))
        verilog.write("  input launch_data;\n\n")
        verilog.write("\n".join(body) + "\n\n")
        verilog.write("  %s %s (\n%s\n  );\n" % (arguments.module, arguments.instance, connections))
        verilog.write("endmodule\n")

    harness_sdc(arguments.sdc, arguments.out_sdc)
    for block_spef, harness_spef in arguments.spef:
        nets = boundary_spef(block_spef, harness_spef, harness, arguments.instance, pins)
        if nets == 0:
            sys.exit("error: no port net in %s" % block_spef)
        print("%s: %d port nets" % (harness_spef, nets))
    for (group, side), count in sorted(counts.items()):
        print("%s %s %d flops" % (group, side, count))


if __name__ == "__main__":
    main()
