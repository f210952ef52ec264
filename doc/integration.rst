Integration notes
=================

The IOMMU range-translation subsystem is delivered to chip integration as one hard macro, ``iommu_top``, which contains eight instances of the hardened translation slice ``iommu_slice``. The chip places four of these macros, one for each pair of HBM3 stacks, each with its notch around the NoC router and HBM controller that it serves. What is seen at the ports and registers is specified in the Interface specification, and the structure, floorplan and budgets are derived in the Design plan. The views described here are those after the slice's engineering change, which drops a prefetch fill that returns after an invalidation.

Hand-off views
--------------

``make handoff`` builds both levels after the change through their own make targets and collects the views in ``build/handoff/``, with a README and a MANIFEST that gives the sha256 of every file.

================================= ===================================================================
file                              contents
================================= ===================================================================
``iommu_top.gds``                 the top, with the eight changed slices merged in
``iommu_top.lef``                 the top's abstract
``iommu_top_slow.lib``            timing model of the top and its eight slices at SS, 0.63 V, 100 C
``iommu_top_typical.lib``         timing model of the top and its eight slices at TT, 0.70 V, 25 C
``iommu_top_fast.lib``            timing model of the top and its eight slices at FF, 0.77 V, 0 C
``iommu_top.v``                   routed netlist of the top, with the slices as instances
``iommu_top.spef``                extracted parasitics of the top, for every corner
``iommu_top.func.CORNER.sdc``     functional mode of the top at one corner (slow, typical, fast)
``iommu_top.shift.CORNER.sdc``    scan shift mode of the top at one corner
``iommu_top.views.sdc``           the top's functional constraints, as its timing models were written
``iommu_top_budgets.rst``         the top's port budgets, from the sign-off configuration and these notes
``iommu_slice.gds``               the changed slice
``iommu_slice.lef``               the slice's abstract, the same before and after the change
``iommu_slice_slow.lib``          timing model at SS, 0.63 V, 100 C
``iommu_slice_typical.lib``       timing model at TT, 0.70 V, 25 C
``iommu_slice_fast.lib``          timing model at FF, 0.77 V, 0 C
``iommu_slice.v``                 routed netlist
``iommu_slice.spef``              extracted parasitics, for every corner
``iommu_slice.func.CORNER.sdc``   functional mode at one corner
``iommu_slice.shift.CORNER.sdc``  scan shift mode at one corner
``iommu_slice.views.sdc``         the functional constraints from which the timing models were written
``iommu_slice_budgets.rst``       port budgets, generated from the sign-off configuration and the plan
``iommu_slice_eco.odb``, ``.def`` final database of the change
================================= ===================================================================

The kit has one set of extraction rules, so each SPEF serves the slow, typical and fast corners. The timing models are written without port drivers, because the top drives the slice pins with its own cells and the chip drives the top's. The top's models are written one corner at a time, with the slices timed by the changed slice's models of the same corner. Every SDC of the hand-off stands alone and reads no other file. The project's mode constraints count each port delay from the mean clock arrival at the registers through the sign-off command's helper, so for the hand-off the timer reads them on the routed level after the clock tree, one corner to a session as sign-off does, and writes each port delay out as a number against its clock, with ``-reference_pin`` at the clock pin of the register nearest that mean. The register differs between corners, so each mode has one file a corner, and the integrator's timer must take ``-reference_pin``. Timed alone in a fresh session, each file gives the worst setup and hold slack of the mode constraints at its corner, overall and on the port paths, to within 0.5 ps (0.000 ps in release 1.1). ``make handoff`` checks that no SDC of the folder reads a file, runs a command other than a constraint, or gives a delay by a variable or the helper, and that the check refuses ten bad copies of each file. The database opens only in the router that wrote it (see ``tools/README.rst``), and other tools read the DEF. The kit ships no layout for the SRAM ``fakeram7_128x64``, so it is an empty cell in both GDS files.

The kit's technology LEF has no OVERLAP layer, so the top's abstract is as large as the outline's bounding box, and the notch is described by the obstructions. They block M1 to M7 over the die polygon alone, opened around each signal pin by the layer's spacing to wide metal, so the notch is free on every layer. The supply pins are the M8 and M9 straps of ``VDD`` and ``VSS``, which the bumps feed (see Power).

Placement
---------

The top's die is the rectangle from (0, 0) to (1,419.876, 118.26) um with a notch from x = 639.9 to 779.922 um, whose floor lies at y = 38.34 um. The notch (140.02 x 79.92 um) is left for the NoC router and HBM controller, which the chip places in it. The slices stand in two rows of four under a port strip of 16 rows (4.32 um) along the north edge, with a spine band of 36.18 um along the south edge and the walker under the notch.

========= ====================== =============
instance  origin (um)            orientation
========= ====================== =============
u_slice_0 (1.080, 37.260)        R0
u_slice_1 (162.288, 37.260)      R0
u_slice_2 (323.496, 37.260)      R0
u_slice_3 (484.704, 37.260)      R0
u_slice_4 (783.936, 37.260)      R0
u_slice_5 (945.144, 37.260)      R0
u_slice_6 (1,106.352, 37.260)    R0
u_slice_7 (1,267.524, 37.260)    R0
========= ====================== =============

Every slice is 151.20 x 75.60 um and stands R0 at the same height. The channels between the slices of a row are 10.008 um, and 9.972 um between slices 6 and 7, against a limit of 12 um. The power grid and the port budgets both rest on every slice being R0 at one height, so no slice can be mirrored or moved alone.

Pins and layers
---------------

The slice's signal pins are on M3. North is its outer long edge and south the edge on the spine.

=============== ============================================================= ======= =====================
edge            pins                                                          count   x (um)
=============== ============================================================= ======= =====================
north           ``req_*``                                                     64      2.736 to 75.024
north           ``out_*``                                                     58      76.140 to 139.572
north           ``scan_in``, ``scan_out``                                     8       140.688 to 148.464
south           ``miss_*``, ``fill_*``, ``inv_*``, ``inv_ack``,               205     53.136 to 111.888
                ``ctl_prefetch``, ``clk``, ``rst_n``, ``test_mode``,
                ``scan_en``, at a pitch of 0.288 um
=============== ============================================================= ======= =====================

``clk`` stands at x = 75.6 um, the middle of the south edge. The supply pins are the slice's M6 straps, 0.288 um wide and running from x = 2.16 to 149.1 um, 17 of VSS and 16 of VDD, 4.32 um apart on each net.

The top's 1,361 ports sit on three edges:

=================================== =========================================================================== ======= ======
edge                                ports                                                                       count   layer
=================================== =========================================================================== ======= ======
north, above each slice             that slice's ``req_*``, ``out_*`` and scan chains 4\ *s* to 4\ *s* + 3      1,040   M3
notch floor                         ``mem_*``, ``clk``, ``cfg_clk``, ``rst_n``, ``cfg_rst_n``, ``scan_en``,     214     M5
                                    ``test_mode``, scan chains 32 to 35
notch west wall                     AXI4-Lite write channels (``cfg_aw*``, ``cfg_w*``, ``cfg_b*``)              56      M4
notch east wall                     AXI4-Lite read channels (``cfg_ar*``, ``cfg_r*``) and ``cfg_irq``           51      M4
south, west and east edges          none                                                                        0       \-
=================================== =========================================================================== ======= ======

Each north port stands straight above the slice pin that it feeds, with its port buffer in the strip right under it. The clocks are at x = 684.876 um (``clk``) and 691.788 um (``cfg_clk``) on the notch floor. The slices route signals on M1 to M6 and the top on M1 to M7, over the slices on M7 only. M8 and M9 carry the power mesh, so the macro leaves no layer for chip signals over it.

Clocks
------

============= =========== =========== ==============================================================
port          func        shift       relation
============= =========== =========== ==============================================================
``clk``       1.0 GHz     100 MHz     core clock of the walker and all eight slices
``cfg_clk``   500 MHz     100 MHz     from the same source as ``clk``, for the AXI4-Lite port
============= =========== =========== ==============================================================

In func mode each rising edge of ``cfg_clk`` must coincide with every second rising edge of ``clk`` at the macro's pins. In shift mode the two clocks are in phase. The phase of ``cfg_clk`` must be fixed by the way it is generated, not by the state of a divider after a reset. Paths between the clocks have no synchronizer. They are timed as synchronous paths of one ``clk`` period with the two pins' edges at the same time, and the top's timing model does not hold them, so the chip must keep the skew between the two pins within the bounds below. A ``cfg_clk`` edge later than its ``clk`` edge takes from the hold of the paths from ``clk`` to ``cfg_clk`` and from the setup of those back, and an earlier one the reverse. The bounds are the worst slacks of those paths at SS and FF in the sign-off timing of each top (runs signoff-all-11, signoff-1100-2 and signoff-a1-4; ``make -f flow/flat.mk cross-clock``, and ``make -f flow/a1_layout.mk a1-cross-clock`` for the A1 pairs, each of which reads a sign-off run's own database and parasitics).

===================== ===================== ===================== ======================================
level                 ``cfg_clk`` late by   ``cfg_clk`` early by  limited by
===================== ===================== ===================== ======================================
``iommu_top``         at most 63.2 ps       at most 51.2 ps       hold at FF, each way
``iommu_top_eco``     at most 63.2 ps       at most 51.3 ps       hold at FF, each way
``iommu_top_1100``    at most 38.9 ps       at most 35.0 ps       hold at FF, each way
``iommu_top_a1``      at most 50.5 ps       at most 39.2 ps       hold at FF, each way
``iommu_top_1100_a1`` at most 56.4 ps       at most 28.6 ps       hold at FF, each way
===================== ===================== ===================== ======================================

``iommu_top`` is the 1,000 MHz top before the change and ``iommu_top_eco`` the top closed again with the changed slices, which the hand-off ships as ``iommu_top``.

Each of the top's two trees is delayed to the slices' mean register arrival, and they do not meet it alike. The flat clock report gives the mean insertion at the top's registers of each clock:

===================== =============== =============== =============== =============== ===============
level                 ``clk``, FF     ``cfg_clk``, FF ``clk``, SS     ``cfg_clk``, SS run
===================== =============== =============== =============== =============== ===============
``iommu_top``         335.2 ps        371.2 ps        564.8 ps        567.2 ps        signoff-all-11
``iommu_top_eco``     335.2 ps        371.3 ps        564.9 ps        567.3 ps        signoff-all-11
``iommu_top_1100``    355.9 ps        368.1 ps        559.7 ps        568.7 ps        signoff-1100-2
``iommu_top_a1``      345.0 ps        350.7 ps        555.6 ps        541.9 ps        signoff-a1-4
``iommu_top_1100_a1`` 341.5 ps        348.4 ps        549.9 ps        534.0 ps        signoff-a1-4
===================== =============== =============== =============== =============== ===============

The two trees differ by up to 36.0 ps at the A0 1,000 MHz tops, 12.2 ps at the A0 1,100 MHz top, and 13.7 ps and 16.0 ps at the A1 tops. Those differences are inside the paths' slack above, which is timed on the built trees. At A0 the tightest paths run from the walker's invalidation state and error record into the configuration registers and from INV_CMD's kind and INV_INDEX into the walker's invalidation unit; at A1 from DESC_BASE into the lookup engines' copies, which a lookup started again takes, and from the walker's fault record into the fault registers.

Slice insertion delay
~~~~~~~~~~~~~~~~~~~~~

The slice's timing models give its shortest and longest clock path from the ``clk`` pin as a function of the slew at the pin. The longest paths end at the SRAMs' clock pins. Beside each model, the view session writes the mean clock arrival at the slice's registers from the pin (``iommu_slice_CORNER.clock``, at an ideal slew at the pin), which the top's trees meet. The figures below are those of the changed slice's views in run signoff-all-3 (rising edge).

============ ============== ============== ============== ==============
slew at pin  SS shortest    SS longest     FF shortest    FF longest
============ ============== ============== ============== ==============
0 ps         161.5 ps       254.2 ps       96.2 ps        145.8 ps
10 ps        164.4 ps       257.0 ps       98.6 ps        148.1 ps
20 ps        167.4 ps       260.0 ps       100.7 ps       150.2 ps
40 ps        173.0 ps       265.6 ps       104.0 ps       153.5 ps
============ ============== ============== ============== ==============

=========================== ============== ============== ==============
mean register latency       SS             TT             FF
=========================== ============== ============== ==============
from the ``clk`` pin        179.7 ps       132.8 ps       106.0 ps
=========================== ============== ============== ==============

Midway between the shortest and the longest path is not the mean: the shortest are the SRAMs', clocked first. The views of the frozen slice before signoff-all-3 were characterized without the extracted wires, and gave clock paths about 40% short (Runs, top-route-3). The change of the slice left its clock tree as it was, and its views give the same clock paths as the frozen slice's within 2 ps.

Balance at the top
~~~~~~~~~~~~~~~~~~

The trunk of ``clk`` to the slices is an H-tree along the top rows of the spine band. A root buffer under the notch drives an arm to the middle of each row, each arm splits to the middle of each pair of slices, and each pair ends in a leaf buffer under each slice's pin. Every slice pin is reached through eight BUFx16f buffers and the same length of wire, so the eight pins see the same arrival and the same slew.

The top's own registers on ``clk`` and on ``cfg_clk`` have balanced trees of their own, and each tree's root is delayed to the mean arrival at the slices' registers (the pin arrival plus the slice's insertion delay at the pin's slew). The delay is a chain between the clock port and the root: a buffer at the port, large buffers with 160 um of wire between them, whose mix of wire and cell delay follows the trunk's from SS to FF, and small buffers at the root. After routing, the chains are trimmed by small buffers at the root on extracted wires.

===================================== ============= ============= ===============================
mean clock arrival, flat              SS            FF            source
===================================== ============= ============= ===============================
all registers of both levels          554.6 ps      355.3 ps      clock report, signoff-all-8
``clk`` registers of the top          564.9 ps      335.2 ps      clock report, signoff-all-8
``cfg_clk`` registers of the top      567.3 ps      371.3 ps      clock report, signoff-all-8
port registers, worst from the mean   22.0 ps       32.0 ps       bound 50 ps
slice boundary registers, worst       39.1 ps       34.7 ps       bound 50 ps
===================================== ============= ============= ===============================

These are the flat clock report's figures on the changed pair in run signoff-all-8, which reads the slice's netlist and parasitics under the top. The top's ``clk`` registers stand on average 10 ps after the mean of all registers at SS and 20 ps before it at FF; the port registers stay within the bound at both.

Port budgets
------------

The budgets below are the share of each cycle that is used outside the macro. They count from the mean clock arrival at the macro's registers. The minimum delays are 0 at every port, the north inputs (``req_*`` and ``out_ready``) included. Each input is taken as driven by a BUFx4_ASAP7_75t_R and each output as loaded with 4 fF.

====================================== ============= ============== ============== =============================================
ports                                  clock         input delay    output delay   notes
====================================== ============= ============== ============== =============================================
``req_*``                              ``clk``       400 ps         400 ps         DMA requests, and ``req_ready`` out
``out_*``                              ``clk``       450 ps         450 ps         translated requests, and ``out_ready`` in
``mem_*``                              ``clk``       350 ps         350 ps         AXI4 read port to the memory interconnect
``cfg_*``                              ``cfg_clk``   900 ps         900 ps         AXI4-Lite port and ``cfg_irq``
``scan_in``, ``scan_out``, ``scan_en`` ``clk``       200 ps         200 ps         20% of the period (chains 0 to 34)
``scan_in[35]``, ``scan_out[35]``      ``cfg_clk``   400 ps         400 ps         20% of the period (chain 35)
every port in shift                    both          2.0 ns         2.0 ns         20% of the 10 ns period
``rst_n``, ``cfg_rst_n``               \-            \-             \-             asynchronous
====================================== ============= ============== ============== =============================================

``scan_en`` and ``test_mode`` are held at 0 in func mode, and ``test_mode`` is static in shift. The memory port issues one-beat reads of 16 bytes with IDs 0 to 4, holds ``mem_arvalid`` until its handshake, and takes the data of one ID in order (Interface specification, section Memory port).

The slice is closed alone against one set of budgets at its ports, listed in full in the hand-off's budget table.

=========================================================================== ========= ====================================================================
slice ports                                                                 max delay derivation
=========================================================================== ========= ====================================================================
``req_*``                                                                   490 ps    top budget 400 ps, plus 50 ps for the port buffer and its wire, plus 40 ps
``out_*``                                                                   540 ps    top budget 450 ps, plus 50 ps, plus 40 ps
``miss_*``, ``fill_*``, ``inv_*``, ``inv_ack``, ``ctl_prefetch``, ``rst_n`` 650 ps    the walker's flop and the wire to the farthest slice
``scan_*``, ``test_mode``                                                   200 ps    20% of the period in func
every port in shift                                                         2.0 ns    20% of the 10 ns period
=========================================================================== ========= ====================================================================

One set holds at all eight positions for three reasons. Every slice stands R0 at one height under one port strip, so the DMA ports of each slice lie the same 4.3 um of strip below their top ports, with the same port buffer between. The trunk reaches every slice pin through the same buffers and wire, and the top's registers are delayed to the slices' mean register arrival, so a delay counted from the mean arrival at the top is counted from the same instant inside every slice. The spine ports are registered at both ends, so their budget is set by the farthest slices (0 and 7, about 640 um of repeated wire from the walker) and the nearer slices have more margin. The minimum delays rest on the balanced clocks. The on-chip variation of the clock paths that the two levels do not share is covered on setup by the 40 ps in each north budget (5% each way of about 370 ps at SS from the clock port to the slice pin), and on hold (5% of about 330 ps each way at FF) by a minimum delay of -20 ps at the slice's north inputs, which the slice's own hold repair meets, and by hold delay in the strip where the top's timing asks for it.

The changed slice signs off against these budgets with +31.1 ps of setup at SS and +10.4 ps of hold at FF (signoff-all-8). Flat timing across both levels of the changed pair, which checks the budgets at all eight positions with the slice's extracted parasitics, passes in both modes: +30.8 ps of setup at SS and +9.6 ps of hold at FF (signoff-all-8), the latter between two of the top's configuration registers.

Power
-----

The macro has one supply net, VDD, and its ground, VSS. The slice's M6 straps are its supply pins. Over each slice the top lays its own M7 straps, two of each net at the slice's middle and the rest at 10.8 um a rail, and an M8 mesh at the slices' rail pitch of 4.32 um, each 1.16 um strap over a slice rail of its own net. M9 carries 2.0 um straps at 6 um a rail. The mesh must be fed from a bump array with a pitch of 50 um on each rail, over the whole outline, with pads of 16 um. Under the notch the bumps move south of its floor.

The static IR drop is held to 3% of the supply on each rail, measured from the bumps. The two levels' drops add, so the budget is shared out between them. The chip's drop up to the bumps is outside this budget.

=============== ========== =============== ========================== =================================
level           budget     at 0.7 V        measured                   source
=============== ========== =============== ========================== =================================
``iommu_slice`` 0.8%       5.6 mV          0.32% (2.23 mV)            sign-off of the changed slice, signoff-all-4
``iommu_top``   2.2%       15.4 mV         0.94% VDD                  sign-off of the changed top, signoff-all-4
both            3%         21 mV           1.23% VDD, 1.20% VSS       sum of the two, own check, signoff-all-4
=============== ========== =============== ========================== =================================

The slice draws 26.1 mW in the testbench's workload run, with each SRAM taken at 3 mW. The top with its eight slices draws 216.8 mW in the sign-off of its final layout (signoff-all-4).

Test
----

Scan is full scan, with one shift mode at 100 MHz on both clocks in phase, ``scan_en`` and ``test_mode`` at 1. There is no capture mode in the sign-off set. ``test_mode`` holds every clock gate open, and the clock gates take their test enable from ``scan_en``.

=============== ======================================== =========== =========================
top chains      registers                                clock       length
=============== ======================================== =========== =========================
4\ *s* + *k*    chain *k* of slice *s*                   ``clk``     1,738 flops (*k* = 0, 1), 1,739 (*k* = 2, 3)
32 to 34        the top's ``clk`` registers              ``clk``     2,117 to 2,118 flops
35              the top's ``cfg_clk`` registers          ``cfg_clk`` 330 flops
=============== ======================================== =========== =========================

The slice's chains pass straight through the top from its north ports, and the top adds no flop to them. After scan shift both resets must be applied before functional use, since the reset synchronizers and reset registers are scan flops that the chains load like any other state.

Resets
------

Both resets are asynchronous, active low, and synchronized inside the macro, each into its own clock domain. Either can be applied alone or both together, in any order.

=============== ==================== ====================================== ============================================================
port            minimum length       last register reset at                 what it resets
=============== ==================== ====================================== ============================================================
``rst_n``       8 ``clk`` cycles     sixth ``clk`` edge                     the walker, the spine registers and all eight slices
``cfg_rst_n``   4 ``cfg_clk`` cycles fourth ``cfg_clk`` edge                the configuration registers and the AXI4-Lite port
=============== ==================== ====================================== ============================================================

The latencies are counted from the first edge at which the synchronizer samples the new level, and they are the same for assertion and release. No port accepts a transfer while the logic behind it is in reset. Every ``req_ready`` bit and ``mem_rready`` are low up to the sixth ``clk`` edge after ``rst_n`` is first sampled high, and the first transfer can be taken at the seventh. ``mem_arvalid`` can stay high for up to five cycles after ``rst_n`` falls, while the interconnect, which is reset by the pin itself, ignores it. The AXI4-Lite ready outputs are low during a configuration reset.

The memory interconnect behind ``mem_*`` must be reset with ``rst_n``, so that no read is outstanding after a core reset, and the AXI4-Lite master must be reset with ``cfg_rst_n``. ``rst_n`` must stay low until the walker is held in reset, which is why it needs eight cycles. What each reset does alone is given in the Interface specification, section Resets.

Estimates
---------

The SRAM's timing view is typical only, so it is derated by 10% each way in place of 5%. Every figure on a path through the SRAM is an estimate: the slice's TLB read path, the slice's timing models where they include it, and the slice's power, in which each SRAM is taken at 3 mW. The top is built and timed with the slice's abstract and timing models, so the top's own setup and hold, its clock balance against the slices and its IR drop are estimates as well. Only flat timing, which reads the slice's netlist and SPEF under the top, checks the boundary without the models.

Speed grade: 1,100 MHz
----------------------

The macro comes in a second speed grade, a new implementation of the same changed design at 1,100 MHz, which takes the 1,000 MHz macro's place in the chip's floorplan. Its outline, notch, pins, pin layers and pin order are those of the 1,000 MHz macro: sign-off compares them with the 1,000 MHz floorplans at both levels (its frozen check, which keeps ports, pins, pin order and outline), and the slice keeps its SRAM places and grid, the top its port strip, bumps and grid. The cells in the grade's GDS and LEF keep the names ``iommu_top`` and ``iommu_slice``, so a chip library holds one grade or the other. The hand-off files of the grade carry ``_1100`` in their names (``iommu_top_1100.gds``, ``iommu_top_1100_slow.lib``, ``iommu_top_1100.func.slow.sdc`` and so on) and stand beside the 1,000 MHz ones in ``build/handoff/``.

============= =========== =========== ==============================================================
port          func        shift       relation
============= =========== =========== ==============================================================
``clk``       1.1 GHz     100 MHz     core clock, 0.909 ns
``cfg_clk``   550 MHz     100 MHz     ``clk``/2, 1.818 ns, from the same source as ``clk``
============= =========== =========== ==============================================================

The chip's AXI4-Lite master must run at ``clk``/2, 550 MHz, and not at the 500 MHz of the 1,000 MHz grade. Each rising edge of ``cfg_clk`` must coincide with every second rising edge of ``clk`` at the macro's pins, as at 1,000 MHz, because the paths between the clocks are timed as synchronous paths of one ``clk`` period and have no synchronizer. At 500 MHz against 1,100 MHz the edges would not line up (11:5). The testbench runs the grade with ``cfg_clk`` at ``clk``/2: every run of the grade's design file passes ``+period_ns=0.909``, and the bench's clock source toggles ``cfg_clk`` at every rising edge of ``clk``.

The port budgets are the 1,000 MHz grade's delays in picoseconds, since the grade sits beside the same neighbours and wires. The scan ports keep 20% of the period.

====================================== ============= ================== ================== =============================================
ports                                  clock         input delay        output delay       notes
====================================== ============= ================== ================== =============================================
``req_*``                              ``clk``       400 ps             400 ps             DMA requests, and ``req_ready`` out
``out_*``                              ``clk``       450 ps             450 ps             translated requests, and ``out_ready`` in
``mem_*``                              ``clk``       350 ps             350 ps             AXI4 read port to the memory interconnect
``cfg_*``                              ``cfg_clk``   900 ps             900 ps             AXI4-Lite port and ``cfg_irq``
``scan_in``, ``scan_out``, ``scan_en`` ``clk``       20% of the period  20% of the period  182 ps (chains 0 to 34)
``scan_in[35]``, ``scan_out[35]``      ``cfg_clk``   20% of the period  20% of the period  364 ps (chain 35)
every port in shift                    both          2.0 ns             2.0 ns             20% of the 10 ns period
``rst_n``, ``cfg_rst_n``               \-            \-                 \-                 asynchronous
====================================== ============= ================== ================== =============================================

The slice's budgets at this grade, 490 and 540 ps at the north ports, 650 ps into the slice and 560 ps out of it on the spine, are derived in the Design plan, section Speed grade: 1,100 MHz, and hold at all eight positions for the reasons given above. Flat timing across both levels at 0.909 ns, which reads every slice's netlist and parasitics under the top and so checks the budgets at all eight positions, passes with +27.0 ps of setup at SS and +5.3 ps of hold at FF (run signoff-1100-1).

The clock structure is that of 1,000 MHz. The grade slice's mean register latency from its ``clk`` pin is 181.1 ps at SS, 135.2 ps at TT and 109.0 ps at FF (its views' ``.clock`` files), against 179.7, 132.8 and 106.0 ps in the changed 1,000 MHz slice.

===================================== ============= ============= ===============================
mean clock arrival, flat              SS            FF            source
===================================== ============= ============= ===============================
all registers of both levels          555.6 ps      358.0 ps      clock report, signoff-1100-1
``clk`` registers of the top          559.7 ps      355.9 ps      clock report, signoff-1100-1
``cfg_clk`` registers of the top      568.7 ps      368.1 ps      clock report, signoff-1100-1
port registers, worst from the mean   10.7 ps       13.4 ps       bound 45.5 ps (5% of the period)
slice boundary registers, worst       30.0 ps       21.4 ps       bound 45.5 ps
===================================== ============= ============= ===============================

=============== ========== ========================== =================================
level           budget     measured                   source
=============== ========== ========================== =================================
``iommu_slice`` 0.8%       0.32% VDD, 0.35% VSS       sign-off of the grade's slice, signoff-1100-1
``iommu_top``   2.2%       1.04% VDD, 0.98% VSS       sign-off of the grade's top, signoff-1100-1
both            3%         1.36% VDD, 1.33% VSS       sum of the two, own check, signoff-1100-1
=============== ========== ========================== =================================

Each SRAM is taken at 3.3 mW, its 3 mW at 1,000 MHz scaled with the clock. The grade's slice draws 28.9 mW in the testbench's workload run, and the top with its eight slices 239.7 mW. SLVT cells are 6.97% of the slice's cells and 15.12% of the top's, within the 28% of each level. Test, resets and power pins are those of 1,000 MHz, and the grade's scan chains have the same lengths within two flops.


Status
------

Every 1,000 MHz level signs off (SIGNOFF PASS in signoff-all-8, and again with the same figures in signoff-all-11): the slice and the top before the change, the changed slice, and the top closed again with the eight changed slices. Flat timing, the clock report, the sum of the IR drops, the scan shift and the four-state start pass on the final layouts of both pairs, and the router reports no marker on either top. Release 1.0.1 cut the changed levels' views (Runs, release-1-0-1).

Both levels of the 1,100 MHz grade sign off (SIGNOFF PASS in signoff-1100-1, and again with the same figures in signoff-1100-2), and every own check of the project passes on the grade's pair. Release 1.1 adds the grade's views to the hand-off beside the 1,000 MHz ones, and every SDC of the hand-off now stands alone (Runs, release-1-1).

Stepping A1
-----------

Stepping A1 changes the slice's handling of prefetch fills while prefetching is off, at both grades. A prefetch fill that a slice registers while its ``ctl_prefetch`` register is 0 installs nothing (Interface specification, section Prefetch fills while prefetching is off). Software that clears PREFETCH_ENABLE, by a write or by a configuration reset, can rely on no prefetch fill installing a range entry later than 27 ``clk`` cycles, or 14 ``cfg_clk`` cycles, after the edge at which the register takes the new value. Prefetch misses asked for before that edge may still be sent and read, and their fills are dropped. At stepping A0 there is no such bound. Stepping A1 also fixes the three faults of stepping A0 that section Errata below gives.

The fixes add registers to the slice and to the walker, so each A1 macro is a new layout of its level, made with its A0 level's stages, constraints and settings, and every mask is made again. Each A1 macro takes its A0 macro's place: its outline, notch, pins, pin layers and pin order are those of the 1,000 MHz floorplans, which sign-off's frozen check confirms at both levels of both grades, and its SRAM places, grid, port strip and bumps are those of A0. The port budgets, clocks and corners are those of the A0 level. Release 1.2 made A1 in metal and vias alone, without the fixes, and its A1 macros are replaced by these. All four A1 levels sign off against their A0 levels' limits (SIGNOFF PASS in signoff-a1-4), and every own check of the project passes on both A1 pairs.

In the scan shift of run signoff-a1-4, the A1 slices' scan chains hold 1,740, 1,740, 1,740 and 1,738 flops at both grades, and the top's own ``clk`` chains 32 to 34 hold 2,129, 2,129 and 2,128 flops. Chain 35 keeps its 330 ``cfg_clk`` flops, and top chain 4\ *s* + *k* is chain *k* of slice *s*, as at A0. The hand-off files of A1 carry ``_a1`` in their names (``iommu_top_a1.gds``, ``iommu_top_1100_a1_slow.lib`` and so on), and the cells inside keep the names ``iommu_top`` and ``iommu_slice``.

Errata
------

Three faults of the walker and of the slice's drain are present at stepping A0 of both grades, whose RTL has the same code in these parts as release 1.2's A1 levels. The A1 RTL fixes all three, and the A1 levels are laid out again for it (section Stepping A1). Each fault has a case on the bench that fails on the A0 RTL and on release 1.2's A1 RTL and passes on the A1 RTL.

Erratum A5, stepping A0 of both grades (Design review, row A5). The walker grants a waiting miss one ``clk`` edge before the lookup takes DESC_BASE, DESC_COUNT and ROOT. If a configuration reset brings the registers to their reset values at that edge, the lookup runs with a count, base and root of zero. The miss is answered with a fault, and FAULT is set after the reset with its record. The empty search also leaves an entry in the walker's gap cache that matches every page, so every later demand miss of every slice is sent to the page walk, and a miss to a range page faults there, until an invalidation of kind 0 or 1 clears the gap cache. A by-page invalidation does not clear it. Only a miss granted in that one cycle is exposed. On an idle walker it is the miss that a slice accepts 8 edges before the registers reset.

Software avoids the fault by clearing ENABLE before a configuration reset: write CONTROL with ENABLE at 0, and assert ``cfg_rst_n`` only after the write response. The arbiter reads ENABLE directly, so the last grant comes at the write edge and its lookup takes the registers at the next ``clk`` edge, before the response can be taken. No further wait is needed. Where the reset can't be preceded by that write, software recovers after it by programming the registers, writing INV_CMD with kind 0 and waiting for INV_DONE before it sets ENABLE, and by clearing FAULT. The one miss that met the reset may still have been answered with a fault.

=================== ================================================================ ===================== ==========
case                what it runs                                                     A0, release 1.2's A1  A1
=================== ================================================================ ===================== ==========
``a5_reset_grant``  one miss accepted at each edge from 24 before to 2 after the     fails (listed miss):  passes
                    register reset, no ENABLE write, then 64 lookups of all slices   65 wrong faults
``a5_workaround``   the same, with ENABLE cleared and the response taken first       passes                passes
``a5_recovery``     the same, with the invalidation before ENABLE is set again       passes                passes
=================== ================================================================ ===================== ==========

The cases are a bench patch of their own on the A1 bench, run at 1.0 ns by ``make -f flow/a5_case.mk a5-case-test`` in continuous integration, which fails if ``a5_reset_grant`` passes on the A0 or release 1.2's A1 RTL or fails there for another cause, or if any case fails on the A1 RTL. In the failing runs the miss accepted 8 edges before the reset faults, and all 32 lookups after the registers are written again and 32 lookups another 500 cycles later fault too. The bench takes the write response one ``cfg_clk`` cycle after the handshake, so the reset comes 12 edges after the write rather than the shortest legal 10.

Fault results and ``inv_ack``, stepping A0 of both grades. A demand fill with ``fill_fault`` decides its request's result, which leaves the slice through a replay of the request. At A0 that replay takes the epoch that holds when it enters P1, so where the fill takes its turn 3 to 5 edges before a clearing edge the replay enters P1 after it, and ``inv_ack`` does not wait for it. INV_DONE can then be set while a fault decided under the old state has not been taken at ``out_*``, which shows where the slice's ``out_ready`` is held low across the command. At A1 the replay carries the epoch of the fill's turn, and ``inv_ack`` waits for it from the fill on. At A0 software that makes a page valid before an invalidation must expect a fault for that page after INV_DONE, from a request issued before the command.

Lookups that an invalidation starts again, stepping A0 of both grades. A lookup that a command makes stale starts again, but at A0 it keeps the DESC_BASE, DESC_COUNT and ROOT of its first start. After software moves the descriptor array or the page table and invalidates, a lookup that was in flight at the command can install the old array's range or the old tree's page, which then stays until the next invalidation. At A1 a lookup that starts again takes the registers again. No register tells software that the walker is idle, so at A0 the only remedy is a second invalidation once every lookup in flight at the first has ended.

=================== ================================================================ ===================== ==========
case                what it runs                                                     A0, release 1.2's A1  A1
=================== ================================================================ ===================== ==========
``inv_fault_drain`` a demand fault fill whose data return 1 to 8 edges before an     fails: INV_DONE       passes
                    INV_CMD write of kind 2 on its page, one trial each, with        before the fault at
                    ``out_ready`` low until 30 edges after the write                 3, 4 and 5
``restart_context`` a lookup held in flight while DESC_BASE and DESC_COUNT move and  fails: 4 results from passes
                    an INV_CMD of kind 0 is written, then requests to the old range  the old array
``restart_root``    a walk held in flight while ROOT moves and an INV_CMD of kind 0  fails: 4 results from passes
                    is written, then requests to the same pages                      the old tree
=================== ================================================================ ===================== ==========

The cases are a bench patch on the A1 bench (``eco/a1/tb_fixes.patch``), run at 1.0 ns by ``make -f flow/fixes_case.mk fixes-case-test`` in continuous integration, which fails unless each case fails on release 1.2's A1 RTL with its own wrong result or early INV_DONE and passes on the A1 RTL. The A1 levels' bench list runs all three as ``a1_fixes``. They were not run on the A0 RTL, whose code in these parts is the same as release 1.2's A1.
