# Matching of revision nets with start database nets

import hashlib
import os
import re
import subprocess
import sys

from netlist import base_name

WIDTH = 512
MASK = (1 << WIDTH) - 1
CUT_KINDS = ("register", "latch", "clock_gate", "pad", "macro")


def say(message):
    print(f"reuse: {message}", flush=True)


def pattern(label):
    """The random bits of one cut point, the same in every netlist."""
    return int.from_bytes(hashlib.blake2b(label.encode(), digest_size=WIDTH // 8).digest(), "big")


def compile_function(text, pins):
    """A Liberty pin function as a Python function of the input bits."""
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    if re.search(r"[^\w\s()~&|^]", expression):
        return None
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
    if any(name not in pins for name in names):
        return None
    code = compile(f"lambda {', '.join(names) or '_=0'}: ({expression}) & {MASK}", "<liberty>", "eval")
    return names, eval(code)


class Side:
    """One netlist with its cut points, constants and net signatures."""

    def __init__(self, netlist, hold_low, renames):
        self.netlist = netlist
        self.cut = {}
        self.constants = {}
        self.logic = {}
        self.functions = {}
        for instance in netlist.instances.values():
            kind = netlist.kind(instance)
            cell = netlist.cell(instance)
            if kind == "register":
                label = "register:" + renames.get(base_name(instance.name), base_name(instance.name))
            else:
                label = f"{kind}:{instance.name}"
            for pin, net in instance.pins.items():
                if cell.pins[pin.split("[")[0]][0] != "output":
                    continue
                if instance.name == hold_low:
                    self.constants[net] = 0
                elif kind == "tie":
                    self.constants[net] = cell.tie
                elif kind == "register" and pin == "Q_N":
                    self.cut[net] = (f"{label}:Q", True)
                elif kind in CUT_KINDS:
                    self.cut[net] = (f"{label}:{pin}", False)
                elif kind in ("gate", "named"):
                    function = self._function(cell, pin)
                    if function is None:
                        self.cut[net] = (f"unknown:{instance.name}:{pin}", False)
                    else:
                        self.logic[net] = (instance, function)
        self.memo = {}

    def _function(self, cell, pin):
        key = (cell.name, pin)
        if key not in self.functions:
            text = cell.function.get(pin)
            self.functions[key] = compile_function(text, cell.pins) if text else None
        return self.functions[key]

    def inputs_of(self, net):
        """Resolved input nets of the gate that drives a net, or none for a cut point."""
        instance, (names, _) = self.logic[net]
        return [self.netlist.resolve(instance.pins[name]) for name in names]

    def signature(self, net):
        root = self.netlist.resolve(net)
        stack = [root]
        while stack:
            net = stack[-1]
            if net in self.memo:
                stack.pop()
                continue
            if net in self.constants or net.startswith("1'b") or net not in self.netlist.drivers:
                value = self.constants.get(net, 1 if net == "1'b1" else 0)
                self.memo[net] = MASK if value else 0
                stack.pop()
                continue
            if net in self.cut:
                label, invert = self.cut[net]
                value = pattern(label)
                self.memo[net] = (~value & MASK) if invert else value
                stack.pop()
                continue
            if net not in self.logic:
                self.memo[net] = pattern(f"port:{net}")
                stack.pop()
                continue
            inputs = self.inputs_of(net)
            missing = [source for source in inputs if source not in self.memo]
            if missing:
                if len(stack) > 200000:
                    raise ValueError(f"{self.netlist.path}: combinational loop near {net}")
                stack.extend(missing)
                continue
            _, (_, function) = self.logic[net]
            self.memo[net] = function(*[self.memo[source] for source in inputs])
            stack.pop()
        return self.memo[root]

    def write_cone(self, module, roots, input_index):
        """Write the logic from the cut points to the root nets as a module."""
        names = {}
        lines = []
        done = set()

        def wire(net):
            net = self.netlist.resolve(net)
            if net in self.constants or net.startswith("1'b") or net not in self.netlist.drivers:
                return "1'b%d" % self.constants.get(net, 1 if net == "1'b1" else 0)
            if net in self.cut:
                label, invert = self.cut[net]
                index = input_index.setdefault(label, len(input_index))
                return f"~i{index}" if invert else f"i{index}"
            if net not in self.logic:
                index = input_index.setdefault(f"port:{net}", len(input_index))
                return f"i{index}"
            if net not in names:
                names[net] = f"w{len(names)}"
            return names[net]

        stack = [self.netlist.resolve(net) for net in roots]
        while stack:
            net = stack.pop()
            if net in done or net not in self.logic:
                continue
            done.add(net)
            instance, _ = self.logic[net]
            cell = self.netlist.cell(instance)
            connections = []
            for pin, pin_net in sorted(instance.pins.items()):
                direction = cell.pins[pin.split("[")[0]][0]
                if direction == "output":
                    connections.append(f".{pin}({wire(pin_net) if pin_net == net else ''})")
                else:
                    connections.append(f".{pin}({wire(pin_net)})")
                    stack.append(self.netlist.resolve(pin_net))
            lines.append(f"  {instance.master} c{len(lines)} ({', '.join(connections)});")
        outputs = [f"  assign o{index} = {wire(net)};" for index, net in enumerate(roots)]
        return module, names, lines, outputs

    @staticmethod
    def emit(cone, input_count, output_count, path):
        module, names, lines, outputs = cone
        ports = [f"i{index}" for index in range(input_count)] + [f"o{index}" for index in range(output_count)]
        with open(path, "w") as handle:
            handle.write(f"module {module} ({', '.join(ports)});\n")
            for index in range(input_count):
                handle.write(f"  input i{index};\n")
            for index in range(output_count):
                handle.write(f"  output o{index};\n")
            for name in names.values():
                handle.write(f"  wire {name};\n")
            handle.write("\n".join(lines + outputs) + "\nendmodule\n")


def canonical(value):
    """The signature with its first pattern at 0, and whether it was inverted."""
    if value >> (WIDTH - 1) & 1:
        return ~value & MASK, 1
    return value, 0


class Matcher:
    """Candidate start nets by signature, and their proofs by SAT."""

    def __init__(self, revision, start, hold_low, renames, places, stdcell, folder):
        self.revision = Side(revision, hold_low, renames)
        self.start = Side(start, hold_low, {})
        self.places = places
        self.stdcell = stdcell
        self.folder = folder
        self.batches = 0
        self.proofs = 0
        self.proven = 0
        os.makedirs(folder, exist_ok=True)

        # Sign every driven net of the start database
        self.table = {}
        for net, (name, _) in start.drivers.items():
            if not name:
                continue
            # Leave out clock nets, since a data load there would unbalance the clock tree
            if any(pin in ("CLK", "GATE") for _, pin in start.loads.get(net, [])):
                continue
            value = self.start.signature(net)
            if value in (0, MASK):
                continue
            key, phase = canonical(value)
            self.table.setdefault(key, []).append((net, phase))
        say(f"{len(self.table)} signatures of {WIDTH} patterns over {len(self.start.memo)} start nets")

    def driver(self, net):
        return self.start.netlist.drivers[net]

    def distance(self, net, reference):
        if reference is None:
            return 0
        place = self.places.get(self.driver(net)[0])
        if place is None:
            return 1 << 40
        return abs(place[0] - reference[0]) + abs(place[1] - reference[1])

    def candidates(self, net, reference):
        """Start nets of the same signature, exact matches and near drivers first."""
        value = self.revision.signature(net)
        if value in (0, MASK):
            return []
        key, phase = canonical(value)
        options = [(start_net, start_phase ^ phase) for start_net, start_phase in self.table.get(key, [])]
        return sorted(options, key=lambda item: (item[1], self.distance(item[0], reference), item[0]))

    def near_miss(self, net):
        """A start net whose signature differs from the net's in exactly one pattern."""
        value = self.revision.signature(net)
        for bit in range(WIDTH):
            key, phase = canonical(value ^ (1 << bit))
            for start_net, start_phase in self.table.get(key, []):
                return start_net, start_phase ^ phase
        return None

    def prove(self, pairs):
        """Prove each (revision net, start net, phase) equal, and return the results."""
        self.batches += 1
        tag = f"batch{self.batches}"
        input_index = {}
        revision_cone = self.revision.write_cone("revision", [pair[0] for pair in pairs], input_index)
        start_cone = self.start.write_cone("start", [pair[1] for pair in pairs], input_index)
        paths = [os.path.join(self.folder, f"{tag}_{name}.v") for name in ("revision", "start", "miter")]
        Side.emit(revision_cone, len(input_index), len(pairs), paths[0])
        Side.emit(start_cone, len(input_index), len(pairs), paths[1])

        # Pair the outputs, inverted where the match is a complement
        with open(paths[2], "w") as handle:
            inputs = [f"i{index}" for index in range(len(input_index))]
            outputs = [f"d{index}" for index in range(len(pairs))]
            handle.write(f"module miter ({', '.join(inputs + outputs)});\n")
            for name in inputs:
                handle.write(f"  input {name};\n")
            for index, (_, _, phase) in enumerate(pairs):
                handle.write(f"  output d{index};\n  wire a{index}, b{index};\n")
                handle.write(f"  assign d{index} = a{index} ^ b{index}{' ^ 1' if phase else ''};\n")
            shared = ", ".join(f".{name}({name})" for name in inputs)
            for module, side in (("revision", "a"), ("start", "b")):
                pins = ", ".join(f".o{index}({side}{index})" for index in range(len(pairs)))
                handle.write(f"  {module} u_{module} ({shared}, {pins});\n")
            handle.write("endmodule\n")

        # Run one SAT proof per pair
        script = os.path.join(self.folder, f"{tag}.ys")
        with open(script, "w") as handle:
            handle.write(f"read_liberty -ignore_miss_func {self.stdcell}\n")
            handle.write("".join(f"read_verilog {path}\n" for path in paths))
            handle.write("hierarchy -top miter\nflatten\ntechmap\nopt_clean -purge\n")
            for index in range(len(pairs)):
                handle.write(f"sat -prove d{index} 0\n")
        log = os.path.join(self.folder, f"{tag}.log")
        say(f"proving {len(pairs)} candidate pairs in Yosys ({tag}, {len(input_index)} cut inputs)")
        env = dict(os.environ, TMPDIR="/tmp")
        with open(log, "w") as handle:
            try:
                status = subprocess.run(["yosys", "-s", script], stdout=handle, stderr=subprocess.STDOUT,
                                        env=env, timeout=900).returncode
            except subprocess.TimeoutExpired:
                sys.exit(f"reuse: FAIL: Yosys ran out of time on {script}")
        if status != 0:
            sys.exit(f"reuse: FAIL: Yosys stopped with status {status}, see {log}")
        results = re.findall(r"SAT proof finished - (no model found: SUCCESS|model found: FAIL)", open(log).read())
        if len(results) != len(pairs):
            sys.exit(f"reuse: FAIL: {len(results)} SAT results for {len(pairs)} pairs, see {log}")
        verdicts = ["SUCCESS" in result for result in results]
        self.proofs += len(pairs)
        self.proven += sum(verdicts)
        return verdicts
