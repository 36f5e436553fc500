#!/usr/bin/env python3
"""Copy of a netlist with one scan flop's SI tied back to its own QN, as a broken chain."""

import argparse
import re
import sys

SCAN_FLOP = re.compile(r"^\s*SDFHx\d_ASAP7_75t_\w+\s+(\S+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--index", type=int, default=1000, help="which scan flop, in netlist order")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    with open(arguments.netlist) as netlist:
        text = netlist.read()
    flops = list(SCAN_FLOP.finditer(text))
    if len(flops) <= arguments.index:
        sys.exit(f"break_chain: {len(flops)} scan flops in {arguments.netlist}")

    flop = flops[arguments.index]
    pins = flop.group(2)
    output = re.search(r"\.QN\((.*?)\)\s*(,|$)", pins, re.DOTALL).group(1)
    rewired = re.sub(r"\.SI\((.*?)\)(\s*(,|$))", lambda match: f".SI({output})" + match.group(2), pins, flags=re.DOTALL)
    if rewired == pins:
        sys.exit(f"break_chain: SI of {flop.group(1)} not found")

    with open(arguments.output, "w") as broken:
        broken.write(text[:flop.start(2)] + rewired + text[flop.end(2):])
    print(f"break_chain: SI of {flop.group(1)} now on its own QN ({output.strip()})")


if __name__ == "__main__":
    main()
