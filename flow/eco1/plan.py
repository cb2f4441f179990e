#!/usr/bin/env python3
# Fan-in cones of the changed registers

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import Library, Netlist, base_name, db_name  # noqa: E402
from reuse_match import WIDTH, Matcher  # noqa: E402

STOPS = ("register", "latch", "clock_gate", "pad", "macro", "named")
SAMPLES = 200
CANDIDATES = 3
ROUNDS = 10


def say(message):
    print(f"plan: {message}", flush=True)


def read_list(path):
    with open(path) as handle:
        return [line.split() for line in handle if line.strip()]


def read_places(path):
    places = {}
    with open(path) as handle:
        for line in handle:
            name, x, y = line.rsplit(None, 2)
            places[name.replace("\\[", "[").replace("\\]", "]")] = (int(x), int(y))
    return places


def match_start(args, revision, renames, actions, origin):
    """Start nets proven equal to cone nets, by revision net."""
    for option in ("places", "work"):
        if not getattr(args, option):
            sys.exit(f"plan: FAIL: --start needs --{option}")
    stdcell = [path for path in args.liberty if "stdcell" in os.path.basename(path)]
    if not stdcell:
        sys.exit("plan: FAIL: no standard-cell Liberty file given")
    say(f"reading {args.start}")
    start = Netlist(args.start, revision.library)
    places = read_places(args.places)
    matcher = Matcher(revision, start, args.hold_low, renames, places, stdcell[0], args.work)

    # Walk the cones and stop at nets with a candidate
    def frontier(proven, tried):
        todo = {}
        reached = []
        seen = set()
        stack = [(net, places.get(name.replace("\\", ""))) for _, name, _, net in actions]
        while stack:
            net, reference = stack.pop()
            if net in seen or net.startswith("1'b") or net not in revision.drivers:
                continue
            seen.add(net)
            name, _ = revision.drivers[net]
            if not name:
                continue
            instance = revision.instances[name]
            if revision.kind(instance) in STOPS + ("tie",) or net in proven:
                continue
            reached.append(net)
            options = [option for option in matcher.candidates(net, reference) if (net, option[0]) not in tried]
            if options:
                todo[net] = options[:CANDIDATES]
                continue
            cell = revision.cell(instance)
            for pin, pin_net in instance.pins.items():
                if cell.pins[pin][0] != "output":
                    stack.append((origin(pin_net, note=False), reference))
        return todo, reached

    # Prove the candidates round by round, and look deeper behind each failed one
    proven = {}
    tried = set()
    for round_number in range(1, ROUNDS + 1):
        todo, reached = frontier(proven, tried)
        if not todo:
            break
        pairs = [(net, start_net, phase) for net, options in todo.items() for start_net, phase in options]
        verdicts = matcher.prove(pairs)
        for (net, start_net, phase), verdict in zip(pairs, verdicts):
            tried.add((net, start_net))
            if verdict and net not in proven:
                proven[net] = (start_net, phase)
        say(f"round {round_number}: {len(todo)} cone nets with candidates, {sum(verdicts)} of {len(pairs)} "
            f"pairs proven equal")
    else:
        say(f"candidates left after {ROUNDS} rounds are copied")
    todo, reached = frontier(proven, tried)
    say(f"{len(proven)} cone nets reusable, {matcher.proofs} SAT proofs in {matcher.batches} batches, "
        f"{matcher.proven} proven")

    # Force one reuse that is wrong in one pattern, to see the final check fail
    if args.debug_wrong_reuse:
        for net in reached:
            miss = matcher.near_miss(net)
            if miss is None:
                continue
            start_net, phase = miss
            wrong = matcher.start.signature(start_net)
            if phase:
                wrong = ~wrong & ((1 << WIDTH) - 1)
            side = matcher.revision
            normal = {root: side.signature(root) for _, _, _, root in actions}
            saved = side.memo
            side.memo = {net: wrong}
            changed = [key for key, _, _, root in actions if side.signature(root) != normal[root]]
            side.memo = saved
            if not changed:
                continue
            proven[net] = (start_net, phase)
            say(f"debug: reusing {start_net} for {net} without a proof, one of {WIDTH} patterns differs "
                f"and the D pin of {changed[0]} changes")
            break
        else:
            sys.exit("plan: FAIL: no cone net has a start net one pattern away, so no wrong reuse was forced")

    return {net: (start_net, phase) + start.drivers[start_net] for net, (start_net, phase) in proven.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release", required=True, help="release synthesis netlist")
    parser.add_argument("--revision", required=True, help="revision synthesis netlist")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--compare", required=True, help="folder of the register comparison")
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--out", required=True, help="plan file for the cone import")
    parser.add_argument("--start", help="netlist of the start database, whose nets the cones reuse")
    parser.add_argument("--places", help="cell centres of the start database")
    parser.add_argument("--work", help="folder of the reuse proofs")
    parser.add_argument("--hold-low", default="u_scan_en_gate", help="cell whose output is held low")
    parser.add_argument("--debug-wrong-reuse", action="store_true",
                        help="reuse one start net that differs in one pattern, without a proof")
    args = parser.parse_args()

    library = Library(args.liberty)
    release = Netlist(args.release, library)
    revision = Netlist(args.revision, library)
    release_registers = release.registers()
    renames = dict(read_list(os.path.join(args.compare, "renamed_registers.txt")))
    revision_registers = {renames.get(key, key): value for key, value in revision.registers().items()}

    def key_of(instance):
        return renames.get(base_name(instance.name), base_name(instance.name))
    changed = {row[0]: row[3].split(",") for row in read_list(os.path.join(args.compare, "changed_registers.txt"))}
    new = [row[0] for row in read_list(os.path.join(args.compare, "new_registers.txt"))]
    removed = read_list(os.path.join(args.compare, "removed_registers.txt"))
    others = read_list(os.path.join(args.compare, "changed_pins.txt"))
    if removed:
        sys.exit(f"plan: FAIL: {len(removed)} registers are gone in the revision, which the import does not handle")
    if others:
        sys.exit(f"plan: FAIL: {len(others)} pins outside the registers changed, which the import does not handle")

    # Name each register as the database knows it
    def database_register(instance):
        key = key_of(instance)
        if key in release_registers:
            return db_name(release_registers[key].name)
        return db_name(instance.name)

    # Share clock and reset nets with unchanged registers of the same net
    targets = set(changed) | set(new)
    by_net = {}
    for key, instance in revision_registers.items():
        if key in targets:
            continue
        for pin in ("CLK", "RESET_B", "SET_B"):
            if pin in instance.pins:
                net = revision.resolve(instance.pins[pin])
                by_net.setdefault((pin, net), []).append(database_register(instance))

    records = []
    net_ids = {}
    gates = {}
    cone_cells = set()

    def net_id(net):
        if net not in net_ids:
            net_ids[net] = f"n{len(net_ids)}"
        return net_ids[net]

    # Pass plain buffers, since the flow removes them before placement
    def origin(net, note=True):
        net = revision.resolve(net)
        while net in revision.drivers and revision.drivers[net][0]:
            instance = revision.instances[revision.drivers[net][0]]
            if revision.kind(instance) != "gate" or not instance.master.startswith("sg13g2_buf_"):
                break
            if note:
                cone_cells.add(instance.name)
            net = revision.resolve(instance.pins["A"])
        return net

    # Walk back from a net to the cut points, and name the gates to build
    described = set()

    def walk(net):
        reuses = 0
        stack = [net]
        while stack:
            net = stack.pop()
            if net in described:
                continue
            described.add(net)
            identity = net_id(net)
            if net.startswith("1'b"):
                records.append(f"const {identity} {net[3:]}")
                continue
            if net not in revision.drivers:
                sys.exit(f"plan: FAIL: net {net} of a cone has no driver")
            name, pin = revision.drivers[net]
            if name == "":
                sys.exit(f"plan: FAIL: cone reaches the port {pin} without a pad")
            instance = revision.instances[name]
            kind = revision.kind(instance)
            cone_cells.add(name)
            if kind == "tie":
                records.append(f"const {identity} {revision.cell(instance).tie}")
            elif kind == "register":
                label = "new" if key_of(instance) in new else "register"
                records.append(f"source {identity} {label} {database_register(instance)} {pin}")
            elif kind in STOPS:
                records.append(f"source {identity} {kind} {db_name(name)} {pin}")
            elif net in proven:
                start_net, phase, start_name, start_pin = proven[net]
                reuses += 1
                if not phase:
                    records.append(f"source {identity} reuse {start_name} {start_pin}")
                    continue
                # Take the complement through a new inverter
                source = f"reuse:{start_net}"
                if source not in described:
                    described.add(source)
                    records.append(f"source {net_id(source)} reuse {start_name} {start_pin}")
                gate = f"{args.prefix}{len(gates)}"
                gates[f"inverter:{net}"] = gate
                records.append(f"gate {gate} sg13g2_inv_1 {identity}")
                records.append(f"conn {gate} A {net_id(source)}")
            else:
                gate = f"{args.prefix}{len(gates)}"
                gates[name] = gate
                records.append(f"gate {gate} {instance.master} {identity}")
                cell = revision.cell(instance)
                for gate_pin, gate_net in sorted(instance.pins.items()):
                    if cell.pins[gate_pin][0] == "output":
                        if gate_pin != pin:
                            sys.exit(f"plan: FAIL: {name} has a second output {gate_pin}")
                        continue
                    source = origin(gate_net)
                    records.append(f"conn {gate} {gate_pin} {net_id(source)}")
                    stack.append(source)
        return reuses

    # Decide how each register pin is connected
    masters = set()
    actions = []
    for key in sorted(targets):
        instance = revision_registers[key]
        kind = "new" if key in new else "changed"
        name = database_register(instance)
        masters.add(instance.master)
        records.append(f"register {kind} {name} {instance.master}")
        pins = sorted(instance.pins) if kind == "new" else changed[key]
        for pin in pins:
            if pin == "Q":
                continue
            net = revision.resolve(instance.pins[pin])
            if pin in ("CLK", "RESET_B", "SET_B"):
                driver = revision.drivers.get(net, ("", ""))[0]
                if driver and revision.kind(revision.instances[driver]) == "tie":
                    records.append(f"tie {name} {pin} {revision.cell(revision.instances[driver]).tie}")
                    continue
                neighbours = by_net.get((pin, net), [])
                if neighbours:
                    records.append(f"share {name} {pin} {' '.join(neighbours)}")
                    continue
            actions.append((key, name, pin, origin(net)))

    # Find the cone nets that a start net already computes
    proven = {}
    if args.start:
        proven = match_start(args, revision, renames, actions, origin)
    cone_cells.clear()

    # Describe the cone of each pin, down to the reused nets
    copied = {}
    reused = {}
    for key, name, pin, net in actions:
        before = len(gates)
        count = walk(net)
        copied[key] = copied.get(key, 0) + len(gates) - before
        reused[key] = reused.get(key, 0) + count
        records.append(f"pin {name} {pin} {net_ids[net]}")

    # Sample the release registers of each master, to find their scan cell
    for master in sorted(masters):
        sample = [db_name(instance.name) for instance in release_registers.values() if instance.master == master]
        records.append(f"sample {master} {' '.join(sample[:SAMPLES])}")

    # Order the records so that every net is described before its gates connect
    order = {"register": 0, "sample": 0, "const": 1, "source": 1, "gate": 2, "conn": 4,
             "pin": 5, "tie": 5, "share": 5}
    records.sort(key=lambda record: order[record.split()[0]])
    with open(args.out, "w") as handle:
        handle.write("\n".join(records) + "\n")
    cone_gates = [name for name in cone_cells if revision.kind(revision.instances[name]) == "gate"]
    for key in sorted(copied):
        say(f"{key}: {copied[key]} gates copied, {reused[key]} start nets reused")
    inverters = sum(1 for name in gates if name.startswith("inverter:"))
    say(f"{len(targets)} registers ({len(changed)} changed, {len(new)} new), {len(gates)} gates to build "
        f"({inverters} inverters on reused complements), {len(proven)} start nets proven reusable, "
        f"{sum(reused.values())} reused")
    say(f"bound: the patch needs {len(gates) - inverters} gates copied from the revision netlist and "
        f"{inverters} inverters ({len(cone_gates)} gates of the revision netlist walked, "
        f"{len(cone_cells)} cells with their cut points)")
    say(f"wrote {args.out}")


if __name__ == "__main__":
    main()
