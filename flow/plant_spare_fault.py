#!/usr/bin/env python3
"""Copy of a DEF with a spare cell hooked up or a fault planted, as input for the spare cell check."""
import re
import sys


def section(text, name):
    """Span of a DEF section's entries and the match of its count line."""
    start = re.search(rf"^{name} (\d+) ;\n", text, re.M)
    end = re.search(rf"^END {name}\n", text[start.end():], re.M) if start else None
    if not start or not end:
        sys.exit(f"no {name} section")
    return start, start.end(), start.end() + end.start()


def entries(body):
    """Entries of a section body, each from its dash to its semicolon."""
    return re.findall(r"^ *- .*?;\n", body, re.M | re.S)


def remove_cluster(text, cluster):
    prefix = f"spare_c{int(cluster):02d}_"
    count, first, last = section(text, "COMPONENTS")
    kept = [entry for entry in entries(text[first:last]) if not entry.lstrip().startswith(f"- {prefix}")]
    removed = int(count.group(1)) - len(kept)
    if removed == 0:
        sys.exit(f"no cells named {prefix}*")
    text = text[:count.start()] + f"COMPONENTS {len(kept)} ;\n" + "".join(kept) + text[last:]

    count, first, last = section(text, "NETS")
    kept = [entry for entry in entries(text[first:last]) if not entry.lstrip().startswith(f"- {prefix}lo ")]
    if int(count.group(1)) - len(kept) != 1:
        sys.exit(f"no net {prefix}lo")
    # Any other net loses its pins on the removed cells too
    kept = [re.sub(rf"\( {re.escape(prefix)}\S+ \S+ \) ?", "", entry) for entry in kept]
    text = text[:count.start()] + f"NETS {len(kept)} ;\n" + "".join(kept) + text[last:]
    sys.stderr.write(f"removed {removed} cells and net {prefix}lo\n")
    return text


def unhook(body, instance, pin):
    """A net section's body without the one connection of a pin."""
    connection = rf"\( {re.escape(instance)} {re.escape(pin)} \) ?"
    found = re.findall(connection, body)
    if len(found) != 1:
        sys.exit(f"{len(found)} connections of {instance} {pin}")
    return re.sub(connection, "", body)


def hook(body, net, instance, pin):
    """A net section's body with a pin added to an existing net."""
    entry = rf"^( *- {re.escape(net)} )"
    found = re.findall(entry, body, re.M)
    if len(found) != 1:
        sys.exit(f"{len(found)} nets named {net}")
    return re.sub(entry, lambda match: match.group(1) + f"( {instance} {pin} ) ", body, flags=re.M)


def float_input(text, instance, pin):
    count, first, last = section(text, "NETS")
    return text[:first] + unhook(text[first:last], instance, pin) + text[last:]


def take_input(text, instance, pin, net):
    count, first, last = section(text, "NETS")
    body = hook(unhook(text[first:last], instance, pin), net, instance, pin)
    return text[:first] + body + text[last:]


def move(text, instance, dx):
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    place = rf"(- {re.escape(instance)} \S+ \+ (?:FIXED|PLACED) \( )(-?\d+)( -?\d+ \))"
    found = list(re.finditer(place, text))
    if len(found) != 1:
        sys.exit(f"{len(found)} placed cells named {instance}")
    entry = found[0]
    x = int(entry.group(2)) + round(float(dx) * units)
    return text[:entry.start(2)] + str(x) + text[entry.end(2):]


def wire_output(text, instance, pin, load_instance=None, load_pin=None):
    count, first, last = section(text, "NETS")
    body = text[first:last]
    load = ""
    if load_instance:
        body = unhook(body, load_instance, load_pin)
        load = f"( {load_instance} {load_pin} ) "
    net = f"- planted_{instance}_{pin} ( {instance} {pin} ) {load}+ USE SIGNAL ;\n"
    return text[:count.start()] + f"NETS {int(count.group(1)) + 1} ;\n" + body + net + text[last:]


USAGE = """usage: plant_spare_fault.py EDIT DEF ARGUMENTS > PLANTED_DEF
  remove-cluster DEF CLUSTER      every spare_cNN_* cell and the tie net spare_cNN_lo taken out
  float-input DEF INSTANCE PIN    one input pin taken off its net
  take-input DEF INSTANCE PIN NET one input pin moved from its net to the existing net NET
  move DEF INSTANCE DX            one cell moved DX um to the east
  wire-output DEF INSTANCE PIN [LOAD_INSTANCE LOAD_PIN]
                                  one output pin on a net of its own, with the load's
                                  input pin moved onto it when one is given
DEF may be - for the standard input, so that faults can be chained."""


def main():
    edits = {"remove-cluster": (remove_cluster, {1}), "float-input": (float_input, {2}),
             "take-input": (take_input, {3}), "move": (move, {2}), "wire-output": (wire_output, {2, 4})}
    if len(sys.argv) < 3 or sys.argv[1] not in edits or len(sys.argv) - 3 not in edits[sys.argv[1]][1]:
        sys.exit(USAGE)
    edit = edits[sys.argv[1]][0]
    text = sys.stdin.read() if sys.argv[2] == "-" else open(sys.argv[2]).read()
    text = edit(text, *sys.argv[3:])
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
