import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bdhoBDHO][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)
DIRECTIONS = ("input", "output", "inout")
SCAN_FLOP = re.compile(r"SDFH")
PASS_CELL = re.compile(r"(BUF|INV|CKINVDC|HB\d)")
INVERTING = re.compile(r"(INV|CKINVDC)")
CLOCK_GATE = re.compile(r"ICG")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}           # name: (direction, msb, lsb)
        self.port_order = []
        self.widths = {}          # vector nets: name: (msb, lsb)
        self.nets = set()         # declared names, scalar and vector
        self.instances = []       # (cell, name, {pin: [net, ...] msb first})

    def bits(self, name):
        if name in self.widths:
            msb, lsb = self.widths[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
        if name in self.ports and self.ports[name][1] is not None:
            msb, lsb = self.ports[name][1:]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
        return [name]


def tokens(text):
    for token in TOKEN.findall(text):
        if token.startswith("//") or token.startswith("/*"):
            continue
        yield token


def read_netlist(path):
    """Modules of a structural Verilog netlist as OpenROAD writes it."""
    with open(path) as handle:
        words = list(tokens(handle.read()))
    modules = {}
    position = 0

    def expect(word):
        nonlocal position
        if words[position] != word:
            raise NetlistError(f"{path}: '{word}' expected, found '{words[position]}' at token {position}")
        position += 1

    def range_or_none():
        nonlocal position
        if words[position] != "[":
            return None
        msb = int(words[position + 1])
        lsb = int(words[position + 3])
        position += 5
        return msb, lsb

    def net_expression():
        nonlocal position
        word = words[position]
        if word == "{":
            position += 1
            nets = []
            while True:
                nets.extend(net_expression())
                if words[position] == ",":
                    position += 1
                    continue
                expect("}")
                return nets
        if word == ")":
            return []
        position += 1
        if "'" in word:
            width, value = word.split("'")
            digits = bin(int(value[1:], {"b": 2, "d": 10, "h": 16, "o": 8}[value[0].lower()]))[2:]
            return [f"1'b{bit}" for bit in digits.zfill(int(width))[-int(width):]]
        if words[position] == "[":
            selected = words[position + 1]
            if words[position + 2] == ":":
                msb, lsb = int(selected), int(words[position + 3])
                position += 5
                step = -1 if msb >= lsb else 1
                return [f"{word}[{bit}]" for bit in range(msb, lsb + step, step)]
            position += 3
            return [f"{word}[{selected}]"]
        return [("vector", word)]

    while position < len(words):
        if words[position] != "module":
            raise NetlistError(f"{path}: 'module' expected, found '{words[position]}'")
        module = Module(words[position + 1])
        position += 2
        if words[position] == "(":
            while words[position] != ")":
                position += 1
                if words[position] not in (",", ")"):
                    module.port_order.append(words[position])
                    position += 1
            position += 1
        expect(";")
        while words[position] != "endmodule":
            word = words[position]
            if word in DIRECTIONS or word in ("wire", "reg"):
                position += 1
                while words[position] in ("wire", "reg", "logic"):
                    position += 1
                span = range_or_none()
                while True:
                    name = words[position]
                    position += 1
                    module.nets.add(name)
                    if word in DIRECTIONS:
                        module.ports[name] = (word, *(span or (None, None)))
                    if span is not None:
                        module.widths[name] = span
                    if words[position] == ",":
                        position += 1
                        continue
                    expect(";")
                    break
            elif word == "assign":
                raise NetlistError(f"{path}: assign statements are not read (module {module.name})")
            else:
                cell, name = word, words[position + 1]
                position += 2
                expect("(")
                pins = {}
                while words[position] != ")":
                    expect(".")
                    pin = words[position]
                    position += 1
                    expect("(")
                    pins[pin] = net_expression()
                    expect(")")
                    if words[position] == ",":
                        position += 1
                position += 1
                expect(";")
                module.instances.append((cell, name, pins))
        position += 1
        for cell, name, pins in module.instances:
            for pin, nets in pins.items():
                expanded = []
                for net in nets:
                    expanded.extend(module.bits(net[1]) if isinstance(net, tuple) else [net])
                pins[pin] = expanded
        modules[module.name] = module
    return modules


def read_cell_ports(paths):
    """Pin directions and widths of the cell and macro models: {cell: {pin: (direction, width)}}."""
    cells = {}
    declaration = re.compile(r"\b(input|output|inout)\b\s*(?:wire|reg|logic)?\s*(?:\[(\d+):(\d+)\])?\s*([^;,)]+(?:,\s*(?!input|output|inout)[A-Za-z_][A-Za-z0-9_]*)*)")
    for path in paths:
        with open(path) as handle:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", "", handle.read(), flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            pins = {}
            for direction, msb, lsb, names in declaration.findall(match.group(2)):
                width = abs(int(msb) - int(lsb)) + 1 if msb else 1
                for name in names.split(","):
                    name = name.strip().split()[-1] if name.strip() else ""
                    if re.fullmatch(r"[A-Za-z_]\w*", name):
                        pins[name] = (direction, width)
            cells[match.group(1)] = pins
    return cells


class Connectivity:
    """Drivers and loads of every net bit of one module."""

    def __init__(self, module, cell_ports, blocks=()):
        self.module = module
        self.blocks = set(blocks)
        self.drivers = {}
        self.loads = {}
        self.pins = {}
        self.cells = {}
        for name, (direction, msb, lsb) in module.ports.items():
            for bit in module.bits(name):
                if direction == "input":
                    self.drivers.setdefault(bit, []).append(("port", bit))
                else:
                    self.loads.setdefault(bit, []).append(("port", bit))
        for cell, name, pins in module.instances:
            self.cells[name] = cell
            self.pins[name] = {}
            ports = cell_ports.get(cell)
            if ports is None:
                if pins:
                    raise NetlistError(f"{module.name}: no model for cell {cell} of {name}")
                continue
            for pin, nets in pins.items():
                if pin not in ports:
                    raise NetlistError(f"{module.name}: cell {cell} has no pin {pin} ({name})")
                direction, width = ports[pin]
                if len(nets) != width:
                    raise NetlistError(f"{module.name}: {name}.{pin} has {len(nets)} bits, {cell} has {width}")
                for index, net in enumerate(nets):
                    pin_bit = pin if width == 1 else f"{pin}[{width - 1 - index}]"
                    self.pins[name][pin_bit] = net
                    table = self.drivers if direction == "output" else self.loads
                    table.setdefault(net, []).append((name, pin_bit))

    def driver(self, net):
        found = self.drivers.get(net, [])
        if net.startswith("1'b"):
            return ("constant", net)
        if len(found) != 1:
            return None
        return found[0]

    def output_pin(self, instance):
        for pin, net in self.pins[instance].items():
            if (instance, pin) in self.drivers.get(net, []):
                return pin, net
        return None, None

    def pass_loads(self, net, inverted=False, seen=None):
        """Loads reached from a net through buffers and inverters, with their inversion."""
        seen = seen if seen is not None else set()
        if net in seen:
            return []
        seen.add(net)
        found = []
        for instance, pin in self.loads.get(net, []):
            cell = self.cells.get(instance)
            if cell is not None and PASS_CELL.match(cell) and pin == "A":
                _, out = self.output_pin(instance)
                found.extend(self.pass_loads(out, inverted ^ bool(INVERTING.match(cell)), seen))
            else:
                found.append((instance, pin, inverted))
        return found

    def pass_source(self, net):
        """Driver of a net behind buffers and inverters, with the inversion on the way."""
        inverted = False
        for _ in range(1000):
            source = self.driver(net)
            if source is None or source[0] in ("port", "constant"):
                return source, inverted
            instance, pin = source
            cell = self.cells[instance]
            if PASS_CELL.match(cell) and "A" in self.pins[instance]:
                inverted ^= bool(INVERTING.match(cell))
                net = self.pins[instance]["A"]
                continue
            return source, inverted
        raise NetlistError(f"{self.module.name}: loop of buffers at {net}")

    def clock_root(self, net):
        """Port behind a clock net, through the tree's buffers and clock gates."""
        for _ in range(1000):
            source = self.driver(net)
            if source is None:
                return f"undriven {net}"
            if source[0] in ("port", "constant"):
                return source[1]
            instance, pin = source
            cell = self.cells[instance]
            if PASS_CELL.match(cell):
                net = self.pins[instance]["A"]
            elif CLOCK_GATE.match(cell):
                net = self.pins[instance]["CLK"]
            else:
                return f"{cell} {instance}"
        raise NetlistError(f"{self.module.name}: loop in the clock tree at {net}")


# SCAN CHAINS
STORAGE = re.compile(r"(S?DFF|SDF|DHL|DLL)")


class Chain:
    def __init__(self, name, scan_in):
        self.name = name
        self.scan_in = scan_in
        self.scan_out = None
        self.flops = []
        self.segments = []        # (block instance, scan input pin, flops)
        self.inverted = False
        self.clocks = set()
        self.error = None


def block_ports(module):
    """A hardened block's ports in the form of read_cell_ports."""
    ports = {}
    for name, (direction, msb, lsb) in module.ports.items():
        ports[name] = (direction, 1 if msb is None else abs(msb - lsb) + 1)
    return ports


def trace_chain(conn, chain, start_net, blocks=None):
    """Follows a chain from a net through buffers, inverters and scan flops.

    blocks maps a block's cell name to its Connectivity and its chains by
    scan input; without it the chain ends at the first block pin."""
    net = start_net
    visited = set()
    while True:
        ends = []
        for instance, pin, inverted in conn.pass_loads(net):
            cell = conn.cells.get(instance)
            if instance == "port" and pin.startswith("scan_out"):
                ends.append((instance, pin, inverted))
            elif cell is not None and SCAN_FLOP.match(cell) and pin == "SI":
                ends.append((instance, pin, inverted))
            elif cell in conn.blocks and pin.startswith("scan_in"):
                ends.append((instance, pin, inverted))
        if not ends:
            chain.error = f"broken after {len(chain.flops)} flops: net {net} reaches no scan input"
            return chain
        if len(ends) > 1:
            names = ", ".join(f"{instance}/{pin}" for instance, pin, _ in ends[:3])
            chain.error = f"forks after {len(chain.flops)} flops: net {net} reaches {names}"
            return chain
        instance, pin, inverted = ends[0]
        chain.inverted ^= inverted
        if instance == "port":
            chain.scan_out = pin
            return chain
        cell = conn.cells[instance]
        if SCAN_FLOP.match(cell):
            if instance in visited:
                chain.error = f"loops back to {instance} after {len(chain.flops)} flops"
                return chain
            visited.add(instance)
            chain.flops.append(instance)
            chain.inverted ^= True
            chain.clocks.add(conn.clock_root(conn.pins[instance]["CLK"]))
            net = conn.pins[instance]["QN"]
            continue
        if blocks is None or cell not in blocks:
            chain.scan_out = f"{instance}/{pin}"
            return chain
        block_conn, block_chains = blocks[cell]
        inner = block_chains.get(pin)
        if inner is None or inner.error is not None:
            reason = "no chain" if inner is None else inner.error
            chain.error = f"{instance} chain from {pin}: {reason}"
            return chain
        chain.flops.extend(f"{instance}/{flop}" for flop in inner.flops)
        chain.segments.append((instance, pin, len(inner.flops)))
        chain.inverted ^= inner.inverted
        for clock in inner.clocks:
            chain.clocks.add(conn.clock_root(conn.pins[instance][clock]) if clock in conn.pins[instance] else clock)
        if inner.scan_out not in conn.pins[instance]:
            chain.error = f"{instance} pin {inner.scan_out} is not connected"
            return chain
        net = conn.pins[instance][inner.scan_out]


def trace_module(conn, blocks=None):
    """Every chain of a module from its scan_in port bits, and its storage cells on no chain."""
    chains = {}
    for bit in sorted(conn.module.bits("scan_in"), key=lambda name: int(name.split("[")[1].rstrip("]"))):
        chains[bit] = trace_chain(conn, Chain(bit.split("[")[1].rstrip("]"), bit), bit, blocks)
    on_chain = set()
    for chain in chains.values():
        on_chain.update(flop for flop in chain.flops if "/" not in flop)
    storage = [name for name, cell in conn.cells.items() if STORAGE.match(cell)]
    left_out = sorted(name for name in storage if name not in on_chain)
    return chains, storage, left_out


# SIMULATION VIEW
INSTANCE_START = re.compile(r"^(\s*)([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)(\s*\()")


def write_simulation_view(source, target, models):
    """Copy of a netlist that Verilator accepts: cells without model and pins
    (fillers, decaps, taps) are left out, and an instance named like a net is
    renamed, since C++ needs the two apart."""
    modules = read_netlist(source)
    known = set(models) | set(modules)
    renamed = 0
    dropped = 0
    with open(source) as handle, open(target, "w") as out:
        module = None
        for line in handle:
            if line.startswith("module "):
                module = modules[line.split()[1].split("(")[0]]
            match = INSTANCE_START.match(line)
            if match and module is not None and match.group(2) not in ("module", "input", "output", "wire", "assign"):
                cell, name = match.group(2), match.group(3)
                if cell not in known:
                    if line.rstrip().endswith("();"):
                        dropped += 1
                        continue
                    raise NetlistError(f"{source}: no model for cell {cell} of {name}")
                if name in module.nets:
                    new_name = name + "_instance"
                    if new_name in module.nets:
                        raise NetlistError(f"{source}: cannot rename instance {name}")
                    line = match.group(1) + cell + " " + new_name + line[match.end(3):]
                    renamed += 1
            out.write(line)
    return renamed, dropped


# REGISTER VALUES
def register_inversion(conn, flop, memo=None, active=None):
    """Inversion between a flop's QN pin and the register value that it
    holds, with the port or block pin that carries that value itself.

    The path runs along buffers, inverters and other flops, which on such a
    path are pipeline copies of the same value, backward from the D pin or
    else forward from QN. None when there is no such path."""
    memo = memo if memo is not None else {}
    active = active if active is not None else set()
    if flop in memo:
        return memo[flop]
    if flop in active:
        return None
    active.add(flop)
    pins = conn.pins[flop]
    found = None

    source, inverted = conn.pass_source(pins["D"])
    if source is not None and source[0] == "port":
        found = (1 ^ inverted, source)
    elif source is not None and source[0] != "constant":
        instance, pin = source
        cell = conn.cells[instance]
        if cell in conn.blocks:
            found = (1 ^ inverted, source)
        elif SCAN_FLOP.match(cell) and pin == "QN":
            upstream = register_inversion(conn, instance, memo, active)
            if upstream is not None:
                found = (1 ^ inverted ^ upstream[0], upstream[1])

    if found is None:
        for instance, pin, inverted in conn.pass_loads(pins["QN"]):
            cell = conn.cells.get(instance)
            if instance == "port" or cell in conn.blocks:
                found = (int(inverted), (instance, pin))
            elif cell is not None and SCAN_FLOP.match(cell) and pin == "D":
                downstream = register_inversion(conn, instance, memo, active)
                if downstream is not None:
                    found = (downstream[0] ^ 1 ^ inverted, downstream[1])
            if found is not None:
                break

    active.discard(flop)
    memo[flop] = found
    return found
