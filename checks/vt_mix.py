#!/usr/bin/env python3
"""Vt mix by cell count and total leakage at TT, of a DEF or a netlist."""

import argparse
import gzip
import re
import sys

SLVT_MAX = 28.0
RVT_MIN = 35.0
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
UNITS = {"1pW": 1e-12, "1nW": 1e-9, "1uW": 1e-6, "1mW": 1e-3}


def read_leakage(paths):
    """Leakage of each cell in watts: the state-independent value, else the mean over states."""
    leakage = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as library:
            text = library.read()
        unit = re.search(r'leakage_power_unit\s*:\s*"?(\w+)"?', text)
        if not unit or unit.group(1) not in UNITS:
            sys.exit(f"vt_mix: no leakage unit in {path}")
        scale = UNITS[unit.group(1)]
        cells = re.split(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", text)
        for name, body in zip(cells[1::2], cells[2::2]):
            single = re.search(r"cell_leakage_power\s*:\s*([-\d.eE+]+)", body)
            plain = []
            by_state = []
            for group in re.finditer(r"leakage_power\s*\(\s*\)\s*\{(.*?)\}", body, re.DOTALL):
                value = float(re.search(r"value\s*:\s*([-\d.eE+]+)", group.group(1)).group(1))
                (by_state if "when" in group.group(1) else plain).append(value)
            if plain:
                leakage[name] = sum(plain) * scale
            elif by_state:
                # One group per state and supply pin, with zero on ground
                nonzero = [value for value in by_state if value != 0] or [0.0]
                leakage[name] = sum(nonzero) / len(nonzero) * scale
            elif single:
                leakage[name] = float(single.group(1)) * scale
    return leakage


def read_masters(path):
    """Master of every instance, from a DEF's COMPONENTS or a Verilog netlist."""
    masters = []
    with open(path) as design:
        text = design.read()
    if re.search(r"^COMPONENTS\s+\d+", text, re.MULTILINE):
        section = text.split("\nCOMPONENTS", 1)[1].split("\nEND COMPONENTS", 1)[0]
        masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", section, re.MULTILINE)
    else:
        masters = re.findall(r"^\s*(\w+_ASAP7_75t_\w+|fake\w+)\s+\S+\s*\(", text, re.MULTILINE)
    return masters


def mix(path, leakage):
    masters = read_masters(path)
    if not masters:
        sys.exit(f"vt_mix: no instances in {path}")
    counts = {flavour: 0 for flavour in FLAVOURS.values()}
    excluded = {"physical": 0, "macros": 0}
    cell_watts = 0.0
    macro_watts = 0.0
    missing = set()
    for master in masters:
        flavour = re.search(r"_ASAP7_75t_(R|L|SL)$", master)
        if not flavour:
            excluded["macros"] += 1
            if master not in leakage:
                missing.add(master)
            macro_watts += leakage.get(master, 0.0)
            continue
        if PHYSICAL.match(master):
            excluded["physical"] += 1
            continue
        counts[FLAVOURS[flavour.group(1)]] += 1
        if master not in leakage:
            missing.add(master)
        cell_watts += leakage.get(master, 0.0)
    if missing:
        sys.exit(f"vt_mix: no TT leakage for {' '.join(sorted(missing))}")
    return counts, excluded, cell_watts, macro_watts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", help="the design before Vt recovery")
    parser.add_argument("--after", required=True, help="the design that is checked")
    parser.add_argument("--lib", nargs="+", required=True, help="TT Liberty files of every flavour and the macros")
    arguments = parser.parse_args()

    leakage = read_leakage(arguments.lib)
    designs = [("before", arguments.before)] if arguments.before else []
    designs.append(("after", arguments.after))

    print(f"{'design':8} {'cells':>7} {'RVT':>7} {'LVT':>7} {'SLVT':>7} {'cell leakage':>13} {'SRAM leakage':>13}  file")
    for label, path in designs:
        counts, excluded, cell_watts, macro_watts = mix(path, leakage)
        total = sum(counts.values())
        shares = {flavour: 100.0 * count / total for flavour, count in counts.items()}
        print(f"{label:8} {total:7d} {shares['RVT']:6.1f}% {shares['LVT']:6.1f}% {shares['SLVT']:6.1f}% "
              f"{cell_watts * 1e6:10.1f} uW {macro_watts * 1e6:10.1f} uW  {path}")
    print(f"excluded from the mix: {excluded['physical']} taps, fill and decap cells, {excluded['macros']} SRAMs")

    # The last design is the one held to the target
    passed = shares["SLVT"] <= SLVT_MAX and shares["RVT"] >= RVT_MIN
    verdict = "PASS" if passed else "FAIL"
    print(f"{verdict}  Vt mix: SLVT {shares['SLVT']:.1f}% (at most {SLVT_MAX:.0f}%), RVT {shares['RVT']:.1f}% "
          f"(at least {RVT_MIN:.0f}%) of {total} cells, TT leakage {(cell_watts + macro_watts) * 1e6:.1f} uW "
          f"({cell_watts * 1e6:.1f} uW cells, {macro_watts * 1e6:.1f} uW SRAMs)")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
