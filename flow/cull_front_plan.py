#!/usr/bin/env python3
"""Map release 1.6's front-face culling onto one grade's spare cells.

The nets that the new terms join are found by their function, from random
patterns on the flops of the routed netlist, so that each grade's own synthesis
names serve. Each new gate and flop takes the nearest free spare of its kind.
The plan is a list of pin moves that flow/metal_eco.tcl carries out.
"""

import argparse
import gzip
import random
import re
import sys
from pathlib import Path

OUTPUTS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
SEQUENTIAL = ("DFF", "SDF", "DHL", "DLL", "ICG")
INSTANCE = re.compile(r"^\s*([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
PATTERNS = 2048
# Copies of the triangle's sign within this reach of the XOR spare are offered
# to the stage, which takes the earliest once the wire to the XOR is counted
SIGN_REACH = 40
# A buffer and three inverting pairs, the NAND and NOR pairs with their inputs joined
HOLD_CHAIN = ["buf", "nand2", "nand2", "nor2", "nor2", "inv", "inv"]


def fail(message):
    print(f"cull-front plan: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def read_netlist(path):
    cells = {}
    for match in INSTANCE.finditer(Path(path).read_text()):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net.strip().lstrip("\\") for pin, net in CONNECTION.findall(body)}
        cells[name.lstrip("\\")] = (master, pins)
    if not cells:
        fail(f"no cells in {path}")
    return cells


def read_placement(path):
    places = {}
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\S+\s+)?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    for line in open(path):
        match = pattern.match(line)
        if match:
            name, master, x, y = match.groups()
            places[name.replace("\\", "")] = (int(x) / 1000.0, int(y) / 1000.0, master)
    if not places:
        fail(f"no placed components in {path}")
    return places


def read_functions(folder):
    functions = {}
    files = sorted(Path(folder).glob("asap7sc7p5t_*_TT_nldm_*.lib*"))
    if not files:
        fail(f"no TT Liberty in {folder}")
    cell_pattern = re.compile(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)')
    pin_pattern = re.compile(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{[^{}]*?direction\s*:\s*"?output"?\s*;'
                             r'[^{}]*?function\s*:\s*"([^"]+)"', re.S)
    for path in files:
        text = (gzip.open(path, "rt") if path.suffix == ".gz" else open(path)).read()
        starts = [(m.group(1), m.end()) for m in cell_pattern.finditer(text)]
        for index, (cell, start) in enumerate(starts):
            end = starts[index + 1][1] if index + 1 < len(starts) else len(text)
            for pin, function in pin_pattern.findall(text[start:end]):
                expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
                functions.setdefault(cell, {})[pin] = compile(expression, cell, "eval")
    return functions


class Patterns:
    """Values of every combinational net over random flop states."""

    def __init__(self, cells, functions, seed):
        self.cells = cells
        self.mask = (1 << PATTERNS) - 1
        self.values = {}
        self.random = random.Random(seed)
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in cells.items():
            for pin, net in pins.items():
                if pin in OUTPUTS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.logic = {}
        for name, (master, pins) in cells.items():
            if master in functions and not any(kind in master for kind in SEQUENTIAL):
                for pin, code in functions[master].items():
                    if pin in pins:
                        self.logic[pins[pin]] = (name, code)

    def set(self, net, value):
        self.values[net] = value & self.mask

    def get(self, net):
        if net in self.values:
            return self.values[net]
        if net in self.logic:
            name, code = self.logic[net]
            inputs = {pin: self.get(other) for pin, other in self.cells[name][1].items() if pin not in OUTPUTS}
            value = eval(code, {}, inputs) & self.mask
        else:
            value = self.random.getrandbits(PATTERNS)
        self.values[net] = value
        return value

    def find(self, value, near=None):
        """Nets that carry a value, nearest first when a place is given."""
        found = [net for net in self.logic if self.get(net) == value]
        return found


def flop(cells, register):
    names = [name for name in cells if name.split("$")[0] == register and "$" in name]
    if len(names) != 1:
        fail(f"register {register}: {len(names)} flops in the netlist")
    return names[0]


EARLY = re.compile(r"u_binning\.u_skid\.|u_list_builder\.u_writer\.m_axi_")


def clock_root(cells, values, net):
    """The port that a clock net comes from, through the tree's buffers and gates."""
    while net in values.driver:
        name, pin = values.driver[net]
        master, pins = cells[name]
        if master.startswith(("BUF", "CKINV", "INV", "HB")):
            net = pins["A"]
        elif master.startswith("ICG"):
            net = pins["CLK"]
        else:
            return net
    return net


def chain_ends(cells, values):
    """For each chain, its last flop, that flop's QN net and the load on the way to scan_out."""
    ends = {}
    for chain in range(16):
        net = f"scan_out[{chain}]"
        load = None
        while True:
            if net not in values.driver:
                fail(f"scan_out[{chain}] is not traced to a flop")
            name, pin = values.driver[net]
            master, pins = cells[name]
            if pin == "QN":
                break
            if not master.startswith(("BUF", "HB")):
                fail(f"scan_out[{chain}] passes {master} {name}")
            load = (name, "A")
            net = pins["A"]
        if load is None:
            fail(f"scan_out[{chain}] is driven by its flop without a buffer")
        ends[chain] = (name, net, load)
    return ends


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--used", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    cells = read_netlist(arguments.netlist)
    places = read_placement(arguments.def_file)
    functions = read_functions(arguments.liberty)
    values = Patterns(cells, functions, seed=16)
    mask = values.mask
    report = []

    def qn(register):
        return cells[flop(cells, register)][1]["QN"]

    def state(register, value):
        values.set(qn(register), mask ^ value)

    def where(name):
        if name not in places:
            fail(f"{name} is not placed")
        return places[name][:2]

    def only(label, nets):
        if len(nets) != 1:
            fail(f"{label}: {len(nets)} nets carry it ({' '.join(nets[:6])})")
        return nets[0]

    # Register slave states: the CTRL read in half the patterns
    read_address = []
    for _ in range(PATTERNS):
        draw = values.random.random()
        if draw < 0.5:
            read_address.append(1)
        elif draw < 0.8:
            read_address.append(1 ^ (1 << values.random.randrange(10)))
        else:
            read_address.append(values.random.getrandbits(10))
    for bit in range(2, 12):
        state(f"u_regs.read_address[{bit}]",
              sum(1 << k for k in range(PATTERNS) if (read_address[k] >> (bit - 2)) & 1))
    ctrl_read = sum(1 << k for k in range(PATTERNS) if read_address[k] == 1)

    # Setup states: zero area in a quarter of the patterns
    zero = values.random.getrandbits(PATTERNS) & values.random.getrandbits(PATTERNS)
    for bit in range(34):
        state(f"u_binning.u_setup.stage4_area[{bit}]", values.random.getrandbits(PATTERNS) & ~zero)

    def value_of(register):
        return mask ^ values.get(qn(register))

    negative = value_of("u_binning.u_setup.stage4_area[33]")
    front_ccw = value_of("u_binning.u_setup.pass_front_ccw")
    cull_back = value_of("u_binning.u_setup.pass_cull_back")
    off_target = value_of("u_binning.u_setup.stage4_off_target")
    error = value_of("u_binning.u_setup.stage4_error")
    marker = value_of("u_binning.u_setup.stage4_marker")
    front_facing = negative ^ front_ccw
    culled = zero | (cull_back & (mask ^ front_facing)) | off_target

    # Register slave anchors
    config_flop = flop(cells, "u_regs.config_cull_back")
    config_pins = cells[config_flop][1]
    next_driver = values.driver[config_pins["D"]][0]
    master, pins = cells[next_driver]
    if not master.startswith("AO33"):
        fail(f"CTRL.CULL_BACK's next state comes from {master}, not the AO33 the plan reads")
    write_data_1 = value_of("u_regs.write_data[1]")
    cull_back_bit = mask ^ values.get(config_pins["QN"])
    if pins["B1"] != pins["A1"]:
        fail("CTRL.CULL_BACK's AO33 has two reset inputs")
    if values.get(pins["A3"]) != cull_back_bit or values.get(pins["B3"]) != write_data_1:
        fail("CTRL.CULL_BACK's AO33 does not hold the register and write data bit 1 where the plan reads them")
    select = pins["B2"]
    hold = pins["A2"]
    if values.get(hold) != mask ^ values.get(select):
        fail("CTRL.CULL_BACK's AO33 select inputs are not complements")
    ctrl_read_low = only("CTRL read select, low", values.find(mask ^ ctrl_read))
    read_flop = flop(cells, "u_regs.s_axil_rdata[5]")
    read_driver, read_pin = values.driver[cells[read_flop][1]["D"]]
    if not cells[read_driver][0].startswith("INV"):
        fail(f"s_axil_rdata[5]'s next state comes from {cells[read_driver][0]}, not an inverter")
    read_input = cells[read_driver][1]["A"]
    report += [f"anchor  CTRL write select {select}, complement {hold}, slave out of reset {pins['A1']}",
               f"anchor  CTRL read select, low {ctrl_read_low}",
               f"anchor  s_axil_rdata[5] next state through {read_driver}, input {read_input}"]

    # Setup anchors: the culled term and the queue's drop input
    pass_flop = flop(cells, "u_binning.u_setup.pass_cull_back")
    pass_pins = cells[pass_flop][1]
    culled_nets = values.find(culled) + values.find(mask ^ culled)
    joins = []
    for net in culled_nets:
        polarity = values.get(net) == culled
        for name, pin in values.loads.get(net, []):
            joins.append((net, polarity, name, pin))
    # A culled net driven by another join's gate is a later copy
    join_gates = {join[2] for join in joins}
    joins = [join for join in joins if values.driver[join[0]][0] not in join_gates]
    queue_joins = [join for join in joins if join[2].startswith("u_binning.u_queue.")]
    counter_joins = [join for join in joins if join[2].startswith("u_binning.u_setup.")]
    if len(queue_joins) != 1 or len(counter_joins) != 1:
        fail(f"culled: {len(queue_joins)} queue loads and {len(counter_joins)} setup loads, against one each")
    queue_net, queue_culled_high, queue_gate, _ = queue_joins[0]
    counter_net, counter_culled_high, counter_gate, counter_pin = counter_joins[0]

    # The queue's drop gate also reads the error flag; the new term joins there
    queue_pins = cells[queue_gate][1]
    error_inputs = [(pin, net) for pin, net in queue_pins.items()
                    if pin not in OUTPUTS and values.get(net) in (error, mask ^ error)]
    if len(error_inputs) != 1:
        fail(f"{queue_gate}: {len(error_inputs)} error inputs")
    error_pin, error_net = error_inputs[0]
    error_high = values.get(error_net) == error
    report += [f"anchor  culled at the queue {queue_gate} ({'high' if queue_culled_high else 'low'}), "
               f"error input {error_pin} on {error_net} ({'high' if error_high else 'low'})",
               f"anchor  culled at the counter {counter_gate}/{counter_pin} on {counter_net} "
               f"({'high' if counter_culled_high else 'low'})"]

    # Spares
    spares = {}
    for name, (x, y, master) in places.items():
        match = re.match(r"spare_c(\d\d)_([a-z0-9]+)_(\d)$", name)
        if match:
            spares.setdefault(match.group(2), []).append((name, x, y))
    taken = set()

    def take(kind, near, label):
        x0 = sum(x for x, _ in near) / len(near)
        y0 = sum(y for _, y in near) / len(near)
        free = [(abs(x - x0) + abs(y - y0), name) for name, x, y in spares.get(kind, []) if name not in taken]
        if not free:
            fail(f"no free spare {kind}")
        distance, name = min(free)
        taken.add(name)
        report.append(f"spare   {name:22s} {label}, {distance:.1f} um from its inputs' and loads' centre")
        return name

    # Nets with a copy of the triangle's sign near the cull logic
    # Pairs of a sign copy and the pass copy of FRONT_CCW whose XOR gives the
    # wanted polarity of front-facing, from either polarity of the sign
    front_ccw_high = values.find(front_ccw)

    def sign_pairs(facing_high, near, label):
        pairs = []
        for sign_high in (False, True):
            ccw_high = sign_high == facing_high
            ccw_nets = front_ccw_high if ccw_high else [front_ccw_low]
            if not ccw_nets:
                continue
            for distance, net in nets_near(negative if sign_high else mask ^ negative, near):
                pairs.append((net, ccw_nets[0], distance))
        if not pairs:
            fail(f"{label}: no copy of the triangle's sign within {SIGN_REACH} um")
        return pairs

    def nets_near(value, near):
        x0, y0 = near
        candidates = []
        for net in sign_tree:
            if values.get(net) != value:
                continue
            name, _ = values.driver[net]
            x, y = where(name)
            candidates.append((abs(x - x0) + abs(y - y0), net))
        return [(distance, net) for distance, net in sorted(candidates) if distance <= SIGN_REACH]

    # Copies of the sign are the nets of the flop's buffer and inverter tree alone,
    # since other nets that carry it may lie behind the queue's gates that the new
    # terms join
    sign_tree = {qn("u_binning.u_setup.stage4_area[33]")}
    pending = list(sign_tree)
    while pending:
        net = pending.pop()
        for name, pin in values.loads.get(net, []):
            load_master, load_pins = cells[name]
            output = load_pins.get("Y")
            if pin == "A" and load_master.startswith(("BUF", "INV", "HB")) and output and output not in sign_tree:
                sign_tree.add(output)
                pending.append(output)

    regs_place = [where(config_flop), where(read_flop), where(next_driver)]
    # The XOR stands between the base layout's cull gate and the nearest copy of
    # the triangle's sign
    facing_place = [where(values.driver[queue_net][0]), where(flop(cells, "u_binning.u_setup.pass_front_ccw"))]
    x0 = sum(x for x, _ in facing_place) / 2
    y0 = sum(y for _, y in facing_place) / 2
    nearest_copy = min((abs(where(values.driver[net][0])[0] - x0) + abs(where(values.driver[net][0])[1] - y0), net)
                       for net in sign_tree)
    facing_place.append(where(values.driver[nearest_copy[1]][0]))
    setup_place = [where(queue_gate), where(counter_gate), where(pass_flop)]

    config_q = "cull_front_config"
    config_qn = "cull_front_config_n"
    pass_qn = "cull_front_pass_n"
    moves = []

    # CTRL bit 5: hold mux on the complements, synchronous reset, read-back
    config_spare = take("flop", [where(config_flop)], "CTRL.CULL_FRONT")
    mux_spare = take("ao22", regs_place, "CTRL.CULL_FRONT hold mux, low")
    reset_spare = take("inv", regs_place, "register slave reset, high")
    next_spare = take("nor2", regs_place, "CTRL.CULL_FRONT next state")
    q_spare = take("inv", regs_place, "CTRL.CULL_FRONT, high")
    read_spare = take("oa21", [where(read_driver)], "s_axil_rdata[5] read-back")
    write_data_5 = qn("u_regs.write_data[5]")
    moves += [
        (config_spare, "QN", config_qn),
        (config_spare, "D", "cull_front_config_next"),
        (config_spare, "CLK", config_pins["CLK"]),
        (mux_spare, "A1", hold), (mux_spare, "A2", config_qn),
        (mux_spare, "B1", select), (mux_spare, "B2", write_data_5),
        (mux_spare, "Y", "cull_front_config_hold_n"),
        (reset_spare, "A", pins["A1"]), (reset_spare, "Y", "cull_front_slave_reset"),
        (next_spare, "A", "cull_front_slave_reset"), (next_spare, "B", "cull_front_config_hold_n"),
        (next_spare, "Y", "cull_front_config_next"),
        (q_spare, "A", config_qn), (q_spare, "Y", config_q),
        (read_spare, "A1", ctrl_read_low), (read_spare, "A2", config_qn), (read_spare, "B", read_input),
        (read_spare, "Y", "cull_front_read_n"),
        (read_driver, "A", "cull_front_read_n"),
    ]

    # The pass copy, sampled with CULL_BACK through the configuration gate
    # The register slave's clock arrives about 100 ps before the configuration
    # gate's at FF, so the copy's input takes a delay chain beside it, as the hold
    # buffers of CULL_BACK's copy do in the base layout.
    pass_spare = take("flop", [where(pass_flop)], "pass copy of CULL_FRONT")
    moves += [(pass_spare, "CLK", pass_pins["CLK"]), (pass_spare, "QN", pass_qn)]
    previous = config_q
    for index, kind in enumerate(HOLD_CHAIN, start=1):
        stage = take(kind, [places[pass_spare][:2]], f"hold delay {index} of the pass copy's input")
        net = f"cull_front_config_delay_{index}"
        if kind in ("buf", "inv"):
            moves += [(stage, "A", previous), (stage, "Y", net)]
        else:
            moves += [(stage, "A", previous), (stage, "B", previous), (stage, "Y", net)]
        previous = net
    moves.append((pass_spare, "D", previous))

    # Front-facing term, joined at the queue's error input and at the counter.
    # The counter's join stands by the culled net's driver, since that net is
    # late and its one new pin should add little wire to it.
    both_low = not error_high and not counter_culled_high
    both_high = error_high and counter_culled_high
    if not (both_low or both_high):
        fail("the queue's error input and the counter's culled input differ in polarity")
    front_ccw_low = qn("u_binning.u_setup.pass_front_ccw")
    if both_high:
        # ff = !neg ^ !ccw; joins as pcf & ff | x
        facing_net = "cull_front_facing"
        pass_q = "cull_front_pass"
        facing_spare = take("xor2", facing_place, "front-facing")
        signs = sign_pairs(True, places[facing_spare][:2], "front-facing")
        pass_q_spare = take("inv", setup_place, "pass copy, high")
        queue_spare = take("ao21", [where(queue_gate)], "queue drop, error or front cull")
        counter_spare = take("ao21", [where(values.driver[counter_net][0])], "culled count, culled or front cull")
        moves += [
            (facing_spare, "A", "@sign"), (facing_spare, "B", "@front_ccw"), (facing_spare, "Y", facing_net),
            (pass_q_spare, "A", pass_qn), (pass_q_spare, "Y", pass_q),
            (queue_spare, "A1", pass_q), (queue_spare, "A2", facing_net), (queue_spare, "B", error_net),
            (queue_spare, "Y", "cull_front_queue_error"),
            (queue_gate, error_pin, "cull_front_queue_error"),
            (counter_spare, "A1", pass_q), (counter_spare, "A2", facing_net), (counter_spare, "B", counter_net),
            (counter_spare, "Y", "cull_front_counter_culled"),
            (counter_gate, counter_pin, "cull_front_counter_culled"),
        ]
    else:
        # !ff = neg ^ !ccw; joins as (pcf_n | !ff) & x_n
        facing_net = "cull_front_facing_n"
        facing_spare = take("xor2", facing_place, "front-facing, low")
        signs = sign_pairs(False, places[facing_spare][:2], "front-facing, low")
        queue_spare = take("oa21", [where(queue_gate)], "queue keep, no error and no front cull")
        moves += [
            (facing_spare, "A", "@sign"), (facing_spare, "B", "@front_ccw"), (facing_spare, "Y", facing_net),
            (queue_spare, "A1", pass_qn), (queue_spare, "A2", facing_net), (queue_spare, "B", error_net),
            (queue_spare, "Y", "cull_front_queue_error_n"),
            (queue_gate, error_pin, "cull_front_queue_error_n"),
        ]
        # The culled net is read low here and also feeds the queue, so the counter's
        # term joins behind the counter's own inverter, whose output has one load
        if not cells[counter_gate][0].startswith("INV"):
            fail(f"the culled counter's input gate {counter_gate} is not an inverter")
        counter_out = cells[counter_gate][1]["Y"]
        if len(values.loads.get(counter_out, [])) != 1:
            fail(f"{counter_out} has {len(values.loads.get(counter_out, []))} loads, against one")
        counter_gate, counter_pin = values.loads[counter_out][0]
        term_spare = take("nor2", [where(counter_gate)], "front cull term")
        counter_spare = take("ao21", [where(counter_gate)], "culled count, culled or front cull")
        moves += [
            (term_spare, "A", pass_qn), (term_spare, "B", facing_net), (term_spare, "Y", "cull_front_term"),
            (counter_spare, "A1", "cull_front_term"), (counter_spare, "A2", "cull_front_term"),
            (counter_spare, "B", counter_out), (counter_spare, "Y", "cull_front_counter_culled"),
            (counter_gate, counter_pin, "cull_front_counter_culled"),
        ]
    report.append(f"anchor  triangle sign: {len(signs)} copies within {SIGN_REACH} um of the XOR, "
                  f"CTRL.FRONT_CCW pass copy {front_ccw_low} (low), {' '.join(front_ccw_high) or 'none'} (high)")

    # Scan: the enable of the flop beside each, and the end of the nearest chain
    # whose last flop has the same clock and is not an early-clocked port register
    moves += [(config_spare, "SE", config_pins["SE"]), (pass_spare, "SE", pass_pins["SE"])]
    chains = chain_ends(cells, values)
    for spare, neighbour in ((config_spare, config_flop), (pass_spare, pass_flop)):
        clock = clock_root(cells, values, cells[neighbour][1]["CLK"])
        x0, y0 = places[spare][:2]
        choices = []
        for chain, (last, end_net, end_load) in chains.items():
            if clock_root(cells, values, cells[last][1]["CLK"]) != clock or EARLY.search(last):
                continue
            x, y = where(last)
            choices.append((abs(x - x0) + abs(y - y0), chain, last, end_net, end_load))
        if not choices:
            fail(f"{spare}: no chain ends on a flop of {clock}")
        distance, chain, last, end_net, end_load = min(choices)
        del chains[chain]
        load_cell, load_pin = end_load
        spare_out = config_qn if spare == config_spare else pass_qn
        moves += [(spare, "SI", end_net), (load_cell, load_pin, spare_out)]
        report.append(f"scan    {spare} ends chain {chain} after {last} ({clock}), {distance:.1f} um")

    with open(arguments.plan, "w") as plan:
        plan.write("# Pin moves of release 1.6's front-face culling, made by flow/cull_front_plan.py\n")
        plan.write(f"# from {arguments.netlist}\n")
        for instance, pin, net in moves:
            plan.write(f"eco_move {{{instance}}} {pin} {{{net}}}\n")
        plan.write("set eco_sign_nets {" + " ".join(f"{{{{{sign}}} {{{ccw}}} {distance:.1f}}}" for sign, ccw, distance in signs) + "}\n")
        plan.write(f"set eco_flops {{{{{config_spare}}} {{{config_flop}}} {{{pass_spare}}} {{{pass_flop}}}}}\n")
        plan.write(f"set eco_watch {{{{{config_spare}/D}} {{{pass_spare}/D}} {{{read_flop}/D}} "
                   f"{{{queue_gate}/{error_pin}}} {{{counter_gate}/{counter_pin}}}}}\n")
    with open(arguments.used, "w") as used:
        used.write("# Spares that release 1.6's front-face culling takes, made by flow/cull_front_plan.py\n")
        used.write("\n".join(sorted(taken)) + "\n")
    with open(arguments.report, "w") as text:
        text.write("\n".join(report) + "\n")
        text.write(f"moves   {len(moves)} pin moves, {len(taken)} spares\n")
    print("\n".join(report))
    print(f"cull-front plan: {len(moves)} pin moves on {len(taken)} spares")


if __name__ == "__main__":
    main()
