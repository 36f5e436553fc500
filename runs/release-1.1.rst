Release 1.1
===========

Release 1.1 keeps release 1.0's RTL and footprint and changes the layout in
three places: every signal pin is fixed from a map of release 1.0's abstract,
the scan chains are stitched again once the clock tree and the early branches
exist, and the register tree is built of LVT buffers below ICGx5 gates. The
timing ECO now repairs only the kind of slack that misses, and Vt recovery
widens its search before it gives up on an end.

The figures below come from two clean rebuilds, each ``make signoff`` on a
fresh clone with an empty ``build``, at 4 synthesis and 8 layout threads:

* Release 1.0: the release run of commit 04ae691 (run record Release 1.0).
* Release 1.1: the record run of commit e70cf68 with ``SIGNOFF_ARGS=--record``,
  which wrote ``runs/signoff.csv``. It gave SIGNOFF PASS with 28 checks, and
  every own check passed. The commits after it change documents only.
* Release 1.1 itself: ``make signoff SIGNOFF_ARGS=--release`` on a clean clone
  of commit 7f57cc4, which holds that record. It gave SIGNOFF PASS
  with the release bars, 29 checks with the record (18 of 18 figures within
  their bounds, each equal to the recorded one), nothing left out, and every
  own check passed. The release passed with the power row standing in
  ``signoff/pending``, which is the project's own.

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS tiler: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  scan shift: 16 chains, 13211 flops, 1045 bits compared at scan_out
   PASS  Vt mix: SLVT 4.2% (at most 28%), RVT 85.5% (at least 35%) of 56813 cells, TT cell leakage 52.4 uW, -32.1 uW (-38%) against the database before Vt recovery, SRAMs 1031.2 uW (estimate)
   PASS  LEF pin map: 473 pins in the map, missing 0, moved 0, on another layer 0, of another direction 0, not in the map 0

Counts come from ``make layout-counts`` on each run's final views, power from
the sign-off's report (``make power-breakdown``), and the split by cell class
from the sign-off's own table of instance power. Every figure that rests on
the SRAMs' typical-only views (their power, leakage and the 10% derate on
their timing) is an estimate.

Targets
-------

=======================================  ==============  ==============  ===============
Target                                   Release 1.0     Release 1.1     Limit
=======================================  ==============  ==============  ===============
hold buffers on scan-in paths            5,065           146             at most 500
hold buffers, all                        6,487           1,646           at most 2,000
cells after layout                       62,261          56,813          at most 57,000
sign-off power at the workload (mW)      69.34           69.38           at most 67.84
setup, ``func`` SS (ps)                  +7.6            +13.4           at least +7.6
worst hold, both modes and corners (ps)  +8.3            +8.9            at least +5
=======================================  ==============  ==============  ===============

Every target but power is met. The power target stands in
``signoff/pending`` with its best figure and cause (see Power below).

Cells and hold buffers
----------------------

=====================================  ============  ============
Class                                  Release 1.0   Release 1.1
=====================================  ============  ============
hold buffers (``hold*``)               6,487         1,646
input hold delay (``input_delay_*``)   1,631         1,633
repair buffers and inverters           4,228         4,196
register tree buffers                  991           491
early branch buffers                   40            39
SRAM clock buffers                     12            12
scan lockup latches                    1             10
clock gates                            254           254
flops                                  13,215        13,215
other buffers                          449           451
logic                                  34,953        34,866
total                                  62,261        56,813
=====================================  ============  ============

Hold buffers by the endpoints that their outputs reach through buffers:

===========================  ============  ============
Endpoint                     Release 1.0   Release 1.1
===========================  ============  ============
scan-in (SI of a scan flop)  5,065         146
functional (D of a flop)     586           686
SRAM inputs                  191           360
other logic                  624           454
mixed                        21            0
===========================  ============  ============

The scan-in buffers went because the chains now follow the tree (the
specification, section Scan chains). The SRAM inputs took more, because the
SRAM clock pins now arrive with the registers instead of about 80 ps ahead.

Clock trees
-----------

Insertion is the sign-off's mean arrival at the registers. The rest comes
from the layout counts (levels count buffers, inverters and gates) and the
own clock-skew check (flow's extraction):

====================================  ===================  ===================
Figure                                Release 1.0          Release 1.1
====================================  ===================  ===================
``clk`` mean insertion, SS / FF (ps)  332.2 / 176.6        244.9 / 147.2
``axil_clk``, SS / FF (ps)            166.6 / 83.1         131.0 / 74.6
register tree buffers of ``clk``      971 RVT (BUFx4 to    479 LVT (BUFx12f,
                                      BUFx12)              BUFx12, BUFx16f)
clock gates                           253 ICGx1 RVT        252 ICGx5 LVT, one
                                                           ICGx4 RVT
levels, pin to register               6 to 7               7 to 8
leaf nets, mean fanout                810, 15.7            547, 23.3
routed wire of the register tree      31,437 um            33,552 um
tree registers at SS, min to max      320 to 353 ps        230 to 266 ps
``tri_ready`` flop, SS / FF           65.6 / 41.7 ps       66.0 / 42.1 ps
``tri_data`` capture, SS              168.5 to 179.8 ps    168.9 to 181.7 ps
write master outputs, SS              233.4 to 249.7 ps    201.5 to 219.7 ps
port skew (sign-off, SS)              15.4 ps              14.8 ps
clock slew (sign-off, TT)             33.3 ps              35.6 ps
====================================  ===================  ===================

Timing
------

Worst slack per mode and corner from the sign-off, in ps:

=====  ======  ==============  ==============  ==============  ==============
Mode   Corner  Setup, 1.0      Setup, 1.1      Hold, 1.0       Hold, 1.1
=====  ======  ==============  ==============  ==============  ==============
func   SS      +7.6            +13.4           +26.0           +32.9
func   TT      +117.4          +109.4          +16.7           +19.8
func   FF      +158.7          +153.4          +8.7            +8.9
shift  SS      +4,661.5        +4,576.4        +8.3            +32.9
shift  TT      +4,760.0        +4,710.8        +14.4           +19.8
shift  FF      +4,813.9        +4,784.8        +8.7            +8.9
=====  ======  ==============  ==============  ==============  ==============

The worst setup of release 1.1 is ``tri_data[127]`` into the skid's marker
capture flop at SS, and the worst hold a scan hop in the walker at FF,
``row_min[80]`` into the SI pin of ``row_max[47]``, which both modes time.
The flow's own figures on the final views were +10.6 ps setup and +10.1 ps
hold.

Vt recovery
-----------

The own Vt mix check compares the database before recovery (the ECO stage's
output) with the final one:

=======================  ===================  ===================
Figure                   Release 1.0          Release 1.1
=======================  ===================  ===================
SLVT, before and after   9.6% to 4.2%         8.6% to 4.2%
LVT, before and after    13.9% to 7.9%        16.5% to 10.3%
RVT, before and after    76.5% to 87.8%       74.9% to 85.5%
TT cell leakage          97.5 to 53.5 uW      84.6 to 52.4 uW
SRAM leakage (estimate)  1,031.2 uW           1,031.2 uW
=======================  ===================  ===================

The LVT share after recovery is higher because the tree's 491 buffers and the
252 gates are LVT and recovery leaves clock cells alone.

Power
-----

The sign-off's power at the workload, in mW:

==================  ============  ============
Group               Release 1.0   Release 1.1
==================  ============  ============
clock network       4.50          4.62
sequential          8.37          8.38
combinational       6.82          6.73
SRAMs (estimate)    49.65         49.65
total               69.34         69.38
internal            46.53         46.41
switching           7.74          7.90
leakage             1.07          1.07
==================  ============  ============

Split by cell class from the sign-off's table of instance power, in mW
(standard cells and the SRAMs' Liberty power, without the 14 mW that the
limits add for the SRAMs):

==================  ============  ============
Class               Release 1.0   Release 1.1
==================  ============  ============
register tree       3.686         3.694
clock gates         0.132         0.236
early branches      0.436         0.440
SRAM clock buffers  0.244         0.246
flops               8.367         8.385
hold buffers        0.182         0.111
input hold delay    0.216         0.213
repair buffers      1.402         1.411
other logic         5.023         4.994
SRAMs (Liberty)     35.652        35.653
==================  ============  ============

The target of 1.5 mW less is missed. The 4,841 hold buffers that went drew
only 0.07 mW, and the larger gates draw 0.10 mW more. The register tree
draws the same with half the buffers, because its power is the switching of
the flops' clock pins and of the leaf wire, which the same flops keep. The
runs behind the three attempts (the re-stitch alone, the LVT tree with a
BUFx12f root, the same with a BUFx12 root) are in the run records Scan chains
along the clock tree and Register clock tree. What is left is clock gating in
the RTL: the 1,938 flops on free-running clocks draw 2.65 mW, and the SRAM
clock pins take their full energy on every edge, although the state RAMs are
read in 39% of cycles and written in 37%, and the block RAMs enabled in 73%
(release 1.0's workload activity). Neither fits release 1.1, which keeps the
RTL at its freeze.

Footprint
---------

The hand-off LEF of release 1.1 has the outline, pins, layers and supply
straps of release 1.0. Its check compares every pin with the map generated
from release 1.0's abstract:

.. code-block:: text

   PASS  LEF outline: 170.316 x 122.85 um (map 170.316 x 122.850 um)
   PASS  LEF pin map: 473 pins in the map, missing 0, moved 0, on another layer 0, of another direction 0, not in the map 0
   PASS  LEF supply VDD: POWER, 11 of 11 straps on M8, 15 of 15 straps on M9
   PASS  LEF supply VSS: GROUND, 11 of 11 straps on M8, 16 of 16 straps on M9

Other sign-off figures
----------------------

IR drop 1.22% (estimate), 0 router markers, 0 DRC, LVS passing, crossings
passing, coverage 99.9% of lines and 99.7% of branches, mutants 29 of 30 and
19 of 20, as in release 1.0. Utilization after routing is 61.7% (63.6%), and
the routed wire 399,655 um (378,888 um). The longer wire was not traced to
its nets.

Cover and what was not run
--------------------------

* The scan shift check passed through all 16 chains (13,211 flops, 10
  lockup latches, 1,045 bits compared), and the sign-off's shift-mode hold
  passed at SS (+32.9 ps) and FF (+8.9 ps).
* The hand-off LEF check passed against the pin map, and its self-test
  failed, as it must, on a LEF with ``tri_ready`` moved 0.192 um and on one
  with ``clk`` on M6.
* The counting script's self-test failed, as it must, on a layout whose
  ``clk`` drives nothing and on a report without its power figures, on the
  record run's views.
* The hand-off views were built, and their Liberty arcs were not compared
  with flat timing again (``make handoff-compare``, run for release 1.0).
* The views have not been used in a GPU top.


Summary
-------

This summary of the release stood in the README until release 1.3.

Release 1.1 is commit 7f57cc4. ``make signoff
SIGNOFF_ARGS=--release`` on a clean checkout of it gave SIGNOFF PASS with the
release bars (29 checks, the record against the row that the
record run of commit e70cf68 wrote), and every own check passed. Both runs
and every figure against release 1.0 are in the run record Release 1.1.

What changed, with the RTL, the pins and the outline of release 1.0 kept:

* Every signal pin is fixed from ``flow/pin_map.tcl``, generated from release
  1.0's abstract by ``flow/write_pin_map.tcl``, and the hand-off LEF check
  compares the built LEF with it. A top built on release 1.0's LEF takes
  release 1.1's unchanged.
* The scan chains are stitched again once the clock tree and the early
  branches exist, along the tree's clock arrivals (the specification,
  section Scan chains): hold buffers on scan paths went from 5,065 to 146,
  and all hold buffers from 6,487 to 1,646.
* The register tree is built of LVT buffers below ICGx5 gates, 479 buffers in
  place of 971, with a mean insertion of 245 ps at SS in place of 332. Its
  clock plan was read again by an independent reviewer (design review,
  Release 1.1 clock plan review).
* The timing ECO repairs only the kind of slack that misses, and Vt recovery
  widens its search before it gives up on an end.
* Cells after layout fell from 62,261 to 56,813, setup at SS rose from +7.6
  to +13.4 ps and hold from +8.3 to +8.9 ps.

Open: the sign-off's power at the workload is 69.38 mW against the 67.84 mW
that the release aimed at, listed in ``signoff/pending`` with its cause; C14
and C18 of the release's review; and the known limits above. Release 1.0
stays buildable from commit 04ae691, whose flow fixes only ``clk`` and
``tri_ready`` and lets the pin placer choose the rest, which gave the
positions that the map now holds.
