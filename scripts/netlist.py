"""Structural reading of the layout tool's Verilog netlists, and scan chain tracing."""

import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;:.=]")

# cells that a scan chain may pass through
BUFFERS = re.compile(r"sg13g2_(buf_\d+|dlygate4sd\d_\d+)$")
INVERTERS = re.compile(r"sg13g2_inv_\d+$")
SCAN_FLOPS = re.compile(r"sg13g2_sdf")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.width = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        """The bit nets of a declared name, most significant first."""
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


def _name(token):
    return token[1:] if token.startswith("\\") else token


def _strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def _expression(tokens, at, module):
    """Parse a net expression at tokens[at]; return (bit nets, most significant first) and the next index."""
    token = tokens[at]
    if token == "{":
        bits = []
        at += 1
        while tokens[at] != "}":
            part, at = _expression(tokens, at, module)
            bits += part
            if tokens[at] == ",":
                at += 1
        return bits, at + 1
    if "'" in token:
        size, value = token.split("'")
        base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
        digits = value[1:].replace("_", "")
        if re.search(r"[xXzZ]", digits):
            return [f"1'b{digits[-1].lower()}"] * int(size), at + 1
        number = int(digits, base)
        return [f"1'b{(number >> index) & 1}" for index in range(int(size) - 1, -1, -1)], at + 1
    name = _name(token)
    at += 1
    if at < len(tokens) and tokens[at] == "[":
        high = int(tokens[at + 1])
        if tokens[at + 2] == ":":
            low = int(tokens[at + 3])
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)], at + 5
        return [f"{name}[{high}]"], at + 3
    return module.bits(name), at


def read(paths):
    """Modules of the given files, by name."""
    modules = {}
    for path in paths:
        with open(path) as stream:
            tokens = TOKEN.findall(_strip_comments(stream.read()))
        at = 0
        while at < len(tokens):
            if tokens[at] != "module":
                at += 1
                continue
            module = Module(_name(tokens[at + 1]))
            at += 2
            if tokens[at] == "(":
                at += 1
                while tokens[at] != ")":
                    if tokens[at] != ",":
                        module.ports.append(_name(tokens[at]))
                    at += 1
            at += 2
            pending = []
            while tokens[at] != "endmodule":
                statement = []
                while tokens[at] != ";":
                    statement.append(tokens[at])
                    at += 1
                at += 1
                pending.append(statement)
            at += 1
            for statement in pending:
                _statement(module, statement)
            modules[module.name] = module
    return modules


def _statement(module, statement):
    keyword = statement[0]
    if keyword in ("input", "output", "inout", "wire"):
        rest = statement[1:]
        span = None
        if rest and rest[0] == "[":
            span = (int(rest[1]), int(rest[3]))
            rest = rest[5:]
        for token in rest:
            if token == ",":
                continue
            name = _name(token)
            if span:
                module.ranges[name] = span
            if keyword != "wire":
                module.direction[name] = keyword
                module.width[name] = abs(span[0] - span[1]) + 1 if span else 1
        return
    if keyword == "assign":
        target, at = _expression(statement, 1, module)
        if statement[at] != "=":
            raise NetlistError(f"{module.name}: cannot read assign {' '.join(statement)}")
        source, _ = _expression(statement, at + 1, module)
        for left, right in zip(target, source):
            module.assigns.append((left, right))
        return
    instance = Instance(keyword, _name(statement[1]))
    at = 2
    if statement[at] == "#":
        raise NetlistError(f"{module.name}: parameters on {instance.name} are not read")
    if statement[at] != "(":
        raise NetlistError(f"{module.name}: cannot read {' '.join(statement[:6])}")
    at += 1
    while statement[at] != ")":
        if statement[at] == ",":
            at += 1
            continue
        if statement[at] != ".":
            raise NetlistError(f"{module.name}: {instance.name} connects pins by order")
        pin = _name(statement[at + 1])
        at += 3
        if statement[at] == ")":
            instance.pins[pin] = []
            at += 1
            continue
        bits, at = _expression(statement, at, module)
        instance.pins[pin] = bits
        at += 1
    module.instances.append(instance)


class Chain:
    def __init__(self, port_in):
        self.port_in = port_in
        self.flops = []
        self.inversions = 0
        self.end = None
        self.problem = None
        self.blocks = []


class Tracer:
    """Follows scan chains through buffers, inverters, assigns and blocks of known modules."""

    def __init__(self, modules, top):
        if top not in modules:
            raise NetlistError(f"module {top} is not in the netlists")
        self.modules = modules
        self.top = top
        self.loads = {}

    def _loads(self, module):
        if module.name not in self.loads:
            loads = {}
            for instance in module.instances:
                for pin, bits in instance.pins.items():
                    width = len(bits)
                    for index, net in enumerate(bits):
                        loads.setdefault(net, []).append((instance, pin, width - 1 - index))
            for left, right in module.assigns:
                loads.setdefault(right, []).append((None, left, 0))
            self.loads[module.name] = loads
        return self.loads[module.name]

    def _next(self, module, net):
        """Scan endpoints fed by net: ('flop', instance), ('port', net) or ('block', instance, pin, bit), with inversions."""
        found = []
        seen = set()
        stack = [(net, 0)]
        while stack:
            net, inversions = stack.pop()
            if (net, inversions) in seen:
                continue
            seen.add((net, inversions))
            base = net.split("[")[0]
            if module.direction.get(base) == "output" and base in module.ports:
                found.append((("port", net), inversions))
            for instance, pin, bit in self._loads(module).get(net, []):
                if instance is None:
                    stack.append((pin, inversions))
                elif SCAN_FLOPS.match(instance.cell) and pin == "SCD":
                    found.append((("flop", instance), inversions))
                elif BUFFERS.match(instance.cell) and pin == "A":
                    stack += [(out, inversions) for out in instance.pins.get("X", [])]
                elif INVERTERS.match(instance.cell) and pin == "A":
                    stack += [(out, inversions + 1) for out in instance.pins.get("Y", [])]
                elif instance.cell in self.modules and pin.startswith("scan_in"):
                    found.append((("block", instance, pin, bit), inversions))
        return found

    def scan_flops(self, module=None, prefix=""):
        """Every scan flop under module, by path."""
        module = module or self.modules[self.top]
        flops = []
        for instance in module.instances:
            if SCAN_FLOPS.match(instance.cell):
                flops.append(prefix + instance.name)
            elif instance.cell in self.modules:
                flops += self.scan_flops(self.modules[instance.cell], f"{prefix}{instance.name}/")
        return flops

    def trace(self, port_bit, module=None, prefix="", limit=100000):
        """The chain from scan_in[port_bit] of module to its scan_out."""
        module = module or self.modules[self.top]
        chain = Chain(port_bit)
        net = f"scan_in[{port_bit}]"
        while True:
            found = self._next(module, net)
            scan = [entry for entry in found if entry[0][0] != "port" or entry[0][1].startswith("scan_out")]
            if not scan:
                chain.problem = f"broken after {len(chain.flops)} flops: net {prefix}{net} reaches no scan input or scan_out"
                return chain
            if len(scan) > 1:
                names = ", ".join(_describe(entry[0], prefix) for entry in scan[:3])
                chain.problem = f"forks after {len(chain.flops)} flops: net {prefix}{net} feeds {names}"
                return chain
            (kind, *what), inversions = scan[0]
            chain.inversions += inversions
            if kind == "port":
                chain.end = what[0]
                return chain
            if kind == "flop":
                instance = what[0]
                chain.flops.append(prefix + instance.name)
                outputs = instance.pins.get("Q") or []
                if not outputs:
                    chain.problem = f"flop {prefix}{instance.name} drives nothing from Q"
                    return chain
                net = outputs[0]
            else:
                instance, pin, bit = what
                block = self.modules[instance.cell]
                inner = self.trace(bit, block, f"{prefix}{instance.name}/", limit)
                chain.blocks.append((prefix + instance.name, bit, inner))
                chain.flops += inner.flops
                chain.inversions += inner.inversions
                if inner.problem:
                    chain.problem = inner.problem
                    return chain
                out_bit = int(inner.end.split("[")[1].rstrip("]"))
                out_bits = instance.pins.get("scan_out", [])
                if out_bit >= len(out_bits):
                    chain.problem = f"{prefix}{instance.name} scan_out[{out_bit}] is not connected"
                    return chain
                net = out_bits[len(out_bits) - 1 - out_bit]
            if len(chain.flops) > limit:
                chain.problem = f"runs on past {limit} flops, which suggests a loop"
                return chain


def _describe(endpoint, prefix):
    kind = endpoint[0]
    if kind == "port":
        return f"port {endpoint[1]}"
    if kind == "flop":
        return f"flop {prefix}{endpoint[1].name}"
    return f"{prefix}{endpoint[1].name} pin {endpoint[2]}[{endpoint[3]}]"


def read_chain_report(path):
    """Chains of a stitching report: {bit: (count, first, last)}."""
    chains = {}
    pattern = re.compile(r"chain (\d+): (\d+) flops, first (\S+), last (\S+)$")
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.strip()
            if not line:
                continue
            match = pattern.match(line)
            if not match:
                raise NetlistError(f"{path}:{number}: cannot read '{line}'")
            bit, count, first, last = match.groups()
            chains[int(bit)] = (int(count), first.replace("\\", ""), last.replace("\\", ""))
    if not chains:
        raise NetlistError(f"{path} lists no chain")
    return chains
