#!/usr/bin/env python3
import argparse
import re
import sys

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<number>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<symbol>[()\[\]{},;.=:#])
""", re.X | re.S)

SCAN_FLOP = re.compile(r"SDFHx\d+_ASAP7_75t_\w+$")
SEQUENTIAL = re.compile(r"(DFF|DHL|DLL|SDF)\w*_ASAP7_75t_\w+$")
BUFFER = re.compile(r"(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"(INV|CKINV)\w*_ASAP7_75t_\w+$")
CLOCK_GATE = re.compile(r"ICG\w*_ASAP7_75t_\w+$")


class NetlistError(Exception):
    pass


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}
        self.spans = {}


class Netlist:
    def __init__(self, path):
        self.text = open(path).read()
        self.tokens = self.tokenize()
        self.position = 0
        self.ranges = {}
        self.inputs = []
        self.outputs = []
        self.aliases = []
        self.instances = []
        self.parse()
        self.parent = {}
        for left, right in self.aliases:
            self.union(left, right)
        self.loads = {}
        for instance in self.instances:
            for pin, net in instance.pins.items():
                self.loads.setdefault(self.find(net), []).append((instance, pin))
        self.input_set = set(self.inputs)
        self.output_set = set(self.outputs)
        self.ports = {}
        for port in self.outputs + self.inputs:
            self.ports.setdefault(self.find(port), []).append(port)

    # tokens
    def tokenize(self):
        tokens = []
        position = 0
        while position < len(self.text):
            match = TOKEN.match(self.text, position)
            if not match:
                line = self.text.count("\n", 0, position) + 1
                raise NetlistError(f"unparsed text at line {line}: {self.text[position:position + 40]!r}")
            if match.lastgroup not in ("space", "comment"):
                tokens.append((match.lastgroup, match.group(), match.start(), match.end()))
            position = match.end()
        return tokens

    def peek(self, offset=0):
        if self.position + offset >= len(self.tokens):
            return ("end", "", len(self.text), len(self.text))
        return self.tokens[self.position + offset]

    def take(self, expected=None):
        token = self.peek()
        if token[0] == "end" or (expected is not None and token[1] != expected):
            line = self.text.count("\n", 0, token[2]) + 1
            raise NetlistError(f"expected {expected or 'a token'} at line {line}, found {token[1]!r}")
        self.position += 1
        return token

    def identifier(self):
        kind, text, *_ = self.take()
        if kind in ("name", "escaped"):
            return text
        raise NetlistError(f"expected a name, found {text!r}")

    def integer(self):
        kind, text, *_ = self.take()
        if kind != "number" or not text.isdigit():
            raise NetlistError(f"expected an integer, found {text!r}")
        return int(text)

    # module
    def parse(self):
        modules = 0
        while self.peek()[0] != "end":
            self.take("module")
            modules += 1
            if modules > 1:
                raise NetlistError("more than one module; a flat netlist is expected")
            self.identifier()
            if self.peek()[1] == "(":
                depth = 0
                while True:
                    text = self.take()[1]
                    depth += {"(": 1, ")": -1}.get(text, 0)
                    if depth == 0:
                        break
            self.take(";")
            while self.peek()[1] != "endmodule":
                self.statement()
            self.take("endmodule")
        if modules == 0:
            raise NetlistError("no module found")

    def statement(self):
        keyword = self.peek()[1]
        if keyword in ("input", "output", "inout", "wire", "supply0", "supply1"):
            self.declaration()
        elif keyword == "assign":
            self.take()
            while True:
                left = self.expression()
                self.take("=")
                right = self.expression()
                if len(left) != len(right):
                    raise NetlistError(f"assign of {len(right)} bits to {len(left)} bits")
                self.aliases.extend(zip(left, right))
                if self.peek()[1] != ",":
                    break
                self.take(",")
            self.take(";")
        else:
            self.instance()

    def declaration(self):
        keyword = self.take()[1]
        if self.peek()[1] == "wire":
            self.take()
        width = None
        if self.peek()[1] == "[":
            self.take("[")
            msb = self.integer()
            self.take(":")
            lsb = self.integer()
            self.take("]")
            width = (msb, lsb)
        while True:
            name = self.identifier()
            if width:
                self.ranges[name] = width
            bits = self.bits(name)
            if keyword == "input":
                self.inputs.extend(bits)
            elif keyword in ("output", "inout"):
                self.outputs.extend(bits)
            elif keyword == "supply0":
                self.aliases.extend((bit, "'0") for bit in bits)
            elif keyword == "supply1":
                self.aliases.extend((bit, "'1") for bit in bits)
            if self.peek()[1] != ",":
                break
            self.take(",")
        self.take(";")

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def instance(self):
        cell = self.identifier()
        if self.peek()[1] == "#":
            self.take("#")
            self.take("(")
            depth = 1
            while depth:
                text = self.take()[1]
                depth += {"(": 1, ")": -1}.get(text, 0)
        name = self.identifier()
        instance = Instance(cell, name)
        self.take("(")
        while self.peek()[1] != ")":
            if self.peek()[1] != ".":
                raise NetlistError(f"{name}: connections by position are not supported")
            self.take(".")
            pin = self.identifier()
            self.take("(")
            start = self.peek()[2]
            bits = [] if self.peek()[1] == ")" else self.expression()
            end = self.tokens[self.position - 1][3]
            self.take(")")
            if len(bits) == 1:
                instance.pins[pin] = bits[0]
                instance.spans[pin] = (start, end)
            else:
                for index, bit in enumerate(reversed(bits)):
                    instance.pins[f"{pin}[{index}]"] = bit
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        self.instances.append(instance)

    def expression(self):
        kind, text, *_ = self.peek()
        if text == "{":
            self.take("{")
            if self.peek()[0] == "number" and self.peek(1)[1] == "{":
                count = self.integer()
                inner = self.expression()
                self.take("}")
                return inner * count
            bits = self.expression()
            while self.peek()[1] == ",":
                self.take(",")
                bits += self.expression()
            self.take("}")
            return bits
        if kind == "number":
            self.take()
            return constant(text)
        name = self.identifier()
        if self.peek()[1] != "[":
            return self.bits(name)
        self.take("[")
        msb = self.integer()
        if self.peek()[1] == ":":
            self.take(":")
            lsb = self.integer()
            self.take("]")
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        self.take("]")
        return [f"{name}[{msb}]"]

    # connectivity
    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def union(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            self.parent[left] = right


def constant(text):
    text = text.replace(" ", "").replace("_", "")
    if "'" not in text:
        return ["'" + bit for bit in format(int(text), "032b")]
    size, value = text.split("'")
    value = value.lstrip("sS")
    base, digits = value[0].lower(), value[1:]
    width = int(size) if size else 32
    per_digit = {"b": 1, "o": 3, "h": 4}.get(base)
    if per_digit is None:
        bits = format(int(digits), "b")
    else:
        bits = ""
        for digit in digits:
            if digit.lower() in "xz?":
                bits += digit.lower().replace("?", "z") * per_digit
            else:
                bits += format(int(digit, 16), f"0{per_digit}b")
    bits = bits[-width:].rjust(width, bits[0] if bits[0] in "xz" else "0")
    return ["'" + bit for bit in bits]


class Chains:
    def __init__(self, netlist):
        self.netlist = netlist
        self.errors = []
        scan_ins = [port for port in netlist.inputs if port.startswith("scan_in[")]
        self.count = len(scan_ins)
        if self.count == 0:
            raise NetlistError("no scan_in port")
        self.flops = [instance for instance in netlist.instances if SCAN_FLOP.match(instance.cell)]
        for flop in self.flops:
            for pin in ("SI", "QN", "CLK", "SE", "D"):
                if pin not in flop.pins:
                    self.errors.append(f"{flop.name} ({flop.cell}) has no {pin} connection")
        self.drivers = {}
        for instance in netlist.instances:
            output = "GCLK" if CLOCK_GATE.match(instance.cell) else "Y"
            if (BUFFER.match(instance.cell) or INVERTER.match(instance.cell) or CLOCK_GATE.match(instance.cell)) \
                    and output in instance.pins:
                self.drivers.setdefault(netlist.find(instance.pins[output]), []).append(instance)
        self.chains = []
        self.owner = {}
        for index in range(self.count):
            self.chains.append(self.trace(index))
        self.check_coverage()

    def successors(self, net):
        found = []
        reached_ports = []
        start = self.netlist.find(net)
        stack = [(start, 0)]
        seen = {start}
        while stack:
            net, inversions = stack.pop()
            for port in self.netlist.ports.get(net, []):
                if port in self.netlist.output_set:
                    if port.startswith("scan_out["):
                        found.append(("port", port, inversions))
                    else:
                        reached_ports.append(port)
            for instance, pin in self.netlist.loads.get(net, []):
                if SCAN_FLOP.match(instance.cell) and pin == "SI":
                    found.append(("flop", instance, inversions))
                elif pin == "A" and "Y" in instance.pins and \
                        (BUFFER.match(instance.cell) or INVERTER.match(instance.cell)):
                    following = self.netlist.find(instance.pins["Y"])
                    if following not in seen:
                        seen.add(following)
                        stack.append((following, inversions + bool(INVERTER.match(instance.cell))))
        return found, reached_ports

    def trace(self, index):
        chain = {"index": index, "flops": [], "inverters": 0, "clocks": set(), "complete": False}
        net = f"scan_in[{index}]"
        where = f"scan_in[{index}]"
        in_chain = set()
        while True:
            found, reached_ports = self.successors(net)
            if not found:
                others = f" (it reaches {', '.join(sorted(reached_ports)[:4])})" if reached_ports else ""
                self.errors.append(f"chain {index}: broken after {where}, which reaches no scan input "
                                   f"and no scan_out{others}")
                return chain
            if len(found) > 1:
                names = ", ".join(target if kind == "port" else target.name for kind, target, _ in found[:4])
                self.errors.append(f"chain {index}: forks after {where} into {names}")
                return chain
            kind, target, inversions = found[0]
            chain["inverters"] += inversions
            if kind == "port":
                if target != f"scan_out[{index}]":
                    self.errors.append(f"chain {index}: ends on {target} after {where}")
                    return chain
                if not chain["flops"]:
                    self.errors.append(f"chain {index}: holds no flip-flop")
                    return chain
                chain["complete"] = True
                return chain
            if target.name in in_chain:
                self.errors.append(f"chain {index}: loops from {where} back to {target.name}")
                return chain
            if target.name in self.owner:
                self.errors.append(f"chain {index}: joins chain {self.owner[target.name]} at {target.name}")
                return chain
            in_chain.add(target.name)
            self.owner[target.name] = index
            chain["flops"].append(target)
            chain["clocks"].add(self.clock(target))
            where = target.name
            if "QN" not in target.pins:
                self.errors.append(f"chain {index}: broken at {where}, which has no QN connection")
                return chain
            net = target.pins["QN"]

    def clock(self, flop):
        if "CLK" not in flop.pins:
            return "no clock"
        net = self.netlist.find(flop.pins["CLK"])
        inversions = 0
        for _ in range(1000):
            ports = [port for port in self.netlist.ports.get(net, []) if port in self.netlist.input_set]
            drivers = self.drivers.get(net, [])
            if ports and not drivers:
                return f"inverted {ports[0]}" if inversions % 2 else ports[0]
            if len(drivers) != 1 or ports:
                return "undriven net" if not drivers else "multiply driven net"
            driver = drivers[0]
            inversions += bool(INVERTER.match(driver.cell))
            net = self.netlist.find(driver.pins["CLK" if CLOCK_GATE.match(driver.cell) else "A"])
        return "a loop"

    def check_coverage(self):
        for chain in self.chains:
            index = chain["index"]
            expected = "axi_clk" if index == self.count - 1 else "clk"
            clocks = chain["clocks"]
            if clocks and clocks != {expected}:
                self.errors.append(f"chain {index}: clocked by {', '.join(sorted(clocks))}, expected {expected}")
        sequential = [instance for instance in self.netlist.instances if SEQUENTIAL.match(instance.cell)]
        outside = [instance.name for instance in sequential if instance.name not in self.owner]
        if outside:
            self.errors.append(f"{len(outside)} flip-flops on no chain, e.g. {', '.join(outside[:4])}")

    def report(self):
        print(f"{'chain':>5}  {'clock':<8} {'flops':>6}  {'inverters':>9}  output")
        for chain in self.chains:
            if not chain["complete"]:
                print(f"{chain['index']:>5}  {'-':<8} {len(chain['flops']):>6}  {'-':>9}  broken")
                continue
            clock = ", ".join(sorted(chain["clocks"]))
            print(f"{chain['index']:>5}  {clock:<8} {len(chain['flops']):>6}  {chain['inverters']:>9}  "
                  f"{'inverted' if self.inverting(chain) else 'true'}")
        print(f"flip-flops on chains: {len(self.owner)} of {len(self.flops)} scan flip-flops")

    @staticmethod
    def inverting(chain):
        return (len(chain["flops"]) + chain["inverters"]) % 2


def trace(arguments):
    chains = Chains(Netlist(arguments.netlist))
    chains.report()
    for error in chains.errors:
        print(f"scan chains FAIL: {error}", file=sys.stderr)
    if chains.errors:
        return 1
    with open(f"{arguments.outdir}/chain_length.mem", "w") as lengths, \
            open(f"{arguments.outdir}/chain_inverting.mem", "w") as inverting:
        for chain in chains.chains:
            lengths.write(f"{len(chain['flops']):08x}\n")
            inverting.write(f"{chains.inverting(chain)}\n")
    print(f"scan chains PASS: {chains.count} chains traced")
    return 0


def plant(arguments):
    netlist = Netlist(arguments.netlist)
    chains = Chains(netlist)
    if chains.errors:
        print("\n".join(chains.errors), file=sys.stderr)
        return 1
    chain = chains.chains[arguments.chain]
    position = len(chain["flops"]) // 2
    flop = chain["flops"][position]
    start, end = flop.spans["SI"]
    with open(arguments.copy, "w") as copy:
        copy.write(netlist.text[:start] + "1'b0" + netlist.text[end:])
    print(f"planted: SI of {flop.name}, flip-flop {position + 1} of {len(chain['flops'])} in chain "
          f"{arguments.chain}, tied to 1'b0 (was {netlist.text[start:end]})")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("trace", help="write chain_length.mem and chain_inverting.mem into OUTDIR")
    command.add_argument("netlist")
    command.add_argument("outdir")
    command.set_defaults(run=trace)
    command = commands.add_parser("plant", help="write a copy with one scan input tied low")
    command.add_argument("netlist")
    command.add_argument("copy")
    command.add_argument("--chain", type=int, default=5)
    command.set_defaults(run=plant)
    arguments = parser.parse_args()
    try:
        return arguments.run(arguments)
    except (NetlistError, OSError) as error:
        print(f"scan chains FAIL: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
