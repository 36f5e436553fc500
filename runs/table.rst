Runs
====

One row per stage of each layout run. Setup figures are at the slow corner and hold
at the fast corner, as the flow reports them: placement parasitics and ideal clocks
up to placement, placement parasitics after the clock tree, and global route
parasitics from then on. Area is the movable cell area, without SRAMs and taps.

=========================  ==============  ========  ========  ========  ========  =========  ==========
Run                        Stage reached   WNS (ps)  TNS (ps)  Hold WNS  Overflow  DRC count  Area (um2)
                                                               (ps)
=========================  ==============  ========  ========  ========  ========  =========  ==========
first placement (c34887c)  placement       -31.7     -162.2    -4.8      not run   not run    8,520
first route (ba49b32)      placement       -45.9     -286.2    -2.8      not run   not run    9,089
first route (ba49b32)      clock tree      -29.0     -140.3    +4.3      not run   not run    9,832
first route (ba49b32)      global route    -28.4     -134.0    +10.1     0         not run    9,913
first route (ba49b32)      detailed route  -28.4     -134.0    +10.1     0         883        9,913
clean route (495974d)      placement       +10.8     0.0       -7.4      not run   not run    9,205
clean route (495974d)      clock tree      +11.0     0.0       +9.9      not run   not run    9,832
clean route (495974d)      global route    +17.4     0.0       +10.0     0         not run    9,941
clean route (495974d)      detailed route  +27.0     0.0       +7.7      0         0          9,941
second sign-off (f42c77c)  sign-off        +22.8     0.0       +8.1      0         0          9,751
third sign-off (f980a20)   sign-off        +32.4     0.0       +2.3      0         0          9,750
pin timing 1               detailed route  -6.8      -29.5     -6.5      1         0          9,770
pin timing 2               detailed route  -13.8     -33.6     +4.1      3         0          9,841
pin timing 3 (8d8a22e)     detailed route  -3.2      -3.2      +6.2      3         0          9,814
pin timing 7 (812a06b)     detailed route  -4.1      -6.8      +7.3      1         0          9,828
pin timing 8               detailed route  -1.7      -1.7      +5.4      3         0          9,802
pin timing 9               detailed route  -10.3     -23.4     +3.0      2         0          9,873
pin timing 10 (5a54864)    detailed route  +5.3      0.0       +4.1      5         0          9,877
fourth sign-off (0d411dd)  sign-off        +7.6      0.0       +8.7      5         0          9,877
release 1.1 record         sign-off        +13.4     0.0       +8.9      1         0          9,518
(e70cf68)
release 1.1 (7f57cc4)      sign-off        +13.4     0.0       +8.9      1         0          9,518
release 1.2 record,        sign-off        +13.4     0.0       +8.9      1         0          9,518
release 1.1 (0e21a59)
release 1.2 record,        ECO sign-off    +13.4     0.0       +8.9      1         0          9,519
ECO (0e21a59)
release 1.2 (ea260ee),     sign-off        +13.4     0.0       +8.9      1         0          9,518
release 1.1
release 1.2 (ea260ee),     ECO sign-off    +13.4     0.0       +8.9      1         0          9,519
ECO
stage restarts (8026117)   final views     +4.9      0.0       +9.6      5         0          9,550
release 1.3 base           final views     +4.9      0.0       +9.6      5         0          9,550
(b21856b)
port registers and         final views     -3.1      -5.4      +11.5     7         0          9,546
branch trim (on b21856b)
port registers and         sign-off        -1.3      -2.0      +10.8     7         not run    9,546
branch trim (on b21856b)
port registers, rebased    timing ECO      +14.3     not read  +3.8      not read  not read   not read
(on 24fb1a4)
clock-gated 1 (23a0ee9)    sign-off        +2.7      0.0       +10.1     not read  not run    not read
clock-gated 4 (24fb1a4)    sign-off        +20.2     0.0       +8.5      not read  0          9,506
release 1.3 record         sign-off        +14.7     0.0       +10.3     not read  0          9,565
(da29e0d)
release 1.3 (aba6e89)      sign-off        +14.7     0.0       +10.3     not read  0          9,565
1.2 GHz trial (0f00dc3)    placement       -9.6      -21.5     -11.1     not run   not run    9,241
1.2 GHz trial (0f00dc3)    global route    +5.8      0.0       not read  1         not run    9,722
1.2 GHz trial (0f00dc3)    final views     +8.5      0.0       +10.4     1         0          9,722
1.2 GHz trial (0f00dc3)    sign-off        +10.7     0.0       +8.4      1         not run    9,722
release 1.4 first record   sign-off        +14.7     0.0       +10.3     not read  0          9,565
(21ad350), ``tiler``
release 1.4 first record   sign-off        +10.7     0.0       +8.4      1         0          9,610
(21ad350), ``tiler_1200``
release 1.4 record         sign-off        +21.0     0.0       +6.7      not read  0          9,479
(7009ffa), ``tiler``
release 1.4 record         sign-off        +9.6      0.0       +8.0      not read  0          9,552
(7009ffa), ``tiler_1200``
release 1.4 (c6e8bb1),     sign-off        +21.0     0.0       +6.7      not read  0          9,479
``tiler``
release 1.4 (c6e8bb1),     sign-off        +9.6      0.0       +8.0      not read  0          9,552
``tiler_1200``
spares first (1b75dee),    sign-off        +11.0     0.0       +4.3      not read  not run    not read
``tiler_1200``
spares trim fix,           sign-off        +21.8     0.0       +7.2      not read  not run    not read
``tiler``
spares ECO hold repair     sign-off        +11.0     0.0       +8.8      not read  not run    not read
(7e6bc83), ``tiler_1200``
release 1.5 record         sign-off        +21.8     0.0       +9.1      not read  0          9,576
(da4d11a), ``tiler``
release 1.5 record         sign-off        +11.0     0.0       +8.8      not read  0          9,682
(da4d11a), ``tiler_1200``
release 1.5 (2ff2bab),     sign-off        +21.8     0.0       +9.1      not read  0          9,576
``tiler``
release 1.5 (2ff2bab),     sign-off        +11.0     0.0       +8.8      not read  0          9,682
``tiler_1200``
ECO round 6 (0889482),     ECO route       +5.0      0.0       +10.1     not read  0          not read
``tiler_1200``
ECO round 6 (0889482),     ECO route       +16.6     0.0       +10.2     not read  0          not read
``tiler``
ECO round 6 (0889482),     sign-off        +10.9     0.0       +8.8      not read  0          9,682
``tiler_1200``
ECO round 6 (0889482),     sign-off        +21.8     0.0       +9.0      not read  0          9,576
``tiler``
release 1.6 (1e9b5b9),     sign-off        +10.9     0.0       +8.8      not read  0          9,682
``tiler_1200_cull_front``
release 1.6 (1e9b5b9),     sign-off        +21.8     0.0       +9.0      not read  0          9,576
``tiler_cull_front``
release 1.7 record         sign-off        +16.7     0.0       +7.8      not read  0          9,716
(77cca04), ``tiler``
release 1.7 record         sign-off        +6.4      0.0       +6.1      not read  0          9,812
(77cca04), ``tiler_1200``
release 1.7 (4b57f80),     sign-off        +16.7     0.0       +7.8      not read  0          9,716
``tiler``
release 1.7 (4b57f80),     sign-off        +6.4      0.0       +6.1      not read  0          9,812
``tiler_1200``
=========================  ==============  ========  ========  ========  ========  =========  ==========

The first placement's area follows from its placed utilization (58.8% of 18,796 um2,
less 2,528 um2 of SRAMs). The detailed route row repeats the global route timing,
because the final report stopped before extraction (see the first route).

From the clean route on, the detailed route row is timed on the extracted
parasitics of the final report, with the SPEF read for each corner.

The pin timing runs time every functional port against its clock pin
(Port timing from the clock pins). Their overflow is that of global routing,
a few tracks left on single gcell edges, which detailed routing cleared. Runs without a commit were working trees
between two commits, and their record says what each changed.

The release 1.2 rows come from two runs, the record and the release, each of
which rebuilt release 1.1 and made the ECO on its database (run record
Release 1.2). The ECO's overflow is that of
release 1.1's global route, since the ECO's incremental global route added no
marker; its area counts the ECO's ten cells less the five removed.

The stage restarts row is the rebuild from the clock tree with the re-stitch
fix, on a copy of a build of commit b21856b (run record Stage restarts). Its
views came out equal to that build's, so the row holds for both. It was not
signed off.

The release 1.3 base row is the full build of commit b21856b at 8 layout
threads, timed by the flow on its final views after Vt recovery. The port
register rows restart that build at the resize step of placement with the
placement script and the branch trim, at 4 layout threads (run records Port
registers next to their pins and East branch set on the routed block). Their
sign-off row ran only the sign-off's slack and electrical checks. The rebased
row is the same work on main's commit 24fb1a4, built from synthesis, which
stopped at Vt recovery.

The clock-gated rows are builds of the integration branch before release
1.3's record run (run record Clock-gated layouts); run 1 ran the slack,
electrical, clocks and power checks only. Their area and release 1.3's is the
sign-off's cell area. Their global route overflow was not read.

The 1.2 GHz trial rows are release 1.3's RTL and flow at 833 ps, with the
grade's constraints, at 8 layout threads (run record Speed grade trial). Its
sign-off row ran the slack, electrical and clocks checks only. Its area is the flow's
design area less the SRAMs, taps included.

The release 1.4 rows are both grades of two ``make signoff`` runs, the first
without and the second with the hold buffer fix (run records Release 1.4 and
Hold buffers by class). Their area is the sign-off's cell area.

The spare rows are the builds of the run record Spare cells. Those before the
record ran the slack and electrical checks only, and the first build of the
1.067 GHz grade stopped at the branch trim. The release 1.5 rows are both
grades of the record run and of the release run; their area is the sign-off's
cell area.

The ECO rows are the metal-only fixes of release 1.6 on the release 1.5
databases (run record Metal-only ECO). The ECO route rows are the flow's report
of the routed fix, and the sign-off rows the ECO configurations' sign-off on
the same views, run without a record row; the release 1.6 rows are the ECO
configurations in the release run. Their area is the sign-off's cell area,
which the fix does not change.

The release 1.7 rows are both grades of the record run and of the release run
(run record Release 1.7); their area is the sign-off's cell area. The flow's
figures of the layouts before the record are in that run record.
