East branch set on the routed block
===================================

This run sets the east branch, which clocks the write master's output
registers, on the routed and recovered block (the Mures-TLR specification,
section Clock plan for the port registers). It is the same run as the run
record Port registers next to their pins: commit b21856b with the placement
script and the trim stage in the working tree, restarted at the resize step of
placement, at 4 layout threads.

Cause
-----

The port clock script balances the east branch on placement parasitics, right
after the tree is built and before repair has seen the paths. Two things move
the sides apart after that. Repair and routing change both sides, and Vt
recovery then takes the paths from the register tree into the east flops down
to its 15 ps margin, while the port paths keep their threshold. The offset
paths report of release 1.1 shows the second step on its own:

==================================  ===========  ============
``make offset-paths``, setup SS     Before Vt    After Vt
                                    recovery     recovery
==================================  ===========  ============
east from the ``clk`` tree          +33.4        +17.1
east to output ports                +43.3        +43.3
==================================  ===========  ============

The full build of commit b21856b, on which this work starts, ended further
apart. Its east branch was set at 211.6 ps with no delay buffer, and its final
views give +64.9 ps on the outputs and +17.5 ps on the paths in, 47.4 ps apart.
A correction term measured once and added at the branch's setting would not
serve, because the gap changed from 26 to 47 ps between two builds whose
branch scripts were the same.

Fix
---

The branch is set again after Vt recovery, as a stage of its own
(``flow/branch_trim.tcl``, ``make branch-trim``), on the routed database with
the flow's extraction and the functional constraints as the offset paths
report reads them. The stage finds the write master's output registers by
their paths to the ``m_axi_`` outputs, walks their clock up to the buffers
that all of them share, and swaps those between SLVT, LVT and RVT, one at a
time, taking the swap that brings the two sides closest. It fails when they
end more than 10 ps apart. Swaps keep footprints and pins, so the wires stay
and the stage writes its database without routing.

The stage's log on this run, at SS on the flow's extraction::

   trim: east branch, 188 registers, shared buffers port_clock_east_level2_0 BUFx12f_ASAP7_75t_SL, port_clock_east_delay0 BUFx4_ASAP7_75t_R, port_clock_east_trunk1 BUFx12f_ASAP7_75t_SL, port_clock_east_trunk2 BUFx12f_ASAP7_75t_SL, port_clock_east_trunk3 BUFx12f_ASAP7_75t_SL
   trim: east before, outputs 53.1 ps, paths in 17.0 ps, setup out of it 53.1 ps, hold into it 18.5 ps
   trim: east port_clock_east_trunk3 to BUFx12f_ASAP7_75t_L, outputs 48.2 ps, paths in 21.2 ps
   trim: east port_clock_east_trunk3 to BUFx12f_ASAP7_75t_R, outputs 40.0 ps, paths in 28.2 ps
   trim: east port_clock_east_level2_0 to BUFx12f_ASAP7_75t_L, outputs 35.7 ps, paths in 31.8 ps
   trim: east after, outputs 35.7 ps, paths in 31.8 ps, setup out of it 35.7 ps, hold into it 18.5 ps
   trim: ready before, outputs 53.2 ps, paths in 20.8 ps, setup out of it 53.2 ps, hold into it 57.2 ps
   trim: ready after, outputs 36.2 ps, paths in 35.5 ps, setup out of it 36.2 ps, hold into it 51.0 ps

Three swaps, about 12 ps at SS, took the east branch from 36 ps apart to 3.9
ps. The ``ready`` branch moved the same way, from 32 to 0.7 ps apart, because
the ``tri_ready`` flop now stands near its pin (run record Port registers
next to their pins) and ``tri_ready`` kept far more slack than the paths
into the flop from ``tri_valid`` and ``tri_data[127]``. Hold into the east
flops did not change, since its worst path ends on a scan input from the
branch itself.

A first version of the stage stopped at its first swap (ODB-0368), because
the port clock script marks the branch's cells not to be touched against
repair. The stage now lifts the mark for each swap and sets it again. It
also first stopped at the east branch's top, because two scan lockup latches
hang on the branch, and now walks up while a driver clocks no more than the
top does.

Result
------

``make offset-paths`` on the final views, setup at SS on the flow's
extraction, in ps:

=================================  =============  =============  ==========
Paths                              Release 1.1    Commit         This run
                                   (e70cf68)      b21856b
=================================  =============  =============  ==========
east from the ``clk`` tree         +17.1          +17.5          +31.6
east to output ports               +43.3          +64.9          +35.8
the two apart                      26.2           47.4           4.2
``ready`` from input ports         +28.4          +41.9          +35.5
``ready`` to output ports          +62.3          +58.6          +36.2
east from input ports, hold FF     +25.0          +43.2          +33.2
east among themselves, hold FF     +19.1          +17.7          +18.5
=================================  =============  =============  ==========

The trim's own figures on its input and ``make offset-paths`` on the final
views differ by up to 0.4 ps, since the final report extracts the block again.

The sign-off's slack and electrical checks on the final views (``signoff
run signoff/tiler.toml --only slack,electrical``), and ``make port-slacks``
and ``make offset-paths`` on its SS extraction::

   PASS  electrical   13 of 13 items passed, 605 s
   FAIL  slack        38 of 39 items passed, 609 s
           fail setup/func/SS: -0.001318 ns (at least 0), tri_data[68] to u_binning.u_skid.capture_data[68]$_DFF_P_/D; 2 of 27377 endpoints miss, by 0.001999 ns in all
   figures: period_ns=0.9375 setup_slack_ns=-0.001318 hold_slack_ns=0.010788
   slack slow write master         outputs      38.1     326.6
   east   from the clk tree                       34.8     118.1     427.8      49.9
   east   to output ports                         38.1     326.5     235.3     183.4
   ready  from input ports                        36.9     123.7     153.1      56.3
   ready  to output ports                         37.5     218.1     150.9     120.4

On the sign-off's extraction the east branch's two sides lie 3.3 ps apart
(+34.8 and +38.1 ps), within the 10 ps asked for, and the write master's
outputs keep +38.1 ps against +45.7 ps in release 1.2's record. The block
itself misses setup at SS by 1.3 ps on two triangle inputs, which the run
record Port registers next to their pins explains, so the release bar of
+10 ps is not met on this run. That miss lies on the ``west`` group, which
the trim does not touch.

The build of the branch rebased on main's commit 24fb1a4 stopped at Vt
recovery on that stage's own slew fault (run record Port registers next to
their pins), before the trim, so the trim has not run on main's clock
gating RTL.

What was not checked: the sign-off's full run, the own checks and the hand-off
views on these views. The run is at 4 layout threads where the committed flow
uses 8.
