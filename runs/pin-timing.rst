Port timing from the clock pins
===============================

The locked limits now time every functional port against its clock pin. On
the third sign-off's views, timed that way, ``tri_ready`` missed setup by
238.9 ps, the triangle inputs missed hold by 260.3 ps and the write master's
outputs missed setup by 166.4 ps at SS, with a register tree of 310 ps
insertion. These runs built the clock plan of the Mures-TLR specification
(section Clock plan for the port registers) and burned the misses down by
class. Each run is a full layout from synthesis to GDS at 8 threads, about
five minutes. Slacks are the flow's own, on its extracted parasitics, unless
a sign-off run is named.

Survey on the old tree
----------------------

With the constraints moved to the pins, the routed database of the third
sign-off gave these worst paths at SS::

    tri_ready (output)      required 299.5  arrival 558.4  slack -258.9
    m_axi_bready (output)   required 489.5  arrival 749.0  slack -259.5
    capture_data[0]/D       hold            slack -256.3

The two worst outputs both started at ``u_core_reset.stage2``, the core reset
synchronizer, and reached the handshake gates through the reset's fanout
tree, 320 ps after a clock insertion of 339 ps. The release of the reset at
those gates cannot show at the pins in the release cycle, because every core
handshake flop still loads 0 at that edge, so the path is timed over two
cycles and the testbench checks each release (commit 4098b40). Without it,
``tri_ready`` from its own flop missed by 28 ps even on a first trial branch
of 118 ps, and ``m_axi_wvalid`` by 61.5 ps.

Run 1: one branch for each side
-------------------------------

``tri_ready``'s flop on a west branch and the write master's 188 output flops
on an east branch, both from a root buffer at the ``clk`` pin, with the pin
moved to x = 64.8 um and ``tri_ready`` to the top of the west edge. Hold
buffers HB1 to HB4 freed for repair.

Result: ``tri_ready`` +67.2 ps and the write master's outputs +29.6 ps at
SS, but the triangle inputs failed both ways, setup -6.8 ps at SS and hold
-6.5 ps at FF, on the same paths:

.. code-block:: text

   tri_data[124] -> capture_data[124]/D  SS setup   7 hold cells, 600 ps  -6.8
   tri_data[4]   -> capture_data[4]/D    FF hold                          -6.5

The capture flops sat on the 315 ps tree. Hold at FF needs about 200 ps of
delay there, and the delay cells are about 2.8 times slower at SS than at
FF, while the tree is about 1.9 times slower, so the hold delay no longer
fits the input's setup at SS.

Run 2: capture flops on the west branch
---------------------------------------

The capture flops of ``tri_valid`` and ``tri_data`` joined the west branch,
so the inputs need only that branch's insertion in hold delay and the rest
goes on the paths inside, which have most of a period. The triangle inputs
then met hold with +94 ps at SS and +18.8 ps at FF, but the west branch grew
to 158 ps with 130 flops and ``tri_ready`` missed by 7.6 ps.

Run 3: ``tri_ready`` on a branch of its own
-------------------------------------------

=========================  =========  =========  =========
Worst slack (ps)           Run 1      Run 2      Run 3
=========================  =========  =========  =========
``tri_ready`` setup, SS    +67.2      -7.6       +77.6
triangle inputs setup, SS  -6.8       +5.4       +3.6
triangle inputs hold, FF   -6.5       +18.8      +26.3
write master outputs, SS   +29.6      +31.3      +27.2
write master inputs, SS    -1.8       -13.8      -3.2
flow's WNS / hold WNS      -6.75 /    -13.78 /   -3.18 /
                           -6.46      +4.13      +6.21
=========================  =========  =========  =========

Run 3 is commit 8d8a22e. The write master's inputs keep a small miss,
because ``m_axi_wready`` fans out to the east branch and the tree, and the
hold delay that the tree needs lies ahead of the fanout.

Sign-off of run 3
-----------------

``make signoff`` on the same layout (run s4) found three kinds of failure
besides the write master's input path:

.. code-block:: text

   ERROR rtl, structure, crossings, equiv, power, ir: Cannot add cell
         `\port_clock_east_delay0' because a signal with the same name ...
   FAIL  parasitics: 42 of 63947 loaded nets have no or partial parasitics:
         port_clock_east_delay0, port_clock_east_delay1, ...
   FAIL  slack setup/func/SS -45.6 ps, tri_data[65] -> capture_data[65]/D
   FAIL  slack output_hold/shift/SS -132.1 ps, tri_ready; 168 of 243 miss

The branch script gave each buffer and its output net the same name, which
the netlist reader refuses and which left those nets without parasitics, so
the sign-off timed the branches without their wires. The nets now take the
suffix ``_clock``.

In ``shift`` the outputs count from the mean arrival with a minimum of 0 ps,
and an early-clocked output changes before that mean. ``tri_ready`` cannot
meet that and its own budget in ``func`` at once, so both resets are held
asserted while the chains shift, which keeps every handshake output low. The
east branch gets a floor from the same rule: its earliest output must change
after the tree's mean arrival, late, plus 8 ps, with 15 ps of margin.

Run 7: the capture gate
-----------------------

The ``tri_data`` capture flops are clocked through the skid's clock gate,
and the branch script had taken them off its gated net, so they would have
loaded every cycle. Run 7 (commit 812a06b) moves the gate's clock pin to the
west branch instead, with the subtree that the tree builder made below it.
Its sign-off (run s7, on the run's own views) passed equivalence and every
timing check but one:

.. code-block:: text

   PASS  equiv, rtl, crossings, parasitics, electrical, clocks, sdc,
         constrained, exceptions
   FAIL  slack  setup/func/SS: -0.07 ps, tri_data[39] to
         u_binning.u_skid.capture_data[39]$_DFF_P_/D; 1 of 27369 endpoints

Holding both resets during shift cleared the 168 output-hold misses of
``shift``, and the branch nets, now named apart from their buffers, carry
their parasitics. The capture flops sat at 198 ps at SS behind the gate,
because the tree builder had delayed the gated subtree to match the tree.

Runs 8 to 10: the capture window
--------------------------------

Run 8 gives the gate a subtree of its own below it, which left the triangle
inputs at -1.7 ps. Run 9 put a chain of RVT buffers on each triangle and
write-master input before repair, sized to the FF hold slack with a 15 ps
margin; the chains came out one buffer short at FF, repair topped them up
with an HB3, and the inputs fell to -4.7 ps. Run 10 (commit 5a54864) sizes
the chains with 11 ps a buffer and a 12 ps margin, so that repair adds
nothing, and makes the gate an ICGx4 with a two-level subtree. Flow's timing
of run 10:

=========================  ========  =======  ========  =======
Worst slack (ps)           Setup SS  Hold SS  Setup FF  Hold FF
=========================  ========  =======  ========  =======
triangle inputs            +12.6     +73.7    +170.9    +19.8
``tri_ready``              +73.6     +184.4   +169.5    +103.2
write master inputs        +74.5     +91.8    +282.0    +30.2
write master outputs       +30.8     +314.1   +218.9    +181.3
=========================  ========  =======  ========  =======

The whole block has +5.3 ps of setup at SS and +4.1 ps of hold at FF.

The sign-off of run 10 (run s10) passed slack in both modes at every corner,
with parasitics, electrical and corners.

The whole sign-off of run 10's views (run s10, without Vt recovery) passed
28 checks and failed only its record, since ``runs/signoff.csv`` still held
the third sign-off's figures (setup 7.6 ps against 32.4 ps recorded, 20
excepted endpoints against 1,909, and a new figure for the multicycle paths).
The rebuild of commit 0d411dd with the timing ECO and Vt recovery then passed
with ``--record`` (Fourth sign-off).
