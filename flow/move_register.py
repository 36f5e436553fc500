#!/usr/bin/env python3
"""Copy of a DEF with one register moved, as a bad input for the placed-design check."""
import re
import sys


def main():
    path, register, dx, dy = sys.argv[1:5]
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    # The register's name as written, with or without the suffix that synthesis adds
    place = r"(- {}(?:\$\S*)? \S+ \+ PLACED \( )(-?\d+) (-?\d+)( \))".format(re.escape(register))
    entries = list(re.finditer(place, text))
    if len(entries) != 1:
        sys.exit(f"{path}: {len(entries)} placed cells named {register}")
    entry = entries[0]
    x = int(entry.group(2)) + round(float(dx) * units)
    y = int(entry.group(3)) + round(float(dy) * units)
    sys.stdout.write(text[:entry.start(2)] + f"{x} {y}" + text[entry.end(3):])


if __name__ == "__main__":
    main()
