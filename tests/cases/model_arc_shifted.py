import re
import sys

# A copy of a timing model in which every clock-to-output table of one
# output pin, early and late, is later by the given time.
if len(sys.argv) != 5:
    sys.exit("usage: model_arc_shifted.py MODEL PIN SHIFT_PS OUT")
model_path, pin, shift, out_path = sys.argv[1], sys.argv[2], float(sys.argv[3]), sys.argv[4]
text = open(model_path).read()

start = text.find('\n    pin("%s") {' % pin)
if start < 0:
    sys.exit("error: no pin %s in %s" % (pin, model_path))
end = text.find("\n    }\n", start)
group = text[start:end]
shifted = 0


def later(table):
    global shifted
    shifted += 1
    values = re.sub(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?",
                    lambda number: "%.2f" % (float(number.group(0)) + shift), table.group(2))
    return table.group(1) + values + table.group(3)


arcs = []
for arc in re.finditer(r"timing\(\) \{.*?\n      \}", group, re.S):
    body = arc.group(0)
    if "timing_type : rising_edge;" in body:
        body = re.sub(r"(cell_(?:rise|fall)\([^)]*\) \{\s*values\()([^)]*)(\);)", later, body)
    arcs.append((arc.start(), arc.end(), body))
if shifted == 0:
    sys.exit("error: %s has no clock-to-output table" % pin)
for begin, finish, body in reversed(arcs):
    group = group[:begin] + body + group[finish:]
open(out_path, "w").write(text[:start] + group + text[end:])
print("%s: %d clock-to-output tables of %s moved by %+.1f ps" % (out_path, shifted, pin, shift))
