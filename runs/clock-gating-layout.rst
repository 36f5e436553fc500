Clock-gated layouts
===================

These runs took the clock-gated RTL of release 1.3 through the whole flow
before its record run, to see what the gates do to timing and power and to
find what the flow had to change. Each is a full build from synthesis at 8
layout threads in a working tree of the integration branch, followed by a
sign-off run on its final views. Power figures rest on the SRAMs'
typical-only views and are estimates.

=====  ============================================  ==================================
Run    Sources                                       Flow change
=====  ============================================  ==================================
1      SRAM clock gates (commit 23a0ee9)             none
2      as run 1                                      the timing ECO trims the input
                                                     hold delay (trim below 20 ps)
3      SRAM and idle-register gates (e22bee1)        as run 2, trim below 30 ps
4      as run 3                                      as run 3, any buffer of a chain
                                                     counts (commit 24fb1a4)
=====  ============================================  ==================================

Run 1: the triangle inputs
--------------------------

Run 1 passed the sign-off's slack check, but with +2.7 ps of setup at SS
where release 1.2 had +13.4 ps. The five worst endpoints were all triangle
inputs through their hold delay chains::

   tri_data[64] to u_binning.u_skid.capture_data[64]   +2.7 ps
   tri_data[84]                                         +6.7 ps
   tri_data[29]                                         +7.0 ps
   tri_data[30], tri_data[43]                           +7.7 ps

Timed on the sign-off's extraction at FF, the same inputs kept 40 to 65 ps of
hold slack (``tri_data[64]`` +43.9 ps with 14 buffers, ``tri_data[84]`` +60.2
ps). The chains are sized after the clock tree on placement parasitics, and
on the routed block they are two to five buffers longer than hold at FF
needs. The same figure read 44.3 ps on the flow's own extraction, with one or
both corners loaded, so no corner mix explains it. The SRAM gates changed
the placement around the skid, and the setup left on these inputs is a
matter of a few buffers either way.

The fix is a trim in the timing ECO on the routed database (the Mures-TLR
specification, section Clock plan for the port registers): an input short of
the setup target loses as many chain buffers as its hold slack at FF allows
above the 10 ps margin. In run 2, with a target of 20 ps, 59 buffers came out
of 59 inputs::

   eco: tri_data[64] setup 3.9 ps, hold 41.5 ps at FF, 1 of its hold delay buffers taken out
   eco: 59 hold delay buffers taken out of 59 inputs

and the flow's worst setup after Vt recovery rose from +2.1 to +8.8 ps, hold
unchanged at +10.5 ps. Inputs just above 20 ps moved down to +8.8 ps once the
trimmed nets were routed again, so the target became 30 ps.

Run 3 trimmed 121 buffers on 101 inputs, but its worst input, ``tri_data[116]``
at +4.8 ps on the flow's extraction, had not been trimmed at all. Repair had
resized its chain to HB1xp67 cells, and the trim had counted BUFx2 only. With
every buffer of the chain counted, run 4 took 132 buffers out of 112 inputs::

   eco: before     setup     -7.7 ps, hold     11.6 ps, slew 1, capacitance 0, fanout 0
   eco: 132 hold delay buffers taken out of 112 inputs
   eco: repaired   setup      5.1 ps, hold      0.2 ps, slew 0, capacitance 0, fanout 0
   vt: after   setup     9.0 ps, hold    9.3 ps, SLVT   3.8%, LVT  10.9%, RVT  85.3% of 56674 cells

The hold of 0.2 ps after the ECO's repair lies on a state RAM's write mask
(``forward_upper`` to ``u_state_ram.u_macro``), which the ECO's setup repair
touched. Vt recovery, which may take no hold slack below 10 ps, left it at
+9.3 ps.


Sign-off
--------

============================  ===============  ===============  ===============
Figure                        Release 1.2      Run 1            Run 4
                              record           (partial)        (full)
============================  ===============  ===============  ===============
setup, ``func`` SS (ps)       +13.4            +2.7             +20.2
hold, FF (ps)                 +8.9             +10.1            +8.5
power (mW, estimate)          69.38            52.18            50.00
SRAMs (mW, estimate)          49.65            32.35            32.35
clock network (mW)            4.62             4.76             4.25
sequential (mW)               8.38             8.39             7.12
combinational (mW)            6.73             6.68             6.28
workload energy (nJ)          1,181.5          888.6            851.5
============================  ===============  ===============  ===============

Run 1 ran the slack, electrical, clocks and power checks, which all passed.
Run 4 ran the whole sign-off, and every check passed but ``record``, which
held the figures against release 1.2's row::

   FAIL  record       16 of 18 items passed, 0 s
           fail power_mw: 50.003, recorded as 69.382 (within 1.39)
           fail wire_length_um: 3.8611e+05, recorded as 3.9966e+05 (within 7.99e+03)
   figures: ... synth_cells=48138 ... power_mw=50.003 period_ns=0.9375 setup_slack_ns=0.020172 hold_slack_ns=0.008478 ...

The SRAM gates give 17.3 mW and the idle-register gates another 2.2 mW, of
which 1.3 mW is sequential and 0.5 mW clock network. Run 4's layout counts
show 1,911 hold buffers (615 of them on SRAM inputs, against 360 in release
1.1) and 12,375 of the 12,720 register-tree clock pins behind a gate.
``make gate-timing`` on run 4's views (flow's extraction) gives the SRAM gate
enables at least +108.6 ps of setup at SS and +52.9 ps of hold at FF, the worst
register gate enable +17.6 ps at SS (the walker's output gate, as before),
paths from the register slave's input pins to three of its new gates with
+25.5 ps of hold at FF, and the append loop's read +95.9 ps at SS, +52.3 ps
with the state RAMs 30% slow.

Run 4 did not have the port register placement, the branch trim, the stage
restarts or the two flow fixes, which the record run of release 1.3 adds. Its
own checks and hand-off views were not run.
