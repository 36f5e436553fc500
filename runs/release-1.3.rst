Release 1.3
===========

Release 1.3 gates the twelve SRAM clock pins by their ports' enables and
1,393 more flops by their load conditions (the Mures-TLR specification,
section Clock gating), carries release 1.2's overflow interrupt in the RTL,
and is a full rebuild from RTL in the footprint of releases 1.0 to 1.2. Its
flow gains the timing ECO's trim of the input hold delay, the placement of
the port registers next to their pins, the trim of the east and ``ready``
branches after Vt recovery, stage restarts by content and the fixes of the
two flow faults of the SRAM clock gating trial.

Every SRAM figure rests on the SRAMs' typical-only views, so the power, the
SRAM leakage, the static drop and the paths through the SRAMs are estimates.


Record run
----------

``make signoff SIGNOFF_ARGS=--record`` ran on a clean clone of commit
da29e0d, with 4 synthesis and 8 layout threads and the sign-off at ``-j 4``,
in 65 minutes from an empty build to the last hand-off view. The clone had no
lock folder beside it, so the sign-off's lock check did not apply. The design
and bench checks of the same sources passed in CI (commit c8d02ce), where the
lock check did not apply either, and the lock check passed in the release run.
The message of commit aba6e89 says that the lock passed in CI, which is wrong
in that one point. The run wrote ``runs/signoff.csv``, committed as
aba6e89::

   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: bench_tri_per_kcycle=965 bench_cycles=18164 synth_cells=48244 die_area_um2=20923 core_area_um2=19676 cell_area_um2=9565.4 wire_length_um=4.0389e+05 power_mw=50.211 period_ns=0.9375 setup_slack_ns=0.014685 hold_slack_ns=0.010309 ...
   SIGNOFF PASS tiler: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The own checks, the clock gating checks and the hand-off views followed in
the same run, and every one passed.


Release run
-----------

Release 1.3 is commit aba6e89, which holds the record. ``make signoff
SIGNOFF_ARGS=--release`` ran on a clean clone of it, with the lock folder
beside the clone, at the same thread counts::

   PASS  lock         3 of 3 items passed, 1 s
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_tri_per_kcycle=965 bench_cycles=18164 synth_cells=48244 die_area_um2=20923 core_area_um2=19676 cell_area_um2=9565.4 wire_length_um=4.0389e+05 power_mw=50.211 period_ns=0.9375 setup_slack_ns=0.014685 hold_slack_ns=0.010309 ...
   SIGNOFF PASS tiler: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its report is marked as a release, and every figure equals the record run's.
The own checks, the clock gating checks and the hand-off views followed in
the same run, and every one passed again (the LEF pin map with 473 pins
moved 0, the timing models within 0.2 ps of flat timing). The run took 68
minutes. The commits after aba6e89 change documents and the pending list
only: the hold buffer count (section Cells and clocks) was read from the
record run's layout after the record was written, and its row joined
``signoff/pending`` then.


Targets
-------

=====================================  =====================  ===============================
Target                                 Bar                    Record run
=====================================  =====================  ===============================
sign-off                               SIGNOFF PASS           pass, 27 checks
power at the workload (estimate)       at most 55.0 mW        50.21 mW (release 1.2: 69.38)
worst setup, ``func`` SS               at least +10.0 ps      +14.7 ps (release 1.2: +13.4)
worst hold, every mode and corner      at least +5.0 ps       +10.3 ps, FF (release 1.2: +8.9)
locked bench                           15 runs, at least 900  15 of 15, 965 triangles per
                                       per 1000 cycles        1000 cycles
Vt mix by cell count                   SLVT at most 28%,      SLVT 3.8%, RVT 85.4% of 57,469
                                       RVT at least 35%       cells
TT cell leakage, Vt recovery           recorded               88.1 to 51.4 uW (-42%); SRAMs
                                                              1,031.2 uW (estimate)
die                                    170.32 x 122.85 um     170.316 x 122.85 um
hand-off LEF against the pin map       473 pins, moved 0      473 pins, moved 0
static IR drop                         within 2% per rail     0.79% (5.5 mV, estimate)
cells at synthesis                     near 49,000            48,244
hold buffers after layout              at most 2,000          2,314 (missed, see below)
registers behind a clock gate          recorded               12,671 of 13,216 at synthesis
                                                              (11,278 in release 1.2); 545
                                                              flops on a plain clock
coverage                               100%, 100%             100% lines, 100% branches
mutants                                29 of 30, 19 of 20     29 of 30, 18 of 20; the new
                                                              survivor is caught by ``make
                                                              extra-bench``
own checks                             all pass               scan shift, reset outputs, Vt
                                                              mix, clock skew, floorplan,
                                                              port registers: pass
timing models against flat timing      within 1 ps            within 0.2 ps at SS and FF
=====================================  =====================  ===============================


Power
-----

``make power-breakdown`` on the sign-off's report, at TT on the workload run
(17,029 ns), in mW:

=====================  ===========  ===========
Group                  Release 1.2  Release 1.3
=====================  ===========  ===========
SRAMs (estimate)       49.65        32.35
clock network          4.62         4.37
sequential             8.38         7.12
combinational          6.73         6.38
total                  69.38        50.21
leakage                1.07         1.07
workload energy (nJ)   1,181.5      855.1
=====================  ===========  ===========

The SRAM clock gates give 17.30 mW, all of it in the views' per-edge energy
of the macros (run record SRAM clock gating trial). The standard cells draw
1.87 mW less than in release 1.2 (1.26 mW sequential, 0.25 mW clock network,
0.35 mW combinational). The layout with the SRAM gates alone drew 19.83 mW in
its standard cells (run record Clock-gated layouts, run 1), so nearly all of
that comes from the idle-register gates. Release 1.1's power row (at most 67.8
mW) has left ``signoff/pending``.


Timing
------

Sign-off slack in ps, worst of each mode and corner:

========  ===============  ===============
Corner    ``func``         ``shift``
========  ===============  ===============
SS        +14.7, +32.4     +4,834, +32.4
TT        +117.6, +21.1    +4,881, +21.2
FF        +156.8, +10.3    +4,907, +10.3
========  ===============  ===============

Each cell gives setup, then hold. The worst setup lies on the triangle
inputs, as in every release. The timing ECO took 114 buffers of hold delay
out of 105 inputs (the specification, section Clock plan for the port
registers)::

   eco: before     setup     -3.4 ps, hold     10.9 ps, slew 0, capacitance 0, fanout 0
   eco: 114 hold delay buffers taken out of 105 inputs
   vt: after   setup    12.0 ps, hold   10.9 ps, SLVT   3.8%, LVT  10.8%, RVT  85.4% of 57469 cells

``make port-slacks`` (sign-off extraction, setup then hold, ps):

=======================  ===============  ===============
Interface                SS               FF
=======================  ===============  ===============
triangle inputs          +14.7, +86.8     +171.7, +10.8
``tri_ready``            +49.7, +205.6    +156.8, +113.6
write master inputs      +24.4, +71.4     +256.1, +22.9
write master outputs     +43.3, +308.0    +241.2, +174.1
register slave inputs    +658.3, +75.6    +862.8, +27.0
register slave outputs   +578.8, +259.6   +794.0, +130.8
=======================  ===============  ===============

The branch trim set the east branch 0.1 ps apart and the ``ready`` branch 5.2
ps apart on the flow's extraction (design review, C14)::

   trim: east before, outputs 63.3 ps, paths in 17.3 ps
   trim: east after, outputs 38.5 ps, paths in 38.4 ps
   trim: ready before, outputs 73.8 ps, paths in 22.3 ps
   trim: ready after, outputs 49.1 ps, paths in 43.9 ps

``make offset-paths`` on the final views reads the east branch's paths from
the tree at +38.3 ps and its outputs at +38.7 ps at SS.

``make gate-timing`` on the final views (flow's extraction, with the
constraints' derate):

* SRAM clock gates: enables at least +180.8 ps of setup at SS and +51.7 ps of
  hold at FF; the macro clock pins at 251.9 to 338.8 ps at SS, against the
  register tree's mean of 253.8 ps in the sign-off.
* Register clock gates: the five worst enables at SS are older gates of the
  walker and the queues (+17.2 to +42.7 ps); no gate added in this release
  is among them. Worst enable hold at FF +28.7 ps (the register slave's write
  data gate, fed from ``s_axil_wvalid``).
* The append loop's read from the state RAMs keeps +80.2 ps at SS, and +36.6
  ps with the state RAMs' cell delays derated by 1.30 in place of 1.10.


Cells and clocks
----------------

``make layout-counts`` on the final views:

=========================================  ==============  ===============
Figure                                     Release 1.1     Release 1.3
=========================================  ==============  ===============
standard cells after layout                56,813          57,469
hold buffers                               1,646           2,314
hold buffers on SRAM inputs                360             582
input hold delay                           1,633           1,531
clock gates                                254             300
register tree buffers (``clk``)            479             570
clock pins of the tree behind a gate       not counted     12,375 of 12,720
=========================================  ==============  ===============

The hold buffers miss the target of 2,000. The clock-gated layout without the
port register placement, the branch trim and the flow fixes had 1,911 (run
record Clock-gated layouts, run 4). By endpoint, the record run has more on
the triangle front end (skid, setup and queue: +90, +115 and +58 buffers) and
on the register slave's new gated captures (+61 on ``write_data``). Two
trials on the record's sources, each a rebuild at 8 layout threads from the
stage it changes, tested the two causes that suggested themselves:

==========================================  ============  =========  ==========  ===========
Build                                       Hold buffers  On SRAM    Functional  Flow setup,
                                                          inputs     data pins   hold (ps)
==========================================  ============  =========  ==========  ===========
clock-gated run 4 (24fb1a4)                 1,911         615        768         +9.0, +9.3
record run (da29e0d)                        2,314         582        1,043       +11.7, +10.9
trial A: hold margin 7 ps in place of 10    2,385         570        1,142       +6.6, +10.4
trial B: no port register placement         2,252         511        1,073       +16.9, +10.1
==========================================  ============  =========  ==========  ===========

A smaller hold margin did not lower the count, so the buffers mend real hold
misses rather than margin. Without the port register placement the count is
2,252, so the placement is not the cause either. Trial B also showed that
the branch trim depends on the placement: with the east flops where the
placer leaves them, the paths into them kept only 9.0 ps of hold at FF, under
the trim's 10 ps margin, so no swap was allowed and the stage stopped with
its sides 46.0 ps apart::

   Error: branch_trim.tcl, 208 trim: the east branch's two sides stay 46.0 ps apart, more than 10 ps

The count moves by about a fifth between builds of nearly the same design,
most of it on the functional data pins, and the cause was not found in this
release. The miss stands in ``signoff/pending`` with its figure. Neither
trial was signed off; their flow figures come from the stage reports.


Footprint and checks
--------------------

The LEF check passed on the hand-off views::

   PASS  LEF pin map: 473 pins in the map, missing 0, moved 0, on another layer 0, of another direction 0, not in the map 0
   PASS  LEF supply VDD: POWER, 11 of 11 straps on M8, 15 of 15 straps on M9

The own checks on the final views::

   PASS  scan shift: 16 chains, 13212 flops, 1044 bits compared at scan_out
   PASS  reset outputs: 11 control outputs of the netlist known over 1623 samples after 3 resets
   PASS  Vt mix: SLVT 3.8% (at most 28%), RVT 85.4% (at least 35%) of 57469 cells, TT cell leakage 51.4 uW, -36.7 uW (-42%) against the database before Vt recovery, SRAMs 1031.2 uW (estimate)
   PASS  clock skew: port registers within 5% of the period of the mean arrival, offset registers within 5% of their own mean; worst m_axi_ mean at slow, 10.7 ps from the tree's mean (at most 46.9)
   PASS  floorplan: every target held on .../build/flow/final/tiler.def

The clock gating checks (``make gating-checks``) passed: the state RAM
wrapper, the shadow state RAMs on 15 runs, the lockstep with release 1.2 on
15 runs, the random injection on 15 runs, the pass configuration and the
clear copies on the RTL and the netlist. Every compared arc of the timing
models agreed with flat timing within 0.2 ps at SS and FF.


Not run
-------

The clock-gate enables are timed by the sign-off as ordinary paths; the
report of ``make gate-timing`` is the flow's extraction, not the sign-off's.
Capture cycles of scan with the macros' outputs unknown were not simulated.
The hand-off views have not been used in a GPU top.
