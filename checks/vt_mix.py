#!/usr/bin/env python3
"""Vt mix by cell count and TT leakage, before Vt recovery and after."""

import argparse
import gzip
import os
import re
import sys

SLVT_MAX = 28.0
RVT_MIN = 35.0
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
UNITS = {"1pW": 1e-12, "1nW": 1e-9, "1uW": 1e-6, "1mW": 1e-3}


class Unreadable(Exception):
    pass


def read_leakage(paths):
    """Leakage of each cell in watts, the Liberty's value without a state."""
    leakage = {}
    for path in paths:
        if not os.path.isfile(path):
            raise Unreadable(f"no Liberty file {path}")
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as library:
            text = library.read()
        unit = re.search(r'leakage_power_unit\s*:\s*"?(\w+)"?', text)
        if not unit or unit.group(1) not in UNITS:
            raise Unreadable(f"no leakage unit in {path}")
        scale = UNITS[unit.group(1)]
        cells = re.split(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text)
        for name, body in zip(cells[1::2], cells[2::2]):
            single = re.search(r"cell_leakage_power\s*:\s*([-\d.eE+]+)", body)
            plain = []
            by_state = []
            for group in re.finditer(r"leakage_power\s*\(\s*\)\s*\{(.*?)\}", body, re.DOTALL):
                value = re.search(r"value\s*:\s*([-\d.eE+]+)", group.group(1))
                if not value:
                    raise Unreadable(f"a leakage group of {name} in {path} has no value")
                (by_state if "when" in group.group(1) else plain).append(float(value.group(1)))
            if single:
                leakage[name] = float(single.group(1)) * scale
            elif plain:
                leakage[name] = sum(plain) * scale
            elif by_state:
                # One group per state and supply pin, the ground pin's at zero
                nonzero = [value for value in by_state if value != 0] or [0.0]
                leakage[name] = sum(nonzero) / len(nonzero) * scale
    return leakage


def read_masters(path):
    """Name and master of every component of a DEF."""
    if not os.path.isfile(path):
        raise Unreadable(f"no DEF at {path}")
    with open(path) as design:
        text = design.read()
    header = re.search(r"^COMPONENTS\s+(\d+)\s*;", text, re.MULTILINE)
    if not header:
        raise Unreadable(f"no COMPONENTS section in {path}")
    end = text.find("\nEND COMPONENTS", header.end())
    if end < 0:
        raise Unreadable(f"COMPONENTS section of {path} has no end")
    masters = []
    for entry in text[header.end():end].split(";"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise Unreadable(f"unparsed component in {path}: {' '.join(words)[:80]}")
        masters.append((words[1], words[2]))
    if len(masters) != int(header.group(1)):
        raise Unreadable(f"{path} declares {header.group(1)} components and lists {len(masters)}")
    return masters


def mix(path, leakage, keep=lambda name: True, required=True):
    counts = {flavour: 0 for flavour in FLAVOURS.values()}
    physical = 0
    macros = 0
    cell_watts = 0.0
    macro_watts = 0.0
    missing = set()
    for name, master in read_masters(path):
        if not keep(name):
            continue
        if PHYSICAL.match(master):
            physical += 1
            continue
        if master not in leakage:
            missing.add(master)
            continue
        flavour = re.search(r"_ASAP7_75t_(R|L|SL)$", master)
        if flavour:
            counts[FLAVOURS[flavour.group(1)]] += 1
            cell_watts += leakage[master]
        else:
            macros += 1
            macro_watts += leakage[master]
    if missing:
        raise Unreadable(f"no TT leakage for {' '.join(sorted(missing))}")
    if required and not sum(counts.values()):
        raise Unreadable(f"no logic cells in {path}")
    return {"counts": counts, "cells": sum(counts.values()), "physical": physical, "macros": macros,
            "cell_uw": cell_watts * 1e6, "macro_uw": macro_watts * 1e6}


def share(figures, flavour):
    return 100.0 * figures["counts"][flavour] / figures["cells"] if figures["cells"] else 0.0


def row(label, figures):
    columns = [f"{label:8}", f"{figures['cells']:7d}"]
    for flavour in ("RVT", "LVT", "SLVT"):
        columns.append(f"{figures['counts'][flavour]:7d} {share(figures, flavour):5.1f}%")
    columns.append(f"{figures['cell_uw']:9.1f} uW")
    columns.append(f"{figures['macro_uw']:9.1f} uW")
    return "  ".join(columns)


def change_row(before, after):
    columns = [f"{'change':8}", f"{after['cells'] - before['cells']:+7d}"]
    for flavour in ("RVT", "LVT", "SLVT"):
        columns.append(f"{after['counts'][flavour] - before['counts'][flavour]:+7d} "
                       f"{share(after, flavour) - share(before, flavour):+5.1f}%")
    columns.append(f"{after['cell_uw'] - before['cell_uw']:+9.1f} uW")
    columns.append(f"{after['macro_uw'] - before['macro_uw']:+9.1f} uW")
    return "  ".join(columns)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="DEF of the closed database before Vt recovery")
    parser.add_argument("--after", required=True, help="DEF of the final database, which is held to the targets")
    parser.add_argument("--lib", nargs="+", required=True, help="TT Liberty files of every flavour and the SRAMs")
    arguments = parser.parse_args()

    try:
        leakage = read_leakage(arguments.lib)
        before = mix(arguments.before, leakage)
        after = mix(arguments.after, leakage)
        spares = mix(arguments.after, leakage, lambda name: name.startswith("spare_"), required=False)
        without = mix(arguments.after, leakage, lambda name: not name.startswith("spare_"))
    except (Unreadable, OSError, UnicodeDecodeError) as error:
        print(f"FAIL  Vt mix: {error}")
        sys.exit(1)

    print(f"{'design':8}  {'cells':>7}  {'RVT':>13}  {'LVT':>13}  {'SLVT':>13}  {'cell leakage':>12}  {'SRAM leakage':>12}")
    print(row("before", before))
    print(row("after", after))
    print(change_row(before, after))
    print(row("spares", spares))
    print(row("others", without))
    print(f"before: {arguments.before}")
    print(f"after:  {arguments.after}")
    print(f"Logic cells only: {after['physical']} tap, fill and decap cells and {after['macros']} SRAMs are left out "
          "of the counts. Leakage is the TT Liberty's value without a state. The SRAM leakage comes from "
          "their typical-only view and is an estimate. The spares row holds the spare cells and their ties "
          "(spare_*) of the final database, and the others row the final database without them.")

    slvt = share(after, "SLVT")
    rvt = share(after, "RVT")
    change = after["cell_uw"] - before["cell_uw"]
    verdict = "PASS" if slvt <= SLVT_MAX and rvt >= RVT_MIN else "FAIL"
    print(f"{verdict}  Vt mix: SLVT {slvt:.1f}% (at most {SLVT_MAX:.0f}%), RVT {rvt:.1f}% (at least {RVT_MIN:.0f}%) "
          f"of {after['cells']} cells, TT cell leakage {after['cell_uw']:.1f} uW, {change:+.1f} uW "
          f"({100.0 * change / before['cell_uw']:+.0f}%) against the database before Vt recovery, "
          f"SRAMs {after['macro_uw']:.1f} uW (estimate); spares {spares['cells']} cells, "
          f"{spares['cell_uw']:.1f} uW; without them SLVT {share(without, 'SLVT'):.1f}%, "
          f"RVT {share(without, 'RVT'):.1f}% of {without['cells']}")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
