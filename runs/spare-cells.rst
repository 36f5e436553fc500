Spare cells
===========

Release 1.5 puts 60 clusters of spare cells into the base layers of both
grades (the specification, section Spare cells). These runs built them into
both grades from synthesis, found what they cost in timing, and closed it.
Every build ran at 4 synthesis and 8 layout threads. Figures that rest on the
SRAMs' typical-only views (their hold, power and drop) are estimates.


Plan
----

``make spare-plan`` ran on the 1.2 GHz grade's global placement of release
1.4 (commit c6e8bb1), which is also the placement that release 1.5's flow has
when the spares go in. It placed 40 clusters by tile and 20 more for reach.
Run again on the record run's 1.2 GHz global placement below, which holds the
spares and which the plan leaves out, it wrote the same 60 sites.

===================================================  ==========  ============  ================
Figure                                               Plan        Built,        Built,
                                                                 ``tiler``     ``tiler_1200``
===================================================  ==========  ============  ================
clusters, spares, tie cells                          60, 900,    the same      the same
                                                     120
share of the synthesized cells                       1.81%       1.87% of      1.81% of
                                                                 48,244        49,829
worst distance to a cluster centre (plan), to a      20.5 um     20.6 um       21.3 um
spare of each kind (built)
second nearest centre (plan); fewest gates and       29.6 um     26 and 4      26 and 4
flops within 30 um of a logic cell (built)
===================================================  ==========  ============  ================

The built figures come from ``make spare-check`` on each grade's final views
in the record run below. Both grades hold the same clusters at the plan's
places, and the distance and reach rules hold with the same margin in the
1.067 GHz grade, which the plan never saw. The spares cost 126 um2, 0.64% of
the core.

.. image:: tiler_spares.png

The picture shows the 1.2 GHz grade's final placement with the spare clusters
(green) and the SRAMs (blue). It was drawn by ``make spare-picture
GRADE=tiler_1200`` from the views of the record run below.


First builds
------------

The first build of both grades with the stage of commit 1b75dee ran through
the whole flow. Placement took the clusters without trouble: the detailed
placer moved cells by 0.2 um on average and at most 9.3 um, and the spare
check passed on both placed designs. Two things failed.

In the 1.2 GHz grade the sign-off's slack check read +11.0 ps of setup and
+4.3 ps of hold at FF, under the hold goal of 5 ps. The worst hold ends were
SRAM inputs, a block RAM's write data (``g_ram[1]``, ``wd_in[6]``, +4.3 ps) and
state RAM read enables (+7.0 ps). Repair leaves 10 ps at global routing, and
the routed block came back with 6.4 ps on the flow's extraction. Release 1.4
had kept 8.8 ps there by chance of placement. The timing ECO repaired only
setup or hold below zero, so nothing caught it.

In the 1.067 GHz grade the branch trim stopped the flow. Its first swap took
the shift path from ``scan_in[15]`` into the ``m_axi_wvalid`` flop, the head of
chain 15 and an east branch register, from 11.4 to 10.0 ps of hold at FF,
the trim's guard, and the east branch's two sides stayed 37.8 ps apart at
+58.3 and +20.5 ps. Release 1.4 had 18.6 ps on that path.

Two fixes went in (commit 7e6bc83):

* The timing ECO counts hold under its 10 ps margin as a miss and repairs the
  ends under it, with repair kept to those ends. In the 1.2 GHz grade it added
  16 buffers and the routed hold came back at 10.2 ps on the flow's
  extraction, +8.8 ps at the sign-off. In the 1.067 GHz grade it added 12.
* The trim fails on a gap over its 10 ps tolerance only while the lower side
  is under the 15 ps setup margin. Its aim, setup on the paths into the east
  flops, was met at +20.5 ps.

==========================  ================  ===========  ===========
Build                       Grade             Setup SS     Hold FF
==========================  ================  ===========  ===========
first (1b75dee)             ``tiler_1200``    +11.0 ps     +4.3 ps
first (1b75dee)             ``tiler``         not run      not run
trim fix                    ``tiler``         +21.8 ps     +7.2 ps
ECO hold repair (7e6bc83)   ``tiler_1200``    +11.0 ps     +8.8 ps
==========================  ================  ===========  ===========

These rows come from the sign-off's slack and electrical checks alone, on the
working tree that the named commits hold. The first build of the 1.067 GHz
grade stopped at the branch trim, so it was not signed off. The 1.067 GHz grade's row with the
trim fix still had the old ECO.


Record run
----------

``make signoff SIGNOFF_ARGS=--record`` on a clean clone of commit da4d11a,
both grades side by side, took 78 minutes and renewed ``runs/signoff.csv``
(commit 2ff2bab). Both grades passed the sign-off with 28 checks, and every
own check, clock gating check and hand-off check passed, with the footprint
check of both abstracts (475 pins with the supplies, 170.316 x 122.85 um).

===================================  ==============  ==============  ==============  ==============
Figure                               ``tiler_1200``  release 1.4     ``tiler``       release 1.4
===================================  ==============  ==============  ==============  ==============
worst setup, ``func`` SS             +11.0 ps        +9.6 ps         +21.8 ps        +21.0 ps
worst hold, every mode and corner    +8.8 ps         +8.0 ps         +9.1 ps         +6.7 ps
cells at synthesis, after layout     49,829, 58,444  49,829, 57,353  48,244, 56,795  48,244, 56,234
hold buffers                         815             796             750             1,015
SLVT, RVT by cell count              8.0%, 78.0%     7.2%, 79.5%     4.0%, 86.0%     4.1%, 84.7%
the same without the spares          8.1%, 77.7%                     4.0%, 85.9%
TT cell leakage before and after Vt  110.3 to 75.0   107.2 to 70.2   89.0 to 53.2    83.0 to 52.4
recovery (uW)
the spares' own TT leakage           0.3 uW                          0.3 uW
power at the workload (estimate)     56.82 mW        56.74 mW        50.22 mW        50.10 mW
SRAMs, clock, sequential,            36.28, 5.12,    36.28, 5.08,    32.35, 4.46,    32.35, 4.33,
combinational (mW)                   8.04, 7.39      8.03, 7.34      7.11, 6.29      7.11, 6.32
static IR drop, VDD and VSS          0.74%, 0.75%    0.81%           0.74%, 0.67%    1.01%
models against flat timing           within 0.2 ps   within 0.2 ps   within 0.2 ps   within 0.3 ps
===================================  ==============  ==============  ==============  ==============

The bench passed 15 of 15 runs bit-exact on the RTL and each grade's netlist
at 965 triangles per 1000 cycles, coverage stayed at 100% of lines and
branches, and the mutants at 29 of 30 and 18 of 20. The equivalence of each
final netlist with the RTL passed in the sign-off, and CI's full proof of the
placed netlist with the spares in it passed (commit da4d11a, CI below). Both
grades keep 16 chains, four of 825 and twelve of 826 flops, 13,212 in all,
and the scan shift check passed through every chain.

The worst hold of the 1.2 GHz grade now lies on the state RAM of bank 1, on
the path from ``forward_word[61]`` into its write data at FF (+8.8 ps), which
rests on the typical-only view, and its worst setup on the triangle input
``tri_data[44]`` (+11.0 ps). In the 1.067 GHz grade the worst hold lies on the
same state RAM's write data, from ``forward_word[13]`` (+9.1 ps at FF, an
estimate), and the worst setup inside setup's products (+21.8 ps).
The TT leakage before Vt recovery is higher than in release 1.4 by 3 to 6 uW,
and the spares account for 0.3 uW of it.

CI (``.ci/run`` on a clean clone of da4d11a with an empty ``HOME``) passed in
19.8 minutes beside the record run, with the spare check and its self-test
on the placed design and the equivalence proof of the placed netlist.

The release run, ``make signoff SIGNOFF_ARGS=--release`` on a clean clone of
commit 2ff2bab, which holds the record, with the lock folder beside it, took
69 minutes. Both grades passed with 29 checks each, the lock and the record
(18 of 18) among them, with the same figures as the record run, and every own
check, clock gating check, hand-off check and the footprint check passed
again. Release 1.5 is commit 2ff2bab.

The release run was repeated on 2026-12-22 on a replacement machine, on a
new clean clone of 2ff2bab with the lock folder beside it: ``make signoff
SIGNOFF_ARGS=--release`` rebuilt both grades from RTL and passed both with 29
checks each, the lock and the record (18 of 18) among them, with the same
sign-off figures to the last digit (setup +21.8 and +11.0 ps, hold +9.1 and
+8.8 ps, power 50.216 and 56.824 mW), and every own check, clock gating check,
hand-off check and the footprint check passed again, in 28 minutes. A first
try of it without the lock folder beside the clone gave the same figures with
28 checks, the lock check not applicable. CI (``.ci/run`` on a clean clone of
5b5dbb8 with an empty ``HOME``) passed there in 9 minutes.


Not run
-------

No spare was connected, and no metal-only fix was routed or signed off; the
review's five cases were timed in memory (design review, section Release 1.5
spare cell review). The ``[frozen]`` table of the specification has not been
run. The check's rule for twice release 1.2's mapped function (four clusters,
41.3 um) is stated, not checked.
