#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# cone_patch.py    Register fan-in cones: functional patch and check
# ----------------------------------------------------------------------------

import argparse
import gzip
import itertools
import random
import re
import subprocess
import sys
from collections import defaultdict

# ----------------------------------------------------------------------------
# Liberty functions
# ----------------------------------------------------------------------------


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def truth_table(function, inputs):
    expression = function.replace("!", " not ").replace("*", " and ").replace("&", " and ")
    expression = expression.replace("+", " or ").replace("|", " or ").replace("^", " != ")
    table = 0
    for row, values in enumerate(itertools.product((0, 1), repeat=len(inputs))):
        scope = dict(zip(inputs, (bool(value) for value in values)))
        if eval(expression, {"__builtins__": {}}, scope):
            table |= 1 << row
    return table


class Library:
    """Input pins, output functions and kind of every cell in the Liberty files"""

    def __init__(self, paths):
        self.inputs = {}
        self.functions = {}
        self.evaluators = {}
        self.sequential = set()
        cell = None
        pin = None
        direction = {}
        function = {}
        for path in paths:
            with open_text(path) as stream:
                for line in stream:
                    text = line.strip()
                    match = re.match(r"cell\s*\(\s*\"?([^\")\s]+)", text)
                    if match:
                        if cell:
                            self.add(cell, direction, function)
                        cell = match.group(1)
                        direction, function = {}, {}
                        continue
                    if cell is None:
                        continue
                    match = re.match(r"pin\s*\(\s*\"?([^\")\s]+)", text)
                    if match:
                        pin = match.group(1)
                        continue
                    match = re.match(r"direction\s*:\s*(\w+)", text)
                    if match and pin:
                        direction[pin] = match.group(1)
                        continue
                    match = re.match(r"function\s*:\s*\"([^\"]*)\"", text)
                    if match and pin:
                        function[pin] = match.group(1)
                        continue
                    if re.match(r"(ff|latch|statetable|ff_bank|latch_bank)\s*\(", text) or "clock_gating_integrated_cell" in text:
                        self.sequential.add(cell)
                        continue
                    match = re.match(r"bus\s*\(\s*\"?([^\")\s]+)", text)
                    if match:
                        pin = match.group(1)
                        self.sequential.add(cell)
        if cell:
            self.add(cell, direction, function)

    def add(self, cell, direction, function):
        inputs = [pin for pin, kind in direction.items() if kind == "input"]
        outputs = [pin for pin, kind in direction.items() if kind == "output"]
        self.inputs[cell] = inputs
        if cell in self.sequential or not outputs or any(pin not in function for pin in outputs):
            self.sequential.add(cell)
            return
        tables = {}
        evaluators = {}
        for pin in outputs:
            try:
                tables[pin] = truth_table(function[pin], inputs)
            except SyntaxError:
                self.sequential.add(cell)
                return
            expression = function[pin].replace("!", "~").replace("*", "&").replace("+", "|")
            if inputs:
                evaluators[pin] = eval("lambda %s: %s" % (", ".join(inputs), expression))
            else:
                evaluators[pin] = (lambda: MASK) if tables[pin] else (lambda: 0)
        self.functions[cell] = tables
        self.evaluators[cell] = evaluators

    def symmetric_groups(self, cell, pin):
        """Input positions that can be swapped pairwise without changing the output"""
        inputs = self.inputs[cell]
        table = self.functions[cell][pin]
        count = len(inputs)
        groups = [[index] for index in range(count)]

        def swapped(first, second):
            result = 0
            for row in range(1 << count):
                bits = [(row >> (count - 1 - k)) & 1 for k in range(count)]
                bits[first], bits[second] = bits[second], bits[first]
                other = 0
                for bit in bits:
                    other = (other << 1) | bit
                if (table >> other) & 1:
                    result |= 1 << row
            return result

        for first in range(count):
            for second in range(first + 1, count):
                if swapped(first, second) == table:
                    one = next(group for group in groups if first in group)
                    two = next(group for group in groups if second in group)
                    if one is not two:
                        one.extend(two)
                        groups.remove(two)
        return [sorted(group) for group in groups]


# ----------------------------------------------------------------------------
# Gate-level Verilog
# ----------------------------------------------------------------------------

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d*'[sS]?[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|(\(\*.*?\*\))|(/\*.*?\*/)|(//[^\n]*)|(\S)", re.S)


def tokens(text):
    for match in TOKEN.finditer(text):
        escaped, name, constant, number, attribute, block, line, other = match.groups()
        if attribute or block or line:
            continue
        if escaped is not None:
            yield ("name", escaped)
        elif name is not None:
            yield ("name", name)
        elif constant is not None:
            yield ("const", constant)
        elif number is not None:
            yield ("number", number)
        else:
            yield ("punct", other)


def constant_bits(text):
    size, value = text.split("'")
    value = value.lstrip("sS")
    base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
    digits = value[1:].replace("_", "")
    number = int(digits.replace("x", "0").replace("z", "0").replace("X", "0").replace("Z", "0"), base)
    width = int(size) if size else max(1, number.bit_length())
    return ["1'b%d" % ((number >> bit) & 1) for bit in reversed(range(width))]


class Netlist:
    """One flat module: ports, cell pins and nets of single bits"""

    def __init__(self, path):
        with open_text(path) as stream:
            text = stream.read()
        self.ranges = {}
        self.inputs = []
        self.outputs = []
        self.cells = {}
        self.parent = {}
        statements = []
        current = []
        for token in tokens(text):
            current.append(token)
            if token == ("punct", ";"):
                statements.append(current)
                current = []
        for statement in statements:
            self.statement(statement)

    # Union of bits joined by assign statements
    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(bit, bit) != root:
            self.parent[bit], bit = root, self.parent[bit]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first == second:
            return
        if first.startswith("1'b"):
            first, second = second, first
        self.parent[first] = second

    def expand(self, items, position):
        """Bits of one expression, most significant first"""
        kind, value = items[position]
        if value == "{" and kind == "punct":
            bits = []
            position += 1
            while items[position] != ("punct", "}"):
                if items[position] == ("punct", ","):
                    position += 1
                    continue
                more, position = self.expand(items, position)
                bits.extend(more)
            return bits, position + 1
        if kind == "const":
            return constant_bits(value), position + 1
        if kind == "number":
            return constant_bits("32'd" + value), position + 1
        name = value
        position += 1
        if position < len(items) and items[position] == ("punct", "["):
            first = int(items[position + 1][1])
            if items[position + 2] == ("punct", ":"):
                second = int(items[position + 3][1])
                step = -1 if first > second else 1
                return ["%s[%d]" % (name, bit) for bit in range(first, second + step, step)], position + 5
            return ["%s[%d]" % (name, first)], position + 3
        if name in self.ranges:
            first, second = self.ranges[name]
            step = -1 if first > second else 1
            return ["%s[%d]" % (name, bit) for bit in range(first, second + step, step)], position
        return [name], position

    def statement(self, items):
        kind, keyword = items[0]
        if keyword in ("module", "endmodule") or kind != "name":
            if keyword == "endmodule" and len(items) > 1:
                self.statement(items[1:])
            return
        if keyword in ("input", "output", "wire", "inout"):
            position = 1
            declared = None
            if items[position] == ("punct", "["):
                declared = (int(items[position + 1][1]), int(items[position + 3][1]))
                position += 5
            while position < len(items) and items[position][0] == "name":
                name = items[position][1]
                if declared:
                    self.ranges[name] = declared
                if keyword in ("input", "output"):
                    bits, _ = self.expand([("name", name)], 0)
                    (self.inputs if keyword == "input" else self.outputs).extend(bits)
                position += 2
            return
        if keyword == "assign":
            equals = items.index(("punct", "="))
            left, _ = self.expand(items, 1)
            right, _ = self.expand(items, equals + 1)
            for bit_left, bit_right in zip(reversed(left), reversed(right)):
                self.join(bit_left, bit_right)
            return
        master = keyword
        name = items[1][1]
        pins = {}
        position = 3
        while position < len(items):
            if items[position] == ("punct", "."):
                pin = items[position + 1][1]
                if items[position + 3] == ("punct", ")"):
                    position += 4
                    continue
                bits, position = self.expand(items, position + 3)
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    for index, bit in enumerate(bits):
                        pins["%s[%d]" % (pin, len(bits) - 1 - index)] = bit
                position += 1
            else:
                position += 1
        self.cells[name] = (master, pins)


# ----------------------------------------------------------------------------
# Cone signatures
# ----------------------------------------------------------------------------

# One table for every netlist of a run, so that equal cones get equal numbers
SIGNATURES = {}
NODES = []


def intern(node):
    number = SIGNATURES.get(node)
    if number is None:
        number = len(NODES)
        SIGNATURES[node] = number
        NODES.append(node)
    return number


BUFFER = 0b10
INVERTER = 0b01


# Yosys appends the flop type to a register's name ($_DFFE_PP_), and the
# type can change with the logic around the register
def register(name):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


class Cones:
    """Signature of every net, back to registers, macros, ports and constants"""

    def __init__(self, netlist, library):
        self.netlist = netlist
        self.names = {register(name): name for name in netlist.cells}
        self.library = library
        self.driver = {}
        self.loads = defaultdict(list)
        self.unknown = set()
        for name, (master, pins) in netlist.cells.items():
            functions = library.functions.get(master)
            for pin, bit in pins.items():
                net = netlist.find(bit)
                if functions is not None:
                    if pin in functions:
                        self.driver[net] = (name, pin)
                    else:
                        self.loads[net].append((name, pin))
                elif master in library.inputs:
                    if pin.split("[")[0] in library.inputs[master]:
                        self.loads[net].append((name, pin))
                    else:
                        self.driver[net] = (name, pin)
                else:
                    self.unknown.add(master)
        for bit in netlist.inputs:
            self.driver[netlist.find(bit)] = ("port", bit)
        for bit in netlist.outputs:
            self.loads[netlist.find(bit)].append(("port", bit))
        self.groups = {}
        self.memo = {}

    def is_gate(self, name):
        return name != "port" and self.netlist.cells[name][0] in self.library.functions

    def signature(self, bit):
        start = self.netlist.find(bit)
        stack = [start]
        while stack:
            net = stack[-1]
            if net in self.memo:
                stack.pop()
                continue
            if net.startswith("1'b"):
                self.memo[net] = intern(("const", net[-1]))
                stack.pop()
                continue
            source = self.driver.get(net)
            if source is None:
                self.memo[net] = intern(("open", net))
                stack.pop()
                continue
            name, pin = source
            if not self.is_gate(name):
                self.memo[net] = intern(("port", pin) if name == "port" else ("cell", register(name), pin))
                stack.pop()
                continue
            master, pins = self.netlist.cells[name]
            inputs = [self.netlist.find(pins[input_pin]) if input_pin in pins else "1'b0"
                      for input_pin in self.library.inputs[master]]
            missing = [net_in for net_in in inputs if net_in not in self.memo]
            if missing:
                stack.extend(missing)
                continue
            stack.pop()
            self.memo[net] = self.gate(master, pin, [self.memo[net_in] for net_in in inputs])
        return self.memo[start]

    def gate(self, master, pin, children):
        table = self.library.functions[master][pin]
        if len(children) == 1 and table == BUFFER:
            return children[0]
        if len(children) == 1 and table == INVERTER:
            child = NODES[children[0]]
            if child[0] == "not":
                return child[1]
            return intern(("not", children[0]))
        if (master, pin) not in self.groups:
            self.groups[(master, pin)] = self.library.symmetric_groups(master, pin)
        ordered = list(children)
        for group in self.groups[(master, pin)]:
            values = sorted(children[index] for index in group)
            for index, value in zip(group, values):
                ordered[index] = value
        return intern(("gate", len(children), table, tuple(ordered)))

    def endpoint_nets(self):
        """Net at every input of a register, clock gate or macro, and at every output port"""
        result = {}
        for name, (master, pins) in self.netlist.cells.items():
            if master in self.library.functions or master not in self.library.inputs:
                continue
            for pin, bit in pins.items():
                if pin.split("[")[0] in self.library.inputs[master]:
                    result[(register(name), pin)] = self.netlist.find(bit)
        for bit in self.netlist.outputs:
            result[("port", bit)] = self.netlist.find(bit)
        return result

    def endpoints(self):
        return {end: self.signature(net) for end, net in self.endpoint_nets().items()}

    def inputs_of(self, net):
        name, pin = self.driver[net]
        master, pins = self.netlist.cells[name]
        return [self.netlist.find(pins[input_pin]) if input_pin in pins else "1'b0"
                for input_pin in self.library.inputs[master]]

    def gate_net(self, net):
        source = self.driver.get(net)
        return source is not None and not net.startswith("1'b") and self.is_gate(source[0])

    def simulate(self, start, seed):
        """Values of a net under random patterns, the same leaf getting the same values in every netlist"""
        if not hasattr(self, "values"):
            self.values = {}
        stack = [start]
        while stack:
            net = stack[-1]
            if net in self.values:
                stack.pop()
                continue
            if not self.gate_net(net):
                self.values[net] = leaf_values(NODES[self.signature(net)], seed)
                stack.pop()
                continue
            inputs = self.inputs_of(net)
            missing = [net_in for net_in in inputs if net_in not in self.values]
            if missing:
                stack.extend(missing)
                continue
            stack.pop()
            name, pin = self.driver[net]
            evaluator = self.library.evaluators[self.netlist.cells[name][0]][pin]
            self.values[net] = evaluator(*[self.values[net_in] for net_in in inputs]) & MASK
        return self.values[start]


# ----------------------------------------------------------------------------
# Random simulation and proof
# ----------------------------------------------------------------------------

WIDTH = 2048
MASK = (1 << WIDTH) - 1


def leaf_values(node, seed):
    if node[0] == "const":
        return MASK if node[1] == "1" else 0
    generator = random.Random("%s %s" % (seed, node))
    quarter = WIDTH // 4
    plain = generator.getrandbits(2 * quarter)
    sparse = generator.getrandbits(quarter) & generator.getrandbits(quarter) & generator.getrandbits(quarter)
    dense = generator.getrandbits(quarter) | generator.getrandbits(quarter) | generator.getrandbits(quarter)
    return plain | (sparse << (2 * quarter)) | (dense << (3 * quarter))


def prove(pairs, folder, abc):
    """Equivalence of each pair of nets (cones, net, cones, net), by a miter through ABC"""
    names = {}
    lines = []
    inputs = []

    def signal(cones, net):
        if cones.gate_net(net):
            key = (id(cones), net)
        else:
            node = NODES[cones.signature(net)]
            key = ("leaf", id(cones), net) if node[0] == "open" else ("leaf", node)
        if key not in names:
            names[key] = "n%d" % len(names)
            if not cones.gate_net(net):
                node = NODES[cones.signature(net)]
                if node[0] == "const":
                    lines.append(".names %s\n%s" % (names[key], "1" if node[1] == "1" else ""))
                else:
                    inputs.append(names[key])
        return names[key]

    done = set()
    for cones_pair in ((pair[0], pair[1]) for pair in pairs), ((pair[2], pair[3]) for pair in pairs):
        for cones, start in cones_pair:
            stack = [start]
            while stack:
                net = stack.pop()
                if (id(cones), net) in done:
                    continue
                done.add((id(cones), net))
                output = signal(cones, net)
                if not cones.gate_net(net):
                    continue
                inputs_here = cones.inputs_of(net)
                name, pin = cones.driver[net]
                master = cones.netlist.cells[name][0]
                table = cones.library.functions[master][pin]
                count = len(inputs_here)
                cubes = []
                for row in range(1 << count):
                    if (table >> row) & 1:
                        cubes.append(format(row, "0%db" % count) + " 1" if count else "1")
                lines.append(".names %s %s\n%s" % (" ".join(signal(cones, net_in) for net_in in inputs_here), output, "\n".join(cubes)))
                stack.extend(inputs_here)
    outputs = []
    for index, (first_cones, first, second_cones, second) in enumerate(pairs):
        outputs.append("o%d" % index)
        lines.append(".names %s %s o%d\n10 1\n01 1" % (signal(first_cones, first), signal(second_cones, second), index))
    miter = folder + "/miter.blif"
    with open(miter, "w") as stream:
        stream.write(".model miter\n.inputs %s\n.outputs %s\n" % (" ".join(inputs), " ".join(outputs)))
        stream.write("\n".join(lines))
        stream.write("\n.end\n")
    result = folder + "/miter.aig"
    subprocess.run([abc, "-c", "read_blif %s; strash; fraig -C 20000; write_aiger %s" % (miter, result)],
                   check=True, stdout=subprocess.DEVNULL)
    with open(result, "rb") as stream:
        header = stream.readline().split()
        latches = int(header[3])
        count = int(header[4])
        for _ in range(latches):
            stream.readline()
        literals = [int(stream.readline()) for _ in range(count)]
    return [literal == 0 for literal in literals]


# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------


def patch(arguments):
    library = Library(arguments.liberty)
    frozen = Cones(Netlist(arguments.frozen), library)
    patched = Cones(Netlist(arguments.patched), library)
    routed = Cones(Netlist(arguments.routed), library)
    for cones, label in ((frozen, "frozen"), (patched, "patched"), (routed, "routed")):
        if cones.unknown - {"TAPCELL_ASAP7_75t_R"}:
            print("cone_patch: %s netlist has cells without Liberty: %s" % (label, " ".join(sorted(cones.unknown))))

    # Endpoints whose cone differs. Synthesis does not map an unchanged
    # cone the same way twice, so a cone that differs in structure is
    # proved equal or not through ABC.
    frozen_nets = frozen.endpoint_nets()
    patched_nets = patched.endpoint_nets()
    lost = sorted(end for end in frozen_nets if end not in patched_nets)
    if lost:
        sys.exit("cone_patch: endpoints of the frozen netlist missing from the patched one: %s" % lost[:10])
    new = sorted(end for end in patched_nets if end not in frozen_nets)
    suspects = sorted(end for end in patched_nets if end in frozen_nets
                      and frozen.signature(frozen_nets[end]) != patched.signature(patched_nets[end]))
    equal = prove([(frozen, frozen_nets[end], patched, patched_nets[end]) for end in suspects], arguments.work, arguments.abc)
    changed = new + [end for end, same in zip(suspects, equal) if not same]
    print("cone_patch: %d endpoints differ in structure, %d of them proved equal" % (len(suspects), sum(equal)))

    # Existing nets of the routed database by signature, with the driver pins
    # that name them there
    existing = defaultdict(list)
    by_value = defaultdict(list)
    for net, (name, pin) in routed.driver.items():
        existing[routed.signature(net)].append("%s/%s" % (name, pin) if name != "port" else "port:" + pin)
    for net in routed.driver:
        value = routed.simulate(net, arguments.seed)
        if value not in (0, MASK) and len(by_value[value]) < 4:
            by_value[value].append(net)

    # Nets of the changed cones that an existing net may stand for, proved
    # before they are used
    proved = {}
    refused = set()
    while True:
        pending = []
        seen = set()
        stack = [patched_nets[end] for end in changed]
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if patched.signature(net) in existing or net in proved:
                continue
            value = patched.simulate(net, arguments.seed)
            if net not in refused and value in by_value:
                pending.extend((net, candidate) for candidate in by_value[value])
                refused.add(net)
                continue
            if patched.gate_net(net):
                stack.extend(patched.inputs_of(net))
        if not pending:
            break
        for (net, candidate), same in zip(pending, prove([(patched, net, routed, candidate) for net, candidate in pending],
                                                         arguments.work, arguments.abc)):
            if same and net not in proved:
                proved[net] = existing[routed.signature(candidate)]
        print("cone_patch: %d existing nets tried, %d nets of the patch proved equal to one" % (len(pending), len(proved)))

    new_cells = {}
    connections = []
    clocks = []
    new_nets = {}
    reused = set()

    # Registers keep their RTL names, gates get a prefix
    def cell_name(name):
        if patched.netlist.cells[name][0] in library.sequential:
            return name
        return "eco_" + re.sub(r"[^A-Za-z0-9_]", "_", name.strip("$"))

    def resolve(bit):
        signature = patched.signature(bit)
        net = patched.netlist.find(bit)
        if signature in existing:
            reused.add(net)
            return "old:" + ",".join(existing[signature])
        if net in proved:
            reused.add(net)
            return "old:" + ",".join(proved[net])
        if net in new_nets:
            return new_nets[net]
        source = patched.driver.get(net)
        if source is None or source[0] == "port":
            sys.exit("cone_patch: no signal in the routed netlist for %s" % net)
        name, pin = source

        # Buffers of the synthesis are left out
        if patched.gate_net(net) and len(patched.inputs_of(net)) == 1 \
                and library.functions[patched.netlist.cells[name][0]][pin] == BUFFER:
            return resolve(patched.netlist.cells[name][1][library.inputs[patched.netlist.cells[name][0]][0]])
        signal = "new:%s/%s" % (cell_name(name), pin)
        new_nets[net] = signal
        create(name)
        connections.append((cell_name(name), pin, signal))
        return signal

    def create(name):
        if name in new_cells:
            return
        master, pins = patched.netlist.cells[name]
        new_cells[name] = cell_name(name)
        for pin in library.inputs[master]:
            if pin not in pins:
                continue
            if pin == "CLK" and master in library.sequential:
                clocks.append((name, pins[pin]))
                continue
            connections.append((cell_name(name), pin, resolve(pins[pin])))

    for name, pin in changed:
        if name == "port":
            sys.exit("cone_patch: output port %s changed, which this patch does not handle" % pin)
        bit = patched.netlist.cells[patched.names[name]][1][pin]
        if name in routed.names:
            connections.append((routed.names[name], pin, resolve(bit)))
        else:
            create(patched.names[name])

    # Each new flop is clocked like a frozen register of its own unit on the
    # same clock
    references = {}
    for name, pin in sorted(routed.endpoints()):
        if pin == "CLK":
            full = routed.names[name]
            signature = routed.signature(routed.netlist.cells[full][1][pin])
            references.setdefault((unit(full), signature), full)
    clock_references = []
    for name, bit in clocks:
        reference = references.get((unit(name), patched.signature(bit)))
        if reference is None:
            sys.exit("cone_patch: no frozen register of %s shares the clock of %s" % (unit(name), name))
        clock_references.append((name, reference))

    # Frozen cells that lose their last load
    kept = set()
    for _, _, signal in connections:
        for label in signal[4:].split(",") if signal.startswith("old:") else []:
            name, _, pin = label.rpartition("/")
            if name in routed.netlist.cells:
                kept.add(routed.netlist.find(routed.netlist.cells[name][1][pin]))
    removed = predicted_removal(routed, [(name, pin) for name, pin, _ in connections if name in routed.netlist.cells], kept)

    with open(arguments.output, "w") as stream:
        stream.write("# cone_patch: %d endpoints changed, %d cells added, %d frozen cells left without loads\n"
                     % (len(changed), len(new_cells), len(removed)))
        for name, cell in sorted(new_cells.items(), key=lambda item: item[1]):
            stream.write("cell %s %s\n" % (cell, patched.netlist.cells[name][0]))
        for cell, pin, signal in connections:
            stream.write("connect %s %s %s\n" % (cell, pin, signal))
        for cell, reference in clock_references:
            stream.write("clock %s %s\n" % (cell, reference))

    flops = sum(1 for name in new_cells if patched.netlist.cells[name][0] in library.sequential)
    print("cone_patch: %d endpoints changed (%d registers new)" % (len(changed), len({n for n, _ in changed} - set(routed.names))))
    for name, pin in changed:
        print("cone_patch: changed %s/%s" % (name, pin))
    print("cone_patch: %d cells added (%d flops), %d existing signals reused, %d frozen cells left without loads"
          % (len(new_cells), flops, len(reused), len(removed)))
    print("cone_patch: edit list in %s" % arguments.output)


def unit(name):
    return name.rsplit(".", 1)[0] if "." in name else ""


def predicted_removal(cones, reconnected, kept):
    loads = {net: set(items) for net, items in cones.loads.items()}
    for net in kept:
        loads.setdefault(net, set()).add(("patch", "kept"))
    work = []
    for name, pin in reconnected:
        bit = cones.netlist.cells[name][1].get(pin)
        if bit is None:
            continue
        net = cones.netlist.find(bit)
        loads[net].discard((name, pin))
        work.append(net)
    removed = set()
    while work:
        net = work.pop()
        if loads.get(net) or net not in cones.driver:
            continue
        name, _ = cones.driver[net]
        if name == "port" or name in removed or not cones.is_gate(name):
            continue
        master, pins = cones.netlist.cells[name]
        outputs = [cones.netlist.find(bit) for pin, bit in pins.items() if pin in cones.library.functions[master]]
        if any(loads.get(out) for out in outputs):
            continue
        removed.add(name)
        for pin, bit in pins.items():
            if pin not in cones.library.functions[master]:
                net_in = cones.netlist.find(bit)
                loads.get(net_in, set()).discard((name, pin))
                work.append(net_in)
    return removed


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------


def compare(reference, layout, ignored, arguments):
    """Endpoints missing, different or extra in a layout netlist against a reference netlist"""
    reference_nets = reference.endpoint_nets()
    layout_nets = layout.endpoint_nets()
    missing = sorted(end for end in reference_nets if end not in layout_nets)
    suspects = sorted(end for end in reference_nets if end in layout_nets
                      and reference.signature(reference_nets[end]) != layout.signature(layout_nets[end]))
    equal = prove([(reference, reference_nets[end], layout, layout_nets[end]) for end in suspects],
                  arguments.work, arguments.abc) if suspects else []
    different = [end for end, same in zip(suspects, equal) if not same]
    extra = sorted(end for end in layout_nets if end not in reference_nets and end[1] not in ignored)
    print("cone_check: %d endpoints, %d differ in structure, %d of them proved equal"
          % (len(reference_nets), len(suspects), sum(equal)))
    return {"missing": missing, "different": different, "extra": extra}


def check(arguments):
    library = Library(arguments.liberty)
    ignored = set(arguments.ignore_pin)
    found = compare(Cones(Netlist(arguments.reference), library), Cones(Netlist(arguments.layout), library),
                    ignored, arguments)

    # What the frozen layout already lacks against the frozen netlist (flops
    # without loads that the flow removed, the scan outputs) is inherited
    inherited = set()
    if arguments.frozen_reference:
        before = compare(Cones(Netlist(arguments.frozen_reference), library),
                         Cones(Netlist(arguments.frozen_layout), library), ignored, arguments)
        inherited = {(label, end) for label, items in before.items() for end in items}
    failures = 0
    for label, items in found.items():
        kept = [end for end in items if (label, end) not in inherited]
        failures += len(kept)
        for name, pin in kept[:arguments.show]:
            print("cone_check: %s %s/%s" % (label, name, pin))
        print("cone_check: %d %s, %d of them inherited from the frozen layout" % (len(items), label, len(items) - len(kept)))
    if failures:
        print("cone_check: FAIL, %d endpoints" % failures)
        sys.exit(1)
    print("cone_check: PASS")


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)

patch_command = commands.add_parser("patch")
patch_command.add_argument("--frozen", required=True)
patch_command.add_argument("--patched", required=True)
patch_command.add_argument("--routed", required=True)
patch_command.add_argument("--output", required=True)
patch_command.add_argument("--work", required=True)
patch_command.add_argument("--abc", default="yosys-abc")
patch_command.add_argument("--seed", default="coring")
patch_command.add_argument("--liberty", nargs="+", required=True)

check_command = commands.add_parser("check")
check_command.add_argument("--reference", required=True)
check_command.add_argument("--layout", required=True)
check_command.add_argument("--ignore-pin", nargs="*", default=["SE", "SI"])
check_command.add_argument("--frozen-reference")
check_command.add_argument("--frozen-layout")
check_command.add_argument("--show", type=int, default=20)
check_command.add_argument("--work", required=True)
check_command.add_argument("--abc", default="yosys-abc")
check_command.add_argument("--liberty", nargs="+", required=True)

arguments = parser.parse_args()
sys.setrecursionlimit(10000)
if arguments.command == "patch":
    patch(arguments)
else:
    check(arguments)
