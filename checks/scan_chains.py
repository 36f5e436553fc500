#!/usr/bin/env python3
"""Scan chains of a DEF, traced from scan_in[k] to scan_out[k], as simulator plusargs."""

import argparse
import re
import sys

CHAIN_COUNT = 16
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")

# Repair also buffers with the clock inverters (CKINVDC)
BUFFER = re.compile(r"(BUF|HB|INV|CKINV)")
INVERTER = re.compile(r"(INV|CKINV)")

# A lockup latch where a chain changes clock is open while its clock is low, so it
# passes the bit within the shift cycle and adds no length.
LOCKUP = re.compile(r"DLL")


def read_def(path):
    """Masters of the components and the pins on each net."""
    masters = {}
    nets = {}
    section = None
    statement = ""
    with open(path) as layout:
        for line in layout:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                continue
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            body = statement.strip().lstrip("-").strip()
            statement = ""
            if section == "COMPONENTS":
                name, master = body.split()[:2]
                masters[name.replace("\\", "")] = master
            else:
                name = body.split()[0].replace("\\", "")
                # Wiring follows the first '+', and its points look like connections
                connections = body.split(" + ")[0]
                nets[name] = [(inst.replace("\\", ""), pin)
                              for inst, pin in CONNECTION.findall(connections)]
    return masters, nets


def trace(chain, masters, nets):
    """Length, number of inversions and lockup latches of one chain, or an error text."""
    driven = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            if inst != "PIN" and pin in ("Y", "Q", "QN"):
                driven[(inst, pin)] = net
    net_of_port = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            if inst == "PIN":
                net_of_port[pin] = net

    start = f"scan_in[{chain}]"
    end = f"scan_out[{chain}]"
    if start not in net_of_port or end not in net_of_port:
        return None, None, 0, f"no net on {start} or {end}"

    length = 0
    inversions = 0
    latches = []
    net = net_of_port[start]
    while True:
        # Repair may have put buffers and inverters into the chain, and a flop's QN
        # also feeds its own logic, so every path through buffers is followed.
        flops = []
        reached_end = None
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, parity = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net == net_of_port[end]:
                reached_end = parity
            for inst, pin in nets[net]:
                master = masters.get(inst, "")
                if pin == "SI":
                    flops.append((inst, parity))
                elif pin == "A" and BUFFER.match(master) and (inst, "Y") in driven:
                    pending.append((driven[(inst, "Y")], parity ^ bool(INVERTER.match(master))))
                elif pin == "D" and LOCKUP.match(master) and (inst, "Q") in driven:
                    pending.append((driven[(inst, "Q")], parity))
                    latches.append(inst)
        if reached_end is not None and not flops:
            return length, (inversions + reached_end) % 2, len(latches), None
        if len(flops) != 1 or reached_end is not None:
            return None, None, len(latches), f"{len(flops)} scan loads after {length} flops"
        inst, parity = flops[0]
        length += 1
        inversions += parity + 1
        net = driven.get((inst, "QN"))
        if net is None or length > len(masters):
            return None, None, len(latches), f"chain ends at {inst} after {length} flops"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    masters, nets = read_def(arguments.def_file)
    if not masters or not nets:
        sys.exit(f"scan_chains: no COMPONENTS or NETS in {arguments.def_file}")

    plusargs = [f"+chains={CHAIN_COUNT}"]
    lengths = []
    lockups = 0
    for chain in range(CHAIN_COUNT):
        length, inversions, latches, error = trace(chain, masters, nets)
        if error:
            sys.exit(f"scan_chains: chain {chain}: {error}")
        plusargs.append(f"+length_{chain}={length}")
        plusargs.append(f"+invert_{chain}={inversions}")
        lengths.append(length)
        lockups += latches

    with open(arguments.output, "w") as output:
        output.write("\n".join(plusargs) + "\n")
    print(f"scan_chains: {sum(lengths)} flops in {CHAIN_COUNT} chains of {min(lengths)} to {max(lengths)}, "
          f"{lockups} lockup latches")


if __name__ == "__main__":
    main()
