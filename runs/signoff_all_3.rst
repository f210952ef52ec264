signoff-all-3: make signoff from a clean checkout after the fixes of top-route-3
=================================================================================

``SIGNOFF_RECORD=1 make signoff`` was run on a clean checkout of commit 4bf3b59, with its own build folder, on the shared machine. It rebuilt both levels to GDS (55 s for the slice, 481 s for the top), signed off the slice, and then ran the frozen top's sign-off and own checks side by side with the slice's engineering change and the top closed again with the changed slice. The rebuilt top gave the same fix-stage summary, line for line, as trial J of top-route-3.

.. code-block:: text

   pass  slice_gds (55 s)
   pass  top_gds (481 s)
   pass  slice_signoff (583 s)        SIGNOFF PASS iommu_slice: 27 passed
   pass  eco_sources, eco_designs
   pass  slice_eco (67 s)
   pass  slice_eco_test (4 s)
   pass  slice_eco_signoff (687 s)    SIGNOFF PASS iommu_slice_eco: 28 passed
   pass  top_eco (36 s)
   FAIL  top_signoff (3012 s)         SIGNOFF FAIL iommu_top: 27 passed; failed: gatesim
   pass  scan_shift, flat_timing, clock_report, ir_sum, xcheck, floorplan_slice, floorplan_top,
         utilization, channels, slvt_slice, slvt_top
   FAIL  top_eco_signoff (3156 s)     SIGNOFF FAIL iommu_top_eco: 28 passed; failed: gatesim
   pass  eco_flat_timing, eco_clock_report, eco_ir_sum, floorplan_slice_eco, floorplan_top_eco
   25 passed, 2 failed

Both top-level runs failed on one check, the gate-level simulation of the routed netlist, and passed every other (slack, electrical, clocks, drc, lvs, routing, ir, mutants, goals among them). The same check passed on the synthesized netlist, and on the routed netlist with its first seed; with the second, every test stopped at 3 ns:

.. code-block:: text

   final/test=traffic,seed=1 fails from seed2: %Error: miss_unit.sv:253: Assertion failed in
         iommu_tb.dut.u_u_slice_1.u_miss.credits_not_exceeded: 'assert' failed.

The simulation starts every flop from a random value. The reset synchronizer has no asynchronous reset, so its three stages, the spine's reset register and the slice's own reset register start random, and the RTL's checks armed on the first edge at which the reset read low. A random 0 followed by a random 1 armed them before the real reset arrived, on a random credit count. The layout of trial H (commit 7648507), with another placement of the same netlist and so another random start, had passed this check. The checks now arm once the reset has been low at six edges in a row (four on ``cfg_clk``), more than the random start can give and less than the minimum reset lengths (commit 1eb779c; only simulation-only blocks change, so the netlists are those of this run). The gate-level simulation alone was then run on this run's layouts with that commit, in the same checkout (``signoff run ... --only gatesim`` with an ``--out`` of its own):

.. code-block:: text

   iommu_top       PASS  gatesim      20 of 20 items passed, 134 s
   iommu_top_eco   PASS  gatesim      20 of 20 items passed, 137 s

A whole ``make signoff`` on that commit is a run of its own.

Figures
-------

================================ ================= ================= =================
figure                           signoff-all-2     signoff-all-3     signoff-all-3 ECO
================================ ================= ================= =================
commit                           59e4824           4bf3b59           4bf3b59
slice verdict                    SIGNOFF PASS      SIGNOFF PASS      SIGNOFF PASS
top verdict                      FAIL (slack)      FAIL (gatesim)    FAIL (gatesim)
slice setup, SS / hold, FF       +34.7 / +10.9 ps  +32.1 / +10.4 ps  +31.1 / +10.4 ps
top setup, SS (worst)            -13.9 ps          +33.1 ps          +33.1 ps
top hold, FF (worst)             -2.7 ps           +0.1 ps           +0.1 ps
flat setup, func SS              -3.6 ps           +32.0 ps          +33.8 ps
flat hold, FF (both modes)       -6.5 ps           +0.1 ps           +0.1 ps
port skew, flat, SS / FF         31.8 / 32.0 ps    26.0 / 12.7 ps    26.0 / 12.6 ps
boundary skew, flat, SS / FF     33.7 / 32.3 ps    29.0 / 28.4 ps    29.0 / 28.4 ps
``cfg_clk`` to ``clk``, SS / FF  3.2 / 13.2 ps     5.9 / 1.7 ps      5.9 / 1.7 ps
top IR drop, VDD                 0.94%             0.94%             0.94%
IR drop, both levels, VDD / VSS  1.23 / 1.20%      1.23 / 1.20%      1.23 / 1.20%
slice utilization                54.25%            54.25%            54.31%
SLVT share, slice / top          0% / 12.9%        0% / 10.1%        \-
cells at synthesis, slice / top  17,474 / 18,961   17,434 / 18,937   17,752 / 18,937
ECO: cells added to the top      \-                \-                74 (fix stage)
================================ ================= ================= =================

The worst hold of the top, +0.1 ps at FF in sign-off and in flat timing, is a scan path inside the walker (``u_walker.u_west_fill.fill[28]`` to ``u_walker.g_queue[2].u_queue.arrival[14]``/SI). The changed slice keeps 99.99% of its cells in place (21,695 of 21,698), and its four new flops are on the scan chains. The top closed again with the changed slices has the frozen top's layout and the fix stage's 74 cells (the clock trim, the north ports' delay cells and the slew buffers).
