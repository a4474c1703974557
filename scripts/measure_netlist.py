"""Gate-level netlist and Liberty reading for the scan, reset and latency checks."""
import os
import re
import sys


class NetlistError(Exception):
    pass


def kit_libraries():
    root = os.environ.get("PDK_ROOT")
    if not root:
        raise NetlistError("PDK_ROOT is not set")
    stdcell = f"{root}/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
    sram = f"{root}/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_slow_1p08V_125C.lib"
    for path in (stdcell, sram):
        if not os.path.isfile(path):
            raise NetlistError(f"Liberty file {path} is missing")
    return [stdcell, sram]


# Liberty

class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.flop = False
        self.latch = False
        self.clock_gate = False
        self.clock_pin = None

    def is_sequential(self):
        return self.flop or self.latch or self.clock_gate


GROUP = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*\"?([^;\"]*)\"?\s*;")


def read_liberty(paths):
    """Cells by name, with pin directions and whether they hold state."""
    cells = {}
    for path in paths:
        stack = []
        cell = None
        with open(path) as handle:
            text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
        for line in text.splitlines():
            group = GROUP.match(line)
            if group:
                kind, name = group.group(1), group.group(2).strip().strip('"')
                stack.append((kind, name))
                if kind == "cell":
                    cell = Cell(name)
                    cells[name] = cell
                elif cell and kind == "ff":
                    cell.flop = True
                elif cell and kind == "latch":
                    cell.latch = True
                elif cell and kind == "statetable":
                    cell.latch = True
            else:
                attribute = ATTRIBUTE.match(line)
                if attribute and cell and stack:
                    key, value = attribute.group(1), attribute.group(2).strip()
                    kind, name = stack[-1]
                    if key == "direction" and kind in ("pin", "bus") and value in ("input", "output", "inout"):
                        if not re.search(r"\[\d+(:\d+)?\]$", name):
                            cell.directions[name] = value
                    elif key == "clocked_on" and kind == "ff":
                        cell.clock_pin = value.strip()
                    elif key == "clock_gating_integrated_cell":
                        cell.clock_gate = True
            for _ in range(line.count("{") - (1 if group else 0)):
                stack.append(("", ""))
            depth_change = -line.count("}")
            while depth_change < 0 and stack:
                kind, _ = stack.pop()
                if kind == "cell":
                    cell = None
                depth_change += 1
    if not cells:
        raise NetlistError(f"no cells read from {paths}")
    return cells


# Verilog netlist

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bhdoBHDO][0-9a-fA-FxXzZ_]+|\d+|\S")


class Instance:
    def __init__(self, name, cell):
        self.name = name
        self.cell = cell
        self.pins = {}


class Netlist:
    """A flat module: instances with pin-to-net maps, nets with drivers and loads, and ports."""

    def __init__(self, path, cells):
        self.path = path
        self.cells = cells
        self.ports = {}
        self.vectors = {}
        self.instances = {}
        self.aliases = {}
        self.tokens = []
        self.position = 0
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            raise NetlistError(f"netlist {path} could not be read: {error}")
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"(?m)^\s*//.*$", " ", text)
        text = re.sub(r"(?m)^\s*`.*$", " ", text)
        self.tokens = TOKEN.findall(text)
        self.parse()
        self.connect()

    # Tokens
    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise NetlistError(f"{self.path}: unexpected end of file")
        if expected is not None and token != expected:
            context = " ".join(self.tokens[max(0, self.position - 8):self.position + 4])
            raise NetlistError(f"{self.path}: expected '{expected}' at '{token}' in: {context}")
        self.position += 1
        return token

    def skip_statement(self):
        while self.take() != ";":
            pass

    # Statements
    def parse(self):
        modules = 0
        while self.peek() is not None:
            if self.take() != "module":
                continue
            modules += 1
            if modules > 1:
                raise NetlistError(f"{self.path}: more than one module, a flat netlist is expected")
            self.take()
            self.skip_statement()
            while True:
                token = self.peek()
                if token is None:
                    raise NetlistError(f"{self.path}: no endmodule")
                if token == "endmodule":
                    self.take()
                    break
                if token in ("input", "output", "inout", "wire", "reg", "tri"):
                    self.declaration()
                elif token == "assign":
                    self.assignment()
                else:
                    self.instance()
        if modules == 0:
            raise NetlistError(f"{self.path}: no module")

    def declaration(self):
        kind = self.take()
        width = None
        if self.peek() in ("wire", "reg"):
            self.take()
        if self.peek() == "[":
            self.take()
            msb = int(self.take())
            self.take(":")
            lsb = int(self.take())
            self.take("]")
            width = (msb, lsb)
        while True:
            name = self.take()
            if width:
                self.vectors[name] = width
            if kind in ("input", "output", "inout"):
                self.ports[name] = kind
            token = self.take()
            if token == ";":
                break
            if token != ",":
                raise NetlistError(f"{self.path}: declaration of {name} ends at '{token}'")

    def assignment(self):
        self.take("assign")
        left = self.expression()
        self.take("=")
        right = self.expression()
        self.take(";")
        if len(left) != len(right):
            raise NetlistError(f"{self.path}: assign of {len(right)} bits to {len(left)}")
        for target, source in zip(left, right):
            self.aliases.setdefault(target, []).append(source)

    def instance(self):
        cell = self.take()
        if cell not in self.cells:
            raise NetlistError(f"{self.path}: cell {cell} has no Liberty view")
        name = self.take()
        instance = Instance(name, self.cells[cell])
        self.take("(")
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            bits = [] if self.peek() == ")" else self.expression()
            self.take(")")
            if len(bits) == 1:
                instance.pins[pin] = bits[0]
            else:
                for index, bit in enumerate(reversed(bits)):
                    instance.pins[f"{pin}[{index}]"] = bit
            if self.peek() == ",":
                self.take()
        self.take(")")
        self.take(";")
        if name in self.instances:
            raise NetlistError(f"{self.path}: instance {name} is declared twice")
        self.instances[name] = instance

    def expression(self):
        token = self.take()
        if token == "{":
            if re.fullmatch(r"\d+", self.peek() or "") and self.tokens[self.position + 1] == "{":
                count = int(self.take())
                self.take("{")
                inner = self.expression()
                self.take("}")
                self.take("}")
                return inner * count
            bits = self.expression()
            while self.peek() == ",":
                self.take()
                bits += self.expression()
            self.take("}")
            return bits
        constant = re.fullmatch(r"(\d*)'[sS]?([bhdoBHDO])([0-9a-fA-FxXzZ_]+)", token)
        if constant:
            return self.constant_bits(constant)
        if re.fullmatch(r"\d+", token):
            raise NetlistError(f"{self.path}: unsized constant {token}")
        name = token
        if self.peek() == "[":
            self.take()
            msb = int(self.take())
            lsb = msb
            if self.peek() == ":":
                self.take()
                lsb = int(self.take())
            self.take("]")
            step = -1 if msb >= lsb else 1
            return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
        if name in self.vectors:
            msb, lsb = self.vectors[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
        return [name]

    def constant_bits(self, match):
        width = int(match.group(1)) if match.group(1) else 32
        base = match.group(2).lower()
        digits = match.group(3).replace("_", "").lower()
        if base == "d":
            bits = format(int(digits), "b")
        else:
            size = {"b": 1, "o": 3, "h": 4}[base]
            bits = "".join(digit * size if digit in "xz" else format(int(digit, 16), f"0{size}b") for digit in digits)
        bits = bits.rjust(width, "0")[-width:]
        return [f"1'b{bit}" for bit in bits]

    # Connectivity
    def canonical(self, net):
        """The net that an assign chain ends on."""
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net][0]
        return net

    def connect(self):
        self.drivers = {}
        self.loads = {}
        for instance in self.instances.values():
            for pin, net in list(instance.pins.items()):
                net = self.canonical(net)
                instance.pins[pin] = net
                direction = instance.cell.directions.get(pin.split("[")[0])
                if direction is None:
                    raise NetlistError(f"{self.path}: pin {pin} of {instance.name} ({instance.cell.name}) is not in Liberty")
                if direction == "output":
                    self.drivers.setdefault(net, []).append((instance, pin))
                else:
                    self.loads.setdefault(net, []).append((instance, pin))

    def output_net(self, port_bit):
        """The net that drives an output port bit, through assigns."""
        return self.canonical(port_bit)


def driver_flop(netlist, net):
    """The flop behind a net, through buffers."""
    for _ in range(64):
        drivers = netlist.drivers.get(net, [])
        if len(drivers) != 1:
            return None
        instance, _ = drivers[0]
        if instance.cell.flop:
            return instance
        if not re.match(r"^sg13g2_(buf|dlygate\w*)_\d+$", instance.cell.name):
            return None
        net = instance.pins["A"]
    return None


def plant(source, target, instance_name, pin, value):
    """Copies a netlist with one pin of one instance tied to a constant."""
    with open(source) as handle:
        text = handle.read()
    escaped = re.escape(instance_name)
    found = re.search(escaped + r"\s*\((.*?)\);", text, flags=re.S)
    if not found:
        raise NetlistError(f"instance {instance_name} is not in {source}")
    body = found.group(1)
    connection = re.search(r"\.\s*" + pin + r"\s*\(([^()]*)\)", body)
    if not connection:
        raise NetlistError(f"instance {instance_name} has no pin {pin}")
    planted = body[:connection.start(1)] + value + body[connection.end(1):]
    with open(target, "w") as handle:
        handle.write(text[:found.start(1)] + planted + text[found.end(1):])
    return connection.group(1).strip()


def load(path, liberty_paths=None):
    cells = read_liberty(liberty_paths or kit_libraries())
    return Netlist(path, cells)


if __name__ == "__main__":
    netlist = load(sys.argv[1])
    counts = {}
    for instance in netlist.instances.values():
        counts[instance.cell.name] = counts.get(instance.cell.name, 0) + 1
    print(f"{len(netlist.instances)} instances, {len(netlist.ports)} ports")
    for cell, count in sorted(counts.items(), key=lambda item: -item[1])[:10]:
        print(f"{count:8d} {cell}")
