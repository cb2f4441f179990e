#!/usr/bin/env python3
# Patched copy of the sources

import argparse
import json
import os
import shutil
import subprocess
import sys

COPIED = ["rtl", "model", "tb", "tests", "scripts", "constraints", "design.json"]


def say(message):
    print(f"make_copy: {message}", flush=True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dest", required=True, help="folder of the copy, relative to the project root")
    parser.add_argument("--patches", nargs="+", required=True)
    args = parser.parse_args()
    root = os.getcwd()
    dest = os.path.normpath(args.dest)
    if os.path.isabs(dest) or dest.startswith(".."):
        sys.exit(f"make_copy: {dest} must lie under the project root")

    # Copy the release sources
    if os.path.exists(dest):
        shutil.rmtree(dest)
    os.makedirs(dest)
    for name in COPIED:
        source = os.path.join(root, name)
        if os.path.isdir(source):
            shutil.copytree(source, os.path.join(dest, name))
        else:
            shutil.copy2(source, os.path.join(dest, name))
    say(f"copied {', '.join(COPIED)} to {dest}")

    # Apply each patch, and stop on any hunk that does not apply
    for patch in args.patches:
        result = subprocess.run(["patch", "-p1", "--forward", "--batch", "--no-backup-if-mismatch",
                                 "-d", dest, "-i", os.path.abspath(patch)],
                                capture_output=True, text=True)
        sys.stdout.write(result.stdout)
        if result.returncode != 0 or "FAILED" in result.stdout or ".rej" in result.stdout:
            sys.stderr.write(result.stderr)
            sys.exit(f"make_copy: FAIL: {patch} does not apply")
        say(f"applied {patch}")

    # Point the copy's design file at the copy, from the project root
    path = os.path.join(dest, "design.json")
    with open(path) as handle:
        design = json.load(handle)
    def moved(name):
        return name if os.path.isabs(name) else os.path.join(dest, name)
    design["files"] = [moved(name) for name in design["files"]]
    design["inc"] = [moved(name) for name in design.get("inc") or []]
    bench = design["bench"]
    bench["files"] = [moved(name) for name in bench["files"]]
    bench["inc"] = [moved(name) for name in bench.get("inc") or []]
    bench["data"] = [moved(name) for name in bench.get("data") or []]
    cases = moved("tests/cases")
    bench["plusargs"] = [f"{entry} +cases={cases}" for entry in bench["plusargs"]]
    design["spec"] = "doc/interface.rst"
    design["model"] = moved(design["model"])
    with open(path, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    say(f"wrote {path} with {len(design['files'])} RTL files and {len(bench['plusargs'])} bench runs")


if __name__ == "__main__":
    main()
