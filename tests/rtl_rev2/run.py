#!/usr/bin/env python3
# Revision 2 RTL against a layout netlist

import argparse
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
ECO = os.path.join(ROOT, "flow", "eco1")
sys.dont_write_bytecode = True
sys.path.insert(0, ECO)
from compare import cut_points  # noqa: E402
from netlist import Library, Netlist, base_name  # noqa: E402

STDCELL_LIB = "/opt/orfs/flow/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
LIBERTY = [
    STDCELL_LIB,
    "/opt/pdk/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib",
    "/opt/pdk/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib",
    "/opt/orfs/flow/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib",
]
DONT_USE = ["sg13g2_lgcp_1", "sg13g2_sighold", "sg13g2_slgcp_1", "sg13g2_dfrbp_2", "sg13g2_IOPad*"]
HOLD_LOW = "u_scan_en_gate"
TRACKERS = 16
SYNTH_SECONDS = 900
COMPARE_SECONDS = 3600

# The bad input turns the high-byte compare of lead_high into an equality
BAD_PATTERN = re.compile(r"(\blead_high\s*<=\s*reach\[15:8\]\s*)!=")
BAD_REGISTER = "u_core.u_engine.u_track[%d].u_tracker.lead_high"

STARTED = []


class Failure(Exception):
    pass


def say(message):
    print(f"rtl_rev2: {message}", flush=True)


def launch(command, output):
    """Start a tool in its own process group, so that a stop takes its children too."""
    process = subprocess.Popen(command, stdout=output, stderr=subprocess.STDOUT, start_new_session=True,
                               env=dict(os.environ, TMPDIR="/tmp"))
    STARTED.append(process)
    return process


def stop_all():
    for process in STARTED:
        if process.poll() is None:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()


def source_files(src):
    """RTL files and include folders of a patched copy, found inside the copy."""
    path = os.path.join(src, "design.json")
    if not os.path.isfile(path):
        raise Failure(f"{path} does not exist")
    with open(path) as handle:
        design = json.load(handle)

    # The copy names its files from the project root it was made in, so the
    # path is cut from the front until it lands inside the copy.
    def inside(name, kind):
        parts = os.path.normpath(name).split(os.sep)
        for start in range(len(parts)):
            candidate = os.path.join(src, *parts[start:])
            if kind(candidate):
                return candidate
        raise Failure(f"{name} from {path} is not in {src}")

    files = [inside(name, os.path.isfile) for name in design["files"]]
    includes = [inside(name, os.path.isdir) for name in design.get("inc") or []]
    return design["top"], files, includes


def bad_copy(files, folder):
    """Copy the RTL with one operator of lead_high changed."""
    os.makedirs(folder)
    if len({os.path.basename(path) for path in files}) != len(files):
        raise Failure("two RTL files share a name, so the bad copy cannot be flat")
    changed = []
    copies = []
    for path in files:
        with open(path) as handle:
            text = handle.read()
        text, count = BAD_PATTERN.subn(r"\1==", text)
        if count:
            changed.append((os.path.basename(path), count))
        copy = os.path.join(folder, os.path.basename(path))
        with open(copy, "w") as handle:
            handle.write(text)
        copies.append(copy)
    if [count for _, count in changed] != [1]:
        raise Failure(f"the lead_high compare should appear once in the RTL, found {changed}")
    say(f"bad input: lead_high compares with == instead of != in {changed[0][0]}")
    return copies


def synthesize(top, files, includes, folder):
    """Start Yosys on the RTL, which writes a netlist and the aliases of each register."""
    os.makedirs(folder, exist_ok=True)
    netlist = os.path.join(folder, "netlist.v")
    aliases = os.path.join(folder, "aliases.json")
    dont_use = " ".join(f"-dont_use {cell}" for cell in DONT_USE)
    include_options = " ".join(f"-I{path}" for path in includes)
    commands = [
        # Read the cells and macros as black boxes
        "read_liberty -lib " + " ".join(LIBERTY),
        f"read_verilog -sv -DSYNTHESIS {include_options} " + " ".join(files),
        f"hierarchy -check -top {top}",

        # Elaborate and flatten
        "proc",
        "flatten",
        "opt_expr",
        "opt_clean",
        "opt -nodffe -nosdff",

        # Recode the state machines, which the layout keeps one-hot
        "fsm",
        "opt",

        # Trim widths and gather the arithmetic
        # The sums go through alumacc, as in the kit flow, because ripple sums
        # leave some sixty pins that fraiging cannot merge, and compare.py then
        # spends about 13 s on each of them.
        "wreduce",
        "peepopt",
        "opt_clean",
        "alumacc",
        "opt",
        "memory",
        "opt",

        # Map to gates, so that registers with a constant input go away
        "techmap",
        "opt -fast",
        "abc",
        "opt -fast",
        "opt",
        "delete t:$scopeinfo",

        # Name each register after its output and keep every alias of it
        "rename -wire",
        f"write_json {aliases}",
        "opt -purge",

        # Map to the kit's cells
        f"dfflibmap -liberty {STDCELL_LIB} {dont_use}",
        "opt",
        "setundef -zero",
        f"abc -liberty {STDCELL_LIB} {dont_use}",
        "splitnets",
        "opt_clean -purge",
        "hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO",
        "tee -o " + os.path.join(folder, "stat.txt") + " stat",
        f"write_verilog -noattr -nohex -nodec {netlist}",
    ]
    script = os.path.join(folder, "synth.ys")
    with open(script, "w") as handle:
        handle.write("\n".join(commands) + "\n")
    log = os.path.join(folder, "synth.log")
    return launch(["yosys", "-q", "-l", log, "-s", script], subprocess.DEVNULL), netlist, aliases, log


def wait(process, seconds, what, log):
    try:
        status = process.wait(timeout=seconds)
    except subprocess.TimeoutExpired:
        raise Failure(f"{what} ran past {seconds} s, see {log}")
    return status


def register_aliases(path, top):
    """Every public name of each register's output, by register name."""
    with open(path) as handle:
        design = json.load(handle)
    if top not in design["modules"]:
        raise Failure(f"{path} holds no module {top}")
    module = design["modules"][top]
    names = {}
    for name, net in module["netnames"].items():
        if name.startswith("$") or net.get("hide_name"):
            continue
        bits = net["bits"]
        offset = net.get("offset", 0)
        for position, bit in enumerate(bits):
            if isinstance(bit, str):
                continue
            if len(bits) == 1 and "offset" not in net:
                label = name
            else:
                index = offset + len(bits) - 1 - position if net.get("upto") else offset + position
                label = f"{name}[{index}]"
            names.setdefault(bit, []).append(label)
    aliases = {}
    for name, cell in module["cells"].items():
        if "DFF" in cell["type"]:
            aliases[base_name(name)] = names.get(cell["connections"]["Q"][0], [])
    return aliases


def pair_names(netlist, aliases, gate_registers, library, named):
    """Give a register the layout's name where that name is one of its aliases."""
    gold = Netlist(netlist, library)
    instances = {name: instance.name for name, instance in gold.registers().items()}
    gold_registers = set(instances)
    gold_only = sorted(gold_registers - gate_registers)
    gate_only = gate_registers - gold_registers
    renames = {}
    taken = set()
    ambiguous = []
    for register in gold_only:
        # Yosys names the block around an else-if generate genblk1, which the
        # standard and the layout's front end leave out of the scope.
        options = set()
        for alias in aliases.get(register, []):
            options.add(alias)
            options.add(re.sub(r"genblk\d+\.", "", alias))
        options &= gate_only
        options -= taken
        if len(options) == 1:
            renames[register] = options.pop()
            taken.add(renames[register])
        elif options:
            ambiguous.append(register)

    with open(netlist) as handle:
        text = handle.read()

    # Rename the register instances only, keeping the flop type suffix
    targets = {instances[register]: renames[register] + instances[register][len(register):]
               for register in renames}

    done = []

    def rename(match):
        name = match.group(2)
        if name not in targets:
            return match.group(0)
        done.append(name)
        return f"{match.group(1)}\\{targets[name]} "

    text = re.sub(r"^(\s*\w+\s+)\\(\S+) ", rename, text, flags=re.M)
    if sorted(done) != sorted(targets):
        raise Failure(f"{len(done)} of {len(targets)} register renames found their instance in {netlist}")
    with open(named, "w") as handle:
        handle.write(text)
    with open(named + ".renames", "w") as handle:
        for register in sorted(renames):
            handle.write(f"{register} {renames[register]}\n")
    return len(gold_registers), len(gold_only), len(renames), ambiguous


def start_compare(gold, gate, folder):
    os.makedirs(folder, exist_ok=True)
    command = [sys.executable, os.path.join(ECO, "compare.py"), "--gold", gold, "--gate", gate,
               "--out", folder, "--hold-low", HOLD_LOW, "--expect-same"]
    for path in LIBERTY:
        command += ["--liberty", path]
    log = open(folder + ".log", "w")
    return launch(command, log), log


def results(folder):
    """Read the register lists and figures that a comparison left."""
    def lines(name):
        path = os.path.join(folder, name)
        if not os.path.isfile(path):
            raise Failure(f"the comparison left no {path}")
        with open(path) as handle:
            return [line.split() for line in handle if line.strip()]

    with open(folder + ".log") as handle:
        log = handle.read()
    counts = re.search(r"compare: (\d+) registers in the reference, (\d+) in the other", log)
    proven = re.search(r"compare: (\d+) of (\d+) pins proven equal", log)
    undriven = [int(count) for count in re.findall(r"compare: \w+: \d+ cells between the cuts, (\d+) undriven", log)]
    if not counts or not proven or len(undriven) != 2:
        stop = [line for line in log.splitlines() if "FAIL" in line]
        raise Failure(f"the comparison did not finish: {stop[-1] if stop else 'no result'}, see {folder}.log")
    return {
        "log": log,
        "gold": int(counts.group(1)),
        "gate": int(counts.group(2)),
        "pins_equal": int(proven.group(1)),
        "pins": int(proven.group(2)),
        "undriven": undriven,
        "changed": [entry[0] for entry in lines("changed_registers.txt")],
        "new": [entry[0] for entry in lines("new_registers.txt")],
        "removed": [entry[0] for entry in lines("removed_registers.txt")],
        "pins_other": [entry[0] for entry in lines("changed_pins.txt")],
        "paired": lines("renamed_registers.txt"),
    }


def one_sided(gold_path, gate, library, paired):
    """Compared pins and cut inputs that only one netlist has, which the comparison leaves out."""
    gold = Netlist(gold_path, library)
    renames = dict(paired)
    gold_inputs, gold_points, _ = cut_points(gold, HOLD_LOW, renames)
    gate_inputs, gate_points, _ = cut_points(gate, HOLD_LOW, renames)
    return (sorted(set(gold_points) - set(gate_points)), sorted(set(gate_points) - set(gold_points)),
            sorted(set(gold_inputs.values()) - set(gate_inputs.values())),
            sorted(set(gate_inputs.values()) - set(gold_inputs.values())))


def check(args):
    start = time.time()
    src = os.path.abspath(args.src)
    final = os.path.abspath(args.netlist)
    work = os.path.abspath(args.work)
    for path in LIBERTY + [final, os.path.join(ECO, "compare.py")]:
        if not os.path.isfile(path):
            raise Failure(f"{path} does not exist")
    if shutil.which("yosys") is None:
        raise Failure("yosys is not on the path")
    top, files, includes = source_files(src)
    say(f"{len(files)} RTL files of {top} from {src}")
    revision = os.path.join(work, "revision")
    bad = os.path.join(work, "bad_input")
    for folder in (revision, bad):
        if os.path.exists(folder):
            shutil.rmtree(folder)
    bad_files = bad_copy(files, os.path.join(bad, "rtl"))

    # Synthesize the revision and the bad input side by side
    say("synthesizing the patched RTL and the bad input with Yosys")
    jobs = {}
    for name, folder, sources in (("revision", revision, files), ("bad input", bad, bad_files)):
        jobs[name] = synthesize(top, sources, includes, folder)
    for name, (process, netlist, _, log) in jobs.items():
        status = wait(process, SYNTH_SECONDS, f"synthesis of the {name}", log)
        if status != 0 or not os.path.isfile(netlist):
            raise Failure(f"synthesis of the {name} stopped with status {status}, see {log}")
    say(f"synthesis done after {time.time() - start:.0f} s")

    # Take the layout's register names where a register has them as aliases
    library = Library(LIBERTY)
    gate = Netlist(final, library)
    gate_registers = set(gate.registers())
    say(f"{len(gate_registers)} registers in {final}")
    named = {}
    for name, (_, netlist, aliases, _) in jobs.items():
        named[name] = os.path.join(os.path.dirname(netlist), "netlist_named.v")
        count, unmatched, renamed, ambiguous = pair_names(netlist, register_aliases(aliases, top), gate_registers,
                                                          library, named[name])
        say(f"{name}: {count} registers, {unmatched} not named as in the layout, "
            f"{renamed} of them renamed after an alias, {len(ambiguous)} with more than one choice")

    # Compare both with the final netlist
    say("comparing both netlists with the final netlist register by register")
    compares = {}
    for name, folder in (("revision", revision), ("bad input", bad)):
        compares[name] = (start_compare(named[name], final, os.path.join(folder, "compare")),
                          os.path.join(folder, "compare"))

    outcome = {}
    for name, ((process, log), folder) in compares.items():
        status = wait(process, COMPARE_SECONDS, f"comparison of the {name}", folder + ".log")
        log.close()
        outcome[name] = (status, results(folder))
        say(f"comparison of the {name} finished with status {status} after {time.time() - start:.0f} s")

    # Count the pins that only one side has, since the comparison drops them
    status, result = outcome["revision"]
    say(f"{result['gold']} registers in the synthesis, {result['gate']} in the layout")
    gold_pins, gate_pins, gold_inputs, gate_inputs = one_sided(named["revision"], gate, library, result["paired"])
    say(f"compared pins on one side only: {len(gold_pins)} in the synthesis, {len(gate_pins)} in the layout")
    for pin in gold_pins[:20] + gate_pins[:20]:
        say(f"  one side only: {pin}")
    kinds = {}
    for label in gate_inputs:
        kinds[label.split(":")[0]] = kinds.get(label.split(":")[0], 0) + 1
    say(f"cut inputs on one side only: {len(gold_inputs)} in the synthesis, {len(gate_inputs)} in the layout "
        f"({', '.join(f'{count} {kind}' for kind, count in sorted(kinds.items())) or 'none'})")

    # Judge the revision
    compared = result["gold"] - len(result["removed"])
    equal = compared - len(result["changed"])
    unpaired = len(result["new"]) + len(result["removed"])
    for register in result["changed"]:
        say(f"differs: {register}")
    for register in result["removed"]:
        say(f"unpaired in the synthesis: {register}")
    for register in result["new"]:
        say(f"unpaired in the layout: {register}")
    for pin in result["pins_other"]:
        say(f"differs outside the registers: {pin}")
    for gate_name, gold_name in result["paired"]:
        say(f"paired by function: {gate_name} in the layout with {gold_name}")
    problems = []
    if status != 0 or "compare: PASS" not in result["log"]:
        problems.append(f"comparison status {status}")
    if result["changed"] or unpaired or result["pins_other"]:
        problems.append("the netlists differ")
    if gold_pins or gate_pins:
        problems.append(f"{len(gold_pins) + len(gate_pins)} pins on one side only")
    if gold_inputs:
        problems.append(f"{len(gold_inputs)} synthesis cut inputs missing from the layout")
    if any(result["undriven"]):
        problems.append(f"undriven nets held low (synthesis {result['undriven'][0]}, layout {result['undriven'][1]})")

    # Demand that the bad input differs on every tracker's lead_high
    status, bad_result = outcome["bad input"]
    expected = {BAD_REGISTER % index for index in range(TRACKERS)}
    caught = expected & set(bad_result["changed"])
    say(f"bad input: {len(bad_result['changed'])} registers differ, {len(caught)} of {TRACKERS} lead_high among them")
    for register in bad_result["changed"]:
        say(f"  bad input differs: {register}")
    if status == 0 or caught != expected:
        problems.append(f"bad input not caught, {len(caught)} of {TRACKERS} lead_high reported as differing")

    figures = (f"{compared} registers compared, {equal} equal, {len(result['changed'])} differing, "
               f"{unpaired} unpaired, {len(result['paired'])} paired by function, "
               f"{result['pins_equal']} of {result['pins']} pins proven equal, "
               f"bad input caught on {len(caught)} of {TRACKERS} lead_high, {time.time() - start:.0f} s")
    return problems, figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--src", required=True, help="patched copy of the sources, holding design.json")
    parser.add_argument("--netlist", required=True, help="final netlist of the ECO layout")
    parser.add_argument("--work", required=True, help="work folder")
    args = parser.parse_args()
    try:
        problems, figures = check(args)
    except Failure as failure:
        stop_all()
        print(f"rtl_rev2: FAIL: {failure}", flush=True)
        sys.exit(1)
    except BaseException as error:
        stop_all()
        print(f"rtl_rev2: FAIL: {type(error).__name__}: {error}", flush=True)
        sys.exit(1)
    if problems:
        print(f"rtl_rev2: FAIL ({'; '.join(problems)}): {figures}", flush=True)
        sys.exit(1)
    print(f"rtl_rev2: PASS: {figures}", flush=True)


if __name__ == "__main__":
    main()
