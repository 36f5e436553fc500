Hold buffers by class
=====================

Release 1.3 ends its layout with 2,314 hold buffers against a target of at
most 2,000. These runs find where they come from, class by class and stage by
stage, and fix the two causes that account for most of them, in both grades.
The diagnosis starts from release 1.3's own build (commit aba6e89), rebuilt
at 4 layout threads, which gave the same 1,178 buffers after the clock tree
and 1,136 after global routing as its record run at 8. The fix was first
built on release 1.3's sources at 4 layout threads, and then in both grades
from synthesis at 8 layout threads, in the clean clone of commit 7009ffa that
release 1.4's record run signed off (run record Release 1.4). Every SRAM
figure rests on the typical-only views, so the paths through the SRAMs are
estimates.


Classes
-------

Each hold buffer was classed by the worst hold path through it on the final
views (flow's extraction, ``scan_en`` free as the flow's repair sees it), and by
the stage whose repair put it in:

========================  =============  ======  =======  ======  =======
Class                     Release 1.3    After   After    Fix     Fix
                          total          tree    route    total   total
                                         (1.3)   (1.3)    after   after
                                                          tree    route
========================  =============  ======  =======  ======  =======
SRAM inputs               590            524     66       222     275
triangle inputs           79             22      57       15      21
register slave inputs     344            202     142      203     205
write master inputs       26             22      4        14      17
``scan_in`` ports         25             16      9        16      17
register to register      999            324     675      282     370
scan-in (SI)              251            68      183      75      110
all                       2,314          1,178   1,136    827     1,015
========================  =============  ======  =======  ======  =======

The timing ECO adds no hold buffers in either build. Release 1.3's counts
from ``make layout-counts`` (582 on SRAM inputs) class a buffer by its
endpoints rather than by its worst path, so they differ a little from the
table.


Causes
------

Most of the buffers mend nothing that the routed block misses. On release
1.3's final views the 1,385 endpoints behind hold buffers keep a mean hold
slack of 39.5 ps at FF against the flow's 10 ps margin, and only 18 of them
keep less than 20 ps. The router's hold repair also pads ends that already
meet the margin. After global routing it had every end above the margin after
398 buffers, and went on to 1,136::

   [INFO RSZ-0046] Found 65 endpoints with hold violations.
          11 |      38 |     398 |            0 |    +0.2% |  10.063 |   0.000 | u_binning.u_skid.g_skid\[1\].entry_data\[64\]$_DFF_P_/SI
       final |      51 |    1136 |            0 |    +0.6% |  10.072 |   0.000 | u_binning.u_skid.g_skid\[1\].entry_data\[64\]$_DFF_P_/SI

With the padding left out at both stages and nothing else changed, the same
placement took 1,017 buffers after the tree and 116 after global routing,
1,133 in all. The padding also explains why the count moved by a fifth
between builds of nearly the same design.

The SRAM inputs are the largest class that the margin does ask for. Each SRAM
gate was hung on the nearest net into the clock gates, and that net can
arrive anywhere in a 50 ps spread. Bank 1's state RAM saw its edge 56 ps at FF
after the register that feeds its read address, on a clock path that left the
register's near the root, so each of its inputs needed that skew on top of
the macro's 50 ps hold time (release 1.3, final views, FF)::

   0.3  136.9 ^ u_list_builder.g_bank[1].u_bank.read_index[2]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_L)
  22.2  160.3 ^ sram_clock_35827/Y (BUFx12f_ASAP7_75t_R)
  30.9  191.3 ^ u_list_builder.g_bank[1].u_bank.u_state_ram.u_read_gate.u_cell/GCLK (ICGx5_ASAP7_75t_L)
   2.0  193.3 ^ u_list_builder.g_bank[1].u_bank.u_state_ram.u_macro/rclk (fakeregfile_128x64)
  -8.6  192.7   clock reconvergence pessimism
  50.0  242.7   library hold time

Bank 1 had 164 buffers on its inputs and bank 2, whose clock came 3 ps after
its registers, had 73. With the macro clocked with its feeding registers, the
state RAMs' inputs would need 0 to 10 ps at FF and the block RAMs' none.

The other classes come from the clock plan and stay. The register slave's
inputs have a minimum delay of 0 ps and capture on ``axil_clk`` at about 76 ps
at FF. Paths from ``axil_clk`` registers into the core see the ``clk`` tree
about 100 ps later than the small ``axil_clk`` tree (333 buffers in release
1.3). The ``tri_data`` capture flops sit on the early west branch, 47 ps at FF
before the registers that take their data (369 buffers). Balancing
``axil_clk`` with ``clk`` would move about as many buffers onto the register
slave's inputs as it takes off the crossing, so it was not tried.


Fix
---

Three changes, one per commit, with a fourth for the 1.2 GHz grade:

* ``flow/post_cts.tcl`` ranks the tree's nets within 100 um of each SRAM gate
  by the arrival they would give its clock pin, aimed at the mean clock of the
  macro's feeding registers less a lead (20 ps at SS for the state RAMs, none
  for the block RAMs). It tries the first eight and keeps the one that leaves
  the least hold to mend at the macro's inputs at FF, while the paths into and
  out of the macro keep 50 ps of setup at SS.
* ``tools/layout_hooks.tcl`` gives the router's hold repair its option that
  keeps the 10 ps margin without padding the ends that meet it.
* ``flow/eco.tcl`` takes only a chain's plain buffers out in the trim of the
  input hold delay, each counted at their own delay. Without the padding the
  triangle inputs keep less spare hold, and one resized hold buffer in a chain
  stopped the trim: the first build of the fix ended at +5.1 ps of setup in
  the flow (+7.6 ps at the sign-off's slack check) on ``tri_data[103]``, which
  kept 38.3 ps of hold at FF.
* ``flow/grades.mk`` gives the 1.2 GHz grade's branch trim a hold margin of 8
  ps in place of 10. With the fix, its trim stopped with the east branch's
  sides 11.5 ps apart, where the next swap left 9.3 ps of hold into the east
  flops at FF::

     trim: east after, outputs 32.7 ps, paths in 21.2 ps, setup out of it 32.7 ps, hold into it 11.0 ps
     Error: branch_trim.tcl, 213 trim: the east branch's two sides stay 11.5 ps apart, more than 10 ps

  With 8 ps it swapped one more shared buffer and ended 3.1 ps apart (outputs
  +28.2 ps, paths in +25.1 ps at SS).

Results
-------

``make layout-counts`` and ``make gate-timing`` on the final views of both
grades, 8 layout threads, against release 1.3 and the 1.2 GHz grade's trial
(run record Speed grade trial), which had the same flow without the fix:

==========================================  ===========  ===========  ===========  ===========
Figure                                      ``tiler``,   ``tiler``,   1.2 GHz      ``tiler_1200``,
                                            release 1.3  fix          trial        fix
==========================================  ===========  ===========  ===========  ===========
hold buffers                                2,314        1,015        1,682        796
on SRAM inputs (by endpoint)                582          275          475          198
on other flop data pins                     not read     452          812          460
on scan-in pins                             not read     121          177          68
input hold delay buffers                    1,531        1,632        1,633        1,755
standard cells after layout                 57,469       56,234       58,122       57,353
state RAM clock pins, SS (ps)               252 to 339   240 to 269   246 to 272   226 to 260
block RAM clock pins, SS (ps)               not read     289 to 296   not read     260 to 267
append loop's read, flow SS (ps)            +80.2        +174.7       +77.8        +66.3
triangle inputs, flow SS setup (ps)         not read     +29.6        +8.5         +6.3
worst hold, flow FF (ps)                    +10.9        +8.2         +10.4        +8.8
==========================================  ===========  ===========  ===========  ===========

The worst hold at FF in both grades now lies on the state RAM inputs, whose
hold rests on the macros' typical-only view. The padding had covered the ends
that detailed routing moves below the margin. In the 1.2 GHz grade the append
loop's read keeps less than in the trial, +66.3 ps against +77.8 ps in the
flow, still above the 40 ps that Vt recovery keeps on it. The flow ranks each
macro's candidate nets by the hold left to mend at its inputs, and holds the
paths into and out of the macro only to 50 ps of setup, so the read's own
slack is not what it improves.

Both grades were then signed off with the fix, in release 1.4's record and
release runs (run record Release 1.4): +21.0 ps of setup and +6.7 ps of hold
in the 1.067 GHz grade, +9.6 and +8.0 ps in the 1.2 GHz grade.


Not run
-------

The class table by worst path was made for the 1.067 GHz grade only; the 1.2
GHz grade's buffers were counted by endpoint (``make layout-counts``). The
classes that come from the clock plan (the register slave's inputs, the paths
from ``axil_clk`` into ``clk`` and the west branch into the register tree)
were diagnosed but not changed. The fix was not tried without the hook's
option, so the share of each of its two parts in the 1.2 GHz grade is not
known.
