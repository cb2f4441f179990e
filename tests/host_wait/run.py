#!/usr/bin/env python3
# Host write wait behind the engine

import argparse
import os
import re
import subprocess
import sys
import threading

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.abspath(os.path.join(os.path.dirname(__file__), "..")))
from rtl_source import rtl_files  # noqa: E402
from chip_bench import check_probes, compile_bench  # noqa: E402

ROOT = os.path.abspath(os.path.join(HERE, "..", ".."))
MEMORIES = {0: ("law memory", 0x598), 1: ("zone memory 1", 0x2A0)}
LIMIT_CYCLES = 1

# Writes that must meet an engine read, so that a sweep that misses the bursts fails
MIN_MET = 5
MIN_FIRST_CYCLE = 2

# Names that the testbench probes, in both the revision 2 RTL and its mend
PROBES = [
    ("cfg_decode.v", r"localparam\s+STATE_ACCESS\s*=\s*2'd1\s*;", "cfg_decode state ACCESS encoded as 1"),
    ("cfg_decode.v", r"\breg\s+\[1:0\]\s+state\s*;", "cfg_decode register state"),
    ("cfg_decode.v", r"\breg\s+\[11:0\]\s+address\s*;", "cfg_decode register address"),
    ("cfg_decode.v", r"input\s+wire\s+law_rd_req\b", "cfg_decode input law_rd_req"),
    ("cfg_decode.v", r"input\s+wire\s+zone_rd_req\b", "cfg_decode input zone_rd_req"),
    ("armyworm.v", r"\)\s*u_core\s*\(", "core instance u_core"),
    ("armyworm_core.v", r"cfg_decode\s+u_cfg_decode\b", "instance u_cfg_decode"),
    ("armyworm_core.v", r"sram_1p_512x64\s+u_law\b", "law memory instance u_law"),
    ("armyworm_core.v", r"begin\s*:\s*u_zone\b", "zone memory block u_zone"),
    ("armyworm_core.v", r"sram_1p_512x64\s+u_sram\b", "zone memory instance u_sram"),
    ("sram_1p_512x64.v", r"RM_IHPSG13_1P_512x64_c2_bm_bist\s+u_macro\b", "macro instance u_macro"),
]

RESULT = re.compile(r"result trial=(\d+) memory=(\d) address=([0-9a-fA-F]+) offset_ns=(-?[\d.]+) "
                    r"pending_edge=(-?\d+) wait=(-?\d+) met=([01x]) burst_start=([01x]) din=([01x]) "
                    r"readback=([01x])")


def say(message):
    print("host_wait: " + message, flush=True)


def fail(message):
    say("FAIL " + message)
    sys.exit(1)


def describe(write):
    note = "met no engine read"
    if write["met"]:
        note = "met an engine read in the first cycle of its burst" if write["first"] else "met an engine read"
    return "%s waited %d cycle%s (%s)" % (write["name"], write["wait"], "" if write["wait"] == 1 else "s", note)


def simulate(image, work, trials, first_offset, step, timeout):
    log_path = os.path.join(work, "simulate.log")
    limit_us = 100 + 15 * trials
    command = ["vvp", "-n", image, "+trials=%d" % trials, "+first_offset_ps=%d" % round(first_offset * 1000),
               "+step_ps=%d" % round(step * 1000), "+limit_us=%d" % limit_us]
    say("simulating %d trials, offsets %.1f to %.1f ns (log in %s)"
        % (trials, first_offset, first_offset + (trials - 1) * step, os.path.relpath(log_path, ROOT)))

    # Stop the simulator if it overruns
    process = subprocess.Popen(command, cwd=work, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    expired = threading.Event()

    def stop():
        expired.set()
        process.kill()

    timer = threading.Timer(timeout, stop)
    timer.start()

    # Report each trial as it ends
    writes = []
    errors = []
    done = False
    pending = {}
    with open(log_path, "w") as log:
        for line in process.stdout:
            log.write(line)
            line = line.strip()
            match = RESULT.fullmatch(line)
            if match:
                trial, memory = int(match.group(1)), int(match.group(2))
                name, address = MEMORIES[memory]
                write = {"trial": trial, "memory": memory, "name": name, "address": int(match.group(3), 16),
                         "offset": float(match.group(4)), "wait": int(match.group(6)),
                         "met": match.group(7) == "1", "first": match.group(8) == "1",
                         "din": match.group(9) == "1", "readback": match.group(10) == "1"}
                if write["address"] != address:
                    errors.append("%s: result for address 0x%03X, expected 0x%03X" % (name, write["address"], address))
                writes.append(write)
                pending.setdefault(trial, []).append(write)
                if len(pending[trial]) == 2:
                    pair = sorted(pending.pop(trial), key=lambda item: item["memory"])
                    label = "calibration" if trial == 0 else "trial %d, offset %+.1f ns" % (trial, pair[0]["offset"])
                    say("%s: %s; %s" % (label, describe(pair[0]), describe(pair[1])))
            elif line.startswith("host_wait_tb: error"):
                errors.append(line[len("host_wait_tb: "):])
                say(line[len("host_wait_tb: "):])
            elif line.startswith("host_wait_tb: done"):
                done = True
            elif line.startswith("host_wait_tb:"):
                say(line[len("host_wait_tb: "):])
    process.wait()
    timer.cancel()
    if expired.is_set():
        fail("the simulation took longer than %d s (log in %s)" % (timeout, os.path.relpath(log_path, ROOT)))
    if errors:
        fail("testbench: " + "; ".join(errors))
    if process.returncode != 0 or not done:
        fail("the simulation ended early, exit code %d (log in %s)"
             % (process.returncode, os.path.relpath(log_path, ROOT)))
    if len(writes) != 2 * (trials + 1):
        fail("%d write results, expected %d" % (len(writes), 2 * (trials + 1)))
    return writes


def judge(writes):
    problems = []
    summary = []
    for memory in sorted(MEMORIES):
        name, address = MEMORIES[memory]
        own = [write for write in writes if write["memory"] == memory]
        met = [write for write in own if write["met"]]
        first = [write for write in met if write["first"]]
        worst = max(own, key=lambda write: write["wait"])
        wrong = [write for write in own if not write["din"] or not write["readback"]]
        if worst["wait"] > LIMIT_CYCLES:
            problems.append("%s: 0x%03X waited %d cycles (trial %d, offset %+.1f ns), the limit is %d"
                            % (name, address, worst["wait"], worst["trial"], worst["offset"], LIMIT_CYCLES))
        if len(met) < MIN_MET or len(first) < MIN_FIRST_CYCLE:
            problems.append("%s: %d writes met an engine read, %d of them in a burst's first cycle; "
                            "%d and %d are needed" % (name, len(met), len(first), MIN_MET, MIN_FIRST_CYCLE))
        for write in wrong:
            problems.append("%s: 0x%03X in trial %d: %s" % (name, address, write["trial"],
                            "the macro took the wrong data" if not write["din"] else "the readback differs"))
        summary.append("%s: %d of %d writes met an engine read, %d in a burst's first cycle, longest wait %d cycle%s"
                       % (name, len(met), len(own), len(first), worst["wait"], "" if worst["wait"] == 1 else "s"))
    return problems, summary


def main():
    parser = argparse.ArgumentParser(description="Check that a host write to the law or zone memory waits at "
                                                 "most one cycle behind an engine read.")
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"), help="folder of the RTL files")
    parser.add_argument("--commit", help="take the RTL files of this commit instead")
    parser.add_argument("--work", default=os.path.join(ROOT, "build/host_wait/rtl"))
    parser.add_argument("--trials", type=int, default=71, help="shots, each with one write to each memory")
    parser.add_argument("--first-offset", type=float, default=-30.0,
                        help="ns from the predicted start of the engine's read burst, first trial")
    parser.add_argument("--step", type=float, default=1.0, help="ns added in each trial")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each tool")
    args = parser.parse_args()

    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    rtl, files, _ = rtl_files(os.path.abspath(args.rtl), args.commit, work, say, fail)
    check_probes(rtl, PROBES, say, fail)
    image = compile_bench(os.path.join(HERE, "host_wait_tb.v"), files, work, args.timeout, say, fail)
    writes = simulate(image, work, args.trials, args.first_offset, args.step, args.timeout)

    problems, summary = judge(writes)
    if problems:
        fail("; ".join(problems))
    say("PASS %d trials; %s" % (args.trials, "; ".join(summary)))


if __name__ == "__main__":
    main()
