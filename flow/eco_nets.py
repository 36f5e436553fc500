#!/usr/bin/env python3
"""Nets whose routing an ECO changed, against the nets that its stage routed again."""

import argparse
import re
import sys


def read_nets(path):
    """Routing of every signal net, as written in the DEF's NETS section."""
    nets = {}
    in_nets = False
    name = None
    body = []
    with open(path) as layout:
        for line in layout:
            if line.startswith("NETS "):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            stripped = line.strip()
            if stripped.startswith("- "):
                name = stripped.split()[1].replace("\\", "")
                body = []
            routing = stripped.split("+ ROUTED", 1)[1] if "+ ROUTED" in stripped else None
            if routing is not None or (body and not stripped.startswith("- ")):
                body.append(routing if routing is not None else stripped)
            if stripped.endswith(";") and name is not None:
                nets[name] = " ".join(body)
                name = None
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start", help="DEF of the start database")
    parser.add_argument("final", help="DEF after the ECO")
    parser.add_argument("stage_log", help="the stage's log, with a line 'eco: route NAME' for each net it routed")
    args = parser.parse_args()

    start = read_nets(args.start)
    final = read_nets(args.final)
    touched = set()
    with open(args.stage_log) as log:
        for line in log:
            match = re.match(r"^eco: route (\S+)$", line.strip())
            if match:
                touched.add(match.group(1).replace("\\", ""))
    if not start or not final or not touched:
        print("FAIL  ECO nets: no nets read from the DEFs or no routed net in the stage's log")
        sys.exit(1)

    changed = sorted(name for name in final if name in start and final[name] != start[name])
    new = sorted(name for name in final if name not in start)
    removed = sorted(name for name in start if name not in final)
    others = [name for name in changed if name not in touched]
    print(f"eco nets: {len(changed) + len(new)} nets routed anew: {len(new)} new, "
          f"{len(changed) - len(others)} of the {len(touched)} that the stage routed again, "
          f"{len(others)} others; {len(removed)} nets removed")
    for name in others:
        print(f"eco nets: rerouted by the router beyond the touched nets: {name}")
    untouched = sorted(name for name in touched if name in start and name in final and final[name] == start[name])
    for name in untouched:
        print(f"eco nets: routed again with the same wiring: {name}")


if __name__ == "__main__":
    main()
