Release 1.0 counts
==================

We counted the cells, hold buffers and clock trees of release 1.0 and split its
power by cell class, to see where the cells and the power go. Every figure here
comes from the views of the release run of commit 04ae691 (Release 1.0): its
final views, its sign-off report and the activity that its power check used.
Nothing was rebuilt.

The targets are in ``flow/counts.mk``. ``COUNTS_VIEWS`` names a folder of final
views and defaults to ``build/flow/final``, and the sign-off report and activity
default to this build's sign-off run. With ``...`` standing for the release
run's build folder::

    make layout-counts COUNTS_VIEWS=.../flow/final
    make power-breakdown SIGNOFF_REPORT=.../signoff/tiler/report.json
    make power-groups COUNTS_VIEWS=.../flow/final POWER_ACTIVITY=.../signoff/tiler/activity/activity.tcl
    make layout-counts-selftest COUNTS_VIEWS=.../flow/final SIGNOFF_REPORT=.../signoff/tiler/report.json

The reports are written to ``build/counts``. The layout counts took 17 s in two
sessions of the layout tool (one corner each, 2 threads), the power groups 6 to
7 minutes in the open tool with 3 threads, and the breakdown and the self-test a
few seconds.


Cells
-----

A cell's class comes from its name where our scripts or the flow's repair name
it, and otherwise from the clock network or its library cell. The register tree
is what a walk from each clock pin finds outside the early branches
(``port_clock_*``) and the SRAM clock buffers (``sram_clock_*``). Fill and tap
cells (65,716 of FILLER, FILLERxp5, DECAPx1 to DECAPx10 and TAPCELL) and the
eight SRAMs are left out, so the total is the sign-off's placed-cell count.

=======================================  ======  ==========================================
Class                                    Cells   Notes
=======================================  ======  ==========================================
hold buffers (``hold*``)                 6,487   by endpoint below
input hold delay (``input_delay_*``)     1,631   1,515 still BUFx2, 116 resized later
repair buffers (``rebuffer*``)           4,228   2,262 buffers and 1,966 inverters
register tree buffers                    991     971 on ``clk`` and 20 on ``axil_clk``
early branch buffers                     40
SRAM clock buffers                       12
scan lockup latch                        1
clock gates                              254
flops                                    13,215  13,211 scan flops, 4 reset synchronizer flops
other buffers                            449     442 port buffers, 7 slew repair buffers
logic                                    34,953  inverters and ties included
total                                    62,261
=======================================  ======  ==========================================

Hold buffers
~~~~~~~~~~~~

We follow each hold buffer's output through buffers to the first pins that are
not a buffer's input. The buffer counts as scan-in when every such pin is the SI
pin of a scan flop, functional when every one is another data pin of a flop,
SRAM when every one is an SRAM input, other when none of them is, and mixed
otherwise. For the scan-in buffers we also walk back to what drives the chain.

=================================  ============  =================================================
Endpoints                          Hold buffers  Notes
=================================  ============  =================================================
scan-in (SI of a scan flop)        5,065         5,049 on chains from a flop's QN, 12 from
                                                 ``scan_in`` pins, 4 from an inverter
functional (other flop data pins)  586
SRAM inputs                        191
other                              624           621 end at logic or inverter inputs, 3 at
                                                 output pins
mixed                              21            scan-in and logic
=================================  ============  =================================================

So 78% of the hold buffers sit on scan paths from one flop to the next.

Clock trees
~~~~~~~~~~~

Levels count the buffers, inverters and clock gates between the clock pin and a
register's clock pin, a clock gate counting as one level. The wire is the routed
length in the database. Insertion is the arrival at the register clock pins with
the flow's extraction of the final views, at each corner in a session of its
own, and without the 5% OCV derate, so it is the same early and late.

==================================  =====================  ===================  ===================
Figure                              ``clk`` register tree  ``clk`` early        ``axil_clk``
                                                           branches
==================================  =====================  ===================  ===================
register clock pins                 12,721                 318                  177
behind a clock gate                 11,071                 127                  80
levels (min, mean, max)             6, 6.5, 7              2, 7.7, 9            3, 3.5, 4
leaf nets                           810                    26                   14
leaf net fanout (min, mean, max)    1, 15.7, 29            1, 12.3, 16          8, 12.6, 18
buffers                             971                    40                   20
clock gates                         252 ICGx1              1 ICGx4              1 ICGx1
routed wire (um)                    31,437                 1,121                334
insertion at SS (ps)                330, 346.8, 366        68, 214.3, 255       169, 173.8, 179
insertion at FF (ps)                170, 182.5, 193        43, 132.7, 158       83, 86.0, 90
==================================  =====================  ===================  ===================

The register tree of ``clk`` uses BUFx8 (490), BUFx12 (361) and BUFx4 (120), all
RVT, and ``axil_clk`` BUFx12 (15), BUFx8 (4) and BUFx4 (1). The early branches
use SLVT BUFx8, BUFx12f and BUFx16f and two RVT BUFx4 delay buffers. The twelve
SRAM clock pins sit 5 or 6 levels down on their own BUFx12f buffers, with
248 um of wire, and see 276 to 341 ps at SS and 149 to 178 ps at FF.

Seven leaf buffers of the register tree (``clkbuf_leaf_125_clk`` to
``clkbuf_leaf_131_clk``, BUFx8) drive nets with no load. They sit at the east
edge among the write master's output registers, which are clocked from the east
branch, so they are the leaves that those registers left. They cost 0.025 mW.

The sign-off gives a mean arrival of 332.2 ps at SS and 176.6 ps at FF for
``clk``, and 166.6 ps and 83.1 ps for ``axil_clk``. Over the same 13,039 ``clk``
registers our means are 343.6 ps and 181.3 ps, 3.4% and 2.7% higher, and the
``axil_clk`` means are 4.3% and 3.5% higher. The difference is the flow's
extraction, which gives more capacitance than the sign-off's (Hand-off views,
section Parasitics). These insertion figures are the flow's and not the
sign-off's.


Power
-----

Sign-off breakdown
~~~~~~~~~~~~~~~~~~

The sign-off's power check runs the workload (``test=workload,latency_min=60``,
17,029 ns) at TT in ``func``. Its report gives:

======================  ======  =====  ==========================  ======  =====
Group                   mW      Share  Kind                        mW      Share
======================  ======  =====  ==========================  ======  =====
clock network           4.50    6.5%   internal                    46.53   67.1%
sequential              8.37    12.1%  switching                   7.74    11.2%
combinational           6.82    9.8%   leakage                     1.07    1.5%
SRAMs                   49.65   71.6%  not split by kind           14.00   20.2%
total                   69.34          total                       69.34
======================  ======  =====  ==========================  ======  =====

The 14.00 mW that is not split by kind is the SRAM power stated in the limits
(2.0 mW for each state RAM and 1.5 mW for each block RAM), which the sign-off
adds to the 35.65 mW that the SRAMs' Liberty gives. The standard cells draw
19.69 mW, 28.4% of the total. The SRAM figures rest on typical-only views, so
they and the total are estimates.

Power by cell class
~~~~~~~~~~~~~~~~~~~

This split is our own estimate and not a sign-off figure. ``make power-groups``
reads release 1.0's final DEF and the flow's SPEF in the open tool with the TT
libraries (RVT, LVT and SLVT, and the platform's SRAM views) and the functional
constraints, sources the activity file that the release sign-off wrote for its
power check (every one of 254,750 pins annotated), and sums
``report_power -instances`` over the cells of each class. The sign-off
extracted its own TT parasitics, and we use the flow's.

======================================  ======  ========  =========  =======  ======
Class                                   Cells   Internal  Switching  Leakage  Total
                                                (mW)      (mW)       (mW)     (mW)
======================================  ======  ========  =========  =======  ======
hold buffers, scan-in                   5,065   0.048     0.037      0.000    0.085
hold buffers, functional                586     0.019     0.014      0.000    0.033
hold buffers, SRAM inputs               191     0.004     0.021      0.000    0.025
hold buffers, other                     624     0.021     0.019      0.000    0.039
hold buffers, mixed                     21      0.001     0.002      0.000    0.003
input hold delay                        1,631   0.163     0.054      0.000    0.217
repair buffers                          4,228   0.189     1.246      0.004    1.440
register tree buffers                   984     1.414     2.320      0.000    3.734
register tree buffers that drive        7       0.025     0.000      0.000    0.025
nothing
early branch buffers                    40      0.252     0.186      0.001    0.439
SRAM clock buffers                      12      0.070     0.174      0.000    0.244
clock gates                             254     0.117     0.015      0.000    0.132
scan lockup latch                       1       0.000     0.000      0.000    0.000
flops behind a clock gate               11,277  5.078     0.661      0.005    5.743
flops on an ungated clock               1,938   2.533     0.117      0.001    2.652
other buffers                           449     0.015     0.031      0.002    0.048
logic                                   34,953  2.081     2.934      0.025    5.041
SRAMs (Liberty only, estimate)          8       34.491    0.000      1.031    35.522
total                                           46.521    7.830      1.071    55.423
======================================  ======  ========  =========  =======  ======

With the 14.00 mW of stated SRAM power added, our total is 69.42 mW, 0.08 mW
(0.1%) above the sign-off's 69.34 mW. The clock classes (register tree, early
branches, SRAM clock buffers and gates) add up to 4.57 mW against the
sign-off's 4.50 mW. A cell's switching power is that of the net it drives, so a
buffer's switching stays with the net when the buffer goes.

The clock nets carry 4.73 pF of wire in the flow's extraction: 4.55 pF in the
register trees, 0.15 pF in the early branches and 0.03 pF below the SRAM clock
buffers. The sign-off extracted 57.0 pF of wire for the whole block.

Of the 1,938 flops on an ungated clock, 1,782 are in ``u_list_builder`` (1,184
in the four bin banks, 226 in the writer, 130 in its skid and 124 in the block
buffer), 104 in ``u_regs``, 48 in ``u_binning`` and 4 in the reset
synchronizers.


Reading
-------

One cell in five is a buffer or inverter that the flow added for timing. The
hold buffers (6,487), the input hold delay (1,631) and the repair buffers
(4,228) make 12,346 of the 62,261 cells, and 5,065 of the hold buffers sit on
scan paths. The clock network adds 1,043 buffers and 254 gates.

The power goes mostly to the SRAMs (49.65 mW, fixed by their views and the
limits). Of the standard cells' 19.7 mW, the flops take 8.4 mW, almost all of it
internal power, the clock network 4.6 mW and the logic 5.0 mW. The hold buffers
take only 0.19 mW and the input hold delay 0.22 mW, so removing every one of
them would not give 1.5 mW. Because their switching belongs to the nets they
drive, the repair buffers' 1.44 mW would mostly stay without them. A flop on an
ungated clock draws 1.37 uW against 0.51 uW for one behind a clock gate, so the
1,938 ungated flops (2.65 mW) and the register tree (3.73 mW) are the places to
look for 1.5 mW.

The counts ran on release 1.0's views only, and no new build was made. The
activity comes from a simulation without cell delays, so glitch power is left
out, as in the sign-off. The first self-test planted a DEF with the ``clk`` pin
taken off its net, which the DEF's pin section puts back, so the counts passed
and the self-test failed. It now disconnects the net's loads instead, and both
planted inputs fail as they should:

.. code-block:: text

   Error: layout counts: no clock net on port clk
   Error: power breakdown: .../no_power.json lacks clock_power_mw, sequential_power_mw, ...
