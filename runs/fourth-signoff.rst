Fourth sign-off
===============

The whole sign-off on views rebuilt from a clean checkout of commit 0d411dd,
the first with every functional port budget counted from the clock pin under
the corrected limits, the early clock branches of the port registers, the
input buffer chains, and the timing ECO and Vt recovery stages in the
rebuild. Command, in a fresh clone beside the project's lock::

    make signoff SIGNOFF_ARGS=--record

The run took 66 minutes: the flow to GDS, the ECO (nothing to mend) and Vt
recovery (351 s), the sign-off, the own checks and the hand-off views. It
wrote ``runs/signoff.csv``.

Result
------

``SIGNOFF PASS tiler: 28 passed; not applicable: frozen, antenna, rebuilt,
levels, faults, record``. Every own check passed. The sign-off's slack check
covers the port budgets against the clock pins in ``func`` at SS, TT and FF.

=====================================  ==========================
Figure                                 Value
=====================================  ==========================
setup slack, SS / TT / FF (func)       +7.6 / +117.4 / +158.7 ps
setup slack, SS (shift)                +4,661.5 ps
hold slack, FF / TT / SS (func)        +8.7 / +16.7 / +26.0 ps
hold slack, SS / TT / FF (shift)       +8.3 / +14.4 / +8.7 ps
clock insertion, mean, clk, SS / FF    332.2 / 176.6 ps
clock insertion, mean, axil_clk        166.6 / 83.1 ps
port registers on the tree from mean   15.4 ps
clock-pin slew at typical              33.3 ps
static IR drop                         1.22% (8.6 mV)
power at the workload                  69.3 mW, of which SRAMs
                                       49.7 mW (estimate)
leakage at the power corner            1.07 mW
router markers, DRC                    0, 0
cells (synthesis, placed)              48,596, 62,261 with the
                                       repair and hold buffers
utilization (cells, taps, SRAMs)       63.6%
wire length                            378,888 um
coverage, lines and branches           99.9%, 99.7%
mutants caught, all and control        96.7%, 95.0%
workload throughput                    965 triangles per 1000 cycles
die area                               20,923 um2 (goal at most 20,930)
=====================================  ==========================

The insertion figures are the sign-off's mean arrival at the registers. The
clock skew figure of the sign-off (286 ps) spans the early branches and the
tree, which are apart on purpose, and the 318 registers under
``[[timing.offset]]`` are not held to the mean.

Own checks
----------

``make own-checks`` on the same views::

    PASS  scan shift: 16 chains, 13211 flops, 1045 bits compared at scan_out
    PASS  reset outputs: 11 control outputs of the RTL known over 1623 samples after 3 resets
    PASS  reset outputs: 11 control outputs of the netlist known over 1623 samples after 3 resets
    PASS  Vt mix: SLVT 4.2% (at most 28%), RVT 87.8% (at least 35%) of 62261 cells,
          TT cell leakage 53.5 uW, -44.0 uW (-45%) against the database before Vt recovery,
          SRAMs 1031.2 uW (estimate)
    PASS  clock skew: port registers within 5% of the period of the mean arrival, offset
          registers within 5% of their own mean; worst m_axi_ offset4 at slow, 13.6 ps
          from their own mean (at most 46.9)
    PASS  floorplan: every target held on the final DEF

Insertion at the port registers, from the clock-skew check (flow's own
extraction, midway between early and late, in ps):

==============================  ======  ==============  ==============
Registers                       Flops   SS              FF
==============================  ======  ==============  ==============
``tri_ready`` (ready branch)    1       65.6            41.7
``tri_valid``, marker (west)    2       72.6            46.0
``tri_data`` capture (west,     127     168.5 to 179.8  105.5 to 113.0
behind the capture gate)
write master outputs (east)     188     233.4 to 249.7  144.6 to 155.2
write master inputs (tree)      78      321.6 to 342.1  172.1 to 180.4
register slave (``axil_clk``)   95      165.1 to 167.0  81.0 to 82.7
every ``clk`` flop, mean        13,046  332.7           176.5
every ``axil_clk`` flop, mean   177     169.3           84.1
==============================  ======  ==============  ==============

The SRAMs have typical-only views, so the paths through them, the power, the
SRAM leakage and the drop are estimates.
