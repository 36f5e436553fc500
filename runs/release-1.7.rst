Release 1.7
===========

Release 1.7 mends two faults of the RTL in one new layout of both grades, from
RTL that holds release 1.6's ``CULL_FRONT``. Every build ran at 4 synthesis and
8 layout threads. Figures that rest on the SRAMs' typical-only views (hold into
the SRAMs, power, drop) are estimates.

Causes and mends
----------------

A pool block whose byte address (``LIST_BASE`` + 32 t) mod 2^32 is 0 was
handed out like any other, and every link to it was 0, the end of a list. With
``LIST_BASE`` 0xFFFF_8000 and 16 blocks a pool, bin 0's head block was written
with link 0 and three of ten entries were lost while ``ENTRY_COUNT`` said ten.
Each bank now passes over that block (commits ede1e50, ffefeeb, d210b66).

The synchronizer's flops cleared asynchronously, so the synchronized reset fell
anywhere in a cycle and registers on separate branches took it at different
edges. With the register slave's clear toggles at one edge and their mask flop
at the next, the sticky bits and counters were cleared; configuration bits
resetting at different edges gave a pass a mix of old and zero bits. Each
reset now has one synchronizer whose second stage has no asynchronous clear, a
third flop that holds the logic's copy one cycle so that the gates close first,
and a gate flop for the handshake gates (commits eb199aa, d210b66, 1add353).

Tests before and after
----------------------

========================================  ===============================  ==========
Test                                      Release 1.6's RTL (or ffefeeb)   Release 1.7
========================================  ===============================  ==========
twelfth bench run, ``pool_wrap``          fail: ``L2 ffff801c written      pass
                                          00000000, expected 00000020``,
                                          3 links, 9 counter reads
``make bank-zero-check``                  ffefeeb: fail, LIST_BASE 0       pass, 22
                                          with 0xFFFFF and 0xFFF01 blocks  cases
``make reset-edge-check``, assertion      fail in 4 groups: ``STATUS       pass, 384
                                          sticky bits 0 after the reset,   trials
                                          f before``, TRI_COUNT 0 for
                                          101, a pass from 0x0020_0000
``make reset-edge-check``, release        ffefeeb: fail, the slave took    pass, 108
                                          AW behind a low pin and          trials
                                          answered twice
========================================  ===============================  ==========

Layouts
-------

=====================  ==================  ===================  =================================
Layout                 ``tiler`` setup     ``tiler_1200``       What it decided
                       (flow, ps)          setup (flow, ps)
=====================  ==================  ===================  =================================
first, 75a8578 + RTL   +7.6                -20.8                the tri_ready port buffer stayed
                                                                83 um from its pin: port
                                                                placement moves it (81bb64b)
second                 +6.2                +6.8                 the pass-start check lay on the
                                                                path from the configuration
                                                                registers: moved a cycle later
                                                                (ffefeeb)
third                  +16.4               +4.8                 sign-off slack +21.0 / +9.8 ps
final RTL (1add353)    +12.8               +4.8                 sign-off +16.7 / +6.4 ps, hold
                                                                +7.8 / +6.1 ps
=====================  ==================  ===================  =================================

Record run
----------

``make signoff SIGNOFF_ARGS=--record`` on a clean clone of 77cca04 with the
lock folder beside it took 71 minutes. Both grades passed the sign-off with 28
checks, and every own check and clock gating check passed, with the footprint
check. The hand-off Liberty of both grades stopped with ``STA-0431
set_disable_timing: a cell of the list has no pin CLK``, because the release
list also held the gate flop's tie cell; 5da9e5c mends the model constraints.

===================================  ==============  ==============  ==============  ==============
Figure                               ``tiler_1200``  release 1.6     ``tiler``       release 1.6
===================================  ==============  ==============  ==============  ==============
worst setup, ``func`` SS             +6.4 ps         +10.9 ps        +16.7 ps        +21.8 ps
worst hold, every mode and corner    +6.1 ps         +8.8 ps         +7.8 ps         +9.0 ps
cells at synthesis, after layout     50,840, 59,590  49,829, 58,444  49,963, 58,380  48,244, 56,795
SLVT, RVT by cell count              7.6%, 78.3%     8.0%, 78.0%     3.7%, 85.7%     4.0%, 86.0%
power at the workload (estimate)     56.90 mW        56.82 mW        50.19 mW        50.22 mW
static IR drop, VDD and VSS          0.82%, 0.87%    0.75%           1.34%, 1.08%    0.74%
===================================  ==============  ==============  ==============  ==============

Release run
-----------

``make signoff SIGNOFF_ARGS=--release`` on a clean clone of bf4b5fa failed
both grades: commit e2f33f1 had filtered the release list by
``is_sequential``, which the sign-off's timer refuses (``instance objects do
not have a is_sequential property``), so crossings, timing and the checks
after them failed, and CI's early sign-off failed the same way. 5da9e5c takes
the filter out again.

``make signoff SIGNOFF_ARGS=--release`` on a clean clone of 4b57f80 (the
constraints of the record run, the hand-off mend of 5da9e5c) with the lock
folder beside it took 70 minutes::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS tiler: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS tiler_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  footprint: equal outline and pins, 475 pins, size 170.316 x 122.85 um

Both grades passed with 29 checks, the record check among them (18 of 18
figures equal to the record run's), so every figure in the table above holds
for the release, and each grade's final DEF is equal to the record run's
apart from its header. Every own
check and clock gating check passed, with the footprint check and its
self-test. Both grades' hand-off Liberty was written at SS and FF, and the
models' port arcs lay within 0.3 ps (``tiler_1200``, SS) and 0.2 ps
(``tiler``) of flat timing. .ci/run on a clean clone of 4b57f80 with an empty
HOME passed in 24 minutes beside it.
