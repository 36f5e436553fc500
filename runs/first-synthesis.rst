First synthesis
===============

This is the first synthesis of the full RTL, at the slow corner (SS, 0.63 V, 100 C)
and the core period of 937.5 ps, with the functional constraints. It fixed the
outline of the block.

Command::

    make synth

The RTL was that of commit c34887c (the first commit of the RTL), 18 files with
``LANES = 4``. Hierarchy was
kept for this count only, and the netlist was written flat.

Results
-------

========================================  ===============
Figure                                    Value
========================================  ===============
cells (ties and clock gates included)     45,701
registers                                 12,858
cell area                                 7,442 um2
SRAM area (LEF outlines)                  2,528 um2
Vt mix by cell count (RVT / LVT / SLVT)   75.4% / 16.2% / 8.4%
estimated worst setup slack               -41 ps
========================================  ===============

The estimate rests on ideal clocks and wires placed by a rough model. Its worst
path runs from the core reset synchronizer's second flop to ``tri_ready``, whose
net also carries the synchronous reset of every core register. Layout isolates the
port's gate from that tree. The worst path after placement is another one of the
reset gating (see the first placement).

Cells by module
---------------

Variants that synthesis made of one module by its constants are counted together.
"Cells with submodules" counts each module's instances with everything below them.

==============  =========  =====================  =========  ==========================
module          instances  cells with submodules  own cells  area with submodules (um2)
==============  =========  =====================  =========  ==========================
tiler           1          45701                  334        9919
axil_regs       1          1606                   1591       225
binning         1          20315                  71         3368
list_builder    1          23440                  1550       6308
reset_sync      2          6                      6          2
clock_gate      246        540                    540        92
bin_walker      1          5311                   4214       768
tri_queue       1          4634                   4620       1022
tri_setup       1          9750                   9746       1450
tri_skid        1          549                    545        123
bin_bank        4          9256                   8862       2652
block_buffer    1          8456                   247        2812
list_writer     1          4108                   2151       645
pass_sequencer  1          70                     70         9
bin_lane        4          1092                   1092       127
state_ram       4          16                     16         1102
block_ram       4          572                    572        1454
request_queue   13         9594                   9474       1666
==============  =========  =====================  =========  ==========================

The area column takes each SRAM at its Liberty area (275 and 344 um2), which is
2,477 um2 for the eight. The outline below uses their LEF outlines instead.

Against the plan's estimates, the lanes are far smaller (273 cells each against
4,000), while the request queues and the triangle queue add about 14,000 cells
that the plan had not counted separately.

Outline
-------

The outline below was first derived from this synthesis. It was derived again
from the synthesis of the RTL of commit ba49b32, which deepened the write queue
(see the section below), and the flow now uses that second outline.

At 53% starting utilization the core needed (7,442 + 2,528) / 0.53 = 18,812 um2,
which is 162.3 x 115.9 um at 1.4:1. In whole sites (0.054 um) and rows (0.27 um)
that was 3,005 sites by 429 rows, 162.27 x 115.83 um, for 53.0% and 1.401:1. The
die added 2.16 um on every side, 166.59 x 120.15 um.

Synthesis of the current RTL
----------------------------

The same command was run again on the RTL of commit ba49b32, the last change to
the RTL, with the same script, constraints and ``LANES = 4``. The figures above
stay as the record of commit c34887c.

========================================  ===============  ===============
Figure                                    c34887c          ba49b32
========================================  ===============  ===============
cells (ties and clock gates included)     45,701           48,699
registers                                 12,858           13,515
cell area                                 7,442 um2        7,905 um2
Vt mix by cell count (RVT / LVT / SLVT)   75.4 / 16.2 /    78.2 / 13.0 /
                                          8.4%             8.8%
========================================  ===============  ===============

The cell area is the synthesis area of 10,381.6 um2 less the eight SRAMs at their
Liberty area (2,476.7 um2). The request queues (11,378 cells with the deeper write
queue) account for most of the growth, and the cell counts by module are those of
the choice of ``LANES``. The synthesis report's own slack estimate (-395 ps) comes
from an unbuffered net of fanout 32 at the state RAM's write mask, with wires
taken from fanout alone, and means nothing before placement.

The core now needs (7,905 + 2,528) / 0.53 = 19,685 um2, which is 166.0 x 118.6 um
at 1.4:1. In whole sites and rows that is 3,074 sites by 439 rows, 166.00 x
118.53 um, for 53.0% and 1.400:1. The die adds 2.16 um on every side, 170.32 x
122.85 um. ``flow/config.mk`` holds these figures.

Not checked
-----------

Equivalence of this netlist with the RTL was not run on its own, only that of
the placed netlist (see the first placement). 300 register bits that nothing reads (240 in the triangle queue's entry data and
60 of the walker's row and anchor limits) are kept by synthesis and removed as
dead logic at the floorplan.
