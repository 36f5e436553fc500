Release 1.4
===========

Release 1.4 adds the 1.2 GHz speed grade ``tiler_1200`` beside the 1.067 GHz
grade ``tiler`` (the Mures-TLR specification, section Speed grade at 1.2
GHz). Both grades come from one RTL, one floorplan, pin map, grid and chain
plan, and one set of scripts, each with its own constraints, design
description, build folder and sign-off configuration (``flow/grades.mk``).
``make signoff`` builds and signs off both grades side by side and then
compares their abstracts. The 1.2 GHz grade needed no RTL change and no
setting of its own (run record Speed grade trial), and the 1.067 GHz grade's
layout is release 1.3's, bit for bit.

Every SRAM figure rests on the SRAMs' typical-only views, so the power, the
SRAM leakage, the static drop and the paths through the SRAMs are estimates.


Record run
----------

``make signoff SIGNOFF_ARGS=--record`` ran on a clean clone of commit
21ad350, with the lock folder beside it, 4 synthesis and 8 layout threads for
each grade and the sign-off at ``-j 4`` for each, both grades side by side,
in 81 minutes from an empty build to the footprint check. Memory in use
peaked at about 26 GB. The run added the 1.2 GHz grade's 16 figures to
``runs/signoff.csv`` and left the 1.067 GHz grade's rows as they were,
committed as df43cb1::

   SIGNOFF PASS tiler: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tiler_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: bench_tri_per_kcycle=965 bench_cycles=18164 synth_cells=49829 die_area_um2=20923 core_area_um2=19676 cell_area_um2=9610.1 wire_length_um=3.8821e+05 power_mw=56.748 period_ns=0.833 setup_slack_ns=0.010738 hold_slack_ns=0.008428 ...
   PASS  footprint: equal outline and pins, 475 pins, size 170.316 x 122.85 um

Each grade's goals passed (5 of 5), and its own checks, clock gating checks
and hand-off views followed in the same run and passed. The footprint check's
self-test failed on its planted abstract, as it must. The 1.2 GHz grade's
final DEF is equal to the trial's, and the 1.067 GHz grade's to release
1.3's release run.


Targets
-------

=======================================  ======================  ======================  ======================
Target                                   Bar (1.2 / 1.067 GHz)   ``tiler_1200``          ``tiler``
=======================================  ======================  ======================  ======================
sign-off                                 SIGNOFF PASS            pass, 28 checks         pass, 28 checks
worst setup, ``func`` SS                 +5.0 / +10.0 ps         +10.7 ps                +14.7 ps
worst hold, every mode and corner        +5.0 ps                 +8.4 ps (``func`` FF)   +10.3 ps (FF)
locked bench, RTL and netlist            15 runs, 900 per 1000   15 of 15, 965           15 of 15, 965
Vt mix after recovery                    SLVT 28%, RVT 35%       SLVT 7.1%, RVT 79.5%    SLVT 3.8%, RVT 85.4%
TT cell leakage before and after         recorded                109.7 to 71.9 uW        88.1 to 51.4 uW
power at the workload (estimate)         60.0 / 55.0 mW          56.75 mW                50.21 mW
static IR drop (estimate)                2% per rail             0.81%                   0.79%
cells at synthesis, after layout         recorded                49,829, 58,122          48,244, 57,469
hold buffers after layout                at most 2,000           1,682                   2,314, missed
coverage, lines and branches             release 1.3's           100%, 100%              100%, 100%
mutants, all and control                 29 of 30, 18 of 20      29 of 30, 18 of 20      29 of 30, 18 of 20
timing models against flat timing        within 1 ps             within 0.4 ps           within 0.2 ps
LEF against the pin map                  473 pins, moved 0       473, moved 0            473, moved 0
=======================================  ======================  ======================  ======================

The Vt bar is SLVT at most 28% and RVT at least 35% of cells. The synthesis
cell counts are the sign-off's. The hold buffer counts are
``make layout-counts`` on each grade's final views, and the leakage ``make
vt-mix``. The 1.2 GHz grade's power by group is 36.28 mW in the SRAMs, 5.08 mW
in the clock network, 8.03 mW sequential and 7.36 mW combinational, against
32.35, 4.37, 7.12 and 6.38 mW at 1.067 GHz (``make power-breakdown``). Its
workload takes 15,131 ns and 858.7 nJ, against 17,029 ns and 855.1 nJ, so the
energy of the workload is nearly the same and the power rises with the clock.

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
func    SS             +10.7, +30.5        +14.7, +32.4
func    TT             +91.9, +17.9        +117.6, +21.1
func    FF             +125.9, +8.4        +156.8, +10.3
shift   SS             +4,818.4, +30.5     +4,834.3, +32.4
shift   TT             +4,869.0, +17.9     +4,880.8, +21.2
shift   FF             +4,898.0, +10.0     +4,906.8, +10.3
======  =============  ==================  ==================

The register tree's mean insertion at SS is 239.0 ps for ``clk`` and 95.5 ps
for ``axil_clk`` in the 1.2 GHz grade (253.8 and 123.1 ps at 1.067 GHz), and
the port skew 14.2 ps (13.8 ps). The worst setup path of the 1.2 GHz grade is
``tri_data[37]`` into its capture flop, and its worst hold ``tri_data[102]``
at FF, both on the triangle bus, whose input hold delay shares 262 ps with
setup at SS (the specification, section Speed grade at 1.2 GHz).


Hold buffers
------------

The 1.2 GHz grade meets the hold buffer target with 1,682, of which 475 are
on SRAM inputs, 812 on functional flop inputs and 177 on scan inputs. The
1.067 GHz grade's layout is release 1.3's, so its count stays at 2,314 (582 on
SRAM inputs), and its row stays in ``signoff/pending``. Both grades use the
same flow, so the difference comes from the layouts, not from a setting.


Not run
-------

The release run had not ended when this record was written. The hand-off
views were not used in a GPU top, and the two grades' timing models were not
compared with each other beyond their footprint.
