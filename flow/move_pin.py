#!/usr/bin/env python3
"""Copy of a DEF with one pin moved onto another edge, as a bad input for the floorplan check."""
import re
import sys

def main():
    path, pin, edge = sys.argv[1:4]
    text = open(path).read()
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    x0, y0, x1, y1 = map(int, die.groups())
    target = {"west": (x0, None), "east": (x1, None), "north": (None, y1), "south": (None, y0)}[edge]
    entry = re.compile(r"(- " + re.escape(pin) + r" \+ NET .*?\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \))", re.S)
    match = entry.search(text)
    if not match:
        sys.exit(f"{path}: no placed pin {pin}")
    x = target[0] if target[0] is not None else int(match.group(2))
    y = target[1] if target[1] is not None else int(match.group(3))
    sys.stdout.write(text[:match.start(2)] + f"{x} {y}" + text[match.end(3):])

if __name__ == "__main__":
    main()
