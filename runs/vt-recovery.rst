Vt recovery
===========

Vt recovery runs on the closed, routed database, after the timing ECO, as a
stage of the rebuild (``flow/vt_recovery.tcl``, ``flow/post_route.mk``).
These figures are from the fourth sign-off's rebuild of commit 0d411dd. The
ECO found nothing that missed (setup +5.3 ps, hold +4.1 ps on the flow's own
extraction) and kept the database as it was, so the recovery started from the
database that the flow had closed.

Each logic cell below RVT is tried one threshold up, SLVT to RVT or LVT and
LVT to RVT, the cells with the most setup slack first. A swap is timed at
once and taken back when a pin of its region drops below 15 ps of setup at
SS, below 40 ps on the triangle bus and the append loop (15,006 cells), or
below 10 ps of hold at FF, or when a load's slew goes over its limit. Clock,
dont-touch and port-path cells (964, the port registers, reset gates and port
buffers) keep their threshold. The masters keep their footprint and pin
shapes, so no wire moves.

.. code-block:: text

   vt: 5580 SLVT and 8598 LVT candidates, 423 clock, fixed or port cells left out
   vt: 3400 of 5580 SLVT cells moved up
   vt: 4583 of 8598 LVT cells moved up
   vt: round 2 took 142 swaps back around 2 ends
   vt: 7840 swaps kept, 143 taken back
   vt: stage took 351 s

The project's own Vt-mix check compares the database just before recovery
(the ECO stage's DEF) with the final one, by cell count and TT leakage:

=====================  ===============  ===============  ===========
Logic cells (62,261)   Before           After            Change
=====================  ===============  ===============  ===========
RVT                    47,660 (76.5%)   54,677 (87.8%)   +7,017
LVT                    8,641 (13.9%)    4,948 (7.9%)     -3,693
SLVT                   5,960 (9.6%)     2,636 (4.2%)     -3,324
TT cell leakage        97.5 uW          53.5 uW          -44.0 uW
TT SRAM leakage        1,031.2 uW       1,031.2 uW       0
(estimate)
SS cell leakage        498.4 uW         306.5 uW         -191.8 uW
=====================  ===============  ===============  ===========

The mix meets the plan's target (SLVT at most 28%, RVT at least 35%) before
and after. The TT leakage is the Liberty's value without a state, the SS
figure the router's own power report. The SRAM leakage comes from their
typical-only view and is an estimate, and it dominates the block's leakage.

Setup stayed at +5.3 ps and hold at +4.1 ps in the flow's timing, and the
sign-off on the recovered views found +7.6 ps of setup at SS and +8.7 ps of
hold at FF (Fourth sign-off).
