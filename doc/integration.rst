===========================
Mures-TLR integration notes
===========================

The tiler is one flat hard macro of 170.32 x 122.85 um for the slot between
the geometry front end and the L2 port. Triangles enter on its west edge, bin
lists leave on its east edge through the AXI4 write master, and the register
slave, clocks, resets and scan pins sit on the north edge. The ports and
registers are specified in the Mures-TLR interface, and the budgets and the
clock plan are derived in the Mures-TLR specification, section Floorplan and
clocking.

The figures in sections Pins to Hand-off views are those of release 1.2,
from the ECO's views of its record run (commit 0e21a59). Section Release 1.3
gives the figures of release 1.3, from its record run (commit da29e0d, which
the sign-off passed with +14.7 ps of setup at SS and +10.3 ps of hold at FF),
and says what the top owner takes anew. Section Release 1.4 gives the views
and figures of both grades of release 1.4. Port slacks are
timed with the sign-off's own extraction, insertion with the flow's.


Pins
====

==========  ==========================================  ====  =====
Edge        Ports                                       Pins  Layer
==========  ==========================================  ====  =====
west        ``tri_valid``, ``tri_ready``, ``tri_data``  130   M4
east        ``m_axi_*``                                 198   M4
north       ``s_axil_*``, ``irq``, ``clk``,             145   M5
            ``axil_clk``, ``rst_n``, ``axil_rst_n``,
            ``scan_en``, ``scan_mode``, ``scan_in``,
            ``scan_out``
==========  ==========================================  ====  =====

The ``clk`` pin stands at x = 64.8 um on the north edge, where the early
clock branches of the port registers start. ``tri_ready`` has the least time
of any output, so its pin sits at the top of the west edge (y = 118.0 um),
close to the clock pin.

Every signal pin keeps the position, layer and size that it has in the LEF of
release 1.0, so a top built on that LEF takes later releases without change.
The layout fixes each pin from a pin map (``flow/pin_map.tcl``), which
``make pin-map`` generates from release 1.0's abstract (commit 04ae691), and
the pin placer is left nothing to move. The hand-off LEF check holds the built
LEF against the map. Every signal pin must be present on its layer with the
same rectangle to the database unit, no other signal pin may appear, and the
outline must stay 170.316 x 122.85 um. The supply pins come from the power
grid and are unchanged as well.

Signals route on M2 to M7 inside the block. M8 and M9 carry only the supply
grid, so the top routes no signals across the block.


Port budgets
============

Every output comes from a flop, and every data input is captured in a flop.
Each of these port registers stands within 40 um of its pin on the triangle
bus and the write master, which the placement script sees to and CI checks
(the Mures-TLR specification, section Port register placement). The only
logic between a handshake flop and its pin is the reset gate. The block meets the outside budgets below in
each direction, counted from the clock edge at its own clock pin, with a
minimum delay of 0 ps outside. These are the locked limits of the sign-off.
The block keeps the period less the outside budget and the 28 ps setup
uncertainty.

======================  ===================  ============  ========  =======  ===========
Interface               Ports                Clock         Period    Outside  Inside, SS
======================  ===================  ============  ========  =======  ===========
triangle bus            ``tri_*``            ``clk``       937.5     610      299.5
write master            ``m_axi_*``          ``clk``       937.5     420      489.5
register slave          ``s_axil_*``,        ``axil_clk``  1875      840      1007
                        ``irq``
every port in           all                  both          10,000    4000     5972
``shift``
======================  ===================  ============  ========  =======  ===========

All figures are in ps. In ``shift`` every port counts from the mean clock
arrival at the registers instead of the pin, and so do ``scan_in`` and
``scan_out`` in ``func``, with 375 ps outside.

.. table:: Worst port slack in ps, release 1.2 (record run of commit 0e21a59), sign-off's extraction

   ========================  =========  ========  =======  ========  =======
   Interface                 Direction  Setup SS  Hold SS  Setup FF  Hold FF
   ========================  =========  ========  =======  ========  =======
   triangle bus              inputs     +13.3     +92.6    +153.3    +28.2
   triangle bus              output     +64.0     +191.7   +163.3    +108.3
   write master              inputs     +22.0     +91.9    +249.7    +33.0
   write master              outputs    +45.7     +304.8   +231.7    +176.1
   register slave, ``irq``   inputs     +542.4    +124.6   +799.2    +41.1
   register slave, ``irq``   outputs    +592.7    +268.2   +802.2    +135.9
   scan, from the mean       inputs     +169.3    +35.5    +356.8    +9.8
   scan, from the mean       outputs    +207.7    +93.5    +360.6    +30.9
   ========================  =========  ========  =======  ========  =======

The sign-off's report gives only the worst path of each kind, so the table
comes from ``make eco-port-slacks`` (``make port-slacks`` on release 1.1's
views), which times the final views at one corner a
session with the sign-off's own parasitics and the constraints as the
sign-off wrote them back. On release 1.0's views, where the sign-off named a
functional port path, the two agreed within 1 ps (``m_axi_wready`` setup at
SS, +6.6 here against +7.6 in the sign-off's report, with a slightly
different input slew on the same path). The scan outputs, which count from
the mean arrival, read up to 16 ps less hold here than in the sign-off
(``scan_out[2]`` at FF, +40.7 against +56.3), so the table's scan figures are
the lower ones. On release 1.1 the sign-off names ``tri_data[127]`` setup at
SS, +13.4 ps, and ``m_axi_awaddr[17]`` output setup at SS, +45.7 ps.

The tightest paths are ``tri_data`` into the skid's capture flops and
``m_axi_wready`` into the write master's data-word counters, both at SS. These margins hold only
while the top delivers the clocks as the next section asks.


Clocks
======

==============  ===========  ===========  ==============================
Pin             ``func``     ``shift``    Source
==============  ===========  ===========  ==============================
``clk``         937.5 ps     10 ns        GPU fabric clock
``axil_clk``    1875 ps      10 ns        the GPU's divide-by-two of
                                          ``clk``
==============  ===========  ===========  ==============================

The GPU delivers ``clk`` to the front end, to the L2 port and to our pin
unbalanced, and every functional port budget counts from the edge at our pin.
Our own insertion is therefore spent inside the block. The port registers
hang on early branches of ``clk`` taken at the pin, and the other registers
on the register tree (the Mures-TLR specification, section Clock plan for the
port registers). Each figure below is the arrival at the register's clock pin
after the edge at our clock pin, midway between its early and late value with
the 5% derate.

.. table:: Clock insertion in ps, release 1.2 (record run of commit 0e21a59), flow's own extraction

   ==============================  =================  ======  ==============  ==============
   Registers                       Clock path         Flops   SS              FF
   ==============================  =================  ======  ==============  ==============
   ``tri_ready``                   ready branch       1       66.0            42.1
   ``tri_valid`` capture and       west branch        2       73.8            47.0
   marker hold
   ``tri_data`` capture, behind    west branch        127     168.9 to 181.7  105.9 to 114.6
   the skid's clock gate
   write master outputs            east branch        188     201.5 to 219.7  127.9 to 139.8
   capture of the write master's   register tree      78      229.7 to 249.2  137.8 to 151.0
   inputs
   every ``clk`` flop, mean        all                13,046  245.1           147.0
   register slave ports            ``axil_clk`` tree  95      128.7 to 130.2  73.8 to 75.4
   every ``axil_clk`` flop, mean   ``axil_clk`` tree  178     130.2           74.1
   ==============================  =================  ======  ==============  ==============

What the top must provide:

* The skew between ``clk`` at our pin and the clock at the front end's and
  the L2 port's registers must stay within the uncertainty of our
  constraints, 28 ps for setup and 8 ps for hold. No other margin is left,
  because the triangle bus budget adds up to the whole period. The same holds
  for ``axil_clk`` against the register master.
* Our clock pins must not be balanced to our internal insertion. A top that
  starts our clock early by its insertion, as for a macro timed from its
  registers, takes that much setup from our inputs and that much hold from
  the receivers of our outputs. For example, ``tri_ready`` changes 111.2 ps
  after the edge at our pin at FF. With our ``clk`` advanced by the tree's
  mean of 176.5 ps it would change about 65 ps before the front end's edge.
  The timing models carry the insertion as clock-tree arcs, which count only
  with propagated clocks, and the top's clock tree must not balance to them
  (see Hand-off views).
* The rising edges of ``axil_clk`` must coincide with every second rising
  edge of ``clk`` at our pins, because paths between the two clocks are timed
  over one core period with the same uncertainty. The two pins' rising edges
  must stay within 8 ps of each other, either way, at every corner. A wider
  tolerance would be added to both uncertainties and the block timed again.

Every input is timed with a minimum delay of 0 ps outside, as the locked
limits give. The block holds each input even when it changes
right at the edge at our pin, so the top adds no hold delay in front of our
inputs as long as the skew above is met.

The constraints hold every output at least the 8 ps hold uncertainty after the
edge at our pin. In the layout the outputs change much later, which the receivers
can count on for their hold, less the skew of their clock against ours.

.. table:: Earliest output change after the edge at our clock pin in ps, release 1.2 (record run of commit 0e21a59), sign-off's extraction

   ==================  =====  =====
   Interface           SS     FF
   ==================  =====  =====
   triangle bus        199.7  116.3
   write master        312.8  184.1
   register slave      276.2  143.9
   ==================  =====  =====

These figures are each interface's output hold slack from ``make port-slacks``
plus the 8 ps hold uncertainty, with 5 fF on each output and the 5% derate.


Power
=====

The supply pins are the block's M9 straps, where the GPU grid lands. They run
the height of the core, from y = 2.15 to 120.70 um. The LEF also gives the M8
straps below them as pins of the same nets.

=======  =====  ======  ==========  =====  =====  ======================
Net      Layer  Straps  Direction   Width  Pitch  Centres
=======  =====  ======  ==========  =====  =====  ======================
``VDD``  M9     15      vertical    1.6    10.8   x = 7.46 to 158.66 um
``VSS``  M9     16      vertical    1.6    10.8   x = 4.86 to 166.86 um
``VDD``  M8     11      horizontal  1.6    10.8   y = 7.46 to 115.46 um
``VSS``  M8     11      horizontal  1.6    10.8   y = 4.86 to 112.86 um
=======  =====  ======  ==========  =====  =====  ======================

Widths and pitches are in um. The ``VDD`` and ``VSS`` straps stand in pairs,
2.6 um apart from centre to centre.

Static drop must stay within 2% of each rail at the workload's power, taking
2.0 mW for each state RAM and 1.5 mW for each block RAM. The block's own drop
from its M9 straps was 1.22% (8.6 mV of 0.7 V) in release 1.2's record run
(commit 0e21a59, release 1.1 and the ECO alike), where it drew 69.4 mW at the workload (an estimate, since
the SRAMs have typical-only views). The GPU grid up to our M9 straps
therefore keeps the remaining 0.78% (5.4 mV).


Resets
======

Both resets are active low, assert asynchronously and reach the logic through
synchronizers in their own domain (the Mures-TLR specification, section
Resets), so the top may assert and release them at any point of a cycle. Each
must stay low for at least four cycles of its own clock with that clock
running (the Mures-TLR interface, section Resets at the ports). The reset pins
are bounded by one core period inside the block.

Each handshake output is forced low through an AND gate as soon as its
domain's reset asserts, so no transfer completes in the cycle where the reset
arrives. A beat, a write or a register access in flight is abandoned on our
side. The geometry front end and the L2 port must therefore be reset with
``rst_n``, and the register master should be reset with ``axil_rst_n``.

The release of ``rst_n`` reaches the handshake gates over two cycles. The
second synchronizer stage rises at an edge at which every core handshake flop
still loads its reset value, so the gates open one cycle before any of those
flops can rise. The constraints time that path as a two-cycle
path, and the testbench checks each release at the pins.

At power-up both resets are asserted with both clocks running, and they may be
released in either order. After ``rst_n`` is released the core initializes its
state for 130 ``clk`` edges (two synchronizer edges, then 128 cycles of
initialization, with ``STATUS.INIT`` set throughout), and ``tri_ready`` can
rise at the next (the Mures-TLR interface, section Resets at the ports).
Software then programs the configuration and sets ``CTRL.ENABLE``. Either
reset may also be applied alone. A core reset discards the open pass. A
register-slave reset lets the core finish its pass but clears ``CTRL.ENABLE``,
which software must set again.


Scan
====

==================  =====  ===================================================
Port                Width  Use
==================  =====  ===================================================
``scan_en``         1      shift enable, also the test enable of every clock
                           gate
``scan_mode``       1      test mode, the reset pins bypass their
                           synchronizers
``scan_in``         16     chain inputs
``scan_out``        16     chain outputs
==================  =====  ===================================================

=========  ===========  =============  ====================  ===========================
Mode       ``scan_en``  ``scan_mode``  Reset pins            Clocks
=========  ===========  =============  ====================  ===========================
``func``   0            0              driven by the GPU     as above
``shift``  1            1              held low              both pins at 100 MHz in
                                                             phase
=========  ===========  =============  ====================  ===========================

Full scan uses 16 chains, ``scan_in[k]`` to ``scan_out[k]``, stitched by
location with lockup latches where a chain changes clock. The chain order is
in the final netlist. In release 1.2 the new ``irq_overflow`` flop is the last
flop of chain 11, ahead of ``scan_out[11]``. That chain has 826 flops instead of
825, and since every scan flop inverts, ``scan_out[11]`` shows its bits one
shift cycle later and inverted against release 1.1. Test patterns for release
1.1 must therefore be generated again from release 1.2's netlist.

``scan_en`` is held by case analysis in both timed modes, so no constraint
times its change at the scan flops and at the test enables of the clock
gates. The tester must change it only while both clocks are stopped, or at
least one shift period before the next clock edge.

In release 1.3 the twelve SRAM clock gates have ``scan_en`` as test enable,
so the SRAMs see every clock edge during shift, and in a capture cycle they
read and write as the scanned-in enables decode. The flops behind the SRAM
outputs then capture unknown values, which the patterns of the GPU top must
mask.

The tester holds both reset pins low while the chains shift. With
``scan_mode`` at 1 the pins reach the handshake gates directly, so every
handshake output stays low in ``shift`` and the neighbours see no transfer.
This also keeps ``tri_ready``, whose flop is clocked early, from changing
ahead of the mean clock arrival from which ``shift`` counts its port budgets.
Only ``func`` and ``shift`` are timed, so a capture cycle at the functional
clock rate is not covered by our sign-off.


Hand-off views
==============

``make handoff`` builds the views into ``build/handoff`` from the final
routed views, and first remakes those if they are out of date.
``make handoff-compare`` also times five port arcs at each corner on the flat
block and on each timing model, and ``make handoff-selftest`` shows that each
check of the views fails on a planted fault. The views are never committed.

======================  ============================================================
File                    Contents
======================  ============================================================
``tiler.gds``           the final GDS
``tiler.lef``           abstract with the outline, the signal pins, the M8 and M9
                        supply straps as pins, and obstructions cut back to the
                        pins
``tiler.v``             the final netlist with the scan chains
``tiler_ss.spef``       parasitics at maximum RC for SS
``tiler_ff.spef``       parasitics at minimum RC for FF
``tiler_func.sdc``      the functional constraints as read after the tree, with
                        the functional ports at the clock pins
``tiler_func_ss.lib``   timing model of ``func`` at SS
``tiler_func_ff.lib``   timing model of ``func`` at FF
======================  ============================================================

ASAP7 has one set of extraction rules, so both SPEF files hold the same
extraction, made from the final DEF the way the sign-off extracts. The
hand-off holds no ``shift`` constraints.

Each timing model is written in a session of its own with only its corner's
libraries loaded, from a copy of the functional constraints without their
``set_driving_cell`` line. With both corners loaded, the fast model took the
slow corner's minimum period. The driving cell is left out so that no driver
of ours can enter the arcs.

The top must time each model with propagated clocks and its usual 5% derate
on the model's instance. The clock-tree arcs of the model apply only with
propagated clocks, and its delay arcs carry no derate, while its setup and
hold arcs already hold the block's own. On the database of the run record
Hand-off views, the late ``tri_ready`` arc at SS read 187.2 ps with ideal
clocks and 493.3 ps propagated, and it matched flat timing (517.9 ps) only
with the derate.

The model writer keeps no path exceptions. The two-cycle release of the core
reset at the handshake gates would then count as one cycle in the late
clock-to-output arcs of ``tri_ready``, ``m_axi_awvalid``, ``m_axi_wvalid`` and
``m_axi_bready`` (641 ps in place of 205 ps for ``tri_ready`` at SS). The
models are therefore written from constraints in which the synchronizer's
clock arc is cut, while the reset's asynchronous assertion through the same
flop stays. Every compared arc then agrees with flat timing within 0.4 ps on
the release views (run record Hand-off views).


Release 1.2
===========

The make targets of this section are those of commit ea260ee, which builds
release 1.2.

Release 1.2 adds ``CTRL.IRQ_OVERFLOW`` (bit 4) and lets ``OVERFLOW`` raise
``irq`` when it is set (the Mures-TLR interface, section Registers). It was
made as an ECO on release 1.1's routed database, so the block's outside is
that of release 1.1:

* The pins, the outline, the supply straps and the abstract are unchanged. The
  hand-off LEF check compares release 1.2's abstract with the pin map of
  release 1.0, which release 1.1 also kept.
* No placed cell, pin or clock-tree cell moved. The clock insertion at the
  ``clk`` ports is that of release 1.1. The new flop joins a leaf net of the
  ``axil_clk`` tree, and the arrival at the register slave's ports reads up
  to 0.2 ps later at SS and 0.1 ps at FF. Their port slacks moved by under
  1 ps (sections Port budgets and Clocks).
* The power, the static drop and the Vt mix are those of release 1.1 (69.38
  mW at the workload, 1.22%, SLVT 4.2% and RVT 85.5% of cells).
* In ``func`` with ``IRQ_OVERFLOW`` at 0 the ports behave cycle for cycle as in
  release 1.1.

What the top owner changes:

* The driver may set ``IRQ_OVERFLOW`` to be told of a dropped append at
  once. A driver that writes ``CTRL`` with bit 4 set and reads it back
  expecting 0, as release 1.1 returned, sees 1 now.
* The timing models, netlist, GDS and SPEF of release 1.2 replace release
  1.1's. ``make eco-handoff`` (and ``make signoff``) builds the files of
  section Hand-off views from the ECO's views into
  ``build/eco/overflow_irq/handoff``. The timing models of release 1.2 were
  compared with flat timing of the block (``make eco-handoff-compare``):
  every compared arc agrees within 0.3 ps at SS and FF (run record Release
  1.2). Release 1.1's models were not compared.
* Scan patterns come from release 1.2's netlist, because chain 11 is one
  flop longer (section Scan).


Release 1.3
===========

Release 1.3 gates the clock of each SRAM port by its enable and the clocks of
1,393 more flops by their load conditions (the Mures-TLR specification,
section Clock gating). It is a full rebuild from RTL, whose register map is
release 1.2's, and the overflow interrupt is now part of the RTL.

What stays as it was:

* The pins, the outline, the supply straps and the abstract. The hand-off LEF
  check passed against the pin map (473 pins, moved 0), and the LEF gives the
  same 170.316 x 122.85 um block with M8 and M9 supply pins.
* The register map and the ports' behaviour, release 1.2's in every cycle.
  The clock gating checks run release 1.2's RTL in lockstep with release
  1.3's on every bench run and compare every output port each cycle.
* The port budgets, the reset protocol and the scan ports.

What the top owner takes anew:

* Timing models, netlist, GDS and SPEF, built by ``make signoff`` or ``make
  handoff`` into ``build/handoff``. Every compared arc of the new timing
  models agrees with flat timing within 0.2 ps at SS and FF.
* Power figures. The block draws 50.21 mW at the workload, of which 32.35 mW
  are the SRAMs, against 69.38 mW in release 1.2 (estimates). Leakage at TT
  is 51.4 uW in the cells and 1,031.2 uW in the SRAMs. The block's own static
  drop from its M9 straps is 0.79% (5.5 mV), so the GPU grid may take up to
  1.21% of the 2% budget, where release 1.2 left it 0.78%.
* Scan patterns. The chains are stitched again on the new layout (16 chains
  of 825 and 826 flops, five lockup latches), so chain contents change, and
  the capture masks of section Scan apply to the flops behind the SRAMs.

Worst port slack per interface in release 1.3, in ps, on the sign-off's
extraction (``make port-slacks``), setup then hold:

=======================  ===============  ===============
Interface                SS               FF
=======================  ===============  ===============
triangle inputs          +14.7, +86.8     +171.7, +10.8
``tri_ready``            +49.7, +205.6    +156.8, +113.6
write master inputs      +24.4, +71.4     +256.1, +22.9
write master outputs     +43.3, +308.0    +241.2, +174.1
register slave inputs    +658.3, +75.6    +862.8, +27.0
register slave outputs   +578.8, +259.6   +794.0, +130.8
=======================  ===============  ===============

The register tree's mean insertion at the sign-off is 253.8 ps at SS and
152.3 ps at FF for ``clk``, and 123.1 and 70.8 ps for ``axil_clk``. The port
registers of the triangle bus and the write master now stand within 40 um of
their pins (the specification, section Port budgets), and the east and
``ready`` branches are set again on the routed block, so the write master's
outputs keep +43.3 ps at SS where release 1.2 had +45.7 ps.


Release 1.4
===========

Release 1.4 adds a second grade of the block, ``tiler_1200``, closed at 833
ps for the GPU's faster part. The GPU top takes either grade's views into the
same slot. Both grades are built from the same RTL, floorplan, pin map, grid
and chain plan. Both also take a fix of the hold buffers (the SRAM clock pins
are set against the registers that feed them, and hold repair mends only the
ends that miss its margin), so the 1.067 GHz grade's layout is new too.

=======================  =====================================  =====================================
View                     ``tiler`` (1.067 GHz)                  ``tiler_1200`` (1.2 GHz)
=======================  =====================================  =====================================
folder                   ``build/handoff``                      ``build/tiler_1200/handoff``
abstract                 ``tiler.lef``                          ``tiler.lef``, the same outline, pins,
                                                                layers and pin shapes
layout, netlist          ``tiler.gds``, ``tiler.v``             ``tiler.gds``, ``tiler.v``, each the
                                                                grade's own
constraints              ``tiler_func.sdc``, clocks at 937.5    ``tiler_func.sdc``, clocks at 833 and
                         and 1875 ps                            1666 ps
timing models            ``tiler_func_ss.lib``,                 the same names, with the grade's
                         ``tiler_func_ff.lib``                  timing
parasitics               ``tiler_ss.spef``, ``tiler_ff.spef``   the grade's own
=======================  =====================================  =====================================

Both abstracts describe the macro ``tiler``, so a top reads one grade's views
at a time. ``make footprint-check`` holds the two abstracts to one outline,
pin set, layer and pin shape, and passed in the record run (475 pins with the
supplies, 170.316 x 122.85 um).

What stays from release 1.3 in both grades:

* The pins, the outline, the supply straps and the abstract. Each grade's
  hand-off LEF check passed against the pin map (473 pins, moved 0).
* The register map and the ports' behaviour, since the RTL is one.
* The port budgets as shares of the period, the reset protocol, the scan
  ports and the scan protocol.

What the top owner takes anew for the 1.067 GHz grade: timing models,
netlist, GDS and SPEF of the new layout, which agree with flat timing within
0.3 ps; power of 50.10 mW at the workload (estimate); a static drop of its own
of 1.01% (7.0 mV), so the GPU grid may take up to 0.99% of the 2% budget; and
scan patterns for the chains stitched on the new layout.

What the top owner takes anew for the 1.2 GHz grade:

* Timing models, constraints, netlist, GDS and SPEF from its own folder. The
  GPU delivers ``clk`` at 833 ps and ``axil_clk`` at 1666 ps, with the same
  alignment of their rising edges at our pins as at 1.067 GHz. Every compared
  arc of the grade's timing models agrees with flat timing within 0.2 ps at SS
  and FF.
* Port budgets of 543 ps outside on the triangle bus, 374 ps on the write
  master and 747 ps of 1666 on the register slave and ``irq`` (the
  Mures-TLR specification, section Speed grade at 1.2 GHz).
* Power. The grade draws 56.74 mW at the workload, of which 36.28 mW are the
  SRAMs (estimates), with the macro power of the drop analysis taken at 2.25
  and 1.69 mW. Its own static drop from its M9 straps is 0.81% (5.7 mV), so
  the GPU grid may take up to 1.19% of the 2% budget.
* Scan patterns. Each grade's chains are stitched on its own layout, so the
  chain contents differ between grades (16 chains of 825 and 826 flops in
  each), and patterns are made for the grade that the top takes.

Worst port slack per interface in release 1.4, in ps, on the sign-off's
extraction (``make port-slacks GRADE=...``), setup then hold:

=======================  ==============  ==============  ==============  ==============
Interface                1.2 GHz, SS     1.2 GHz, FF     1.067 GHz, SS   1.067 GHz, FF
=======================  ==============  ==============  ==============  ==============
triangle inputs          +9.5, +74.2     +141.1, +9.4    +31.9, +98.2    +168.8, +17.9
``tri_ready``            +28.7, +192.6   +125.6, +108.5  +42.1, +207.9   +153.9, +117.7
write master inputs      +22.7, +82.2    +214.7, +23.2   +21.7, +63.1    +250.4, +22.3
write master outputs     +29.8, +285.2   +203.4, +162.6  +45.9, +306.2   +244.6, +173.1
register slave inputs    +676.4, +44.5   +802.1, +9.2    +751.1, +50.2   +901.9, +14.6
register slave outputs   +526.7, +217.7  +710.1, +109.6  +581.1, +250.0  +790.7, +126.5
=======================  ==============  ==============  ==============  ==============

The register tree's mean insertion at the sign-off is 239.3 ps at SS and
140.2 ps at FF for ``clk`` in the 1.2 GHz grade, and 95.6 and 55.7 ps for
``axil_clk``; in the 1.067 GHz grade 254.8 and 153.2 ps, and 120.7 and 69.6
ps.


Release 1.5
===========

Release 1.5 adds 60 clusters of spare cells to the base layers of both grades,
so that a functional fix found after the GPU's base masks are made can be
wired in metal alone (the Mures-TLR specification, section Spare cells). The
RTL, the register map, the pins, the outline, the supply straps, the scan
chains' lengths and the abstract stay those of release 1.4. Both grades place
the same clusters from one committed plan.

What the top owner takes anew for each grade, since the layout is rebuilt:

* Netlist, GDS, SPEF and timing models. The netlist holds the spares under
  ``spare_*`` (900 spares and 120 tie cells), with every input tied low and
  every output open. They lie on no timed path, and the equivalence and scan
  checks pass with them in place.
* Power. The 1.2 GHz grade draws 56.82 mW at the workload and the 1.067
  GHz grade 50.22 mW, of which the SRAMs take 36.28 and 32.35 mW (estimates).
  The spares add 0.3 uW of TT leakage and no switching. The static drop of
  the block's own grid is 0.74% on VDD in both grades and 0.75% and 0.67% on
  VSS, so the GPU grid may take up to 1.25% of the 2% budget.
* Scan patterns for the chains stitched on the new layout. The spare flops
  stand outside the chains, with their clocks tied low.

A later metal-only fix on release 1.5 hands over a new netlist, SPEF, timing
models and power, and a GDS in which only V1 to V6 and the signal wiring of
M2 to M7 have changed. The LEF, the footprint, the pins, the supply straps
and every base mask stay, so the top's floorplan, grid and abstract stay too.
Scan patterns are made again where a spare flop joins a chain.

Worst port slack per interface in release 1.5, in ps, on the sign-off's
extraction of the record run (``make port-slacks GRADE=...``), setup then
hold:

=======================  ==============  ==============  ==============  ==============
Interface                1.2 GHz, SS     1.2 GHz, FF     1.067 GHz, SS   1.067 GHz, FF
=======================  ==============  ==============  ==============  ==============
triangle inputs          +10.9, +66.5    +135.5, +9.2    +24.2, +81.7    +161.7, +13.9
``tri_ready``            +27.0, +194.7   +125.2, +109.6  +49.3, +206.6   +156.3, +114.7
write master inputs      +24.2, +70.7    +225.2, +19.7   +20.5, +60.7    +243.4, +23.9
write master outputs     +26.5, +287.2   +202.8, +163.3  +62.6, +284.9   +256.4, +164.3
register slave inputs    +651.9, +46.3   +792.4, +10.6   +753.7, +46.9   +903.5, +11.5
register slave outputs   +517.7, +243.6  +703.5, +122.1  +624.7, +248.4  +812.9, +125.5
=======================  ==============  ==============  ==============  ==============

The 1.067 GHz grade's write master outputs keep +62.6 ps at SS against +45.9
ps in release 1.4, since the branch trim now stops once both sides of the
east branch clear its setup margin (the Mures-TLR specification, section Clock
plan for the port registers).


Release 1.6
===========

Release 1.6 adds front-face culling, ``CTRL.CULL_FRONT`` in bit 5 (the
Mures-TLR interface, section Registers), to both grades as a metal-only fix on
release 1.5's routed database (the Mures-TLR specification, section Metal-only
ECO of release 1.6). Every new gate and both new registers are spare cells
that release 1.5 placed, and no cell is added, moved, resized or removed.

What stays from release 1.5, in both grades:

* the LEF (the same lines, with the supply pins in another order), the
  outline, the 473 signal pins and their map, the supply straps and pins,
* every base mask: the front end, V0, M1 and the cells' own shapes on V1 and
  M2, checked by the sign-off's frozen check (placement and base layers), and
  V6 to M9, checked by the same check and by the GDS comparison,
* the register map, apart from bit 5 of ``CTRL``.

What the top owner takes anew for each grade:

* the netlist, GDS, SPEF and timing models (Liberty at SS and FF, within
  0.2 ps of flat timing on the compared arcs),
* a GDS in which these layers differ from release 1.5's, from a comparison
  of each layer's flattened shapes (``make eco-gds-compare``): M2, V1, V2,
  M3, V3, M4, V4, M5, V5 and M6, 10 of the 42 layers. M6 and V5 change only
  by the removal of one net's release 1.5 wire, as the specification's
  section gives,
* scan patterns: the new ``CTRL`` flop ends chain 9 in both grades, and the
  pass copy ends chain 6 (1.2 GHz) or chain 7 (1.067 GHz), so those chains
  hold 827 flops and one QN more in their path, and the chains hold 825 to
  827 flops,
* power. The workload does not set the bit, and the figures equal release
  1.5's: 56.82 mW in the 1.2 GHz grade and 50.22 mW in the 1.067 GHz grade
  (estimates, the SRAMs taking 36.28 and 32.35 mW). The static drop stays
  within 0.76% on either rail.

The port timing of both grades is that of release 1.5: the fix adds no load
to a port's path, and the sign-off's worst setup and hold of the ECO equal
release 1.5's within 0.2 ps (run record Metal-only ECO).


Release 1.7
===========

Release 1.7 mends two faults of the RTL and lays both grades out again from
RTL that holds ``CULL_FRONT``, with the same floorplan, pin map, grid, spare
plan and chain plan. A bank no longer hands out the pool block at byte
address 0 (the Mures-TLR specification, section Lists in L2), and the logic
behind each reset sees its assertion at one edge, the third of its clock
after the pin (the Mures-TLR interface, section Resets at the ports).

What stays, in both grades:

* the LEF outline, the 473 signal pins and their map, and the supply straps
  and pins (``make footprint-check`` and the hand-off LEF check, 473 pins
  moved 0),
* the register map and the release of each reset (``m_axi_bready`` at edge 3,
  ``STATUS.INIT`` 0 from edge 130, ``tri_ready`` at edge 131),
* the spare clusters of the plan, all unused again, since ``CULL_FRONT`` is
  now built from the RTL.

What the top owner takes anew for each grade:

* every view: GDS, netlist, SPEF per corner, SDC and Liberty at SS and FF,
* scan patterns, since the chains are stitched again on the new layout (16
  chains, 13,222 flops, with each reset's second stage and third flop among
  them),
* the software rule for ``LIST_BASE`` near the top of the address space, where
  one bank's pool holds ``POOL_BLOCKS`` - 1 blocks,
* power: 56.90 mW in the 1.2 GHz grade and 50.19 mW in the 1.067 GHz grade at
  the workload (estimates), and a static drop of 0.87% (1.2 GHz) and 1.34%
  (1.067 GHz, at an SRAM clock buffer) on the worse rail, so the GPU grid may
  take up to 0.66% of the 2% budget over the 1.067 GHz grade.

Worst port slack per interface in release 1.7's record run, in ps, on the
sign-off's extraction (``make port-slacks``), setup then hold:

=======================  ===============  ===============  ===============  ===============
Interface                ``tiler_1200``   ``tiler_1200``   ``tiler`` SS     ``tiler`` FF
                         SS               FF
=======================  ===============  ===============  ===============  ===============
triangle inputs          +6.4, +52.1      +129.5, +8.6     +33.3, +66.2     +165.4, +11.9
``tri_ready``            +20.3, +199.6    +122.3, +111.4   +46.9, +207.7    +158.9, +112.5
write master inputs      +9.7, +61.3      +218.5, +18.9    +16.7, +80.5     +249.2, +24.0
write master outputs     +28.9, +284.1    +203.1, +163.1   +66.7, +291.5    +257.1, +167.9
register slave inputs    +631.0, +43.1    +783.1, +12.0    +769.9, +57.3    +913.3, +11.7
register slave outputs   +491.7, +233.5   +686.4, +118.9   +579.7, +257.3   +791.2, +131.0
=======================  ===============  ===============  ===============  ===============

The 1.2 GHz grade's triangle inputs hold +6.4 ps of setup at SS, the grade's
worst path, where release 1.5 kept +10.9 ps (section Release 1.5).


Estimates
=========

The SRAMs have typical-only timing and power views, which the block is timed
with at a 10% derate. Every figure that rests on them is an estimate. That
covers paths through the SRAMs, the block's power (32.35 mW of the 50.21
mW in release 1.3 is in the SRAMs), its leakage (1.07 mW at the sign-off's
power corner) and the static drop. The port figures above pass through no SRAM.
