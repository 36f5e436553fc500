Release 1.0
===========

Release 1.0 is commit 04ae691. On a fresh clone of it, beside the project's
lock::

    make signoff SIGNOFF_ARGS=--release

rebuilt the block from the RTL to GDS with the timing ECO and Vt recovery,
ran the whole sign-off with the release bars, the project's own checks and the
hand-off views, in 69 minutes:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS tiler: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  scan shift: 16 chains, 13211 flops, 1045 bits compared at scan_out
   PASS  reset outputs: 11 control outputs of the RTL known over 1623 samples after 3 resets
   PASS  reset outputs: 11 control outputs of the netlist known over 1623 samples after 3 resets
   PASS  Vt mix: SLVT 4.2% (at most 28%), RVT 87.8% (at least 35%) of 62261 cells, ...
   PASS  clock skew: port registers within 5% of the period of the mean arrival, ...
   PASS  floorplan: every target held on .../build/flow/final/tiler.def
   PASS  hand-off LEF: .../build/handoff/work/tiler.lef matches .../build/flow/final/tiler.odb
   PASS  hand-off constraints: 435 functional ports at the clock pins, 0 at a register, ...

The report marks the run as a release with nothing left out. Its figures
agree with the fourth sign-off's record (commit 0d411dd), from which the
release commit differs only in the timing models' constraints and in
documents, so the figures of that run record stand for the release. All eight
hand-off views were built (GDS, LEF, netlist, SPEF at SS and FF, SDC, Liberty
of ``func`` at SS and FF); none is committed.
