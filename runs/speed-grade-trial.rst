Speed grade trial
=================

This run took release 1.3's RTL (commit 0f00dc3) through synthesis and the
whole layout flow at the 1.2 GHz grade's clocks, 833 ps for ``clk`` and 1666
ps for ``axil_clk``, to see which paths fail before any change is made for
the grade. The constraints were those of ``constraints/func_1200.sdc``
(commit 6a6e109), passed to the flow of commit 0f00dc3 in place of the
functional constraints, with every other setting as in release 1.3, 4
synthesis and 8 layout threads. The same build comes from ``make
GRADE=tiler_1200 final-views`` on commit 6a6e109 or later. The sign-off's
slack, electrical and clocks checks then ran on its final views with the
grade's configuration.

The plan expected the register clock gate enables (+17.2 to +42.7 ps in
release 1.3, so about -60 to -90 ps at 833 ps) and the append loop (+80.2
ps, so about -24 ps) to fail first, and an RTL change where sizing and Vt
choice could not close them.

Result
------

No class of path failed. Synthesis and the flow's repair at the clock tree
and global route closed the gate enables without a change in the RTL. The
placement, with ideal clocks, read -9.6 ps of setup. The clock tree step read
-189.2 ps, on ``tri_ready`` before the early branches are built, and the
repair after them left +5.8 ps at global route. The timing ECO took the
routed block from -4.0 to +8.7 ps and took 164 hold delay buffers out of 103
triangle and write master inputs.

Worst slack by class on the final views, in ps, from the flow's extraction
(``make path-classes``, setup at SS, hold at FF):

===================================  =========  =======
Class                                Setup SS   Hold FF
===================================  =========  =======
register clock gate enables          +17.0      +14.8
SRAM clock gate enables              +82.6      +65.7
append loop, from the state RAMs     +77.8      +182.7
into the state RAMs                  +193.2     +22.1
into the block RAMs                  +17.8      +21.3
triangle inputs                      +8.5       +10.7
``tri_ready``                        +30.0      +107.6
write master inputs                  +18.4      +30.1
write master outputs                 +33.0      +164.5
register slave                       +525.2     +14.8
from ``clk`` into ``axil_clk``       +207.4     +101.5
from ``axil_clk`` into ``clk``       +18.4      +26.9
into setup                           +17.0      +10.9
into the walker and lanes            +17.0      +13.0
into the banks                       +18.4      +12.0
into the write queue                 +17.2      +11.2
===================================  =========  =======

Paths through the SRAMs rest on their typical-only views and are estimates.
The two rows between the clocks came from a later run of the same report on
the same views, after the report gained those classes. The worst path from
``axil_clk`` into ``clk`` runs from ``u_regs.config_pool_blocks[0]`` to bank
3's ``next_block[12]`` through five hold buffers (162 ps at SS). Every other
row of that run matched the table. The setup multipliers and the lane sums
sit among the paths into setup and into the walker, at +17.0 ps.

The sign-off's slack check passed 39 of 39 items, its electrical check 13 of
13, and its clocks check, which holds the port budgets against the clock pin,
16 of 16::

   PASS  electrical   13 of 13 items passed, 520 s
   PASS  slack        39 of 39 items passed, 522 s
   PASS  clocks       16 of 16 items passed, 1390 s
   figures: period_ns=0.833 setup_slack_ns=0.010738 hold_slack_ns=0.008428

Its worst setup in ``func`` at SS was +10.7 ps, on ``tri_data[37]`` into its
capture flop, and its worst hold +8.4 ps at FF. In ``shift`` the worst hold
was +10.0 ps at FF.

Figures
-------

=======================================  ==========================  =========================
Figure                                   Release 1.3 (937.5 ps)      Trial (833 ps)
=======================================  ==========================  =========================
cells at synthesis                       48,244                      49,837
cells after layout                       57,469                      58,122
setup, ``func`` SS (sign-off)            +14.7 ps                    +10.7 ps
hold, every mode and corner (sign-off)   +10.3 ps                    +8.4 ps
Vt mix before recovery                   not recorded here           SLVT 12.1%, LVT 19.9%,
                                                                     RVT 68.0%
Vt mix after recovery                    SLVT 3.8%, RVT 85.4%        SLVT 7.1%, LVT 13.5%,
                                                                     RVT 79.5%
TT cell leakage, recovery                88.1 to 51.4 uW             109.7 to 71.9 uW
SS cell leakage, recovery                not recorded here           580.1 to 411.7 uW
hold buffers after layout                2,314                       1,682
  of which on SRAM inputs                582                         475
input hold delay buffers                 not recorded here           1,633
=======================================  ==========================  =========================

The hold buffer count is ``make layout-counts``, and the TT leakage ``make
vt-mix``, both on the trial's final views. The register tree's mean
insertion at SS was 248.1 ps for ``clk``, and the SRAM clock pins lay between
246 and 272 ps.

Decision
--------

The grade needs no RTL change and no setting of its own. It is built by the
same scripts and settings as release 1.3, with its own constraints, design
description and build folder (``flow/grades.mk``). The margins that the plan
asks for stand on thin figures, +10.7 ps of setup against a goal of +5.0 ps
and +8.4 ps of hold against +5.0 ps, so the grade's sign-off confirms them.

Not run: the sign-off's other checks on the trial, and the clock gating
checks. The trial's power was not read.
