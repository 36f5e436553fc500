#!/usr/bin/env python3
"""Plan of a functional ECO: which register inputs changed, and the cells that bring
their new fan-in cones into the routed database."""

import argparse
import glob
import gzip
import hashlib
import math
import re
import sys
from collections import defaultdict

PATTERNS = 8192
# A reused net is proved over at most 2**PROOF_INPUTS patterns, for a few candidates
PROOF_INPUTS = 20
PROOF_CANDIDATES = 8
SUPPORT_BITS = 4096
MASK = (1 << PATTERNS) - 1

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
PORT = re.compile(r"^\s*(input|output)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", re.M)
BUFFER_MASTER = re.compile(r"^(BUF|HB)")


# Liberty: pin directions and output functions
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for block in re.split(r"\n\s*cell\s*\(", text)[1:]:
            name = block.split(")", 1)[0].strip().strip('"')
            sequential = bool(re.search(r"\b(ff|latch|statetable)\s*\(", block)) or \
                "clock_gating_integrated_cell" in block
            pins = {}
            for pin_block in re.split(r"\n\s*pin\s*\(", block)[1:]:
                pin = pin_block.split(")", 1)[0].strip().strip('"')
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_block)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_block)
                pins[pin] = (direction.group(1) if direction else "input",
                             function.group(1) if function else None)
            for bus_block in re.split(r"\n\s*bus\s*\(", block)[1:]:
                bus = bus_block.split(")", 1)[0].strip().strip('"')
                direction = re.search(r"direction\s*:\s*\"?(\w+)", bus_block)
                pins[bus] = (direction.group(1) if direction else "input", None)
            # A cell with an output that has no function (a macro) is a free input too
            if any(direction == "output" and function is None for direction, function in pins.values()):
                sequential = True
            cells[name] = {"sequential": sequential, "pins": pins}
    return cells


def compile_function(text):
    """A Liberty function as a Python expression over the pins' bit vectors."""
    tokens = re.findall(r"[A-Za-z_]\w*|[()!'*&+|^]|[01]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(M ^ {primary()})"
        if token == "(":
            inner = expression()
            take()
            value = inner
        elif token == "0":
            value = "0"
        elif token == "1":
            value = "M"
        else:
            value = f"v['{token}']"
        while peek() == "'":
            take()
            value = f"(M ^ {value})"
        return value

    def term():
        value = primary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            value = f"({value} & {primary()})"
        return value

    def xor_term():
        value = term()
        while peek() == "^":
            take()
            value = f"({value} ^ {term()})"
        return value

    def expression():
        value = xor_term()
        while peek() in ("+", "|"):
            take()
            value = f"({value} | {xor_term()})"
        return value

    code = expression()
    return eval(f"lambda v, M: {code}")


# Flat structural Verilog
def read_netlist(path, library):
    with open(path) as handle:
        text = handle.read()
    inputs, outputs = set(), set()
    module_header = text.split(");", 1)[1] if ");" in text else text
    for kind, msb, lsb, names in PORT.findall(module_header):
        for name in names.split(","):
            name = name.strip().lstrip("\\").strip()
            if not name:
                continue
            bits = [name] if msb == "" else [f"{name}[{i}]" for i in range(int(lsb), int(msb) + 1)]
            (inputs if kind == "input" else outputs).update(bits)
    instances = {}
    for master, name, body in INSTANCE.findall(text):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {}
        for pin, value in CONNECTION.findall(body):
            value = value.strip()
            if value.startswith("{"):
                parts = [part.strip() for part in value[1:-1].split(",")]
                for index, part in enumerate(reversed(parts)):
                    pins[f"{pin}[{index}]"] = clean(part)
            elif value:
                pins[pin] = clean(value)
        instances[clean(name)] = (master, pins)
    return Netlist(instances, inputs, outputs, library)


def clean(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


def base_pin(pin):
    return pin.split("[", 1)[0]


# Synthesis appends the inferred type to a register's name ($_SDFFE_PP0P_, say),
# which a change of enable or reset alters, so registers are matched without it.
REGISTER_TYPE = re.compile(r"\$_[A-Z0-9_]+_$")


class Netlist:
    def __init__(self, instances, inputs, outputs, library):
        self.instances = instances
        self.by_key = {}
        for name in instances:
            self.by_key.setdefault(self.key(name), name)
        self.inputs = inputs
        self.outputs = outputs
        self.library = library
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in instances.items():
            cell = library.get(master)
            for pin, net in pins.items():
                if net in ("1'b0", "1'b1"):
                    continue
                direction = cell["pins"].get(base_pin(pin), ("input", None))[0] if cell else "input"
                if direction == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def key(self, name):
        if self.instances[name][0].startswith(("DFF", "SDF")):
            return REGISTER_TYPE.sub("", name)
        return name

    def is_leaf_cell(self, name):
        master = self.instances[name][0]
        cell = self.library.get(master)
        return cell is None or cell["sequential"]


def leaf_value(key):
    digest = hashlib.sha256(key.encode()).digest()
    seed = int.from_bytes(digest, "big")
    value = 0
    bits = 0
    while bits < PATTERNS:
        value = (value << 256) | seed
        seed = int.from_bytes(hashlib.sha256(seed.to_bytes(32, "big")).digest(), "big")
        bits += 256
    return value & MASK


FUNCTIONS = {}


def simulate(netlist):
    """Signature of every net, with register, macro and port outputs as free inputs."""
    values = {"1'b0": 0, "1'b1": MASK}
    for port in netlist.inputs:
        values[port] = leaf_value("port " + port)
    sys.setrecursionlimit(1000000)

    def value_of(net):
        if net in values:
            return values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            if current not in netlist.driver:
                values[current] = leaf_value("undriven " + current)
                stack.pop()
                continue
            name, pin = netlist.driver[current]
            master, pins = netlist.instances[name]
            if netlist.is_leaf_cell(name):
                values[current] = leaf_value(f"cell {netlist.key(name)}/{pin}")
                stack.pop()
                continue
            missing = [net_in for p, net_in in pins.items()
                       if netlist.library[master]["pins"].get(base_pin(p), ("input",))[0] != "output"
                       and net_in not in values]
            if missing:
                stack.extend(missing)
                continue
            function = netlist.library[master]["pins"][pin][1]
            if function is None:
                values[current] = leaf_value(f"cell {netlist.key(name)}/{pin}")
            else:
                if function not in FUNCTIONS:
                    FUNCTIONS[function] = compile_function(function)
                env = {p: values[n] for p, n in pins.items() if p != pin and n in values}
                values[current] = FUNCTIONS[function](env, MASK) & MASK
            stack.pop()
        return values[net]

    return value_of


def new_leaf_reach(netlist, new_cells):
    """Whether a net depends, by structure, on a register or macro that only the
    patched netlist has."""
    found = {"1'b0": False, "1'b1": False}

    def reaches(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in found:
                stack.pop()
                continue
            if current not in netlist.driver:
                found[current] = False
                stack.pop()
                continue
            name, pin = netlist.driver[current]
            master, pins = netlist.instances[name]
            if netlist.is_leaf_cell(name):
                found[current] = netlist.key(name) in new_cells
                stack.pop()
                continue
            inputs = [n for p, n in pins.items()
                      if netlist.library[master]["pins"].get(base_pin(p), ("input",))[0] != "output"]
            missing = [n for n in inputs if n not in found]
            if missing:
                stack.extend(missing)
                continue
            found[current] = any(found[n] for n in inputs)
            stack.pop()
        return found[net]

    return reaches


def cone_leaves(netlist, net, limit):
    """Free inputs of a net's cone by structure, or None past the limit."""
    leaves = set()
    seen = set()
    stack = [net]
    while stack:
        current = stack.pop()
        if current in seen or current in ("1'b0", "1'b1"):
            continue
        seen.add(current)
        if current not in netlist.driver:
            leaves.add(("port " if current in netlist.inputs else "undriven ") + current)
        else:
            name, pin = netlist.driver[current]
            master, pins = netlist.instances[name]
            if netlist.is_leaf_cell(name):
                leaves.add(f"cell {netlist.key(name)}/{pin}")
            else:
                stack.extend(n for p, n in pins.items()
                             if netlist.library[master]["pins"].get(base_pin(p), ("input",))[0] != "output")
        if len(leaves) > limit:
            return None
    return leaves


def evaluate(netlist, net, leaf_values, mask):
    """Value of a net with the given free inputs, every pattern at once."""
    values = {"1'b0": 0, "1'b1": mask}
    stack = [net]
    while stack:
        current = stack[-1]
        if current in values:
            stack.pop()
            continue
        if current not in netlist.driver:
            values[current] = leaf_values[("port " if current in netlist.inputs else "undriven ") + current]
            stack.pop()
            continue
        name, pin = netlist.driver[current]
        master, pins = netlist.instances[name]
        if netlist.is_leaf_cell(name):
            values[current] = leaf_values[f"cell {netlist.key(name)}/{pin}"]
            stack.pop()
            continue
        inputs = {p: n for p, n in pins.items()
                  if netlist.library[master]["pins"].get(base_pin(p), ("input",))[0] != "output"}
        missing = [n for n in inputs.values() if n not in values]
        if missing:
            stack.extend(missing)
            continue
        function = netlist.library[master]["pins"][pin][1]
        if function not in FUNCTIONS:
            FUNCTIONS[function] = compile_function(function)
        values[current] = FUNCTIONS[function]({p: values[n] for p, n in inputs.items()}, mask) & mask
        stack.pop()
    return values[net]


def proved_equal(synth, synth_net, base, base_net, inverted, limit):
    """Exhaustive comparison over the union of both cones' free inputs. A cone too
    wide to enumerate is never taken as equal."""
    synth_leaves = cone_leaves(synth, synth_net, limit)
    base_leaves = cone_leaves(base, base_net, limit)
    if synth_leaves is None or base_leaves is None:
        return False
    leaves = sorted(synth_leaves | base_leaves)
    if len(leaves) > limit:
        return False
    size = 1 << len(leaves)
    mask = (1 << size) - 1
    leaf_values = {}
    for index, leaf in enumerate(leaves):
        # Bit k of the pattern number gives leaf k's value
        block = (1 << (1 << index)) - 1
        period = 1 << (index + 1)
        pattern = 0
        for start in range(1 << index, size, period):
            pattern |= block << start
        leaf_values[leaf] = pattern
    synth_value = evaluate(synth, synth_net, leaf_values, mask)
    base_value = evaluate(base, base_net, leaf_values, mask)
    return synth_value == (base_value ^ mask if inverted else base_value)


def sinks(netlist):
    """Register, clock-gate enable and macro inputs, and output ports."""
    result = {}
    for name, (master, pins) in netlist.instances.items():
        cell = netlist.library.get(master)
        if cell is None:
            continue
        if master.startswith(("DFF", "SDF")):
            if "D" in pins:
                result[f"{netlist.key(name)}/D"] = pins["D"]
        elif master.startswith("ICG"):
            if "ENA" in pins:
                result[f"{name}/ENA"] = pins["ENA"]
        elif master.startswith("fake"):
            for pin, net in pins.items():
                if cell["pins"].get(base_pin(pin), ("input",))[0] != "output" and base_pin(pin) != "clk":
                    result[f"{name}/{pin}"] = net
    for port in netlist.outputs:
        result[f"port {port}"] = port
    return result


def read_positions(path):
    positions = {}
    with open(path) as handle:
        in_components = False
        statement = ""
        for line in handle:
            if line.startswith("COMPONENTS"):
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not in_components:
                continue
            statement += line
            if ";" not in line:
                continue
            match = re.search(r"-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED|FIRM|LOCKED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                              statement, re.S)
            if match:
                positions[clean(match.group(1).replace("\\", ""))] = (int(match.group(2)), int(match.group(3)))
            statement = ""
    return positions


def rvt(master):
    return re.sub(r"_ASAP7_75t_(SL|L|R)$", "_ASAP7_75t_R", master)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--synth", required=True, help="netlist of the patched RTL")
    parser.add_argument("--base", required=True, help="netlist of the routed database")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the routed database")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--plan", required=True, help="Tcl plan for the ECO stage")
    parser.add_argument("--report", required=True)
    parser.add_argument("--inserted", nargs="*", default=[],
                        help="output ports that only the layout drives, such as scan outputs")
    args = parser.parse_args()

    paths = []
    for pattern in args.liberty:
        paths.extend(sorted(glob.glob(pattern)))
    library = read_liberty(paths)
    synth = read_netlist(args.synth, library)
    base = read_netlist(args.base, library)
    positions = read_positions(args.def_file)
    lines = []

    def say(text):
        lines.append(text)
        print(f"eco-plan: {text}")

    say(f"{len(synth.instances)} cells in the patched netlist, {len(base.instances)} in the database")
    synth_value = simulate(synth)
    base_value = simulate(base)
    new_leaves = {synth.key(name) for name in synth.instances
                  if synth.is_leaf_cell(name) and synth.key(name) not in base.by_key}
    reads_new = new_leaf_reach(synth, new_leaves)

    # Sinks whose function differs, or that the database lacks
    synth_sinks = sinks(synth)
    base_sinks = sinks(base)
    changed = []
    new = []
    compared = 0
    inserted = re.compile("|".join(pattern.replace("*", ".*") for pattern in args.inserted) or "$^")
    for key, net in sorted(synth_sinks.items()):
        if key.startswith("port ") and inserted.fullmatch(key[5:]):
            continue
        if key not in base_sinks:
            new.append(key)
            continue
        compared += 1
        # A sink differs when its function does, or when it reads a new register.
        # Random patterns can miss a wide decode (a read of one address, say),
        # while a new register shows in the structure of every cone that reads it.
        if synth_value(net) != base_value(base_sinks[key]) or reads_new(net):
            changed.append(key)
    missing = sorted(set(base_sinks) - set(synth_sinks))
    missing = [key for key in missing if not key.startswith("scan_lockup")]
    say(f"{compared} sinks compared over {PATTERNS} random patterns: {len(changed)} changed, "
        f"{len(new)} new, {len(missing)} only in the database")
    for key in changed:
        say(f"changed {key}")
    for key in new:
        say(f"new {key}")
    for key in missing:
        say(f"only in the database {key}")
    if missing or any(not key.endswith("/D") for key in changed + new):
        say("FAIL only register inputs can be changed or added by this ECO")
        write_report(args.report, lines)
        sys.exit(1)

    # Database nets by signature, for reuse
    by_value = defaultdict(list)
    for net in set(base.driver) | base.inputs:
        if net in base.inputs and net not in base.driver:
            pass
        by_value[base_value(net)].append(net)

    def position_of(name):
        return positions.get(name)

    def distance(a, b):
        if a is None or b is None:
            return 1e12
        return abs(a[0] - b[0]) + abs(a[1] - b[1])

    proofs = [0, 0]

    def proved_choice(net, candidates, anchor, inverted):
        if not candidates:
            return None
        for candidate in sorted(candidates, key=lambda c: rank(c, anchor))[:PROOF_CANDIDATES]:
            proofs[0] += 1
            if proved_equal(synth, net, base, candidate, inverted, PROOF_INPUTS):
                return candidate
            proofs[1] += 1
        return None

    # The nearest net, and a logic net before a hold or repair buffer's output
    def rank(net, anchor):
        if net in base.driver:
            name = base.driver[net][0]
            master = base.instances[name][0]
            penalty = 20000 if BUFFER_MASTER.match(master) else 0
            return penalty + distance(position_of(name), anchor)
        return 0

    new_cells = []
    new_registers = []
    created = {}
    counter = [0]

    def transfer(net, anchor):
        """Database net for a net of the patched netlist, creating cells where needed."""
        if net in created:
            return created[net]
        value = synth_value(net)
        # A net that reads a new register has no equal in the database, whatever
        # the random patterns say.
        # Random patterns only propose a net. It is taken once an exhaustive
        # comparison over both cones' free inputs proves it equal.
        candidates = None if reads_new(net) else by_value.get(value)
        chosen = proved_choice(net, candidates, anchor, False)
        if chosen is not None:
            created[net] = ("base", chosen)
            return created[net]
        name, pin = synth.driver[net]
        master, pins = synth.instances[name]
        if synth.is_leaf_cell(name):
            if not master.startswith("DFF"):
                raise SystemExit(f"eco-plan: FAIL net {net} comes from {master} {name}, which the database lacks")
            # A new register keeps its name, and its input cone is transferred as well
            counter[0] += 1
            net_name = f"eco_net_{counter[0]}"
            created[net] = ("new", net_name)
            register = {"name": name, "master": master, "output_pin": pin, "output": net_name,
                        "clock": synth.instances[name][1]["CLK"], "anchor": anchor}
            new_registers.append(register)
            register["data"] = transfer(pins["D"], anchor)
            return created[net]
        inverse = None if reads_new(net) else by_value.get(MASK ^ value)
        inverse = None if master.startswith("INV") else proved_choice(net, inverse, anchor, True)
        counter[0] += 1
        net_name = f"eco_net_{counter[0]}"
        created[net] = ("new", net_name)
        if inverse is not None:
            new_cells.append({"name": f"eco_cell_{counter[0]}", "master": "INVx1_ASAP7_75t_R",
                              "pins": {"A": ("base", inverse), "Y": ("new", net_name)}})
            return created[net]
        cell = {"name": f"eco_cell_{counter[0]}", "master": rvt(master), "pins": {}}
        new_cells.append(cell)
        for input_pin, input_net in pins.items():
            if library[master]["pins"].get(base_pin(input_pin), ("input",))[0] == "output":
                continue
            cell["pins"][input_pin] = transfer(input_net, anchor)
        cell["pins"][pin] = ("new", net_name)
        return created[net]

    reconnect = []
    for key in changed:
        register = base.by_key[key.rsplit("/", 1)[0]]
        anchor = position_of(register)
        data = transfer(synth_sinks[key], anchor)
        reconnect.append((register, "D", data))

    # Cells of the old cones that the new cones leave without loads
    kept_nets = {net for kind, net in created.values() if kind == "base"}
    disconnected = {(register, "D") for register, _, _ in reconnect}
    removed = set()
    frontier = [base_sinks[f"{base.key(register)}/D"] for register, _, _ in reconnect]
    candidates = set()
    while frontier:
        net = frontier.pop()
        if net not in base.driver:
            continue
        name = base.driver[net][0]
        if name in candidates or base.is_leaf_cell(name):
            continue
        candidates.add(name)
        master, pins = base.instances[name]
        for pin, input_net in pins.items():
            if library[master]["pins"].get(base_pin(pin), ("input",))[0] != "output":
                frontier.append(input_net)
    changed_any = True
    while changed_any:
        changed_any = False
        for name in sorted(candidates - removed):
            master, pins = base.instances[name]
            outputs = [net for pin, net in pins.items()
                       if library[master]["pins"].get(base_pin(pin), ("input",))[0] == "output"]
            if any(net in kept_nets or net in base.outputs for net in outputs):
                continue
            loaded = False
            for net in outputs:
                for load, load_pin in base.loads.get(net, []):
                    if load in removed or (load, load_pin) in disconnected:
                        continue
                    loaded = True
            if not loaded:
                removed.add(name)
                changed_any = True

    say(f"{proofs[0] - proofs[1]} nets reused, each proved equal over its cone's free inputs; "
        f"{proofs[1]} proposed nets not proved and not used")
    say(f"{len(new_cells)} new gates, {len(new_registers)} new registers, {len(removed)} cells removed")
    for cell in new_cells:
        say(f"add {cell['name']} {cell['master']}")
    for register in new_registers:
        say(f"add register {register['name']} {register['master']}")
    for name in sorted(removed):
        say(f"remove {name} {base.instances[name][0]}")
    for register, pin, data in reconnect:
        say(f"reconnect {register}/{pin} to {data[1]} ({data[0]})")

    # New registers take the clock net of a register that shares their clock in the
    # patched netlist, the one nearest the place planned for them.
    for register in new_registers:
        siblings = [base.by_key[synth.key(name)] for name, (master, pins) in synth.instances.items()
                    if master.startswith("DFF") and pins.get("CLK") == register["clock"]
                    and synth.key(name) in base.by_key and name != register["name"]]
        if not siblings:
            raise SystemExit(f"eco-plan: FAIL no register of the database shares the clock of {register['name']}")
        anchor = register["anchor"]
        sibling = min(siblings, key=lambda name: distance(position_of(name), anchor))
        register["sibling"] = sibling
        register["clock_net"] = base.instances[sibling][1]["CLK"]
        say(f"register {register['name']} takes clock net {register['clock_net']} of {sibling}")

    write_plan(args.plan, new_cells, new_registers, removed, reconnect, base, positions)
    write_report(args.report, lines)


def write_report(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def tcl_word(text):
    return "{" + text + "}"


def write_plan(path, new_cells, new_registers, removed, reconnect, base, positions):
    def net_word(entry):
        return tcl_word(f"{entry[0]} {entry[1]}")

    with open(path, "w") as handle:
        handle.write("# Generated by flow/eco_plan.py: the functional ECO's cells and connections\n")
        handle.write("set eco_cells {\n")
        for cell in new_cells:
            pins = " ".join(f"{pin} {net_word(net)}" for pin, net in sorted(cell["pins"].items()))
            handle.write(f"  {{{cell['name']} {cell['master']} {{{pins}}}}}\n")
        handle.write("}\n")
        handle.write("set eco_registers {\n")
        for register in new_registers:
            handle.write(f"  {{{tcl_word(register['name'])} {register['master']} {register['output_pin']} "
                         f"{register['output']} {net_word(register['data'])} {tcl_word(register['clock_net'])} "
                         f"{tcl_word(register['sibling'])}}}\n")
        handle.write("}\n")
        handle.write("set eco_reconnect {\n")
        for register, pin, data in reconnect:
            handle.write(f"  {{{tcl_word(register)} {pin} {net_word(data)}}}\n")
        handle.write("}\n")
        handle.write("set eco_removed {\n")
        for name in sorted(removed):
            handle.write(f"  {tcl_word(name)}\n")
        handle.write("}\n")


if __name__ == "__main__":
    main()
