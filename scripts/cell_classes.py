#!/usr/bin/env python3
"""The top's own cells and power by class, from a final netlist and DEF and the sign-off power.

Every instance of the final DEF and netlist falls in exactly one class, by the rules below in
this order of precedence (an instance that two rules match takes the first, and the report
counts such overlaps); an instance that no rule matches is an error: it is printed and the
script exits 1, with no report written.

  partition       master of a partition (zsc_bank, zsc_codec): a line of its own, not own logic
  filler          FILLER*, DECAP*: counted apart, not in the totals of own logic
  tap_tie         TAPCELL* (tap), TIEHI*/TIELO* (tie)
  spare           name spare_*
  eco_patch       in an ECO revision, an instance absent from the parent's final netlist, and
                  any instance named after a revision (ecoN_*), split by revision and name family
  clock_tree      a cell whose output pin is on a net that the DEF marks USE CLOCK
  scan_flop       a register of the synthesised netlist (a sequential master there); split into
                  SDFH* scan flops and registers without scan (the reset synchronizers' DFFASRHQN)
  synth_logic     any other instance whose name the synthesised netlist has
  hold            name hold<N>: split by the endpoint it protects and by the step that added it
  repair          names of the layout tool's repairs (rebuffer, split, load_slew, max_length,
                  wire, fanout, port_buffer, input/output, clone, remap): split by family and step

Hold buffers by endpoint: the chain of buffers and inverters that a hold buffer drives is
followed to the pins where it ends. 'scan input' where every end is a scan flop's SI pin or a
partition's scan_in pin; 'quad input register' where the buffer reads a net that the quad_*
input ports reach through logic and the logic after it reaches the data pin of a quad input
register, split by the registers' name families; 'other' otherwise, split by what the logic
after it reaches (registers, partition inputs, output ports). The quad input registers are the
registers whose data pins the quad_* input ports reach through logic alone (the ports' forward
cone, cut at registers and partitions). The report lists them by family with each family's
count of registers: on release 1.0.1, 1,392 of the 1,400 g_pipe[*].u_pipe_input registers, and
also 596 g_pipe[*].u_return_path registers and the 28 of u_slot_usage, which the ports reach
through the pipes' handshake logic.

Steps: each instance goes to the first stage whose instance list holds it (stage lists in order,
NAME=FILE, a dump of a layout database as 'name master' lines or a Verilog netlist); one in no
list goes to the final stage (--final-stage). For an ECO revision the parent's final netlist is
the stage before the revision, and the revision's own cells are those it added.

Power: the sign-off run's per-instance table (instance cell internal_w switching_w leakage_w
total_w) summed by class and by kind; clock is the clock_tree class's total. Rows that match no
instance, instances without a row and rows whose cell differs from the master are reported.

Output: a plain-text report and a TSV of the same figures (section, class, split, step, cells,
barred, internal_mw, switching_mw, leakage_mw, total_mw) for comparing runs.
"""

import argparse
import collections
import json
import os
import re
import sys

sys.dont_write_bytecode = True  # no __pycache__ beside the scripts
from gate_netlist import barred_by, plain_name, read_netlist, read_patterns  # noqa: E402

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "SN", "CON", "H", "L"}  # the ASAP7 cells' outputs
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)")
BUFFER_LIKE = re.compile(r"^(BUF|INV|HB\d|CKINV|CKBUF)")
FILLER = re.compile(r"^(FILLER|DECAP)")
TAP = re.compile(r"^TAPCELL")
TIE = re.compile(r"^TIE(HI|LO)")
HOLD = re.compile(r"^hold\d+$")
SPARE = re.compile(r"^spare_")
ECO_NAME = re.compile(r"^(eco\d+)_([a-z]+?)(?:_?\d+)$")
REPAIR_FAMILIES = [
    ("rebuffer", re.compile(r"^rebuffer\d+$"), "setup repair: rebuffering"),
    ("split", re.compile(r"^split\d+$"), "setup repair: split loads"),
    ("clone", re.compile(r"^clone\d+$"), "setup repair: cloned gates"),
    ("remap", re.compile(r"^remap\d+$"), "setup repair: remapped gates"),
    ("load_slew", re.compile(r"^load_slew\d+$"), "slew/cap repair of loads"),
    ("max_length", re.compile(r"^(max_length|wire)\d+$"), "wire length repair"),
    ("fanout", re.compile(r"^fanout\d+$"), "fanout repair"),
    ("port_buffer", re.compile(r"^port_buffer\d*$"), "port buffers"),
    ("input_output", re.compile(r"^(input|output)\d+$"), "port buffers of the placement"),
]
CLASSES = [
    ("partition", "partitions (hardened blocks)"),
    ("filler", "filler and decap (apart)"),
    ("tap_tie", "tap and tie cells"),
    ("spare", "spare cells"),
    ("eco_patch", "ECO patch cells"),
    ("clock_tree", "clock tree cells"),
    ("scan_flop", "scan flops (registers)"),
    ("synth_logic", "synthesised logic"),
    ("hold", "hold buffers"),
    ("repair", "repeaters and repair buffers"),
]
CLASS_TITLE = dict(CLASSES)
OWN = [name for name, _ in CLASSES if name not in ("partition", "filler")]
KINDS = ("internal", "switching", "leakage", "total")


class ClassError(Exception):
    pass


def read_def(path):
    """Components {name: (master, status)} and the clock nets {net: [(instance, pin)]} of a DEF."""
    components, clock_nets, all_nets = {}, {}, 0
    section = None
    statement = []

    def finish_net(text):
        head = text.split("+ ROUTED")[0].split("+ FIXED")[0]
        name = plain_name(head.split()[1])
        use = re.search(r"\+\s*USE\s+(\w+)", head)
        if use and use.group(1) == "CLOCK":
            pairs = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head.split("+")[0])
            clock_nets[name] = [(plain_name(a), plain_name(b)) for a, b in pairs]

    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("COMPONENTS "):
                    section = "components"
                elif stripped.startswith("NETS "):
                    section = "nets"
                continue
            if stripped.startswith("END COMPONENTS") or stripped.startswith("END NETS"):
                section = None
                continue
            if section == "components":
                if stripped.startswith("- "):
                    statement = [stripped]
                elif statement:
                    statement.append(stripped)
                if statement and stripped.endswith(";"):
                    text = " ".join(statement)
                    words = text.split()
                    status = re.search(r"\+\s*(PLACED|FIXED|COVER|UNPLACED)", text)
                    components[plain_name(words[1])] = (words[2], status.group(1) if status else "UNPLACED")
                    statement = []
            elif section == "nets":
                if stripped.startswith("- "):
                    if statement:
                        finish_net(" ".join(statement))
                    all_nets += 1
                    statement = [stripped]
                elif statement:
                    # only the head of a net matters: its pins and its USE
                    if "+ ROUTED" in stripped or "+ FIXED" in stripped or stripped.startswith("NEW "):
                        finish_net(" ".join(statement))
                        statement = []
                    else:
                        statement.append(stripped)
                if statement and stripped.endswith(";"):
                    finish_net(" ".join(statement))
                    statement = []
    if not components:
        raise ClassError(f"{path}: no COMPONENTS")
    return components, clock_nets, all_nets


def read_list(path):
    """Instances {name: master} of a stage: a Verilog netlist, or 'name master' lines of a
    database dump."""
    if path.endswith(".v"):
        return read_netlist(path, pins=False).masters()
    names = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if len(words) != 2:
                raise ClassError(f"{path}:{number}: not 'name master'")
            names[plain_name(words[0])] = words[1]
    return names


def read_power(path):
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        expected = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
        if header != expected:
            raise ClassError(f"{path}: columns {header}, not {expected}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise ClassError(f"{path}:{number}: {len(fields)} columns")
            name = plain_name(fields[0])
            if name in rows:
                raise ClassError(f"{path}:{number}: {name} twice")
            rows[name] = (fields[1], tuple(float(value) * 1e3 for value in fields[2:]))  # mW
    return rows


class Graph:
    """Connectivity of the final netlist: the driver and the loads of each net."""

    def __init__(self, module, partition_masters):
        self.module = module
        self.drivers = collections.defaultdict(list)
        self.loads = collections.defaultdict(list)
        self.outputs = collections.defaultdict(list)  # instance -> nets it drives
        self.inputs = collections.defaultdict(list)  # instance -> nets it reads
        partition_pins = []
        for instance, (master, pins) in module.instances.items():
            partition = master in partition_masters
            for pin, nets in pins.items():
                for net in nets:
                    if net is None:
                        continue
                    if partition:
                        partition_pins.append((net, instance, pin))
                    elif pin in OUTPUT_PINS:
                        self.drivers[net].append((instance, pin))
                        self.outputs[instance].append(net)
                    else:
                        self.loads[net].append((instance, pin))
                        self.inputs[instance].append(net)
        for port, direction in module.ports.items():
            if direction == "input":
                self.drivers[port].append(("PIN", port))
            else:
                self.loads[port].append(("PIN", port))
        # a partition pin drives a net that nothing else drives, and is a load of any other
        for net, instance, pin in partition_pins:
            if self.drivers.get(net):
                self.loads[net].append((instance, pin))
            else:
                self.drivers[net].append((instance, pin))
                self.outputs[instance].append(net)


# endpoint kinds of the logic after a net
QUAD_REG, OTHER_REG, SCAN_SI, PART_SCAN, PART_OTHER, OUT_PORT = (1, 2, 4, 8, 16, 32)


def analyse(args):
    patterns = read_patterns(args.dont_use)
    partition_masters = set(args.partition_master)
    module = read_netlist(args.netlist, args.top)
    components, clock_nets, net_count = read_def(args.def_file)
    masters = {name: (component[0]) for name, component in components.items()}
    odd = []  # lines of the report's 'odd' section

    # the netlist and the DEF hold the same logic; the DEF adds the physical-only cells
    netlist_masters = module.masters()
    only_netlist = sorted(set(netlist_masters) - set(masters))
    only_def = sorted(name for name in set(masters) - set(netlist_masters)
                      if not (FILLER.match(masters[name]) or TAP.match(masters[name])))
    differ = sorted(name for name in set(netlist_masters) & set(masters) if netlist_masters[name] != masters[name])
    for name in only_netlist:
        masters[name] = netlist_masters[name]
    if only_netlist:
        odd.append(f"{len(only_netlist)} netlist instances absent from the DEF: {' '.join(only_netlist[:10])}")
    if only_def:
        odd.append(f"{len(only_def)} DEF components with function absent from the netlist: {' '.join(only_def[:10])}")
    if differ:
        odd.append(f"{len(differ)} instances whose master differs between netlist and DEF: {' '.join(differ[:10])}")
    unplaced = sorted(name for name, component in components.items() if component[1] == "UNPLACED")
    if unplaced:
        odd.append(f"{len(unplaced)} unplaced components: {' '.join(unplaced[:10])}")

    synth_masters = {}
    for path in args.synth:
        for name, master in read_netlist(path, args.top, pins=False).masters().items():
            synth_masters.setdefault(name, master)

    parent = None
    if args.parent:
        parent = read_list(args.parent)
    stages = []
    for item in args.stage:
        if "=" not in item:
            raise ClassError(f"--stage {item}: not NAME=FILE")
        name, path = item.split("=", 1)
        stages.append((name, read_list(path)))
    if parent is not None:
        stages.append((args.parent_stage, parent))
    stage_names = [name for name, _ in stages] + [args.final_stage]

    def step_of(instance):
        for name, names in stages:
            if instance in names:
                return name
        return args.final_stage

    def barred_since(instance):
        """The first stage at which an instance carries a barred master."""
        for name, names in stages:
            if instance in names and barred_by(names[instance], patterns):
                return name
        return args.final_stage

    graph = Graph(module, partition_masters)

    # clock nets: those the DEF marks, checked against a trace from the clock ports through
    # buffers and inverters
    clock_drivers = collections.defaultdict(set)
    for net, pins in clock_nets.items():
        for instance, pin in pins:
            if instance != "PIN" and pin in OUTPUT_PINS and masters.get(instance) not in partition_masters:
                clock_drivers[instance].add(net)
    clock_ports = sorted({pin for pins in clock_nets.values() for instance, pin in pins if instance == "PIN"})
    traced, frontier = set(), list(clock_ports)
    while frontier:
        net = frontier.pop()
        if net in traced:
            continue
        traced.add(net)
        for instance, pin in graph.loads.get(net, []):
            if instance != "PIN" and BUFFER_LIKE.match(masters.get(instance, "")):
                frontier.extend(graph.outputs.get(instance, []))
    marked = set(clock_nets)
    clock_check = [f"{len(marked)} nets marked USE CLOCK in the DEF, from the ports {' '.join(clock_ports)}; "
                   f"{len(traced)} nets reached from those ports through buffers and inverters"]
    if traced - marked:
        extra = sorted(traced - marked)
        odd.append(f"{len(extra)} nets of the traced clock network not marked USE CLOCK: {' '.join(extra[:10])}")
        clock_check.append(f"traced but not marked: {len(extra)}")
    if marked - traced:
        extra = sorted(marked - traced)
        odd.append(f"{len(extra)} USE CLOCK nets not reached from the clock ports: {' '.join(extra[:10])}")
        clock_check.append(f"marked but not traced: {len(extra)}")
    if traced == marked:
        clock_check.append("the two sets are the same")
    clock_masters = collections.Counter(masters[name] for name in clock_drivers)
    not_buffers = sorted(name for name in clock_drivers if not BUFFER_LIKE.match(masters[name]))
    if not_buffers:
        odd.append(f"{len(not_buffers)} cells driving a clock net are not buffers or inverters: "
                   + " ".join(f"{name} ({masters[name]})" for name in not_buffers[:10]))

    # cells whose outputs reach no load (spare cells are meant to be such)
    loadless = sorted(name for name, nets in graph.outputs.items()
                      if masters.get(name) not in partition_masters and not SPARE.match(name)
                      and not any(graph.loads.get(net) for net in nets))
    if loadless:
        odd.append(f"{len(loadless)} cells drive no load: "
                   + " ".join(f"{name} ({masters[name]})" for name in loadless[:10]))

    # registers of the final netlist: sequential masters
    registers = {name for name, master in masters.items() if SEQUENTIAL.match(master)}

    # quad input registers: data pins that the quad_* input ports reach through logic alone
    quad_ports = sorted(port for port, direction in module.ports.items()
                        if direction == "input" and port.startswith("quad_"))
    quad_registers, seen, frontier = set(), set(), list(quad_ports)
    while frontier:
        net = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in graph.loads.get(net, []):
            if instance == "PIN" or masters.get(instance) in partition_masters:
                continue
            if instance in registers:
                if pin not in ("CLK", "SI", "SE"):
                    quad_registers.add(instance)
                continue
            frontier.extend(graph.outputs.get(instance, []))
    quad_cone = seen

    def family(name):
        return re.sub(r"\[\d+\]", "[*]", name.split("$")[0]).rsplit(".", 1)[0]

    quad_families = collections.Counter(family(name) for name in quad_registers)
    # each family of quad input registers has a bit of its own above the endpoint kinds
    family_bit = {name: 64 << index for index, name in enumerate(sorted(quad_families))}
    quad_bit = {name: family_bit[family(name)] for name in quad_registers}

    # the endpoint kinds of the logic after each net, cut at registers, partitions and ports
    kinds = {}

    def net_kinds(start):
        stack = [(start, False)]
        while stack:
            net, expanded = stack.pop()
            if not expanded and net in kinds:
                continue
            nexts = []
            for instance, pin in graph.loads.get(net, []):
                if instance != "PIN" and instance not in registers and masters.get(instance) not in partition_masters:
                    nexts.extend(graph.outputs.get(instance, []))
            if not expanded:
                kinds[net] = None  # on the stack: a loop through it adds nothing
                stack.append((net, True))
                stack.extend((other, False) for other in nexts if other not in kinds)
                continue
            value = 0
            for instance, pin in graph.loads.get(net, []):
                if instance == "PIN":
                    value |= OUT_PORT
                elif masters.get(instance) in partition_masters:
                    value |= PART_SCAN if pin.startswith("scan_in") else PART_OTHER
                elif instance in registers:
                    if pin == "SI":
                        value |= SCAN_SI
                    elif pin not in ("CLK", "SE"):
                        value |= QUAD_REG | quad_bit[instance] if instance in quad_registers else OTHER_REG
            for other in nexts:
                value |= kinds.get(other) or 0
            kinds[net] = value
        return kinds[start]

    def chain_ends(instance):
        """The pins where the chain of buffers and inverters after an instance ends."""
        ends, seen_cells, frontier = [], set(), [instance]
        while frontier:
            cell = frontier.pop()
            if cell in seen_cells:
                continue
            seen_cells.add(cell)
            for net in graph.outputs.get(cell, []):
                for load, pin in graph.loads.get(net, []):
                    if load != "PIN" and load not in registers and BUFFER_LIKE.match(masters.get(load, "")):
                        frontier.append(load)
                    else:
                        ends.append((load, pin))
        return ends

    def hold_endpoint(instance):
        ends = chain_ends(instance)
        scan = [end for end in ends if (end[0] in registers and end[1] == "SI")
                or (masters.get(end[0]) in partition_masters and end[1].startswith("scan_in"))]
        if ends and len(scan) == len(ends):
            return "scan input"
        value = 0
        for net in graph.outputs.get(instance, []):
            value |= net_kinds(net)
        from_quad = any(net in quad_cone for net in graph.inputs.get(instance, []))
        if value & QUAD_REG and from_quad:
            return "quad input register: " + " and ".join(name for name, bit in family_bit.items() if value & bit)
        reached = [label for bit, label in ((QUAD_REG, "quad input registers, not from the ports"),
                                            (OTHER_REG, "registers"), (PART_OTHER, "partition inputs"),
                                            (OUT_PORT, "output ports"), (SCAN_SI | PART_SCAN, "scan inputs"))
                   if value & bit]
        return "other: " + (" and ".join(reached) if reached else "nothing")

    # the rules
    eco_prefix = args.revision
    rules = []

    def rule(name):
        def register(function):
            rules.append((name, function))
            return function
        return register

    @rule("partition")
    def _(instance, master):
        return "partition" if master in partition_masters else None

    @rule("filler")
    def _(instance, master):
        if FILLER.match(master):
            return "decap" if master.startswith("DECAP") else "filler"
        return None

    @rule("tap_tie")
    def _(instance, master):
        return "tap" if TAP.match(master) else "tie" if TIE.match(master) else None

    @rule("spare")
    def _(instance, master):
        return "spare" if SPARE.match(instance) else None

    @rule("eco_patch")
    def _(instance, master):
        named = ECO_NAME.match(instance)
        if named:
            return f"{named.group(1)} {named.group(2)}"
        # the parent's netlist has no physical-only cells, so those are not taken for added ones
        if parent is not None and instance not in parent and eco_prefix and not (FILLER.match(master) or TAP.match(master)):
            kind = "register" if SEQUENTIAL.match(master) else "cell"
            return f"{eco_prefix} {kind} named by synthesis" if instance in synth_masters else f"{eco_prefix} {kind}"
        return None

    @rule("clock_tree")
    def _(instance, master):
        if instance not in clock_drivers:
            return None
        return re.sub(r"x\d+\w*_ASAP7_75t_(\w+)$", r" (\1)", master) if BUFFER_LIKE.match(master) else master

    @rule("scan_flop")
    def _(instance, master):
        if instance in synth_masters and SEQUENTIAL.match(synth_masters[instance]):
            return "scan flop SDFH" if master.startswith("SDFH") else f"register without scan ({master.split('x')[0]})"
        return None

    @rule("synth_logic")
    def _(instance, master):
        if instance in synth_masters and not SEQUENTIAL.match(synth_masters[instance]):
            return "sequential master" if SEQUENTIAL.match(master) else "logic"
        return None

    @rule("hold")
    def _(instance, master):
        return hold_endpoint(instance) if HOLD.match(instance) else None

    @rule("repair")
    def _(instance, master):
        for family, pattern, _title in REPAIR_FAMILIES:
            if pattern.match(instance):
                return family
        return None

    result = {}
    overlaps = collections.Counter()
    unmatched = []
    for instance in sorted(masters):
        master = masters[instance]
        matches = [(name, split) for name, function in rules for split in [function(instance, master)] if split]
        if not matches:
            unmatched.append(instance)
            continue
        if len(matches) > 1:
            overlaps[tuple(name for name, _ in matches)] += 1
        name, split = matches[0]
        result[instance] = (name, split, master, step_of(instance), barred_by(master, patterns) is not None)
    if unmatched:
        lines = [f"error: no class rule matches {len(unmatched)} instance(s):"]
        lines += [f"  {name} {masters[name]}" for name in unmatched[:50]]
        raise ClassError("\n".join(lines))

    # power
    power = read_power(args.power)
    no_row = sorted(name for name in result if name not in power)
    no_instance = sorted(name for name in power if name not in result)
    cell_differs = sorted(name for name in result if name in power and power[name][0] != result[name][2])
    if no_row:
        odd.append(f"{len(no_row)} instances without a row in the power table: {' '.join(no_row[:10])}")
    if no_instance:
        odd.append(f"{len(no_instance)} power rows that match no instance "
                   f"({sum(power[n][1][3] for n in no_instance):.4f} mW): {' '.join(no_instance[:10])}")
    if cell_differs:
        odd.append(f"{len(cell_differs)} power rows whose cell differs from the master: "
                   + " ".join(f"{n} ({power[n][0]} / {result[n][2]})" for n in cell_differs[:10]))

    run = None
    if args.run_report:
        with open(args.run_report) as handle:
            run = json.load(handle).get("figures", {})
    return {
        "module": module, "components": components, "net_count": net_count, "result": result,
        "power": power, "overlaps": overlaps, "odd": odd, "clock_check": clock_check,
        "clock_masters": clock_masters, "quad_ports": quad_ports, "quad_registers": quad_registers,
        "quad_families": quad_families, "stage_names": stage_names, "run": run, "patterns": patterns,
        "barred_in_fillers": sum(1 for v in result.values() if v[0] == "filler" and v[4]),
        "barred_since": collections.Counter(barred_since(name) for name, value in result.items()
                                            if value[4] and value[0] != "filler"),
        "quad_family_totals": collections.Counter(family(name) for name in registers
                                                  if family(name) in quad_families),
    }


def figures(items, power):
    cells = len(items)
    barred = sum(1 for name, value in items if value[4])
    sums = [0.0] * 4
    for name, _ in items:
        if name in power:
            for i, value in enumerate(power[name][1]):
                sums[i] += value
    return cells, barred, sums


def report(data, args):
    result, power = data["result"], data["power"]
    by_class = collections.defaultdict(list)
    for name, value in result.items():
        by_class[value[0]].append((name, value))
    rows = []  # section, class, split, step, cells, barred, internal, switching, leakage, total
    text = []

    def row(section, cls, split, step, items):
        cells, barred, sums = figures(items, power)
        rows.append((section, cls, split, step, cells, barred, *sums))
        return cells, barred, sums

    def line(label, cells, barred, sums, indent=0):
        text.append(f"{' ' * indent}{label:<{46 - indent}} {cells:>7} {barred:>6} "
                    + " ".join(f"{value:>9.4f}" for value in sums))

    header = f"{'class':<46} {'cells':>7} {'barred':>6} {'internal':>9} {'switching':>9} {'leakage':>9} {'total mW':>9}"
    title = args.title or f"{data['module'].name}: own cells and power by class"
    text.append(title)
    text.append("=" * len(title))
    text.append("")
    text.append("Read by scripts/cell_classes.py:")
    for label, value in (("final netlist", args.netlist), ("final DEF", args.def_file),
                         ("synthesised netlist", " ".join(args.synth)), ("parent's final netlist", args.parent),
                         ("power table", args.power), ("run report", args.run_report)):
        if value:
            text.append(f"  {label}: {value}")
    for item in args.stage:
        text.append(f"  stage {item.replace('=', ': ', 1)}")
    text.append(f"  dont-use patterns: {' '.join(data['patterns'])}")
    text.append("")

    # the class table
    text.append("Cells and power by class (power in mW, from the power table; barred = cells of the dont-use list)")
    text.append("")
    text.append(header)
    own_items = []
    for cls in OWN:
        items = by_class.get(cls, [])
        own_items += items
        cells, barred, sums = row("class", cls, "", "", items)
        line(CLASS_TITLE[cls], cells, barred, sums)
    cells, barred, sums = row("class", "own_total", "", "", own_items)
    text.append("-" * len(header))
    line("own logic, total", cells, barred, sums)
    own_sums = sums
    text.append("")
    cells, barred, sums = row("class", "filler", "", "", by_class.get("filler", []))
    line(CLASS_TITLE["filler"], cells, barred, sums)
    cells, barred, sums = row("class", "partition", "", "", by_class.get("partition", []))
    line(CLASS_TITLE["partition"], cells, barred, sums)
    all_items = list(result.items())
    cells, barred, sums = row("class", "all", "", "", all_items)
    line("all instances", cells, barred, sums)
    text.append("")
    if data["barred_in_fillers"]:
        text.append(f"The filler class's barred column counts {data['barred_in_fillers']} FILLERxp5 cells: the "
                    "pattern *xp*_ASAP7* matches them, but the filler step takes its own list of cells, so they "
                    "are not dont-use breaches.")
        text.append("")

    # by kind
    clock_cells, _, clock_sums = figures(by_class.get("clock_tree", []), power)
    rows.append(("kind", "own_total", "clock", "", clock_cells, 0, *clock_sums))
    text.append("Own logic's power by kind (mW)")
    text.append("")
    text.append(f"  internal {own_sums[0]:.4f}   switching {own_sums[1]:.4f}   leakage {own_sums[2]:.4f}   "
                f"total {own_sums[3]:.4f}   clock (the clock tree class) {clock_sums[3]:.4f}")
    run = data["run"]
    if run:
        def figure(key):
            value = run.get(key, {})
            return value.get("value") if isinstance(value, dict) else value
        partitions = figure("macro_power_mw")
        whole = figure("power_mw")
        table_total = sum(value[1][3] for value in power.values())
        text.append("")
        text.append("Against the sign-off run's figures (report.json):")
        if whole is not None and partitions is not None:
            text.append(f"  power_mw {whole:.4f} = power table {table_total:.4f} + macro_power_mw (the partitions, "
                        f"from their views; 0 in the table) {partitions:.4f}: difference "
                        f"{whole - table_total - partitions:+.4f}")
        for key, ours, label in (("internal_power_mw", own_sums[0], "internal"),
                                 ("switching_power_mw", own_sums[1], "switching"),
                                 ("leakage_power_mw", own_sums[2], "leakage"),
                                 ("clock_power_mw", clock_sums[3], "clock tree class")):
            value = figure(key)
            if value is not None:
                text.append(f"  {key} {value:.4f}, own logic's {label} {ours:.4f}: difference {ours - value:+.4f}")
        sequential = figure("sequential_power_mw")
        if sequential is not None:
            _, _, flop_sums = figures(by_class.get("scan_flop", []), power)
            text.append(f"  sequential_power_mw {sequential:.4f}, scan flop class {flop_sums[3]:.4f}")
    text.append("")

    # splits
    stage_names = data["stage_names"]

    def split_table(cls, title, order=None):
        items = by_class.get(cls, [])
        splits = collections.defaultdict(list)
        for name, value in items:
            splits[value[1]].append((name, value))
        if not items:
            text.append(f"{title}: none")
            text.append("")
            return
        steps_used = [step for step in stage_names if any(value[3] == step for _, value in items)]
        text.append(title)
        text.append("")
        width = max([44] + [len(key) for key in splits])
        head = f"  {'split':<{width}} {'cells':>7} {'barred':>6} {'total mW':>9}  " + " ".join(f"{s:>{len(s) + 1}}" for s in steps_used)
        text.append(head)
        rank = {prefix: index for index, prefix in enumerate(order or [])}

        def place(key):
            prefix = next((p for p in rank if key.startswith(p)), None)
            return (rank.get(prefix, len(rank)), -len(splits[key]), key)

        keys = sorted(splits, key=place)
        for key in keys:
            cells, barred, sums = row(cls, cls, key, "", splits[key])
            counts = collections.Counter(value[3] for _, value in splits[key])
            for step in steps_used:
                if counts[step]:
                    row(cls, cls, key, step, [item for item in splits[key] if item[1][3] == step])
            text.append(f"  {key:<{width}} {cells:>7} {barred:>6} {sums[3]:>9.4f}  "
                        + " ".join(f"{counts[s]:>{len(s) + 1}}" for s in steps_used))
        counts = collections.Counter(value[3] for _, value in items)
        cells, barred, sums = figures(items, power)
        text.append(f"  {'all':<{width}} {cells:>7} {barred:>6} {sums[3]:>9.4f}  "
                    + " ".join(f"{counts[s]:>{len(s) + 1}}" for s in steps_used))
        text.append("")

    split_table("hold", "Hold buffers by the endpoint they protect and by the step that added them",
                ["quad input register", "scan input", "other"])
    split_table("repair", "Repeaters and repair buffers by name family and step",
                [family for family, _, _ in REPAIR_FAMILIES])
    split_table("clock_tree", "Clock tree cells by master family and step")
    split_table("eco_patch", "ECO patch cells by revision and name family")
    split_table("scan_flop", "Registers")
    split_table("synth_logic", "Synthesised logic")
    split_table("tap_tie", "Tap and tie cells")
    split_table("spare", "Spare cells")

    # every class by step
    text.append("Cells by class and step (the first stage whose instance list holds the cell)")
    text.append("")
    text.append(f"  {'class':<30} " + " ".join(f"{s:>{len(s) + 1}}" for s in stage_names))
    for cls, _ in CLASSES:
        counts = collections.Counter(value[3] for _, value in by_class.get(cls, []))
        for step in stage_names:
            if counts[step]:
                row("step", cls, "", step, [item for item in by_class[cls] if item[1][3] == step])
        text.append(f"  {cls:<30} " + " ".join(f"{counts[s]:>{len(s) + 1}}" for s in stage_names))
    text.append("")

    # barred cells
    barred_masters = collections.Counter((value[2], value[0]) for value in result.values() if value[4] and value[0] != "filler")
    text.append(f"Cells of the dont-use list outside the filler class: {sum(barred_masters.values())}")
    text.append("")
    for (master, cls), count in sorted(barred_masters.items(), key=lambda item: (-item[1], item[0])):
        text.append(f"  {master:<28} {cls:<14} {count:>6}")
        rows.append(("barred", cls, master, "", count, count, 0.0, 0.0, 0.0, 0.0))
    text.append("")
    text.append("  by the first stage at which they carry a barred master: "
                + ", ".join(f"{step} {data['barred_since'][step]}" for step in stage_names if data["barred_since"][step]))
    text.append("")

    # quad registers and clock check
    text.append(f"Quad input registers: {len(data['quad_registers'])}, the registers whose data pins the "
                f"{len(data['quad_ports'])} quad_* input bits reach through logic; by family:")
    for family, count in sorted(data["quad_families"].items()):
        text.append(f"  {family}: {count} of its {data['quad_family_totals'][family]} registers")
    text.append("")
    text.append("Clock nets: " + "; ".join(data["clock_check"]))
    text.append("")

    # overlaps and odd things
    text.append("Instances that more than one rule matches (each takes the first class):")
    if data["overlaps"]:
        for names, count in sorted(data["overlaps"].items(), key=lambda item: -item[1]):
            text.append(f"  {' + '.join(names)}: {count}")
    else:
        text.append("  none")
    text.append("")
    text.append("Odd:")
    text.extend(f"  {item}" for item in data["odd"] or ["nothing"])
    text.append("")
    return "\n".join(text), rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0],
                                     formatter_class=argparse.RawDescriptionHelpFormatter, epilog=__doc__)
    parser.add_argument("--netlist", required=True, help="final netlist (6_final.v)")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF (6_final.def)")
    parser.add_argument("--synth", required=True, action="append",
                        help="synthesised netlist; repeat for an ECO revision's and its ancestors'")
    parser.add_argument("--power", required=True, help="the sign-off run's per-instance power TSV")
    parser.add_argument("--dont-use", required=True, help="dont-use patterns, white-space separated")
    parser.add_argument("--report", required=True, help="plain-text report written")
    parser.add_argument("--tsv", help="TSV written (default: the report's path with .tsv)")
    parser.add_argument("--stage", action="append", default=[], help="NAME=FILE, in the stages' order")
    parser.add_argument("--parent", help="an ECO revision's parent's final netlist")
    parser.add_argument("--parent-stage", default="parent", help="name of the parent's stage")
    parser.add_argument("--revision", help="the ECO revision's name (eco1, eco2)")
    parser.add_argument("--final-stage", default="final", help="step of cells in no stage list")
    parser.add_argument("--run-report", help="the sign-off run's report.json, for its whole-run figures")
    parser.add_argument("--partition-master", action="append", default=None)
    parser.add_argument("--top", default="zsc_top")
    parser.add_argument("--title")
    args = parser.parse_args()
    args.partition_master = args.partition_master or ["zsc_bank", "zsc_codec"]
    if args.parent and not args.revision:
        parser.error("--parent needs --revision")
    try:
        data = analyse(args)
    except (ClassError, OSError, ValueError) as error:
        print(error if str(error).startswith("error") else f"error: {error}", file=sys.stderr)
        return 1
    text, rows = report(data, args)
    tsv = args.tsv or re.sub(r"\.txt$", "", args.report) + ".tsv"
    with open(args.report + ".new", "w") as handle:
        handle.write(text)
    with open(tsv + ".new", "w") as handle:
        handle.write("section\tclass\tsplit\tstep\tcells\tbarred\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw\n")
        for item in rows:
            handle.write("\t".join(str(v) for v in item[:6]) + "\t" + "\t".join(f"{v:.6f}" for v in item[6:]) + "\n")
    os.replace(args.report + ".new", args.report)
    os.replace(tsv + ".new", tsv)
    print(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
