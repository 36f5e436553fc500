Clean route
===========

The second run of the flow from synthesis to a GDS, on the RTL and constraints
of commit 495974d, where each handshake output is forced low by a kit AND cell
and the reset's bound ends at that cell. The floorplan, placement settings and
repair margins are those of the first route. Four layout changes follow from
the first route and its sign-off.

Command::

    make signoff SIGNOFF_ARGS=--record

.. image:: clean-route.png

Pin edges of the state RAMs
---------------------------

The first route left 883 router markers, all on M4 and V4 at the pin edges of
the four state RAMs, and 2 shorts to VDD and VSS that failed LVS. The register
file has a signal pin on every third M4 track of its edge (0.144 um apart), and
its horizontal M4 supply bars start 0.048 um inside the edge, so they end
0.024 um behind the pins. The router reached many pins with a via up to M5 on
the M5 track at the pin's inner edge. That via's M4 enclosure reaches
0.023 um past the pin and lands within spacing of the bar ends, or on them::

    u_list_builder.g_bank[3].u_bank._0698_  VIA45 at (87.468, 31.692)
    pin 87.446 .. 87.470, supply bars end at 87.422, enclosure from 87.445

The block RAMs have the same bars but a pin only every eleventh track, so the
router could step aside there and they routed clean.

``flow/pin_guards.tcl`` now blocks M5 over a strip from the pin centres
0.108 um into each state RAM, before global routing. Every pin is then left on
M4 towards the logic, and the first via stands outside the macro. We judged
this on the routed first route by tearing up and rerouting only the 601 nets of
the state RAM pins:

==============================  ==========================  ===================
Reroute of the state RAM nets   Markers after 5 rounds      Shorts
==============================  ==========================  ===================
as routed                       1,442                       172 (M4, M5)
with the M5 strip               0 (68 in the first round)   0
==============================  ==========================  ===================

In the full run the detailed router went from 5,062 markers in its first round
to none in its sixth.

SRAM clocks and port skew
-------------------------

The sign-off's clock check failed on two port registers of the write queue::

    fail port_skew/func/SS/clk: 0.050768 ns (at most 0.046875),
      u_list_builder.u_writer.u_queue.g_entry[3].value[27]$_DFF_P_/CLK
      at 0.3827, mean 0.3319; 2 of 426 port registers over

The tree itself was balanced (35 ps over all registers right after it was
built, at the slow corner with placement parasitics). The spread came from the
SRAM clock pins, which ``flow/post_cts.tcl`` hangs on the tree afterwards. They
went straight onto nets that feed clock gates, and each pin is 25 fF, so every
gated branch below such a net arrived up to 100 ps late. Each SRAM clock pin
now takes its own BUFx12f placed at the driver of its net, and only nets into
the clock gates are taken, because they arrive about 80 ps ahead of the
registers and the early read helps the append loop.

==========================================  ==================  =================
Register clock arrival, slow corner         Pins hung directly  Through buffers
==========================================  ==================  =================
tree alone, placement parasitics            345 to 379 ps       345 to 379 ps
after the SRAM pins, placement parasitics   248 to 465 ps       286 to 383 ps
routed, extracted (own clock-skew check)    232 to 459 ps       257 to 341 ps
sign-off port skew, slow corner             50.8 ps             17.8 ps
==========================================  ==================  =================

The lowest arrivals are the SRAM clock pins. A bound on the tree builder's skew
alone (30 ps) did not help, because the tree was not the cause.

Static IR drop
--------------

The sign-off's IR check failed on both rails at the state RAMs::

    fail drop/VDD: 2.4403 % (at most 2), 17.1 mV at
      u_list_builder.g_bank[3].u_bank.u_state_ram.u_macro (83.29, 43.68)
    fail drop/VSS: 2.4121 % (at most 2), 16.9 mV at
      u_list_builder.g_bank[1].u_bank.u_state_ram.u_macro (83.29, 78.96)

The sign-off's current file shows no M7 strap over the right pair of state
RAMs. Their current ran along M6 to the M7 straps, which stood 21.6 um apart,
and the largest drop on a single M6 segment there was 5.3 mV, against 1.6 mV
on M4 and M5. The M7 straps now follow the M8 and M9 pitch of 10.8 um
(``flow/pdn.tcl``), which puts a pair over every SRAM. This costs about 6% of
the M7 tracks. We tried to model the drop with our own analysis before the
change, but it did not reproduce the sign-off's figure (38.9% against 2.44%,
with the same powers), so the change rests on the sign-off's current file and
on this run alone.

Register-slave reset gating
---------------------------

The layout hook that placed the register slave's reset path under its pins
(``flow/reset_gates.tcl``) is gone. With the bound ending at the AND cell's
reset pin, that path has 937.5 ps and needs no special placement. The hook had
also cut one scan chain: the floorplan check on the first route found 452 of
13,211 scan flops outside the chains, and on this run all 13,211 are in them.

Results
-------

=========================================  ======================  ======================
Figure                                     First route             Clean route
=========================================  ======================  ======================
setup WNS after placement (SS)             -45.9 ps                +10.8 ps
setup WNS / TNS after global route (SS)    -28.4 ps / -134.0 ps    +17.4 ps / 0
setup WNS after routing, extracted (SS)    not run                 +27.0 ps
hold WNS after routing, extracted          not run                 +7.7 ps
hold buffers (tree, global route)          6,550, not recorded     5,375, 1,261
global route overflow                      0                       0
detailed route markers                     883                     0
wire length, vias                          360,083 um, 603,674     366,880 um, 601,613
movable cell area after global route       9,913 um2               9,941 um2
=========================================  ======================  ======================

Sign-off
--------

The whole sign-off ran on these views, on 4 cores, in 50 minutes, and wrote
``runs/signoff.csv``. It ended in SIGNOFF FAIL for three checks::

    fail unlisted/func: 931 crossings with no [[crossing]] entry:
      axil_rst_n (asynchronous) to u_regs.u_register_gate.u_cell.ENA (clk),
      rst_n (asynchronous) to u_regs.sticky[3] (clk)
    fail pending/shorts: nothing fails under the pending row tiler:lvs:shorts
    fail pending/hold/func/SS: nothing fails under the pending row ...

The lvs and slack items fail only because their pending rows no longer fail,
so the five rows are gone from ``signoff/pending``. The crossings are the
assertion of each reset, which reaches every register behind its synchronizer
through the clear of the synchronizer's flops. That is the design's reset
scheme. With both resets listed under a crossing of scheme ``other`` and that
reason, the check passed on the rebuilt views below, and printed the entry as
not verified. The entry is not in the configuration as committed, so the
crossings stay open.

=====================================  =================  =================
Check                                  First route        Clean route
=====================================  =================  =================
routing, router markers                FAIL, 855          PASS, 0
lvs, shorts                            2                  0
drc (47 of 234 windows)                PASS               PASS
setup slack, SS                        -20.9 ps           +32.4 ps
hold slack, SS / FF                    -7.4 / +8.2 ps     +22.9 / +7.5 ps
clock skew                             157.1 ps           42.3 ps
removal in shift mode, SS              -56.4 ps           not timed
clocks, port skew (at most 46.9 ps)    FAIL, 50.8 ps      PASS, 17.8 ps
clock slew at typical (at most 60 ps)  22.2 ps            27.5 ps
ir, VDD / VSS (at most 2%)             2.44% / 2.41%      1.20% / 1.22%
power at the workload                  69.5 mW            69.7 mW
crossings                              FAIL, 2,310        FAIL, 931
=====================================  =================  =================

The setup, hold and removal figures of the clean route also rest on the new
reset constraints of commit 495974d, under which the resets keep their bound in
shift mode and have no removal check. Paths through the SRAMs are estimates,
because their timing views are typical only, and so are the power and the drop.

Rebuild with the balanced scan chains
-------------------------------------

The scan chains were restitched (commit 15407d6) while this sign-off ran, so
the flow was run again from placement with the same layout settings. It routed
clean again (0 markers), with setup at +23.1 ps and hold at +6.3 ps on the
extracted views. A partial sign-off of these views
(``--only crossings,slack,clocks,lvs,routing``) passed lvs, crossings (with
that entry), routing and slack (42 of 42 items). Its clocks check had not
reported when this record was written. ``make own-checks`` on
those views gave:

::

    PASS  scan shift: 16 chains, 13211 flops, 1045 bits compared at scan_out
    FAIL  reset outputs: no verdict, see build/checks/reset/rtl.log
    PASS  reset outputs: 11 control outputs of the netlist known over 1623 samples after 3 resets
    PASS  Vt mix: SLVT 8.8% (at most 28%), RVT 78.9% (at least 35%) of 60608 cells
    PASS  clock skew: port registers within 5% of the period of the mean arrival;
          worst m_axi_ at slow, 22.0 ps from the mean (at most 46.9)
    FAIL  port timing at the clock pins: worst -252.3 ps (tri_ output setup at slow)
    PASS  floorplan: every target held on build/flow/final/tiler.def

The RTL run of the reset check stops at the kit AND cell, for which the
simulator has no model. Port timing at the clock pins counts the whole
insertion delay of about 320 ps against the ports, where the sign-off counts
from the mean arrival, so it fails on every interface as it did before.

Not run or not checked
----------------------

The whole sign-off has not run on the rebuilt views, so their power, drop, DRC
and gate-level runs are unchecked, and ``runs/signoff.csv`` holds the figures
of the first build of this run. Our own drop analysis did not agree with the
sign-off's and was not used. The per-corner timing views of the block were not
written.
