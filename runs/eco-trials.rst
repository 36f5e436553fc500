ECO trials for release 1.2
==========================

The overflow interrupt of release 1.2 is made as a functional ECO on release
1.1's final database (the Mures-TLR specification, section Functional ECO of
release 1.2). Four trials of the ECO stage ran on the database of release 1.1's
record run rebuilt from a clean clone of commit 891fd86, with the RTL patch
alone (the bench patch did not exist yet), at 8 layout threads. Each trial took
under a minute from database in to GDS out. Between trials the plan and the
stage changed, as below. The sign-off's ``frozen`` and ``equiv`` checks ran on
the first two, and the own checks on the second and third.

Trial 1: reuse on random patterns alone
---------------------------------------

The plan compared the patched netlist's register inputs with the database's
over 8,192 random patterns and found the expected three (``irq``, bit 4 of
``s_axil_rdata`` and the new ``irq_overflow``), once a cone that reads a new
register counted as changed. Without that rule, bit 4 of the read data looked
unchanged, since a read of ``CTRL`` is one address in 1,024 and the patterns
hit it with the other conditions about once. The first version of that rule
compared structural support and also flagged eight registers whose cones differ
only in redundant structure, and it would have bypassed their hold buffers.

With the rule on new registers the stage added 10 cells and removed 5, and
the sign-off failed two checks:

.. code-block:: text

   FAIL  frozen       5 of 6 items passed, 159 s
           fail placement: 5 changes: u_regs._1671_ (removed), u_regs._1676_ (removed), u_regs._1677_ (removed), u_regs._1678_ (removed), u_regs._2825_ (removed)
   FAIL  equiv        5 of 6 items passed, 257 s
           fail registers: 2 of 13218 registers' next states differ from the synthesised netlist: u_regs.irq, u_regs.irq_overflow

The removed cells were the old cones and only needed their entries in
``except``. The equivalence failure was real. The new ``irq`` cone took a
database net (an AOI21 output) in place of the synchronized register-slave
reset, because the two agreed on every random pattern, while the AOI21 also
depends on a write decode that the patterns never made true. The new
register's cone took a buffered net the same way. Fix: random patterns only
propose a net, and the plan takes it once a simulation of every value of the
free inputs of both cones (at most 20) proves it equal. 29 nets were then
reused with a proof, 11 proposals failed it, and the plan built one more
inverter.

Trial 2: proved reuse
---------------------

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 146 s
           note: placement: frozen.except allows 5 changes
           note: clock_tree: frozen.except allows 1 changes
   PASS  equiv        6 of 6 items passed, 170 s

Every own check passed but the floorplan's scan balance. The new register had
joined the chain of the nearest flop on its own clock net, which held 826
flops, so the chains ran from 825 to 827:

.. code-block:: text

   FAIL  scan balance: chains of 825 to 827 flops (at most one apart)

Fix: the stage traces the chains and puts a new register into one of the
shortest.

Trial 3: a shortest chain, between two ``clk`` flops
----------------------------------------------------

The chains of 825 flops (11 to 15) hold no ``axil_clk`` flop, so the nearest
place was between two ``clk`` flops of chain 11. The hop out of the new
register, on the shorter ``axil_clk`` tree, into a ``clk`` flop then missed
hold in the flow's report:

.. code-block:: text

   worst slack min -53.73
   tns min -53.73

Fix: where no pair of flops of the new register's own clock lies in a shortest
chain, it goes to the end of one, behind the last flop and ahead of the scan
output. The hop into it runs from a ``clk`` flop to the ``axil_clk`` flop, whose
clock arrives first, so it needs neither a lockup latch nor hold delay.

Trial 4: the end of chain 12
----------------------------

The register went to the end of chain 12, behind a flop of the block buffer's
queue, and the stage's own report kept release 1.1's worst slacks (+10.58 ps of
setup at SS and +10.06 ps of hold at FF, on the flow's extraction), so no
repair round ran. The sign-off's ``frozen`` check passed, and so did every own
check:

.. code-block:: text

   PASS  scan shift: 16 chains, 13212 flops, 1044 bits compared at scan_out
   PASS  Vt mix: SLVT 4.2% (at most 28%), RVT 85.5% (at least 35%) of 56819 cells, TT cell leakage 52.4 uW, -32.1 uW (-38%) against the database before Vt recovery, SRAMs 1031.2 uW (estimate)
   PASS  floorplan: every target held on build/eco/overflow_irq/final/tiler.def

The register had been placed from the middle of all its pins after stitching,
so the scan wires pulled it 30 um east of its own logic. The stage now places
new cells before it stitches, and the register sits beside the ``irq`` logic.

Trial 5: after the review
-------------------------

An independent review of the plan (the design review, section Release 1.2 ECO
review) found that the stage placed all fill again, which changed the flavour
of 6,535 fill and decap cells across the die, that the end-of-chain rule had
missed chain 11, which ends with a flop on the register slave's own clock gate
8 um from the new register, and that the router also moves nets that the stage
did not touch. The stage now takes fill out only around the new cells, puts
the register behind ``config_list_base[9]`` at the end of chain 11, and lists
the nets that the router moved. The plan now matches registers without their
type suffix and took a proved net for one input where it had built an
inverter, so it adds nine gates and the flop. The netlist is proved equal to
the patched RTL right after the stage. This is the ECO of release 1.2, and its
figures are in the run record Release 1.2.

========================================  =========  =========  =========  =========
Figure                                    Trial 1    Trial 2    Trial 3    Trial 4
========================================  =========  =========  =========  =========
cells added (gates and flop)              10         11         11         11
cells removed                             5          5          5          5
nets rerouted                             44         43         43         43
scan chain lengths                        not run    825-827    825-826    825-826
flow's worst setup / hold (ps)            +10.6 /    +10.6 /    +10.6 /    +10.6 /
                                          +10.1      +10.1      -53.7      +10.1
sign-off ``equiv``                        fail       pass       not run    not run
sign-off ``frozen``                       fail       pass       not run    pass
========================================  =========  =========  =========  =========
