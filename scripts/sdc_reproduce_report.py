import argparse
import json
import re
import sys

TOLERANCE_PS = 1.0
# the timing reports print slack in ns to four places
REPORT_ROUNDING_PS = 0.051
# one reference arrival serves every budget of a clock, to the digits written
SPREAD_PS = 0.002
# the figures' mid arrival against the sign-off run's record, to the digits written
ARRIVAL_PS = 0.01

PLAIN_COMMANDS = {
    "current_design", "create_clock", "create_generated_clock", "set_clock_uncertainty", "set_propagated_clock",
    "set_clock_latency", "set_clock_transition", "set_clock_groups", "set_clock_sense", "set_input_delay",
    "set_output_delay", "set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path",
    "set_case_analysis", "set_load", "set_driving_cell", "set_input_transition", "set_timing_derate",
    "set_operating_conditions", "set_max_transition", "set_max_capacitance", "set_max_fanout",
    "set_disable_timing", "set_units", "set_clock_gating_check", "set_min_pulse_width", "set_sense",
    "set_ideal_network", "set_logic_zero", "set_logic_one", "group_path",
}
PLAIN_QUERIES = {"get_ports", "get_pins", "get_cells", "get_clocks", "get_nets", "get_lib_cells", "list"}

DELAY = re.compile(r"^set_(input|output)_delay (-?[0-9.eE+-]+) (.*)$")

parser = argparse.ArgumentParser()
parser.add_argument("--revision", required=True)
parser.add_argument("--run", required=True, help="the sign-off run's folder")
parser.add_argument("--top", required=True)
parser.add_argument("--standalone", required=True, help="the folder of the stand-alone constraints")
parser.add_argument("--modes", nargs="+", required=True)
parser.add_argument("--corners", nargs="+", required=True)
parser.add_argument("--sessions", nargs="+", required=True, help="the result file of each mode's and corner's session")
arguments = parser.parse_args()

errors = []


def read_text(path):
    try:
        return open(path).read()
    except OSError as error:
        errors.append(f"{path}: {error.strerror}")
        return None


def sdc_commands(text):
    commands = []
    for line in text.replace("\\\n", " ").splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            commands.append(line)
    return commands


def port_delays(path, scale, referenced):
    """{(kind, clock, side, edges, port): (ps, reference)} of every port delay in an SDC."""
    text = read_text(path)
    if text is None:
        return None
    delays = {}
    for command in sdc_commands(text):
        match = DELAY.match(command)
        if not match:
            if re.match(r"^set_(input|output)_delay\b", command):
                errors.append(f"{path}: unparsed port delay: {command}")
            continue
        kind, value, options = match.groups()
        reference = re.search(r" ?-reference_pin \[get_pins \{([^}]+)\}\]", options)
        clock = re.search(r" ?-clock \[get_clocks \{([^}]+)\}\]", options)
        port = re.search(r" \[get_ports \{([^}]+)\}\]$", options)
        if not clock or not port or bool(reference) != referenced:
            errors.append(f"{path}: unexpected port delay: {command}")
            continue
        flags = re.sub(r" ?-reference_pin \[get_pins \{[^}]+\}\]| ?-clock \[get_clocks \{[^}]+\}\]"
                       r"| \[get_ports \{[^}]+\}\]$", "", options).split()
        sides = [flag[1:] for flag in flags if flag in ("-min", "-max")] or ["min", "max"]
        edges = " ".join(flag for flag in flags if flag in ("-rise", "-fall"))
        unknown = [flag for flag in flags if flag not in ("-min", "-max", "-rise", "-fall", "-add_delay")]
        if unknown:
            errors.append(f"{path}: unknown option {' '.join(unknown)} in: {command}")
            continue
        for side in sides:
            key = (kind, clock.group(1), side, edges, port.group(1))
            if key in delays:
                errors.append(f"{path}: a second {kind} delay -{side} on {port.group(1)}")
            delays[key] = (float(value) * scale, reference.group(1) if reference else None)
    return delays


def plain_sdc(path):
    text = read_text(path)
    if text is None:
        return
    for command in sdc_commands(text):
        bare = command
        while True:
            stripped = re.sub(r"\{[^{}]*\}", "", bare)
            if stripped == bare:
                break
            bare = stripped
        word = bare.split()[0]
        queries = set(re.findall(r"\[(\S+)", bare))
        if word not in PLAIN_COMMANDS or not queries <= PLAIN_QUERIES or "$" in bare:
            errors.append(f"{path}: not plain SDC: {command[:120]}")


def signoff_arrivals(path):
    """{(clock, pin): ps} of the reference pins that the sign-off run records."""
    text = read_text(path)
    arrivals = {}
    for line in (text or "").splitlines():
        fields = line.split("\t")
        if fields[0] != "reference":
            continue
        try:
            arrivals[(fields[1], fields[2])] = float(fields[3]) * 1000
        except (IndexError, ValueError):
            errors.append(f"{path}: unparsed reference line: {line}")
    return arrivals


def read_session(path):
    session = {"worst": {}, "key": None, "loaded": None, "timed": None}
    text = read_text(path)
    if text is None:
        return session
    for number, line in enumerate(text.splitlines(), 1):
        fields = line.split()
        try:
            if line.startswith("worst\t"):
                fields = line.split("\t")
                if len(fields) != 5:
                    raise ValueError
                session["worst"][fields[1]] = (float(fields[2]), fields[3], fields[4])
            elif fields[0] == "session" and len(fields) == 3:
                session["key"] = (fields[1], fields[2])
            elif fields[0] in ("loaded", "timed") and len(fields) == 2:
                session[fields[0]] = int(fields[1]) / 1000
            elif fields[0] == "error:":
                errors.append(f"{path}: {line}")
            else:
                raise ValueError
        except (ValueError, IndexError):
            errors.append(f"{path}:{number}: unparsed line: {line}")
    if session["key"] is None or session["timed"] is None:
        errors.append(f"{path}: the session did not finish")
    return session


def signoff_worst_path(path, side):
    """(ps, startpoint, endpoint) of the sign-off run's worst path end on one side."""
    worst = None
    for line in (read_text(path) or "").splitlines():
        fields = line.split("\t")
        if fields[0] != "slack" or fields[1] != side:
            continue
        try:
            slack = float(fields[4]) * 1000
            if worst is None or slack < worst[0]:
                worst = (slack, fields[6], fields[5])
        except (IndexError, ValueError):
            errors.append(f"{path}: unparsed slack line: {line}")
    return worst


def report_worst(path):
    text = read_text(path)
    if text is None:
        return None
    slacks = [float(value) * 1000 for value in
              re.findall(r"^\s+(-?\d+\.\d+)\s+slack \((?:MET|VIOLATED)\)\s*$", text, re.MULTILINE)]
    if not slacks:
        errors.append(f"{path}: no slack line")
        return None
    return min(slacks)


def cell(value, digits=3):
    return "-" if value is None else f"{value:.{digits}f}"


# budgets: every port delay is the sign-off run's budget moved by one reference arrival
budget_rows = []
for mode in arguments.modes:
    for corner in arguments.corners:
        timing = f"{arguments.run}/timing/{mode}/{corner}"
        standalone_path = f"{arguments.standalone}/{arguments.top}.{mode}.{corner}.sdc"
        plain_sdc(standalone_path)
        effective = port_delays(f"{timing}/effective.sdc", 1000, True)
        standalone = port_delays(standalone_path, 1, False)
        recorded = signoff_arrivals(f"{timing}/sta.tsv")
        if effective is None or standalone is None:
            continue
        for key in sorted(set(effective) ^ set(standalone)):
            where = "stand-alone" if key in effective else "sign-off"
            errors.append(f"{mode} {corner}: no {where} {key[0]} delay -{key[2]} on {key[4]}")
        offsets = {}
        for key in sorted(set(effective) & set(standalone)):
            kind, clock, side, edges, port = key
            budget, reference = effective[key]
            figure = standalone[key][0]
            offset = figure - budget if kind == "input" else budget - figure
            offsets.setdefault((clock, reference), {"min": [], "max": []})[side].append(offset)
        for (clock, reference), sides in sorted(offsets.items()):
            spread = max(max(values) - min(values) for values in sides.values() if values)
            early = sum(sides["min"]) / len(sides["min"]) if sides["min"] else None
            late = sum(sides["max"]) / len(sides["max"]) if sides["max"] else None
            mid = (early + late) / 2 if early is not None and late is not None else None
            signoff_mid = recorded.get((clock, reference))
            if signoff_mid is None:
                errors.append(f"{mode} {corner}: the sign-off run records no arrival of {clock} at {reference}")
            ports = len(sides["min"]) + len(sides["max"])
            passed = (mid is not None and signoff_mid is not None and spread <= SPREAD_PS and early <= late
                      and abs(mid - signoff_mid) <= ARRIVAL_PS)
            budget_rows.append((mode, corner, clock, reference, early, late, spread, mid, signoff_mid, ports,
                                "pass" if passed else "FAIL"))

# timing: the worst setup and hold slack of each mode and corner
figures = {}
report = read_text(f"{arguments.run}/report.json")
if report is not None:
    try:
        figures = json.loads(report)["figures"]
    except (ValueError, KeyError, TypeError) as error:
        errors.append(f"{arguments.run}/report.json: no figures ({error})")
sessions = {}
for path in arguments.sessions:
    session = read_session(path)
    if session["key"] is not None and session["key"] in sessions:
        errors.append(f"{path}: a second session of {' '.join(session['key'])}")
    sessions[session["key"]] = session

slack_rows = []
paths = []
for mode in arguments.modes:
    for corner in arguments.corners:
        session = sessions.get((mode, corner))
        if session is None:
            errors.append(f"no session of {mode} {corner}")
        for check, side in (("setup", "max"), ("hold", "min")):
            key = f"{check}_slack_{mode}_{corner}_ns"
            signoff = figures.get(key)
            if isinstance(signoff, (int, float)) and not isinstance(signoff, bool):
                signoff *= 1000
            else:
                errors.append(f"report.json has no figure {key}")
                signoff = None
            printed = report_worst(f"{arguments.run}/timing/{mode}/{corner}/{check}.rpt")
            if signoff is not None and printed is not None and abs(printed - signoff) > REPORT_ROUNDING_PS:
                errors.append(f"{key} is {signoff:.4f} ps but {mode}/{corner}/{check}.rpt shows {printed:.4f} ps")
            worst = session["worst"].get(side) if session else None
            if session and worst is None:
                errors.append(f"no {check} slack in the session of {mode} {corner}")
            standalone = worst[0] if worst else None
            difference = standalone - signoff if signoff is not None and standalone is not None else None
            if difference is None:
                result = "MISSING"
            else:
                result = "pass" if abs(difference) <= TOLERANCE_PS else "FAIL"
            slack_rows.append((mode, corner, check, signoff, standalone, difference, result))
            if result != "pass" and worst:
                signoff_path = signoff_worst_path(f"{arguments.run}/timing/{mode}/{corner}/sta.tsv", side)
                paths.append(f"{mode} {corner} {check}: stand-alone {worst[1]} to {worst[2]}")
                if signoff_path:
                    paths.append(f"{mode} {corner} {check}: sign-off {signoff_path[1]} to {signoff_path[2]}, "
                                 f"{signoff_path[0]:.3f} ps")

print(f"Stand-alone constraints of {arguments.top} ({arguments.revision}) against the sign-off run in {arguments.run}")
print()
print("Worst slack in ps, stand-alone minus sign-off")
print()
print(f"{'mode':6} {'corner':6} {'check':5} {'sign-off':>10} {'stand-alone':>11} {'difference':>10}  result")
for mode, corner, check, signoff, standalone, difference, result in slack_rows:
    print(f"{mode:6} {corner:6} {check:5} {cell(signoff):>10} {cell(standalone):>11} {cell(difference):>10}  {result}")
print()
print("Reference arrival in ps that the port budgets were moved by (early for -min, late for -max), against the "
      "sign-off run's mid arrival")
print()
print(f"{'mode':6} {'corner':6} {'clock':5} {'early':>9} {'late':>9} {'spread':>7} {'mid':>9} {'sign-off':>9} "
      f"{'difference':>10} {'delays':>6}  result  reference pin")
for mode, corner, clock, reference, early, late, spread, mid, signoff_mid, ports, result in budget_rows:
    difference = mid - signoff_mid if mid is not None and signoff_mid is not None else None
    print(f"{mode:6} {corner:6} {clock:5} {cell(early):>9} {cell(late):>9} {cell(spread, 4):>7} {cell(mid):>9} "
          f"{cell(signoff_mid):>9} {cell(difference):>10} {ports:>6}  {result:6}  {reference}")
print()
for mode in arguments.modes:
    for corner in arguments.corners:
        session = sessions.get((mode, corner))
        if session and session["timed"] is not None:
            print(f"session {mode} {corner}: loaded in {session['loaded']:.1f} s, timed in {session['timed']:.1f} s")
for line in paths:
    print(f"worst path, {line}")
for error in errors:
    print(f"error: {error}")

missed = [row for row in slack_rows if row[-1] != "pass"] + [row for row in budget_rows if row[-1] != "pass"]
if missed or errors or not slack_rows or not budget_rows:
    print(f"SDC REPRODUCTION FAIL: {len(missed)} rows missed, {len(errors)} errors")
    sys.exit(1)
print(f"SDC REPRODUCTION PASS: {len(slack_rows)} slacks within {TOLERANCE_PS} ps, "
      f"{sum(row[9] for row in budget_rows)} port delays on {len(budget_rows)} reference arrivals")
