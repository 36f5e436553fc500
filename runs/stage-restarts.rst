Stage restarts
==============

The layout flow keeps each stage's results in ``build/flow`` and starts a later
call again from the first stage whose inputs changed (``flow/stage_stamps.py``,
called by the ``restart_stages`` step of ``flow/flow.mk``). These runs test
that rule on a built tree. The tree is a copy of a full build of commit
b21856b, from synthesis to the final views, taken into a second checkout of
the same commit. The flow's steps ran at 8 layout threads on two cores, three
for the rebuild from the clock tree.


Cause
-----

Every call dated each kept result of the flow anew, later than every input,
so that make's date rules would accept them. The timing ECO, Vt recovery and
the final views were not stamped and read the flow's final database by date,
so each call found it newer than their outputs and ran all three again, about
five minutes at 8 threads for the same views. The placement report and its
picture ran again on each call for the same reason.

Two more faults showed once the dates were kept. The flow remakes its merged
GDS on every call, because the GDS rule depends on a step that is always out of
date. The first call on the copied tree ran the merge again (23 s) although
nothing had changed. And the stamps named every file by its full path, so a
build copied into another checkout restarted at synthesis.


Fix
---

* The timing ECO, Vt recovery, the final views and the placement report have
  stamps like the flow's stages: their scripts, their margins and the stamp of
  the stage whose results they take. The final views became a file target
  (``build/flow/final/tiler.png``, made last).
* A kept result is dated forward only where it is older than an input of its
  stage or a result before it. A touched input therefore reruns nothing, and
  an untouched tree keeps its dates.
* Stamps name the checkout's own files relative to it, and the layout thread
  count is stamped at the first layout stage instead of at synthesis.
* The flow is asked for its final report and GDS only when the routed database
  is newer than the GDS or the GDS is gone.
* Each stage prints a line as it starts (``stage: NAME`` in our rules,
  ``Running SCRIPT, stage NAME`` in the flow). ``make restart-check`` calls
  ``make final-views`` and fails when a line of either kind appears.

The copied tree's stamps came from the old rule. Before the first call, a
one-off script outside the project computed each of them again by the old rule
on this checkout's files, found every one equal to the recorded one, and wrote
the new stamps in their place. The post-route stages and the final views had no
stamps, and theirs were written for the scripts of commit b21856b, which made
them.


Results
-------

=============================================  ==================================  ========
Case                                           Stages that ran                     Time
=============================================  ==================================  ========
first call on the copied tree                  none (43 results dated forward),    61 s
                                               the GDS merge before its fix
(a) second call                                none                                12 s
(c) ``touch`` of inputs of synthesis, the      none (43 results dated forward)     11 s
floorplan, the timing ECO and the pictures
self-test, final views' picture removed        final views                         34 s
(b) Vt recovery's script changed               Vt recovery, final views            443 s
(b) the re-stitch script changed, a helper     clock tree to final views, not      624 s
of the clock tree stage                        placement or its report
(a) call after that                            none (5 results dated forward)      11 s
=============================================  ==================================  ========

The second call (a)::

   stage_stamps: all stages current
   PASS  restart: no stage ran

After ``touch flow/pdn.tcl flow/eco.tcl rtl/tri_setup.sv flow/picture.tcl`` (c)::

   stage_stamps: all stages current
   stage_stamps: 43 kept results dated after their inputs
   PASS  restart: no stage ran

The check's self-test (``make restart-check-selftest``), which must fail::

   stage_stamps: all stages current
   stage: final views
   FAIL  restart: stages ran on a built tree, see .../build/flow/restart-selftest.log

With the driver check of Vt recovery added to its script (b), the timing ECO and
every stage of the flow were kept::

   stage_stamps: restart at vt_recovery, final_views
   stage: Vt recovery
   vt: 6923 swaps kept, 18 taken back
   vt: stage took 354 s
   stage: final views
   FAIL  restart: stages ran on a built tree

Vt recovery kept the same 6,923 swaps as the copied build, and the final
timing report was the same (setup +4.89 ps, hold +9.57 ps). The case was run
twice, once on each copy of the tree (see below), with the same swaps.

With the re-stitch fix (b), the clock tree stage and every stage after it ran,
and placement and its report were kept::

   stage_stamps: restart at 4_1_cts, 5_1_grt, 5_2_route, 5_3_fillcell, 6_1_fill, 6_report, 6_gds, eco, vt_recovery, final_views
   Running cts.tcl, stage 4_1_cts
   Running global_route.tcl, stage 5_1_grt
   ...
   stage: timing ECO
   stage: Vt recovery
   stage: final views

The first try of this case showed that the clock tree stage's stamp had been
made a side branch of placement, so only that stage restarted and the flow's
date rules carried the change further. Its stamp now follows placement's again
(commit 8026117), and the case was run again from the clock tree. The clock
tree database, the routed database and the final DEF came out byte for byte
equal to the copied build's, as the re-stitch fix leaves chains without a
buffer behind a latch as they were. The scan shift check passed on the new
final views (16 chains, 13,212 flops). The first call after a run dates a few
results forward, where the flow wrote them in another order than the stamps
list them, and runs nothing.

===============================================  ===================  ==========
``make final-views`` on a built tree             Before               After
===============================================  ===================  ==========
stages run                                       timing ECO, Vt       none
                                                 recovery, final
                                                 views, GDS merge,
                                                 placement report
time                                             about 5 min at 8     12 s
                                                 threads
===============================================  ===================  ==========

The figure before is the one that the README's known limits gave. It was not
measured again on this tree.


Notes and what was not run
--------------------------

A call with another ``LAYOUT_THREADS`` restarts every layout stage, because the
router's results depend on the thread count. This was seen once here: a
self-test called with ``LAYOUT_THREADS=2`` restarted at ``1_synth`` and removed
the flow's results, so the tree was copied again and its stamps carried over
again. The self-tests of the flow's scripts now take their own thread count
(``SELFTEST_THREADS``, 2).

The hand-off views and the sign-off still depend on the ``final-views`` target
and so run whenever they are asked for. A change of a stage's hook in the flow
itself (such as ``flow/pin_guards.tcl``) was not tried here, only the post-route
stages' script. Each rerun of the flow's own stages still follows the flow's date
rules once the stamps have removed their results.
