First route
===========

The first run of the flow from synthesis to a GDS, with the outline derived again
from the synthesis of the current RTL (commit ba49b32, see the first synthesis),
clock trees for ``clk`` and ``axil_clk``, timing repair at both corners, routing on
M2 to M7 and the first full sign-off.

Command::

    make -f flow/flow.mk final-views floorplan-check
    signoff run signoff/tiler.toml -j 4

Detailed routing did not close, and the flow's final report stopped at extraction
(below). The final views of this run were therefore written by hand from the
database after metal fill (``6_1_fill.odb``), with the same commands as the final
report less extraction, and streamed to GDS with the flow's merge. A plain
``make signoff`` stops at that report until routing is clean.

.. image:: first-route.png

Results
-------

=========================================  ==========================================
Figure                                     Value
=========================================  ==========================================
die, core                                  170.32 x 122.85 um, 166.00 x 118.53 um
floorplan and scan targets                 all 15 checks passed (13,211 scan flops)
placed utilization (cells and SRAMs)       59.0%
setup WNS / TNS after placement (SS)       -45.9 ps / -286.2 ps, ideal clocks
setup WNS / TNS after the tree (SS)        -29.0 ps / -140.3 ps, on 6 endpoints
hold WNS after the tree (FF)               +4.3 ps, with 6,550 hold buffers
setup WNS / TNS after global route (SS)    -28.4 ps / -134.0 ps, on 5 endpoints
hold after global route (FF)               no violations
global route overflow                      0 (first pass 2,231 tracks, 23% usage)
detailed route                             883 violations left after 5 rounds
wire length, vias                          360,083 um, 603,674
movable cell area after global route       9,913 um2 (63.8% utilization)
=========================================  ==========================================

Every setup miss after the tree is one of the register slave's reset-forced
outputs. All other paths met after global route with the 5 ps setup margin, and
the placed misses of the write master's address register (``m_axi_awaddr``) and
of the bank loop (-18.9 ps) were closed by the repair after the tree.

Reset gating of the register slave
----------------------------------

``axil_rst_n`` must reach the five ``s_axil_`` handshake outputs within 97.5 ps,
because the reset's bound is one core period and the outside takes 840 ps of it.
We kept the logic as synthesized, so the raw reset still reaches only the
synchronizer and its scan bypass, and worked on the layout alone
(``flow/reset_gates.tcl`` after placement repair):

* the reset pin stands among the five outputs on the north edge,
* the input buffer, both synchronizer flops, the bypass gate (AO222), its
  inverter, the five AND gates and the five output buffers are placed under
  that pin group and swapped to SLVT,
* the bypass gate drives only the five AND gates, and a new buffer takes the
  register slave's synchronous resets, and each AND gate drives only its port
  buffer, with a new buffer for the slave's own reads of the handshake,
* the nets between these cells are kept from rebuffering, and repair may size
  the cells.

The worst path after global route, at the slow corner:

::

    axil_rst_n (in)                       7.8     7.8
    input52/Y (BUFx6f_ASAP7_75t_SL)      19.8    27.9
    _0687_/Y (AO222x2_ASAP7_75t_SL)      50.1    78.5
    _0701_/Y (AND2x2_ASAP7_75t_SL)       26.4   105.1
    output489/Y (BUFx6f_ASAP7_75t_SL)    19.7   124.9
    s_axil_rvalid (out)                   1.0   125.9   required 97.5

=========================  ===========  =============  ==============
Stage                      Before       After placing  After the tree
                           (c34887c)    and isolating  and repair
=========================  ===========  =============  ==============
path to ``s_axil_rvalid``  129.2 ps     143.4 ps       125.9 ps
worst slack                -31.7 ps     -45.9 ps       -28.4 ps
=========================  ===========  =============  ==============

The wires are now short (at most 5.5 fF on any net of the path), so what remains
is the cells' own delay at SS and 0.63 V. The bypass gate alone takes 50 ps,
through the term of the multiplexer that ANDs the pin with the second flop,
which the timer cannot drop with ``scan_mode`` held at 0. Four cells and a port
buffer cannot pass the reset in 97.5 ps at this corner, so the miss needs a change
of the logic behind the outputs, which is not a layout matter. It stays open.

SRAM clocks
-----------

The SRAM clock pins are taken off ``clk`` before the tree is built and hung on
the nearest ungated leaf of the register tree afterwards (``flow/pre_cts.tcl``,
``flow/post_cts.tcl``). A first try that looked only at the flops' own clock nets
found a single ungated leaf, because nearly every register sits behind a clock
gate, and hung all eight SRAMs on it, up to 100 um away. Setup then fell to
-373 ps at the block RAMs' address pins, and the run was stopped. The inputs of
the clock gates now count as leaves too, and every SRAM is within 31 um of its
leaf.

Detailed routing
----------------

The router gave up after five rounds with 883 violations, all on M4 and V4
(302 spacing, 279 end-of-line, 137 end-of-line keep-out, 108 corner spacing and
49 shorts), at the pin edges of the four state RAMs::

    Violations left: 302 Metal Spacing on M4, 279 Lef58SpacingEndOfLine on M4, ...
      19 at ( 87.42 31.68 ) - ( 87.44 33.00 ): pins or wires hemmed in by
         obstructions or supply wires
      18 at ( 68.63 80.74 ) - ( 68.68 82.05 ): ...

x = 68.6 and 87.4 um are the pin edges of the left (R0) and right (MY) pair of
state RAMs. The register file has a signal pin on nearly every M4 track of its
edge, between horizontal VDD and VSS bars on M4, and the markers pair a signal
wire with VDD or VSS right at the edge. The block RAMs, whose pins are spread
out, routed clean. Metal fill then ran, and the final report's extraction refused
the 49 shorts (``RCX-0577``), so the flow's own extraction, IR report and SPEF
were not made.

Not run or not checked
----------------------

The flow's final report, its extraction and SPEF, and its IR drop analysis did
not run. The port registers' offsets from the mean clock arrival were not
checked by the flow. Equivalence of the routed netlist was not run outside the
sign-off. The per-corner timing views of the block were not written.

Sign-off
--------

The whole sign-off ran on these views, on 4 cores. The groups that had finished
when this record was written:

===========================================  =======  ===============================================
Check                                        Result   Figure or failing line
===========================================  =======  ===============================================
lock, placement, size, grid, design          PASS     48,589 cells of the 98,000 ceiling
equiv, macros, bench                         PASS     equivalent with ``scan_en`` at 0
parasitics, electrical, corners              PASS
structure                                    FAIL     9 tied outputs and 5 unread inputs not listed
crossings                                    FAIL     2,310 crossings not listed
lvs                                          FAIL     2 shorts to VDD and VSS at the bank 0 state RAM
slack                                        FAIL     6 of 45 items, below
===========================================  =======  ===============================================

::

    fail output_setup/func/SS: -0.020875 ns, axil_rst_n to s_axil_rvalid;
         5 of 243 endpoints miss
    fail hold/func/SS: -0.00737 ns, g_bank[1].u_bank.loop_index[0] to
         g_bank[1].u_bank.g_slot[31].owner[0]; 1 of 27366 endpoints miss
    fail removal/shift/SS: -0.056421 ns, rst_n to u_core_reset.stage1/RESETN
    fail removal/shift/TT: -0.041992 ns, and FF: -0.03171 ns

The structure and crossing failures are gaps of the configuration. The tied
outputs (``m_axi_awburst``, ``m_axi_awsize``, ``s_axil_bresp``, ``s_axil_rresp``)
and unread inputs (address bits 1:0 of the register slave, ``tri_data[126]``) are
now listed under ``[[allow]]``, the two clocks as related, and both reset
synchronizers as reset crossings, which the next run has to confirm. The other
misses stand in ``signoff/pending``. The clocks, sdc, constrained, exceptions,
routing, drc, power, ir, gate simulation, coverage and mutant checks had not
reported yet, so the port registers' offsets from the mean clock arrival and the
static IR drop are still unknown.

Global route congestion, from a global route of the final DEF (red is full):

.. image:: first-route-congestion.png
