Metal-only ECO
==============

Release 1.6 wires front-face culling (``CTRL.CULL_FRONT``) into release 1.5's
routed database of each grade from its spare cells (the Mures-TLR
specification, section Metal-only ECO of release 1.6). This record covers the
trials that decided the mapping and the routing, and the sign-off of both
ECOs. Unless a line names another run, figures come from ``make eco-release``
on each grade of the working tree that became commit 0889482 (round 6
below), whose views the record run repeated (section Record run).

.. image:: tiler_1200_cull_front.png

The picture shows the 1.2 GHz grade's used spares (green) and the nets on
their pins (yellow) over the die, without clocks. It was drawn by ``make
eco-picture GRADE=tiler_1200`` from that run's ECO views.

Spares used
-----------

=====================================  ======================  ======================
New logic                              ``tiler_1200``          ``tiler``
=====================================  ======================  ======================
``CTRL.CULL_FRONT``                    ``spare_c50_flop_0``    ``spare_c50_flop_0``
hold mux, reset, next state, true      ``spare_c50_ao22_0``,   ``spare_c50_ao22_0``,
polarity                               ``inv_0``, ``nor2_0``,  ``inv_0``, ``nor2_1``,
                                       ``inv_1``               ``inv_1``
read-back                              ``spare_c50_oa21_0``    ``spare_c50_oa21_0``
pass copy                              ``spare_c42_flop_0``    ``spare_c47_flop_1``
its hold chain                         c42: buf, 2 nand2,      c47: buf, 2 nand2,
                                       2 nor2, 2 inv           2 nor2, 2 inv
front-facing                           ``spare_c44_xor2_0``    ``spare_c47_xor2_0``
pass copy, high                        ``spare_c52_inv_0``     none
queue join                             ``spare_c52_ao21_0``    ``spare_c47_oa21_0``
counter join                           ``spare_c44_ao21_0``    ``spare_c49_nor2_1``,
                                                               ``spare_c47_ao21_0``
=====================================  ======================  ======================

Each grade takes 18 spares. The spare check with the list passes in both
(``PASS used spares: 18 used``), with the others tied and open, the worst
distance to a kind 25.8 um and at least 26 gates and 4 flops within 30 um of
every logic cell.

New terms
---------

Slacks at the pins that each new term reaches, setup at SS and hold at FF in
ps, from the stage's own sessions (``layout/eco.log`` and ``layout/watch.log``
of each grade): release 1.5 with its extraction, with placement parasitics
before and after the pin moves, and the routed fix with its extraction.

==================================  ==============  ==============  ==============  ==============
Pin, ``tiler_1200``                 start           start, placed   mapped, placed  routed
==================================  ==============  ==============  ==============  ==============
``CTRL`` flop D                     none            none            +1,074 / +58    +1,070 / +54
pass copy D                         none            none            +495 / +14      +479 / +22
``s_axil_rdata[5]`` D               +375 / +55      +355 / +54      +313 / +47      +334 / +50
queue join (``_3296_/A2``)          +202 / +84      +183 / +88      +70 / +116      +89 / +111
counter join (``_16893_/A``)        +190 / +76      +133 / +82      +57 / +111      +119 / +104
==================================  ==============  ==============  ==============  ==============

==================================  ==============  ==============  ==============  ==============
Pin, ``tiler``                      start           start, placed   mapped, placed  routed
==================================  ==============  ==============  ==============  ==============
``CTRL`` flop D                     none            none            +1,295 / +53    +1,294 / +52
pass copy D                         none            none            +616 / +13      +612 / +16
``s_axil_rdata[5]`` D               +484 / +63      +477 / +61      +441 / +53      +452 / +55
queue join (``_1943_/A1``)          +343 / +54      +307 / +55      +54 / +67       +90 / +67
counter join (``_18312_/D``)        +302 / +83      +258 / +89      +233 / +84      +278 / +79
==================================  ==============  ==============  ==============  ==============

The slack at a join is that of the worst path through the pin. The queue's
own worst end, ``u_binning.u_queue.count[3]``, went from +17.1 to +10.9 ps
in the 1.2 GHz grade and stayed at +19.7 ps in the 1.067 GHz grade (design
review, section Release 1.6 metal-only ECO review).

Trials
------

The mapping and the routing took six rounds on the same release 1.5
databases, each judged on the routed fix with the flow's extraction:

============================================  ==================  ==================
Round                                         ``tiler_1200``      ``tiler``
============================================  ==================  ==================
1. nearest spares, nearest sign copy, no      setup -12.9 ps,     no sign copy
   hold chain, router free on M2 to M7        hold -39.2 ps       within 30 um
2. five-cell hold chain, sign copy with most  setup -13.2 ps      setup +11.2 ps,
   slack at its driver                                            hold +6.2 ps
3. sign copy by arrival and distance          setup +5.05 ps      setup -9.35 ps
4. and only copies that keep 30 ps on their   setup +5.05 ps,     setup +11.3 ps,
   own paths                                  hold +6.4 ps        hold +7.2 ps
5. seven-cell chain, polarity fixed, held     setup -5.17 ps      setup +8.75 ps
   routing
6. counter joins by the culled net's driver   setup +5.04 ps,     setup +16.59 ps,
   or behind its inverter                     hold +10.12 ps      hold +10.24 ps
============================================  ==================  ==================

Release 1.5's flow figures are +5.04 and +10.12 ps (1.2 GHz) and +16.59 and
+10.24 ps (1.067 GHz), so round 6 costs nothing on the worst paths.

* Round 1 hung the XOR on a slow copy of the triangle's sign (an INVx1 with
  139 ps of slew) and left the pass copy's input 39 ps short of hold, since
  the register slave's clock reaches the new ``CTRL`` flop about 100 ps
  before the configuration gate's clock reaches the pass copy at FF.
* In round 2 the copy with most slack at its driver was also a slow one.
  Round 3 took the earliest copy, which in the 1.067 GHz grade was an INVx1
  driving 12 loads with 188 ps of slew, and its 35 um wire slowed the sign
  tree's own paths to -9.35 ps. Round 4 passes over copies whose own paths
  keep less than 30 ps.
* Round 4's first sign-off equivalence check found 2,604 registers of the
  triangle queue whose next states differed from the patched RTL. The plan had
  paired the sign with the wrong polarity of the pass copy of ``FRONT_CCW``,
  so the XOR gave back-facing. The pairing was fixed for round 5.
* Rounds 1 to 4 routed the touched nets incrementally on the routed
  database, and the router put the long new nets (``cull_front_config``,
  ``cull_front_facing``, ``cull_front_pass_n``) and parts of five rerouted
  nets, a clock leaf among them, on M6 and M7. A global routing adjustment
  that closed M6 to M9 changed nothing, and limiting the detailed router to
  M5 on the routed database left 2,310 violations against the wires above.
  Round 5 routes the touched nets in a session where every other net is
  special, then splices their wiring back, and only the touched nets change.
* Round 5's counter joins loaded the late culled net (an AO22 with two pins
  on it, 17 um away), which cost 10.2 ps in the 1.2 GHz grade and 7.8 ps in
  the 1.067 GHz grade. Round 6 puts the 1.2 GHz grade's join by the net's
  driver and the 1.067 GHz grade's behind the counter's own inverter.

Frozen figures and layers
-------------------------

The sign-off's frozen check passes in both grades with ``cells_added``,
``cells_removed``, ``cells_resized`` and ``cells_moved`` all 0, and
``nets_rerouted`` 38 (1.2 GHz) and 37 (1.067 GHz), which are exactly the nets
whose pins changed. The router moved no other net. The GDS comparison with
release 1.5's GDS of the same grade::

    gds compare: 10 of 42 layers differ: M2 20/0, V1 21/0, V2 25/0, M3 30/0, V3 35/0, M4 40/0, V4 45/0, M5 50/0, V5 55/0, M6 60/0 (184 s)

and the same ten layers in the 1.067 GHz grade (179 s). The new wires use M2
to M5. M6 and V5 change only where one net that gains a pin lost its release
1.5 wire (``u_regs._0542_`` and ``u_binning._3458_``).

Sign-off
--------

Both ECO configurations passed 29 checks on the run above, failing only
``record``, for which no row existed yet:

==================================  ===============  ===============
Figure                              ``tiler_1200``   ``tiler``
==================================  ===============  ===============
worst setup, ``func`` SS            +10.93 ps        +21.81 ps
worst hold, every mode and corner   +8.82 ps         +8.98 ps
power at the workload (estimate)    56.82 mW         50.22 mW
static drop, worst rail (estimate)  0.75%            0.74%
bench, 12 runs                      965 per 1000     965 per 1000
                                    cycles           cycles
coverage, lines and branches        100%, 100%       100%, 100%
mutants, all and control            29/30, 18/20     29/30, 18/20
equivalence, gate simulation        pass             pass
==================================  ===============  ===============

The own checks passed on both ECOs: scan shift through 16 chains of 825 to
827 flops (13,214 flops), reset outputs, Vt mix (SLVT 8.0% and 4.0%), clock
skew, the floorplan check with the used spares and a balance of two, and the
spare check with the list. The hand-off views passed their checks, the LEF
pin map shows 473 pins moved 0, the footprint equals release 1.5's of the
same grade, and the timing models are within 0.2 ps of flat timing.

Record run
----------

``make signoff SIGNOFF_ARGS=--record`` on a clean clone of commit 0889482,
with the lock folder beside it, rebuilt release 1.5 of both grades, signed
them off and then ran each grade's ECO with its own sign-off:

=================================  ==============================================
Configuration                      Verdict
=================================  ==============================================
``tiler``                          SIGNOFF PASS, 28 checks, record not applicable
``tiler_1200``                     SIGNOFF PASS, 28 checks, record not applicable
``tiler_cull_front``               SIGNOFF PASS, 29 checks, record not applicable
``tiler_1200_cull_front``          SIGNOFF PASS, 29 checks, record not applicable
=================================  ==============================================

The release 1.5 rows of ``runs/signoff.csv`` came out unchanged, and the ECO
rows equal the figures above (setup 0.01093 and 0.021811 ns, hold 0.008819
and 0.008977 ns, power 56.8242 and 50.2163 mW). The ECO stages repeated the
round 6 routes exactly (38 and 37 nets, no violation, 4 s each). The ECO's own
spare check failed there on its 25 um distance, with 27 and 60 logic cells up
to 25.8 um from a kind, since that commit predates the decision that a fix's
layout is held to the second reach (design review, E4). The make call
therefore ended with status 2. The run took 74 minutes beside CI and other
runs.

Release run
-----------

``make signoff SIGNOFF_ARGS=--release`` on a clean clone of commit 1e9b5b9,
which holds the record, with the lock folder beside it, took 66 minutes and
ended with status 0:

=================================  ==============================================
Configuration                      Verdict
=================================  ==============================================
``tiler``                          SIGNOFF PASS, 29 checks with lock and record
``tiler_1200``                     SIGNOFF PASS, 29 checks with lock and record
``tiler_cull_front``               SIGNOFF PASS, 30 checks with lock, frozen and
                                   record
``tiler_1200_cull_front``          SIGNOFF PASS, 30 checks with lock, frozen and
                                   record
=================================  ==============================================

Every own check passed on both grades and both ECOs, the spare check of the
ECOs with ``PASS  used spares: 18 used``, and the GDS comparison listed the
same ten layers (207 and 205 s). The ECOs' LEFs hold release 1.5's lines with
the supply pins in another order, and their footprints equal release 1.5's.
Release 1.6 is commit 1e9b5b9. The commits after it change documents only.

Not run or not passed
---------------------

* The equivalence tool that CI uses for the placed netlist left both ECO
  netlists undecided (``Verdict: INCONCLUSIVE (exit 2): no-proof no relation
  between the registers was found``, after 849 s in the 1.2 GHz grade), so
  the ECO's netlists rest on the sign-off's equivalence check, which passes.
* The ECO's netlist is simulated only by the sign-off's gate simulation of
  the patched bench; the own scan shift and reset checks run on it too.
* A route that keeps the wiring of a net that only gains a pin, which would
  leave M6 and V5 untouched, was not built.
* CI does not build the routed database, so the ECO itself, the GDS
  comparison and its self-test run only in ``make signoff``.
