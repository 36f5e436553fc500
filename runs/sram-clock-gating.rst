SRAM clock gating trial
=======================

This run gates the clock pins of the eight SRAMs with their enables and measures
what the sign-off's power check gives for it. It is a trial build of branch
``sramgate`` on top of main at commit e70cf68, made from synthesis to the final
views, and it is evidence for a later release, not part of release 1.1. The
figures of main come from the build of main that the pending list quotes
(69.38 mW), made with the same flow and settings.

Every SRAM figure here rests on the SRAMs' typical-only views, which charge the
same energy on every clock edge, so those figures and the totals are estimates.


Cause
-----

Release 1.0 counts (section Power) puts 35.65 mW of the sign-off's power in the
SRAMs by their Liberty, with the 14.00 mW that the limits state on top. The views
of ``fakeregfile_128x64`` (``rclk``, ``wclk``) and ``fakeram7_256x32`` (``clk``)
charge 1.345 pJ on every rising and every falling edge, whatever the enables. Twelve
clock pins at 2.13 edges per ns come to 34.4 mW. In the workload the state RAMs'
``ren_in`` is high in 39% of cycles and ``wen_in`` in 37%, and the block RAMs'
``ce_in`` in 73%, so about 17 mW (estimate) went into edges on which a macro does
nothing.


Change
------

RTL
~~~

``state_ram`` now puts one ``clock_gate`` in front of ``rclk``, enabled by
``read_enable``, and one in front of ``wclk``, enabled by ``write_enable``.
``block_ram`` puts one in front of ``clk``, enabled by ``enable``. Their test
enable is ``scan_en``, as for every other gate, so both wrappers gained a
``scan_en`` port, which ``bin_bank`` and ``block_buffer`` connect.

Without an edge the macro output holds the last word read, where the models in
the testbench give X after an edge without a read. Nothing uses the output then.
A bank's loop stage takes the RAM output only in the cycle after the edge that
read it and takes its held copy while it stalls. A FLUSH or an idle loop stage
copies the word only into a forwarding register whose valid bit stays low and
into the tail and block of its action record, which a drain without a known
block never reads. The block buffer pushes read data only in the cycle after a
read (``return_valid``). The bench is built in two-state form, where those X
become random values, and it passed on release 1.0, so no such value reached
anything that it checks. With the gates in
place it passed again with the same cycle counts (18,164 cycles on the workload,
965 triangles per 1,000 cycles).

Clock tree
~~~~~~~~~~

``flow/pre_cts.tcl`` takes each SRAM clock pin off its net before the tree is
built, and ``flow/post_cts.tcl`` hangs it back on the nearest ungated register
leaf through a BUFx12f of its own. Where a clock gate drives the macro pin, the
macro now stays on the gate's output and the gate's CLK pin is taken off and
hung back instead. A pin on a plain clock net is handled as before::

   pre_cts: 12 SRAM clock pins taken off their nets, 12 through their clock gates
   pre_cts: 266 clock gates now ICGx5_ASAP7_75t_L
   post_cts: u_list_builder.g_bank\[0\].u_bank.u_state_ram.u_write_gate.u_cell/CLK on clknet_leaf_49_clk, 5.6 um away

The tree builder saw 13,039 sinks on ``clk`` in both builds, so the twelve gates
stayed outside it. In the final views each SRAM clock buffer drives one gate and
each gate drives one macro pin, and no clock cell is left without a load. The
block has 266 clock gates (254 and 12), and the twelve are ICGx5 like the gates
of the register tree.

Two flow faults
~~~~~~~~~~~~~~~

The new layout showed two faults of the flow that the layouts of main had not
met. Both were fixed in the trial's working tree only, and main keeps both
faults (listed as open in the README). The re-stitch fix gives the same chains
wherever an old latch drives its SI directly, as on the layouts of main. The
Vt recovery fix can turn down a swap that main's run kept, and it was not run
on main.

Vt recovery stopped at its last check::

   Error: vt_recovery.tcl, 428 vt: slew, capacitance or fanout misses rose from 0 to 1

The swap had moved ``hold8141``, a BUFx2 that drives nine ``wmask_in`` pins of a
state RAM (45 fF), from SLVT to RVT. Its output then had a 346.8 ps transition at
SS against the 320 ps limit, while the loads, which are all that a swap checked,
stayed under it. A swap now checks the pins of its region as well as the loads,
and the same buffer went to LVT.

The first scan shift check failed on the final DEF::

   scan_chains: chain 13: 0 scan loads after 80 flops
   FAIL  scan shift: chains not traced in .../build/flow/final/tiler.def

The first stitch's lockup latch ``scan_lockup_11`` fed the next SI through a
repair buffer (``rebuffer2119``). The re-stitch took that buffer's output as the
tap of the flop before the latch, then removed the latch and left the buffer's
input without a driver, so a new SI hung on a net that nothing drove. A flop whose
successor lies behind an old latch now keeps its own output as the tap, and the
latch's output net goes once the buffers without loads are removed. The layout
was rebuilt from the clock tree, and every figure below comes from that rebuild.


Results
-------

The sign-off ran ``bench``, ``slack``, ``electrical``, ``clocks`` and ``power``
(``-j 2``). Bench, power, electrical and clocks passed. Slack failed on one
endpoint::

   FAIL  slack        38 of 39 items passed, 1292 s
           fail setup/func/SS: -0.001688 ns (at least 0), tri_data[12] to u_binning.u_skid.capture_data[12]$_DFF_P_/D; 1 of 27392 endpoints miss, by 0.001688 ns in all
   figures: bench_tri_per_kcycle=965 bench_cycles=18164 power_mw=51.988 period_ns=0.9375 setup_slack_ns=-0.001688 hold_slack_ns=0.010556

Power at the workload (TT, ``func``, 17,029 ns) from the sign-off:

===================================  ==============  =============
Figure                               Main (e70cf68)  Trial
===================================  ==============  =============
power (mW, estimate)                 69.38           51.99
SRAMs (mW, estimate)                 49.65           32.35
SRAMs by Liberty (mW, estimate)      35.65           18.35
clock network (mW)                   4.62            4.56
sequential (mW)                      8.38            8.36
combinational (mW)                   6.73            6.72
internal (mW)                        46.41           29.14
switching (mW)                       7.90            7.77
leakage (mW)                         1.07            1.08
workload energy (nJ, estimate)       1,181.5         885.3
===================================  ==============  =============

The saving is 17.39 mW, of which 17.30 mW is SRAM power by Liberty. The standard
cells draw 19.64 mW against 19.73 mW, within the scatter between two layouts.
The twelve new gates take 0.10 mW, and the SRAM clock buffers fell from 0.25 mW
to 0.10 mW, because each now drives a gate's clock pin instead of a 25 fF macro
pin. These and the SRAMs by Liberty come from the sign-off's power by instance.

The activity file of the sign-off's power check gives these toggle rates at the
SRAM clock pins, as a share of the rate of ``clk`` (2.13 edges per ns):

=================================  ===========  =============================
Pins                               Main         Trial
=================================  ===========  =============================
state RAM ``rclk`` (4)             100%         38.9%, 39.3%, 39.0%, 39.7%
state RAM ``wclk`` (4)             100%         37.3%, 37.4%, 37.1%, 37.5%
block RAM ``clk`` (4)              100%         73.3%, 73.0%, 72.8%, 72.3%
=================================  ===========  =============================

At 1.345 pJ an edge the twelve pins now take 17.1 mW against 34.4 mW.

Sign-off slack in ns, setup and hold, with the sign-off's extraction:

================  ================  ================
Mode and corner   Main (e70cf68)    Trial
================  ================  ================
func SS           +0.0134, +0.0329  -0.0017, +0.0329
func TT           +0.1094, +0.0198  +0.0918, +0.0198
func FF           +0.1534, +0.0089  +0.1307, +0.0106
shift SS          +4.5764, +0.0329  +4.6854, +0.0329
shift TT          +4.7108, +0.0198  +4.7863, +0.0198
shift FF          +4.7848, +0.0089  +4.8423, +0.0106
================  ================  ================

Cells and clocks from ``make layout-counts`` on each build's final views:

=============================================  ==============  =============
Figure                                         Main (e70cf68)  Trial
=============================================  ==============  =============
standard cells after layout                    56,813          57,446
clock gates                                    254             266
register tree buffers (``clk``)                479             505
hold buffers                                   1,646           1,939
hold buffers on SRAM inputs                    360             621
input hold delay                               1,633           1,961
SRAM clock pin insertion at SS, mean (ps)      247.9           262.3
=============================================  ==============  =============

A timing session on each build's final views with the flow's extraction gives
the worst SRAM paths. These are not sign-off figures:

=========================================  ==============  =============
Worst slack (ps)                           Main (e70cf68)  Trial
=========================================  ==============  =============
state RAM read data, setup at SS           +142.6          +82.1
block RAM inputs, setup at SS              +25.1           +76.3
SRAM clock gate enables, setup at SS                       +73.3
state RAM inputs, hold                     +22.4           +13.6
=========================================  ==============  =============

The SRAM clock pins now arrive at SS 262.3 ps after the edge on average, against
237.5 ps for the register tree, where main had 247.9 ps against 256.0 ps. The read
of the append loop loses about 60 ps by this and keeps 82 ps. The RAM inputs gain
the time in setup and give it up in hold, which took 261 more hold buffers.

The setup miss is not an SRAM path. The input hold delay is sized after the
clock tree from each input's hold slack at FF, which was smaller on this layout,
and it came to 1,961 buffers against 1,633 in main (16 BUFx2 on ``tri_data[12]``
against 14). With its capture flop clocked 191 ps after the edge at SS, that
input then misses setup by 1.7 ps.

``make scan-shift`` passed on the rebuilt layout::

   scan_chains: 13211 flops in 16 chains of 825 to 826, 12 lockup latches
   PASS  scan shift: 16 chains, 13211 flops, 1045 bits compared at scan_out

From synthesis to the Vt recovery stage the first build took 693 s at 8 threads,
Vt recovery and the final views again 451 s, and the rebuild from the clock tree
611 s. The sign-off took 2,630 s at ``-j 2`` (bench 1,061 s, power 1,287 s,
clocks 2,627 s), the layout counts 17 s and the scan shift 10 s.


Reading
-------

On these views gating the SRAM clocks saves 17.4 mW (estimate), more than ten
times the 1.5 mW that release 1.1 needs. The views charge every edge alike, and a
real macro with its enable low draws less on such an edge than on an access, so
the saving is likely overstated. The limits' 14.00 mW of stated SRAM power does
not change with the clocks.


Not run
-------

Only the five sign-off checks above ran. Lock, design, coverage, mutants,
gate-level simulation, equivalence, crossings, placement, routing, antennas, the
power grid, IR drop, DRC and LVS did not, nor did the own checks other than the
scan shift (reset outputs, Vt mix, clock skew, floorplan), the power split by cell
class or the hand-off views. The setup miss at ``func`` SS was not repaired. The
specification (section Clock plan for the port registers), the integration notes
and the runs table still describe the SRAM clock pins without gates. A first
sign-off on the layout with the broken chain was stopped before it finished.
