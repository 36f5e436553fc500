#!/usr/bin/env python3
"""Compare the footprint of two abstracts of one macro: outline, pins, pin shapes."""
import argparse
import sys


def read_footprint(path):
    macro = None
    size = None
    pins = {}
    pin = None
    layer = None
    with open(path) as lef:
        for line in lef:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and pin is None:
                size = (words[1], words[3])
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = {"direction": None, "use": None, "shapes": []}
            elif pin is not None and words[0] == "DIRECTION":
                pins[pin]["direction"] = words[1]
            elif pin is not None and words[0] == "USE":
                pins[pin]["use"] = words[1]
            elif pin is not None and words[0] == "LAYER":
                layer = words[1]
            elif pin is not None and words[0] == "RECT":
                pins[pin]["shapes"].append((layer, tuple(float(value) for value in words[1:5])))
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pins[pin]["shapes"].sort()
                pin = None
            elif words[0] == "OBS":
                break
    if macro is None or size is None or not pins:
        sys.exit(f"Error: footprint: no macro, size or pins in {path}")
    return macro, size, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first")
    parser.add_argument("second")
    args = parser.parse_args()

    first_macro, first_size, first_pins = read_footprint(args.first)
    second_macro, second_size, second_pins = read_footprint(args.second)

    faults = []
    if first_macro != second_macro:
        faults.append(f"macro {first_macro} against {second_macro}")
    if first_size != second_size:
        faults.append(f"size {' x '.join(first_size)} against {' x '.join(second_size)}")
    missing = sorted(set(first_pins) ^ set(second_pins))
    if missing:
        faults.append(f"{len(missing)} pins in one abstract only ({' '.join(missing[:5])})")
    differing = [name for name in sorted(set(first_pins) & set(second_pins)) if first_pins[name] != second_pins[name]]
    if differing:
        faults.append(f"{len(differing)} pins with other shapes or directions ({' '.join(differing[:5])})")

    summary = f"{len(first_pins)} pins, size {' x '.join(first_size)} um"
    if faults:
        print(f"FAIL  footprint: {'; '.join(faults)}")
        return 1
    print(f"PASS  footprint: equal outline and pins, {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
