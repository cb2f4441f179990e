#!/usr/bin/env python3
# Hand-off parasitics from the sign-off run

import argparse
import hashlib
import json
import os
import shutil
import sys


def say(message):
    print("handoff_spef: " + message, flush=True)


def fail(message):
    say("FAIL: " + message)
    sys.exit(1)


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Copy the sign-off SPEF of each corner, once it is known "
                                                 "to come from the final database.")
    parser.add_argument("corners", nargs="+")
    parser.add_argument("--signoff", required=True, help="output folder of the whole sign-off run")
    parser.add_argument("--odb", required=True, help="final database")
    parser.add_argument("--design", default="armyworm")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Match the database against the one the sign-off run read
    for path in (args.odb, os.path.join(args.signoff, "report.json")):
        if not os.path.isfile(path):
            fail("%s does not exist" % path)
    try:
        inputs = json.load(open(os.path.join(args.signoff, "report.json")))["inputs"]
    except (ValueError, KeyError) as error:
        fail("cannot read the inputs of %s/report.json: %s" % (args.signoff, error))
    databases = {name: value for name, value in inputs.items() if name.endswith(".odb")}
    if not databases:
        fail("%s/report.json names no database" % args.signoff)
    final = digest(args.odb)
    if final not in databases.values():
        fail("the sign-off run in %s read %s, not %s (sha256 %s)"
             % (args.signoff, ", ".join(sorted(databases)), args.odb, final[:12]))
    say("the sign-off run read this database (sha256 %s)" % final[:12])

    # Copy each corner's SPEF
    os.makedirs(args.out, exist_ok=True)
    for corner in args.corners:
        source = os.path.join(args.signoff, "parasitics", corner + ".spef")
        if not os.path.isfile(source):
            fail("%s does not exist" % source)
        with open(source, errors="replace") as stream:
            head = [stream.readline() for _ in range(10)]
        if not head[0].startswith("*SPEF") or '*DESIGN "%s"\n' % args.design not in head:
            fail("%s is no SPEF of %s" % (source, args.design))
        target = os.path.join(args.out, "%s_%s.spef" % (args.design, corner))
        shutil.copyfile(source, target + ".tmp")
        os.replace(target + ".tmp", target)
        say("copied %s to %s" % (source, target))


if __name__ == "__main__":
    main()
