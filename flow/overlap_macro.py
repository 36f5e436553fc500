#!/usr/bin/env python3
"""Copy of a DEF with one macro moved onto another, as a bad input for the placed-design check."""
import re
import sys


def main():
    path, moved, target = sys.argv[1:4]
    text = open(path).read()
    place = r"(- {} \S+ \+ (?:FIXED|PLACED) \( )(-?\d+) (-?\d+)( \))"
    anchor = re.search(place.format(re.escape(target)), text)
    entry = re.search(place.format(re.escape(moved)), text)
    if not anchor or not entry:
        sys.exit(f"{path}: no placed macro {moved if not entry else target}")
    x = int(anchor.group(2)) + 1000
    y = int(anchor.group(3))
    sys.stdout.write(text[:entry.start(2)] + f"{x} {y}" + text[entry.end(3):])


if __name__ == "__main__":
    main()
