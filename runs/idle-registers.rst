Idle registers
==============

Release 1.2 left 1,938 flops on a plain clock, 2.65 mW of the standard cells'
power in release 1.0's split by cell class (run record Cells and power). This
run measured how often each group of them loads on the workload, put the groups
that pay for a clock gate behind one (commits b47efb5 and e22bee1) and counted
the result at synthesis. The rule and the break-even come from the Mures-TLR
specification, section Clock gating.


Method
------

``model/idle_registers.py`` builds the bench in the simulator with a monitor
beside it, as a new top that instantiates the unchanged testbench. At every
edge of the group's clock the monitor counts whether the group's load condition
is true, written in the instance's own signals. It then runs the workload run
of the bench (``+test=workload +latency_min=60``, seed 1) and prints the table
below, which is copied here as the script printed it on e22bee1 (b47efb5 gave
the same)::

   python3 model/idle_registers.py
   Workload run (+test=workload +latency_min=60): 18165 clk cycles, 9083 axil_clk cycles

Groups of the four banks and the four block RAMs are one row each, with the
range over the instances. A free group's condition is the one that a gate would
need, so a one-bit flag loaded every cycle shows 100%. The twelve SRAM clock
pins are listed at the end with the enables of their gates. Break-even is the
smallest group whose gate saves more than it draws at the row's mean rate, and
the saving is that of the row's flops less its gates, in uW at TT, from the
kit's clock-pin energies (0.83 fJ a flop, 1.31 fJ a disabled and 2.87 fJ an
enabled ICGx5 each cycle). A negative saving is what a gate would cost.

============================================  ======================================  =====  ========  ============  ==========  ===========  =====
Instance                                      Group                                   Flops  Clock     Load rate     Break-even  Saving (uW)  State
============================================  ======================================  =====  ========  ============  ==========  ===========  =====
u_list_builder.g_bank[*].u_bank               read stage fields                       36     clk       37.3-37.7%    3.6         12.0         gated
u_list_builder.g_bank[*].u_bank               loop stage fields                       76     clk       37.3-37.7%    3.6         34.2         gated
u_list_builder.g_bank[*].u_bank               forwarding copy                         292    clk       37.2-37.5%    3.6         154.8        gated
u_list_builder.g_bank[*].u_bank               older forwarding copy                   284    clk       37.1-37.5%    3.6         150.5        gated
u_list_builder.g_bank[*].u_bank               action record fields                    236    clk       37.3-37.7%    3.6         123.3        gated
u_list_builder.g_bank[*].u_bank               allocator                               192    clk       9.0-9.5%      1.9         148.9        gated
u_list_builder.g_bank[*].u_bank               stage commands                          16     clk       95.4-95.4%    72.1        -11.3        free
u_list_builder.g_bank[*].u_bank               held, forward and older valid           12     clk       100.0-100.0%  never       -12.3        free
u_list_builder.g_bank[*].u_bank               action flags and events                 40     clk       100.0-100.0%  never       -12.3        free
u_list_builder                                step skid entry 0                       65     clk       45.3%         4.4         29.5         gated
u_list_builder                                step skid entry 1                       65     clk       45.3%         4.4         29.5         gated
u_list_builder                                list base                               27     clk       0.0%          1.6         22.7         gated
u_list_builder.u_sequencer                    state and counter                       11     clk       5.3%          1.8         7.8          gated
u_list_builder                                primitive index stages                  48     clk       95.4%         72.1        -1.0         free
u_list_builder                                action primitive index                  24     clk       100.0%        never       -3.1         free
u_list_builder                                pass end stages                         2      clk       95.4%         72.1        -2.9         free
u_list_builder                                skid pointers and pass end hold         5      clk       100.0%        never       -3.1         free
u_list_builder.u_sequencer                    pass done                               1      clk       100.0%        never       -3.1         free
u_list_builder.u_writer                       address channel registers               40     clk       34.3%         3.4         21.4         free
u_list_builder.u_writer                       data channel registers                  144    clk       62.8%         7.4         45.3         free
u_list_builder.u_writer                       channel progress and outstanding count  24     clk       79.9%         15.2        1.6          free
u_list_builder.u_writer                       channel and response flags              8      clk       100.0%        never       -3.1         free
u_list_builder.u_writer.u_queue               write queue pointers                    13     clk       44.8%         4.4         4.2          free
u_list_builder.u_buffer.g_ram[*].u_queue      request queue pointers                  40     clk       74.9-75.7%    12.0        -1.8         free
u_list_builder.u_buffer.g_ram[*].u_data       word FIFO pointers                      40     clk       52.3-53.1%    5.4         7.8          free
u_list_builder.u_buffer.g_ram[*].u_index      index FIFO pointers                     28     clk       5.2-5.3%      1.8         17.7         free
u_list_builder.u_buffer.g_ram[*]              read progress and return flags          16     clk       100.0-100.0%  never       -12.3        free
u_binning.u_setup                             pass configuration                      16     clk       0.0%          1.6         12.9         gated
u_binning.u_setup                             stage valids and events                 6      clk       100.0%        never       -3.1         free
u_binning.u_skid                              ready, capture valid and skid control   9      clk       100.0%        never       -3.1         free
u_binning.u_queue                             queue pointers                          10     clk       92.7%         45.2        -2.3         free
u_binning.u_queue                             credit count                            4      clk       92.1%         41.4        -2.6         free
u_binning.u_walker                            walker and step valids                  3      clk       100.0%        never       -3.1         free
u_regs                                        write address                           10     axil_clk  0.1%          1.6         3.8          gated
u_regs                                        write data and strobes                  36     axil_clk  0.1%          1.6         15.3         gated
u_regs                                        read address                            10     axil_clk  7.2%          1.8         3.4          gated
u_regs                                        read data                               32     axil_clk  7.2%          1.8         12.5         gated
u_regs                                        handshake flags and interrupt           6      axil_clk  100.0%        never       -1.5         free
u_regs                                        reset seen                              1      axil_clk  100.0%        never       -1.5         free
u_regs                                        clear toggles seen                      5      clk       0.0%          1.6         3.1          gated
u_regs                                        sticky status                           4      clk       100.0%        never       -3.1         free
u_core_reset                                  reset synchronizer                      2      clk       100.0%        never       -3.1         free
u_axil_reset                                  reset synchronizer                      2      axil_clk  100.0%        never       -1.5         free
u_list_builder.g_bank[*].u_bank.u_state_ram   state RAM rclk                          0      clk       38.9-39.7%                             SRAM
u_list_builder.g_bank[*].u_bank.u_state_ram   state RAM wclk                          0      clk       37.1-37.5%                             SRAM
u_list_builder.u_buffer.g_ram[*].u_block_ram  block RAM clk                           0      clk       72.3-73.3%                             SRAM
============================================  ======================================  =====  ========  ============  ==========  ===========  =====

Every group with a rate of at most 75% and more flops than its break-even is
gated, except the write master's address and data registers and the pointers of
the word, index and write queues. Their load conditions contain
``m_axi_awready`` or ``m_axi_wready`` straight from the pins, which kept only
+22.0 ps at SS in release 1.2, and the write master's registers sit on the
early east branch, whose insertion the output budget bounds. Together they
would save about 0.1 mW by these figures, which a layout trial can weigh
against their timing.


Change
------

Thirty-four gates, each behind ``clock_gate`` with ``scan_en`` on the test
enable, as the specification lists them. The allocator and the pass sequencer,
which have a synchronous reset, keep their gates open while ``rst_n`` is low.
No enable depends on the state RAM's read data: an append that the pool drops
still opens the gates of the allocator and the forwarding copy, and the drop
stays in the registers' data logic.

The first coverage run on b47efb5 gave 99.66% of branches. The one branch left
was the hold arm of the pass sequencer's test for the pass end in the running
state, which its gate no longer lets the state reach::

   rtl/pass_sequencer.sv:56	pass_sequencer	else	if (pass_end)

Commit e22bee1 moves the running state to the flush at every edge that the gate
passes, which is the same behaviour, and the next run covered every branch.


Results
-------

Synthesis (``make build/flow/synth/tiler.v``, 4 threads) of commit 23a0ee9,
which has the SRAM clock gates, and of commits b47efb5 and e22bee1. The flop counts come
from ``python3 model/idle_registers.py --netlist`` on each netlist, which
follows every flop's clock net to a gate's output::

   build/flow/synth/tiler.v: 13216 flops, 12671 behind a clock gate, 545 on a plain clock, 300 clock gates
     u_list_builder: 6932 gated, 498 plain

=====================================  ==============  ==============  ==============
Figure                                 23a0ee9         b47efb5         e22bee1
=====================================  ==============  ==============  ==============
cells                                  48,662          48,410          48,146
flops                                  13,216          13,216          13,216
flops behind a clock gate              11,278          12,671          12,671
flops on a plain clock                 1,938           545             545
clock gates                            266             300             300
cell area (um2)                        10,314          10,264          10,252
worst setup slack estimate (ps)        -394.9          -394.9          -394.9
=====================================  ==============  ==============  ==============

The worst slack is synthesis's estimate with ideal clocks and no repair, on the
same path in both (``forward_full`` into 64 ``wmask_in`` pins of a state RAM
through one NAND2), which layout buffers. The cells fall by 252 at b47efb5,
because the groups' hold multiplexers go. The one-line change of e22bee1 moved
the count by another 264 cells spread over every module, unchanged ones
included (``tri_setup`` 9,439 to 9,395), which is the scatter of synthesis
rather than a saving. Of the 545 plain flops, 498 lie in the list
builder (the write master's 226, the banks' 68 flags and commands, the block
buffer's 124 and the list builder's own 80), 32 in the front end, 11 in the
register slave and 4 in the reset synchronizers.

By the clock-pin energies above the gates save about 0.76 mW at the workload.
This is an estimate that leaves out the clock wire and the tree's buffers. The
trial of the SRAM clock gates gave 51.99 mW (estimate) on its layout, so the
release would come to about 51.2 mW against the target of 55.0 mW, until the
sign-off's power check of a new layout measures it.


Checks
------

``signoff run signoff/tiler.toml -j 3 --only lock,design,bench`` on the RTL of
b47efb5 and again on e22bee1, with the same figures::

   PASS  bench        15 of 15 items passed, 76 s
   figures: bench_tri_per_kcycle=965 bench_cycles=18164

``python3 model/idle_registers.py --ports build/before``, with commit 23a0ee9
checked out in ``build/before``, builds the bench with a monitor that prints
every output port at every core edge, for both RTLs, and compares the traces of
all eleven bench runs. On b47efb5 and on e22bee1 every run gave the same values
in every cycle, from 5,705 to 81,213 cycles. With the older forwarding copy's enable tied low in a
copy of the RTL, six of the eleven runs differed (the first from cycle 169 of
the workload) and the bench failed them, so the comparison sees a fault.

``make reset-outputs`` with the synthesized netlist of b47efb5::

   PASS  reset outputs: 11 control outputs of the RTL known over 1623 samples after 3 resets
   PASS  reset outputs: 11 control outputs of the netlist known over 1623 samples after 3 resets

``signoff run signoff/tiler.toml -j 3 --only coverage,mutants`` on e22bee1::

   PASS  coverage     3 of 3 items passed, 124 s
   PASS  mutants      2 of 2 items passed, 551 s
           note: survivor 13 (all): rtl/clock_gate.sv:10: u_list_builder.u_buffer.g_ram[0].u_data.g_entry[0].u_gate.clk inverted at pin CLK of u_list_builder.u_writer.u_queue.g_entry[3].u_gate.u_cell
           note: survivor 93 (control): rtl/bin_bank.sv:379: u_list_builder.g_bank[2].u_bank.pool_left[13] stuck at 0 (Yosys's $dff, pin Q, bit 13 of 20)
           note: survivor 104 (control): rtl/block_buffer.sv:226: u_list_builder.u_buffer.idle stuck at 1

That is 100% of lines and branches and mutants 29 of 30 and 18 of 20, where
release 1.2 had 19 of 20. Survivors 13 and 104 are those of release 1.2 (the
verification plan). Survivor 93 is new to the draw, which moved with the text
of ``bin_bank``. No bench run has a pool with bit 13 set, so the free-block
count never depends on it. A pass with a pool of 8,193 blocks a bank and 30
dots in each of four bins, so that each bank allocates four blocks, passes
on the RTL and fails on the mutant, whose count reads 1 and runs empty after
one allocation::

   MISMATCH L2 00988078 not written, expected 80000052
   L2 image: 8320 words expected, 8296 written, 2 differ, 24 missing, 0 extra
   BENCH FAIL 5 checks failed, first: READ 02c at line 131 returned 00000067, expected 00000078

It ran from a scratch case folder with the bench's ``+cases`` argument and is
not part of the bench yet, so survivor 93 stands.


Not run
-------

No layout was built, so the sign-off's timing, power, clock, equivalence and
gate-level checks did not run, and neither did the scan shift, the clock skew,
floorplan and Vt checks. The enable budgets and the append loop's cost in the
specification, section Clock gating, are estimates until then. The synthesized
netlist was simulated only by the reset check.
