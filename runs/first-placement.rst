First placement
===============

The first run of the flow from synthesis through detailed placement, with the
outline of the first synthesis, the SRAMs and pins placed from the data flow, the
power grid up to M9, and scan flops swapped in and stitched into 16 chains.

The RTL was that of commit c34887c, as in the first synthesis.

Command::

    make place floorplan-check floorplan-check-selftest early-signoff equivalence

.. image:: first-placement.png

Results
-------

Timing is at the slow corner for setup and the fast corner for hold, with
placement parasitics and ideal clocks, so hold is only indicative until the clock
tree is built.

=========================================  ==========================================
Figure                                     Value
=========================================  ==========================================
synthesis                                  45,701 cells, 12,858 registers
die, core                                  166.59 x 120.15 um, 162.27 x 115.83 um
placed instances                           52,277 (48,859 cells, 3,410 taps, 8 SRAMs)
scan flops, chains                         12,554 in 16 chains (15 x 815 to 826 on
                                           ``clk``, 175 on ``axil_clk``)
utilization, placed (cells and SRAMs)      58.8%
setup WNS / TNS (SS)                       -31.7 ps / -162.2 ps, on 7 endpoints
setup WNS without the reset gating         -10.2 ps
hold WNS / TNS (FF, ideal clocks)          -4.8 ps / -33.8 ps
floorplan and scan targets                 all 15 checks passed
early sign-off                             SIGNOFF PARTIAL (lock, placement taps,
                                           exceptions, constrained, sdc)
equivalence with the RTL                   equivalent, scan enable held at 0
=========================================  ==========================================

The worst setup paths:

========  ======================================  ======================================
Slack     From                                    To
========  ======================================  ======================================
-31.7 ps  ``axil_rst_n``                          ``s_axil_bvalid``
-30.3 ps  ``axil_rst_n``                          ``s_axil_awready``
-29.9 ps  ``axil_rst_n``                          ``s_axil_wready``
-28.7 ps  ``axil_rst_n``                          ``s_axil_rvalid``
-26.1 ps  ``axil_rst_n``                          ``s_axil_arready``
-10.2 ps  ``u_writer.aw_done[0]``                 ``u_writer.m_axi_awaddr[20]``
-5.3 ps   ``u_writer.aw_done[0]``                 ``u_writer.m_axi_awaddr[26]``
+1.2 ps   ``u_writer.aw_done[0]``                 ``u_writer.m_axi_awaddr[18]``
========  ======================================  ======================================

The writer's paths start at one flop that feeds the load enable of the whole
address register. Timing repair after the clock tree has not been run yet. The worst hold paths (-4.8 ps) end at
the block RAMs' data pins, whose 50 ps hold time the channels in front of the
pins leave room to pad.

Reset gating of the register slave
----------------------------------

Every reset pin is bounded by one core period, and the timer takes the outside's
share of an output away from that bound. For the register slave's handshake
outputs that share is 840 ps, which leaves 97.5 ps from ``axil_rst_n`` to the pin.
The path runs through an input buffer, the synchronizer's scan-mode bypass and the
output AND gate:

::

    axil_rst_n (in)                       13.3    13.3
    input51/Y (BUFx6f_ASAP7_75t_SL)       24.0    37.3
    _0691_/Y (OA222x2_ASAP7_75t_SL)       41.3    78.6
    _0699_/Y (AND2x2_ASAP7_75t_SL)        24.5   103.1
    output455/Y (BUFx6f_ASAP7_75t_SL)     22.2   125.3
    s_axil_bvalid (out)                    3.9   129.2   required 97.5

The timer cannot see that ``scan_mode`` at 0 blocks the bypass leg of the OA222,
and the path through the synchronizer's clear pin ends in the same two gates. The core's
outputs pass the same bound with room (``tri_ready`` +79 ps, ``m_axi_*`` more),
because their outside share is 610 or 420 ps. No fix has been made yet. Gating the
handshake outputs with the reset pin alone would leave a buffer and one gate on
the path. The synchronized reset already holds the output flops low for two
edges after the pin is released, so the result at the pins would be the same.

Not run or not checked
----------------------

Clock tree synthesis, routing, extraction and the full sign-off were not run. The
static IR drop was not judged. A rough vectorless estimate on an earlier netlist
in a smaller core, at the slow corner, gave 2.6% on VDD, with the SRAMs at their Liberty power of
35 mW rather than the 14 mW that the sign-off takes, so the grid may need denser
M5 or M8 straps. Hold figures rest on ideal clocks.
