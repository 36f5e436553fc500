RTL freeze
==========

The RTL is frozen at commit fec7676. From here on an RTL change needs a reason
from a report, a review or a failing test, and the commit that makes it names
that reason.

The last changes before the freeze, each with the finding that called for it:

=======  ==========================================  ==========================================
Commit   Change                                      Reason
=======  ==========================================  ==========================================
520b21d  ``m_axi_wlast`` reset with the write valid  the four-state reset check found it unknown
                                                     from power-up (``runs/own-checks.rst``)
925de61  only bits 33:10 of each edge's most         the layout dropped 300 register bits that
         positive corner carried past setup          nothing read (``runs/first-placement.rst``)
fec7676  handshake outputs gated by reset in a       the reset-forced register-slave outputs
         named kit AND cell (``reset_gate``)         missed their bound by 20.9 ps at the first
                                                     sign-off (``runs/first-route.rst``)
=======  ==========================================  ==========================================

At the freeze all nine testbench runs pass in Verilator and in the four-state
simulator, coverage is 100% of lines and 99.7% of branches, and the mutant
check catches 29 of 30 and 19 of 20 (commit 01b0a0f, the bench and cases
unchanged since but for the lists case and the workload's fixed 60-cycle
response latency).

Outline
-------

The outline comes from the synthesis of commit ba49b32 at 53% starting
utilization in a 1.4:1 rectangle (``runs/first-synthesis.rst``):

==========================  ==========================================
Figure                      Value
==========================  ==========================================
cells at synthesis          48,699 (7,905 um2), ``LANES = 4``
SRAMs                       2,528 um2 (LEF outlines)
core                        166.00 x 118.53 um = 19,676 um2
die                         170.32 x 122.85 um = 20,924 um2
starting utilization        53.0%, aspect 1.400:1
==========================  ==========================================

The frozen RTL synthesizes to 48,834 cells and 7,833 um2 at four threads
(commit fec7676), which is 52.7% of this core with the SRAMs.
