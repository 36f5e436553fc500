=======================
Mures-TLR design review
=======================

The tiler's architecture was reviewed before design work for faults in
ordinary operation, at limits and mode changes, and against its budgets. Each
fault was shown with a concrete failing case, and the architecture was then
fixed. The cover column names the testbench runs, model checks, project
checks and sign-off checks that show each fix. The testbench runs and the
model checks are described in the Mures-TLR verification plan.


Review findings
===============

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 28 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Cover
   * - O1
     - In the first pass after power-up, a bin with one entry drains words 1 to
       6 of its head block from unknown RAM contents. A slot reused by round
       robin drains its previous owner's entries, valid bits set, into another
       bin's list, because the evicting append never reads the victim's fill.
     - serious
     - The slot table keeps each slot's fill. A drain reads only the words
       below it and word 7, and words fill to 6 leave as empty entries.
     - passes and core_reset (first pass after power-up with one triangle),
       lists (slot evicted at fill 5, reused and evicted at fill 2), the
       sign-off netlist simulation
   * - O2
     - One triangle repeated over more bins of one bank than it has slots
       (33) misses on every append, and each miss evicts the next bin. The
       patch of a block's link needs no RAM read and reached the write queue
       before the block's drain, so the L2 lost the link.
     - serious
     - A drain takes its place in the write queue when it is queued, so writes
       leave in issue order.
     - lists (one triangle over 33 bins of bank 0, four times), the
       write_order model check and its counterexample without a reserved
       place
   * - O3
     - With the RAM chosen by fill mod 4, every block's first entry hit RAM 0
       and every word 7 RAM 3. At 2.57 accesses an entry these ran at 92% and
       93%, and a queue model gave 0.82 triangles per cycle with four-deep
       queues.
     - serious
     - Word w of slot g lies in RAM (w + g) mod 4, a drain reads only the words
       it needs, and each RAM queue holds about eight requests (about 0.94 in
       the queue model).
     - workload, 965 triangles per 1000 cycles at commit 01b0a0f
   * - O4
     - The guard band's upper bound, as R4.
     - minor
     - as R4
     - as R4
   * - O5
     - The platform's view of the state RAM is single-port without the write
       mask, so a netlist run would not elaborate or would corrupt the partner
       bin of a word.
     - minor
     - The project writes its own two-port masked model behind ``state_ram``
       and its own block RAM model.
     - lists (the two bins of one state word in turn), the sign-off netlist
       simulation with the project's macro models
   * - R1
     - A bin fills block T with seven entries and keeps its slot. At the end of
       the pass its empty next block drains from that slot and repeats the
       seven entries where the model has zeros.
     - serious
     - A drain carries the fill count, and words fill to 6 leave as empty
       entries.
     - lists (bins of 7 and 14 entries, a reused slot evicted at fill 2),
       model unit checks
   * - R2
     - After ``rst_n`` in mid-pass, bin 5's state word still says touched,
       tail 5, fill 3 while the slot table is cleared. The next pass patches a
       head block that was never drained and writes no empty head block for it.
       After power-up the word is unknown and reaches the ``m_axi_`` pins.
     - serious
     - Initialization (128 cycles, ``tri_ready`` low) runs after every release
       of ``rst_n`` as well as at the end of each pass.
     - core_reset (in mid-pass and during an end of pass), the reset-outputs
       check in four states
   * - R3
     - Counters on ``axil_clk`` see a one-cycle core event only on even core
       edges, so two input errors in consecutive cycles count as one and an
       error response on an odd cycle is missed.
     - serious
     - Counters and sticky bits live on ``clk`` and are read as levels.
       Commands to the core become one-cycle pulses on ``clk``.
     - registers (input errors in consecutive beats, an error response on a
       ``clk`` edge without an ``axil_clk`` edge, counters and ``irq``
       checked)
   * - R4
     - With v0 = (-1024, 0) and v1 = (3072, 0), x1 - x0 is 65,536 sixteenths
       and wraps in 17 bits, so a front-facing triangle is culled or loses bins.
     - serious
     - The band is half-open, -1024 <= v < 3072, and a vertex at 3072 is an
       input error.
     - geometry (-1024, 3072 - 1/16 and 3072 on both axes), model unit
       checks
   * - R5
     - At fill 6 with the pool used up, the append table said allocate and
       drain while the overflow rule said drop, and a dropped append to an
       unowned bin might or might not evict.
     - serious
     - An append that needs a block is dropped before any other action when
       the pool is used up. The open block leaves later with link zero.
     - overflow (a pool of two blocks a bank that runs out in mid-pass),
       registers (a pool of zero), model unit checks
   * - R6
     - ``rst_n`` falls 200 ps into a cycle with ``tri_valid`` and ``tri_ready``
       high. ``tri_ready`` stays high to the next edge, the front end counts
       the triangle as taken and our registers clear it. The register slave's
       readies behave the same way.
     - serious
     - Every handshake output is forced low as soon as its domain's reset
       asserts. The front end and the L2 port are reset with ``rst_n``.
     - core_reset and axil_reset (each reset asserted inside a cycle with a
       handshake due at the next edge), the testbench's reset assertions
   * - B1
     - With ``m_axi_wready`` high, beat 0 transfers at an edge where the ready
       has only reached its capture flop, so the output flops cannot advance
       and beat 0 is sent twice. Dropping valid instead breaks AXI.
     - serious
     - Outputs still come from flops, but an incoming ready may enable its own
       channel's output register (420 ps outside and about 250 ps inside fit
       937.5 ps).
     - workload (10% back-pressure) and random (30%), the testbench's AXI
       assertions, sign-off timing of the ``m_axi_`` ports
   * - B2
     - Adding the full insertion delay (320 to 450 ps) to the 300 ps left
       inside makes ``tri_ready`` miss its budget.
     - none, not a fault under the sign-off convention
     - Sign-off budgets count from the mean clock arrival, so insertion
       cancels and the port flop's offset (at most 47 ps) remains. The
       insertion delay is published with the hand-off views. Further case 1
       takes this up again.
     - sign-off port-skew and output-delay figures, the clock-skew check
   * - B3
     - At about 1,000 cells a lane, six lanes land nearer 49,000 cells than
       four, although a 16-pixel mesh triangle never spans more than 2 x 2
       bins.
     - minor
     - No change. ``LANES`` is set to the value nearest 49,000 cells after the
       first synthesis, whose count replaces the estimate.
     - the synthesis for each ``LANES`` value (48,699 cells with four lanes)
   * - B4
     - With 32-bit register addresses the north edge carries about 190 pins.
     - minor
     - The register slave uses a 12-bit address, which gives 145 pins. Either
       fits the 3,291 M5 tracks of the edge.
     - the floorplan check in CI (pin sides)


Further cases
=============

These cases were found later by reading the architecture against the
requirements, and changed it as shown.

.. list-table::
   :header-rows: 1
   :widths: 4 38 9 29 20

   * - No.
     - Failing case
     - Severity
     - Fix or decision
     - Status and cover
   * - 1
     - Port timing against the mean clock arrival cancels the insertion delay,
       which the requirements count inside the triangle bus's 300 ps at each
       end. With 150 ps of insertion ``tri_ready`` would leave its pin about
       450 ps after the ``clk`` pin edge, and an input with 0 ps minimum delay
       would fail hold by the insertion.
     - serious
     - The requirements hold. The sign-off limits now time every functional
       port against its clock pin, and the port registers get early clock
       branches, derived in the Mures-TLR specification, section Clock plan
       for the port registers.
     - fixed. The sign-off's port budgets in ``func`` at SS and FF cover it,
       and the clock plan's own review follows below.
   * - 2
     - Back-to-back appends to the two bins of one state word read a RAM word
       in the cycle it is written. The two-port macro gives no guarantee for
       that read, and a model that returns the old data hides the fault.
     - serious
     - Each bank forwards whole 64-bit words, keyed by word address, youngest
       first, from its last two writes. Our behavioural RAM model returns
       unknown data on such a read.
     - fixed. The append_loop model check gives a counterexample with one
       bypass entry and one with a bypass keyed by bin. With either fault
       planted in the RTL, workload, lists, geometry and overflow fail. Lists
       holds the directed sequence (a word, another word, the first word
       again).
   * - 3
     - Eight outstanding writes cannot sustain 0.9 triangles per cycle with an
       L2 response latency of 60 cycles. 8/60 writes per cycle is about 0.6
       triangles per cycle.
     - serious
     - The L2 latency is stated (up to 60 cycles) and the limit is 32
       outstanding writes, kept by a counter because responses return in order
       under one ID and no write is retried.
     - fixed. Workload with response latencies up to 60 cycles, 965 triangles
       per 1000 cycles.
   * - 4
     - It was open whether the end-of-pass beat also carries a triangle, and
       where the configuration of an empty pass is sampled.
     - minor
     - A beat with bit 127 set is a marker only and is never binned. An empty
       pass is one marker beat, and the configuration is sampled at the first
       beat of a pass, triangle or marker.
     - fixed. Passes (an empty pass), geometry (a marker with its other bits
       set).


Clock plan review
=================

The clock plan for the port registers changes the clock architecture, so it
was read by a reviewer who had no part in it and had only the requirements
and the specification. Figures in the failing cases are the reviewer's hand
arithmetic on the plan's numbers. The status names the run or check that
covers each case.

.. list-table::
   :header-rows: 1
   :widths: 4 38 9 29 20

   * - No.
     - Failing case
     - Severity
     - Fix or decision
     - Status and cover
   * - C1
     - Scan chains are stitched by location before the branches exist, so a
       chain can step between a branch flop and a tree flop many times. A
       shift from a west capture flop (87 ps at FF) into a tree flop (178 ps)
       needs about 117 ps of hold delay, about 160 from ``tri_ready``.
     - serious
     - Kept the chain order. The flow repairs hold with ``scan_en`` free, so
       every such step gets its hold delay, and the shift-mode constraints
       time it at every corner.
     - covered by the sign-off's shift-mode hold at SS, TT and FF.
   * - C2
     - The triangle bus budget adds up to the whole period, so any skew
       between the front end's clock pin and ours comes out of the 28 ps
       uncertainty. A top that balances our clock pin to our published
       insertion would clock us 337 ps early.
     - serious
     - The integration notes state that ``clk`` reaches our pin with at most
       the uncertainty's skew against the front end and the L2, that our
       clock pins must not be balanced to our internal insertion, and that
       ``axil_clk`` rises with ``clk`` at our pins.
     - fixed in the Mures-TLR integration notes, section Clocks.
   * - C3
     - The plan's table leaves out paths into and out of the branch flops:
       ``tri_ready``'s own flop into the acceptance logic, the synchronized
       reset, ``CTRL.ENABLE`` from ``axil_clk``, and the write data into the
       ``wdata`` flops.
     - medium
     - Every class of path into and out of each offset group is reported at
       SS and FF by ``make offset-paths`` and given in the specification.
     - covered by the offset-paths timing run.
   * - C4
     - Hold at FF is not shown for paths out of the early flops. A padding of
       delay cells, which lose more at FF, could leave the west capture flops
       12 ps short there.
     - medium
     - The specification gives the FF hold of every class.
     - covered by the offset-paths timing run and the sign-off's hold at FF.
   * - C5
     - The formulas derate the insertion but not the data path, which the
       sign-off derates by 5% too.
     - medium
     - The delays in the tables are those the timer reports, with the derate
       already in. The specification now says so, and the input table gives
       the early path delay that hold needs.
     - fixed in the specification.
   * - C6
     - The write master's output slack (about 40 ps) and the paths into its
       flops (43 ps) are thin against Vt recovery.
     - medium
     - Vt recovery leaves the branch buffers, the port registers, the reset
       gates and the port buffers as they are.
     - covered by the sign-off after Vt recovery.
   * - C7
     - No output minimum is stated for the receivers' hold. ``tri_ready`` can
       change about 120 ps after our pin's edge at FF.
     - medium
     - The limits set every output minimum at 0 ps against the pin, which the
       sign-off holds. The integration notes give each interface's earliest
       output change at FF, from flat timing of the block, which the hand-off
       timing models match.
     - covered by the sign-off's output hold and the hand-off view comparison.
   * - C8
     - ``m_axi_awready`` and ``m_axi_wready`` also reach the early east flops.
       Hold delay for the tree placed at the pin lies ahead of the enable
       fanout and can break its setup.
     - minor
     - The input table gives the two kinds of endpoint apart. Repair places
       the hold delay, and the timing ECO mends what is left.
     - covered by the sign-off's setup at SS.
   * - C9
     - The offset between the ``axil_clk`` tree and the ``clk`` tree is not
       shown on the crossings between them.
     - minor
     - The offset-paths run includes the paths to and from ``axil_clk``
       registers.
     - covered by the offset-paths timing run.
   * - C10
     - The branches are built after the tree, which then has leaves with less
       load, a root buffer on the ``clk`` net and delay buffers in the east
       branch.
     - minor
     - Kept. The sign-off's clock checks cover slew, propagation and skew at
       the port registers.
     - covered by the sign-off's clocks and electrical checks.
   * - C11
     - The spread within each branch is not given.
     - minor
     - The own clock-skew check reports each branch's least and greatest
       insertion at SS and FF.
     - covered by the clock-skew check.
   * - C12
     - The append-loop budget ends at the RAM write pins, while the append
       loop closes at the write register and its bypass.
     - minor
     - The table is conservative. It is left as it is.
     - no change.


Release 1.1 clock plan review
=============================

Release 1.1 rebuilt the register tree (LVT buffers below ICGx5 gates, 245 ps
of mean insertion at SS in place of 337), which moved the offsets of the early
branches and the SRAM clock pins, and stitched the scan chains again along
the tree. The changed plan was read by one reviewer who had no part in it and
had only the requirements and the specification. The reviewer found no path
that fails on the specification's figures. The six cases below are where the
specification's reasoning or tables did not hold, all minor.

.. list-table::
   :header-rows: 1
   :widths: 4 38 9 29 20

   * - No.
     - Failing case
     - Severity
     - Fix or decision
     - Status and cover
   * - C13
     - The outputs table still gave the east branch as built on release 1.0
       (250 ps at SS), which puts the east flops 5 ps after the new tree's mean
       rather than 25 to 44 ps ahead, and the text's "about 1 ps" left on the
       tree does not follow from the table's D of 200 ps (28 ps would).
     - minor
     - The insertions as built now come from release 1.1. The case for the
       east branch is made from the measured output slack (+43.3 ps at SS,
       lost in full on the tree), since D from commit 8d8a22e predates later
       repair. The skid's gate is stated to be an ICGx4.
     - specification corrected; covered by the sign-off's port budgets at SS
       and FF.
   * - C14
     - The east branch is not balanced on the routed block: its outputs keep
       +43.3 ps at SS and the paths from the tree into it +17.1 ps, so about
       13 ps more delay at its root would lift both to about 29.5 ps.
     - minor
     - Kept for release 1.1. Vt recovery takes the paths in down to its
       margin after the branch is set on placement parasitics. Since release
       1.3 a last post-route stage sets the branch again on the routed and
       recovered block, by threshold swaps of the buffers that the branch
       shares, and fails when the two sides end more than 10 ps apart.
     - fixed; covered by the trim stage's own limit, ``make offset-paths``
       and the sign-off's setup at SS (run record East branch set on the
       routed block).
   * - C15
     - The scan_in pins are timed from the tree's mean, 147 ps at FF, which
       is no later than the latest east flop's clock once derated, so a chain
       that starts on an east flop has no clock margin at its first hop.
     - minor
     - The specification no longer claims these hops need no hold delay.
       Repair pads them (5 hold buffers behind scan_in pins).
     - specification corrected; covered by the sign-off's shift-mode hold
       at FF.
   * - C16
     - Now that the SRAM clock pins arrive with the registers on separate
       branches, the append-loop budget lacks a term for the derate between
       them (about 20 ps at SS), and its endpoint does not match the pipeline.
     - minor
     - The budget gains a clock row and leaves about 130 ps. It states its
       endpoint and quotes the measured 132 ps at SS as an estimate.
     - specification corrected; covered by the sign-off's setup at SS.
   * - C17
     - Five hold buffers on every RAM input would come to over 2,300 buffers,
       more than the 1,500 off the scan paths, so the size estimate of about
       6,600 hold buffers rested on the scan paths, not the RAMs.
     - minor
     - The specification's size paragraph gives the counts that
       ``make layout-counts`` reports (360 hold buffers on RAM inputs of
       1,646 in release 1.1).
     - specification corrected; covered by the sign-off's hold at FF.
   * - C18
     - The chain table shows early-branch flops in the middle strips, so at
       least ten port flops are not next to their pins as the port budgets
       section said.
     - minor
     - Release 1.1 named the exceptions in the specification and the
       integration notes. Since release 1.3 the specification derives a
       distance for each interface from its budget (40 um on the triangle
       bus and the write master), and a placement script moves every port
       register near or beyond it next to its pins.
     - fixed; covered by the placed-design check in CI and its self-test
       with the ``tri_ready`` flop moved 60 um (run record Port registers
       next to their pins).


Release 1.2 ECO review
======================

Release 1.2 adds ``CTRL.IRQ_OVERFLOW`` as a functional ECO on release 1.1's
routed database (the specification, section Functional ECO of release 1.2).
One reviewer who had no part in the work read the requirements, the request,
the interface change and the ECO plan (the patch, the cone transfer, the
locking, the scan hop, the reroute and the frozen table), with the plan's and
the stage's output on release 1.1's database. The reviewer walked the
interface cases against the patch cycle by cycle (a W1C of ``OVERFLOW``
alone and with the core setting it, a ``CTRL`` write with the core setting
``OVERFLOW`` at the same edge, ``IRQ_OVERFLOW`` written 0, each reset alone)
and found them to match, proved the new cones equal to the patched synthesis
with an SMT solver, and found no new clock-domain crossing. The nine cases
below are where the plan failed.

.. list-table::
   :header-rows: 1
   :widths: 4 38 9 29 20

   * - No.
     - Failing case
     - Severity
     - Fix or decision
     - Status and cover
   * - E1
     - The repair round ran only on a negative slack, so a stage that read
       +4 ps of setup left the 10 ps target to fail at sign-off, and the
       timing ECO that it reused locks only cells of unchanged size, so a
       resized start cell could move and break the frozen placement.
     - medium
     - The round is now triggered by the targets (10 ps of setup, 7 ps of
       hold on the flow's extraction), repairs to them, and is a script of
       its own that marks every start cell as not to be touched, so only the
       ECO's cells can be resized and new buffers added.
     - fixed; run once with raised targets (15 and 12 ps) on the ECO's
       database, where it found nothing it may change and left the database
       as it was. A miss between start cells stays beyond it. Its guards on
       added slew or capacitance and on moved start cells stop it on planted
       faults (``make eco-repair-selftest``).
   * - E2
     - The stage said it routed 43 nets, while the router also rewired
       nets that the stage had not touched (5 to 11 nets per trial, and 57
       nets in all in the frozen check's figure on one trial), and the
       specification said only touched nets are routed again.
     - medium
     - ``flow/eco_nets.py`` compares every net's wiring with the start after
       the stage and lists the nets that the router moved beyond the touched
       ones. The specification says the router may move neighbours to clear
       its own rule checks.
     - fixed; each run lists them, and the run record Release 1.2 gives the
       list with the frozen check's figure.
   * - E3
     - Taking out all fill and placing it again kept each fill cell's site
       but changed the flavour of 6,535 fill and decap cells across the die,
       which no check counts.
     - medium
     - Fill is now taken out only within 2 um of each new cell, in its row
       and the rows next to it, and the gaps left over are filled again.
     - fixed; the stage reports 157 fill cells taken out and 162 placed in
       their gaps, and the other fill cells keep their masters.
   * - E4
     - A change whose difference random patterns do not reach (an enable
       that also needs a 20-bit register to be nonzero) is reported as no
       change, and the layout is written without it until the sign-off's
       equivalence check, an hour later, finds it.
     - medium
     - The ECO's netlist is proved equal to the patched RTL right after the
       stage, by the same equivalence check that CI runs on the placed
       netlist (34 s), so a missed cone stops the flow. The plan's own
       detection stays heuristic.
     - fixed; the proof fails, as it must, on the ECO's netlist with one
       wrong gate in the new ``irq`` cone (``make eco-equivalence-selftest``).
       The reviewer's planted RTL change itself was not run.
   * - E5
     - "At every port, cycle for cycle, as release 1.1" is false for the scan
       ports, since the new flop lengthens one chain and inverts its output.
     - medium
     - The interface limits the statement to ``func``. The integration notes
       (sections Scan and Release 1.2) give the chain's new length and
       polarity and say that test patterns must be generated again.
     - fixed; covered by the scan shift check on the ECO's views.
   * - E6
     - The end-of-chain rule took only a last flop on ``clk``, so the new
       ``axil_clk`` flop went to the end of chain 12, behind a block-buffer
       flop 51 um away, although chain 11 ends with ``config_list_base[9]`` on
       the same clock gate, about 8 um away.
     - minor
     - A chain end, like a place between two flops, is now taken first on
       the new register's own clock net, then on its own clock, and only then
       behind a ``clk`` flop. The new flop goes behind ``config_list_base[9]``
       at the end of chain 11.
     - fixed; covered by the scan shift check and the sign-off's shift-mode
       hold at FF.
   * - E7
     - The specification said a hold or repair buffer's output is not reused
       where a logic net serves, while the plan reused one that was 21 um
       nearer than the logic net behind it.
     - minor
     - The specification now states the rule as it is: a buffer's output
       counts 20 um farther than it lies, so the nearer net can still be a
       buffer's.
     - specification corrected; timing of the reused nets covered by the
       sign-off's setup and hold.
   * - E8
     - A register's name carries its inferred type
       (``irq$_SDFF_PP0_``), so an ECO that gives it an enable renames it and
       the plan stops as if it were missing.
     - minor
     - The plan matches registers by their name without the type suffix.
     - fixed; the plan finds the same three registers for this ECO. The
       reviewer's case with an added enable was not run again.
   * - E9
     - The make include listed the bench patch before it existed, so the
       patch step and CI failed.
     - minor
     - The bench patch landed with the stage.
     - fixed; covered by CI's patch step.


Release 1.3 clock gating review
===============================

Release 1.3 puts a clock gate on each of the twelve SRAM clock pins and on
the register groups of the back end and the register slave that hold their
value in many cycles (the specification, section Clock gating). One reviewer
who had no part in the work read the requirements, the plan, the earlier
review and the specification's sections on modes, resets, scan, the append
loop, the banks, the queues, the clock structure and clock gating, and no
RTL. The reviewer found no logic fault in the specification. The three major
cases are timing and count margins that the specification's own figures put
at or near a release target. The verification cases were then written from
the specification and run on the RTL. The checks named ``make gating-*`` are
described in the Mures-TLR verification plan, section Release 1.3 clock
gating checks.

.. list-table::
   :header-rows: 1
   :widths: 4 38 9 29 20

   * - No.
     - Failing case
     - Severity
     - Fix or decision
     - Status and cover
   * - G1
     - The new register-tree gates in the banks and the pass sequencer take
       ``move`` through one more AND gate, with their clock about 90 ps
       earlier than the flops that launch it. With OCV the estimate leaves
       +10 to +30 ps at SS before Vt recovery, and a late enable gives a
       wrong edge count that corrupts the loop fields or the sequencer
       silently.
     - major
     - Left to the timing of the release 1.3 layout. If the margin is short,
       the enable can be launched from a flop or the gates hung lower in the
       tree.
     - closed by the record run of release 1.3 (run record Release 1.3):
       ``make gate-timing`` finds no gate added in the release among the
       five worst enables at SS (older gates of the walker and the queues,
       +17.2 to +42.7 ps on the flow's extraction), and the sign-off's setup
       at SS, which times every enable, is +14.7 ps.
   * - G2
     - The block RAMs' ``access`` may see ``m_axi_wready`` and
       ``m_axi_awready`` from the pins through the pops of the return FIFOs,
       which needs about 160 ps of hold delay on a ready input at FF, and the
       register slave's four gates take ``s_axil_*valid`` from the pins. The
       enable timing formula covers only enables launched by flops, and the
       hold of ``write_enable`` leaves out leaf skew and OCV.
     - minor
     - Left to the timing of the release 1.3 layout, with the paths from
       input pins to gate enables reported on their own.
     - closed by the record run: paths from input pins to gate enables
       keep +760.3 ps of setup at SS and +28.7 ps of hold at FF (the
       register slave's write data gate, from ``s_axil_wvalid``), and the
       sign-off's hold is +10.3 ps at FF over all endpoints.
   * - G3
     - Each SRAM clock pin now arrives later than the register leaves by the
       gate's delay (about 20 ps at FF), so the roughly 740 macro input pins
       need one or two more hold buffers each, about 700 to 1,500 in all
       against release 1.1's 1,646 and a target of at most 2,000.
     - major
     - Left to the layout. Moving the gate up one tree level would give back
       this and the loop's loss in G4.
     - open: the record run has 582 hold buffers on SRAM inputs against
       360 in release 1.1, fewer than feared, but 2,314 hold buffers in all
       against the target of 2,000, most of the increase on functional data
       pins of the triangle front end; a smaller hold margin and a build
       without the port register placement did not lower it (run record
       Release 1.3). The miss stands in ``signoff/pending``.
   * - G4
     - The append loop loses about 60 ps to the read gate and keeps 82.1 ps
       on the trial, a figure that rests on the state RAM's typical-only
       view. At 1.3 times the typical access the margin would fall to about
       38 ps before Vt recovery, and the budget table has no row for the
       gate.
     - major
     - Left to the timing of the release 1.3 layout, with the gate's delay
       shown as its own line of the worst loop path.
     - closed by the record run: the append loop's read keeps +80.2 ps at
       SS, and +36.6 ps with the state RAMs' cell delays derated by 1.30 in
       place of 1.10 (``make gate-timing``).
   * - G5
     - A stall that holds a read word needs ``held_word`` to take the loop
       stage's selected word, because after the stalling edge the older copy
       leaves the bypass and the update of the word written two appends
       before lives only there. The specification's table also says that the
       stage takes ``held_word`` in the first stalled cycle, when it is not
       loaded yet.
     - minor
     - The RTL loads ``held_word`` from the selected word at every stalled
       edge and takes it from the cycle after the stalling edge on. The table
       row needs that wording.
     - covered by ``make gating-shadow``, which holds every loop-stage word
       to a shadow copy of its state RAM on the 11 bench runs and four runs
       with 40% to 90% L2 stalls (stalls of 1 to over 5 cycles, stalls that
       began on an older-copy word in the workload runs). Its self-test with
       ``held_word`` taken from the raw RAM output fails. Directed stalls
       from the ports were not written.
   * - G6
     - The bypass across a cycle with no macro edge is right by the
       specification, but the claim that a missing forward shows up as a
       mismatch needs the RAM model to give X on a read of the word written
       at the same edge, now that the two ports have separate gated clocks.
     - note
     - The project's model compares the write enable and address at every
       read edge, so a collision gives X whatever the two clocks are.
     - covered by ``make gating-state-ram`` (a same-edge read is unknown, the
       output holds without an edge) and by ``make gating-shadow``, which
       counts RAM words taken two to four cycles after their write. With the
       older or the forwarding copy left out of the word select, the shadow
       check and the bench both fail.
   * - G7
     - The copies of the clear toggles on ``clk`` load when a toggle differs
       from its copy, with no reset term, so in four states they stay X from
       power-up, and the clear pulses, the sticky bits, the counters and
       ``irq`` follow. The gated groups with a reset are not listed with
       their reset.
     - minor
     - Seen on the synthesized netlist and not in the RTL, where a gated
       clock that goes from 0 to X counts as a rising edge. The copies' gate
       now also opens while ``rst_n`` is asserted, so the copies take the
       toggles' values during the core reset, as the free-running copies of
       release 1.2 did. The register slave's reset values sit behind
       ``u_register_gate``, which is open while ``axil_rst_n`` is asserted.
     - fixed; ``make gating-clear-reset`` failed on the synthesized netlist
       of the first clock-gated RTL (``u_regs.status_clear_seen`` and
       ``counter_clear_seen`` never known, ``irq`` unknown from the first
       ``PASS_DONE`` with ``IRQ_EN`` set, ``STATUS`` bit 0 and
       ``PASS_COUNT`` read unknown) and passes on the RTL and the netlist
       since the fix (copies known from core cycle 2). ``make
       reset-outputs`` passed on both before and after, since it has no
       traffic and ``IRQ_EN`` stays 0.
   * - G8
     - The claims that the exact groups keep release 1.2's values and that
       nothing reads the other groups' older values are untested, since the
       equivalence check compares the netlist with release 1.3's own RTL and
       the bench checks only the L2 image and the reads.
     - minor
     - Release 1.2's RTL runs in lockstep with the current RTL, and a second
       run writes random values into the bank's gated fields whenever their
       qualifier is low.
     - covered by ``make gating-lockstep`` (every output port and the exact
       groups each core cycle on 15 runs) and ``make gating-inject``.
       Planted gate faults fail the lockstep, and an unqualified
       ``loop_full`` fails the injection run in a run that the plain
       lockstep passes. The injection covers the banks only.
   * - G9
     - The list base and the setup's configuration load only at
       ``pass_start`` or ``sample_config``, so a pass that starts without
       them keeps the old values, for example an empty pass whose first beat
       is a marker after a write of ``LIST_BASE``.
     - minor
     - The RTL raises ``pass_start`` for a marker first beat.
     - covered by ``make gating-pass-config`` (marker-only passes after each
       base write, a write in mid-pass, each reset in mid-pass). Writes at
       the edges around the first beat, ``TARGET``, ``POOL_BLOCKS`` and a
       ``CTRL`` write at the first beat's edge are not tested.
   * - G10
     - In a capture cycle the SRAM gates follow the decode of the scanned-in
       flops, so the macros read and write from scanned-in state, the flops
       behind their outputs capture X, and the gate enables' faults cannot be
       observed.
     - minor
     - The integration notes must list the capture masks and the untestable
       fault classes with the patterns of the GPU top.
     - shift covered by ``make scan-shift`` with the macros at X, on the
       routed layout of the SRAM gates (16 chains, 13,212 flops), not yet on
       one with the idle-register gates. Capture is not simulated, and the
       masks are not listed.
   * - G11
     - If ``scan_en`` is a case constant in both modes, no mode times its fall
       at the test enables of the gates before the capture edge.
     - note
     - Not timed. ``scan_en`` is a static test pin in both modes, and the
       integration notes (section Scan) now ask the tester to change it only
       with both clocks stopped or at least one shift period before the next
       edge.
     - decided; the scan protocol of the integration notes covers it, and
       no constraint times the pin's change.
   * - G12
     - The trial's saving of 17.39 mW from gating twelve clock pins exceeds
       the 14 mW that the requirements give all eight macros, so it rests on
       the typical-only abstract views.
     - minor
     - The saving is an estimate, and the IR-drop run keeps 2.0 and 1.5 mW
       per macro.
     - estimate, as stated: the sign-off gives 32.35 mW to the SRAMs and
       50.21 mW in all (``make power-breakdown``, run record Release 1.3).
       The static drop, 0.79%, keeps the limits' 2.0 and 1.5 mW a macro.
   * - G13
     - On a zero-delay netlist the gated macro clock rises a delta after
       ``clk``, so a behavioural macro model may take the next cycle's
       address and data.
     - minor
     - The gate's RTL model latches its enable while the clock is low.
     - covered in part. ``make gating-state-ram`` shows every access taking
       its pre-edge inputs through the gates on the RTL, and
       ``make gating-clear-reset`` runs the synthesized netlist with its
       macros. The bench on netlists is the sign-off's gate-level run. No
       netlist unit test of the RAM wrappers was written.
   * - G14
     - A reset term in a register gate's enable changes asynchronously, and
       a runt pulse is harmless only if every register behind that gate is
       reset or reloaded before use.
     - note
     - By the RTL, the twelve SRAM gate enables (``read_enable``,
       ``forward_valid``, ``access``) have no reset term. Behind the gates
       that have one (slot table, allocator, sequencer, counters, register
       slave), a register is either reset or, like the slot owners and fills
       and ``next_block``, read only under a reset valid bit or reloaded at
       ``pass_start``. This was read from the RTL.
     - not tested; no structural check was written.
   * - G15
     - The gated groups (1,393 flops) and the free ones (548) add to 1,941,
       while the count before the release was 1,938 registers on no gate.
     - note
     - The record of registers behind a clock gate before and after the
       release must reconcile the two and name the three flops.
     - open as a note: synthesis of the release leaves 545 flops on a
       plain clock (12,671 of 13,216 behind a gate), three fewer than the
       specification's table of free groups gives. The three were not
       named.


Release 1.4 speed grade review
==============================

Release 1.4 adds a second speed grade, ``tiler_1200``, the same block closed
at 833 ps for ``clk`` and 1666 ps for ``axil_clk`` (the specification, section
Speed grade at 1.2 GHz). One reviewer who had no part in the work read the
requirements, the plan and that section of the specification, with the run
record Speed grade trial, and worked these cases through them: the clock gate
enables at SS, the append loop with early and late macro clocks, a triangle
input's hold at FF and setup at SS, a register slave transfer across the
divide-by-two, scan, the Vt mix and leakage, the rounding of the port
budgets, the branch window of ``tri_ready``, power and IR drop, and the
hand-off views. The reviewer also timed the trial's final netlist at SS and FF
with the flow's extraction, which reproduced the flow's slacks within 3.2 ps,
and read the trial's sign-off slack reports. No path failed. The five cases
below are where the specification's budgets, bounds, text or figures did not
hold, all minor. Figures on paths through the SRAMs rest on their
typical-only views and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 4 38 9 29 20

   * - No.
     - Failing case
     - Severity
     - Fix or decision
     - Status and cover
   * - S1
     - The bound of 40 ps on the SRAM clock pins after the register tree's
       mean had no single basis. The specification gave the mean as 239.0 ps
       in its clock plan and 248.1 ps in its pin table, and compared late pin
       arrivals with the second. Bank 2's read clock, 285.8 ps late at SS, is
       +37.7 ps against 248.1 and +46.8 ps against 239.0. The bound also did
       not deliver the budget's 50 ps clock row. With bank 3's pin on the
       bound (288.1 ps late) and ``loop_victim`` clocked at 215.7 ps early
       with 11.3 ps of common-path credit, the row is 61.1 ps.
     - minor
     - The bound is now the read path's clock row, the read pin's late
       arrival less the early arrival of the flop that takes the read data,
       less the common-path credit, at most 50 ps at SS on the read path of
       least slack out of each state RAM. The tree's mean comes from ``make
       clock-skew`` only. No flow check of the pins was added, because the
       read path's own slack is what the sign-off holds.
     - fixed in the specification. Covered by the class "append loop, from
       the state RAMs" of ``make path-classes`` (+77.8 ps on the trial) and
       the sign-off's setup at SS. On the trial the worst read path of each
       bank has a row of 34.0 to 43.2 ps, while 123 of the 964 flops that
       the read data reaches have rows above 50 ps (up to 58.9 ps) and keep
       +131.1 ps or more, so a row check at every flop would fail where the
       loop has room.
   * - S2
     - The append-loop budget at 833 ps added the rows of two paths into 793
       ps, the length of no timed path. The read path ends at the loop
       registers, and the write into the RAM starts a cycle later at the
       forwarding register. The text quoted select, decode and next state as
       280 ps and the next-cycle rows as 205 ps, the 937.5 ps column, where
       the 833 ps column gives 260 and 185 ps.
     - minor
     - Two budgets at 833 ps, each keeping the 40 ps of Vt recovery. The read
       path has the clock row, the 240 ps read (with the 10% derate, an
       estimate), select, decode and next state, the flop's setup and 28 ps
       of uncertainty. The write path has the clock row, clock to output,
       logic and wire, hold delay, the 55 ps write setup and 28 ps. Release
       1.3's +80.2 ps on the read path gives +80.2 - 104.5 = -24.3 ps at 833
       ps, so 64.3 ps had to be recovered. The 280 and 205 ps text is gone.
     - fixed in the specification. Covered by the class rows "append loop,
       from the state RAMs" (+77.8 ps on the trial, so 102.1 ps recovered)
       and "into the state RAMs" (+193.2 ps) of ``make path-classes``.
   * - S3
     - The specification said that the branches and the tree stand within
       14 ps of release 1.3's. The ``axil_clk`` tree moved 25.8 ps at SS
       (122.1 to 96.3 ps) and 14.4 ps at FF, which widens its gap to the
       register tree. The worst path from ``axil_clk`` into ``clk``
       (``u_regs.config_pool_blocks[0]`` to bank 3's ``next_block[12]``)
       carries five hold buffers, 162 ps at SS, and keeps +19.1 ps of setup
       in one core period. The register slave had been judged from its
       ports alone.
     - minor
     - The sentence gives the move of the ``axil_clk`` tree, and the
       specification lists the paths between the two clocks as a class of
       their own with their figures. ``make path-classes`` reports both
       directions.
     - fixed. ``make path-classes`` on the trial's final views gives
       ``clk`` into ``axil_clk`` +207.4 ps of setup at SS and +101.5 ps of
       hold at FF, and ``axil_clk`` into ``clk`` +18.4 and +26.9 ps. The
       sign-off's setup at SS and hold at FF cover both. On a copy of the
       layout with bank 3's state RAM deleted the report stopped with its
       error line (3 state RAMs, 10 SRAM gates).
   * - S4
     - The grade's own setup goal is +5.0 ps where ``tiler`` has +10.0 ps,
       and no reason was given. The trial's worst input, ``tri_data[37]``,
       keeps +8.5 ps in the flow's timing and passes only the lower goal.
     - minor
     - No change of goal. The requirements ask that setup and hold be met,
       and the grade's locked limits carry no setup or hold margin. Their
       goals are ``bench_tri_per_kcycle`` (at least 900) and
       ``die_area_um2`` (at most 20930). The goals of each grade's sign-off
       configuration are the project's targets for its release, +10.0 ps of
       setup for the 1.067 GHz grade as in release 1.3 and +5.0 ps for the
       new grade, the hold goal of both. The specification now says so.
     - decided. Covered by the sign-off of ``tiler_1200`` against its own
       configuration, which read +10.7 ps of setup at SS on the trial.
   * - S5
     - The specification said that the sign-off had not timed the grade,
       although the trial's sign-off slack reports exist. Their worst hold
       at FF is +8.4 ps on ``tri_data[102]``, below the +10.7 ps on
       ``tri_data[30]`` that the specification quotes from the flow.
     - minor
     - The specification quotes the sign-off's figures beside the flow's,
       with the worst input of each.
     - fixed. The specification quotes the sign-off's +10.7 ps of setup
       and +8.4 ps of hold on the trial's layout, and +9.6 and +8.0 ps on
       the release's layout with the hold buffer fix (run record Release
       1.4).

These cases found no fault:

1. Clock gate enables at SS. A register-tree gate's enable has 833 - 28 -
   103 - 56 - 90 = 556 ps of logic, and release 1.3's enables scaled to 833
   ps give -87.3 to -61.8 ps. The trial's five worst keep +17.2 to +19.7 ps
   (the walker's output gate, then entry gates of the request queues), the
   worst SRAM gate +82.6 ps, and the worst gate hold at FF +14.8 ps (from
   ``s_axil_wvalid``). No enable needs the RTL change.
2. The append loop with early and late macro clocks. The state RAMs' read
   clocks arrive at 270.1 to 285.8 ps late at SS, and the read paths keep
   +81.0 to +93.2 ps. At the latest pin that the old bound allowed, bank 3
   would keep +63.0 or +48.6 ps, depending on the basis. The write paths keep
   +193.7 to +348.3 ps, so a pin about 150 ps earlier still keeps 40 ps. The
   state RAM inputs keep +22.1 to +24.9 ps of hold at FF, and a pin on the
   bound would add about 10 to 19 ps of hold delay there, which leaves about
   +6 ps on bank 3.
3. A triangle input at FF and SS. ``tri_data[30]`` needs 147.8 ps of hold
   delay and gets 158.4 ps (+10.6 ps), and ``tri_data[37]`` takes 411.7 ps of
   its 420.1 ps of setup room (+8.5 ps). The window of 58 ps is right.
4. A register slave transfer across the divide-by-two. Both directions get
   one core period. The worst path from ``clk`` into ``axil_clk`` (the pass
   sequencer's state into ``s_axil_rdata[9]``) keeps +207.3 ps, the inside
   share is 1666 - 747 - 28 = 891 ps, and the ``s_axil_`` inputs and outputs
   keep +612.8 and +524.9 ps.
5. Scan. In ``shift`` the sign-off reads +5.61 ns of setup at SS and
   +10.0 ps of hold at FF, with five DLLx1 lockup latches at the leaves of
   the ``ready`` and east branches. Capture stays at 10 ns, and the scan-in
   hold in ``func`` is +10.4 ps at FF.
6. Vt mix and leakage. A recount gives 7,024 SLVT, 11,578 LVT and 39,520 RVT
   cells before recovery and 4,108, 7,829 and 46,185 after (7.07%, 13.47%
   and 79.46%), with 109.7 and 71.9 uW of TT cell leakage. SLVT reaches its
   limit at 16,274 of 58,122 cells. LVT and SLVT together are 20.5%, where
   the specification said 20.6%, and that figure was corrected.
7. Port budgets. The rounding gives 542.005 to 543, 373.18 to 374 and
   746.37 to 747 ps, so the inside shares are 262, 431 and 891 ps. The scan
   ends' 333 ps is 0.2 ps under 40% of the period.
8. The branch window of ``tri_ready``. Its D is 124.7 ps and its arrival
   232.1 ps, which keeps +29.9 ps, and the branch may stand from 61.9 to
   128.6 ps.
9. Power and IR drop. The macro power scales to 2.25 and 1.69 mW and the
   block's to about 56.5 mW. The trial's sign-off holds no power grid or IR
   drop result, so the drop at the grade's power was not checked, and it
   counts as failed until the grade's sign-off runs it.
10. Hand-off views. Both grades write ``tiler.*`` into folders of their own
    with one top module. The views were not built or compared.


Release 1.5 spare cell review
=============================

Release 1.5 puts 60 clusters of spare cells into the base layers of both
grades (the specification, section Spare cells). The review had no part in
that work. It read the requirements, the architecture plan and that section,
with the sections Scan chains and Functional ECO of release 1.2, the RTL of the
register slave, setup, the triangle queue and the write master, and the
cluster, plan, stage and check scripts. Five fixes were worked through the
spares on the trial build of both grades: a one-bit control register with
read-back, an extra term in setup's cull decision, a fix to a write queue flag
at the east port registers, a setup fix on a triangle input by the LVT spare
buffer, and a spare flop that joins its scan chain. Cells, distances and
chains come from the 1.2 GHz grade's final DEF and netlist and from the
1.067 GHz grade's placed DEF. Slacks come from timing sessions on the 1.2 GHz
grade's final views with the flow's extraction, at SS for setup and FF for
hold, with the grade's constraints. Cases 2 to 4 were also hooked up in
memory on the final database and timed with placement parasitics before and
after. That difference is an estimate, and it is added to the extracted slack
below. Pin
access was counted from the LEF views and the wiring of the final DEF. No fix
was routed, the sign-off was not run, and the 1.067 GHz grade was not timed,
because its final views were being rebuilt. The final views of the 1.2 GHz
grade were written twice during the review, and the two gave the same slacks
on these paths within 0.6 ps.

The five cases came out as follows. Distances are Manhattan, from the spare to
the cell it connects to.

.. list-table::
   :header-rows: 1
   :widths: 14 30 20 22 14

   * - Case
     - Cells and cluster
     - Spares and layers
     - Timing at 833 ps
     - Outcome
   * - Control register ``CTRL`` bit 5 with read-back
     - The ``CTRL`` flops (``u_regs.config_enable`` and its neighbours) take
       the select ``u_regs._0755_``, its complement ``u_regs._0756_`` and the
       reset ``u_regs._0630_``. The read-back joins ahead of the inverter
       ``u_regs._1989_`` that drives ``s_axil_rdata[5]`` and reuses the
       ``CTRL`` decode ``u_regs._0542_``. Cluster c50 stands 2.5 to 4.0 um from
       the ``CTRL`` flops and 7.8 um from ``s_axil_rdata[5]``, and its flop is
       1.2 um from a sink of the register gate's leaf
       ``clknet_leaf_0_u_regs__0266_`` (a BUFx16f with 25 sinks).
     - The flop, an AO22 as hold multiplexer on the existing complements, a
       NOR2 for the reset and an OA21 for the read-back. The cluster holds
       them. V1 on the M1 pins and V2 on the flop's M2 pins, wiring on M2 to
       M4.
     - +375.2 ps into ``s_axil_rdata[5]`` and +1,050 ps into the ``CTRL``
       flops at SS, +63.8 and +75.5 ps of hold at FF. Not hooked up, since
       these margins are many times a detour's cost.
     - Works (P6, P7).
   * - Extra term in the cull decision (cull front faces when a new bit is
       set)
     - The culled net ``u_binning._3534_`` leaves the AO32
       ``u_binning._3613_`` for the queue's OA21 ``u_binning.u_queue._3296_``
       (the entry gate enables and ``count``) and for the culled counter.
       The new pass flop hangs on the configuration gate's leaf
       ``clknet_leaf_1_u_binning_u_setup__01207_``. Cluster c44 is 9.2 um from
       ``u_binning._3613_`` and its flop 12.5 um from that leaf's buffer.
       Cluster c52 is 15.3 um from the queue's OA21.
     - A flop and one AO21 (culled or the AND of the two terms), and an
       XOR2 if the front-facing net is not found. Wiring on M2 to M4, and the
       new bit's 82 um from c50 to c44 on M4 and M5.
     - The AO21 on the culled net costs 51.6 ps, so ``u_binning.u_queue.count[3]``
       falls from +17.2 to about -34 ps and the entry 5 gate enable from +52.8
       to about +1 ps.
     - Fails as mapped (P2).
   * - Write queue flag at the east port registers
     - ``m_axi_wlast`` and ``m_axi_awvalid`` of ``u_list_builder.u_writer``
       stand about 5.4 um from the east edge. Cluster c12 is 9.3 um from
       ``m_axi_wlast``, and c22 12.2 um from ``m_axi_awvalid``.
     - One AO21 ahead of each D. V1, wiring on M2 to M4.
     - ``m_axi_wlast`` loses 42.4 ps of its +39.3 ps and ``m_axi_awvalid``
       81.8 ps of its +26.9 ps.
     - Fails (P1).
   * - Setup fix on ``tri_data[98]`` by the LVT spare buffer
     - ``u_binning.u_skid.capture_data[98]`` keeps +5.1 ps of setup and
       +43.5 ps of hold. Its path holds the router's hold buffer ``hold9676``
       (HB4xp67, 113 ps at SS and 39 ps at FF), which is retired. Cluster c24's
       BUFx4f is 8.0 um from the end of the input's delay chain and 19.0 um
       from ``input210``. Cluster c32's is 12.0 um from ``hold9676``.
     - The BUFx4f. V1, wiring on M2 to M4.
     - With c24, +64.4 ps of setup and -23.5 ps of hold, about +69.5 and
       +20.0 ps. With c32, +61.0 and -21.7 ps.
     - Works (P8).
   * - The new ``CTRL`` flop joins a scan chain
     - The shortest chains (825 flops) are 12 to 15, all ending in list
       builder flops in the east. Chain 12's last flop is 40.2 um from c50's
       flop and ``scan_out[12]`` about 54 um. Chain 9 (826 flops) ends on the
       ``axil_clk`` flop ``u_regs.write_strobe[1]`` 13.0 um away, with
       ``scan_out[9]`` 16.8 um away.
     - The flop's SI and SE (M2 pins, by V2) and QN (V1), hops on M3 to M5.
     - Shift runs at 10 ns, and the hop comes from the later register tree
       into an ``axil_clk`` flop. Not timed.
     - Works, with the choice of P7.

The findings below are where the specification, the plan or the flow did not
hold, numbered P1 to P8.

.. list-table::
   :header-rows: 1
   :widths: 4 38 9 29 20

   * - No.
     - Failing case
     - Severity
     - Fix or decision
     - Status and cover
   * - P1
     - A fix to a write queue flag at the east port registers misses setup at
       833 ps. One AO21 ahead of ``m_axi_wlast``'s D, from c12 at 9.3 um,
       takes it from +39.3 to about -3 ps. One ahead of ``m_axi_awvalid``'s
       D, from c22 at 12.2 um, takes it from +26.9 to about -55 ps, because
       the hold buffer ``hold8929`` (HB4xp67) that drives that D now drives
       the detour and slows to about 140 ps. The specification names only the
       triangle bus as too tight for a spare and puts a detour at up to about
       65 ps, leaving out the spare gate's own delay (55 to 62 ps for the
       AO21s of cases 2 and 3) and the tapped net's driver. At 833 ps, 1,853
       of the 13,187 register inputs and clock gate enables (14%) keep less
       than 50 ps at SS.
     - medium
     - The clusters stay out of the port zones as the requirements ask, and
       the specification lists the path classes that cannot take a
       spare gate in the 1.2 GHz grade, with their slack (the triangle inputs,
       the write master's port registers, the queue's entry gate enables and
       counts). A fix there moves its logic one register away from the port
       or waits for a base-layer change of that grade. The detour's cost is
       given as the spare gate plus the added load on the tapped driver,
       42 to 82 ps within 13 um on the trial.
     - Fixed in the specification (section Spare cells, Placement of the
       clusters). Covered by the trial hook-ups of this review (estimates) and,
       for a real fix, by the ECO's sign-off at SS.
   * - P2
     - An extra term in setup's cull decision, mapped as synthesis builds it,
       puts a spare AO21 on the late culled net ``u_binning._3534_``. From c44,
       9.2 um away, it costs 51.6 ps, so ``u_binning.u_queue.count[3]`` goes
       from +17.2 to about -34 ps and the entry 5 gate enable from +52.8 to
       about +1 ps. From c52 (15.3 um) the gate enables lose 77.3 ps. The
       procedure maps each new gate onto a spare of the nearest cluster and
       times nothing before routing.
     - medium
     - The ECO plan maps by arrival. It times the changed cone on the start
       database and joins a new term at the earliest input with the same
       function. Here the term joins the stage 4 error input of
       ``u_binning.u_queue._3296_`` (the AO21 of c52) and the input of the
       culled counter's inverter ``u_binning.u_setup._16893_`` (the AO22 of
       c44). That costs 6.1 ps on the queue's ends and leaves
       ``event_culled`` at about +97 ps. The procedure gains a step that
       times the mapped fix with placement parasitics before routing.
     - Fixed in the specification (section Spare cells, Metal-only ECO
       procedure, step 1). Both mappings were timed in the trial hook-ups of
       this review (estimates). Open until the next release's fix runs the
       step.
   * - P3
     - The specification's own count says that a change of release 1.2's size
       takes about 23 spare gates and a flop, so twice that needs 46 gates,
       or four clusters. On the trial's final layout the fourth nearest
       cluster centre is up to 41.3 um from a logic cell, and by region up to
       39.8 um in setup, 39.5 in the walker, 40.4 in the list builder and
       banks, 39.4 in the write queue, 38.2 in the register slave, 34.1 in the
       test lanes and 40.7 in the triangle skid. The check holds 18
       gates within 30 um, 9 a change, so it passes while the rule of twice
       release 1.2's change is not met. The section calls this a known limit
       and gives no reach.
     - medium
     - Decided: the specification states 41.3 um as the reach for twice
       release 1.2's mapped function and records it as a deviation. The
       complex kinds (an AO33x2, AO332x1, OA211x2 and OR3x1 would add 39
       sites a cluster and bring the spares to about 2.3% of the cells at
       synthesis) were not taken, since the cell count of the requirements
       is met within 30 um.
     - Deviation in the specification (section Spare cells, Fixes to serve).
       The reach figures come from the trial's final DEF. The check holds
       the cell count within 30 um and not the mapped size, which stays
       open.
   * - P4
     - The ECO's ``[frozen]`` table has not been run. Its ``layers`` item holds
       M1, and every fix adds and removes V1 vias on spare pins, which the
       DEF writes under M1 (``M1 ( x y ) VIA12``). The 1.2 GHz grade's final
       DEF holds 206,462 such entries and no M1 wire. The specification does
       not say whether such a via counts as M1 for the table. If it does,
       every fix fails its frozen check.
     - medium
     - A trial metal-only fix (case 1 on a copy of the 1.2 GHz grade's final
       database) runs through the ECO's sign-off configuration before the
       base masks are released, and the specification says what M1 in
       ``layers`` holds. Where the vias count, M1 leaves ``layers``, and
       ``base_layers`` with ``placement`` hold the cells while the power grid
       checks hold the rails.
     - Fixed in the specification: M1 leaves ``layers``, and the trial fix
       is a step before the base masks are released. Open until that trial
       fix runs.
   * - P5
     - The spare check holds every spare input on its tie net and every
       output open, with no way to name the spares that a fix has taken. The
       own checks of the next release's fix would therefore fail on its first
       used spare, as the check's self-test shows for a wired output
       (``FAIL  open outputs: ... spare_c05_inv_0/Y on``). The distance and
       reach rules would also still count the used spares.
     - minor
     - The check takes the list of used spares from the ECO's configuration,
       leaves them out of the tie, open-output, distance and reach rules, and
       fails on a spare that is used but not listed.
     - Decided for the next release, which first uses a spare. Open. The
       self-test gains a listed wired spare that passes and an unlisted one
       that fails.
   * - P6
     - A spare flop's clock goes to the nearest leaf net of the register
       tree. For the new ``CTRL`` bit the nearest sinks of c50's flop are on
       ``clknet_leaf_0_u_regs__0266_`` (the register gate on ``axil_clk``,
       1.2 um) and ``clknet_leaf_77_clk`` (the ``clk`` register tree,
       1.9 um). Taken literally, the rule can put a register slave register
       on ``clk`` and outside its clock gate.
     - minor
     - The rule is that of release 1.2's stage. The flop takes the clock net
       of the nearest register that shares its clock and gate in the patched
       netlist.
     - Fixed in the specification (section Spare cells, Spare flops). Covered
       by the ECO's equivalence check, which compares clocks, and by its
       sign-off timing, once a fix runs.
   * - P7
     - A spare flop joins one of the shortest chains. These are chains 12 to 15
       (825 flops), all in the east, so the new ``CTRL`` flop from c50 needs a
       hop of 40.2 um from chain 12's last flop and about 54 um on to
       ``scan_out[12]``, on the functional QN net of the new bit. Chain 9 ends
       13.0 um away on an ``axil_clk`` flop, as the section Scan chains wants
       for such flops, but holds 826 flops.
     - minor
     - Decided: a spare flop joins the chain whose last flop of the same
       clock is nearest, and the chains may then differ by two flops. A shift
       cycle more is of no account at 10 ns. The floorplan check's balance of
       one flop is then read with two for the fix's layout.
     - Fixed in the specification (section Spare cells, Spare flops).
       Covered by the scan shift simulation through every chain after the
       fix.
   * - P8
     - The specification says that the triangle bus has no room for a detour
       to a spare at any distance and that a fix there needs a new layout.
       Case 4 shows a setup fix on ``tri_data[98]`` that gains about 64 ps by
       retiring the router's hold buffer ``hold9676`` for the BUFx4f of c24,
       and keeps about +20 ps of hold at FF. Of the 127 capture flops, 65
       have such an HB3xp67 or HB4xp67 on their input path.
     - minor
     - The sentence is narrowed. A detour that only adds a spare does not fit
       the triangle bus, while a fix that retires a slow hold buffer for the
       LVT spare fits where the input's hold at FF covers that buffer's
       delay there.
     - Fixed in the specification (section Spare cells, Placement of the
       clusters). Covered by the trial hook-up of this review (estimate).

These cases found no fault:

1. Pin access with the base layers fixed. Every M1 pin of the 60 clusters
   (2,820 pins) has 2 to 6 places where a V1 via lands inside the pin, so a
   connection adds nothing to M1. None is blocked by the M1 and M2 rails at
   the row edges, and only one of the six on each flop's CLK pin by the
   flop's own M2. The D, SE and SI pins of the flops are on M2 and are
   reached from M3. The tie nets already reach all 2,160 inputs, and all
   1,972 of their V1 vias on M1 pins lie inside the pins. On the trial, 33
   pins have every landing under a wire, but each has at least one under its
   own tie net alone, which a fix routes again anyway.
2. The cluster mix for the five cases. Case 1 takes a flop, an AO22, a NOR2
   and an OA21 from c50 alone, and needs no inverter because the synthesized
   logic has both polarities of the select and the reset. Case 2 takes a flop
   and an AO21, or an AO21 and an AO22 from two clusters when mapped by
   arrival (P2). Cases 3 and 4 take one AO21 and the BUFx4f.
3. The control register of case 1. Cluster c50 lies within 8 um of every
   cell it touches, and the register slave's paths keep hundreds of ps.
4. The 1.067 GHz grade's placement. Its placed design holds the same 60
   clusters at the plan's places, and the spare check passes there (worst
   distance 21.3 um to a BUFx4f, at least 26 gates and 4 flops within 30 um
   of every logic cell).


Release 1.6 metal-only ECO review
=================================

Release 1.6 adds front-face culling (``CTRL.CULL_FRONT``) to both grades as a
metal-only fix on release 1.5's final database (the specification, section
Metal-only ECO of release 1.6). The review had no part in the mapping. It read
the requirements, the specification's sections Spare cells and Metal-only ECO
of release 1.6, the interface's ``CTRL`` bit 5 and its outcome rows, the
release 1.5 spare cell review (P1 to P8), both patches, the ECO make include,
the plan, stage, route, splice and finish scripts and both sign-off
configurations. It worked the fix through the built plans and final views of
both grades. The views were rebuilt several times while the review ran, so the
review took a snapshot of each grade's final DEF, SPEF, netlist, GDS and plan
(the 1.067 GHz grade from its run of 20:37, the 1.2 GHz grade from its run of
20:33), and every figure below comes from those snapshots. They are byte for
byte the views that the runs finished with their pictures at 20:52 and 20:53.

The review ran these sessions and checks:

* timing sessions in the layout tool, through the flow's ``run`` with four
  threads, on release 1.5's final views and on the snapshots, with the flow's
  extraction (SPEF), SS for setup and FF for hold, in ``func`` with the grade's
  constraints and in ``shift`` with ``constraints/shift.sdc``, and once more
  with the flow's written SDC for the scan ports,
* a net-by-net comparison of the ``NETS`` of release 1.5's final DEF with the
  ECO's, by layer,
* ``checks/scan_chains.py`` on both DEFs of each grade,
* the spare check (``flow/check_spares.tcl``) on each ECO DEF with the plan's
  list of used spares, and the floorplan check (``flow/check_floorplan.tcl``)
  on the same DEFs,
* the scan shift simulation through every chain of each ECO netlist, into the
  review's folder,
* the sign-off's ``frozen`` check alone (``--only frozen``) on both ECO
  configurations, into the review's own folder,
* the layer comparison of each grade's GDS with release 1.5's
  (``flow/gds_layers.py compare``).

Not run: the ECO's full sign-off, its bench on the patched RTL and netlists,
the four-state reset simulation and the own checks other than the spare,
floorplan and scan shift checks. The review read the build's own equivalence
proofs of the ECO netlists against the patched RTL (E8).

The review's sessions on ``func.sdc`` time the scan ports from the ideal edge,
without the mean arrival that the flow's written SDC gives them, and show about
-116 ps of hold on some SI pins in release 1.5 and the ECO alike. The whole
design's worst slacks and the scan ports in ``func`` are therefore taken from a
second session on the flow's written SDC, which agrees with the first on every
other pin of the fix within 0.1 ps. No figure here rests on the SRAMs'
typical-only view, since no path of the fix starts or ends at a macro.

Worked cases
------------

Setup is at SS and hold at FF, before (release 1.5) and after (the ECO), from
the review's sessions. Distances are those of ``plan/plan.txt``, from the spare
to the centre of the cells that it connects.

.. list-table::
   :header-rows: 1
   :widths: 13 27 28 20 12

   * - Case
     - ``tiler`` (1.067 GHz)
     - ``tiler_1200`` (1.2 GHz)
     - Layers
     - Outcome
   * - ``CTRL.CULL_FRONT`` with reset, byte strobe 0 and read-back
     - c50: flop (5.2 um), AO22 hold multiplexer on the select ``u_regs._1518_``
       and its complement ``u_regs._1519_`` with the write data bit's QN
       ``u_regs._0006_``, INV of the reset ``net1998``, NOR2 next state, INV
       for the true polarity, OA21 read-back ahead of ``u_regs._1847_``
       (10.3 um). D: +1,293.6 / +51.9 ps. ``s_axil_rdata[5]``: +483.6 / +62.5
       before, +451.9 / +54.6 ps after.
     - c50: the same kinds on ``u_regs._0755_``, ``_0756_``, ``_0006_`` and
       ``net1868``, read-back ahead of ``u_regs._1989_`` (5.8 um). D:
       +1,069.9 / +53.7 ps. ``s_axil_rdata[5]``: +375.0 / +55.1 before,
       +333.5 / +49.8 ps after.
     - V1 to M5, the long net ``cull_front_config`` on M4 and M5
     - Works. The select carries the byte strobe as ``CULL_BACK``'s does, and
       the reset is ``CULL_BACK``'s, behind the register gate.
   * - Pass copy sampled with ``CULL_BACK``, and its hold delay
     - c47: flop on ``pass_cull_back``'s leaf (9.1 um), chain of BUF, two
       NAND2, two NOR2 and two INV. D: +611.8 / +16.0 ps. The chain takes
       201.9 ps at SS and 52.6 ps at FF, so without it hold would be about
       -36.6 ps.
     - c42: the same (16.3 um). D: +479.1 / +21.9 ps. The chain takes
       224.0 ps at SS and 65.3 ps at FF (about -43.4 ps without it).
     - V1 to M4 in the cluster
     - Works. The chain costs more than the specification's 150 ps at SS,
       on a path with over 470 ps left (E5).
   * - Cull join at the queue's keep gate
     - XOR2 of c47 on the sign copy ``net4016`` (32.3 um) and
       ``u_binning._3458_``, OA21 into ``u_binning.u_queue._1943_/A1``
       (5.6 um). Worst through the gate: +19.7 ps at ``count[3]`` before and
       after, the new term +89.8 ps. Hold +53.7 before, +66.5 ps after. The
       sign copy's own paths go from +37.1 to +26.9 ps.
     - XOR2 of c44 on ``net3809``, INV and AO21 of c52 into
       ``u_binning.u_queue._3296_/A2`` (15.3 um). ``count[3]``: +17.1 before,
       +10.9 ps after (the culled net's new load), the new term +89.4 ps.
       Hold +52.8 before, +110.6 ps after.
     - V1 to M5
     - Works. The cost of 6.2 ps at 833 ps matches P2's estimate of 6.1 ps.
   * - Cull join at the culled counter
     - NOR2 of c49 (14.8 um) and AO21 of c47 into the AND5
       ``u_binning.u_setup._18312_``. ``event_culled``: +301.5 / +37.6 before,
       +278.3 / +37.6 ps after.
     - AO21 of c44 (9.2 um) on the culled net ahead of
       ``u_binning.u_setup._16893_``. ``event_culled``: +189.7 / +76.3 before,
       +118.7 / +103.8 ps after.
     - V1 to M5
     - Works. The gates differ from the specification's table (E5).
   * - Scan stitch
     - ``CTRL`` flop ends chain 9 after ``u_regs.irq_overflow`` (7.1 um), pass
       copy ends chain 7 after a queue entry flop (19.0 um). Chains of 825 to
       827 flops. Shift hold on the new SI +28.3 and +20.5 ps, on the old ends'
       QN nets from +69.5 and +52.6 ps down to the same.
     - ``CTRL`` flop ends chain 9 after ``u_regs.write_strobe[1]`` (13.0 um),
       pass copy ends chain 6 after ``u_binning.u_walker.prim[1]`` (21.1 um).
       Chains of 825 to 827. Shift hold +42.1 and +22.8 ps.
     - V1 to M4
     - Works by P7's rule. The scan shift simulation passes on both
       grades.
   * - Clock leaves that the new flops join
     - Register gate leaf: its 16 sinks move +0.5 to +1.0 ps at SS. The
       configuration gate leaf: +1.6 to +1.7 ps.
     - Register gate leaf: its 25 sinks move -0.9 to +3.6 ps at SS, because
       the whole leaf was routed again. Configuration gate leaf: +1.4 ps.
     - V1 to M5
     - Works, above the specification's estimate of under 1 ps (E6).
   * - Whole design
     - +16.6 ps setup and +10.2 ps hold on the written SDC, as release 1.5
       and the flow's own report (+16.59 and +10.24 ps). The new flops reach
       ``scan_out[7]`` and ``scan_out[9]`` with over +262 ps.
     - +5.0 ps setup and +10.1 ps hold, as release 1.5 (+5.04 and
       +10.12 ps). ``scan_out[6]`` and ``scan_out[9]`` keep over +141 ps.
     - M6 and V5 change (E1)
     - Timing works. Layers fail.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 4 38 9 29 20

   * - No.
     - Failing case
     - Severity
     - Fix or decision
     - Status and cover
   * - E1
     - M6 and V5 change in both grades, while the specification says that M5
       is the highest changed layer. Every net that gains or loses a pin loses
       all its wiring and is routed again on M2 to M5. A net that only gains a
       pin keeps no part of its release 1.5 route, so an old M6 wire goes. In
       the 1.067 GHz grade ``u_binning._3458_`` (the pass copy of
       ``FRONT_CCW``, one pin more) loses one M6 wire and two V5 vias, and in
       the 1.2 GHz grade ``u_regs._0542_`` (the ``CTRL`` read select) loses two
       M6 wires and three V5 vias. No other net changed: the 19 and 20 changed
       nets are exactly the touched nets. The sign-off's frozen check fails
       with ``fail layer/M6: 1 changes: u_binning._3458_ (VIA56 gone from
       69.708 99.536)`` and ``u_regs._0542_ (VIA56 gone from 94.956
       109.968)``, and the GDS comparison of the 1.067 GHz grade reads ``10
       of 42 layers differ: M2, V1, V2, M3, V3, M4, V4, M5, V5, M6``.
     - high
     - Decided: V5 and M6 are declared as changed masks (by removal only),
       the ``[frozen]`` layers become V6, M7, V7, M8, V8 and M9, and the
       specification's Layers subsection and the integration notes give V1
       to M6. Keeping the wiring of a net that only gains a pin and routing
       its new branch alone was not built for this release.
     - Fixed in the specification (section Metal-only ECO of release 1.6,
       Layers) and both configurations. Covered by the ``frozen`` check of
       both grades and ``make eco-gds-compare``.
   * - E2
     - The ``[frozen]`` layers of both ECO configurations read M6, V6, M7, V7,
       M8, V8 and M9, while the specification's table for the ECO lists V5 as
       well. A V5 change is therefore not checked at all, and the list does
       not hold every layer above M5, which is the specification's rule.
     - medium
     - The list starts at the via right above the highest changed metal, as
       decided under E1, and the configuration and the specification give
       the same list.
     - Fixed in both configurations and the specification. Covered by the
       ``frozen`` check.
   * - E3
     - The ``clock_tree`` item of the frozen check fails in the 1.067 GHz
       grade: ``2 changes: spare_c47_flop_1 (was on spare_c47_tielo.L, is on
       clkbuf_leaf_3_u_binning_u_setup__01207_.Y), spare_c50_flop_0 ...``,
       and the 1.2 GHz grade's with ``spare_c42_flop_0`` and
       ``spare_c50_flop_0``. The specification asks that a spare flop that
       joins a leaf be listed under ``except`` with its reason, and neither
       configuration has one.
     - medium
     - Each configuration lists its two flops under ``except`` (``tiler``:
       ``spare_c50_flop_0``, ``spare_c47_flop_1``; ``tiler_1200``:
       ``spare_c50_flop_0``, ``spare_c42_flop_0``), with the reason that they
       join the leaves of ``CULL_BACK`` and ``pass_cull_back``.
     - Fixed in both configurations. Covered by the ``frozen`` check.
   * - E4
     - The spare check fails its distance rule on both ECO layouts, with the
       used spares listed: ``FAIL distance: 27 of 55775 logic cells farther
       than 25.0 um from a kind`` (1.067 GHz) and 60 of 57,424 (1.2 GHz), worst
       25.8 um from an AO22 or OA21 and 25.6 um from an inverter. The fix takes
       the only AO22 and OA21 and both inverters of c50. The rule and the
       decision of P5 (used spares leave the distance and reach rules) cannot
       both hold after a fix, so the ECO's own checks fail.
     - medium
     - Decided: with a list of used spares, the distance of each kind is
       held to the 30 um second reach, since a kind that a fix took from a
       cluster is next found in a neighbour, which that reach gives. The
       reach rule (18 gates and 2 flops within 30 um) stays as it is.
     - Fixed in the spare check. Both ECO layouts pass (worst 25.8 um, at
       least 26 gates and 4 flops within 30 um). Covered by the spare check
       with ``SPARE_USED`` in the ECO's own checks.
   * - E5
     - The specification's section Metal-only ECO of release 1.6 no longer
       matches the built plans. The counter joins are an AO21 (1.2 GHz, c44)
       and a NOR2 of c49 with an AO21 of c47 at the AND5 after the inverter
       (1.067 GHz), where the table gives an AO22 or OA22 of c52 or c47. The
       hold chain takes 202 and 224 ps at SS against about 150 ps. The text
       says that only wiring on V1 to M5 changes.
     - minor
     - The table and text are written from ``plan/plan.txt`` of the run that
       is signed off, with the chain's measured delay.
     - Fixed in the specification. Covered by reading the plan of the
       release run.
   * - E6
     - Routing the leaf nets of the two new flops again in whole moves their
       sinks by up to 1.7 ps (1.067 GHz) and -0.9 to +3.6 ps (1.2 GHz,
       register gate leaf) at SS, against the specification's estimate of
       under 1 ps. No path fails from it.
     - minor
     - The specification gives the measured figure.
     - Fixed in the specification. Covered by the sign-off's timing and
       clock checks.
   * - E7
     - The mapping step prints the whole design's worst slack with placement
       parasitics only after the mapping (-48.4 and -38.7 ps), with no figure
       for the start, and it stops at no bound. The log reads as a failing
       fix, while the extracted timing of the routed fix is unchanged
       (+16.59 and +5.04 ps).
     - minor
     - The step prints the start's worst slack with placement parasitics
       beside the mapped one. It does not stop on a bound, since placement
       parasitics read the whole design some 50 ps low, and the sign-off
       holds the grade's goal on the routed fix.
     - Fixed for the print. Covered by the ECO's ``eco.log`` and the
       sign-off's ``slack`` check.
   * - E8
     - The build's proof of the 1.2 GHz grade's ECO netlist (the snapshot's,
       of 20:34) against the patched RTL ended without a verdict: ``Verdict:
       INCONCLUSIVE (exit 2): no-proof no relation between the registers was
       found; name the reset, which may be axil_rst_n=0, rst_n=0`` after
       849 s, with 21 points undecided, among them the four entry gates of
       the triangle queue where the new term joins. The 1.067 GHz grade's
       proof was ended from outside after about 780 s, without a verdict.
       While the review ran, the proof and its planted-fault self-test left
       ``eco/eco.mk``, so the fix now rests on the sign-off's ``equiv`` check
       alone, which has not run. No difference was found, so no functional
       fault is shown.
     - high
     - Decided: the fix rests on the sign-off's ``equiv`` check of both ECO
       configurations, which the project does not test on planted faults.
       The project's own proof left the ECO's flow, since its tool pairs
       registers by name and the new registers are spare flops under their
       spare names. That proof found the polarity fault of an earlier mapping
       no faster than the sign-off's check, which named 2,604 registers of
       the queue.
     - Closed by the sign-off's ``equiv`` check, which passes on both ECO
       configurations (run record Metal-only ECO).
   * - E9
     - The floorplan check fails on both ECO layouts: ``FAIL scan chains:
       13214 of 13212 scan flops in 16 chains`` (the two used spare flops are
       chained but not counted as scan flops) and ``FAIL scan balance: chains
       of 825 to 827 flops (at most one apart)``. P7 decided that the balance
       is read with two flops for a fix's layout, and the check was not
       changed, so the ECO's own checks fail.
     - medium
     - The check counts a listed used spare flop as a scan flop, and the ECO's
       own checks read the balance with two flops. The check was seen to fail
       on the ECO layout with a balance of one and without the list.
     - Fixed in the floorplan check. Covered by the floorplan check in the
       ECO's own checks.

Release 1.5 findings
--------------------

.. list-table::
   :header-rows: 1
   :widths: 6 58 36

   * - No.
     - State after release 1.6
     - Shown by
   * - P2
     - Closed. The step ran, the terms join at the error input and at the
       counter, and the extracted cost is 6.2 ps at the queue's ends in the
       1.2 GHz grade and none in the 1.067 GHz grade.
     - The review's ``func`` sessions and the ECO's ``eco.log``.
   * - P4
     - Closed: the fix ran through the frozen table and no M1 item failed.
       The same run found E1 to E3.
     - ``signoff run ... --only frozen`` on both ECO configurations.
   * - P5
     - Closed for the list: ``PASS used spares: 18 used`` on both grades, and
       the self-test has a listed and an unlisted spare. The distance rule
       is held to the second reach after a fix (E4).
     - The spare check on both ECO DEFs.
   * - P6
     - Closed in the netlists: each flop sits on the leaf of the register it
       joins (``clknet_leaf_0_u_regs__0266_`` with ``CULL_BACK``, the
       configuration gate's leaf with ``pass_cull_back``), and the sign-off's
       equivalence check, which compares clocks, passes (E8).
     - The netlists and the ECO's equivalence proof.
   * - P7
     - Closed. The new flops end chains 9 and 6 or 7, the chains hold
       825 to 827 flops, the new hops keep +20.5 ps or more of hold in
       ``shift``, and the scan shift simulation passes on both grades
       (``PASS scan shift: 16 chains, 13214 flops, 1058 bits compared at
       scan_out``). The floorplan check reads two flops of balance (E9).
     - ``checks/scan_chains.py``, the review's ``shift`` sessions, the scan
       shift simulation and the floorplan check on the ECO views.

These cases found no fault:

1. The function of each new gate against the RTL patch, read in the
   netlists: the next state is ``rst & (select ? write_data[5] : q)`` through
   the AO22 and NOR2, the read-back adds ``read_ctrl & q`` ahead of the
   inverter of ``s_axil_rdata[5]``, whose flop loads only at a read's address
   edge, the delay chain keeps the polarity, and the queue and counter joins
   give ``error | (pass & facing)`` and ``culled | (pass & facing)`` in each
   grade's own polarity. ``facing`` is the sign against the pass copy of
   ``FRONT_CCW`` in the polarity that each join needs.
2. Both resets against the interface's rows. ``axil_rst_n`` alone clears
   ``CULL_FRONT`` at the first ``axil_clk`` edge of the reset through the
   register gate, whose enable holds ``!axil_rst_n``, while the pass copy
   has no reset and the pass finishes with it. ``rst_n`` alone leaves
   ``CTRL`` as it is, clears ``CULL_COUNT`` and drops the pass, and the next
   pass's first beat samples the bit again.
3. Other nets. Only the touched nets changed in both grades, and every
   touched net lies in V1 to M6 only.


Release 1.7 review
==================

Release 1.7 makes two changes to the RTL of both grades. A bank passes over the
pool block at byte address 0, and the logic behind each reset sees its
assertion at one edge. The review read commit ffefeeb, where each reset had a
second synchronizer chain whose last flop had no asynchronous clear. Its
findings Z2 and Z4 changed that to the one synchronizer, third flop and gate
flop that the specification, section Resets, now describes. The review had no
part in either change. It read the requirements, the
documents' sections on lists, pools, the end of pass, registers and resets, the
model, the constraints and the sign-off configuration at ffefeeb, and ran:

* a bench of the four banks in the simulator, where every append after a first
  round over 33 bins of a bank needs a block, compared block by block with the
  model's allocator (12 cases with up to 16 blocks, 3 with 0xFFFFF),
* a bench of the block in the simulator for each reset alone, falling and
  rising 0.3 ns after an edge with a write and a read offered in the first
  cycle after it, also with either chain's first flop held at 0 through the
  first edge, as a release inside its recovery window can leave it,
* the bench runs ``core_reset``, ``axil_reset`` and ``cull_front,pool_wrap
  +first_beat_writes`` on the RTL (BENCH PASS, release checks 3, 1 and 3),
* timing sessions in the layout tool on snapshots of both grades' final views
  (07:52, 07:53), SS and FF, also with the asynchronous clear arcs followed.

The sign-off, the own checks, the equivalence proof and the other bench runs
were not run. The fixes for Z1 and Z2 were tried on copies only. Figures are
for ``tiler`` and ``tiler_1200`` in turn.

.. list-table::
   :header-rows: 1
   :widths: 34 48 18

   * - Case
     - Figures
     - Outcome
   * - Zero block first, inside and last of bank 0, first of bank 1, first and
       last of bank 3, past the pool (16 blocks, ``LIST_BASE`` 0xFFFF_8000,
       _7F40, _7E20, _7E00, _7A00, _7820, _7800), 0 to 2 blocks, cut index 2
       or 1 with 0xFFFFF blocks
     - Its bank hands out one block fewer (no bank with _7800), and with _7E00
       bank 0 ends at 0xFFFF_FFE0. Bank 3 passes it after the wrap.
     - As the model, but Z1
   * - ``rst_n`` or ``axil_rst_n`` falling, also just after a W1C's handshakes
     - Pins 0 after 10 ps. ``STATUS`` and counters 0, ``INIT`` 1 after ``clk``
       edge 2, ``CTRL`` 0 at the second ``axil_clk`` edge, ``irq`` 0 at the
       first (after ``clk`` edge 1). The W1C acts a core period after it.
     - As the interface
   * - Releases with an access in the first cycle
     - Chains at edge 2, ``m_axi_bready`` 3, ``INIT`` 0 from 130, ``tri_ready``
       131, accesses taken at the slave's third edge
     - As the interface, but Z2
   * - Assertion timing
     - Logic chain's flop to its worst endpoint +89.5 and +42.9 ps (core),
       +603.8 and +491.1 ps (slave)
     - No fault shown

.. list-table::
   :header-rows: 1
   :widths: 4 46 8 24 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - Z1
     - ``LIST_BASE`` 0 with ``POOL_BLOCKS`` from 0xFFF01. Bank 3's indices pass
       2^22 and are cut, and with 0xFFFFF its 1,047,556th block is cut index 0
       at address 0. The RTL hands it out (1,048,575 blocks) and the model does
       not (1,048,574), since ``zero_exists`` needs ``LIST_BASE[31:27]`` all
       ones. The specification's range misses this and, once 1023 + 4
       ``POOL_BLOCKS`` reaches 2^22, takes in values without one (0xF7FF_C000).
     - minor
     - ``zero_exists`` also for ``LIST_BASE[31:5]`` = 0, whose block before is
       2^22 - 1, the same complement (commit d210b66). The specification gives
       the range within 2^22 and the cut index 0 beyond.
     - The model's unit check of the cut index; ``make bank-zero-check``
   * - Z2
     - The two first flops can resolve a release inside their recovery window
       at different edges, and the AND covers only the gate chain first. With
       the logic chain first the slave leaves reset with its readies at 1
       behind closed gates, takes the AW, W and AR at its third edge while the
       pins show 0, answers at the fifth, takes them again at the sixth and
       answers again at the eighth. In the core ``m_axi_bready``'s flop rises
       with its gate, against the two-cycle exception's reason, and reaches the
       pin 348.6 and 259.2 ps after one cycle allows. The flops share a leaf,
       with ``RESETN`` 0.1 ps apart.
     - medium
     - One synchronizer, whose second stage has no asynchronous clear and
       feeds the logic, and a gate flop beside it whose release reaches the
       gates only through an AND with that stage, so the gates cannot open
       after the logic lets go (commit d210b66). Sharing the first flop, as
       proposed, would make it feed two flops, which the sign-off's reset
       scheme does not take.
     - ``make reset-edge-check``, release trials with each flop that takes
       the release late
   * - Z3
     - ``irq`` takes the gate copy, which falls with the pin, as a synchronous
       reset. D changes 308.8 and 312.0 ps after ``axil_rst_n``, untimed, and
       the clock arrives 115.3 and 107.8 ps after the edge, so a fall about
       0.2 ns before an edge hits its 28 to 41 ps setup window.
     - minor
     - None. The locked bench holds ``irq`` to 0 after the reset's first
       ``axil_clk`` edge and to its old value at the edge before, which rules
       out both the logic copy and a pin gate. ``irq`` is one flop, so no
       other register depends on the edge at which it resolves, and within the
       window it falls at the first or the next edge.
     - The ``axil_reset`` and ``overflow +overflow_irq=resets`` runs
   * - Z4
     - Through the clears ``rst_n`` reaches ``tri_ready`` 457.7 and 562.8 ps
       after the pin, untimed, while the logic chain takes a fall up to 32.3
       and 52.5 ps after an edge and resets the logic at the next. A fall from
       158.2 and 300.8 ps before an edge to those figures after it leaves
       ``tri_ready`` high at the next edge for the front end, which needs the
       pin 299.5 and 262 ps after an edge. The port accepts a beat while the logic is in reset
       (``m_axi_wvalid`` likewise, 652.9 and 515.6 ps), and the documents say
       the outputs drop at once.
     - medium
     - The logic copy is the OR of the second stage and a third flop behind
       it, so the logic takes the assertion at the third edge and the release
       as before, and the gates have more than a period (commit 1add353). The
       documents give the third edge.
     - The review's timing session with the clear arcs followed; no check of
       the project's holds the gate path (listed open)
   * - Z5
     - The specification counts 4 synchronizer flops on free clocks and says
       they have no scan twin. There are 8, and both ``logic_stage2`` are
       chained scan flops (``SDFHx1``).
     - minor
     - The specification counts the reset flops and names the ones without a
       scan twin (the first stages and gate flops)
     - The scan shift check
