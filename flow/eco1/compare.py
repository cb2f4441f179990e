#!/usr/bin/env python3
# Register comparison of two netlists

import argparse
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import Library, Netlist, base_name  # noqa: E402

SCAN_PINS = ("SCD", "SCE")
CONFIRM_LIMIT = 400


def say(message):
    print(f"compare: {message}", flush=True)


def cut_points(netlist, hold_low, renames):
    """Name the cut inputs (net to name) and the compared pins (name to net)."""
    inputs = {}
    points = {}
    constants = {}
    for instance in netlist.instances.values():
        kind = netlist.kind(instance)
        cell = netlist.cell(instance)
        if kind == "register":
            label = "register:" + renames.get(base_name(instance.name), base_name(instance.name))
        else:
            label = f"{kind}:{instance.name}"
        for pin, net in instance.pins.items():
            direction = cell.pins[pin.split("[")[0]][0]
            if instance.name == hold_low and direction == "output":
                constants[net] = 0
            elif kind == "tie" and direction == "output":
                constants[net] = cell.tie
            elif kind in ("register", "latch", "clock_gate", "pad", "macro"):
                if direction == "output":
                    if kind == "register" and pin == "Q_N":
                        continue
                    inputs[net] = f"{label}:{pin}"
                elif pin not in SCAN_PINS and not (kind == "pad" and pin == "pad") and kind != "latch":
                    points[f"{label}:{pin}"] = net
    return inputs, points, constants


def write_cut(netlist, module, prefix, inputs, constants, input_index, point_index, points, path):
    """Write the logic between the cut points as a module with indexed ports."""
    names = {}
    undriven = set()

    def wire(net):
        net = netlist.resolve(net)
        if net in constants:
            return "1'b%d" % constants[net]
        if net.startswith("1'b"):
            return net
        if net in inputs:
            return "i%d" % input_index[inputs[net]]
        if net not in netlist.drivers:
            undriven.add(net)
            return "1'b0"
        if net not in names:
            names[net] = "%s%d" % (prefix, len(names))
        return names[net]

    lines = []
    count = 0
    for instance in netlist.instances.values():
        if netlist.kind(instance) not in ("gate", "named") or instance.name in constants:
            continue
        cell = netlist.cell(instance)
        if any(net in constants for pin, net in instance.pins.items() if cell.pins[pin][0] == "output"):
            continue
        connections = ", ".join(f".{pin}({wire(net)})" for pin, net in sorted(instance.pins.items()))
        lines.append(f"  {instance.master} {prefix}c{count} ({connections});")
        count += 1
    for name, index in sorted(point_index.items(), key=lambda item: item[1]):
        if name in points:
            lines.append(f"  assign o{index} = {wire(points[name])};")
        else:
            lines.append(f"  assign o{index} = 1'b0;")
    ports = [f"i{index}" for index in sorted(input_index.values())] + \
            [f"o{index}" for index in sorted(point_index.values())]
    with open(path, "w") as handle:
        handle.write(f"module {module} ({', '.join(ports)});\n")
        for index in sorted(input_index.values()):
            handle.write(f"  input i{index};\n")
        for index in sorted(point_index.values()):
            handle.write(f"  output o{index};\n")
        for name in names.values():
            handle.write(f"  wire {name};\n")
        handle.write("\n".join(lines) + "\nendmodule\n")
    return count, undriven


def write_miter(inputs, outputs, path):
    """Both sides on shared inputs, with one XOR per compared pin."""
    with open(path, "w") as handle:
        ports = [f"i{index}" for index in inputs] + [f"d{index}" for index in outputs]
        handle.write(f"module miter ({', '.join(ports)});\n")
        for index in inputs:
            handle.write(f"  input i{index};\n")
        for index in outputs:
            handle.write(f"  output d{index};\n  wire a{index}, b{index};\n  assign d{index} = a{index} ^ b{index};\n")
        shared = ", ".join(f".i{index}(i{index})" for index in inputs)
        for module, side in (("gold", "a"), ("gate", "b")):
            pins = ", ".join(f".o{index}({side}{index})" for index in outputs)
            handle.write(f"  {module} u_{module} ({shared}, {pins});\n")
        handle.write("endmodule\n")


def yosys(script, log):
    env = dict(os.environ, TMPDIR=os.environ.get("TMPDIR", "/tmp"))
    say(f"running Yosys on {script}")
    with open(log, "w") as handle:
        result = subprocess.run(["yosys", "-s", script], stdout=handle, stderr=subprocess.STDOUT, env=env)
    if result.returncode != 0:
        sys.exit(f"compare: FAIL: Yosys stopped with status {result.returncode}, see {log}")


def propose_pairs(gold_only, gate_only):
    """Pair the unmatched registers of one scope, by stem and then by index."""
    def split(name):
        scope, _, leaf = name.rpartition(".")
        match = re.match(r"(.*?)(\[(\d+)\])?$", leaf)
        return scope, match.group(1), int(match.group(3)) if match.group(3) else -1

    pairs = {}
    free = set(gold_only)
    for strict in (True, False):
        for name in sorted(gate_only):
            if name in pairs:
                continue
            scope, stem, index = split(name)
            options = [other for other in free if split(other)[0] == scope
                       and (not strict or split(other)[1] == stem)]
            if options:
                best = min(options, key=lambda other: (abs(split(other)[2] - index), other))
                pairs[name] = best
                free.discard(best)
    return pairs


def prove(args, gold, gate, stdcell, renames):
    """Prove each shared pin equal, and return the pins and the indices left unproven."""
    # Name the cut points of both
    gold_inputs, gold_points, gold_constants = cut_points(gold, args.hold_low, renames)
    gate_inputs, gate_points, gate_constants = cut_points(gate, args.hold_low, renames)
    input_names = sorted(set(gold_inputs.values()) | set(gate_inputs.values()))
    input_index = {name: index for index, name in enumerate(input_names)}
    shared = sorted(set(gold_points) & set(gate_points))
    point_index = {name: index for index, name in enumerate(shared)}
    say(f"{len(input_names)} cut inputs, {len(shared)} pins compared")

    # Write the logic between the cuts and prove each pin in Yosys
    gold_path = os.path.join(args.out, "gold_cut.v")
    gate_path = os.path.join(args.out, "gate_cut.v")
    for netlist, module, prefix, inputs, constants, points, path in (
            (gold, "gold", "g", gold_inputs, gold_constants, gold_points, gold_path),
            (gate, "gate", "t", gate_inputs, gate_constants, gate_points, gate_path)):
        count, undriven = write_cut(netlist, module, prefix, inputs, constants, input_index, point_index,
                                    points, path)
        say(f"{module}: {count} cells between the cuts, {len(undriven)} undriven nets held low")
    miter_path = os.path.join(args.out, "miter.v")
    write_miter(sorted(input_index.values()), sorted(point_index.values()), miter_path)

    # Merge the two sides by fraiging, which leaves each equal pin's XOR constant
    merged = os.path.join(args.out, "miter_merged.v")
    script = os.path.join(args.out, "merge.ys")
    with open(script, "w") as handle:
        handle.write(f"read_liberty -ignore_miss_func {stdcell[0]}\n")
        handle.write(f"read_verilog {gold_path}\nread_verilog {gate_path}\nread_verilog {miter_path}\n")
        handle.write("hierarchy -top miter\nflatten\ntechmap\nopt_clean -purge\n")
        handle.write("abc -script +strash;dc2;fraig;fraig;\nopt -fast\n")
        handle.write(f"write_verilog -noattr {merged}\n")
    yosys(script, os.path.join(args.out, "merge.log"))
    with open(merged) as handle:
        text = handle.read()
    assigned = dict(re.findall(r"assign d(\d+) = (.*?);", text))
    missing = [index for index in point_index.values() if str(index) not in assigned]
    if missing:
        sys.exit(f"compare: FAIL: {len(missing)} compared pins have no result in {merged}")
    candidates = sorted(int(index) for index, value in assigned.items() if value.strip() != "1'h0")
    say(f"{len(shared) - len(candidates)} of {len(shared)} pins merged, {len(candidates)} left to prove")

    # Prove the rest one by one, since fraiging stops at its effort limits
    unproven = set()
    if len(candidates) > CONFIRM_LIMIT:
        say(f"more than {CONFIRM_LIMIT} pins left, so all of them count as differences")
        unproven = set(candidates)
    elif candidates:
        script = os.path.join(args.out, "prove.ys")
        with open(script, "w") as handle:
            handle.write(f"read_verilog {merged}\nhierarchy -top miter\n")
            for index in candidates:
                handle.write(f"sat -prove d{index} 0 -show-inputs\n")
        log = os.path.join(args.out, "prove.log")
        yosys(script, log)
        results = re.findall(r"SAT proof finished - (no model found: SUCCESS|model found: FAIL)", open(log).read())
        if len(results) != len(candidates):
            sys.exit(f"compare: FAIL: {len(results)} SAT results for {len(candidates)} pins, see {log}")
        for index, result in zip(candidates, results):
            if "FAIL" in result:
                unproven.add(index)
    say(f"{len(shared) - len(unproven)} of {len(shared)} pins proven equal")

    return shared, unproven


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gold", required=True, help="reference netlist")
    parser.add_argument("--gate", required=True, help="netlist compared with it")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty file of cells in either netlist")
    parser.add_argument("--out", required=True, help="folder of the results")
    parser.add_argument("--hold-low", default="u_scan_en_gate",
                        help="cell whose output is held low, for functional mode")
    parser.add_argument("--expect-same", action="store_true", help="fail unless every register matches")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    # Read both netlists
    library = Library(args.liberty)
    stdcell = [path for path in args.liberty if "stdcell" in os.path.basename(path)]
    if not stdcell:
        sys.exit("compare: FAIL: no standard-cell Liberty file given")
    say(f"reading {args.gold}")
    gold = Netlist(args.gold, library)
    say(f"reading {args.gate}")
    gate = Netlist(args.gate, library)
    for netlist in (gold, gate):
        for master, count in sorted(netlist.skipped.items()):
            say(f"{os.path.basename(netlist.path)}: {count} cells of {master} have no Liberty model, left out")
    gold_registers = gold.registers()
    gate_registers = gate.registers()
    say(f"{len(gold_registers)} registers in the reference, {len(gate_registers)} in the other")

    # Pair registers that Yosys merged and named differently in each run
    gold_only = set(gold_registers) - set(gate_registers)
    gate_only = set(gate_registers) - set(gold_registers)
    renames = propose_pairs(gold_only, gate_only)
    for attempt in range(4):
        say(f"{len(renames)} registers of the other netlist paired by function with a differently named one")
        shared, unproven = prove(args, gold, gate, stdcell, renames)
        failed = set()
        for index in unproven:
            name = shared[index]
            for gate_name, gold_name in renames.items():
                if name.startswith(f"register:{gold_name}:"):
                    failed.add(gate_name)
        if not failed:
            break
        for gate_name in failed:
            say(f"pairing {gate_name} with {renames.pop(gate_name)} does not hold")
    else:
        sys.exit("compare: FAIL: the register pairing does not settle")
    gate_registers = {renames.get(key, key): value for key, value in gate_registers.items()}
    with open(os.path.join(args.out, "renamed_registers.txt"), "w") as handle:
        for gate_name, gold_name in sorted(renames.items()):
            handle.write(f"{gate_name} {gold_name}\n")
            say(f"paired: {gate_name} takes the place of {gold_name}")

    # Sort the unproven pins by register
    changed = {}
    others = []
    for index in sorted(unproven):
        name = shared[index]
        if name.startswith("register:"):
            register, pin = name[len("register:"):].rsplit(":", 1)
            changed.setdefault(register, []).append(pin)
        else:
            others.append(name)
    new = sorted(set(gate_registers) - set(gold_registers))
    removed = sorted(set(gold_registers) - set(gate_registers))
    with open(os.path.join(args.out, "changed_registers.txt"), "w") as handle:
        for register in sorted(changed):
            handle.write(f"{register} {gold_registers[register].name} {gate_registers[register].name} "
                         f"{','.join(changed[register])}\n")
    with open(os.path.join(args.out, "new_registers.txt"), "w") as handle:
        for register in new:
            handle.write(f"{register} {gate_registers[register].name}\n")
    with open(os.path.join(args.out, "removed_registers.txt"), "w") as handle:
        for register in removed:
            handle.write(f"{register} {gold_registers[register].name}\n")
    with open(os.path.join(args.out, "changed_pins.txt"), "w") as handle:
        for name in others:
            handle.write(name + "\n")
    for register in sorted(changed):
        say(f"changed: {register} ({', '.join(changed[register])})")
    for register in new:
        say(f"new: {register}")
    for register in removed:
        say(f"removed: {register}")
    for name in others:
        say(f"changed pin outside the registers: {name}")
    say(f"{len(changed)} registers changed, {len(new)} new, {len(removed)} removed, "
        f"{len(others)} other pins changed")
    if args.expect_same:
        if changed or new or removed or others:
            sys.exit("compare: FAIL: the netlists differ")
        say("PASS: every register and pin matches")


if __name__ == "__main__":
    main()
