Own sign-off checks
===================

These are the project's own checks beside the sign-off command: a scan shift
through every chain, a four-state simulation of the control outputs after
reset, the Vt mix and TT leakage, clock skew and insertion delay per interface,
port timing against the clock pins, and the floorplan targets on the latest
layout. Each prints one PASS or FAIL line and fails its make call on FAIL or
when it cannot run. ``make own-checks`` runs all of them, and each also has a
target of its own (see ``checks/checks.mk``).

Commands::

    make own-checks
    make own-checks-selftest

The inputs are make variables. ``CHECK_DEF`` and ``CHECK_NETLIST`` are the
routed views in ``build/flow/final`` once they exist and the placed views
until then, ``TIMING_LAYOUT`` (a DEF or a stage database of the flow) and
``CHECK_SPEF`` feed the timing checks, and ``VT_BEFORE`` and ``VT_AFTER`` are
the designs before and after Vt recovery.

Results on the placed design
----------------------------

The run used the placed DEF and netlist of the current outline (166.0 x
118.5 um), before the clock tree. No clock tree, routing or Vt recovery
existed yet.

=================  =======  =====================================================
Check              Verdict  Figure
=================  =======  =====================================================
scan shift         PASS     16 chains, 13,211 flops, 1,749 bits compared
reset outputs      FAIL     ``m_axi_wlast`` unknown after power-up, RTL and netlist
Vt mix             PASS     SLVT 7.6%, RVT 77.5% of 52,076 cells
TT leakage         --       71.9 uW in cells, 1,031.2 uW in the SRAMs (estimate)
clock skew         FAIL     not run, no clock tree in the placed DEF
port timing        FAIL     not run, no clock tree in the placed DEF
floorplan          FAIL     14 of 15 targets held, scan chain walk stopped
=================  =======  =====================================================

The Vt mix counts standard cells only. The 3,460 tap cells and the 8 SRAMs
were left out, and the placed design has no fill or decap cells yet. The
SRAM leakage comes from the typical-only view of the fake macros, so it is an
estimate.

=============================  =======  =====  =====  =====  ============
Design                         Cells    RVT    LVT    SLVT   Cell leakage
=============================  =======  =====  =====  =====  ============
synthesis netlist              48,691   78.2%  13.0%  8.8%   70.5 uW
placed DEF                     52,076   77.5%  14.9%  7.6%   71.9 uW
=============================  =======  =====  =====  =====  ============

Unknown ``m_axi_wlast``
~~~~~~~~~~~~~~~~~~~~~~~

The write channel's ``m_axi_wlast`` is loaded only when a beat is issued and
has no reset, so it stays X from power-up until the first write. The other ten
control outputs were known from the first clock edge after the reset was
released, and stayed known through a core reset alone and a register-slave
reset alone::

    FAIL  reset outputs: 1 of 11 control outputs of the RTL unknown: m_axi_wlast
          (1623 samples, first at 7.621 ns after the power-up)

The fix is a reset of ``m_axi_wlast`` with the write channel's valid in the
list writer. The netlist gave the same result.

Scan chain walk of the floorplan check
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Repair put a clock inverter (``CKINVDCx20``) on the output of a scan flop in
chain 1, after 418 flops. The floorplan check follows chains through buffers
and inverters named ``BUF``, ``HB`` and ``INV`` only, so it reported chain 1 as
broken::

    FAIL  scan chains: 12759 of 13211 scan flops in 16 chains of 175 418 856 870 ...

The chain itself is whole. The scan shift traces chains through ``CKINV``
cells as well, and its simulation shifted the pattern through chain 1 with the
expected length and polarity. The walk in the floorplan check needs the same
cell names.

Bad inputs
----------

Each check was run once on a bad input and failed as it should.

==============  =============================================  ======================================
Check           Bad input                                      Result
==============  =============================================  ======================================
scan shift      netlist copy with one flop's SI on its own QN  FAIL, chain 5, 65 of 65 bits wrong
reset outputs   RTL copy without the reset of                  FAIL, ``s_axil_bvalid`` unknown
                ``s_axil_bvalid``
Vt mix          DEF copy with every RVT cell made SLVT         FAIL, SLVT 85.1%
clock skew      placed DEF without a clock tree                FAIL, no clock tree
port timing     placed DEF without a clock tree                FAIL, no clock tree
==============  =============================================  ======================================

Not run
-------

Clock skew and port timing were not run on a clock tree of the flow, since none
existed yet. Both scripts were tried on a tree built outside the flow only to
exercise them, and those figures are not recorded here. Nothing was run on
routed views or extracted parasitics, so the floorplan check has not seen a DEF
with fill cells, which it would count as placed cells. The Vt mix has no figure after recovery,
because recovery has not been run. The limit branch of the clock-skew check
(a port register more than 5% of the period from the mean) has not been seen
to fail.
