#!/usr/bin/env python3
# Armyworm ECO, logic part

import argparse
import json
import os
import re
import shlex
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
SUBDIR = os.path.join("ihp-sg13g2", "armyworm", "base")


def say(message):
    print(f"[eco1] {message}", flush=True)


def run(command, env=None, log=None):
    say("running: " + command)
    with subprocess.Popen(command, shell=True, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                          env=env, cwd=ROOT) as process:
        handle = open(log, "w") if log else None
        for line in process.stdout:
            sys.stdout.write(line)
            sys.stdout.flush()
            if handle:
                handle.write(line)
        if handle:
            handle.close()
        return process.wait()


def must(command, env=None, log=None):
    if run(command, env=env, log=log) != 0:
        sys.exit(f"[eco1] FAIL: {command}")


def orfs_command(work, files):
    return (f"make --no-print-directory -C {os.environ['FLOW_HOME']} DESIGN_CONFIG={ROOT}/flow/config.mk "
            f"WORK_HOME={work} NUM_CORES=4 RTL_FILES={shlex.quote(' '.join(files))}")


def orfs_variables(orfs, work):
    must(orfs + " vars > /dev/null")
    values = {}
    with open(os.path.join(work, "objects", SUBDIR, "vars.sh")) as handle:
        for line in handle:
            match = re.match(r'export (\w+)="(.*)"$', line.rstrip("\n"))
            if match:
                values[match.group(1)] = match.group(2).replace("${FLOW_HOME}", os.environ["FLOW_HOME"])
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release", default=os.environ.get("ECO_RELEASE"),
                        help="results folder of release 1.1 (or ECO_RELEASE)")
    parser.add_argument("--patch", action="append", default=None, help="RTL patch of the revision")
    parser.add_argument("--build", default="build/eco1_logic", help="work folder, under the project root")
    parser.add_argument("--skip-bad-input", action="store_true", help="leave out the comparison of a faulty netlist")
    parser.add_argument("--skip-wrong-reuse", action="store_true", help="leave out the import of a wrong reuse")
    args = parser.parse_args()
    if not args.release:
        sys.exit("[eco1] FAIL: give --release or set ECO_RELEASE")
    patches = args.patch or [os.environ.get("ECO_PATCH", "eco/rtl.patch")]
    release = os.path.abspath(args.release)
    build = os.path.join(ROOT, args.build)
    out = os.path.join(build, "out")
    for name in ("6_final.odb", "1_2_yosys.v", "armyworm.chains", "6_final.v"):
        if not os.path.isfile(os.path.join(release, name)):
            sys.exit(f"[eco1] FAIL: {name} is missing from {release}")
    for patch in patches:
        if not os.path.isfile(os.path.join(ROOT, patch)):
            sys.exit(f"[eco1] FAIL: patch {patch} does not exist")
    os.makedirs(out, exist_ok=True)

    # Copy the sources with the revision applied
    source = os.path.relpath(os.path.join(build, "src"), ROOT)
    must(f"python3 eco/make_copy.py --dest {source} --patches {' '.join(patches)}")
    with open(os.path.join(ROOT, source, "design.json")) as handle:
        files = json.load(handle)["files"]

    # Synthesize the copy with the release's settings
    work = os.path.join(build, "orfs")
    orfs = orfs_command(work, files)
    revision = os.path.join(work, "results", SUBDIR, "1_2_yosys.v")
    for name in ("1_1_yosys_canonicalize.rtlil", "1_2_yosys.v"):
        path = os.path.join(work, "results", SUBDIR, name)
        if os.path.exists(path):
            os.remove(path)
    env = dict(os.environ, TMPDIR="/tmp")
    must(f"{orfs} do-yosys-canonicalize do-yosys", env=env, log=os.path.join(build, "synth.log"))
    if not os.path.isfile(revision):
        sys.exit(f"[eco1] FAIL: synthesis left no {revision}")
    values = orfs_variables(orfs, work)
    libraries = values["SLOW_LIB_FILES"].split()
    liberty = " ".join(f"--liberty {path}" for path in libraries)
    say(f"revision netlist {revision}")

    # Find the registers that changed
    compare = os.path.join(build, "compare")
    must(f"python3 {HERE}/compare.py --gold {release}/1_2_yosys.v --gate {revision} {liberty} --out {compare}")

    # Check that a netlist with one gate changed by hand is caught
    if not args.skip_bad_input:
        bad = os.path.join(build, "bad_input")
        os.makedirs(bad, exist_ok=True)
        with open(os.path.join(release, "1_2_yosys.v")) as handle:
            text = handle.read()
        faulty, count = re.subn(r"\bsg13g2_nand2_1(\s+_\d+_\s*\()", r"sg13g2_nor2_1\1", text, count=1)
        if count != 1:
            sys.exit("[eco1] FAIL: no NAND gate to change in the release netlist")
        with open(os.path.join(bad, "faulty.v"), "w") as handle:
            handle.write(faulty)
        status = run(f"python3 {HERE}/compare.py --gold {release}/1_2_yosys.v --gate {bad}/faulty.v {liberty} "
                     f"--out {bad} --expect-same", log=os.path.join(bad, "compare.log"))
        caught = open(os.path.join(bad, "compare.log")).read()
        if status == 0 or "changed: " not in caught:
            sys.exit("[eco1] FAIL: the comparison passed a netlist with one NAND gate turned into a NOR")
        say("the comparison caught the release netlist with one NAND gate turned into a NOR")

    # Write the start database netlist, whose nets the cones can reuse
    reuse = os.path.join(build, "reuse")
    reuse_env = dict(os.environ, ECO_START_ODB=os.path.join(release, "6_final.odb"), ECO_REUSE_OUT=reuse)
    must(f"openroad -exit -no_init -threads 4 {HERE}/reuse_start_netlist.tcl", env=reuse_env,
         log=os.path.join(build, "start_netlist.log"))

    # Plan the cones and import them into the start database
    plan_options = (f"--release {release}/1_2_yosys.v --revision {revision} {liberty} --compare {compare} "
                    f"--start {reuse}/start.v --places {reuse}/start_places.txt")
    plan = os.path.join(build, "plan.txt")
    must(f"python3 {HERE}/plan.py {plan_options} --work {reuse}/proofs --out {plan}",
         log=os.path.join(build, "plan.log"))
    tcl_env = dict(os.environ)
    tcl_env.update(values)
    tcl_env.update(SCRIPTS_DIR=os.path.join(os.environ["FLOW_HOME"], "scripts"),
                   ECO_START_ODB=os.path.join(release, "6_final.odb"), ECO_PLAN=plan,
                   ECO_CHAINS=os.path.join(release, "armyworm.chains"), ECO_OUT=out)
    must(f"openroad -exit -no_init -threads 4 {HERE}/import_cones.tcl", env=tcl_env,
         log=os.path.join(build, "import.log"))

    # Check the edited netlist against the revision, register by register
    must(f"python3 {HERE}/compare.py --gold {revision} --gate {out}/1_edited.v {liberty} "
         f"--out {build}/check_edited --expect-same", log=os.path.join(build, "check_edited.log"))

    # Walk the chains of the edited database
    check_env = dict(os.environ, SCAN_ODB=f"{out}/1_edited.odb", SCAN_CHAINS_FILE=f"{out}/armyworm.chains")
    must(f"openroad -exit -no_init -threads 4 {ROOT}/scripts/scan_chains_check.tcl", env=check_env,
         log=os.path.join(build, "check_chains.log"))

    # Check that a reuse without a proof, one pattern off, is caught
    if not args.skip_wrong_reuse:
        wrong = os.path.join(build, "wrong_reuse")
        os.makedirs(wrong, exist_ok=True)
        must(f"python3 {HERE}/plan.py {plan_options} --work {wrong}/proofs --out {wrong}/plan.txt "
             f"--debug-wrong-reuse", log=os.path.join(wrong, "plan.log"))
        wrong_env = dict(tcl_env, ECO_PLAN=os.path.join(wrong, "plan.txt"), ECO_OUT=os.path.join(wrong, "out"))
        must(f"openroad -exit -no_init -threads 4 {HERE}/import_cones.tcl", env=wrong_env,
             log=os.path.join(wrong, "import.log"))
        status = run(f"python3 {HERE}/compare.py --gold {revision} --gate {wrong}/out/1_edited.v {liberty} "
                     f"--out {wrong}/check_edited --expect-same", log=os.path.join(wrong, "check_edited.log"))
        caught = open(os.path.join(wrong, "check_edited.log")).read()
        if status == 0 or "changed: " not in caught:
            sys.exit("[eco1] FAIL: the equivalence check passed a database with one wrong reuse")
        say("the equivalence check caught the database with one wrong reuse")

    with open(os.path.join(out, "summary.txt")) as handle:
        say(handle.read().strip())


if __name__ == "__main__":
    main()
