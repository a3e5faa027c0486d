import argparse
import itertools
import re
import sys
from pathlib import Path


class ProofError(Exception):
    pass


# liberty

LIBERTY_TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|\\\n|[A-Za-z0-9_.!\-+\']+|\S', re.S)


def liberty_groups(text):
    """nested (name, arguments, attributes, children) groups of a Liberty file"""
    tokens = [token for token in LIBERTY_TOKEN.findall(text) if not token.startswith("/*") and token != "\\\n"]
    position = 0

    def value(token):
        return token[1:-1] if token.startswith('"') else token

    def group_body():
        nonlocal position
        attributes = {}
        children = []
        while tokens[position] != "}":
            name = tokens[position]
            position += 1
            if tokens[position] == ":":
                words = []
                position += 1
                while tokens[position] not in (";", "}") and not (tokens[position + 1] in (":", "(") and words):
                    words.append(value(tokens[position]))
                    position += 1
                if tokens[position] == ";":
                    position += 1
                attributes[name] = " ".join(words)
            elif tokens[position] == "(":
                position += 1
                arguments = []
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        arguments.append(value(tokens[position]))
                    position += 1
                position += 1
                if tokens[position] == "{":
                    position += 1
                    child_attributes, grandchildren = group_body()
                    position += 1
                    children.append((name, arguments, child_attributes, grandchildren))
                elif tokens[position] == ";":
                    position += 1
            else:
                raise ProofError("unreadable Liberty near '%s %s'" % (name, tokens[position]))
        return attributes, children

    groups = []
    while position < len(tokens):
        name = tokens[position]
        if tokens[position + 1] != "(":
            raise ProofError("unreadable Liberty at its top, near '%s'" % name)
        position += 2
        arguments = []
        while tokens[position] != ")":
            if tokens[position] != ",":
                arguments.append(value(tokens[position]))
            position += 1
        position += 2
        attributes, children = group_body()
        position += 1
        groups.append((name, arguments, attributes, children))
    return groups


FUNCTION_TOKEN = re.compile(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'()*&+|^]|\s+")


class Function:
    """a Liberty Boolean expression, in which juxtaposition is AND"""

    def __init__(self, text):
        self.text = text
        self.tokens = []
        position = 0
        while position < len(text):
            match = FUNCTION_TOKEN.match(text, position)
            if not match:
                raise ProofError("unreadable function '%s'" % text)
            position = match.end()
            if match.group(0).strip():
                self.tokens.append(match.group(0))
        self.position = 0
        self.tree = self.either()
        if self.position != len(self.tokens):
            raise ProofError("unreadable function '%s'" % text)
        self.names = set()
        self.collect(self.tree)

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def either(self):
        terms = [self.both()]
        while self.peek() in ("+", "|"):
            self.position += 1
            terms.append(self.both())
        return ("or", terms) if len(terms) > 1 else terms[0]

    def both(self):
        factors = [self.exclusive()]
        while self.peek() is not None and self.peek() not in ("+", "|", ")"):
            if self.peek() in ("*", "&"):
                self.position += 1
            factors.append(self.exclusive())
        return ("and", factors) if len(factors) > 1 else factors[0]

    def exclusive(self):
        operands = [self.unary()]
        while self.peek() == "^":
            self.position += 1
            operands.append(self.unary())
        return ("xor", operands) if len(operands) > 1 else operands[0]

    def unary(self):
        if self.peek() == "!":
            self.position += 1
            return ("not", [self.unary()])
        token = self.peek()
        if token is None:
            raise ProofError("function '%s' ends early" % self.text)
        self.position += 1
        if token == "(":
            node = self.either()
            if self.peek() != ")":
                raise ProofError("unbalanced function '%s'" % self.text)
            self.position += 1
        elif token in ("0", "1"):
            node = ("constant", int(token))
        elif re.match(r"[A-Za-z_]", token):
            node = ("name", token)
        else:
            raise ProofError("unreadable function '%s'" % self.text)
        while self.peek() == "'":
            self.position += 1
            node = ("not", [node])
        return node

    def collect(self, node):
        if node[0] == "name":
            self.names.add(node[1])
        elif node[0] != "constant":
            for child in node[1]:
                self.collect(child)

    def value(self, values, node=None):
        node = self.tree if node is None else node
        kind = node[0]
        if kind == "name":
            return values[node[1]]
        if kind == "constant":
            return node[1]
        results = [self.value(values, child) for child in node[1]]
        if kind == "not":
            return 1 - results[0]
        if kind == "and":
            return int(all(results))
        if kind == "or":
            return int(any(results))
        return sum(results) % 2

    def depends_on(self, name, fixed):
        """whether the expression, with the names in fixed held, changes with name"""
        free = sorted(self.names - {name} - set(fixed))
        for bits in itertools.product((0, 1), repeat=len(free)):
            values = dict(zip(free, bits), **fixed)
            if self.value(dict(values, **{name: 0})) != self.value(dict(values, **{name: 1})):
                return True
        return False


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.three_state = set()
        self.state = None
        self.other_state = False

    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction in ("output", "inout")]

    def buffer_input(self):
        """the input that a non-inverting single-output buffer passes, else None"""
        outputs = self.outputs()
        if len(outputs) != 1 or self.state or self.other_state or outputs[0] in self.three_state:
            return None
        function = self.functions.get(outputs[0])
        if function is None or len(function.names) != 1:
            return None
        pin = next(iter(function.names))
        if self.directions.get(pin) != "input":
            return None
        if function.value({pin: 0}) == 0 and function.value({pin: 1}) == 1:
            return pin
        return None


def read_liberty(files):
    cells = {}
    for file in files:
        for group in liberty_groups(Path(file).read_text()):
            if group[0] != "library":
                continue
            for name, arguments, attributes, children in group[3]:
                if name != "cell":
                    continue
                cell = Cell(arguments[0])
                for kind, child_arguments, child_attributes, _ in children:
                    if kind == "pin":
                        for pin in child_arguments:
                            cell.directions[pin] = child_attributes.get("direction", "")
                            if "function" in child_attributes:
                                cell.functions[pin] = Function(child_attributes["function"])
                            if "three_state" in child_attributes:
                                cell.three_state.add(pin)
                    elif kind in ("bus", "bundle"):
                        for pin in child_arguments:
                            cell.directions[pin] = child_attributes.get("direction", "bus")
                    elif kind == "ff":
                        cell.state = {key: Function(child_attributes[key]) for key in ("next_state", "clocked_on", "clear", "preset") if key in child_attributes}
                    elif kind in ("latch", "statetable", "ff_bank", "latch_bank"):
                        cell.other_state = True
                cells[cell.name] = cell
    if not cells:
        raise ProofError("no cells in %s" % " ".join(files))
    return cells


# netlist

VERILOG_TOKEN = re.compile(r"//[^\n]*|/\*.*?\*/|\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBoOdDhH][0-9a-fA-F_xXzZ]+|\d+|\S", re.S)


class Instance:
    def __init__(self, cell, name, start):
        self.cell = cell
        self.name = name
        self.start = start
        self.end = None
        self.connections = []


class Module:
    def __init__(self, name, file):
        self.name = name
        self.file = file
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.nets = {}

    def connect(self, net, instance, pin):
        self.nets.setdefault(net, []).append((instance, pin))


def plain(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(file, modules):
    text = Path(file).read_text()
    tokens = (match for match in VERILOG_TOKEN.finditer(text) if not match.group(0).startswith(("//", "/*")))
    pending = []

    def next_token():
        if pending:
            return pending.pop()
        try:
            match = next(tokens)
        except StopIteration:
            raise ProofError("%s ends inside a statement" % file)
        return match

    def expect(value):
        match = next_token()
        if match.group(0) != value:
            raise ProofError("%s: expected '%s' at offset %d, found '%s'" % (file, value, match.start(), match.group(0)))
        return match

    def number():
        match = next_token()
        if not match.group(0).isdigit():
            raise ProofError("%s: expected a number at offset %d" % (file, match.start()))
        return int(match.group(0))

    def span(high, low):
        step = -1 if high >= low else 1
        return list(range(high, low + step, step))

    def bits(module, name, match):
        following = next_token()
        if following.group(0) != "[":
            pending.append(following)
            if name in module.ranges:
                return ["%s[%d]" % (name, index) for index in span(*module.ranges[name])]
            return [name]
        high = number()
        separator = next_token()
        if separator.group(0) == "]":
            return ["%s[%d]" % (name, high)]
        if separator.group(0) != ":":
            raise ProofError("%s: unreadable select at offset %d" % (file, match.start()))
        low = number()
        expect("]")
        return ["%s[%d]" % (name, index) for index in span(high, low)]

    def expression(module):
        match = next_token()
        word = match.group(0)
        if word == "{":
            result = []
            while True:
                result.extend(expression(module))
                separator = next_token().group(0)
                if separator == "}":
                    return result
                if separator != ",":
                    raise ProofError("%s: unreadable concatenation at offset %d" % (file, match.start()))
        if word == ")":
            pending.append(match)
            return []
        if re.match(r"\d+'", word):
            base = word.split("'")[1][0].lower()
            digits = word.split("'")[1][1:].replace("_", "")
            width = int(word.split("'")[0])
            value = int(digits, {"b": 2, "o": 8, "d": 10, "h": 16}[base])
            return ["1'b%d" % ((value >> index) & 1) for index in reversed(range(width))]
        if re.match(r"[A-Za-z_\\]", word):
            return bits(module, plain(word), match)
        raise ProofError("%s: unreadable connection '%s' at offset %d" % (file, word, match.start()))

    module = None
    while True:
        try:
            match = next(tokens)
        except StopIteration:
            break
        if pending:
            raise ProofError("%s: parser lost its place" % file)
        word = match.group(0)
        if word == "module":
            module = Module(plain(next_token().group(0)), file)
            if module.name in modules:
                raise ProofError("module %s is defined twice" % module.name)
            modules[module.name] = module
            while next_token().group(0) != ";":
                pass
        elif module is None:
            raise ProofError("%s: '%s' outside a module at offset %d" % (file, word, match.start()))
        elif word == "endmodule":
            module = None
        elif word in ("input", "output", "inout", "wire"):
            following = next_token()
            width = None
            if following.group(0) == "[":
                width = (number(), None)
                expect(":")
                width = (width[0], number())
                expect("]")
            else:
                pending.append(following)
            while True:
                name_match = next_token()
                name = plain(name_match.group(0))
                if width:
                    module.ranges[name] = width
                    names = ["%s[%d]" % (name, index) for index in span(*width)]
                else:
                    names = [name]
                if word != "wire":
                    for bit in names:
                        module.ports[bit] = word
                separator = next_token().group(0)
                if separator == ";":
                    break
                if separator != ",":
                    raise ProofError("%s: unreadable declaration at offset %d" % (file, name_match.start()))
        elif word == "assign":
            raise ProofError("%s: assign at offset %d; the proof reads only cell instances" % (file, match.start()))
        else:
            instance = Instance(plain(word), plain(next_token().group(0)), match.start())
            if instance.name in module.instances:
                raise ProofError("%s: instance %s appears twice" % (file, instance.name))
            expect("(")
            while True:
                separator = next_token()
                if separator.group(0) == ")":
                    break
                if separator.group(0) == ",":
                    continue
                if separator.group(0) != ".":
                    raise ProofError("%s: instance %s has a positional connection" % (file, instance.name))
                pin = plain(next_token().group(0))
                expect("(")
                instance.connections.append((pin, expression(module)))
                expect(")")
            instance.end = expect(";").end()
            module.instances[instance.name] = instance
    return text


class Design:
    def __init__(self, netlists, top, cells, passive):
        self.modules = {}
        self.texts = {}
        for file in netlists:
            self.texts[file] = read_netlist(file, self.modules)
        if top not in self.modules:
            raise ProofError("no module %s in %s" % (top, " ".join(netlists)))
        self.top = top
        self.cells = cells
        self.passive = set(passive)
        self.parents = {}
        for module in self.modules.values():
            for instance in module.instances.values():
                if instance.cell in self.modules:
                    if instance.cell in self.parents:
                        raise ProofError("module %s is instantiated more than once" % instance.cell)
                    self.parents[instance.cell] = (module.name, instance.name)
                for pin, nets in instance.connections:
                    for index, net in enumerate(nets):
                        module.connect(net, instance, self.pin_bit(instance, pin, len(nets), index))

    def pin_bit(self, instance, pin, width, index):
        child = self.modules.get(instance.cell)
        if child and pin in child.ranges:
            high, low = child.ranges[pin]
            step = -1 if high >= low else 1
            return "%s[%d]" % (pin, high + step * index)
        if width == 1:
            return pin
        return "%s[%d]" % (pin, width - 1 - index)

    def direction(self, instance, pin):
        """direction of an instance pin, from its module or its Liberty cell"""
        child = self.modules.get(instance.cell)
        if child:
            if pin not in child.ports:
                raise ProofError("module %s has no port %s (instance %s)" % (child.name, pin, instance.name))
            return child.ports[pin]
        cell = self.cells.get(instance.cell)
        if cell:
            base = pin.split("[")[0]
            if pin in cell.directions:
                return cell.directions[pin]
            if base in cell.directions:
                return cell.directions[base]
            raise ProofError("cell %s has no pin %s (instance %s)" % (cell.name, pin, instance.name))
        if instance.cell in self.passive:
            return "passive"
        raise ProofError("instance %s: cell %s has neither a Liberty view nor a module" % (instance.name, instance.cell))

    def drivers(self, module, net):
        found = []
        if module.ports.get(net) in ("input", "inout"):
            found.append((None, net))
        for instance, pin in module.nets.get(net, []):
            if self.direction(instance, pin) in ("output", "inout"):
                found.append((instance, pin))
        return found

    def net_of(self, instance, pin):
        for name, nets in instance.connections:
            for index, net in enumerate(nets):
                if self.pin_bit(instance, name, len(nets), index) == pin:
                    return net
        return None

    def only_driver(self, module, net, start):
        drivers = self.drivers(module, net)
        if len(drivers) != 1:
            names = ", ".join("port %s" % pin if instance is None else "%s/%s" % (instance.name, pin) for instance, pin in drivers)
            raise ProofError("net %s of %s, reached from %s, has %d drivers (%s)" % (net, module.name, start, len(drivers), names or "none"))
        return drivers[0]

    def trace_enable(self, module, net, flop, enable_port):
        """follow the enable pin's net back through non-inverting buffers and hierarchy to a top port"""
        path = []
        seen = set()
        while True:
            if (module.name, net) in seen:
                raise ProofError("the enable of %s runs in a loop at %s" % (flop, net))
            seen.add((module.name, net))
            instance, pin = self.only_driver(module, net, flop)
            if instance is None:
                if module.name == self.top:
                    if net != enable_port:
                        raise ProofError("the enable of %s comes from port %s, not %s" % (flop, net, enable_port))
                    return path
                parent_name, instance_name = self.parents[module.name]
                parent = self.modules[parent_name]
                outer = self.net_of(parent.instances[instance_name], net)
                if outer is None:
                    raise ProofError("port %s of %s is unconnected in %s" % (net, module.name, parent_name))
                path.append("%s/%s" % (instance_name, net))
                module, net = parent, outer
                continue
            child = self.modules.get(instance.cell)
            if child:
                path.append("%s/%s" % (instance.name, pin))
                module, net = child, pin
                continue
            cell = self.cells.get(instance.cell)
            through = cell.buffer_input() if cell else None
            if through is None:
                raise ProofError("the enable of %s is driven by %s (%s), which is no non-inverting buffer" % (flop, instance.name, instance.cell))
            path.append("%s (%s)" % (instance.name, instance.cell))
            net = self.net_of(instance, through)
            if net is None:
                raise ProofError("buffer %s has no %s connection" % (instance.name, through))

    def scan_load(self, module, instance, pin, enable_port):
        """a load that the state of its flop ignores while an enable pin, traced to enable_port, is 0"""
        cell = self.cells[instance.cell]
        if not cell.state or cell.other_state or "next_state" not in cell.state:
            return None
        for other in cell.state:
            if other != "next_state" and pin in cell.state[other].names:
                raise ProofError("load %s/%s (%s) takes part in the flop's %s" % (instance.name, pin, cell.name, other))
        for output, function in cell.functions.items():
            if pin in function.names:
                raise ProofError("load %s/%s (%s) reaches output %s combinationally" % (instance.name, pin, cell.name, output))
        next_state = cell.state["next_state"]
        if pin not in next_state.names:
            raise ProofError("load %s/%s (%s) is no input of the flop's next state" % (instance.name, pin, cell.name))
        reasons = []
        for enable in sorted(next_state.names - {pin}):
            if next_state.depends_on(pin, {enable: 0}):
                continue
            net = self.net_of(instance, enable)
            if net is None:
                reasons.append("its %s is unconnected" % enable)
                continue
            try:
                path = self.trace_enable(module, net, "%s/%s" % (instance.name, enable), enable_port)
            except ProofError as error:
                reasons.append(str(error))
                continue
            return enable, path
        if not reasons:
            raise ProofError("load %s/%s (%s): no input at 0 removes it from the next state %s" % (instance.name, pin, cell.name, next_state.text))
        raise ProofError("load %s/%s (%s): %s" % (instance.name, pin, cell.name, "; ".join(reasons)))

    def prove(self, port, enable_port):
        top = self.modules[self.top]
        if top.ports.get(port) != "input":
            raise ProofError("%s is no input port of %s" % (port, self.top))
        if top.ports.get(enable_port) != "input":
            raise ProofError("%s is no input port of %s" % (enable_port, self.top))
        result = {"buffers": [], "passive": [], "flops": []}
        work = [(top, port)]
        seen = set()
        while work:
            module, net = work.pop()
            if (module.name, net) in seen:
                raise ProofError("%s reaches net %s of %s twice" % (port, net, module.name))
            seen.add((module.name, net))
            self.only_driver(module, net, port)
            if module.ports.get(net) == "output":
                raise ProofError("%s reaches output port %s of %s" % (port, net, module.name))
            for instance, pin in module.nets.get(net, []):
                direction = self.direction(instance, pin)
                if direction == "output":
                    continue
                child = self.modules.get(instance.cell)
                if child:
                    work.append((child, pin))
                    continue
                if direction == "passive" or instance.cell in self.cells and not self.cells[instance.cell].outputs():
                    result["passive"].append("%s (%s)" % (instance.name, instance.cell))
                    continue
                if direction != "input":
                    raise ProofError("load %s/%s (%s) is a %s pin" % (instance.name, pin, instance.cell, direction))
                cell = self.cells[instance.cell]
                if cell.buffer_input() == pin:
                    output = self.net_of(instance, cell.outputs()[0])
                    if output is None:
                        raise ProofError("buffer %s drives nothing" % instance.name)
                    result["buffers"].append("%s (%s)" % (instance.name, cell.name))
                    work.append((module, output))
                    continue
                scan = self.scan_load(module, instance, pin, enable_port)
                if scan is None:
                    raise ProofError("load %s/%s (%s) of %s is neither a buffer, a passive cell nor a scan data pin" % (instance.name, pin, cell.name, port))
                enable, path = scan
                result["flops"].append((instance.name, cell.name, pin, enable, path))
        if not result["flops"]:
            raise ProofError("%s reaches no flop" % port)
        return result


def held_at_zero(sdc, port):
    pattern = re.compile(r"^\s*set_case_analysis\s+0\s+\[get_ports\s+\{?%s\}?\s*\]\s*$" % re.escape(port), re.M)
    return bool(pattern.search(Path(sdc).read_text()))


def check(arguments, netlists=None, sdc=None):
    netlists = netlists or arguments.netlist
    sdc = sdc or arguments.sdc
    if not held_at_zero(sdc, arguments.enable):
        raise ProofError("%s does not hold %s at 0 by case analysis" % (sdc, arguments.enable))
    design = Design(netlists, arguments.top, read_liberty(arguments.liberty), arguments.passive)
    lines = ["%s held at 0 by %s" % (arguments.enable, sdc)]
    for port in arguments.inputs:
        result = design.prove(port, arguments.enable)
        lines.append("%s: %d scan flops, %d buffers, %d passive cells" % (port, len(result["flops"]), len(result["buffers"]), len(result["passive"])))
        for flop, cell, pin, enable, path in result["flops"]:
            lines.append("  %s (%s) %s, %s from %s through %s" % (flop, cell, pin, enable, arguments.enable, " <- ".join(path) or "a wire"))
        for name in result["buffers"] + result["passive"]:
            lines.append("  %s" % name)
    return design, lines


# selftest edits

def rewrite(design, file, instance, cell=None, connections=None):
    text = design.texts[file]
    cell = cell or instance.cell
    connections = connections if connections is not None else instance.connections

    def expression(nets):
        named = ["\\%s " % net if re.search(r"[^A-Za-z0-9_\[\]]", net) and not re.match(r"1'b[01]$", net) else net for net in nets]
        return named[0] if len(named) == 1 else "{%s}" % ", ".join(named)

    body = ",\n    ".join(".%s(%s)" % (pin, expression(nets)) for pin, nets in connections)
    statement = "%s %s (%s);" % (cell, "\\%s " % instance.name if re.search(r"[^A-Za-z0-9_]", instance.name) else instance.name, body)
    return text[:instance.start] + statement + text[instance.end:]


def mutants(arguments, design):
    block = next(module for module in design.modules.values() if module.name != design.top)
    top = design.modules[design.top]
    first = {}
    for port in arguments.inputs:
        first[port] = design.prove(port, arguments.enable)["flops"][0]
    data_flop = block.instances[first[arguments.inputs[-1]][0]]
    enable_flop = block.instances[first[arguments.inputs[0]][0]]
    data_pin, enable_pin = first[arguments.inputs[-1]][2], first[arguments.inputs[0]][3]
    edits = []

    # the scan input on the functional data pin of its first flop
    function_pin = next(pin for pin in design.cells[data_flop.cell].state["next_state"].names if pin not in (data_pin, first[arguments.inputs[-1]][3]))
    nets = dict(data_flop.connections)
    swapped = [(pin, nets[data_pin] if pin == function_pin else nets[function_pin] if pin == data_pin else value) for pin, value in data_flop.connections]
    edits.append(("data", block.file, rewrite(design, block.file, data_flop, connections=swapped), "no input at 0 removes it"))

    # the enable of the first flop of chain 0 taken from test_mode
    test_buffer = next(instance for instance, pin in block.nets[arguments.substitute] if design.cells.get(instance.cell) and design.cells[instance.cell].buffer_input() == pin)
    test_net = design.net_of(test_buffer, design.cells[test_buffer.cell].outputs()[0])
    moved = [(pin, [test_net] if pin == enable_pin else value) for pin, value in enable_flop.connections]
    edits.append(("enable", block.file, rewrite(design, block.file, enable_flop, connections=moved), "comes from port %s, not %s" % (re.escape(arguments.substitute), re.escape(arguments.enable))))

    # an inverter in place of the buffer that drives that enable
    enable_net = design.net_of(enable_flop, enable_pin)
    driver, driver_pin = design.only_driver(block, enable_net, "selftest")
    if driver is None or not design.cells[driver.cell].buffer_input():
        raise ProofError("selftest: the enable of %s has no buffer to invert" % enable_flop.name)
    inverted = [("Y" if pin == driver_pin else pin, value) for pin, value in driver.connections]
    edits.append(("inverter", block.file, rewrite(design, block.file, driver, cell="sg13g2_inv_1", connections=inverted), "which is no non-inverting buffer"))

    # a logic gate that also reads the scan input
    source = nets[data_pin][0]
    gate = next(instance for instance in block.instances.values()
                if design.cells.get(instance.cell) and not design.cells[instance.cell].state and not design.cells[instance.cell].other_state
                and len(design.cells[instance.cell].outputs()) == 1 and design.cells[instance.cell].buffer_input() is None
                and len(design.cells[instance.cell].functions[design.cells[instance.cell].outputs()[0]].names) == 2)
    gate_pin = sorted(design.cells[gate.cell].functions[design.cells[gate.cell].outputs()[0]].names)[0]
    tapped = [(pin, [source] if pin == gate_pin else value) for pin, value in gate.connections]
    edits.append(("gate", block.file, rewrite(design, block.file, gate, connections=tapped), "neither a buffer, a passive cell nor a scan data pin"))

    # the block's enable taken from the test_mode pad in the chip
    core = next(instance for instance in top.instances.values() if instance.cell == block.name)
    pad_net = design.net_of(core, arguments.substitute)
    rewired = [(pin, [pad_net] if pin == arguments.enable else value) for pin, value in core.connections]
    edits.append(("chip", top.file, rewrite(design, top.file, core, connections=rewired), "comes from port %s, not %s" % (re.escape(arguments.substitute), re.escape(arguments.enable))))
    return edits


def selftest(arguments):
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    design, lines = check(arguments)
    print("scan-data-proof selftest: the netlists as built pass (%s)" % "; ".join(line for line in lines if not line.startswith(" ")))
    failures = 0
    cases = mutants(arguments, design)

    sdc_text = Path(arguments.sdc).read_text()
    free_sdc = re.sub(r"(?m)^(\s*set_case_analysis\s+0\s+\[get_ports\s+\{?%s\}?\s*\]\s*)$" % re.escape(arguments.enable), r"# \1", sdc_text)
    if free_sdc == sdc_text:
        raise ProofError("selftest: no case analysis of %s to remove from %s" % (arguments.enable, arguments.sdc))
    cases.append(("sdc", arguments.sdc, free_sdc, "does not hold %s at 0" % re.escape(arguments.enable)))

    for name, file, text, expected in cases:
        copy = work / ("%s_%s" % (name, Path(file).name))
        copy.write_text(text)
        netlists = [str(copy) if netlist == file else netlist for netlist in arguments.netlist]
        sdc = str(copy) if file == arguments.sdc else arguments.sdc
        try:
            check(arguments, netlists=netlists, sdc=sdc)
        except ProofError as error:
            if re.search(expected, str(error)):
                print("scan-data-proof selftest: %s edit rejected: %s" % (name, error))
                continue
            print("MISS scan-data-proof selftest: the %s edit was rejected for another reason: %s" % (name, error))
            failures += 1
            continue
        print("MISS scan-data-proof selftest: the %s edit (%s) was accepted" % (name, copy))
        failures += 1
    if failures:
        raise ProofError("selftest: %d of %d edits not rejected as expected" % (failures, len(cases)))
    print("scan-data-proof selftest: PASS, %d of %d edits rejected" % (len(cases), len(cases)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode", choices=("check", "selftest"))
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--passive", nargs="*", default=[])
    parser.add_argument("--inputs", nargs="+", required=True)
    parser.add_argument("--enable", required=True)
    parser.add_argument("--substitute")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--report")
    parser.add_argument("--work")
    arguments = parser.parse_args()
    for file in arguments.netlist + arguments.liberty + [arguments.sdc]:
        if not Path(file).is_file():
            print("MISS scan-data-proof: %s is missing" % file)
            sys.exit(1)
    try:
        if arguments.mode == "check":
            _, lines = check(arguments)
            if arguments.report:
                Path(arguments.report).parent.mkdir(parents=True, exist_ok=True)
                Path(arguments.report).write_text("\n".join(lines) + "\n")
            print("\n".join(line for line in lines if not line.startswith(" ")))
            print("scan-data-proof: PASS, every load of %s is a passive cell, a buffer or a scan data pin that %s at 0 switches off" % (", ".join(arguments.inputs), arguments.enable))
        else:
            if not arguments.work or not arguments.substitute:
                raise ProofError("selftest needs --work and --substitute")
            selftest(arguments)
    except ProofError as error:
        print("MISS scan-data-proof: %s" % error)
        sys.exit(1)


if __name__ == "__main__":
    main()
