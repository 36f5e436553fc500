#!/usr/bin/env python3
"""Load rates of the register groups on the workload run of the bench.

Builds the bench with a monitor beside it that counts, for every group of
registers, the clock edges at which its load condition is true, runs the
workload and prints the groups as a reStructuredText table. The table in the
run record Idle registers was printed by this script.

Usage: python3 model/idle_registers.py [BUILD_DIR]   (default build/idle)
       python3 model/idle_registers.py --netlist NETLIST...   (flops behind gates)
       python3 model/idle_registers.py --ports OTHER_CHECKOUT   (output ports against another RTL)
"""

import json
import re
import subprocess
import sys
from pathlib import Path

# Energy a cycle at TT from the kit's TT Liberty (VDD tables, 20 ps clock slew, 0.7 V), in fJ:
# a scan flop's clock pin with its output unchanged (SDFHx1 RVT, 0.60 internal and 0.48 fF),
# and the ICGx5 LVT that every gate becomes before the tree, disabled (0.20 internal and
# 2.27 fF) and enabled (0.69 at CLK and 1.07 at GCLK added).
FLOP_ENERGY = 0.60 + 0.48 * 0.7 ** 2
GATE_OFF_ENERGY = 0.20 + 2.27 * 0.7 ** 2
GATE_ON_ENERGY = GATE_OFF_ENERGY + 0.69 + 1.07 - 0.20
CORE_GHZ = 1 / 0.9375


def break_even(rate):
    """Smallest group whose gate saves more than it draws at this load rate"""
    if rate >= 1:
        return float("inf")
    return (GATE_OFF_ENERGY * (1 - rate) + GATE_ON_ENERGY * rate) / (FLOP_ENERGY * (1 - rate))


# Instance, group, flops, clock, load condition, state after this change.
# Conditions are written in the instance's own signals.
BANK = "u_list_builder.g_bank[{b}].u_bank"
RAM = "u_list_builder.u_buffer.g_ram[{r}]"

GROUPS = []

for bank in range(4):
    path = BANK.format(b=bank)
    GROUPS += [
        (path, "read stage fields", 9, "clk", "move && command != 2'd0", "gated"),
        (path, "loop stage fields", 19, "clk", "move && read_command != 2'd0", "gated"),
        (path, "forwarding copy", 73, "clk", "clear || (move && loop_append)", "gated"),
        (path, "older forwarding copy", 71, "clk", "forward_valid", "gated"),
        (path, "action record fields", 59, "clk", "move && loop_command != 2'd0", "gated"),
        (path, "allocator", 48, "clk",
         "!rst_n || clear || pass_start || (loop_append && (loop_full || !loop_owned))", "gated"),
        (path, "stage commands", 4, "clk", "!rst_n || move", "free"),
        (path, "held, forward and older valid", 3, "clk", "1'b1", "free"),
        (path, "action flags and events", 10, "clk", "1'b1", "free"),
    ]

GROUPS += [
    ("u_list_builder", "step skid entry 0", 65, "clk", "skid_push && skid_tail == 1'b0", "gated"),
    ("u_list_builder", "step skid entry 1", 65, "clk", "skid_push && skid_tail == 1'b1", "gated"),
    ("u_list_builder", "list base", 27, "clk", "pass_start", "gated"),
    ("u_list_builder.u_sequencer", "state and counter", 11, "clk",
     "!rst_n || state != 3'd1 || pass_end", "gated"),
    ("u_list_builder", "primitive index stages", 48, "clk", "move", "free"),
    ("u_list_builder", "action primitive index", 24, "clk", "1'b1", "free"),
    ("u_list_builder", "pass end stages", 2, "clk", "!rst_n || move", "free"),
    ("u_list_builder", "skid pointers and pass end hold", 5, "clk", "1'b1", "free"),
    ("u_list_builder.u_sequencer", "pass done", 1, "clk", "1'b1", "free"),
    ("u_list_builder.u_writer", "address channel registers", 40, "clk", "aw_issue", "free"),
    ("u_list_builder.u_writer", "data channel registers", 144, "clk", "w_issue", "free"),
    ("u_list_builder.u_writer", "channel progress and outstanding count", 24, "clk",
     "!rst_n || aw_issue || w_finish || pop || b_fire", "free"),
    ("u_list_builder.u_writer", "channel and response flags", 8, "clk", "1'b1", "free"),
    ("u_list_builder.u_writer.u_queue", "write queue pointers", 13, "clk",
     "!rst_n || (|push_valid) || pop", "free"),
]

for ram in range(4):
    path = RAM.format(r=ram)
    GROUPS += [
        (path + ".u_queue", "request queue pointers", 10, "clk", "!rst_n || (|push_valid) || pop", "free"),
        (path + ".u_data", "word FIFO pointers", 10, "clk", "!rst_n || (|push_valid) || pop", "free"),
        (path + ".u_index", "index FIFO pointers", 7, "clk", "!rst_n || (|push_valid) || pop", "free"),
        (path, "read progress and return flags", 4, "clk", "1'b1", "free"),
    ]

GROUPS += [
    ("u_binning.u_setup", "pass configuration", 16, "clk", "sample_config", "gated"),
    ("u_binning.u_setup", "stage valids and events", 6, "clk", "1'b1", "free"),
    ("u_binning.u_skid", "ready, capture valid and skid control", 9, "clk", "1'b1", "free"),
    ("u_binning.u_queue", "queue pointers", 10, "clk", "!rst_n || in_write || out_take", "free"),
    ("u_binning.u_queue", "credit count", 4, "clk", "!rst_n || release_taken || out_take || in_drop", "free"),
    ("u_binning.u_walker", "walker and step valids", 3, "clk", "1'b1", "free"),
    ("u_regs", "write address", 10, "axil_clk", "s_axil_awvalid && s_axil_awready", "gated"),
    ("u_regs", "write data and strobes", 36, "axil_clk", "s_axil_wvalid && s_axil_wready", "gated"),
    ("u_regs", "read address", 10, "axil_clk", "s_axil_arvalid && s_axil_arready", "gated"),
    ("u_regs", "read data", 32, "axil_clk", "read_perform", "gated"),
    ("u_regs", "handshake flags and interrupt", 6, "axil_clk", "1'b1", "free"),
    ("u_regs", "reset seen", 1, "axil_clk", "1'b1", "free"),
    ("u_regs", "clear toggles seen", 5, "clk",
     "(|status_clear_change) || counter_clear_change", "gated"),
    ("u_regs", "sticky status", 4, "clk", "1'b1", "free"),
    ("u_core_reset", "reset synchronizer", 2, "clk", "1'b1", "free"),
    ("u_axil_reset", "reset synchronizer", 2, "axil_clk", "1'b1", "free"),
]


# The twelve SRAM clock gates, counted as groups without flops
for bank in range(4):
    path = BANK.format(b=bank) + ".u_state_ram"
    GROUPS += [
        (path, "state RAM rclk", 0, "clk", "read_enable", "SRAM"),
        (path, "state RAM wclk", 0, "clk", "write_enable", "SRAM"),
    ]
for ram in range(4):
    GROUPS.append((RAM.format(r=ram) + ".u_block_ram", "block RAM clk", 0, "clk", "enable", "SRAM"))


def monitor_source():
    lines = [
        "// Generated by model/idle_registers.py: load-condition counters beside the bench",
        "module idle_monitor;",
        "",
        "  tiler_tb tb ();",
        "",
        "  longint core_cycles = 0;",
        "  longint axil_cycles = 0;",
        f"  longint loads [{len(GROUPS)}];",
        "",
        "  initial",
        f"    for (int i = 0; i < {len(GROUPS)}; i++)",
        "      loads[i] = 0;",
        "",
        "  always @(posedge tb.dut.clk)",
        "    core_cycles <= core_cycles + 1;",
        "",
        "  always @(posedge tb.dut.axil_clk)",
        "    axil_cycles <= axil_cycles + 1;",
        "",
    ]
    for number, (path, _, _, clock, condition, _) in enumerate(GROUPS):
        prefix = f"tb.dut.{path}."
        expression = re.sub(r"(?<![\w.'])([a-z_][a-z_0-9]*)(?![\w(])",
                            lambda m: prefix + m.group(1), condition)
        lines += [f"  always @(posedge tb.dut.{clock})",
                  f"    if ({expression})",
                  f"      loads[{number}] <= loads[{number}] + 1;", ""]
    lines += ["  final begin",
              '    $display("IDLE cycles clk %0d axil_clk %0d", core_cycles, axil_cycles);',
              f"    for (int i = 0; i < {len(GROUPS)}; i++)",
              '      $display("IDLE group %0d loads %0d", i, loads[i]);',
              "  end", "", "endmodule", ""]
    return "\n".join(lines)


def netlist_counts(netlist):
    """Flops of a synthesized netlist on a gated and on a plain clock, by top-level instance"""
    text = Path(netlist).read_text()
    cells = re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S)
    gated_nets = set()
    flops = []
    for master, name, pins in cells:
        connections = dict(re.findall(r"\.(\w+)\(\s*(\\\S+|[\w\[\]]+)\s*\)", pins))
        if master.startswith("ICG"):
            gated_nets.add(connections["GCLK"])
        elif master.startswith("DFF"):
            flops.append((name.lstrip("\\"), connections["CLK"]))
    split = {}
    for name, clock in flops:
        top = name.split(".")[0] if "." in name else name.split("/")[0]
        top = top if top.startswith("u_") else "tiler"
        entry = split.setdefault(top, [0, 0])
        entry[0 if clock in gated_nets else 1] += 1
    gated = sum(g for g, _ in split.values())
    free = sum(f for _, f in split.values())
    print(f"{netlist}: {len(flops)} flops, {gated} behind a clock gate, {free} on a plain clock, "
          f"{len(gated_nets)} clock gates")
    for top, (g, f) in sorted(split.items()):
        print(f"  {top}: {g} gated, {f} plain")


def verilate(build, top, sources):
    models = sorted(str(p) for p in Path("tb/macros").glob("*.sv")) + \
        sorted(str(p) for p in Path("tb/cells").glob("*.sv"))
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal",
               "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD",
               "-Wno-ZERODLY", "--x-initial", "unique", "--x-assign", "unique", "-Itb", "-Irtl",
               "-j", "3", "--top-module", top, "--Mdir", str(build / "obj"), "-o", top,
               *models, *sources]
    subprocess.run(command, check=True, stdout=open(build / "build.log", "w"), stderr=subprocess.STDOUT)
    return build / "obj" / top


def compare_ports(before_root, build):
    """Every output port in every cycle of every bench run, on this RTL and on another"""
    design = json.load(open("design.json"))
    period = design["clocks"][0]["period_ns"]
    outputs = re.findall(r"output\s+logic\s*(?:\[[^\]]*\])?\s*(\w+)", Path("rtl/tiler.sv").read_text())
    monitor = ["// Generated by model/idle_registers.py: output ports at every core edge",
               "module port_monitor;", "", "  tiler_tb tb ();", "", "  longint cycle = 0;", "",
               "  always @(posedge tb.dut.clk) begin",
               "    cycle <= cycle + 1;",
               '    $display("PORTS %0d ' + " ".join("%h" for _ in outputs) + '", cycle, '
               + ", ".join(f"tb.dut.{name}" for name in outputs) + ");",
               "  end", "", "endmodule", ""]
    binaries = {}
    for label, root in (("after", Path(".")), ("before", Path(before_root))):
        folder = build / label
        folder.mkdir(parents=True, exist_ok=True)
        (folder / "port_monitor.sv").write_text("\n".join(monitor))
        files = [str(root / f) for f in design["files"]]
        binaries[label] = verilate(folder, "port_monitor", files + design["bench"]["files"]
                                   + [str(folder / "port_monitor.sv")])
    status = 0
    for arguments in design["bench"]["plusargs"]:
        traces = {}
        for label, binary in binaries.items():
            run = subprocess.run([str(binary), "+verilator+seed+1", *arguments.split(),
                                  f"+period_ns={period}"], capture_output=True, text=True)
            traces[label] = [l for l in run.stdout.splitlines() if l.startswith("PORTS ")]
            traces[label + " verdict"] = "BENCH PASS" in run.stdout
        same = traces["after"] == traces["before"]
        first = next((i for i, (a, b) in enumerate(zip(traces["after"], traces["before"])) if a != b), None)
        print(f"{arguments}: {len(traces['after'])} and {len(traces['before'])} cycles, "
              f"{'identical' if same else f'differ from cycle {first}'}, "
              f"bench {'pass' if traces['after verdict'] else 'FAIL'} and "
              f"{'pass' if traces['before verdict'] else 'FAIL'}")
        status |= not same
    sys.exit(status)


def main():
    if len(sys.argv) > 2 and sys.argv[1] == "--ports":
        compare_ports(sys.argv[2], Path(sys.argv[3] if len(sys.argv) > 3 else "build/idle/ports"))
        return
    if len(sys.argv) > 2 and sys.argv[1] == "--netlist":
        for netlist in sys.argv[2:]:
            netlist_counts(netlist)
        return
    build = Path(sys.argv[1] if len(sys.argv) > 1 else "build/idle")
    build.mkdir(parents=True, exist_ok=True)
    design = json.load(open("design.json"))
    workload = next(p for p in design["bench"]["plusargs"] if "test=workload" in p)
    period = design["clocks"][0]["period_ns"]

    (build / "idle_monitor.sv").write_text(monitor_source())
    models = sorted(str(p) for p in Path("tb/macros").glob("*.sv")) + \
        sorted(str(p) for p in Path("tb/cells").glob("*.sv"))
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal",
               "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD",
               "-Wno-ZERODLY", "--x-initial", "unique", "--x-assign", "unique", "-Itb", "-Irtl",
               "-j", "3", "--top-module", "idle_monitor", "--Mdir", str(build / "obj"), "-o", "idle",
               *models, *design["files"], *design["bench"]["files"], str(build / "idle_monitor.sv")]
    subprocess.run(command, check=True, stdout=open(build / "build.log", "w"), stderr=subprocess.STDOUT)
    run = subprocess.run([str(build / "obj" / "idle"), "+verilator+seed+1", *workload.split(),
                          f"+period_ns={period}"], capture_output=True, text=True)
    (build / "run.log").write_text(run.stdout + run.stderr)
    if "BENCH PASS" not in run.stdout:
        sys.exit("idle_registers: the workload run did not pass, see " + str(build / "run.log"))

    found = re.search(r"IDLE cycles clk (\d+) axil_clk (\d+)", run.stdout)
    cycles = {"clk": int(found.group(1)), "axil_clk": int(found.group(2))}
    loads = {int(n): int(v) for n, v in re.findall(r"IDLE group (\d+) loads (\d+)", run.stdout)}

    # Instances of one module with one group join into one row
    rows = {}
    for number, (path, group, flops, clock, _, state) in enumerate(GROUPS):
        module = re.sub(r"\[\d\]", "[*]", path)
        key = (module, group)
        row = rows.setdefault(key, [0, 0, [], clock, state])
        row[0] += 1
        row[1] += flops
        row[2].append(loads[number] / cycles[clock])

    print(f"Workload run ({workload}): {cycles['clk']} clk cycles, {cycles['axil_clk']} axil_clk cycles")
    print()
    header = ("Instance", "Group", "Flops", "Clock", "Load rate", "Break-even", "Saving (uW)", "State")
    table = []
    for (module, group), (count, flops, rates, clock, state) in rows.items():
        if len(rates) == 1:
            rate = f"{100 * rates[0]:.1f}%"
        else:
            rate = f"{100 * min(rates):.1f}-{100 * max(rates):.1f}%"
        mean = sum(rates) / len(rates)
        ghz = CORE_GHZ if clock == "clk" else CORE_GHZ / 2
        if flops:
            even = break_even(mean)
            even_text = f"{even:.1f}" if even != float("inf") else "never"
            saving = count * ((flops / count) * FLOP_ENERGY * (1 - mean) - GATE_OFF_ENERGY * (1 - mean)
                              - GATE_ON_ENERGY * mean) * ghz
            saving_text = f"{saving:.1f}"
        else:
            even_text = saving_text = ""
        table.append((module, group, str(flops), clock, rate, even_text, saving_text, state))
    widths = [max(len(r[i]) for r in table + [header]) for i in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    print(rule)
    print("  ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip())
    print(rule)
    for r in table:
        print("  ".join(c.ljust(w) for c, w in zip(r, widths)).rstrip())
    print(rule)
    gated = sum(f for (_, _, f, _, _, s) in GROUPS if s == "gated")
    free = sum(f for (_, _, f, _, _, s) in GROUPS if s == "free")
    print()
    print(f"flops newly behind gates: {gated}; left on a free clock: {free}; total {gated + free}")


if __name__ == "__main__":
    main()
