Second sign-off
===============

The first whole sign-off on views rebuilt from a clean checkout, with the
balanced scan chains (commit 15407d6), the synchronizer bypass built from kit
cells (commit 7ff66b5) and the layout fixes of the clean route. The checkout was
commit f42c77c.

Command, in a fresh clone::

    make signoff SIGNOFF_ARGS=--record

The flow took about four minutes from synthesis to the GDS, and the sign-off 50
minutes on 4 cores.

Result
------

``SIGNOFF FAIL``: 26 checks passed, two failed::

    fail port_buffers: 2 ports meet logic with no buffer or pad between:
         m_axi_awready, m_axi_wready
    fail paths: 1 of 10 exceptions match no path in any mode:
         set_max_delay at constraints/func.sdc:75

The reset crossings, which failed on the clean route with 931 unlisted
crossings, now pass with no entry beyond the two synchronizers. The synthesized
bypass had been an OA222 whose consensus term joined the reset pin and the
second flop, so the raw pin reached the logic even with ``scan_mode`` at 0. With
an explicit AO22 the pin only has the scan-mode term.

The same change is why the functional rule that ended the reset's bound at the
handshake gates matched nothing: with ``scan_mode`` at 0 the reset reaches the
gates only through the synchronizer flops' clear, which the timer does not
follow. The rule now stands in shift mode only (commit f980a20).

Timing repair had removed the input buffers of ``m_axi_awready`` and
``m_axi_wready``, both on the write master's critical ready paths. The flow now
keeps buffers through repair (``SKIP_BUFFER_REMOVAL``, commit 53b056f).

Figures
-------

=====================================  ==========================
Figure                                 Value
=====================================  ==========================
setup slack, SS / TT / FF (func)       +22.8 / +115.1 / +158.0 ps
hold slack, FF / TT / SS (func)        +8.1 / +15.7 / +24.4 ps
setup slack, SS (shift)                +174.5 ps
clock skew, port registers from mean   34.3 ps, 14.7 ps
clock insertion, clk and axil_clk, SS  324 ps, 199 ps
clock-pin slew at typical              29.9 ps
static IR drop                         1.22% (8.5 mV)
power at the workload                  69.0 mW, of which SRAMs
                                       49.7 mW (estimate)
leakage at the power corner            1.09 mW
router markers, DRC                    0, 0
cells (synthesis, final)               48,596, 48,453
core, die                              166.00 x 118.53 um,
                                       170.32 x 122.85 um
utilization (cells, taps, SRAMs)       62.9%
coverage, lines and branches           99.9%, 99.7%
mutants caught, all and control        96.7%, 95.0%
workload throughput                    965 triangles per 1000 cycles
=====================================  ==========================

Paths through the SRAMs, their power and the drop rest on typical-only views,
so those figures are estimates.
