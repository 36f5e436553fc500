===========================
Mures-TLR integration notes
===========================

The tiler is delivered as one flat hard macro for the slot beside the
geometry front end. Its west edge faces the front end's triangle bus, its east
edge faces the L2 port, and the register slave, clocks, resets and scan pins
sit on the north edge. The outline was sized from the first synthesis
(48,699 cells with four lanes) and is published in the LEF view, together with
the pin positions. The ports and registers are specified
in the Mures-TLR interface, and the port budgets are derived in the Mures-TLR
specification, section Port budgets.


Clocks
======

=============  ===========  ===========  ====================================
Pin            ``func``     ``shift``    Source
=============  ===========  ===========  ====================================
``clk``        937.5 ps     10 ns        GPU fabric clock
``axil_clk``   1875 ps      10 ns        the GPU's divide-by-two of ``clk``
=============  ===========  ===========  ====================================

The rising edges of ``axil_clk`` must coincide with every second rising edge
of ``clk`` at our pins. The two clocks are timed together, and paths between
them get one core period. What is left of the alignment at our pins enters our
SDC as uncertainty between the two clocks. We propose 28 ps for setup and 8 ps
for hold, the same figures that the requirements give within each clock. The
GPU top must then hold the two clock pins' rising edges within 8 ps of each
other, either way, at every corner. If it can only guarantee a wider
tolerance, that tolerance is added to both figures and the block is timed
again.

The register slave and ``irq`` are timed against ``axil_clk`` at our pin, and
everything else against ``clk``. In ``shift`` the tester drives both pins at
100 MHz in phase.

Clock insertion delay
---------------------

Each clock has its own tree inside the block. The hand-off publishes, for SS
and FF, the insertion delay from each clock pin to the port flops (smallest
and largest) and the mean over all registers. The Liberty view carries the
insertion inside its clock-to-output and setup and hold arcs, so the GPU top
times our ports against our clock pins without a model of our trees.

The triangle bus leaves about 300 ps inside the block at each end, with the
insertion counted, so the insertion to the port flops has an upper bound
(derived in the Mures-TLR specification, section Port budgets). Until the
first clock tree is built that bound is all we can give.


Resets
======

Both resets are active low, asserted asynchronously, and may be released at
any point of a cycle, because each is synchronized inside. The shortest pulse
is given in the Mures-TLR interface, section Resets at the ports. The reset
pins are timed within one core period.

The geometry front end and the L2 port must be reset with ``rst_n``. Our
handshake outputs drop in the same cycle as the reset, so a beat or a write in
flight is abandoned on our side and must be abandoned on theirs. For the same
reason the register master should be reset with ``axil_rst_n``, since a
response pending at the reset is never given.

At power-up both resets are asserted with both clocks running and released in
either order. After ``rst_n`` is released the core initializes its state for
130 cycles (two synchronizer edges, then 128 cycles with ``STATUS.INIT`` set),
and software then programs the
configuration and sets ``CTRL.ENABLE``. Either reset may also be applied alone
at any time. A core reset discards the open pass, so the L2 contents of that
pass are not valid. A register-slave reset leaves the core to finish its pass,
but it clears ``CTRL.ENABLE``, so software must set it again.


Scan
====

==================  =====  ===================================================
Port                Width  Use
==================  =====  ===================================================
``scan_en``         1      shift enable, also the test enable of every clock
                           gate
``scan_mode``       1      test mode, the reset pins drive the resets directly
``scan_in``         16     chain inputs
``scan_out``        16     chain outputs
==================  =====  ===================================================

=========  ===========  =============  ============================================
Mode       ``scan_en``  ``scan_mode``  Clocks
=========  ===========  =============  ============================================
``func``   0            0              as above
``shift``  1            1              both pins at 100 MHz in phase
=========  ===========  =============  ============================================

Full scan uses 16 chains, ``scan_in[k]`` to ``scan_out[k]``, stitched by
location, with lockup latches where a chain changes clock. The chain order is
in the final netlist. Both resets are held high during shift. Every scan port
has 4 ns of the 10 ns period outside the block in each direction. Only
``func`` and ``shift`` are timed, so a capture cycle at the functional clock
rate is not covered by our sign-off.


Pins and power
==============

The ``tri_*`` pins are on the west edge, the ``m_axi_*`` pins on the east edge,
and all other pins on the north edge. Signals use M2 to M7 inside the block and
M8 and M9 carry its power straps, so the GPU top routes no signals across it.

The supply pins (``VDD`` and ``VSS``) are the block's M9 straps, where the GPU
grid lands. Static drop inside the block is held within 2% of each rail from
those pins down, at the workload's power with 2.0 mW for each state RAM and
1.5 mW for each block RAM. The drop of the GPU grid up to our M9 pins adds to
ours, so it must be budgeted at the top.


Hand-off views
==============

The Makefile builds every view from the final routed database. None of them is
committed.

===========  ===============================================================
View         Contents
===========  ===============================================================
GDS          the merged layout
LEF          abstract with the outline, pins, supply straps and obstructions
Liberty      timing model at SS and FF for ``func``, with the clock insertion
             inside its arcs
netlist      final Verilog netlist with the scan chains
SPEF         parasitics of the final layout at maximum and minimum RC
SDC          the constraints of ``func`` and ``shift`` used at sign-off
===========  ===============================================================

The RAM macros have typical-only timing views, which the block is timed with
a 10% derate. Figures that rest on them, including the Liberty arcs through
the RAMs and the published insertion delay, are estimates in that sense.
