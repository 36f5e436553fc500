Balanced scan chains with a lockup latch
========================================

The scan flops are stitched by location after the first global placement, as
before, but the chains are now balanced across both clocks. The 13,211 scan
flops give 11 chains of 826 and 5 of 825. The ``clk`` flops are cut by x into
16 bands, and each band is walked as a snake over an even number of columns
(2 to 16, whichever is shortest), so both ends of every chain lie at the north
edge beside the scan pins. The 175 ``axil_clk`` flops fill the tail of the band
that holds their mean x (chain 11: 650 ``clk`` flops, a latch, then 175
``axil_clk`` flops).

Cause
-----

The previous stitch gave each clock its own chains, in proportion to its size,
so the small register-slave clock got one chain of 175 flops and the other 15
chains took 856 to 870. Shift time is set by the longest chain, so the test
took 870 cycles a pattern where 826 would do. The snake ran over 10 um columns
from the south edge to the north and back, so half of the chains ended far
from their pins.

Fix
---

Where chain 11 changes from ``clk`` to ``axil_clk``, a lockup latch
(``scan_lockup_11``, a DLLx1, transparent while its clock is low) is clocked
from the net of the last ``clk`` flop. It passes the bit in the second half of
the shift cycle and holds it while the clock is high, so the first
``axil_clk`` flop sees it one half period later and never in the cycle it was
launched. The latch adds no shift cycle, so it counts as no flop.

No chain ends on a synchronizer. The reset synchronizers use flops with an
asynchronous clear, which have no scan twin and stay out of the chains, and
the design has no other synchronizer.

The scan-shift trace follows a chain through a ``DLL`` latch from D to Q, and
the floorplan check's chain walk follows latches and ``CKINV`` cells and now
also holds the chains to at most one flop apart.

Results
-------

Both stitches were run on the same global placement (the instance locations
before the stitch were identical). Chain wire is the sum of half-perimeters
from flop to flop, without the QN nets' functional loads.

=========================================  ===================  ===================
Figure                                     Previous stitch      New stitch
=========================================  ===================  ===================
chain lengths (flops)                      14 x 870, 856, 175   11 x 826, 5 x 825
lockup latches                             0                    1
chain wire at the stitch                   39,581 um            18,571 um
chain wire after placement                 30,812 um            30,004 um
chain ends to scan pins after placement    1,880 um             410 um
design HPWL after global placement         298,604 um           286,646 um
worst setup slack, placed, SS              +10.8 ps             -3.4 ps
=========================================  ===================  ===================

Most of the gain at the stitch is lost again when the placer moves the cells
after the pins are placed, because the first placement has no pins. The chains
were still 3% shorter, and the design's wire 4% shorter, after the final global
placement. The worst setup path before the clock tree (``loop_slot`` to
``loop_victim`` in bank 2) lost 14 ps to the changed placement, which repair
after the tree is expected to recover.

Shift-mode timing through the latch (``constraints/shift.sdc``, 10 ns):

=====================================  =============  ==================
Check                                  Ideal clocks   After clock tree
=====================================  =============  ==================
setup into the latch, SS               4,876.6 ps     4,850.8 ps
hold into the latch, FF                33.9 ps        33.1 ps
setup latch to ``axil_clk`` flop, SS   4,876.5 ps     4,676.2 ps
hold latch to ``axil_clk`` flop, FF    5,016.3 ps     5,093.0 ps
=====================================  =============  ==================

The timer sees the latch as intended. The path into it is checked against the
falling edge with time borrowing, and the path out starts at the falling edge
and is captured by ``axil_clk`` at the next rising edge::

    Endpoint: scan_lockup_11 (negative level-sensitive latch clocked by clk)
    Startpoint: scan_lockup_11 (negative level-sensitive latch clocked by clk)
    Endpoint: u_regs.config_list_base[25]$_DFFE_PP_
              (rising edge-triggered flip-flop clocked by axil_clk)
       5027.5   data arrival time
         11.2   data required time
       5016.3   slack (MET)

Checks
------

==============================================  ===================================================
Run                                             Result
==============================================  ===================================================
scan shift, new placed netlist                  PASS, 16 chains, 13,211 flops, 1,045 bits compared
scan shift, new netlist after the clock tree    PASS, same figures
scan shift, previous placed netlist             PASS, 1,749 bits compared
scan shift, flop 1,000 on its own QN            FAIL, chain 2 (65 of 65 bits wrong from edge 826)
scan shift, latch D on its own Q                FAIL, chain 11 (66 of 66 bits wrong from edge 825)
floorplan chain walk, new DEFs                  PASS, 13,211 of 13,211 flops, 825 to 826
floorplan chain walk, latch D removed           FAIL, chain 11 stops at 650 flops
floorplan chain walk, previous DEF              FAIL, scan balance, chains of 175 to 870 flops
previous chain walk, new DEF                    FAIL, chain 11 stops at the latch
==============================================  ===================================================

Not checked
-----------

The chains were not routed, and the sign-off command was not run, so its
crossings, latch and hold checks on the routed design are still open. The
clock-tree trial ran with the hooks as they stood in the work tree, not in a
committed state. Its repair turned the latch into ``DLLx1_ASAP7_75t_SL``. The
simulation uses the kit's cell models without delays, so it proves the
connections and the shift order but not the latch's hold margin, which only
the timing above covers.
