Scan chains along the clock tree
================================

This run re-stitches the 16 scan chains after the clock tree and the early
port branches are built (``flow/scan_restitch.tcl``, sourced from
``flow/post_cts.tcl``). It is the build of commit 2ae2a3a with the re-stitch in
the working tree. The stages up to placement are those of the release build of
commit 04ae691, which has the same RTL, constraints and flow, so the layout
restarted at the clock tree and went on through the timing ECO and Vt recovery
to the final views.

Cause
-----

The chains were stitched after the first global placement, before any tree
existed, and kept that order. In the release build, repair after the tree
found 4,172 endpoints short of hold and started at -247.8 ps on an SI pin::

   [INFO RSZ-0046] Found 4172 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% | -247.830 | -55234.628 | u_binning.u_setup.pass_front_ccw$_DFFE_PP_/SI

The timer's hold slack on every SI before repair shows where they came from.
Of the 13,211 SI pins, 3,374 were below repair's 10 ps margin at FF, nearly all
of them in these hops:

================================  ======  ===========  ========  ========
Hop                               Hops    Below 10 ps  Worst FF  Worst SS
================================  ======  ===========  ========  ========
register tree to tree             12,635  3,295        -15.3     -13.4
capture flops to tree             41      40           -77.7     -159.5
``east`` flops to tree            25      24           -39.6     -94.3
``ready`` and ``west`` to tree    2       2            -143.4    -276.4
scan_in to tree                   15      7            -20.5     -28.3
================================  ======  ===========  ========  ========

The early-branch hops are few but deep, several buffers each. Most buffers
went to neighbours in the tree whose clocks part high up, where the 5%
derate on their separate paths takes more than the flop's clock-to-QN leaves.
Two neighbours on one leaf net had about 25 ps of slack at FF, and two with
the same arrival on different main branches had about 6 ps.

Fix
---

The rule, its tolerance, the order and the latches are given in the
Mures-TLR specification, section Scan chains. In short, the flops are cut into
16 strips by x, each chain walks its strip depth first along the clock tree,
the early-branch flops come first and pass through one lockup latch into the
register tree, and the ``axil_clk`` flops come last. Each new SI hangs on the
tap of the launching flop's former successor. The summary of the run::

   scan_restitch: chain  flops within  short  latches  SS short  wire before  after (um)
   scan_restitch:     0    826    796     28       1        6        2589   2270
   scan_restitch:    10    826    801     23       1        3        2479   2212
   scan_restitch:    15    825    797     26       1        1        1704   3061
   scan_restitch: 13211 flops, 1 old and 10 new lockup latches, 12 buffers removed

Repair after the tree then started from the functional paths::

   [INFO RSZ-0046] Found 998 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% | -154.934 | -47567.879 | u_binning.u_setup.stage1_valid$_SDFF_PP0_/D

Several variants were run to the clock tree and global routing before this
one, each from the same placement:

* SI straight on the QN net, with the repair buffers that had fed the old SI
  removed (238). Setup before repair fell from -4.9 ns to -8.1 ns of TNS,
  because the SI wire came back onto critical nets that placement repair had
  shielded (the write master's output registers lost 40 ps on their data
  inputs). The taps keep the shielding.
* The early flops at the chain's tail. The chains that ended on them missed
  hold at scan_out by 56 to 131 ps, and the east registers' QN carried the
  wire to the north edge, which took the worst setup before repair from
  -148 ps to -289 ps (``m_axi_awlen[1]``). They now come first, where the
  scan_in data is late enough for them.
* A latch after ``axil_clk`` flops. It missed hold by 103 ps in functional
  timing, where ``axil_clk`` falls as ``clk`` rises, so those flops come last.
* The tree columns cut by y into 1, 2 or 4 windows each, for shorter hops.
  After global routing these gave 374, 598 and 934 hold buffers on scan
  paths, so the walk keeps whole columns and only the east column is halved to
  end the chain near its pin.
* A tolerance 4 or 8 ps tighter. It gave 482 and 388 such buffers against
  374, within the scatter of these runs.

Results
-------

Hold buffers are counted as on a scan path when their output reaches an SI pin
through buffers alone. Timing is the flow's own (placement parasitics after
the tree, global-route parasitics after it, the flow's extraction after Vt
recovery) and the sign-off's slack check on the final views:

=========================================  =============  =============
Figure                                     Release        Re-stitched
=========================================  =============  =============
hold buffers after the tree, scan / all    3,606 / 4,872  193 / 1,501
hold buffers after layout, scan / all      5,086 / 6,487  451 / 2,302
hold buffers after layout on D pins        586            932
hold buffers after layout on SRAM inputs   191            270
cells after the tree                       60,600         57,230
cells after layout                         62,261         58,053
cell area after global route (um2)         9,978          9,704
setup / hold after the tree (ps)           -7.6 / +5.9    -9.5 / +10.1
setup / hold after global route (ps)       +7.6 / +11.5   +6.1 / +11.1
setup / hold, final views (ps)             +5.3 / +4.1    +3.3 / +11.1
sign-off setup, ``func`` SS (ps)           +7.6           +7.4
sign-off hold, worst of all modes (ps)     +8.3           +10.9
detailed route DRC count                   0              0
TT cell leakage (uW)                       53.5           52.8
lockup latches                             1              10
chain wire on the placement (um)           46,445         49,616
=========================================  =============  =============

The hold buffers added after the tree stage all came from global routing's
repair, in both builds.

The sign-off's slack and electrical checks passed all 39 and 13 items::

   PASS  electrical   13 of 13 items passed, 743 s
   PASS  slack        39 of 39 items passed, 746 s
   figures: period_ns=0.9375 setup_slack_ns=0.007429 hold_slack_ns=0.010928

The worst setup is now ``tri_data[87]`` into its capture flop, which global
routing's repair gave a hold buffer (34.5 ps at SS). The same path had
+33.8 ps in the release build, whose worst was ``m_axi_wready`` into
``u_data.count[2]`` at +7.6 ps (+87.0 ps here).

The re-stitch took about 5 s of the clock-tree stage, which ran 71 to 81 s
against 56 s before. From the clock tree to the final views the run took 637
to 716 s at 8 threads. It was repeated with the script in its final form and
gave the same final views, so the sign-off figures above hold for it.
``make layout-signoff`` took 1,258 s, of which the timing ECO and Vt recovery,
run again because the placement checks had renewed the stage dates, took
about 8 minutes.

Checks
------

=============================================  ===================================================
Run                                            Result
=============================================  ===================================================
scan shift, final netlist                      PASS, 16 chains of 825 and 826, 13,211 flops,
                                               10 latches, 1,045 bits compared
scan shift, flop 1,000 on its own QN           FAIL, chain 4 (65 of 65 bits wrong from edge 826)
floorplan and scan targets, final DEF          PASS, 16 chains, 825 to 826 flops
floorplan and placed checks at placement       PASS, the chains of the first stitch
clock skew                                     PASS, ``m_axi_`` mean 20.0 ps from the tree's
Vt mix                                         PASS, SLVT 4.6%, RVT 85.6% of 58,053 cells
reset outputs, RTL and netlist                 PASS
=============================================  ===================================================

Not checked
-----------

Three targets were missed. All hold buffers came to 2,302 against 2,000, cells
after layout to 58,053 against 57,000, and the sign-off's setup at SS to
+7.4 ps against +7.6 ps. Scan paths met theirs (451 against 500). The misses
come from global routing's repair. It reported 29 endpoints below the hold
margin and a worst slack of +6.6 ps at FF, yet inserted 801 hold buffers, 543
of them on functional paths against 135 in the release build, mostly on flop
D pins in setup and the register slave and on the state RAMs' write data. One
of them went onto ``tri_data[87]`` and set the worst setup. We did not find
what made that repair pad these paths on this layout.

Only the slack and electrical checks of the sign-off were run. Crossings,
equivalence, gate-level simulation, DRC and LVS were not, nor were the
hand-off views rebuilt. The integration notes, the floorplan section of the
specification (about 6,600 hold buffers) and the runs table still give the
release figures.
