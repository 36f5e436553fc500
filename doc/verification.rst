============================
Mures-TLR verification plan
============================

We verify the tiler against a transaction-level reference model. The model
reads the same case files as the testbench and predicts every 32-bit word that
a case writes to the L2 and every register read, bit for bit. The
self-checking testbench plays each case on the RTL through its ports, with
random back-pressure and resets placed inside a cycle, and compares the final
L2 image and the reads with the model. The list protocol itself was
model-checked in Murphi before the RTL was written.


Reference model and cases
=========================

The model (``model/tiler_model.py``) follows the rules of the Mures-TLR
specification per triangle and per append, with no notion of cycles. It
predicts the final value of every L2 word and not the order of the writes,
because that order is free at the L2 wherever two writes could meet. It
refuses a command sequence whose outcome would depend on timing, such as a
counter read while a pass may still be counting. A core reset discards the
open pass, the counters, the sticky bits and the L2 image. A reset that lands
during an end of pass therefore drops that pass, with no ``PASS_DONE`` and no
``PASS_COUNT``. 32 unit checks (``tests/test_model.py``) hold the model to
hand-worked examples, among them the same L2 image for every value of
``LANES``. ``make model-test`` runs them and ``make cases-check`` regenerates
the cases and compares them with the bench's copy under ``build/bench``.

``model/gen_cases.py`` writes the eleven cases in ``tests/cases/`` from the
model. Nine of them are the locked bench's, and the bench's copy of
``registers.exp`` carries the read-back of ``CTRL`` bit 5, so the generator is
run into a scratch folder (``--output``) and only the project's own cases
(``cull_front``, ``pool_wrap``) are copied into ``tests/cases/``. Each case NAME has a command file NAME.case and its expected results
NAME.exp. Numbers are hexadecimal without 0x, and ``#`` starts a comment line.

=====================  ===========================================================
Line                   Meaning
=====================  ===========================================================
``W addr data``        AXI4-Lite write with every strobe set
``WSTRB addr data s``  AXI4-Lite write with strobes s
``T data``             one 128-bit triangle-bus beat
``READ addr``          register read, compared with the next R line
``WAIT_PASS``          poll until ``STATUS.PASS_DONE`` is 1, then clear it
``CORE_RESET``         pulse ``rst_n`` alone inside a cycle while traffic is in
                       flight, and clear the recorded L2 image
``AXIL_RESET``         pulse ``axil_rst_n`` alone inside a cycle during a read
``BRESP_ERROR``        answer one of the next 16 writes with SLVERR, on a ``clk``
                       edge that ``axil_clk`` does not share
``IDLE n``             wait n ``clk`` cycles
``M addr word``        (NAME.exp) an L2 word and its final value
``R addr data``        (NAME.exp) the value of the next READ
=====================  ===========================================================

The testbench checks that the set of written L2 words equals the M lines
exactly, so a missing, extra or wrong word fails the run.


Testbench
=========

The testbench is the locked ``tb/tiler_tb.sv`` with the project's changes
in ``tb/changes.patch`` (the runs and commands of release 1.6 and the list of
cases that one run may play), which ``make bench-sources`` applies to a copy
under ``build/bench``. The design files and the project's own bench builds
name that copy. It is the top of every run. Its L2 model holds
``m_axi_awready``, ``m_axi_wready`` and ``m_axi_bvalid`` low each in a random
share of cycles (10% unless a run sets another figure). It answers writes in
order, each after a latency drawn from 1 to 60 ``clk`` cycles (30 on average).
The workload run sets the least latency to 60 as well (``+latency_min=60``), so
every response there comes 60 cycles after its write, the specification's
worst case.
Its models of the two SRAMs return unknown data for a read of a word written
at the same edge and after an edge without a read. A run fails on any
mismatch, any assertion below, or 20,000 cycles without progress.

=============  ========================================================  ==============
Run            What it covers                                            Findings
=============  ========================================================  ==============
workload       the sustained frame of 16,384 triangles, throughput       O3, B1, case 2,
               figure and activity for power                             case 3
lists          bins of 7 and 14 entries, a slot of bank 3 evicted at     O1, O2, O5, R1
               fill 5, reused and evicted at fill 2, the two bins of
               one state word in turn, one triangle over 33 bins of
               bank 0 four times
geometry       culling with both windings, the fill rule on edges        R4, case 2,
               through pixel centers, the guard band at -1024,           case 4
               3072 - 1/16 and 3072, corner triangles of whole bins,
               clipped and oversized render targets, a marker with
               its other bits set
overflow       a pool of two blocks a bank that runs out in mid-pass,    R5, case 2
               then the same triangles with a large pool
passes         the first pass from power-up with one triangle,           O1, case 4
               configuration written during a pass, an empty pass,
               ``LIST_BASE`` near the top of the address space, a
               render target of zero
registers      reset values, read-back, unmapped addresses, partial      R3, R5
               strobes, input errors in consecutive beats, W1C, an
               error response, counter clear
core_reset     a core reset in mid-pass and one during an end of pass,   O1, R2, R6
               each followed by traffic at the first cycle it can be
               taken
axil_reset     register-slave resets during a pass, during an end of     R6
               pass and with ``irq`` high, then an access in the first
               cycle after the reset
random         400 random triangles of every size with 30%               B1
               back-pressure (seed 2)
=============  ========================================================  ==============

At commit 01b0a0f every run passes in Verilator, built as the sign-off bench
check builds it (``make bench``). All nine last passed in the four-state
simulator (``make bench-sim``) at commit ba49b32. The finding column names
the findings of the Mures-TLR design review whose cases the run contains.

Assertions
----------

The testbench checks the port protocols on every edge:

- Handshake outputs are never unknown, and they are low while their domain's
  reset is low and already 1 ps after the reset pin falls.
- ``irq`` is low in a register-slave reset, follows ``IRQ_EN`` one
  ``axil_clk`` cycle after the write, and agrees with every ``STATUS`` read.
- AW and W hold their valid and payload until the handshake, a payload is
  never unknown while its valid is high, and no write leaves after a core
  reset before a beat has been taken.
- Every write is a block (``awlen`` 1, ``wstrb`` 16'hFFFF) or a link patch
  (``awlen`` 0, ``wstrb`` 16'hF000), ``wlast`` marks the last beat, and no
  more than 32 writes are outstanding.
- ``tri_ready`` takes no beat during initialization after a core reset, nor
  after a marker before every write has been answered and initialization
  has run.
- The register slave answers only what it has accepted, holds B and R until
  their handshakes, never returns unknown read data, and responds OKAY.
- In the cycle after each core reset release, ``tri_ready``,
  ``m_axi_awvalid``, ``m_axi_wvalid`` and ``m_axi_bready`` are 0, and
  ``m_axi_bready`` is 1 one edge later. A handshake output rises only at a
  ``clk`` edge. Every release of ``rst_n`` in a run is checked, and the log
  gives the count (``release checks: N of M``).

The last check backs the two-cycle path in the functional constraints from
the core reset synchronizer to the handshake gates. The synchronizer releases
at the second ``clk`` edge after ``rst_n`` rises. At that edge every
handshake flop still loads its reset value, so each gate's output stays 0 for
the next cycle whenever the release arrives. The gates are already open in
that cycle, so the pins show the flops, and we check them there rather than
inside the design, which keeps the bench usable on netlists. ``m_axi_bready``
rising one edge later confirms that the release fell on the edge the bench
counts. ``make bench-release-selftest`` plants an ``m_axi_bready`` that leaves
reset at 1 and passes only when the core_reset run fails on this check. A
release that rises inside a cycle while all four flops are 0 cannot be seen
at the pins; that the release starts at the synchronizer's clock is a
structural fact, which the constraints time.


Measured figures
================

===============================  ==============================  ==============
Figure                           Result                          Limit
===============================  ==============================  ==============
workload ``tri_per_kcycle``      965 (commit 01b0a0f)            900
line coverage                    100%                            90%
branch coverage                  99.68%                          90%
mutants caught, all logic        29 of 30                        85%
mutants caught, control logic    19 of 20                        70%
===============================  ==============================  ==============

Coverage and mutants come from the sign-off bench checks. The one branch not
covered is the ``scan_mode`` bypass of the reset synchronizer, which only the
scan shift check uses. No RTL test can see the two surviving mutants:

- One write-queue entry's clock gate inverted. The entry then loads half a
  cycle early with the same data, so only netlist timing would see it.
- The block buffer's idle flag stuck at 1. The pass cannot end early anyway,
  because while a drain read is pending the write master still holds its
  queue entry and is not idle.

The clock gates of release 1.3 moved the draw in the banks. On commit e22bee1
the default draw gives 100% of lines and branches and mutants 29 of 30 and 18
of 20 (``signoff run --only coverage,mutants``). The third survivor is bit 13
of bank 2's free-block count (``pool_left``) stuck at 0. No run has a pool with
that bit set, so the count never depends on it. A pass with a pool of 8,193
blocks a bank, in which each bank allocates a few blocks, catches it, because
the count then reads 1 and the pool runs empty after the first allocation.
The locked bench cannot gain that run, so it stands beside it as
``make extra-bench`` (in CI): ``model/extra_cases.py`` writes the case
``large_pool`` (a pool of 8,193 blocks a bank, 120 dots over four bins) into
``build/extra/cases``, and the bench's own build runs it with ``+cases``. It
passes on the RTL in 2,938 cycles, and ``make extra-bench-selftest`` shows it
failing with the mutant planted in a copy of the bank (five reads differ, the
first ``READ 02c`` with 00000034 for 00000078). The sign-off's mutant count
still reads 18 of 20, since it runs the locked bench alone.


Model checking
==============

Two Murphi models in ``model/murphi/`` check the list protocol of one bank at
the smallest size at which its requests collide. ``make model`` builds and
runs them with a five-minute limit each. They are not part of CI.

``write_order`` follows appends from the slot table through the block-RAM
queue, the write queue and the L2 to the final image. It has three bins, two
slots, a pool of three blocks, two entries a block, eight appends a pass, a
RAM queue of six, a write queue of three and two outstanding writes. At every
pass end it walks each bin's list and checks that the list ends, holds
exactly that bin's entries in order, reaches no block twice and leaves no
allocated block unused. It also checks that no block is written twice, no
drain overwrites a patched link, every response has a write, and every pass
completes. It leaves out cycle timing (each queue is served after any
delay), the split of the address and data channels, the four RAMs (one
in-order queue stands for them, because each word lives in one RAM) and the
shortcut of the completing append, which it writes through the RAM.

``append_loop`` follows the bank's append pipeline cycle by cycle: the read
stage, the loop stage, the write register and the word written at the edge
before, with the state RAM, the slot table and the pool. It has two state
words of two bins each, two slots, a pool of three and two entries a block,
and any bin or none may enter each cycle. It checks every append against a
sequential reference, errors on a read of a word written at the same edge,
and holds the slot table, the state words and the pool to each other. It
leaves out the back end's hold, the block RAMs and the write queue.

=============  ==========  ========  ======
Model          States      Time (s)  Errors
=============  ==========  ========  ======
write_order    1,521,120   18        none
append_loop    398,225     4         none
=============  ==========  ========  ======

Each model has a switch that plants one fault, and each fault gives a
counterexample of four appends:

==========================  ==========================  =============================
Planted fault               Counterexample (bins)       Bench runs that fail on it
==========================  ==========================  =============================
one bypass entry            0, 3, 0, 0: the third       workload, lists, geometry,
                            append reads word 0 at the  overflow
                            edge where the first one's
                            word lands, while the
                            bypass holds word 1
bypass keyed by bin         0, 2, 1, 0: bin 1 reads     workload, geometry, overflow
                            word 0 as bin 0's word
                            lands, and the older entry
                            holding it is keyed to
                            bin 0
drain place not reserved    0, 1, 2, 0: the patch of    lists (one triangle over 33
                            bin 0's evicted block       bins of bank 0), not seen to
                            overtakes its drain, and    fail
                            the drain overwrites the
                            new link
==========================  ==========================  =============================

The two bypass faults were planted in the RTL of commit 01b0a0f. The
workload, geometry and overflow runs then fail on the L2 image. The lists run
has since gained the directed sequence (bins (0,0), (4,0), (2,0), (6,0), (0,0)
of bank 0 in consecutive cycles), and it fails on the one-entry bypass too. The write queue of the RTL has no form of the
third fault to plant, so lists covers it as the directed case of review
finding O2 and has not been seen to fail on it.


Project checks
==============

Besides the sign-off command, the project runs its own checks in
``checks/``. Each prints one PASS or FAIL line, fails when it cannot run, and
was seen to fail once on a bad input. The run record Own sign-off checks
holds their latest figures.

=================  ==========================================================
Check              What it covers
=================  ==========================================================
scan shift         a pattern shifted through each of the 16 chains of the
                   netlist, chains traced from the DEF
reset outputs      four-state simulation of the RTL and of the netlist, in
                   which no control output is unknown after power-up, after a
                   core reset alone or after a register-slave reset alone
Vt mix             SLVT and RVT shares by cell count and TT leakage, before and
                   after Vt recovery
clock skew         insertion delay of each clock, interface and early branch at
                   SS and FF, with the tree's mean; port registers on the tree
                   within 5% of the period of the mean, and the registers
                   listed as offset within 5% of their own group's mean
floorplan          the floorplan and scan targets on the latest layout
=================  ==========================================================

In CI the flow through placement also runs a floorplan check and a
placed-design check (``flow/``), each with a self-test on a bad input. The
placed-design check also holds every port register within its interface's
distance of its pins, and its self-test moves the ``tri_ready`` flop 60 um
east.

The hand-off LEF check compares the built abstract with the pin map of
release 1.0 (outline, every pin, its layer and rectangle), and
``make handoff-selftest`` shows it failing on a LEF with ``tri_ready`` moved
and on one with ``clk`` on M6. The cell and clock counts of
``make layout-counts`` are a report, and ``make layout-counts-selftest``
shows the counting failing on a layout whose ``clk`` drives nothing and on a
sign-off report without its power figures.


Flow self-tests
===============

Three rules of the layout flow have self-tests of their own. They run outside
CI on a built tree (``make final-views``) and take their sessions' thread count
from ``SELFTEST_THREADS`` (2). The first two were seen to fail with the rules
before their fixes, which had stopped the SRAM clock gating trial (run record
SRAM clock gating trial), and the third on a tree with a stage out of date (run
record Stage restarts). Each took under a minute on the build of commit b21856b.

Vt recovery takes a swap back when the design's count of slew, capacitance or
fanout misses rises, so a cell's own output is held as well as its loads. The
loads alone did not show it where they are SRAM pins, whose transition the timer
gives about a quarter below their driver's. ``make vt-recovery-selftest`` copies
the stage's input and makes a buffer that drives SRAM pins alone a BUFx2 at
SLVT, whose output stays within the 320 ps limit at SLVT and passes it at RVT
while the SRAM pins stay within it. On the build of commit b21856b that is
``rebuffer2316`` on nine ``wmask_in`` pins, with 242 ps at SLVT, 346 ps at RVT
and 260 ps at the SRAM pins. The stage then runs on that cell alone
(``VT_CANDIDATES``), and it must keep the cell off RVT and end without a new
miss. The new rule sends it to LVT. The old rule took RVT and the stage stopped
at its last check (misses rose from 0 to 1).

The scan re-stitch keeps a flop's own output as its tap where its successor
lies behind an old lockup latch, with or without buffers after the latch.
``make scan-restitch-selftest`` copies the clock tree stage's database, puts a
buffer between a lockup latch and the SI after it, runs the re-stitch on it
again, and passes it to the scan shift check, which must trace and shift all 16
chains. With the old rule the flop before the latch got the buffer's output as
its tap, the buffer lost its driver with the latch, and the trace stopped
(chain 0: 0 scan loads after 36 flops). Without the planted buffer both rules
give the same netlist.

Stages are restarted by the content of their inputs, the timing ECO, Vt
recovery and the final views included. ``make restart-check`` calls ``make
final-views`` and fails when any stage prints its start line, so on a built
tree it must pass. ``make restart-check-selftest`` removes the final views'
picture and requires the check to fail with the final views made again.

Release 1.2 bench
=================

The make targets of this section are those of commit ea260ee, which builds
release 1.2; main now holds the patched bench in ``tb/``.
Release 1.2's bench is release 1.1's with the patch ``eco/overflow_irq_tb.patch``,
applied with the RTL patch to a copy under ``build/`` (``make eco-sources``).
Its checks were written from the Mures-TLR interface before the RTL patch was
read. Every run of the patched bench holds ``irq`` to a model at each
``axil_clk`` edge n: ``IRQ_EN`` and its causes, from ``CTRL`` as it stands after
edge n - 1 and the sticky bits as the ``clk`` edge one core period before n left
them. The model knows the sticky bits after a core reset and after a finished
pass, and from every ``STATUS`` read. ``CTRL`` bit 4 is expected from the
bench's own writes, since the generated cases predate it (in ``registers``, a
write of ``ffffffff`` now reads back ``1f``). Two runs are added:

=============================  ==================================================
Run                            What it covers
=============================  ==================================================
overflow, ``overflow_irq``     ``overflow.case`` with ``IRQ_EN`` and
``=timing``                    ``IRQ_OVERFLOW`` set, compared with the model; then
                               a pool of 0 and a stream into one bin that drops an
                               append each cycle: no ``irq`` with either enable at
                               0, the rise and fall on writes of bit 4 and
                               ``IRQ_EN``, a strobe-less byte 0, the fall two core
                               periods after a W1C of ``OVERFLOW``, a W1C while
                               drops go on (one drop a cycle seen by
                               ``DROP_COUNT``, ``irq`` never falls), and
                               ``BUS_ERROR`` and ``PASS_DONE`` with bit 4 at 1
overflow, ``overflow_irq``     each reset alone with an overflow interrupt
``=resets``                    pending: ``rst_n`` mid-stream (``irq`` falls,
                               ``CTRL`` keeps bit 4, ``STATUS`` read in the first
                               cycle after the release), ``axil_rst_n`` in an
                               open pass (``irq`` 0, ``CTRL`` 0, ``STATUS`` keeps
                               ``OVERFLOW``, an access in the first cycle after
                               the release), then a core reset under traffic that
                               drops nothing, after which every counter reads 0
=============================  ==================================================

With the bench patch alone on release 1.1's RTL, these two runs and
``registers`` fail and the other eight pass, so each new check was seen to
fail. On the patched copy, ``signoff run signoff/tiler_overflow_irq.toml --only
lock,design,bench,coverage,mutants`` passed: 100% of lines and branches (736 and
309), and mutants 29 of 30 and 19 of 20 with the default draw, 27 of 30 and 20
of 20 with seed 2, and 26 of 30 and 20 of 20 with seed 3. Every mutant drawn in
the register slave over the three draws was caught. One of them (``rst_n``
stuck inactive in the gate of ``DROP_COUNT``) first survived and got a test,
the core reset under traffic that drops nothing. The eleven runs took 6.4 s
of simulation, and all passed in the four-state simulator as well
(``make eco-bench-sim``, last on commit ea260ee). Release 1.2's record run
(commit 0e21a59, the run record Release 1.2) gave the same with the default
draw: 15 of 15 bench items, 100% of lines and branches, and mutants 29 of 30
and 19 of 20. CI runs the lock, design and bench checks on the
patched copy and the patch step's self-test, and leaves coverage and mutants
of the patched copy to ``make signoff``.

Cases that the interface states and that the bench does not reach:

- an append dropped during ``axil_rst_n``, which still sets ``OVERFLOW``;
- a write of ``CTRL`` during ``rst_n``;
- a write of ``CTRL`` and the core setting ``OVERFLOW`` at the same
  ``axil_clk`` edge;
- the exact edge where ``irq`` rises after a drop, which the bench cannot see
  from the ports, so the rise is checked only at ``STATUS`` reads.


Release 1.3 clock gating checks
===============================

Release 1.3's clock gates change when registers and macros see an edge, not
what the design computes, so these checks hold the gated RTL to the
ungated behaviour from the inside and to release 1.2 at the ports. They live
in ``checks/gating/`` beside the locked bench, which they compile unchanged
with bind modules added. ``make gating-checks`` runs them all, and
``make gating-checks-selftest`` shows each one failing on a fault planted in
a copy of the RTL or of a model under ``build/``.

======================  =====================================================  ==========================================
Check                   What it covers                                         Planted fault that fails it
======================  =====================================================  ==========================================
``gating-state-ram``    the state RAM wrapper behind its two gates in four     a macro model without the same-edge
                        states: a read of the word written at the same edge    collision check
                        is X, the output holds without a read edge, and every
                        access takes its pre-edge inputs
``gating-shadow``       a shadow copy of each bank's state RAM, written from   ``held_word`` from the raw RAM output;
                        the write port on the free clock, against the loop     the forwarding copy, or the older copy,
                        stage's word (or ``held_word`` while it stalls) for    left out of the word select
                        every append and HEAD, on the 12 bench runs and four
                        runs with 40% to 90% L2 stalls
``gating-lockstep``     release 1.2's RTL (commit ea260ee with its ECO         the list base gate never opens; the
                        patch, modules renamed) beside the current RTL on the  action record skips HEAD and FLUSH
                        11 of those 16 runs that reach nothing later releases
                        changed at the ports, from all-zero registers: every
                        output port and the exact groups (allocators, list
                        base, sequencer, setup configuration, register slave
                        addresses and data, clear copies) each core cycle
``gating-inject``       the same 11 runs with random values written into the   ``loop_full`` without an append in the
                        bank's read and loop fields, forwarding and older      loop stage, which the plain random run
                        copies and action record whenever their command,       does not catch
                        valid bit or action flags are low, under the shadow
                        and the lockstep
``gating-pass-config``  marker-only passes after each ``LIST_BASE`` write, a   the list base gate never opens
                        write in mid-pass, and each reset in mid-pass: every
                        pass writes its 1,024 head blocks from the base it
                        sampled
``gating-clear-reset``  four-state runs of the RTL and of the synthesized      sticky bits reset to X
                        netlist: the clear copies known from power-up, and
                        ``STATUS``, the counters and ``irq`` known through a
                        pass, a core reset and a register-slave reset in
                        mid-pass, with a read in the first cycle after each
======================  =====================================================  ==========================================

The lockstep and the injection skip five runs, whose ports differ from
release 1.2's by design: ``registers`` reads ``CTRL`` bit 5 (``CULL_FRONT``),
the twelfth run plays front-face culling and the pool block at address 0, and
``core_reset``, ``axil_reset`` and ``overflow +overflow_irq=resets`` see each
reset's assertion in the logic two edges later than release 1.2. On those runs
the lockstep failed in a run on the RTL of commit a7d47ac (``CTRL`` 3f against
1f, ``tri_ready`` at cycle 188 of ``axil_reset``), so the gating under resets rests on ``gating-clear-reset``
and the shadow. The lockstep needs release 1.2's commit, so a shallow clone
fails it with a message rather than skipping it. The shadow run also counts what the runs
reach. In bank 2 of the workload run, 10 stalls began on a word from the
older copy (the stall case of the Mures-TLR specification, section Clock
gating) and 11 loop-stage words came from the RAM two cycles after their
write. No run drives stalls of exact lengths from the ports, because the
bench's L2 stalls are random.

``gating-clear-reset`` failed on the synthesized netlist of the first
clock-gated RTL. The copies of the clear toggles (``u_regs.status_clear_seen``,
``u_regs.counter_clear_seen``) sat behind a gate whose enable compared them
with the toggles and had no reset term, so with the kit's flop models they
stayed X from power-up. In the run, ``irq`` was X from core cycle 2339 (the
first ``PASS_DONE`` with ``IRQ_EN`` set), and ``STATUS`` bit 0 and
``PASS_COUNT`` read X from core cycles 3241 and 3253. The RTL run passed,
because there a gated clock going from 0 to X counts as a rising edge. The
gate now also opens during the core reset, and the check passes on the RTL
(copies known from core cycle 4) and on the netlist (from core cycle 2).

Not covered by these checks are the capture cycle of scan with the macros'
outputs at X, the cases of the list base and ``TARGET`` written at the edges
around a first beat, random injection outside the banks, and netlist unit
tests of the RAM wrappers.


Speed grade at 1.2 GHz
======================

The 1.2 GHz grade ``tiler_1200`` has the RTL of the 1.067 GHz grade, so the
model, the bench runs on RTL, coverage, the mutants and the clock gating
checks on RTL test one design. The sign-off runs them again under the grade's
configuration, with the bench's clock at 833 ps from the grade's design
description. What each grade has of its own:

======================  ==========================================================
Check                   What it covers in each grade
======================  ==========================================================
netlist bench           the locked bench on the grade's netlist at its own period
                        (the sign-off's netlist simulation)
equivalence             the grade's netlist against the RTL (the sign-off)
own checks              scan shift through the grade's 16 chains, control outputs
                        known after reset on its netlist, Vt mix and leakage,
                        clock skew, floorplan (``make own-checks GRADE=...``)
clear copies            the clock gating check of the clear copies on the grade's
                        synthesized netlist
footprint               both grades' abstracts have one outline, pin set, layer
                        and pin shape (``make footprint-check``); its self-test
                        moves ``tri_ready`` up four tracks in one abstract and must
                        fail
======================  ==========================================================

CI runs the 1.067 GHz grade through placement as before, and beside it the
grade's lock and design checks and the early sign-off of its synthesized
netlist (``make ci-tiler_1200``). The grade's own checks run in ``make
signoff``.

Spare cells
===========

Release 1.5 adds spare cells and changes no RTL, so the model, the bench,
coverage, the mutants and the clock gating checks test the same design as in
release 1.4. The spares have every input tied and every output open, so they
lie on no timed or simulated path. They are held by checks of their own:

======================  ==========================================================
Check                   What it covers
======================  ==========================================================
spares                  ``make spare-check`` on the placed design (CI) and
                        ``spare-check-final`` in the own checks of each grade:
                        the plan's 60 clusters with their kinds and masters, the
                        spares' share of the synthesized cells (1% to 3%), every
                        spare fixed at its plan place, a spare of each kind within
                        25 um of every logic cell, at least 18 gates and 2 flops
                        within 30 um of every logic cell by unit region, every
                        input on its cluster's tie net and every output open
spares self-test        ``make spare-check-selftest`` (CI) takes cluster 45 out,
                        which must fail the count, distance and reach, floats one
                        input of ``spare_c05_nand2_1``, which must fail the ties,
                        and moves one spare, wires one output and drops the
                        synthesized netlist, which must fail placement, open
                        outputs and the share
equivalence             the placed netlist with the spares against the RTL, a full
                        proof in CI (``make equivalence``), and the final netlist
                        in the sign-off
scan                    the 16 chains of release 1.4's lengths through the own
                        scan shift check, with the spare flops outside them
======================  ==========================================================

Most single clusters can be taken out with the distance and reach still met
by their neighbours, so the self-test takes cluster 45, whose cells no other
cluster covers within the bounds. Vt recovery, the timing ECO and the branch
trim have no planted test of their own that they leave the spares alone; the
spare check on the final views, after all three, holds it.

Release 1.6 front-face culling
==============================

Release 1.6 added front-face culling as a metal-only ECO, with its bench as a
patch on release 1.5's (the Mures-TLR specification, section Metal-only ECO of
release 1.6). Release 1.7 builds ``CULL_FRONT`` from the RTL, and the bench's
part of that patch is in ``tb/changes.patch``. The ECO's netlist and its own
checks below run at release 1.6's commit, 1e9b5b9, and are outside the build.
The model culls front faces under the pass's ``CULL_FRONT``, and the case
generator writes one new case, ``cull_front``, which the bench's twelfth run
(``+test=cull_front +first_beat_writes``) plays:

* a core reset in mid-pass with ``CULL_FRONT`` set, then a read of ``CTRL``
  in the first cycle after the reset ends (bit 5 kept, ``CULL_COUNT`` clear),
  then the next pass,
* a register-slave reset while beats still stream in, then a ``CTRL`` read
  in the first cycle after it (0), with the pass finishing on its sampled
  copy and the next pass culling nothing front-facing,
* ``CULL_FRONT`` alone and with ``CULL_BACK``, under each ``FRONT_CCW``, with
  zero-area, off-target and guard-band triangles mixed in,
* a write of ``CTRL`` during a pass each way, which reads back at once and
  acts only from the next pass,
* byte strobes on the ``CTRL`` write and the read-back of bit 5.

The resets come first in the case because a core reset clears the L2 image,
and every later pass's image is compared (73,760 words). Under
``+first_beat_writes`` the bench also sweeps a ``CULL_FRONT`` write from two
cycles before to two cycles after a pass's first beat, each way, and checks
``CULL_COUNT``, ``ENTRY_COUNT`` and the head block against the rule that the
pass takes the new value if the write took effect at that edge or before.

With ``CULL_FRONT`` at 0 the other eleven runs give release 1.5's cycle
counts and 965 triangles per 1,000 cycles on the patched RTL. Release 1.5's
own eleven runs on the patched RTL differ only where ``registers`` reads
``CTRL`` after writing all ones (``3f`` for ``1f``), and a trace of every
port at every half cycle of those ten other runs showed no difference.

The sign-off's mutant draw on the patched RTL is release 1.5's (29 of 30 and
18 of 20, with the same three survivors), and none of its mutants falls in
the new logic. Seventeen mutants of the new logic were therefore planted on a
copy of the RTL (the term stuck or inverted, the pass copy stuck, unsampled,
sampled late or taken from ``CULL_BACK``, the register's reset value, a lost
reset, the write stuck or from bit 4, the read-back stuck, the setup input
stuck), and the twelfth run caught all 17. That planting was a one-off run
and is not part of ``make``. Coverage on the patched RTL is 100% of lines
and branches (732 and 289).

The ECO's netlist is not simulated by a bench of the project's own. The
sign-off runs the patched bench on the resynthesized netlist and on the ECO's
final netlist (gate simulation) and proves the ECO's netlist equal to the
resynthesized one. The equivalence tool of synthesis, which CI uses for the
placed netlist, left the ECO's netlist undecided, since it pairs registers by
name and the two new registers are spare flops under their spare names.

The ECO's own checks add these:

======================  ==========================================================
Check                   What it covers
======================  ==========================================================
used spares             the spare check with the ECO's list of used spares: listed
                        spares on their fix nets, the rest tied and open, distance
                        and reach over the spares left; the self-test (CI) wires
                        one spare, which passes listed and fails unlisted
scan                    the scan shift through all 16 chains of the ECO's
                        netlist, two of them one flop longer, and the floorplan
                        check's count with the used spare flops and a balance of
                        two (seen to fail with a balance of one)
masks                   ``make eco-gds-compare``: each grade's GDS against release
                        1.5's, layer by layer; its self-test adds a shape on M3
                        and removes one on M5, which must be listed exactly
patch                   ``make eco-patch-selftest`` (CI): a patch whose context
                        is not in the frozen sources must not apply
======================  ==========================================================

Release 1.7 mends
=================

Release 1.7 mends two faults of the RTL, and each has a test that failed on
release 1.6's RTL and passes now.

The pool block at byte address 0 is tested in the bench and beside it. The
case ``pool_wrap`` sets ``LIST_BASE`` so that a pool block lies at address 0
in each bank position: bank 0's first block, bank 3's first while bank 2 runs
out, bank 1's second reached by a patch after an eviction, bank 2's last, and
bank 1's only block. It adds three configurations whose image must not change
(the block after the pool, and the head blocks of bins 1023 and 0 at address
0). The passes run from the lowest ``LIST_BASE`` up so that each keeps its
link past the zero block in a low bin's head block, and passes without such a
link show their early overflow in ``ENTRY_COUNT`` and ``DROP_COUNT``. The
bench's ``+test=`` takes a comma-separated list, each case starting from a
reset of both domains with its own L2 image and reads, so the twelfth run
(``+test=cull_front,pool_wrap +first_beat_writes``) plays both cases before
the first-beat sweep. On release 1.6's RTL it fails with three lost links
(``L2 ffff801c written 00000000, expected 00000020``) and nine counter reads.
A pool past 2^22 blocks cannot be reached by a bench run, so ``make
bank-zero-check`` drives the four banks alone: after a first round over 33
bins of a bank every append needs a block, and each block of the action
record and the count are compared with the rule in 22 cases, among them
``LIST_BASE`` 0 with 0xFFFFF and 0xFFF01 blocks, where bank 3 passes cut index
0 (12,583,860 blocks). Its self-test removes the ``LIST_BASE`` 0 term of the
zero test and must see both of those cases fail, as they did on commit
ffefeeb.

A reset's assertion reaching registers at different edges cannot be placed
by the bench, which has no delays, so ``make reset-edge-check`` simulates the
tiler with each reset asserted at six points of an ``axil_clk`` cycle and, in
each trial, holds one group of flops through the reset's first edge, as a
slower branch of an asynchronously falling reset would. The groups are the
register slave's mask flop, its clear toggles, odd bits of ``LIST_BASE`` and
``POOL_BLOCKS``, odd bits of ``CTRL`` and ``TARGET``, and for the core reset
odd bits of ``TRI_COUNT`` and the odd sticky bits. A trial passes when a
register-slave reset leaves every sticky bit and counter unchanged, when a
pass whose first beat is taken from four edges before to three after that
edge writes exactly the blocks of the old or of the zero configuration, and
when a counter or ``STATUS`` read racing a core reset returns the old value or
0. Release 1.6 fails in four groups (``STATUS sticky bits 0 after the reset,
f before``, ``TRI_COUNT 0 after the reset, expected 101``, a pass that wrote
1,025 blocks from 0x0020_0000 for a base of 0x4020_0000). The same check's
release trials hold each flop that takes a release asynchronously (the
synchronizer's first stage, the gate flop) one edge late, with a write and a
read, beats and responses offered from the release on. Each transfer must
complete once, no pin may be high while the logic behind it is in reset, and
the logic must take no transfer that its pins never showed. On commit
ffefeeb, whose two synchronizer chains could let go an edge apart, the slave
took an access behind a low pin and answered it twice. The self-test moves
the register slave's logic onto the gate copy of its reset, and opens the
gates an edge after the logic, and each must fail.

Both checks run in CI and in each grade's own checks. The gate path of a
reset, from the pin through the gate flop's clear to the handshake pins, is
not timed by the constraints or by a check of the project's, and rests on the
review's measurement (the Mures-TLR design review, section Release 1.7
review, Z4). The project's own four-state benches (``checks/reset_tb.sv``,
``checks/gating/clear_reset_tb.sv``, ``checks/gating/pass_config_tb.sv``)
make ``axil_clk`` rise on the falling edges of ``clk``, not on every second
rising edge as in the design's clocking, so they do not test the register
slave at the phase it runs at.


Not run
=======

Gate-level runs of the testbench are the sign-off command's netlist
simulation, and the project has no netlist bench of its own. The RTL has no
formal proof beyond the equivalence of each netlist with it. The Murphi models
check abstractions of the protocol, not the RTL. Only the workload run
holds every response at the full 60 cycles; the others draw from 1 to 60.
