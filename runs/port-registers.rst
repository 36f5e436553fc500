Port registers next to their pins
=================================

This run holds every port register within its interface's distance of its
pins (the Mures-TLR specification, section Port register placement). It is
the build of commit b21856b with the placement script, the placed-design
check and the east branch's trim in the working tree, at 4 layout threads.
The stages up to global placement are those of the full build of commit
b21856b at 8 threads, so the layout restarted at the resize step of
placement and went on to the final views.

Cause
-----

Nothing held the port registers to their pins. The placer put some of them
beside the logic that they feed or that feeds them, and on the placed DEF of
commit b21856b the placed-design check, once extended, finds 48 of the 414
port registers beyond 40 um::

   FAIL  port registers: 48 of 414 beyond their distance: u_binning.u_skid.tri_ready$_SDFF_PP0_ 92.7 um from tri_ready, u_binning.u_skid.capture_valid$_SDFF_PP0_ 96.1 um from tri_valid, ...

=================================  =========  =============  =========
Interface                          Registers  Beyond 40 um   Farthest
=================================  =========  =============  =========
triangle bus                       130        23             98.8 um
write master                       190        24             51.1 um
register slave (held to 280 um)    94         none           53.9 um
=================================  =========  =============  =========

Distances are Manhattan, from the cell's centre to the pin's, and the table
takes each register's farthest port, so it counts one register more than the
check, which holds ``tri_ready``'s flop to its own pin alone. The farthest
were the skid's ``tri_ready``, ``tri_valid`` and marker flops, 93 to 99 um
from their pins, and ``capture_data[108]`` at 89 um. On the write master
they were the address flops of the upper bits and ``m_axi_bready``.

Fix
---

``flow/port_placement.tcl`` runs after global placement and repair
(``POST_RESIZE_TCL``). It finds the port registers by their paths to and from
the ports and moves each that stands beyond nine tenths of its distance to
just inside the core beside its pins, with the gates and buffers between. A
first version of it showed two faults of its own:

* Only the register and its path to the pin moved. The ``tri_ready`` flop
  then took its paths from ``tri_valid`` and ``tri_data[127]`` out to where
  the skid's logic stood and back, and the routed block missed by 18.3 ps on
  ``tri_data[127]`` to the flop, which the timing ECO could not mend. The
  flop now goes from its pin towards those inputs' pins, to 32 um, and takes
  the logic of those paths halfway on, so the paths run along the west edge.
* Its list of cells on a path took in flops, so ``capture_valid``'s move
  took the ``tri_ready`` flop with it to the ``tri_valid`` pin. The extended
  check caught it at 81.8 um, and the list now holds gates and buffers alone.

The script moved 61 registers::

   port_placement: u_binning.u_skid.tri_ready$_SDFF_PP0_ 93.7 um from tri_ready, moved with 6 cells
   port_placement: 414 port registers, 61 moved, farthest was 99.2 um from its pins

Check and self-test
-------------------

``flow/check_placed.tcl`` finds the port registers again on the placed DEF
and holds each to its interface's distance. On this run's placement, and on
the self-test's copy with the ``tri_ready`` flop moved 60 um east
(``flow/move_register.py``), from ``make placed-check placed-check-selftest``::

   PASS  port registers: 414 held, nearest its limit u_binning.u_skid.tri_ready$_SDFF_PP0_ 35.9 um from tri_ready, of 40
   FAIL  port registers: 1 of 414 beyond their distance: u_binning.u_skid.tri_ready$_SDFF_PP0_ 95.9 um from tri_ready

The self-test's copy also fails the placement check, since the moved flop
overlaps another cell. The check first counted only 16 registers, because a
name read from DEF keeps its escapes and the database did not find the
instances with brackets. It now takes the cells as objects.

Result
------

=========================================  ==============  ==============
Figure                                     Commit b21856b  This run
=========================================  ==============  ==============
port registers beyond their distance       48 of 414       0 of 414
farthest for its distance (placed DEF)     92.7 of 40 um   35.9 of 40 um
``tri_ready`` flop from its pin            92.7 um         35.9 um
placed WNS, ideal clocks (flow)            -4.8 ps         -36.0 ps
routed WNS before the timing ECO (flow)    -3.4 ps         -5.3 ps
final WNS at SS (flow's extraction)        +4.9 ps         -3.1 ps
final worst hold at FF (flow)              +9.6 ps         +11.5 ps
=========================================  ==============  ==============

The placed WNS counts from ideal clocks before the tree and before repair,
and the moves leave long wires that repair after the tree mends. The final
WNS is worse by 8 ps, on the same class of path as on commit b21856b: a
triangle input through its hold delay chain into its capture flop
(``tri_data[91]`` to ``capture_data[91]``, -2.8 ps after the timing ECO,
against ``tri_data[123]`` at +4.9 ps there). None of the failing capture flops
was moved, but 22 others of the same branch were, and the west branch and
its capture gate's subtree were built over the new places. The offset paths
report gives ``west`` from input ports -3.1 ps against +4.9 ps. The base
build's +4.9 ps on the flow's extraction already lies below the release bar
of +10 ps on this class (its sign-off was not run), and this run misses even
0 ps, so the triangle inputs' hold delay and the west branch over the moved
capture flops are the next work.

The sign-off's slack and electrical checks on the final views (``signoff
run signoff/tiler.toml --only slack,electrical``), and ``make port-slacks``
and ``make offset-paths`` on its SS extraction, which the run
record East branch set on the routed block reads::

   PASS  electrical   13 of 13 items passed, 605 s
   FAIL  slack        38 of 39 items passed, 609 s
           fail setup/func/SS: -0.001318 ns (at least 0), tri_data[68] to u_binning.u_skid.capture_data[68]$_DFF_P_/D; 2 of 27377 endpoints miss, by 0.001999 ns in all
   figures: period_ns=0.9375 setup_slack_ns=-0.001318 hold_slack_ns=0.010788
   slack slow write master         outputs      38.1     326.6
   east   from the clk tree                       34.8     118.1     427.8      49.9
   east   to output ports                         38.1     326.5     235.3     183.4
   ready  from input ports                        36.9     123.7     153.1      56.3
   ready  to output ports                         37.5     218.1     150.9     120.4

The sign-off confirms the miss on the triangle inputs, -1.3 ps on
``tri_data[68]``, and hold at +10.8 ps.

Rebased on main
---------------

After the branch was rebased on main's commit 24fb1a4 (clock gating of the
SRAM clocks and idle registers, and the timing ECO's trim of the input hold
delay), a full build from synthesis at 4 layout threads moved 50 port
registers and passed the check and its self-test again::

   port_placement: 414 port registers, 50 moved, farthest was 123.9 um from its pins
   PASS  port registers: 414 held, nearest its limit u_binning.u_skid.tri_ready$_SDFF_PP0_ 36.3 um from tri_ready, of 40
   FAIL  port registers: 1 of 414 beyond their distance: u_binning.u_skid.tri_ready$_SDFF_PP0_ 96.3 um from tri_ready

The timing ECO's trim of the hold delay lifted the triangle inputs, and the
stage's views read +14.3 ps of setup and +3.8 ps of hold on the flow's
extraction. Vt recovery then stopped on the fault of its own that the run
record SRAM clock gating trial lists (slew or capacitance misses rose from 0
to 2), so this build has no trim, final views or sign-off.

What was not checked: the sign-off's full run, the own checks and the hand-off
views on these views. The run is at 4 layout threads where the committed flow
uses 8, so its routing is not the one that ``make signoff`` gives.
