import re
import sys

# A copy of a final netlist in which the first synthesised gate (a name _N_, no buffer,
# inverter, tie or register) is renamed unclassed_case_0: a name that neither synthesis, the
# layout tool's repairs nor an ECO gives, on a cell that drives no clock net, so that no class
# rule of scripts/cell_classes.py takes it.
if len(sys.argv) != 3:
    sys.exit("usage: classes_unclassed_cell.py NETLIST OUT")
netlist_path, out_path = sys.argv[1], sys.argv[2]
text = open(netlist_path).read()

gate = re.compile(r"^(\s+)((?!BUF|INV|TIE|DFF|SDF)\w+_ASAP7_75t_\w+)\s+(_\d+_)(\s*\()", re.M)
found = gate.search(text)
if not found:
    sys.exit("error: no synthesised gate in %s" % netlist_path)
name = "unclassed_case_0"
if re.search(r"\b%s\b" % name, text):
    sys.exit("error: %s already holds %s" % (netlist_path, name))
text = text[:found.start(3)] + name + text[found.end(3):]
open(out_path, "w").write(text)
print("%s (%s) renamed %s" % (found.group(3), found.group(2), name))
