Release 1.4
===========

Release 1.4 adds the 1.2 GHz speed grade ``tiler_1200`` beside the 1.067 GHz
grade ``tiler`` (the Mures-TLR specification, section Speed grade at 1.2
GHz). Both grades come from one RTL, one floorplan, pin map, grid and chain
plan, and one set of scripts, each with its own constraints, design
description, build folder and sign-off configuration (``flow/grades.mk``).
``make signoff`` builds and signs off both grades side by side and then
compares their abstracts. The 1.2 GHz grade needed no RTL change (run record
Speed grade trial). Both grades take the hold buffer fix of run record Hold
buffers by class, which brings the 1.067 GHz grade from 2,314 hold buffers to
1,015 and takes the last row off ``signoff/pending``.

Every SRAM figure rests on the SRAMs' typical-only views, so the power, the
SRAM leakage, the static drop and the paths through the SRAMs are estimates.


First record run, without the hold buffer fix
---------------------------------------------

``make signoff SIGNOFF_ARGS=--record`` ran first on a clean clone of commit
21ad350, with the lock folder beside it, 4 synthesis and 8 layout threads for
each grade and the sign-off at ``-j 4`` for each, both grades side by side,
in 81 minutes. Memory in use peaked at about 26 GB. Both grades passed::

   SIGNOFF PASS tiler: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tiler_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The 1.067 GHz grade's layout was release 1.3's, bit for bit, with 2,314 hold
buffers, and the 1.2 GHz grade's was the trial's (+10.7 ps setup, +8.4 ps
hold, 56.75 mW, 1,682 hold buffers). Its figures were committed as df43cb1.
A release run of df43cb1 was started and stopped after 40 minutes, once the
hold buffer fix had built in both grades, so that run gave no verdict.


Record run
----------

The record run of the release ran on a clean clone, with the same thread
counts. Both grades were first built to their final views by ``make
final-views GRADE=...`` at commit 28a638f, which carries the hold buffer fix.
The 1.2 GHz grade's branch trim stopped there (run record Hold buffers by
class) and ran again with the hold margin of 8 ps that commit 7009ffa then set
for the grade. After the clone moved to 7009ffa, ``make signoff
SIGNOFF_ARGS=--record`` found every stage current and went on to the
sign-off, in 68 minutes. It renewed both grades' figures in ``runs/signoff.csv``, committed as
c6e8bb1::

   SIGNOFF PASS tiler: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tiler_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: bench_tri_per_kcycle=965 bench_cycles=18164 synth_cells=48244 die_area_um2=20923 core_area_um2=19676 cell_area_um2=9479.3 wire_length_um=3.9422e+05 power_mw=50.104 period_ns=0.9375 setup_slack_ns=0.02095 hold_slack_ns=0.006729 ...
   figures: bench_tri_per_kcycle=965 bench_cycles=18164 synth_cells=49829 die_area_um2=20923 core_area_um2=19676 cell_area_um2=9552.2 wire_length_um=3.8823e+05 power_mw=56.738 period_ns=0.833 setup_slack_ns=0.009584 hold_slack_ns=0.008027 ...
   PASS  footprint: equal outline and pins, 475 pins, size 170.316 x 122.85 um

Each grade's goals passed (5 of 5), and its own checks, clock gating checks
and hand-off views followed in the same run and passed. The footprint check's
self-test failed on its planted abstract, as it must.


Release run
-----------

Release 1.4 is commit c6e8bb1, which holds the record. ``make signoff
SIGNOFF_ARGS=--release`` ran on a clean clone of it, with the lock folder
beside the clone, at the same thread counts, both grades side by side, in 73
minutes from an empty build to the footprint check::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS tiler: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS tiler_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  footprint: equal outline and pins, 475 pins, size 170.316 x 122.85 um

Both reports are marked as a release, and every figure equals the record
run's. Each grade's final DEF is equal to the record run's. The own checks,
the clock gating checks and the hand-off views of both grades followed in the
same run and passed again (the LEF pin map with 473 pins moved 0 in each, the
timing models within 0.3 ps and 0.2 ps of flat timing), and so did the
footprint check and its self-test. The commits after c6e8bb1 change
documents only.


Targets
-------

=======================================  ======================  ======================  ======================
Target                                   Bar (1.2 / 1.067 GHz)   ``tiler_1200``          ``tiler``
=======================================  ======================  ======================  ======================
sign-off                                 SIGNOFF PASS            pass, 28 checks         pass, 28 checks
worst setup, ``func`` SS                 +5.0 / +10.0 ps         +9.6 ps                 +21.0 ps
worst hold, every mode and corner        +5.0 ps                 +8.0 ps (FF)            +6.7 ps (FF)
locked bench, RTL and netlist            15 runs, 900 per 1000   15 of 15, 965           15 of 15, 965
Vt mix after recovery                    SLVT 28%, RVT 35%       SLVT 7.2%, RVT 79.5%    SLVT 4.1%, RVT 84.7%
TT cell leakage before and after         recorded                107.2 to 70.2 uW        83.0 to 52.4 uW
power at the workload (estimate)         60.0 / 55.0 mW          56.74 mW                50.10 mW
static IR drop (estimate)                2% per rail             0.81%                   1.01%
cells at synthesis, after layout         recorded                49,829, 57,353          48,244, 56,234
hold buffers after layout                at most 2,000           796                     1,015
coverage, lines and branches             release 1.3's           100%, 100%              100%, 100%
mutants, all and control                 29 of 30, 18 of 20      29 of 30, 18 of 20      29 of 30, 18 of 20
timing models against flat timing        within 1 ps             within 0.2 ps           within 0.3 ps
LEF against the pin map                  473 pins, moved 0       473, moved 0            473, moved 0
=======================================  ======================  ======================  ======================

The Vt bar is SLVT at most 28% and RVT at least 35% of cells. The synthesis
cell counts are the sign-off's. The hold buffer counts are ``make
layout-counts`` on each grade's final views, and the leakage ``make vt-mix``.
The 1.2 GHz grade's power by group is 36.28 mW in the SRAMs, 5.08 mW in the
clock network, 8.03 mW sequential and 7.34 mW combinational, against 32.35,
4.33, 7.11 and 6.32 mW at 1.067 GHz (``make power-breakdown``). Its workload
takes 15,131 ns and 858.5 nJ, against 17,029 ns and 853.2 nJ, so the energy of
the workload is nearly the same and the power rises with the clock.

The mutants that survive are the same three in both grades: an inverted clock
pin of a write queue gate, bit 13 of bank 2's pool count stuck at 0 (which
``make extra-bench`` catches), and the block buffer's ``idle`` stuck at 1,
listed in the verification plan.


Timing by corner
----------------

Sign-off slack in ps, worst setup then worst hold:

======  =============  ==================  ==================
Mode    Corner         ``tiler_1200``      ``tiler``
======  =============  ==================  ==================
func    SS             +9.6, +30.4         +21.0, +29.0
func    TT             +91.1, +17.8        +114.2, +18.1
func    FF             +125.6, +8.0        +153.9, +6.7
shift   SS             +4,820.4, +30.4     +4,847.2, +29.0
shift   TT             +4,870.4, +17.8     +4,893.1, +18.1
shift   FF             +4,899.6, +8.0      +4,917.0, +6.7
======  =============  ==================  ==================

The register tree's mean insertion at SS is 239.3 ps for ``clk`` and 95.6 ps
for ``axil_clk`` in the 1.2 GHz grade (254.8 and 120.7 ps at 1.067 GHz), and
the port skew 14.4 ps (12.8 ps). The worst setup path of the 1.2 GHz grade is
on the triangle bus, whose input hold delay shares 262 ps with setup at SS
(the specification, section Speed grade at 1.2 GHz). In both grades the
worst hold at FF is now on the state RAM inputs, whose hold rests on the
macros' typical-only view, where release 1.3 kept +10.3 ps.


Hold buffers
------------

============================  ==============  ==============  ============  ============
Figure                        ``tiler``,      ``tiler``,      1.2 GHz       ``tiler_1200``
                              release 1.3     release 1.4     trial
============================  ==============  ==============  ============  ============
hold buffers                  2,314           1,015           1,682         796
on SRAM inputs                582             275             475           198
============================  ==============  ==============  ============  ============

The causes and the fix are in run record Hold buffers by class. The hold
margin that the padding used to give is gone: hold at FF fell from +10.3 to
+6.7 ps in the 1.067 GHz grade, against the goal of +5.0 ps.


Not run
-------

The hand-off views of either grade were not used in a GPU top, and the two
grades' timing models were not compared with each other beyond their
footprint.
