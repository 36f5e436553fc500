#!/usr/bin/env python3
"""Splice the routed nets of a metal-only fix into the DEF with its moved pins."""

import argparse
import re
import sys

ENTRY = re.compile(r"^    - (\S+)", re.M)


def nets_section(text, path):
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        sys.exit(f"metal splice: FAIL no NETS section in {path}")
    return start, end


def entries(section):
    """Each net's entry, from its '- NAME' line to the ';' that closes it."""
    found = {}
    starts = [m for m in ENTRY.finditer(section)]
    for index, match in enumerate(starts):
        end = starts[index + 1].start() if index + 1 < len(starts) else len(section)
        found[match.group(1)] = section[match.start():end]
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--moved", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--touched", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    touched = [line.strip() for line in open(arguments.touched) if line.strip()]
    moved = open(arguments.moved).read()
    routed = open(arguments.routed).read()
    start, end = nets_section(moved, arguments.moved)
    routed_start, routed_end = nets_section(routed, arguments.routed)
    routed_entries = entries(routed[routed_start:routed_end])

    section = moved[start:end]
    moved_entries = entries(section)
    escaped = {name.replace("\\", ""): name for name in moved_entries}
    replaced = 0
    for name in touched:
        key = escaped.get(name)
        if key is None:
            key = next((entry for entry in moved_entries if entry.replace("\\", "") == name), None)
        if key is None or key not in routed_entries:
            sys.exit(f"metal splice: FAIL net {name} is missing from the moved or the routed DEF")
        new = routed_entries[key]
        if "ROUTED" not in new:
            sys.exit(f"metal splice: FAIL net {name} has no routing in {arguments.routed}")
        old_pins = sorted(re.findall(r"\( (\S+) (\S+) \)", moved_entries[key].split("+")[0]))
        new_pins = sorted(re.findall(r"\( (\S+) (\S+) \)", new.split("+")[0]))
        if old_pins != new_pins:
            sys.exit(f"metal splice: FAIL net {name} has other pins in the routed DEF")
        section = section.replace(moved_entries[key], new, 1)
        replaced += 1
    with open(arguments.output, "w") as output:
        output.write(moved[:start] + section + moved[end:])
    print(f"metal splice: {replaced} routed nets spliced into {arguments.output}")


if __name__ == "__main__":
    main()
