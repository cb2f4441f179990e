#!/usr/bin/env python3
# Memory input check

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from collections import defaultdict

sys.path.insert(0, os.path.abspath(os.path.join(os.path.dirname(__file__), "..")))
from rtl_source import rtl_files  # noqa: E402

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
KIT = os.path.join(os.environ.get("PDK_ROOT", "/nonexistent"), "ihp-sg13g2/libs.ref")
LIBERTY = [
    "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib",
    "sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib",
    "sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib",
    "sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib",
]
SINGLE_PORT = "RM_IHPSG13_1P_512x64_c2_bm_bist"
TWO_PORT = "RM_IHPSG13_2P_512x32_c2_bm_bist"
CLOCK_PINS = {"A_CLK", "A_BIST_CLK", "B_CLK", "B_BIST_CLK"}

# Memories whose contents rst_n keeps, and the rest, reported only
CHECKED = [("law memory", r"u_core\.u_law\."), ("zone memory 0", r"u_core\.u_zone\[0\]\."),
           ("zone memory 1", r"u_core\.u_zone\[1\]\.")]
REPORTED = [("output FIFO", r"u_core\.u_out_fifo\.")] + [
    ("delay memory %d" % line, r"u_core\.u_engine\.u_delay\[%d\]\." % line) for line in range(8)]

# Pins that must reach a register, so that an empty or cut netlist cannot pass
REQUIRED = ["A_MEN", "A_WEN", "A_ADDR", "A_DIN"]

ASYNC_TYPES = {"$adff", "$adffe", "$dffsr", "$dffsre", "$aldff", "$aldffe", "$adlatch", "$dlatchsr", "$sr"}
SYNC_TYPES = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$dlatch", "$ff"}


def source_file(item):
    return os.path.basename(item.get("attributes", {}).get("src", "").split(":")[0]) or None


def say(message):
    print("memory_inputs: " + message, flush=True)


def fail(message):
    say("FAIL " + message)
    sys.exit(1)


def netlist(files, top, work):
    if shutil.which("yosys") is None:
        fail("yosys is not installed")
    libraries = [os.path.join(KIT, path) for path in LIBERTY]
    for path in libraries:
        if not os.path.isfile(path):
            fail("missing kit file " + path)
    output = os.path.join(work, "netlist.json")
    if os.path.exists(output):
        os.remove(output)
    script = os.path.join(work, "netlist.ys")
    with open(script, "w") as stream:
        for path in libraries:
            stream.write("read_liberty -lib %s\n" % path)
        stream.write("read_verilog %s\n" % " ".join(files))
        stream.write("hierarchy -check -top %s\n" % top)
        stream.write("proc\nflatten\nopt\nwrite_json %s\n" % output)
    log = os.path.join(work, "yosys.log")
    env = dict(os.environ, TMPDIR=os.environ.get("TMPDIR", "/tmp"))
    say("running yosys (proc, flatten, opt)")
    result = subprocess.run(["yosys", "-q", "-l", log, script], capture_output=True, text=True, env=env)
    if result.returncode != 0 or not os.path.isfile(output):
        fail("yosys failed (log in %s)" % os.path.relpath(log, ROOT))
    module = json.load(open(output))["modules"].get(top)
    if not module or not module.get("cells"):
        fail("the netlist of %s is empty" % top)
    return module


class Graph:
    def __init__(self, module):
        self.cells = module["cells"]
        self.driver = {}
        self.inputs = {}
        self.names = {}
        self.aliases = defaultdict(list)
        self.memo = {}

        # Name each bit after its most readable net
        for name, net in module["netnames"].items():
            readable = not net.get("hide_name") and "$" not in name
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, str):
                    continue
                label = name if len(net["bits"]) == 1 else "%s[%d]" % (name, index + net.get("offset", 0))
                if readable:
                    self.aliases[bit].append((label, source_file(net)))
                rank = (0 if readable else 1, len(label))
                if bit not in self.names or rank < self.names[bit][0]:
                    self.names[bit] = (rank, label)

        # Map each bit to its driving cell, or to a port of the top
        for name, port in module["ports"].items():
            if port["direction"] in ("input", "inout"):
                for bit in port["bits"]:
                    self.driver[bit] = ("port", name)
        for name, cell in self.cells.items():
            for port, bits in cell["connections"].items():
                if cell.get("port_directions", {}).get(port) == "output":
                    for bit in bits:
                        if not isinstance(bit, str):
                            self.driver[bit] = ("cell", name)
        self.cone_inputs = {name: self.cell_inputs(name) for name in self.cells}

    def name(self, bit):
        return self.names.get(bit, (None, "net %s" % bit))[1]

    def kind(self, name):
        cell = self.cells[name]
        kind = cell["type"]
        if kind in ASYNC_TYPES:
            return "async"
        if kind in SYNC_TYPES:
            return "sync"
        if kind.startswith("$memrd"):
            clocked = int(cell["parameters"].get("CLK_ENABLE", "0"), 2)
            resets = [bit for bit in cell["connections"].get("ARST", []) if bit not in ("0", "x")]
            return ("async" if resets else "sync") if clocked else "logic"
        if kind.startswith("RM_"):
            return "memory"
        if "slgcp" in kind:
            return "gate"
        return "logic"

    def cell_inputs(self, name):
        cell = self.cells[name]
        bits = []
        for port, connected in cell["connections"].items():
            if cell.get("port_directions", {}).get(port) == "input":
                bits += [bit for bit in connected if not isinstance(bit, str)]
        return bits

    def register_name(self, name):
        cell = self.cells[name]
        output = [bit for bit in cell["connections"].get("Q") or cell["connections"].get("DATA") or []
                  if not isinstance(bit, str)]

        # Prefer the nets declared in the file of the register's process
        source = source_file(cell)
        labels = set()
        for bit in output:
            local = [label for label, declared in self.aliases.get(bit, []) if source and declared == source]
            label = min(local, key=lambda text: (len(text.split(".")[-1]), text)) if local else self.name(bit)
            labels.add(re.sub(r"\[\d+\]$", "", label))
        return ", ".join(sorted(labels)) or name

    def clock_root(self, bits):
        # Follow the clock through gates and buffers to its pad
        seen = 0
        while bits and seen < 32:
            seen += 1
            bit = bits[0]
            if isinstance(bit, str) or bit not in self.driver:
                break
            kind, name = self.driver[bit]
            if kind == "port":
                return name
            cell = self.cells[name]
            following = cell["connections"].get("CLK") or cell["connections"].get("A") \
                or cell["connections"].get("pad")
            if not following:
                break
            bits = following
        return self.name(bits[0]) if bits and not isinstance(bits[0], str) else "unknown"

    def sources(self, bit):
        """Registers, ports and memories that reach bit through logic alone."""
        if bit in self.memo:
            return self.memo[bit]
        found = set()
        stack = [bit]
        visited = set()
        while stack:
            current = stack.pop()
            if current in visited:
                continue
            visited.add(current)
            if current in self.memo:
                found |= self.memo[current]
                continue
            origin = self.driver.get(current)
            if origin is None:
                continue
            if origin[0] == "port":
                found.add(("port", origin[1]))
                continue
            kind = self.kind(origin[1])
            if kind == "logic":
                stack += self.cone_inputs[origin[1]]
            else:
                found.add((kind, origin[1]))
        found = frozenset(found)
        self.memo[bit] = found
        return found


def examine(graph, label, pattern):
    macros = [name for name, cell in graph.cells.items()
              if re.match(pattern, name) and cell["type"] in (SINGLE_PORT, TWO_PORT)]
    if len(macros) != 1:
        fail("found %d macros for the %s, expected 1" % (len(macros), label))
    macro = macros[0]
    cell = graph.cells[macro]
    hits = defaultdict(set)
    reached = defaultdict(int)
    for pin, bits in sorted(cell["connections"].items()):
        if cell["port_directions"].get(pin) != "input" or pin in CLOCK_PINS:
            continue
        for bit in bits:
            if isinstance(bit, str):
                continue
            for kind, source in graph.sources(bit):
                if kind in ("async", "sync", "memory"):
                    reached[pin] += 1
                if kind == "async":
                    clock = graph.clock_root(graph.cells[source]["connections"].get("CLK", []))
                    note = "" if clock == "clk" else " (clock %s)" % clock
                    hits[pin].add(graph.register_name(source) + note)
                elif kind == "port":
                    hits[pin].add("input %s" % source)
    return macro, hits, reached


def main():
    parser = argparse.ArgumentParser(description="List memory inputs that an asynchronously reset "
                                                 "register reaches through logic alone.")
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"), help="folder of the RTL files")
    parser.add_argument("--commit", help="take the RTL files of this commit instead")
    parser.add_argument("--work", default=os.path.join(ROOT, "build/memory_inputs"))
    args = parser.parse_args()

    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    rtl, files, top = rtl_files(os.path.abspath(args.rtl), args.commit, work, say, fail)
    graph = Graph(netlist(files, top, work))
    macros = sum(1 for cell in graph.cells.values() if cell["type"] in (SINGLE_PORT, TWO_PORT))
    say("netlist of %s: %d cells, %d memory macros" % (top, len(graph.cells), macros))

    # Check the memories whose contents rst_n keeps
    failures = []
    for label, pattern in CHECKED:
        macro, hits, reached = examine(graph, label, pattern)
        unreached = [pin for pin in REQUIRED if not reached[pin]]
        if unreached:
            fail("%s: %s reach no register, so the netlist is not the chip's" % (label, ", ".join(unreached)))
        if not hits:
            say("%s (%s): no input reached by an asynchronously reset register" % (label, macro))
            continue
        say("%s (%s): %d inputs reached by asynchronously reset registers" % (label, macro, len(hits)))
        for pin in sorted(hits):
            say("  %s <- %s" % (pin, "; ".join(sorted(hits[pin]))))
        registers = sorted({source for sources in hits.values() for source in sources})
        failures.append("%s: %s from %s" % (label, ", ".join(sorted(hits)), "; ".join(registers)))

    # Report the others, whose contents rst_n does not keep
    for label, pattern in REPORTED:
        macro, hits, _ = examine(graph, label, pattern)
        pins = ", ".join(sorted(hits)) or "none"
        say("%s, reported only: inputs reached by asynchronously reset registers: %s" % (label, pins))

    for line in failures:
        say("FAIL " + line)
    say("%d of %d memories checked pass" % (len(CHECKED) - len(failures), len(CHECKED)))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
