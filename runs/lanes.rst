Choice of LANES
===============

The specification sets ``LANES`` to the value whose cell count at synthesis
comes nearest 49,000. We synthesized the full RTL once for each allowed value,
with the same script and constraints as ``make synth`` (slow corner, 937.5 ps,
registers kept, all three Vt flavours offered) and only the top parameter
changed.

Each run was ``make synth``'s synthesis step with the top parameter set to N
(2, 4, 6 and 8) when the RTL is read, and its own output folder. All four runs used the RTL of commit ba49b32 (write queue of 16 places). The runs for 2, 6 and 8 used four threads and the run for 4 used eight. Synthesis does not give the same netlist at another thread count: LANES = 4 at four threads gave 49,138 cells on the RTL of commit 481dc41, which differs only by the reset of one flop, so the choice stands either way.

=====  ======  =========  ==============  ======================
LANES  cells   registers  area (um2)      distance from 49,000
=====  ======  =========  ==============  ======================
2      47,602  13,401     10,249          1,398
4      48,699  13,515     10,382          301
6      50,744  13,630     10,595          1,744
8      51,802  13,744     10,749          2,802
=====  ======  =========  ==============  ======================

The area includes the eight SRAMs at their Liberty area (2,477 um2). A lane
costs only about 270 cells, because setup moves the first bin's position into
the vertex distances, so the lanes add and compare short sums. With two lanes
the count still rises, since the footprint is one bin wide and the walker's
bank mapping and offsets no longer simplify.

``LANES`` stays at 4, the planned value, which is also the nearest. The
throughput target of 0.9 triangles per cycle therefore holds without scaling.

Cells by module at LANES = 4
----------------------------

Counted by ``tools/cell_counts.py`` from the synthesis report. "Cells with
submodules" counts each module's instances with everything below them.

==============  =========  =====================  =========
module          instances  cells with submodules  own cells
==============  =========  =====================  =========
tiler           1          48,699                 330
axil_regs       1          1,623                  1,607
binning         1          20,121                 75
tri_skid        1          548                    544
tri_setup       1          9,580                  9,576
tri_queue       1          4,611                  4,596
bin_walker      1          5,307                  4,228
bin_lane        4          1,074                  1,074
list_builder    1          26,619                 1,417
bin_bank        4          10,522                 10,246
block_buffer    1          8,539                  300
request_queue   13         11,378                 11,250
list_writer     1          6,067                  2,366
pass_sequencer  1          74                     74
state_ram       4          16                     16
block_ram       4          562                    562
clock_gate      254        432                    432
reset_sync      2          6                      6
==============  =========  =====================  =========

Against the plan's estimates, the lanes are far smaller (about 270 cells each
against 1,000), while the request queues of the block buffer and the write
queue (11,378 cells) and the triangle queue between setup and walker (4,611)
were not counted separately in the plan.
