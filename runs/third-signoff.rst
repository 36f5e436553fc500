Third sign-off
==============

The whole sign-off on views rebuilt from a clean checkout of commit f980a20,
which adds to the second sign-off's commit the flow's
``SKIP_BUFFER_REMOVAL`` (commit 53b056f) and the reset bound to the handshake
gates in shift mode only (commit f980a20).

Command, in a fresh clone::

    make signoff SIGNOFF_ARGS=--record

This run wrote ``runs/signoff.csv``. The own checks were not yet part of the
target at this commit and ran afterwards on the same views (below).

Result
------

``SIGNOFF PASS tiler: 28 passed; not applicable: frozen, antenna, rebuilt,
levels, faults, record``. Both misses of the second sign-off are gone: every
port has its buffer, and all nine exceptions match paths.

=====================================  ==========================
Figure                                 Value
=====================================  ==========================
setup slack, SS / TT / FF (func)       +32.4 / +112.5 / +152.1 ps
setup slack, SS (shift)                +292.9 ps
hold slack, FF / SS (func and shift)   +2.3 / +14.6 ps
clock skew, port registers from mean   37.4 ps, 15.5 ps
clock insertion, clk and axil_clk, SS  310 ps, 175 ps
clock-pin slew at typical              25.6 ps
static IR drop                         1.51% (10.6 mV)
power at the workload                  69.2 mW, of which SRAMs
                                       49.7 mW (estimate)
leakage at the power corner            1.09 mW
router markers, DRC                    0, 0
cells (synthesis, final)               48,596, 48,453
utilization (cells, taps, SRAMs)       62.9%
wire length                            380,135 um
coverage, lines and branches           99.9%, 99.7%
mutants caught, all and control        96.7%, 95.0%
workload throughput                    965 triangles per 1000 cycles
=====================================  ==========================

Hold at the fast corner has only 2.3 ps of margin, so a later change near the
SRAM inputs must watch it. Paths through the SRAMs, their power and the drop
rest on typical-only views, so those figures are estimates.

Own checks
----------

``make own-checks`` on the same views::

    PASS  scan shift: 16 chains, 13211 flops, 1045 bits compared at scan_out
    PASS  reset outputs: 11 control outputs of the RTL known over 1623 samples after 3 resets
    PASS  reset outputs: 11 control outputs of the netlist known over 1623 samples after 3 resets
    PASS  Vt mix: SLVT 7.8% (at most 28%), RVT 78.2% (at least 35%) of 59372 cells,
          TT leakage 1108.0 uW (76.8 uW cells, 1031.2 uW SRAMs)
    PASS  clock skew: port registers within 5% of the period of the mean arrival;
          worst m_axi_ at slow, 16.9 ps from the mean (at most 46.9)
    FAIL  port timing at the clock pins: worst -260.3 ps (tri_ input hold at slow),
          9 failing: ... tri_ output setup slow -238.9 ...
    PASS  floorplan: every target held on the final DEF

The SRAM share of the TT leakage comes from their typical-only view and is an
estimate. No Vt recovery was run, because the mix meets the target as built.

The block is not signed off while the project's own port timing at the clock
pins fails (``signoff/pending``).
