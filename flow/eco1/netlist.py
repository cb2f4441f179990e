# Flat gate-level netlists and cell libraries

import re

# Yosys appends the inferred flop type to a register name, as in count[3]$_DFFE_PN0P_
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9]+(_[A-Z0-9]+)*_$")
GENERATED_NAME = re.compile(r"^_\d+_$")


def base_name(name):
    return REGISTER_SUFFIX.sub("", name)


def db_name(name):
    """Name of an instance as OpenDB keeps it, with the bus brackets escaped."""
    return name.replace("[", "\\[").replace("]", "\\]")


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.sequential = False
        self.clock_gate = False
        self.tie = None
        self.function = {}

    def outputs(self):
        return [pin for pin, (direction, _) in self.pins.items() if direction == "output"]


class Library:
    """Pin directions and cell kinds from Liberty files."""

    def __init__(self, paths):
        self.cells = {}
        for path in paths:
            self._read(path)

    def _read(self, path):
        with open(path, errors="replace") as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = text.replace("\\\n", " ")
        widths = {}
        for match in re.finditer(r"type\s*\(\s*\"?(\w+)\"?\s*\)\s*\{([^{}]*)\}", text):
            width = re.search(r"bit_width\s*:\s*(\d+)", match.group(2))
            if width:
                widths[match.group(1)] = int(width.group(1))
        depth = 0
        cell = None
        group_stack = []
        token = re.compile(r"(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{|\{|\}|(\w+)\s*:\s*\"?([^;\"]*)\"?\s*;")
        for match in token.finditer(text):
            whole = match.group(0)
            if match.group(1):
                kind, name = match.group(1), match.group(2).strip()
                depth += 1
                group_stack.append((kind, name))
                if kind == "cell" and depth == 2:
                    cell = Cell(name)
                    self.cells[name] = cell
                elif cell and depth == 3 and kind in ("ff", "latch"):
                    cell.sequential = True
                elif cell and depth == 3 and kind in ("pin", "bus"):
                    cell.pins[name] = ["", 1]
            elif whole == "{":
                depth += 1
                group_stack.append(("", ""))
            elif whole == "}":
                depth -= 1
                group_stack.pop()
                if depth < 2:
                    cell = None
            elif match.group(3) and cell:
                key, value = match.group(3), match.group(4).strip()
                kind, name = group_stack[-1]
                if depth == 2 and key == "clock_gating_integrated_cell":
                    cell.clock_gate = True
                elif depth == 3 and kind in ("pin", "bus") and name in cell.pins:
                    if key == "direction":
                        cell.pins[name][0] = value
                    elif key == "bus_type":
                        cell.pins[name][1] = widths.get(value, 1)
                    elif key == "function":
                        cell.function[name] = value
                        if value in ("1", "0"):
                            cell.tie = int(value)
        for cell in self.cells.values():
            cell.pins = {pin: tuple(entry) for pin, entry in cell.pins.items()}


class Instance:
    __slots__ = ("name", "master", "pins")

    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.pins = {}


IDENTIFIER = r"\\\S+|[A-Za-z_][\w$]*(?:\s*\[\s*\d+\s*\])?|\d+'[bhdo][0-9a-fA-FxXzZ_]+"


def net_key(text):
    """One net reference, with escaped names unescaped and bit selects packed."""
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    constant = re.fullmatch(r"(\d+)'([bhdo])([0-9a-fA-FxXzZ_]+)", text)
    if constant:
        value = int(constant.group(3).replace("_", ""), {"b": 2, "h": 16, "d": 10, "o": 8}[constant.group(2)])
        return "1'b%d" % (value & 1)
    return re.sub(r"\s+", "", text)


def split_nets(expression):
    """The bits of a connection, most significant first."""
    expression = expression.strip()
    if expression == "":
        return []
    if expression.startswith("{"):
        inner = expression[1:expression.rindex("}")]
        return [net_key(item) for item in re.findall(IDENTIFIER, inner)]
    return [net_key(expression)]


class Netlist:
    def __init__(self, path, library):
        self.path = path
        self.library = library
        self.ports = {}
        self.instances = {}
        self.assigns = []
        self.vectors = {}
        self._read(path)
        self._index()

    def _read(self, path):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
        statement = re.compile(r"((?:\\\S+\s|[^;\\])*);", re.S)
        for match in statement.finditer(body):
            line = match.group(1).strip()
            if not line:
                continue
            words = line.split(None, 1)
            keyword = words[0]
            if keyword in ("input", "output", "inout", "wire"):
                declaration = re.match(r"(input|output|inout|wire)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", line, re.S)
                names = [net_key(name) for name in declaration.group(5).split(",")]
                for name in names:
                    if declaration.group(2):
                        high, low = int(declaration.group(3)), int(declaration.group(4))
                        self.vectors[name] = (high, low)
                    if keyword != "wire":
                        self.ports[name] = keyword
            elif keyword == "assign":
                left, right = line[len("assign"):].split("=", 1)
                left_bits = self._expand(split_nets(left))
                right_bits = self._expand(split_nets(right))
                for target, source in zip(left_bits, right_bits):
                    self.assigns.append((target, source))
            else:
                head = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", line, re.S)
                if not head:
                    raise ValueError(f"{path}: cannot read statement '{line[:80]}'")
                master, name = head.group(1), net_key(head.group(2))
                instance = Instance(name, master)
                for pin in re.finditer(r"\.(\w+)\s*\(((?:\\\S+\s|[^()\\])*)\)", head.group(3)):
                    instance.pins[pin.group(1)] = pin.group(2)
                self.instances[name] = instance

    def _expand(self, bits):
        expanded = []
        for bit in bits:
            if bit in self.vectors and "[" not in bit:
                high, low = self.vectors[bit]
                step = -1 if high >= low else 1
                expanded.extend(f"{bit}[{index}]" for index in range(high, low + step, step))
            else:
                expanded.append(bit)
        return expanded

    def _index(self):
        """Split bus pins into bits and find each net's driver and loads."""
        self.drivers = {}
        self.loads = {}
        self.skipped = {}
        for name, instance in list(self.instances.items()):
            cell = self.library.cells.get(instance.master)
            if cell is None and not instance.master.startswith("RM_"):
                # Bond pads, corners and fillers of the pad ring have no Liberty model
                self.skipped[instance.master] = self.skipped.get(instance.master, 0) + 1
                del self.instances[name]
                continue
            if cell is None:
                raise ValueError(f"{self.path}: no Liberty cell {instance.master} for {instance.name}")
            bits = {}
            for pin, expression in instance.pins.items():
                if pin not in cell.pins:
                    raise ValueError(f"{self.path}: {instance.master} has no pin {pin}")
                direction, width = cell.pins[pin]
                nets = self._expand(split_nets(expression))
                if width == 1:
                    names = [pin]
                else:
                    names = [f"{pin}[{width - 1 - index}]" for index in range(len(nets))]
                for bit, net in zip(names, nets):
                    bits[bit] = net
                    if direction == "output":
                        self.drivers[net] = (instance.name, bit)
                    else:
                        self.loads.setdefault(net, []).append((instance.name, bit))
            instance.pins = bits
        for name, direction in self.ports.items():
            for bit in self._expand([name]):
                if direction == "input":
                    self.drivers[bit] = ("", bit)
                else:
                    self.loads.setdefault(bit, []).append(("", bit))
        self.assign_source = dict(self.assigns)

    def resolve(self, net):
        """Follow assignments back to the net that has a driver."""
        seen = 0
        while net in self.assign_source and net not in self.drivers:
            net = self.assign_source[net]
            seen += 1
            if seen > 1000:
                raise ValueError(f"{self.path}: assignment loop at {net}")
        return net

    def cell(self, instance):
        return self.library.cells[instance.master]

    def kind(self, instance):
        """register, latch, clock_gate, tie, pad, macro, named or gate."""
        cell = self.cell(instance)
        if cell.sequential:
            return "register" if "CLK" in cell.pins else "latch"
        if cell.clock_gate:
            return "clock_gate"
        if cell.tie is not None:
            return "tie"
        if instance.master.startswith("sg13g2_IOPad"):
            return "pad"
        if not instance.master.startswith("sg13g2_"):
            return "macro"
        if not cell.outputs():
            return "physical"
        if not GENERATED_NAME.match(instance.name):
            return "named"
        return "gate"

    def registers(self):
        """Registers by their name without the flop-type suffix."""
        table = {}
        for instance in self.instances.values():
            if self.kind(instance) == "register":
                key = base_name(instance.name)
                if key in table:
                    raise ValueError(f"{self.path}: registers {table[key].name} and {instance.name} share a name")
                table[key] = instance
        return table
