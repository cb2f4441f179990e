# Final-netlist simulation through the TAP

import importlib.util
import os
import re
import subprocess
import sys
import threading
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
SCAN_SHIFT = os.path.join(ROOT, "tests", "scan_shift")
KIT = os.path.join(os.environ.get("PDK_ROOT", "/nonexistent"), "ihp-sg13g2", "libs.ref")
SRAM_WRAPPERS = [
    "sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v",
    "sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v",
]
SRAM_CORES = [
    "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
]


class Steps:
    def __init__(self, name, echo):
        self.name = name
        self.echo = re.compile(echo)

    def say(self, message):
        print(self.name + ": " + message, flush=True)

    def fail(self, message):
        self.say("FAIL: " + message)
        sys.exit(1)

    def run(self, command, log, timeout, env=None):
        self.say("running " + " ".join(os.path.basename(word) for word in command[:2])
                 + (" ..." if len(command) > 2 else ""))
        start = time.time()
        try:
            process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                       env=env, cwd=ROOT)
        except OSError as error:
            self.fail("cannot start %s: %s" % (command[0], error))

        # Stop a tool that hangs without output too
        watchdog = threading.Timer(timeout, process.kill)
        watchdog.start()
        lines = []
        with open(log, "w") as stream:
            for line in process.stdout:
                stream.write(line)
                lines.append(line.rstrip("\n"))
                if self.echo.match(line):
                    print("  " + line.rstrip("\n"), flush=True)
        process.wait()
        watchdog.cancel()
        if time.time() - start >= timeout:
            self.fail("%s timed out after %d s (log in %s)" % (command[0], timeout, log))
        self.say("%s took %.0f s" % (os.path.basename(command[0]), time.time() - start))
        return process.returncode, lines


def write_netlist(steps, odb, netlist, timeout):
    # Use the scan shift test's export, which leaves out the bond pads
    if not os.path.exists(odb):
        steps.fail("%s does not exist" % odb)
    env = dict(os.environ, SCAN_ODB=os.path.abspath(odb), SCAN_NETLIST=netlist)
    log = os.path.join(os.path.dirname(netlist), "netlist.log")
    if os.path.exists(netlist):
        os.remove(netlist)
    code, _ = steps.run(["openroad", "-exit", "-no_init", "-threads", "2", os.path.join(SCAN_SHIFT, "netlist.tcl")],
                        log, timeout, env)
    if code != 0 or not os.path.exists(netlist):
        steps.fail("no netlist (log in %s)" % log)


def netlist_ports(steps, netlist):
    ports = {}
    inside = False
    for line in open(netlist):
        if line.startswith("module armyworm "):
            inside = True
            continue
        if not inside:
            continue
        match = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);", line)
        if match:
            direction, high, low, name = match.groups()
            ports[name] = ({"input": "in", "output": "out"}.get(direction, direction),
                           None if high is None else int(high) - int(low) + 1)
        elif re.match(r"\s*(wire|sg13g2_|RM_)", line):
            break
    if not ports:
        steps.fail("%s has no module armyworm with ports" % netlist)
    return ports


def cell_models(steps, work, sram_cores=None):
    # Take the timed copy of the kit's cells from the scan shift test
    spec = importlib.util.spec_from_file_location("scan_shift_run", os.path.join(SCAN_SHIFT, "run.py"))
    scan_shift = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(scan_shift)
    scan_shift.say = steps.say
    scan_shift.fail = steps.fail
    models = [
        scan_shift.timed_cell_models(work),
        os.path.join(KIT, "sg13g2_stdcell/verilog/sg13g2_udp.v"),
        os.path.join(KIT, "sg13g2_io/verilog/sg13g2_io.v"),
    ]
    models += [os.path.join(KIT, path) for path in SRAM_WRAPPERS]
    models += sram_cores or [os.path.join(KIT, path) for path in SRAM_CORES]
    for path in models:
        if not os.path.exists(path):
            steps.fail("%s does not exist" % path)
    return models


def compile_bench(steps, top, sources, work, timeout):
    image = os.path.join(work, top + ".vvp")
    log = os.path.join(work, "compile.log")
    if os.path.exists(image):
        os.remove(image)
    code, lines = steps.run(["iverilog", "-g2012", "-DFUNCTIONAL", "-I", work, "-s", top, "-o", image] + sources,
                            log, timeout)
    errors = [line for line in lines if re.search(r"error|syntax|Unknown module", line, re.I)]
    if code != 0 or errors or not os.path.exists(image):
        for line in errors[:10]:
            print("  " + line, flush=True)
        steps.fail("iverilog failed (log in %s)" % log)
    return image
