import argparse
import sys

SIDES = {"launch": "inputs", "capture": "outputs"}


def read_session(path, kind):
    rows = {}
    problems = []
    seen = {"session": False, "block": False, "unannotated": kind == "model"}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        return rows, ["%s: %s" % (path, error.strerror)]
    for line in lines:
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "session":
            seen["session"] = True
        elif fields[0] == "block" and len(fields) == 3:
            seen["block"] = True
            if fields[1] != kind:
                problems.append("%s: the block is read as its %s, not as its %s" % (path, fields[1], kind))
        elif fields[0] == "unannotated" and len(fields) == 2:
            seen["unannotated"] = True
            if fields[1] != "0":
                problems.append("%s: %s nets of the block have no parasitics" % (path, fields[1]))
        elif fields[0] == "row" and len(fields) == 8:
            try:
                rows[(fields[1], fields[2])] = (int(fields[3]), float(fields[4]), fields[5], float(fields[6]), fields[7])
            except ValueError:
                problems.append("%s: unparsed line: %s" % (path, line))
        elif fields[0] == "error:":
            problems.append("%s: %s" % (path, line))
        else:
            problems.append("%s: unparsed line: %s" % (path, line))
    for key, found in seen.items():
        if not found:
            problems.append("%s: no %s line" % (path, key))
    if not rows:
        problems.append("%s: no group" % path)
    return rows, problems


def read_listed(path):
    listed = {}
    for number, line in enumerate(open(path).read().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split(None, 5)
        if len(fields) != 6:
            sys.exit("error: %s line %d: unparsed" % (path, number))
        try:
            bound = float(fields[4])
        except ValueError:
            sys.exit("error: %s line %d: unparsed bound" % (path, number))
        listed[tuple(fields[:4])] = (bound, fields[5])
    return listed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tolerance", type=float, default=5.0, help="ps")
    parser.add_argument("--listed", help="differences listed with their cause: corner group ports check bound cause")
    parser.add_argument("corners", nargs="+", metavar="CORNER:MODEL_RESULT:NETLIST_RESULT")
    arguments = parser.parse_args()

    listed = read_listed(arguments.listed) if arguments.listed else {}
    used = set()
    problems = []
    misses = []
    table = []
    for entry in arguments.corners:
        try:
            corner, model_path, netlist_path = entry.split(":")
        except ValueError:
            sys.exit("error: %s is not CORNER:MODEL_RESULT:NETLIST_RESULT" % entry)
        model, model_problems = read_session(model_path, "model")
        netlist, netlist_problems = read_session(netlist_path, "netlist")
        problems += model_problems + netlist_problems
        for key in list(model) + [key for key in netlist if key not in model]:
            if key not in model or key not in netlist:
                problems.append("%s %s %s: in one session only" % (corner, key[0], SIDES.get(key[1], key[1])))
                continue
            if model[key][0] != netlist[key][0]:
                problems.append("%s %s: %d flops against %d" % (corner, key[0], model[key][0], netlist[key][0]))
            for check, at in (("setup", 1), ("hold", 3)):
                difference = model[key][at] - netlist[key][at]
                result = "pass" if abs(difference) <= arguments.tolerance else "FAIL"
                entry = (corner, key[0], SIDES.get(key[1], key[1]), check)
                # a listed difference may only leave the model pessimistic, and within its bound
                if result == "FAIL" and entry in listed and -listed[entry][0] <= difference <= arguments.tolerance:
                    result = "listed"
                    used.add(entry)
                row = (corner, key[0], SIDES.get(key[1], key[1]), check, model[key][at], netlist[key][at],
                       difference, model[key][at + 1], netlist[key][at + 1], result)
                table.append(row)
                if result == "FAIL":
                    misses.append(row)

    print("Worst slack of each port group in the harness, with the block as its timing model and as its netlist")
    print("%-6s %-8s %-8s %-6s %12s %12s %12s  %-40s %s" % ("corner", "group", "ports", "check", "model (ps)",
                                                           "netlist (ps)", "diff (ps)", "worst port, model / netlist",
                                                           "result"))
    for row in table:
        print("%-6s %-8s %-8s %-6s %12.2f %12.2f %+12.2f  %-40s %s" % (row[:7] + ("%s / %s" % row[7:9], row[9])))
    for row in misses:
        print("fail: %s %s %s %s: model %.2f ps, netlist %.2f ps, difference %+.2f ps, limit %.1f ps"
              % (row[:7] + (arguments.tolerance,)))
    for entry in sorted(used):
        print("listed: %s: %s (bound %.1f ps)" % (" ".join(entry), listed[entry][1], listed[entry][0]))
    for problem in problems:
        print("error: %s" % problem)
    verdict = "MODEL PASS" if table and not misses and not problems else "MODEL FAIL"
    print(verdict)
    sys.exit(0 if verdict == "MODEL PASS" else 1)


if __name__ == "__main__":
    main()
