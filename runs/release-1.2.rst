Release 1.2
===========

Release 1.2 adds the pool-overflow interrupt (``CTRL.IRQ_OVERFLOW``, bit 4;
the Mures-TLR interface, section Registers) as a functional ECO on release
1.1's final database, after Vt recovery (the Mures-TLR specification, section
Functional ECO of release 1.2). Release 1.1's RTL, constraints, flow and
sign-off configuration are unchanged; the RTL and bench changes are the
patches in ``eco/``, applied to a copy under ``build/``. The trials that led
to the stage are in the run record ECO trials for release 1.2.

The figures below come from one clean rebuild, ``make signoff
SIGNOFF_ARGS=--record`` on a fresh clone of commit 0e21a59 with an empty
``build``, at 4 synthesis and 8 layout threads (the record run). It rebuilt
release 1.1 to its final database, ran the ECO on it, signed off both
configurations side by side, and ran the own checks and the hand-off views of
the ECO. Both sign-offs passed, and the run wrote the ECO's row of
``runs/signoff.csv`` (commit ea260ee); release 1.1's row came out unchanged:

.. code-block:: text

   SIGNOFF PASS tiler: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tiler_overflow_irq: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   PASS  frozen       6 of 6 items passed, 208 s
           note: placement: frozen.except allows 5 changes
           note: clock_tree: frozen.except allows 1 changes

Counts come from ``make layout-counts`` on each configuration's final views,
port slacks from ``make port-slacks`` and ``make eco-port-slacks``, the rest
from the two sign-off reports. Every figure that rests on the SRAMs'
typical-only views (their power, leakage and the 10% derate on their timing)
is an estimate.

Release run
-----------

Release 1.2 itself: ``make signoff SIGNOFF_ARGS=--release`` on a clean clone
of commit ea260ee, which holds the record, with an empty ``build`` and the same
thread counts. Both configurations gave SIGNOFF PASS with the release bars,
each with its record (18 of 18 figures within their bounds), nothing left out,
and every own check on the ECO's views passed, as did the hand-off views and
their comparison with flat timing. The ECO's frozen figures repeated the record
run's (10 added, 5 removed, 0 resized, 0 moved, 59 nets rerouted):

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS tiler: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS tiler_overflow_irq: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  scan shift: 16 chains, 13212 flops, 1044 bits compared at scan_out
   PASS  Vt mix: SLVT 4.2% (at most 28%), RVT 85.5% (at least 35%) of 56818 cells, TT cell leakage 52.4 uW, -32.1 uW (-38%) against the database before Vt recovery, SRAMs 1031.2 uW (estimate)
   PASS  LEF pin map: 473 pins in the map, missing 0, moved 0, on another layer 0, of another direction 0, not in the map 0

The whole run took 64 minutes. A CI run of commit c3f9ef0 shared the machine
for its first 18 minutes, so its stage times (ECO plan 17 s, stage and views
49 s) are longer than the record run's and are not used below.

Targets
-------

=====================================  =====================  ====================  ==================
Target                                 Limit                  Release 1.2           Release 1.1
=====================================  =====================  ====================  ==================
sign-off of the ECO configuration      SIGNOFF PASS           pass, 29 checks;      (not built)
                                                              release run 30 with
                                                              the record
sign-off of release 1.1's              SIGNOFF PASS, figures  pass, 28 checks,      pass
configuration in the same run          equal to its record    16 figures equal
``[frozen]`` pins, pin order,          pass, ``except`` only  0 changes each; 5     (not frozen)
outline, placement, clock tree         the ECO's cells        removed gates and 1
                                                              flop excepted
cells added / removed                  each at most 100       10 / 5                (none)
cells moved                            0                      0                     (none)
nets rerouted                          recorded, with the     59 (see Nets)         (none)
                                       reason beyond the
                                       touched ones
worst setup, ``func`` SS               at least +10.0 ps      +13.4 ps              +13.4 ps
worst hold, every mode and corner      at least +5.0 ps       +8.9 ps (FF)          +8.9 ps (FF)
Vt mix on the ECO's views              SLVT at most 28%,      SLVT 4.2%,            SLVT 4.2%,
                                       RVT at least 35%       RVT 85.5%             RVT 85.5%
hand-off LEF against the pin map       pass                   473 pins, moved 0     473 pins, moved 0
own checks on the ECO's views          all pass               scan shift, reset     all pass
                                                              outputs, clock skew,
                                                              floorplan: pass
ECO stage, database in to GDS out      recorded against a     47 s (plan 14 s,      397 s, RTL to
                                       full rebuild           stage and views       final GDS
                                                              33 s)
=====================================  =====================  ====================  ==================

Every target is met. Nothing of release 1.2 stands in ``signoff/pending``;
the power row there is release 1.1's and is unchanged.

Cells by register cone
----------------------

The plan compared the register inputs of the patched synthesis with the
database's over 8,192 random patterns (14,457 sinks) and found two changed
inputs and one new register. It took 29 database nets into the new cones,
each proved equal over every value of its cone's free inputs. All new cells
are RVT; no repair round ran, so no cell was resized or swapped.

==========================  =============================================  ===========================
Cone                        Added                                          Removed
==========================  =============================================  ===========================
``u_regs.irq/D``            ``eco_cell_1`` OA211x2,                        ``u_regs._2825_`` OA211x2
                            ``eco_cell_2`` AO21x1, ``eco_cell_3`` INVx1    (the old ``irq`` input)
                            (shared with the other two cones:
                            ``IRQ_OVERFLOW`` from the flop's QN)
``u_regs.irq_overflow/D``   ``eco_cell_5`` AO33x2, the flop                (new register)
(new)                       ``u_regs.irq_overflow`` (DFFHQNx1 in the
                            plan, SDFHx1 after the scan swap)
``u_regs.s_axil_rdata[4]``  ``eco_cell_6`` AO32x1, ``eco_cell_7`` OR3x1,   ``u_regs._1671_`` AO332x1,
``/D``                      ``eco_cell_8``, ``eco_cell_9``,                ``_1676_`` AO332x1,
                            ``eco_cell_10`` AO332x1                        ``_1677_`` AO221x1,
                                                                           ``_1678_`` AO332x1 (the old
                                                                           read multiplexer of bit 4)
total                       9 gates and 1 flop                             5 gates
==========================  =============================================  ===========================

The plan numbers its gates as it builds them; ``eco_cell_4`` was dropped when
a proved database net took its place. The flop takes the clock net
``clknet_leaf_2_u_regs__0271_`` of ``u_regs.config_enable``, a leaf of the
register slave's clock gate, so no clock-tree cell was added or changed.

Layout counts, release 1.1 against 1.2: 56,813 to 56,818 standard cells,
13,215 to 13,216 flops, logic 34,866 to 34,870; 66,721 to 66,726 fill and tap
cells (157 taken out around the new cells, 162 placed); hold buffers 1,646,
register tree buffers 479 and clock gates 253 in both. ``axil_clk`` drives
178 clock pins in place of 177, with 1.4 um more leaf wire.

Scan: ``irq_overflow`` went to the end of chain 11, behind
``u_regs.config_list_base[9]`` and ahead of ``scan_out[11]`` (the
specification, section Functional ECO of release 1.2). Chain 11 grew from 825
to 826 flops, the chains run from 825 to 826, and the scan shift check
passed through all 16 chains (13,212 flops).

Nets
----

The sign-off's ``frozen`` check counts 59 nets rerouted. ``flow/eco_nets.py``
compares the routing of the start and final DEFs and splits them:

==============================================================  ======
Nets                                                            Count
==============================================================  ======
new nets of the ECO (``eco_net_1`` to ``eco_net_10``;              10
``eco_net_4`` is the flop's output)
existing nets whose pins changed, destroyed and routed again     33
by the stage
nets that the detailed router moved although the stage did not  11
touch them
nets removed with the five gates                                 5
total                                                            59
==============================================================  ======

The eleven others are ``net3003``, ``net415``,
``u_list_builder.g_bank[0].u_bank._2488_`` and eight nets of the register
slave (``u_regs._0049_``, ``_0314_``, ``_0411_``, ``_0412_``, ``_0460_``,
``_0515_``, ``_0516_``, ``_1303_``). Each changed in 3 to 9 points of its
wiring, all between x = 100.5 and 104.4 um and y = 88.7 and 118.2 um, which
is the area of the new cells and their wires (85 to 117 um by 74 to 115 um).
The detailed router reroutes a neighbour there where a new wire or pin access
would break spacing. The routed wire grew by 114 um (399,655 to 399,769 um)
and the vias by 147.

Timing
------

Worst slack per mode and corner from the two sign-offs, in ps:

=====  ======  ===========  ===========  ===========  ===========
Mode   Corner  Setup, 1.1   Setup, 1.2   Hold, 1.1    Hold, 1.2
=====  ======  ===========  ===========  ===========  ===========
func   SS      +13.4        +13.4        +32.9        +32.9
func   TT      +109.4       +109.4       +19.8        +19.9
func   FF      +153.4       +153.4       +8.9         +8.9
shift  SS      +4,576.4     +4,576.4     +32.9        +32.9
shift  TT      +4,710.8     +4,710.8     +19.8        +19.9
shift  FF      +4,784.8     +4,784.8     +8.9         +8.9
=====  ======  ===========  ===========  ===========  ===========

The worst paths are release 1.1's (``tri_data[127]`` into the skid's marker
flop at SS; the walker's scan hop ``row_min[80]`` to ``row_max[47]`` at FF).
At TT the worst hold endpoint changed from a ``scan_in[8]`` hop to that
walker hop, 0.1 ps better. The stage's own report on the flow's extraction
read +10.58 ps of setup and +10.06 ps of hold, above the repair round's
triggers of 10 and 7 ps, so no round ran.

Worst port slack per interface, setup / hold at SS, in ps (the own port-slack
reports):

==========================  ===============  ===============
Interface                   Release 1.1      Release 1.2
==========================  ===============  ===============
triangle bus, inputs        +13.3 / +92.6    +13.3 / +92.6
triangle bus, output        +64.0 / +191.7   +64.0 / +191.7
write master, inputs        +22.0 / +91.9    +22.0 / +91.9
write master, outputs       +45.7 / +304.8   +45.7 / +304.8
register slave and irq,     +542.8 / +124.1  +542.4 / +124.6
inputs
register slave and irq,     +593.5 / +268.6  +592.7 / +268.2
outputs
==========================  ===============  ===============

The register slave's figures moved by under 1 ps with its new gates. At FF
they are +799.2 / +41.1 ps (inputs) and +802.2 / +135.9 ps (outputs) against
+799.4 / +40.9 and +802.0 / +136.0.

The timing models of the ECO, at SS and FF, were compared with flat timing of
the block (``make eco-handoff-compare``): every arc agrees within 0.3 ps.
Release 1.1's models were not compared.

Power
-----

The sign-off's power at the workload, mode ``func`` at TT, in mW:

==================  ============  ============
Group               Release 1.1   Release 1.2
==================  ============  ============
total               69.3822       69.3823
switching           7.9031        7.9032
internal            46.4083       46.4083
leakage             1.0708        1.0708
clock network       4.6163        4.6164
SRAMs (estimate)    49.6525       49.6525
==================  ============  ============

The workload leaves ``IRQ_OVERFLOW`` at 0, so the new logic barely toggles.
The own Vt mix check reads the TT cell leakage at 52.4 uW in both (SRAMs
1,031.2 uW, estimate).

Run time
--------

At 4 synthesis and 8 layout threads, from the clean clone (file times of the
record run):

==========================================================  ==========
Step                                                        Time
==========================================================  ==========
release 1.1 rebuilt, RTL to final GDS after Vt recovery     397 s
patches applied and the patched copy synthesized            29 s
ECO plan (reads the final database and the patched          14 s
netlist)
ECO stage and its views (database in to GDS, DEF, netlist,  33 s
SPEF)
proof of the ECO's netlist against the patched RTL          24 s
==========================================================  ==========

Database in to GDS out, the ECO took 47 s against 397 s for the full rebuild
of release 1.1 at the same thread count. The two sign-offs ran side by side
at 4 threads each and took 42 minutes (the ECO's) and 37 minutes (release
1.1's).

Other sign-off figures
----------------------

Both: IR drop 1.22% (estimate), 0 router markers, 0 DRC, LVS passing,
crossings passing, port skew 14.8 ps, clock slew 35.6 ps, mutants 29 of 30
and 19 of 20, workload 965 triangles per 1000 cycles. The ECO's bench ran 15
runs (release 1.1's 13 and the two overflow-interrupt runs), its gate-level
simulation 22 items (18), and its coverage of the patched copy was 100% of
lines and branches (736 and 309), against 99.9% and 99.7% for release 1.1.
The sign-off's equivalence of the ECO's final netlist with the patched
synthesis passed, and the stage's own proof of that netlist against the
patched RTL (``tools/`` names the tool) gave equivalent.

Own checks on the ECO's views
-----------------------------

.. code-block:: text

   PASS  scan shift: 16 chains, 13212 flops, 1044 bits compared at scan_out
   PASS  reset outputs: 11 control outputs of the RTL known over 1623 samples after 3 resets
   PASS  reset outputs: 11 control outputs of the netlist known over 1623 samples after 3 resets
   PASS  Vt mix: SLVT 4.2% (at most 28%), RVT 85.5% (at least 35%) of 56818 cells, TT cell leakage 52.4 uW, -32.1 uW (-38%) against the database before Vt recovery, SRAMs 1031.2 uW (estimate)
   PASS  clock skew: port registers within 5% of the period of the mean arrival, offset registers within 5% of their own mean; worst m_axi_ offset4 at slow, 15.5 ps from their own mean (at most 46.9)
   PASS  floorplan: every target held on build/eco/overflow_irq/final/tiler.def
   PASS  LEF pin map: 473 pins in the map, missing 0, moved 0, on another layer 0, of another direction 0, not in the map 0

The Vt mix's "before" is release 1.1's database ahead of its Vt recovery, as
for release 1.1; the ECO's ten cells add no SLVT or LVT cell.

Picture
-------

``runs/tiler_eco.png`` shows the ECO's cells (green) and the nets that it
routed (yellow) between two state RAMs, drawn by ``make eco-picture``
(``flow/eco_picture.tcl``) from the record run's views: 10 cells and 41
nets, in the area 85.0 to 117.4 um by 74.4 to 114.6 um.

Cover and what was not run
--------------------------

* The ECO's views have not been used in a GPU top.
* The repair round of the stage has not run on this ECO, since its slack
  did not ask for it; it was run once with raised targets (the
  specification, section Functional ECO of release 1.2), where it found
  nothing it was allowed to change. Its two guards were seen to stop it
  (``make eco-repair-selftest``, added after the record run and run in its
  clone, where the call made the ECO stage again with the same cells and
  nets): a buffer with 64 loads
  swapped to HB1xp67 gave 65 slew and 1 capacitance violations, and
  ``u_regs.irq`` moved by one site gave one moved cell.
* The two flow faults of the SRAM clock gating trial stay open; the ECO does
  not rebuild those stages, and its own swaps do not happen without a repair
  round.


Summary
-------

This summary of the release stood in the README until release 1.3. The make
targets that it names are those of commit ea260ee.

Release 1.2 is commit ea260ee. ``make signoff SIGNOFF_ARGS=--release`` on a
clean checkout of it gave SIGNOFF PASS with the release bars for both
configurations, release 1.1's (29 checks) and the ECO's (30 checks), each
with the record that the record run of commit 0e21a59 wrote, and every own
check on the ECO's views passed (run record Release 1.2). The commits after
it add documents and the repair round's self-test, and change neither the
design, the flow's stages nor either sign-off configuration. It adds ``CTRL`` bit 4,
``IRQ_OVERFLOW``, which lets ``STATUS.OVERFLOW`` raise ``irq`` under its own
enable (the Mures-TLR interface, section Registers). With the bit at 0 the
block behaves as release 1.1 at every port, cycle for cycle.

It is made as a functional ECO on release 1.1's final database (the
Mures-TLR specification, section Functional ECO of release 1.2):

* Release 1.1's RTL, bench, constraints, flow and sign-off configuration are
  unchanged, and ``make`` still rebuilds and signs off release 1.1. The RTL
  and bench changes are patches in ``eco/``, applied to a copy under
  ``build/eco/overflow_irq/src`` (``make eco-sources``), a step that is seen
  to fail on a patch that does not apply.
* The ECO stage synthesizes the patched copy with the same script, finds the
  changed register inputs by simulation, proves every database net that it
  reuses, places the new cells in free sites with every other cell locked,
  routes only the touched nets, fills the gaps again and writes the views.
  The new flop is a scan flop at the end of chain 11.
* ``signoff/tiler_overflow_irq.toml`` includes the locked limits unchanged and
  freezes pins, pin order, outline, placement and clock tree against release
  1.1's final database; its ``except`` lists the five removed gates and the
  new flop, each with its reason.

.. image:: tiler_eco.png

The picture shows the ECO's ten cells (green) and the nets that the stage
routed (yellow), in the register slave between two state RAMs. It was drawn
by ``make eco-picture`` (``flow/eco_picture.tcl``) from the views of release
1.2's record run.

Targets of release 1.2, each from the record run of commit 0e21a59
(run record Release 1.2) unless the last column says otherwise:

=====================================  =====================  ==========================  ==========================
Target                                 Limit                  Measured                    Run
=====================================  =====================  ==========================  ==========================
sign-off of the ECO's configuration,   SIGNOFF PASS           pass, 30 checks with the    release 1.2 (ea260ee),
``--release``, clean checkout                                 record (18 of 18)           release run
sign-off of release 1.1's              SIGNOFF PASS, figures  pass, 29 checks with the    release 1.2 (ea260ee),
configuration in the same run          equal to its record    record (18 of 18); all 16   release run; release 1.2
                                                              figures unchanged in the    record
                                                              record run
``[frozen]`` pins, pin order,          pass, ``except`` only  0 changes each              release 1.2 record
outline, placement, clock tree         the ECO's cells
cells added / removed                  each at most 100       10 / 5, by cone in the run  release 1.2 record
                                                              record
cells moved                            0                      0                           release 1.2 record
nets rerouted                          recorded               59: 10 new, 33 touched, 5   release 1.2 record,
                                                              removed, 11 moved by the    ``flow/eco_nets.py``
                                                              router beside the new
                                                              wires
worst setup, ``func`` SS               at least +10.0 ps      +13.4 ps                    release 1.2 record
worst hold, every mode and corner      at least +5.0 ps       +8.9 ps (FF)                release 1.2 record
Vt mix on the ECO's views              SLVT at most 28%,      SLVT 4.2%, RVT 85.5%        release 1.2 record, own
                                       RVT at least 35%                                   check
hand-off LEF against the pin map       pass                   473 pins, moved 0           release 1.2 record, own
                                                                                          check
own checks on the ECO's views          all pass               scan shift (16 chains,      release 1.2 record, own
                                                              13,212 flops), reset        checks
                                                              outputs, clock skew,
                                                              floorplan: pass
ECO's timing models against flat       recorded               within 0.3 ps at SS and FF  release 1.2 record,
timing                                                                                    ``make
                                                                                          eco-handoff-compare``
ECO stage, database in to GDS out      recorded               47 s, against 397 s for     release 1.2 record
                                                              release 1.1's rebuild from
                                                              RTL, at 8 layout threads
power at the workload                  recorded               69.38 mW (release 1.1:      release 1.2 record
                                                              69.38)
coverage of the patched copy           at least 1.1's         100% lines, 100% branches   release 1.2 record
mutants caught                         26 of 30, 14 of 20     29 of 30, 19 of 20          release 1.2 record
patched bench                          every run passes       15 of 15 in the sign-off;   release 1.2 record;
                                                              11 of 11 in the             ``make eco-bench-sim``
                                                              four-state simulator        on commit ea260ee
=====================================  =====================  ==========================  ==========================

Open after release 1.2: the power row of release 1.1 in ``signoff/pending``,
C14 and C18 of release 1.1's review, and the known limits above. The two flow
faults of the SRAM clock gating trial stay open, since the ECO runs neither
stage. Release 1.1 stays buildable and signed off from commit 7f57cc4, and
from this commit by ``make base-signoff``.
