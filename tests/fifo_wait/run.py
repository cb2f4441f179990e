#!/usr/bin/env python3
# Output FIFO wait of tagged words

import argparse
import math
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
CORE_NS = 8.474
HOST_NS = 40.0
SWEEPS = {0: "accepted", 1: "refused", 2: "alone"}
KINDS = {1: "shot word", 3: "refused word"}
READS = {0x604: "STATUS read", 0x005: "zone row read", 0x407: "law word read"}

# Cases that must meet a readback, so that a sweep that misses it fails
MIN_MET = 10
STAGES = range(5)

# Names that the testbench probes, in the RTL before and after the output FIFO mend
PROBES = [
    ("armyworm.v", r"\)\s*u_core\s*\(", "core instance u_core"),
    ("armyworm_core.v", r"out_fifo\s+u_out_fifo\b", "instance u_out_fifo"),
    ("armyworm_core.v", r"host_link\s+u_host_link\b", "instance u_host_link"),
    ("armyworm_core.v", r"\bwire\s+stat_ready\s*;", "core wire stat_ready"),
    ("armyworm_core.v", r"\bwire\s+stat_busy\s*;", "core wire stat_busy"),
    ("out_fifo.v", r"\bwire\s+write\s*;", "out_fifo wire write"),
    ("out_fifo.v", r"\bwire\s+\[16:0\]\s+write_entry\s*;", "out_fifo wire write_entry"),
    ("out_fifo.v", r"\bwire\s+full\s*;", "out_fifo wire full"),
    ("out_fifo.v", r"\bwire\s+tag_taken\s*;", "out_fifo wire tag_taken"),
    ("out_fifo.v", r"\bwire\s+rb_taken\s*;", "out_fifo wire rb_taken"),
    ("out_fifo.v", r"input\s+wire\s+tag_valid\b", "out_fifo input tag_valid"),
    ("out_fifo.v", r"input\s+wire\s+rb_valid\b", "out_fifo input rb_valid"),
    ("out_fifo.v", r"input\s+wire\s+samp_valid\b", "out_fifo input samp_valid"),
    ("host_link.v", r"\breg\s+\[3:0\]\s+write_gray\s*;", "host_link register write_gray"),
]

TRIGGER = re.compile(r"trigger sweep=(\d) trial=(\d+) offset_ns=(-?[\d.]+) kind=(\d+) latency_ns=(-?[\d.]+) "
                     r"stage=(-?\d+) blocked=(\d+)")
READBACK = re.compile(r"readback sweep=(\d) trial=(\d+) address=([0-9a-fA-F]+) offset_ns=(-?[\d.]+) "
                      r"host_ns=(-?[\d.]+) header_ns=(-?[\d.]+) fourth_ns=(-?[\d.]+) room=([01]) met_tag=(\d+)")


def say(message):
    print("fifo_wait: " + message, flush=True)


def fail(message):
    say("FAIL " + message)
    sys.exit(1)


def simulate(image, work, args):
    log_path = os.path.join(work, "simulate.log")
    run_shots = 1 + args.refused // 300
    limit_us = 200 + 12 * args.accepted + 2 * args.refused + args.alone + run_shots * 2 * (args.run_zone_len + 1)
    command = ["vvp", "-n", image, "+accepted_trials=%d" % args.accepted, "+refused_trials=%d" % args.refused,
               "+alone_trials=%d" % args.alone, "+first_offset_ps=%d" % round(args.first_offset * 1000),
               "+step_ps=%d" % round(args.step * 1000), "+shot_zone_len=%d" % args.shot_zone_len,
               "+run_zone_len=%d" % args.run_zone_len, "+limit_us=%d" % limit_us]
    say("simulating, triggers %.1f to %.1f ns after the read's last nibble in steps of %.1f ns (log in %s)"
        % (args.first_offset, args.first_offset + (math.ceil(args.accepted / 3) - 1) * args.step, args.step,
           os.path.relpath(log_path, ROOT)))

    # Stop the simulator if it overruns
    process = subprocess.Popen(command, cwd=work, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    expired = threading.Event()

    def stop():
        expired.set()
        process.kill()

    timer = threading.Timer(args.timeout, stop)
    timer.start()

    # Collect the results, pass on the progress
    triggers = []
    readbacks = []
    errors = []
    done = False
    with open(log_path, "w") as log:
        for line in process.stdout:
            log.write(line)
            line = line.strip()
            match = TRIGGER.fullmatch(line)
            if match:
                triggers.append({"sweep": int(match.group(1)), "trial": int(match.group(2)),
                                 "offset": float(match.group(3)), "kind": int(match.group(4)),
                                 "cycles": float(match.group(5)) / CORE_NS, "stage": int(match.group(6)),
                                 "blocked": int(match.group(7))})
                continue
            match = READBACK.fullmatch(line)
            if match:
                readbacks.append({"sweep": int(match.group(1)), "trial": int(match.group(2)),
                                  "address": int(match.group(3), 16), "offset": float(match.group(4)),
                                  "host_ns": float(match.group(5)), "header": float(match.group(6)) / CORE_NS,
                                  "fourth": float(match.group(7)) / CORE_NS, "room": match.group(8) == "1",
                                  "met": int(match.group(9)) > 0})
                continue
            if line.startswith("fifo_wait_tb: error"):
                errors.append(line[len("fifo_wait_tb: "):])
                say(line[len("fifo_wait_tb: "):])
            elif line.startswith("fifo_wait_tb: done"):
                done = True
            elif line.startswith("fifo_wait_tb:"):
                say(line[len("fifo_wait_tb: "):])
    process.wait()
    timer.cancel()
    if expired.is_set():
        fail("the simulation took longer than %d s (log in %s)" % (args.timeout, os.path.relpath(log_path, ROOT)))
    if errors:
        fail("testbench: " + "; ".join(errors))
    if process.returncode != 0 or not done:
        fail("the simulation ended early, exit code %d (log in %s)"
             % (process.returncode, os.path.relpath(log_path, ROOT)))
    expected = args.accepted + args.refused
    if len(triggers) != expected or len(readbacks) != expected + args.alone:
        fail("%d trigger and %d readback results, expected %d and %d"
             % (len(triggers), len(readbacks), expected, expected + args.alone))
    return triggers, readbacks


def judge_triggers(triggers, limit):
    problems = []

    # Worst case of each word
    for kind, name in KINDS.items():
        own = [case for case in triggers if case["kind"] == kind]
        if not own:
            problems.append("no trigger gave a %s" % name)
            continue
        worst = max(own, key=lambda case: case["cycles"])
        say("trigger to FIFO at most %.1f core cycles (%s, %.0f ns after the read's last nibble), %d cases"
            % (worst["cycles"], name, worst["offset"], len(own)))
        if worst["cycles"] > limit:
            problems.append("a %s entered the FIFO %.1f core cycles after the trigger (%.0f ns after the "
                            "read's last nibble), the limit is %g" % (name, worst["cycles"], worst["offset"], limit))

    # Coverage of the readback stages
    for sweep in (0, 1):
        own = [case for case in triggers if case["sweep"] == sweep]
        blocked = [case for case in own if case["blocked"] > 0]
        stages = sorted({case["stage"] for case in own if case["stage"] in STAGES})
        say("%s triggers: %d of %d waited for a readback, readback stages met: %s"
            % (SWEEPS[sweep], len(blocked), len(own), ", ".join(str(stage) for stage in stages) or "none"))
        if len(blocked) < MIN_MET:
            problems.append("%d %s triggers waited for a readback, %d are needed"
                            % (len(blocked), SWEEPS[sweep], MIN_MET))
        missed = [str(stage) for stage in STAGES if stage not in stages]
        if missed:
            problems.append("no %s trigger's word fell due at readback stage %s (0: header waiting, "
                            "k: k words in)" % (SWEEPS[sweep], ", ".join(missed)))
    return problems


def describe_read(case):
    read = READS.get(case["address"], "read of 0x%03X" % case["address"])
    if case["sweep"] == 2:
        return "%s alone" % read
    return "%s, %s trigger %.0f ns after its last nibble" % (read, SWEEPS[case["sweep"]], case["offset"])


def judge_readbacks(readbacks, host_limit, core_limit):
    problems = []
    counted = [case for case in readbacks if case["room"]]
    met = [case for case in counted if case["met"]]
    say("readbacks: %d of %d had room in the FIFO throughout, %d of them met a waiting tag"
        % (len(counted), len(readbacks), len(met)))
    if len(met) < MIN_MET:
        problems.append("%d readbacks met a waiting tag, %d are needed" % (len(met), MIN_MET))
    if not counted:
        problems.append("no readback had room in the FIFO")
        return problems

    # Host side, whole host_clk cycles to the handover
    host_cycles = sorted({round(case["host_ns"] / HOST_NS, 3) for case in counted})
    if any(cycles != int(cycles) for cycles in host_cycles):
        problems.append("the read's handover is not on a host_clk edge: %s cycles" % host_cycles)
    host = max(host_cycles)
    if host > host_limit:
        problems.append("a read took %g host_clk cycles to reach the core side, the limit is %g"
                        % (host, host_limit))

    # Core side, from the handover edge to the FIFO write
    for field, name in (("header", "header"), ("fourth", "fourth data word")):
        worst = max(counted, key=lambda case: case[field])
        say("readback %s in the FIFO at most %g host_clk cycles + %.1f core cycles (%s)"
            % (name, host, worst[field], describe_read(worst)))
        if worst[field] > core_limit:
            problems.append("a readback %s entered the FIFO %g host_clk cycles + %.1f core cycles after the "
                            "read's last nibble (%s), the limit is %g + %g"
                            % (name, host, worst[field], describe_read(worst), host_limit, core_limit))
    return problems


def main():
    parser = argparse.ArgumentParser(description="Measure how long tagged words wait for the output FIFO, "
                                                 "and fail above the limits.")
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"), help="folder of the RTL files")
    parser.add_argument("--commit", help="take the RTL files of this commit instead")
    parser.add_argument("--work", default=os.path.join(ROOT, "build/fifo_wait/rtl"))
    parser.add_argument("--trigger-limit", type=float, default=11,
                        help="core cycles from the trigger edge at the pad to its shot or refused word")
    parser.add_argument("--readback-host-limit", type=float, default=4,
                        help="host_clk cycles from a read's last nibble to its handover to the core")
    parser.add_argument("--readback-core-limit", type=float, default=20,
                        help="core cycles from the handover to the readback's fourth data word")
    parser.add_argument("--accepted", type=int, default=402, help="reads against accepted triggers")
    parser.add_argument("--refused", type=int, default=402, help="reads against refused triggers in a shot")
    parser.add_argument("--alone", type=int, default=60, help="reads with no trigger")
    parser.add_argument("--first-offset", type=float, default=0.0,
                        help="ns from the read's last nibble to the trigger, first offset")
    parser.add_argument("--step", type=float, default=3.0, help="ns added to the offset every three reads")
    parser.add_argument("--shot-zone-len", type=int, default=3, help="ZONE_LEN of the accepted shots")
    parser.add_argument("--run-zone-len", type=int, default=255, help="ZONE_LEN of the shots that refuse")
    parser.add_argument("--timeout", type=int, default=1200, help="seconds for each tool")
    args = parser.parse_args()

    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    rtl, files, _ = rtl_files(os.path.abspath(args.rtl), args.commit, work, say, fail)
    check_probes(rtl, PROBES, say, fail)
    image = compile_bench(os.path.join(HERE, "fifo_wait_tb.v"), files, work, args.timeout, say, fail)
    triggers, readbacks = simulate(image, work, args)

    problems = judge_triggers(triggers, args.trigger_limit)
    problems += judge_readbacks(readbacks, args.readback_host_limit, args.readback_core_limit)
    if problems:
        fail("; ".join(problems))
    say("PASS %d triggers within %g core cycles, %d readbacks within %g host_clk cycles + %g core cycles"
        % (len(triggers), args.trigger_limit, len(readbacks), args.readback_host_limit, args.readback_core_limit))


if __name__ == "__main__":
    main()
