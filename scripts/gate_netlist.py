"""Reading of flat gate-level Verilog netlists, as synthesis and the layout tool write them.

Only what the project's cell checks need: each instance of one module with its master and the
nets on its pins, and the module's ports bit by bit. Names are kept as the layout database
spells them once its escapes are gone: a Verilog escaped name loses its backslash and its
closing space, and a DEF or database name loses the backslashes before its brackets, so that
'\\g_pipe[0].u_pipe_input.q[3]$_DFFE_PP_ ', 'g_pipe\\[0\\].u_pipe_input.q\\[3\\]$_DFFE_PP_' and
the power table's 'g_pipe[0].u_pipe_input.q[3]$_DFFE_PP_' are one name.
"""

import fnmatch
import re

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0",
            "supply1", "tri", "parameter", "localparam", "defparam"}

# an identifier, plain or escaped (an escaped one runs to the next white space)
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(r"(" + IDENTIFIER + r")\s+(" + IDENTIFIER + r")\s*\(")
PIN = re.compile(r"\.\s*(\w+)\s*\(((?:\\\S+\s|[^()\\])*)\)")
PORT_DECLARATION = re.compile(r"(input|output|inout)\s+(?:wire\s+)?(?:\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\]\s*)?(.*)", re.S)
MODULE = re.compile(r"\bmodule\s+(" + IDENTIFIER + r")")
CONSTANT = re.compile(r"^\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+$|^\d+$")


def plain_name(name):
    """A name without Verilog, DEF or database escapes."""
    return re.sub(r"\s+", "", name.replace("\\", ""))


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def split_top_level(text, separator=","):
    """Parts of a concatenation's inside, split at the separators outside any braces."""
    parts, depth, start, i = [], 0, 0, 0
    while i < len(text):
        char = text[i]
        if char == "\\":
            # an escaped name runs to white space, whatever it holds
            while i < len(text) and not text[i].isspace():
                i += 1
            continue
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        elif char == separator and depth == 0:
            parts.append(text[start:i])
            start = i + 1
        i += 1
    parts.append(text[start:])
    return parts


def expression_nets(expression):
    """The nets of a pin's expression, most significant first; constants and empties give None."""
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{") and expression.endswith("}"):
        nets = []
        for part in split_top_level(expression[1:-1]):
            nets.extend(expression_nets(part))
        return nets
    name = plain_name(expression)
    return [None if CONSTANT.match(name) else name]


class Module:
    """One module of a netlist: instances {name: (master, {pin: [nets]})} and ports {bit: direction}."""

    def __init__(self, name):
        self.name = name
        self.instances = {}
        self.ports = {}

    def masters(self):
        return {name: master for name, (master, _) in self.instances.items()}


def read_netlist(path, top=None, pins=True):
    """The module named top of a netlist (or its last module, which a flat netlist's top is).

    pins=False skips the pins' nets, for checks that need only names and masters.
    """
    with open(path) as handle:
        text = strip_comments(handle.read())
    modules = []
    for chunk in re.split(r"\bendmodule\b", text):
        found = MODULE.search(chunk)
        if not found:
            continue
        name = plain_name(found.group(1))
        if top and name != top:
            continue
        modules.append((name, chunk[found.end():]))
    if not modules:
        raise ValueError(f"{path}: no module {top}" if top else f"{path}: no module")
    name, body = modules[-1]
    module = Module(name)
    # the header's port list ends at the first ';'
    header_end = body.find(";")
    for statement in body[header_end + 1:].split(";"):
        statement = statement.strip()
        if not statement:
            continue
        declaration = PORT_DECLARATION.match(statement)
        if declaration:
            direction, msb, lsb, names = declaration.groups()
            for port in names.split(","):
                port = plain_name(port)
                if not port:
                    continue
                if msb is None:
                    module.ports[port] = direction
                else:
                    low, high = sorted((int(msb), int(lsb)))
                    for bit in range(low, high + 1):
                        module.ports[f"{port}[{bit}]"] = direction
            continue
        found = INSTANCE.match(statement)
        if not found or found.group(1) in KEYWORDS:
            continue
        master, instance = plain_name(found.group(1)), plain_name(found.group(2))
        if instance in module.instances:
            raise ValueError(f"{path}: instance {instance} twice")
        connections = {}
        if pins:
            for pin in PIN.finditer(statement, found.end()):
                connections[pin.group(1)] = expression_nets(pin.group(2))
        module.instances[instance] = (master, connections)
    return module


def read_patterns(text):
    """Dont-use patterns from a white-space separated list, as the flow's DONT_USE_CELLS has them."""
    patterns = text.split()
    if not patterns:
        raise ValueError("no dont-use patterns")
    return patterns


def barred_by(master, patterns):
    """The first dont-use pattern that a master matches, or None; matched as the layout tool
    matches DONT_USE_CELLS: a glob on the whole name, case as written."""
    for pattern in patterns:
        if fnmatch.fnmatchcase(master, pattern):
            return pattern
    return None
