Hand-off views
==============

The views that chip integration receives are built by ``make handoff`` from
the final views into ``build/handoff``, and none of them is committed. This
first build ran on a copy of an earlier routed database of the block, built
while the port delays still counted from the mean clock arrival and before the
port registers had their early clock branch. The scripts were those of
``flow/handoff.mk`` on top of commit 1bf641f, and the functional constraints
were in their new form, with the port delays at the clock pins. The timing
figures below are therefore of that database and not of the closed design.

Command, with ``HANDOFF_FROM`` set to the folder of that database's final
views::

    make handoff-views handoff-table handoff-planted HANDOFF_FROM=...

``handoff-views``, ``handoff-table`` and ``handoff-planted`` work on the final
views as they stand, while ``make handoff``, ``make handoff-compare`` and
``make handoff-selftest`` first remake them. The whole run took 2.5 minutes
with 3 threads.

======================  ===========================================================
File                    Contents
======================  ===========================================================
``tiler.gds``           the final GDS
``tiler.lef``           abstract with the outline, the signal pins, the supply
                        straps of M8 and M9 as pins, and obstructions
``tiler.v``             the final netlist
``tiler_ss.spef``       parasitics at maximum RC for SS
``tiler_ff.spef``       parasitics at minimum RC for FF
``tiler_func.sdc``      the functional constraints as read after the tree
``tiler_func_ss.lib``   timing model of ``func`` at SS
``tiler_func_ff.lib``   timing model of ``func`` at FF
======================  ===========================================================


Parasitics
----------

The flow's final report extracts with the router's own extractor and the
platform's rules, and its one SPEF is read for both corners. The sign-off
extracts afresh from the final DEF with OpenROAD's extractor, the same rules
(model 0) and the platform's cut resistances, and also uses one SPEF for every
corner. ASAP7's rules hold a single model, so the slow corner's maximum RC and
the fast corner's minimum RC are the same extraction, and both hand-off files
carry it. On the reference database the two extractors did not agree:

=====================================  ==================  ==================
Extraction of the 63,385 signal nets   router              sign-off's way
=====================================  ==================  ==================
total capacitance                      58.52 pF            52.79 pF
total resistance                       18.04 MOhm          18.39 MOhm
median change of a net's capacitance   +18.1%              (reference)
largest change of a compared port arc  2.0 ps              (reference)
time                                   about 5 s           about 1 min
=====================================  ==================  ==================

The port arcs hardly move, because the port paths are short, but the views
must time as the block was signed off. ``flow/handoff_extract.tcl`` therefore
extracts from the DEF in the open tool, as the sign-off does, and its SPEF
matched the sign-off's own line for line below the header.


Abstract
--------

The abstract writer's occupied-layer mode blocks each used layer over the whole
die, the pins included, and the grid makes pins of its M9 straps only. The
check in ``flow/handoff_lef_check.tcl`` holds the LEF against the database it
was written from. On the writer's own output it failed::

    FAIL  LEF pin access: 475 (VDD on M9, VSS on M9, axil_clk on M5, axil_rst_n on M5, clk on M5) pins within spacing of an obstruction

The writer's other mode, which grows the shapes of each layer, covered 470
pins with the wires that lead to them and left 3 to 62% of the core open,
depending on the layer, so it was not used. ``flow/handoff_lef.tcl`` now adds
the M8 straps as further pin shapes of VDD and VSS in its own session, and
cuts each die-wide obstruction back to the pins and their minimum spacing:

==============================  ===================  ===================
Abstract                        writer's output      hand-off LEF
==============================  ===================  ===================
obstruction rectangles          15                   774
pins within spacing of one      475                  0
supply pins on M8               0                    11 VDD, 11 VSS
supply pins on M9               15 VDD, 16 VSS       15 VDD, 16 VSS
==============================  ===================  ===================

The check then passed::

    PASS  LEF pins: 475 in the LEF, 475 in the block, missing 0, differing 0, extra 0
    PASS  LEF pin edges: 198 east on M4, 145 north on M5, 130 west on M4, off the edge 0
    PASS  LEF supply VDD: POWER, 11 of 11 straps on M8, 15 of 15 straps on M9
    PASS  LEF obstructions: 15 layers obstructed, core left open on 0 metal layers


Constraints
-----------

The hand-off SDC is written by the timer after it has read
``constraints/func.sdc`` with the tree built, so every exception and port
delay appears as it applies to the routed netlist. The writer names the slow
library in each of its 221 ``set_driving_cell`` lines, and a session with only
the fast libraries stopped at the first of them::

    Error: tiler_func_raw.sdc, 1241 STA-0115

``flow/handoff_sdc.tcl`` drops that library name, and the file is read back
at each corner alone before it is handed off. ``flow/handoff_sdc_check.tcl``
confirms that the ports count from the clock pins::

    PASS  hand-off constraints: 435 functional ports at the clock pins, 0 at a register, 0 + 32 scan ports, 0 lines unread

The 32 scan ports still count from the mean arrival, as the constraints
intend.


Timing models
-------------

Each model is written in a session of its own with only its corner's
libraries, from a build-time copy of the functional constraints without the
``set_driving_cell`` line. We tried both traps on the reference database. A
fast model written beside the slow corner took the slow corner's minimum
period (908.5 ps for ``clk`` and 1084.8 ps for ``axil_clk``, against 538.1 ps
and 537.3 ps when written alone), while every compared arc stayed the same. A
slow model written with the driving cell came out identical except for its
name, so here the driver was not counted, but the constraints stay without it.

The writer warns that it leaves out exceptions with ``-through`` or ``-to``.
The only one is the two-cycle release of the core reset through the handshake
gates. That path joins the clock-to-output arcs of ``tri_ready``,
``m_axi_awvalid``, ``m_axi_wvalid`` and ``m_axi_bready``, where the top would
check it in one cycle. On the reference database that looked harmless; on the
closed block it is not (below).

How the top uses a model matters as much as the model. It applies the model's
clock-tree arcs only with propagated clocks, and the model's delay arcs carry
no derate while its setup and hold arcs already hold the block's own. At SS,
with the top's port delays at the pins:

==============================  ==========  =============  ==============  ===========
Arc (rise, ps)                  flat block  model, ideal   model,          model,
                                            clocks         propagated      propagated,
                                                                           5% derate
==============================  ==========  =============  ==============  ===========
``tri_ready`` clock to output   517.9       187.2          493.3           517.9
``tri_data[0]`` setup           -113.2      64.5           -113.2          -113.2
``tri_data[0]`` hold            189.5       -116.6         189.5           189.5
==============================  ==========  =============  ==============  ===========

The GPU top must therefore time the model with propagated clocks and its usual
5% derate on the model's instance, which the integration notes should state.


Comparison with flat timing
---------------------------

``make handoff-compare`` times five ports on the flat block and on each model
at the same corner, on the same netlist and parasitics, with port delays of 0
at the clock pins, no uncertainty, no input slew and 5 fF on the outputs. A
setup figure is the period less the setup slack, and a hold figure the hold
slack negated, so each reads as the arc. The model is timed in a top that
holds it as one cell, with propagated clocks and the block's design-wide
derates. Figures in ps:

======  ===================  ========================  =======  =======  =======  =======  ==========  ==========
Corner  Port                 Arc                       Flat     Flat     Model    Model    Model -     Model -
                                                       rise     fall     rise     fall     flat rise   flat fall
======  ===================  ========================  =======  =======  =======  =======  ==========  ==========
SS      ``tri_ready``        clock to output, late     517.9    514.7    517.9    515.1    0.0         0.4
SS      ``tri_ready``        clock to output, early    420.4    408.7    419.9    408.5    -0.5        -0.2
SS      ``m_axi_wdata[0]``   clock to output, late     458.3    451.1    458.4    451.4    0.1         0.3
SS      ``m_axi_wdata[0]``   clock to output, early    387.0    381.3    386.6    381.1    -0.4        -0.2
SS      ``tri_data[0]``      setup                     -113.2   -107.0   -113.2   -107.0   0.0         0.0
SS      ``tri_data[0]``      hold                      189.5    190.1    189.5    190.1    0.0         0.0
SS      ``tri_data[64]``     setup                     -111.5   -105.7   -111.5   -105.7   0.0         0.0
SS      ``tri_data[64]``     hold                      187.9    188.9    187.9    188.9    0.0         0.0
SS      ``s_axil_wdata[0]``  setup                     10.1     14.8     10.1     14.8     0.0         0.0
SS      ``s_axil_wdata[0]``  hold                      38.9     51.2     38.9     51.2     0.0         0.0
FF      ``tri_ready``        clock to output, late     272.8    276.0    273.6    276.2    0.9         0.2
FF      ``tri_ready``        clock to output, early    225.6    221.9    225.5    221.9    -0.1        -0.1
FF      ``m_axi_wdata[0]``   clock to output, late     232.7    232.4    232.8    232.7    0.1         0.3
FF      ``m_axi_wdata[0]``   clock to output, early    198.8    198.6    198.7    198.6    -0.1        0.0
FF      ``tri_data[0]``      setup                     -65.2    -69.0    -65.2    -69.0    0.0         0.0
FF      ``tri_data[0]``      hold                      105.2    110.6    105.2    110.6    0.0         0.0
FF      ``tri_data[64]``     setup                     -64.5    -68.4    -64.5    -68.4    0.0         0.0
FF      ``tri_data[64]``     hold                      104.5    110.0    104.5    110.0    0.0         0.0
FF      ``s_axil_wdata[0]``  setup                     1.1      -0.5     1.1      -0.5     0.0         0.0
FF      ``s_axil_wdata[0]``  hold                      24.6     32.2     24.6     32.2     0.0         0.0
======  ===================  ========================  =======  =======  =======  =======  ==========  ==========

Setup and hold agree exactly, because zero slew is a point of the model's
check tables and nothing is interpolated. Clock to output differs by at most
0.9 ps. That comes from the model's delay tables, which are interpolated
between a few loads, with the output pin's own capacitance (5.8 fF for
``tri_ready``, the net inside the block) added to the 5 fF load. The large
setup and hold figures of ``tri_data`` come from this database's full-tree
insertion (about 310 ps at SS) on the port registers, which the early clock
branch of the current design removes.


Self-tests
----------

``make handoff-selftest`` plants one fault for each check, and every check
failed on it::

    FAIL  constraints without drivers: 2 set_driving_cell lines where 1 were expected in .../two_drivers.sdc
    FAIL  LEF pin access: 477 (VDD on M8, VDD on M9, VSS on M8, VSS on M9, axil_clk on M5) pins within spacing of an obstruction
    FAIL  hand-off constraints: 435 functional ports at the clock pins, 1 at a register, 0 + 32 scan ports, 0 lines unread tri_ready
    Error: tiler_func_raw.sdc, 1241 STA-0115
    Error: V1 has no resistance after /dev/null


Not run
-------

The reference database has no GDS, so the GDS rule copied the GDS of the build
at that time, which is not of the same layout. The views were not tried in a
top, so the abstract is checked against the database only and not placed or
routed, and no GPU-level timing ran on the models. The hand-off holds no
``shift`` constraints. Paths through the SRAMs rest on their typical-only
views, so the model arcs that pass through them are estimates. ``make
handoff`` itself, with the remaking of the final views, was not run.


On the fourth sign-off's views
------------------------------

``make signoff`` on the clean checkout of commit 0d411dd built all eight views
(Fourth sign-off), and ``make handoff-table handoff-planted`` then compared
them on those views. The late clock-to-output arc of ``tri_ready`` came out
as 641.2 ps at SS, against 204.5 ps on the flat block, because the writer
timed the core reset's release from the synchronizer's clock in one cycle. It
also ignored that exception when it was given from its start point alone. The
model constraints now cut the synchronizer's clock arc instead
(``set_disable_timing -from CLK -to QN``), which leaves the reset's
asynchronous assertion through the same flop. Rebuilt so, in ps:

======  ===================  ========================  =======  =======  =======  =======  ==========  ==========
Corner  Port                 Arc                       Flat     Flat     Model    Model    Model -     Model -
                                                       rise     fall     rise     fall     flat rise   flat fall
======  ===================  ========================  =======  =======  =======  =======  ==========  ==========
SS      ``tri_ready``        clock to output, late     204.5    202.0    204.5    201.9    0.0         -0.1
SS      ``tri_ready``        clock to output, early    179.3    177.0    179.1    176.8    -0.2        -0.1
SS      ``m_axi_wdata[0]``   clock to output, late     392.7    380.2    392.7    380.4    0.0         0.2
SS      ``m_axi_wdata[0]``   clock to output, early    342.3    331.7    342.1    331.6    -0.2        -0.1
SS      ``tri_data[0]``      setup                     229.0    261.1    229.0    261.1    0.0         0.0
SS      ``tri_data[0]``      hold                      -140.9   -166.0   -140.9   -166.0   0.0         0.0
SS      ``tri_data[64]``     setup                     233.3    268.3    233.3    268.3    0.0         0.0
SS      ``tri_data[64]``     hold                      -143.6   -171.6   -143.6   -171.6   0.0         0.0
SS      ``s_axil_wdata[0]``  setup                     232.5    263.3    232.5    263.4    0.0         0.0
SS      ``s_axil_wdata[0]``  hold                      -145.7   -156.3   -145.7   -156.3   0.0         0.0
FF      ``tri_ready``        clock to output, late     118.1    120.4    118.2    120.5    0.1         0.1
FF      ``tri_ready``        clock to output, early    104.0    105.9    103.9    105.8    0.0         0.0
FF      ``m_axi_wdata[0]``   clock to output, late     223.9    222.3    224.2    222.7    0.3         0.4
FF      ``m_axi_wdata[0]``   clock to output, early    196.5    195.1    196.4    195.0    -0.1        0.0
FF      ``tri_data[0]``      setup                     90.8     91.4     90.8     91.4     0.0         0.0
FF      ``tri_data[0]``      hold                      -45.8    -44.6    -45.8    -44.6    0.0         0.0
FF      ``tri_data[64]``     setup                     95.4     96.2     95.4     96.2     0.0         0.0
FF      ``tri_data[64]``     hold                      -48.6    -48.8    -48.6    -48.8    0.0         0.0
FF      ``s_axil_wdata[0]``  setup                     100.8    115.5    100.8    115.5    0.0         0.0
FF      ``s_axil_wdata[0]``  hold                      -62.1    -60.3    -62.1    -60.3    0.0         0.0
======  ===================  ========================  =======  =======  =======  =======  ==========  ==========

Every compared arc now agrees within 0.4 ps. With the early branches the
triangle inputs have a positive setup arc and a negative hold arc, as a
block with a short insertion at its capture flops should, and ``tri_ready``
leaves the pin 204.5 ps after the edge at SS. Every planted fault of ``make
handoff-planted`` failed as it should (among them a second driver line, a pin
covered by an obstruction and a port timed at a register). The GDS, the LEF, the netlist
and the SDC were built by the same run and not compared with anything beyond
their own checks.

