Register clock tree
===================

On release 1.0 (commit 04ae691) the register tree of ``clk`` had a mean
insertion of 332.7 ps at SS and 176.5 ps at FF, with 979 buffers, 34 mm of
wire and seven levels on a core 166 um wide. These runs found where the time
goes and rebuilt the tree with faster buffers and larger clock gates. On the
chosen setting (run 2 below) the mean insertion is 245.3 ps at SS and
147.1 ps at FF, with 491 buffers.

Cause
-----

We timed the release's final views (flow's own extraction) level by level,
from the ``clk`` pin down to the registers. A stage is the delay from one
cell's input to the next, midway between early and late, averaged over the
12,721 registers on the tree. The clock reaches the root at 12.8 ps.

=====  ======================  ======  =======  ========  ========
Level  Cells                   Fanout  Wire     Stage SS  Stage FF
                                       (um)     (ps)      (ps)
=====  ======================  ======  =======  ========  ========
0      1 BUFx12 (root)         1       77       47.2      25.6
1      1 BUFx12                6       135      54.6      30.0
2      6 BUFx12 and BUFx8      7.7     476      58.8      31.5
3      32 buffers, 14 ICGx1    3.1     568      43.8      22.8
4      42 buffers, 94 ICGx1    4.3     3,215    47.8      24.8
5      427 buffers, 144 ICGx1  12.2    9,678    49.0      24.9
6      455 buffers             13.7    8,003    44.8      23.2
=====  ======================  ======  =======  ========  ========

Wire is the half-perimeter of the nets that a level drives. Every level
costs 44 to 59 ps at SS, and nearly all of it is the cell. On this register's
clock path (late, SS) the wire adds 24 ps in all:

.. code-block:: text

     1   10.5   26.9   44.6   59.5 ^ clkbuf_0_clk/Y (BUFx12_ASAP7_75t_R)
                32.0    6.4   65.9 ^ clkbuf_1_0__f_clk/A (BUFx12_ASAP7_75t_R)
     6   24.8   44.0   52.9  118.9 ^ clkbuf_1_0__f_clk/Y (BUFx12_ASAP7_75t_R)
   ...
    20   11.6   31.6   52.6  356.9 ^ clkbuf_leaf_98_clk/Y (BUFx8_ASAP7_75t_R)
                31.6    0.6  357.6 ^ u_list_builder.g_bank[3].u_bank.read_index[0]$_DFFE_PP_/CLK

The tree was built of RVT BUFx4, BUFx8 and BUFx12. At SS an RVT BUFx12 takes
46 ps into 10 fF and 53 ps into 20 fF, so six or seven levels come to about
330 ps whatever the wire. The trunk from the pin on the north edge to the
middle of the die costs two levels, one with a fanout of one, but less than
10 ps of wire.

The 253 clock gates are the ICGx1 that the clock gate wrapper names, and
11,071 of the tree's registers sit behind them. An ICGx1 takes 56 ps into
5 fF at SS and its edge is 146 ps into 10 fF, so the tree builder gives every
gate one buffer and builds the gated subtree below that. About 300 of the
979 buffers are these repeaters.

The builder aimed at a slew of 37.5 ps at the registers, so a leaf drove 16
registers on average. The 12 SRAM clock pins hang on the nets into the gates
through a BUFx12f each, 40 ps ahead of the registers (295.6 ps at SS). The
port registers are on branches of their own and do not load the tree. The
clock wire layer set before the tree (``set_wire_rc -clock``) makes no
difference, and M3, M5 and M7 gave the same tree, because the router prices
clock wire by the layers that it will route it on.

Trials
------

Each trial rebuilt the tree on the release's placed database in the router
at 4 threads, with the flow's settings except the one named, and was timed
with placement parasitics. The release's own settings gave the release's
tree exactly (979 buffers, builder's latency 331.4 to 361.9 ps). Insertion
is the mean at the register clock pins, midway between early and late.
Levels and wire are the builder's own figures.

==================================  =======  ======  =====  ======================  ========
Tree cells                          Buffers  Levels  Wire   Insertion SS (min/max)  FF mean
                                                     (mm)   (ps)                    (ps)
==================================  =======  ======  =====  ======================  ========
RVT BUFx4/8/12, ICGx1 (release)     979      7       34.1   335.8 (320.9/351.5)     179.0
RVT BUFx4/8/12, RVT ICGx5           680      7       33.7   332.5 (322.5/345.1)     175.3
RVT BUFx12f/16f                     713      8       32.9   295.0 (284.2/310.9)     161.5
RVT BUFx12f/16f, RVT ICGx5          528      8       32.6   298.0 (288.8/313.1)     165.5
LVT BUFx4/8/12                      817      8       33.0   272.6 (257.7/284.7)     156.9
LVT BUFx12f/16f                     751      7       32.8   237.4 (227.8/250.4)     140.7
LVT BUFx12f/16f, LVT ICGx5          432      7       32.2   230.9 (221.5/243.0)     140.3
same, BUFx12 root (chosen)          491      8       32.6   243.5 (235.6/258.1)     147.7
LVT BUFx16f, LVT ICGx5              416      7       31.7   228.1 (215.5/241.6)     140.6
SLVT BUFx12f/16f                    740      7       32.9   209.2 (199.3/221.1)     131.5
SLVT BUFx12f/16f, SLVT ICGx5        484      7       32.3   194.4 (185.6/206.5)     127.8
SLVT BUFx16f, SLVT ICGx5            388      6       31.7   191.7 (183.0/204.3)     128.2
SLVT BUFx12f/16f, SLVT ICGx8DC      445      7       32.3   181.4 (169.1/192.1)     119.1
==================================  =======  ======  =====  ======================  ========

The threshold sets the insertion, and the larger gates mostly save buffers.
With ICGx5 gates the builder hangs the leaf buffers straight on the gate and
drops the repeater. Other settings, tried on the SLVT tree with ICGx5 gates,
moved the mean by no more than the builder's own scatter:

==========================================  =======  ======  ================
Change                                      Buffers  Levels  Insertion SS
                                                             (ps)
==========================================  =======  ======  ================
none                                        484      7       194.4
slew limit of 60 ps on the clocks           519      8       197.9
sink clusters of 30                         555      7       193.0
sink clusters of 40 within 60 um            479      7       192.6
sink clusters within 30 um                  692      7       190.6
buffers at most 60 um apart                 469      9       207.2
BUFx24 root                                 531      7       198.7
BUFx8 added to the buffer list              495      8       202.2
==========================================  =======  ======  ================

The most promising trees then went through the flow's whole clock tree
stage, which also hangs the SRAM clock pins, builds the port branches, adds
the input hold chains and repairs timing (4 threads, same placement, and the
release's settings repeat the release's stage exactly). Clock power is a
vectorless estimate at TT (activity 0.1 at every input) with placement
parasitics, only good for comparing the rows.

==================================  =====  =======  ===========  ========  =======  ==========
Tree cells                          Tree   Hold     Input hold   Setup SS  Hold FF  Clock
                                    buf.   buffers  chain cells  (ps)      (ps)     power (mW)
==================================  =====  =======  ===========  ========  =======  ==========
RVT BUFx4/8/12, ICGx1 (release)     979    4,872    1,631        -7.63     +5.93    6.74
RVT BUFx12f/16f, RVT ICGx5          528    4,384    1,674        +6.21     +7.00    6.60
LVT BUFx12f/16f, ICGx1              751    3,323    1,645        +7.69     +6.62    7.63
LVT BUFx12f/16f, LVT ICGx5          432    2,731    1,646        +3.04     +9.54    6.39
same, BUFx12 root (chosen)          491    2,493    1,633        -1.25     +9.80    6.60
LVT BUFx16f, LVT ICGx5              416    2,600    1,653        -3.05     +9.26    6.64
SLVT BUFx12f/16f, ICGx1             740    2,897    1,658        -11.77    +9.69    8.45
SLVT BUFx12f/16f, SLVT ICGx5        484    1,985    1,652        +1.77     +9.59    7.29
SLVT BUFx16f, SLVT ICGx5            388    2,180    1,657        -1.65     +8.69    7.16
SLVT BUFx12f/16f, SLVT ICGx8DC      445    2,317    1,644        -2.52     +8.77    8.52
==================================  =====  =======  ===========  ========  =======  ==========

The hold buffers fall with the insertion, because the 5% derate leaves less
pessimism on a shorter tree and the tree moves closer to the port branches
and the ``axil_clk`` tree. Most of them sit on scan inputs (3,606 of 4,872
on the release's settings, 1,697 of 2,493 on the chosen ones). The setup
figures at this stage scatter with the repair on the triangle inputs and the
write master and do not follow the tree.

Chosen setting
--------------

The tree is built of LVT BUFx12f and BUFx16f (``CTS_BUF_LIST`` in
``flow/config.mk``). ``flow/pre_cts.tcl`` swaps every clock gate to an LVT
ICGx5 before the tree is built and names a plain LVT BUFx12 as the root.

We kept LVT rather than SLVT. SLVT gives another 35 ps at SS, but its trees
drew about 0.9 mW more clock power in the vectorless estimate. The ICGx8DC
gates were faster still, but they have a clock pin of 5.9 fF and more than
twice the area of an ICGx5, and drew the most clock power of all.

The root follows from the first layout run (run 1 below). The early branches of the port registers hang
on the ``clk`` pin's net beside the tree's root. A BUFx12f root has twice the
input capacitance of a BUFx12, which made the pin 3.6 ps slower at SS and
moved the ``tri_data`` capture flops 2 ps later at FF. Their hold then needed
a little more delay, and the repair resized one BUFx2 of the ``tri_data[30]``
chain into an HB2xp67, 60 ps at SS in place of 28 ps:

.. code-block:: text

   eco: before     setup     -1.9 ps, hold      3.9 ps, slew 0, capacitance 0, fanout 0
   eco: repaired   setup      1.2 ps, hold     13.1 ps, slew 0, capacitance 0, fanout 0
   eco: 1268 cells added, 23 resized or moved, 0 removed, 2558 nets to route again

The timing ECO then ran, and its hold repair to the 10 ps margin added 1,268
hold buffers. With the BUFx12 root the branches come out as on the release,
at the cost of a repeater at the top of the tree and about 13 ps of
insertion.

Layout runs
-----------

Both runs are ``make final-views`` from the release's placement at 8 threads.
Run 1 had the BUFx12f root and took 12.6 minutes, run 2 the BUFx12 root and
took 10.2 minutes (Vt recovery 391 s and 266 s). A repeat of run 2 gave the
same DEF and netlist to the byte. Timing and power come from
the sign-off command's slack, electrical, clocks and power checks on each
run's views, and the rest from the flow's report and the project's own clock
skew, Vt mix and offset path reports. Power rests on the SRAMs' typical view
and is an estimate.

======================================  ===============  ===============  ===============
Figure                                  Release 1.0      Run 1            Run 2 (chosen)
======================================  ===============  ===============  ===============
``clk`` mean insertion, SS / FF (ps)    332.7 / 176.5    231.0 / 138.9    245.3 / 147.1
tree registers, SS min / max (ps)       320.4 / 353.0    220.8 / 249.4    233.2 / 265.6
``axil_clk`` mean, SS / FF (ps)         169.3 / 84.1     117.7 / 68.3     130.5 / 74.2
SRAM clock pins, SS mean (ps)           295.6            228.8            240.3
levels, pin to register (cells)         6 to 7           6 to 7           7 to 8
tree buffers of ``clk``                 979              432              491
clock gates                             ICGx1, RVT       ICGx5, LVT       ICGx5, LVT
clock wire, builder's figure (um)       34,071           32,207           32,622
hold buffers                            6,487            5,551            4,133
input hold chain cells                  1,631            1,646            1,633
cells after layout                      62,261           60,482           59,092
SLVT / RVT by cell count                4.2% / 87.8%     4.4% / 86.3%     2.9% / 87.5%
TT cell leakage (uW)                    53.5             57.6             45.2
flow setup SS / hold FF (ps)            +5.3 / +4.1      +1.2 / +12.9     +14.6 / +5.7
sign-off setup, ``func`` SS (ps)        +7.6             +4.1             +19.0
sign-off hold, worst (ps)               +8.3             +12.0            +5.9
sign-off power at the workload (mW)     69.34            69.30            69.34
======================================  ===============  ===============  ===============

Run 2 passed the four sign-off checks that were run. Its worst setup is
``tri_data[78]`` into its capture flop and its worst hold is ``scan_in[2]``
into a scan flop at FF, in both modes.

The power hardly moves. At the workload the tree's buffers draw 3.69 mW on
the release and 3.72 mW on run 2, and the gates 0.13 and 0.24 mW. The tree's
power is the switching of the register clock pins and the clock wire, which
the same registers and nearly the same wire keep, and fewer buffers save only
their own internal power. The hold buffers draw 0.18 mW in all, so removing
them saves cells but little power.

Against the release, run 2 has 495 fewer tree buffers, 2,354 fewer hold
buffers (2,086 of them on scan inputs), 469 fewer repair buffers and 13
fewer write-master input chain cells, and 146 more other logic cells and 15
more triangle input chain cells.

Consequences for the clock plan
-------------------------------

The ``ready`` and ``west`` branches do not depend on the tree and came out
as on the release (65.2 ps and 167.4 to 179.6 ps at SS). The east branch is
built the same way, and ``flow/port_clock.tcl`` still balances it against
the tree by adding delay. On run 2 it added one delay buffer, and the east
flops stand 42 ps ahead of the tree's mean instead of 96 ps:

.. code-block:: text

   port_clock: east branch at 190.4 ps, slack -60.0 ps to the pins and -71.3 ps into the registers
   port_clock: east branch at 227.2 ps after 1 delay buffers, aimed at 196.0 ps

The script adapts in that it measures the tree, but it can only delay the
branch, never hurry it, and its seven levels take about 190 ps by
themselves. The input chains are sized from the measured hold slack, so they
follow by themselves.

The project's offset path report on both sets of views (flow's own
extraction), worst slack in ps:

======  ==========================  ==================  ==================
Group   Paths                       Release, setup SS   Run 2, setup SS
                                    / hold FF           / hold FF
======  ==========================  ==================  ==================
ready   from the ``clk`` tree       +85.1 / +62.9       +166.7 / +57.6
ready   to output ports             +73.6 / +103.2      +42.5 / +113.4
west    from input ports            +12.6 / +22.8       +14.8 / +29.2
west    to the ``clk`` tree         +192.2 / +27.9      +97.3 / +23.5
east    from the ``clk`` tree       +17.3 / +18.9       +17.1 / +19.9
east    from input ports            +27.2 / +34.6       +37.8 / +31.3
east    to the ``clk`` tree         +158.6 / +31.8      +148.7 / +23.0
east    to output ports             +30.8 / +181.1      +48.4 / +176.7
======  ==========================  ==================  ==================

``tri_ready`` lost 31 ps to its pin although its flop is clocked as before
(71.1 ps late at SS, 71.5 ps on the release). The repair left its reset gate
and port buffer at LVT where the release had SLVT.

With the SRAM clock pins only 6 ps ahead of the registers, the state RAMs'
read no longer comes early. The worst path out of the SRAMs has +131.9 ps at
SS (+167.5 ps on the release) and the worst path into them +51.5 ps
(+17.5 ps).

Not run
-------

Only the slack, electrical, clocks and power checks of the sign-off command
were run on these views, so routing, DRC, LVS, IR drop and equivalence are
unchecked. Of the project's own checks only clock skew and Vt mix ran (both
pass). The scan shift and reset output simulations, the final floorplan check
and the hand-off views were not run. The new scan stitch
was not combined with this tree, so the hold buffer counts above still hold
the scan buffers.

Combined with the scan re-stitch
--------------------------------

Run 2's settings and the scan re-stitch together (commit 229eeb1, built in a
working tree of the same content, ``make final-views`` at 8 threads) give the
release 1.1 candidate. Sign-off figures come from its slack, electrical,
clocks and power checks, the rest from ``make layout-counts`` and the flow's
report:

======================================  ===============  ===============
Figure                                  Release 1.0      Combined
======================================  ===============  ===============
cells after layout                      62,261           56,813
hold buffers, all / on scan inputs      6,487 / 5,065    1,646 / 146
tree buffers of ``clk``                 971              479
routed clock wire of the tree (um)      31,437           33,552
flow setup SS / hold FF (ps)            +5.3 / +4.1      +10.6 / +10.1
sign-off setup, ``func`` SS (ps)        +7.6             +13.4
sign-off hold, worst (ps)               +8.3             +8.9
sign-off power at the workload (mW)     69.34            69.38
======================================  ===============  ===============

The hold buffers removed draw 0.07 mW less and the larger gates 0.10 mW more,
so the power stays where it was (split by cell class from the sign-off's own
table of instances). The Vt recovery stage stopped on this build at first,
on one end that lost slack with no swap on its path; the stage now widens
its search before it gives up, and took 20 swaps back in its second round.
