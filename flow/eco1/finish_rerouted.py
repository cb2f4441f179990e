#!/usr/bin/env python3
# Armyworm ECO rerouted nets

import argparse
import re
import sys


def net_wiring(path):
    # Read each net's wiring as a set of segments, so that only a change of
    # shape counts and the order in which the writer lists them does not
    nets = {}
    section = False
    entry = None
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if not section:
                section = re.match(r"^NETS \d+ ;", text) is not None
                continue
            if text.startswith("END NETS"):
                return nets
            if entry is None:
                if not text.startswith("- "):
                    continue
                entry = [text]
            else:
                entry.append(text)
            if text.endswith(";"):
                whole = " ".join(entry)[:-1]
                name = whole.split()[1]
                routing = re.split(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD)\s", whole, maxsplit=1)
                segments = re.split(r"\s+NEW\s+", routing[1]) if len(routing) > 1 else []
                nets[name] = frozenset(segment.strip() for segment in segments)
                entry = None
    sys.exit(f"rerouted: FAIL: no complete NETS section in {path}")


parser = argparse.ArgumentParser()
parser.add_argument("--start", required=True)
parser.add_argument("--final", required=True)
parser.add_argument("--report", required=True)
args = parser.parse_args()

print(f"rerouted: reading {args.start}", flush=True)
start = net_wiring(args.start)
print(f"rerouted: reading {args.final}", flush=True)
final = net_wiring(args.final)
if not start or not final:
    sys.exit("rerouted: FAIL: a DEF lists no nets")

changed = sorted(name for name in final if name in start and final[name] != start[name])
added = sorted(name for name in final if name not in start)
removed = sorted(name for name in start if name not in final)
summary = (f"rerouted: {len(start)} start nets, {len(final)} final nets; {len(changed)} start nets rerouted, "
           f"{len(added)} new nets, {len(removed)} removed")
with open(args.report, "w") as handle:
    for kind, names in (("rerouted", changed), ("new", added), ("removed", removed)):
        for name in names:
            handle.write(f"{kind} {name}\n")
    handle.write(summary + "\n")
print(summary)
