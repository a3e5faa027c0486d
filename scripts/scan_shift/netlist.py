import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bBoOdDhH][0-9a-fA-F_xXzZ]+|\d+|\S")
BUFFERS = re.compile(r"^sg13g2_(buf_\d+|dlygate\w+)$")
INVERTERS = re.compile(r"^sg13g2_inv_\d+$")
RESET_PINS = ("RESET_B", "SET_B")


class CheckError(Exception):
    pass


def plain(name):
    return name[1:] if name.startswith("\\") else name


def tokens_of(text):
    text = re.sub(r"/\*.*?\*/", lambda match: " " * len(match.group(0)), text, flags=re.S)
    text = re.sub(r"(?m)^\s*//.*$", lambda match: " " * len(match.group(0)), text)
    return [(match.group(0), match.start(), match.end()) for match in TOKEN.finditer(text)]


def bits_of(name, width_range):
    if width_range is None:
        return [name]
    high, low = width_range
    step = -1 if high >= low else 1
    return ["%s[%d]" % (name, index) for index in range(high, low + step, step)]


def read_range(tokens, position):
    if tokens[position][0] != "[":
        return None, position
    high = int(tokens[position + 1][0])
    low = int(tokens[position + 3][0])
    if tokens[position + 2][0] != ":" or tokens[position + 4][0] != "]":
        raise CheckError("unreadable range near offset %d" % tokens[position][1])
    return (high, low), position + 5


class Models:
    """port directions and kinds of the cell and macro models"""

    def __init__(self, files):
        self.pins = {}
        self.widths = {}
        self.sequential = set()
        for file in files:
            text = open(file).read()
            for match in re.finditer(r"\bmodule\s+(\S+?)\s*\((.*?)\bendmodule\b", text, flags=re.S):
                name, body = match.group(1), match.group(2)
                pins = {}
                widths = {}
                for port in re.finditer(r"\b(input|output|inout)\s+(?:wire\s+|reg\s+)?(?:\[(\d+):(\d+)\]\s*)?([A-Za-z_][\w$]*(?:\s*,\s*(?!input\b|output\b|inout\b)[A-Za-z_][\w$]*)*)", body):
                    for pin in re.split(r"\s*,\s*", port.group(4)):
                        pins[pin] = port.group(1)
                        if port.group(2) is not None:
                            widths[pin] = (int(port.group(2)), int(port.group(3)))
                self.pins[name] = pins
                self.widths[name] = widths
                if re.search(r"\balways\b", body) or not re.search(r"\bassign\b", body) and any(direction == "output" for direction in pins.values()):
                    self.sequential.add(name)

    def direction(self, cell, pin):
        if cell not in self.pins:
            raise CheckError("no model of cell %s" % cell)
        if pin not in self.pins[cell]:
            raise CheckError("cell %s has no pin %s" % (cell, pin))
        return self.pins[cell][pin]


class Netlist:
    def __init__(self, file, models):
        self.file = file
        self.text = open(file).read()
        self.models = models
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.statements = {}
        self.order = []
        self.driver = {}
        self.loads = {}
        self.parse()

    def parse(self):
        tokens = tokens_of(self.text)
        position = 0
        modules = 0

        def expect(value):
            nonlocal position
            if tokens[position][0] != value:
                raise CheckError("%s: expected '%s' at offset %d, found '%s'" % (self.file, value, tokens[position][1], tokens[position][0]))
            position += 1

        while position < len(tokens):
            word = tokens[position][0]
            if word == "module":
                modules += 1
                if modules > 1:
                    raise CheckError("%s: more than one module; a flat netlist is expected" % self.file)
                self.name = tokens[position + 1][0]
                while tokens[position][0] != ";":
                    position += 1
                position += 1
            elif word in ("input", "output", "inout", "wire"):
                position += 1
                width_range, position = read_range(tokens, position)
                names = []
                while tokens[position][0] != ";":
                    if tokens[position][0] != ",":
                        names.append(tokens[position][0])
                    position += 1
                position += 1
                for name in names:
                    for bit in bits_of(name, width_range):
                        if word == "input":
                            self.inputs.append(bit)
                            self.driver[bit] = ("port", bit)
                        elif word == "output":
                            self.outputs.append(bit)
                            self.loads.setdefault(bit, []).append(("port", bit))
            elif word == "assign":
                target = tokens[position + 1][0]
                expect_at = position + 2
                if tokens[expect_at][0] != "=" or tokens[expect_at + 2][0] != ";":
                    raise CheckError("%s: unreadable assign at offset %d" % (self.file, tokens[position][1]))
                source = tokens[expect_at + 1][0]
                name = "assign %s" % target
                self.add_instance(name, "assign", [("A", source, None), ("X", target, None)])
                position = expect_at + 3
            elif word == "endmodule":
                position += 1
            else:
                cell = word
                name = tokens[position + 1][0]
                statement_start = tokens[position][1]
                position += 2
                expect("(")
                connections = []
                while tokens[position][0] != ")":
                    if tokens[position][0] == ",":
                        position += 1
                        continue
                    expect(".")
                    pin = tokens[position][0]
                    position += 1
                    expect("(")
                    nets = []
                    if tokens[position][0] == "{":
                        position += 1
                        while tokens[position][0] != "}":
                            if tokens[position][0] != ",":
                                nets.append(tokens[position])
                            position += 1
                        position += 1
                    elif tokens[position][0] != ")":
                        nets.append(tokens[position])
                        position += 1
                    expect(")")
                    width = self.models.widths.get(cell, {}).get(pin)
                    pin_bits = bits_of(pin, width) if len(nets) > 1 or width else [pin]
                    if len(pin_bits) != len(nets) and nets:
                        raise CheckError("%s: %s/%s connects %d nets to %d bits" % (self.file, plain(name), pin, len(nets), len(pin_bits)))
                    for pin_bit, net in zip(pin_bits, nets):
                        connections.append((pin_bit, net[0], (net[1], net[2])))
                expect(")")
                expect(";")
                self.add_instance(name, cell, connections)
                self.statements[name] = (statement_start, tokens[position - 1][2])
        if modules != 1:
            raise CheckError("%s: no module found" % self.file)

    def add_instance(self, name, cell, connections):
        if name in self.instances:
            raise CheckError("%s: instance %s appears twice" % (self.file, plain(name)))
        pins = {}
        spans = {}
        for pin, net, span in connections:
            base = pin.split("[")[0]
            direction = "output" if cell == "assign" and pin == "X" else "input" if cell == "assign" else self.models.direction(cell, base)
            pins[pin] = net
            spans[pin] = span
            if re.match(r"^\d+'", net):
                continue
            if direction == "output":
                if net in self.driver:
                    raise CheckError("%s: net %s has two drivers, %s and %s/%s" % (self.file, plain(net), "/".join(map(plain, self.driver[net])), plain(name), pin))
                self.driver[net] = (name, pin)
            else:
                self.loads.setdefault(net, []).append((name, pin))
        self.instances[name] = (cell, pins, spans)
        self.order.append(name)

    def cell(self, name):
        return self.instances[name][0]

    def pin(self, name, pin):
        return self.instances[name][1].get(pin)

    def is_scan_flop(self, name):
        cell = self.cell(name)
        return cell != "assign" and "SCD" in self.models.pins.get(cell, {})

    def is_flop(self, name):
        cell = self.cell(name)
        return cell in self.models.sequential and "CLK" in self.models.pins.get(cell, {}) and "GCLK" not in self.models.pins[cell] and not cell.startswith("RM_")


def passing(cell):
    if cell == "assign" or BUFFERS.match(cell):
        return "A", "X", 0
    if INVERTERS.match(cell):
        return "A", "Y", 1
    return None


def scan_sinks(netlist, starts, lockup_cells):
    """scan inputs reached from nets through buffers and inverters, with their inversion"""
    found = []
    stack = [(net, parity, 0) for net, parity in starts]
    seen = set()
    while stack:
        current, parity, depth = stack.pop()
        if (current, parity) in seen:
            continue
        seen.add((current, parity))
        if depth > 64:
            raise CheckError("net %s passes more than 64 buffers" % plain(current))
        for name, pin in netlist.loads.get(current, []):
            if name == "port":
                if pin.startswith("scan_out["):
                    found.append(("port", pin, parity))
                continue
            cell = netlist.cell(name)
            if pin == "SCD" and netlist.is_scan_flop(name):
                found.append((name, pin, parity))
            elif pin == "D" and cell in lockup_cells:
                found.append((name, pin, parity))
            else:
                through = passing(cell)
                if through and pin == through[0]:
                    out = netlist.pin(name, through[1])
                    if out is not None:
                        stack.append((out, parity ^ through[2], depth + 1))
    return found


def outputs_of(netlist, name):
    starts = [(netlist.pin(name, "Q"), 0), (netlist.pin(name, "Q_N"), 1)]
    return [(net, parity) for net, parity in starts if net is not None]


def trace_chains(netlist, chains, lockup_cells):
    result = []
    owner = {}
    for index in range(chains):
        port = "scan_in[%d]" % index
        if port not in netlist.driver:
            raise CheckError("the netlist has no input %s" % port)
        starts = [(port, 0)]
        parity = 0
        flops = []
        lockups = []
        while True:
            sinks = scan_sinks(netlist, starts, lockup_cells)
            where = "scan_in[%d]" % index if not flops else plain(flops[-1])
            if not sinks:
                raise CheckError("chain %d stops at %s after %d flops: it reaches no scan input and no scan_out" % (index, where, len(flops)))
            if len(sinks) > 1:
                raise CheckError("chain %d forks at %s after %d flops: it reaches %s" % (index, where, len(flops), ", ".join("%s/%s" % (plain(name), pin) for name, pin, _ in sinks[:4])))
            name, pin, inversion = sinks[0]
            parity ^= inversion
            if name == "port":
                if pin != "scan_out[%d]" % index:
                    raise CheckError("chain %d from scan_in[%d] ends at %s" % (index, index, pin))
                break
            if name in owner:
                raise CheckError("chain %d reaches %s a second time (already on chain %d): the chain is a loop" % (index, plain(name), owner[name]))
            owner[name] = index
            if pin == "D":
                lockups.append((name, len(flops)))
            else:
                flops.append(name)
            starts = outputs_of(netlist, name)
            if not starts:
                raise CheckError("chain %d: %s has no output net" % (index, plain(name)))
        result.append({"flops": flops, "lockups": lockups, "parity": parity})
    return result, owner


def reset_cone(netlist):
    """nets in the combinational fan-in of asynchronous resets, and the nets on reset pins"""
    pin_nets = {}
    for name in netlist.order:
        cell, pins, _ = netlist.instances[name]
        for pin in RESET_PINS:
            if pin in pins and cell in netlist.models.sequential:
                pin_nets.setdefault(pins[pin], []).append(name)
    cone = set()
    stack = list(pin_nets)
    while stack:
        net = stack.pop()
        if net in cone:
            continue
        cone.add(net)
        source = netlist.driver.get(net)
        if source is None or source[0] == "port":
            continue
        name = source[0]
        cell, pins, _ = netlist.instances[name]
        if cell in netlist.models.sequential:
            continue
        for pin, input_net in pins.items():
            if cell == "assign" and pin == "A" or cell != "assign" and netlist.models.direction(cell, pin.split("[")[0]) == "input":
                stack.append(input_net)
    return pin_nets, cone


def reference(net):
    if net.startswith("\\"):
        return "dut.%s " % net
    return "dut.%s" % net


def quoted(text):
    return '"%s"' % text.replace("\\", "\\\\").replace('"', '\\"')


def expected_lengths(total, chains):
    base = total // chains
    extra = total % chains
    return [base + (1 if index < extra else 0) for index in range(chains)]


def read_stitch_report(file):
    lengths = {}
    for line in open(file):
        match = re.match(r"^chain (\d+) length (\d+) lockup_latches (\d+) last (\S+)$", line)
        if match:
            lengths[int(match.group(1))] = (int(match.group(2)), int(match.group(3)), re.sub(r"\\([\[\]])", r"\1", match.group(4)))
        elif line.strip():
            raise CheckError("%s: unreadable line: %s" % (file, line.strip()))
    if not lengths:
        raise CheckError("%s: no chain found" % file)
    return lengths


def analyse(arguments):
    models = Models(arguments.models)
    netlist = Netlist(arguments.netlist, models)
    unknown = sorted({netlist.cell(name) for name in netlist.order if netlist.cell(name) != "assign" and netlist.cell(name) not in models.pins})
    if unknown:
        raise CheckError("cells without a model: %s" % ", ".join(unknown))
    lockup_cells = set(arguments.lockup_cells.split(","))
    chains, owner = trace_chains(netlist, arguments.chains, lockup_cells)

    # every flop is a scan flop on one chain
    flops = [name for name in netlist.order if netlist.is_flop(name)]
    unscanned = [name for name in flops if not netlist.is_scan_flop(name)]
    if unscanned:
        raise CheckError("%d flops have no scan input, the first %s" % (len(unscanned), ", ".join(map(plain, unscanned[:4]))))
    missed = [name for name in flops if name not in owner]
    if missed:
        raise CheckError("%d scan flops are on no chain, the first %s" % (len(missed), ", ".join(map(plain, missed[:4]))))
    latches = [name for name in netlist.order if netlist.cell(name) in lockup_cells and name not in owner]
    if latches:
        raise CheckError("%d lockup latches are on no chain, the first %s" % (len(latches), ", ".join(map(plain, latches[:4]))))

    # lengths against the even split, and against the stitch report
    lengths = [len(chain["flops"]) for chain in chains]
    expected = expected_lengths(len(flops), arguments.chains)
    if lengths != expected:
        raise CheckError("chain lengths %s, expected %s for %d scan flops" % (lengths, expected, len(flops)))
    if arguments.stitch_report:
        stitched = read_stitch_report(arguments.stitch_report)
        if sorted(stitched) != list(range(arguments.chains)):
            raise CheckError("%s lists chains %s" % (arguments.stitch_report, sorted(stitched)))
        for index, chain in enumerate(chains):
            traced = (len(chain["flops"]), len(chain["lockups"]), plain(chain["flops"][-1]))
            if stitched[index] != traced:
                raise CheckError("chain %d has %d flops, %d lockup latches and ends at %s, the stitch report states %d, %d and %s" % ((index,) + traced + stitched[index]))

    # flops whose output reaches a reset pin
    pin_nets, cone = reset_cone(netlist)
    controls = [(name, netlist.pin(name, "Q")) for name in flops if netlist.pin(name, "Q") in cone]
    if not controls:
        raise CheckError("no flop drives a reset pin; the reset synchronizers were not found")
    reset_nets = sorted(net for net in pin_nets if not re.match(r"^\d+'", net))
    position = {}
    for index, chain in enumerate(chains):
        for place, name in enumerate(chain["flops"]):
            position[name] = (index, place + 1)

    def reset_name(net):
        users = pin_nets[net]
        more = " and %d more" % (len(users) - 1) if len(users) > 1 else ""
        return quoted("%s (reset of %s%s)" % (plain(net), plain(users[0]), more))

    with open(arguments.params, "w") as stream:
        stream.write("localparam int CHAINS = %d;\n" % arguments.chains)
        stream.write("localparam int LENGTH [CHAINS] = '{%s};\n" % ", ".join(str(length) for length in lengths))
        stream.write("localparam bit INVERT [CHAINS] = '{%s};\n" % ", ".join(str(chain["parity"]) for chain in chains))
        stream.write("localparam int LONGEST = %d;\n" % max(lengths))
        stream.write("localparam int CONTROLS = %d;\n" % len(controls))
        stream.write("localparam int RESET_NETS = %d;\n" % len(reset_nets))
        stream.write("localparam string CONTROL_NAME [CONTROLS] = '{%s};\n" % ",\n    ".join(quoted("%s (chain %d, flop %d)" % ((plain(name),) + position[name])) for name, _ in controls))
        stream.write("localparam string RESET_NAME [RESET_NETS] = '{%s};\n" % ",\n    ".join(reset_name(net) for net in reset_nets))
        stream.write("wire [CONTROLS-1:0] control_q;\n")
        for index, (_, net) in enumerate(controls):
            stream.write("assign control_q[%d] = %s;\n" % (index, reference(net)))
        stream.write("wire [RESET_NETS-1:0] reset_pin;\n")
        for index, net in enumerate(reset_nets):
            stream.write("assign reset_pin[%d] = %s;\n" % (index, reference(net)))

    # cells without outputs (fill, decap, antenna) are left out of the simulated copy
    dropped = [name for name in netlist.order if netlist.cell(name) != "assign" and "output" not in models.pins[netlist.cell(name)].values()]
    with open(arguments.simulated, "w") as stream:
        kept = 0
        for start, end in sorted(netlist.statements[name] for name in dropped):
            stream.write(netlist.text[kept:start])
            kept = end
        stream.write(netlist.text[kept:])

    with open(arguments.report, "w") as stream:
        stream.write("netlist %s\n" % arguments.netlist)
        stream.write("scan flops %d\n" % len(flops))
        stream.write("cells without outputs left out of the simulation %d\n" % len(dropped))
        for index, chain in enumerate(chains):
            lockups = " ".join("%s after flop %d" % (plain(name), place) for name, place in chain["lockups"]) or "none"
            stream.write("chain %d length %d inverted %d first %s last %s lockups %s\n" % (index, len(chain["flops"]), chain["parity"], plain(chain["flops"][0]), plain(chain["flops"][-1]), lockups))
        stream.write("reset pin nets %d\n" % len(reset_nets))
        for name, net in controls:
            stream.write("reset control flop %s chain %d flop %d\n" % ((plain(name),) + position[name]))
    for index, chain in enumerate(chains):
        print("scan-shift: chain %d traced, %d flops, %d lockup latches, inversion %d" % (index, len(chain["flops"]), len(chain["lockups"]), chain["parity"]))
    print("scan-shift: %d flops drive reset pins, %d reset pin nets watched, %d cells without outputs left out" % (len(controls), len(reset_nets), len(dropped)))


def write_net(net):
    return net + " " if net.startswith("\\") else net


def port_flop(netlist, port):
    """the flop that drives an output port through buffers and inverters"""
    net = port
    for _ in range(64):
        source = netlist.driver.get(net)
        if source is None or source[0] == "port":
            raise CheckError("%s is not driven by a cell" % port)
        name, pin = source
        if netlist.is_flop(name):
            return name
        through = passing(netlist.cell(name))
        if not through:
            raise CheckError("%s is driven by %s, not by a flop" % (port, plain(name)))
        net = netlist.pin(name, through[0])
    raise CheckError("%s passes more than 64 buffers" % port)


def mutate(arguments):
    models = Models(arguments.models)
    netlist = Netlist(arguments.netlist, models)
    edits = []
    notes = []
    if arguments.mutation != ["unreset"]:
        chains, _ = trace_chains(netlist, arguments.chains, set(arguments.lockup_cells.split(",")))
        first_chain = chains[0]["flops"]
        last_chain = chains[-1]["flops"]
        _, cone = reset_cone(netlist)
    for mutation in arguments.mutation:
        if mutation == "swap":
            first, second = first_chain[len(first_chain) // 3], first_chain[2 * len(first_chain) // 3]
            for target, source in ((first, second), (second, first)):
                edits.append((netlist.instances[target][2]["SCD"], write_net(netlist.pin(source, "SCD"))))
            notes.append("SCD of %s and %s swapped on chain 0" % (plain(first), plain(second)))
        elif mutation == "cut":
            target = last_chain[len(last_chain) // 2]
            edits.append((netlist.instances[target][2]["SCE"], "1'b0"))
            notes.append("SCE of %s tied low on chain %d" % (plain(target), len(chains) - 1))
        elif mutation == "reset":
            target = next(name for name in first_chain[len(first_chain) // 4:] if netlist.pin(name, "Q") not in cone)
            source = next(name for name in first_chain[len(first_chain) // 2:] if netlist.pin(name, "Q") not in cone)
            edits.append((netlist.instances[target][2]["RESET_B"], write_net(netlist.pin(source, "Q"))))
            notes.append("RESET_B of %s driven by the Q of %s on chain 0" % (plain(target), plain(source)))
        elif mutation == "hold":
            target = next(name for name in first_chain if netlist.pin(name, "Q") in cone)
            edits.append((netlist.instances[target][2]["RESET_B"], "1'b0"))
            notes.append("RESET_B of reset control flop %s tied low on chain 0" % plain(target))
        elif mutation == "unreset":
            target = port_flop(netlist, "eg_clk")
            edits.append((netlist.instances[target][2]["RESET_B"], "1'b1"))
            notes.append("RESET_B of %s, which drives eg_clk, tied high" % plain(target))
        else:
            raise CheckError("unknown mutation %s" % mutation)
    with open(arguments.output, "w") as stream:
        kept = 0
        for (start, end), replacement in sorted(edits):
            stream.write(netlist.text[kept:start] + replacement)
            kept = end
        stream.write(netlist.text[kept:])
    for note in notes:
        print("selftest: %s" % note)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("command", choices=("analyse", "mutate"))
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--chains", type=int, default=2)
    parser.add_argument("--lockup-cells", default="sg13g2_dllrq_1")
    parser.add_argument("--stitch-report")
    parser.add_argument("--params")
    parser.add_argument("--report")
    parser.add_argument("--simulated")
    parser.add_argument("--mutation", nargs="+")
    parser.add_argument("--output")
    arguments = parser.parse_args()
    try:
        if arguments.command == "analyse":
            analyse(arguments)
        else:
            mutate(arguments)
    except (CheckError, OSError, ValueError, IndexError, KeyError, StopIteration) as error:
        print("%s: FAIL %s" % ("scan-shift" if arguments.command == "analyse" else "selftest", error))
        sys.exit(1)


if __name__ == "__main__":
    main()
