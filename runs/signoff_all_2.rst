signoff-all-2: make signoff from a clean checkout after the port strip and the new clocks
=======================================================================================

``SIGNOFF_RECORD=1 make signoff`` was run on a clean checkout of commit 59e4824, with its own build folder, on the shared machine. It rebuilt both levels to GDS (57 s for the slice, 161 s for the top), ran the sign-off command on the slice and then on the top, both with ``--record``, and then the project's own checks and the slice's engineering change. The rebuilt top gave the same fix-stage summary, line for line, as the scratch build that the flow was judged on, so the flow repeats at its fixed thread counts.

.. code-block:: text

   pass  slice_gds (57 s)
   pass  top_gds (161 s)
   pass  slice_signoff (691 s)      SIGNOFF PASS iommu_slice: 27 passed
   FAIL  top_signoff (3671 s)       SIGNOFF FAIL iommu_top: 27 passed; failed: slack
   pass  scan_shift (5 s)
   FAIL  flat_timing (28 s)         hold worst slack -6.5 ps (func and shift, FF)
   pass  clock_report (21 s)
   pass  ir_sum, xcheck, floorplan_slice, floorplan_top, utilization, channels, slvt_slice, slvt_top
   pass  eco_sources, eco_designs, slice_eco (99 s), slice_eco_test (5 s)

The top's failing items:

.. code-block:: text

   fail setup/func/SS: -0.013949 ns, u_walker.u_invalidation.inv_set[3]$_DFFE_PP_/QN to u_slice_0/inv_set[3];
        1 of 15189 endpoints miss
   fail hold/func/FF: -0.002744 ns, req_len[36] to u_slice_4/req_len[4]; 14 of 15187 endpoints miss
   fail hold/shift/FF: -0.002744 ns, req_len[36] to u_slice_4/req_len[4]; 14 of 15189 endpoints miss

Every other check of the top passes, among them electrical (a buffer at every port, no slew miss), ir (0.94% on VDD and 0.89% on VSS against 2.2%), clocks (port skew 14 ps at SS against 50), drc, lvs, routing (no marker, so the router's 642 markers at the notch walls are its own), mutants (28 of 30, the two survivors shown equivalent in the testbench's case list) and goals (die area 167,915 um2 against 168,000).

The setup miss is the invalidation bus's register for one bit, which the timing-driven placer left at x = 1,209 um beside the east row, so that its wire to slice 0 runs 1,130 um. The hold misses are north ports whose delay cells the fix stage judged with 2 ps of margin on the flow's extraction, which reads them up to 5 ps better than sign-off's. Flat timing misses on the same paths inside the slices, where hold reads a few picoseconds worse again. The clock report passes: the top's port registers lie within 32 ps of the mean and the slices' boundary registers within 34 ps, and ``cfg_clk`` meets ``clk`` within 3 ps at SS and 13 ps at FF.

================================ ================= ===================
figure                           signoff-all-1     signoff-all-2
================================ ================= ===================
commit                           213fb8a           59e4824
top verdict                      SIGNOFF OPEN      SIGNOFF FAIL (slack)
top setup, SS (worst)            -4.9 ps           -13.9 ps, 1 end
top hold, FF (worst)             -89.8 ps, 517     -2.7 ps, 14 ends
ports without a buffer           1,035             0
top IR drop, VDD / VSS           2.49 / 2.27%      0.94 / 0.89%
flat setup, func SS              -120 ps           -3.6 ps
flat hold, FF                    -60 ps            -6.5 ps
port skew, flat, SS              110 ps            32 ps
sum of IR drops, VDD             2.78%             1.23%
die area                         161,781 um2       167,915 um2
================================ ================= ===================

The figures of both levels were written to ``runs/signoff.csv`` by this run. The top's engineering change was not run here, since its make include was not yet part of the commit.

A trial after this run (scratch build top_exp9, not committed) took the driver of every bus that reaches both rows, and the cells before it back to their register, into the walker's region under the notch before the repeaters were planned, and raised the fix stage's hold margin to 10 ps. Its sign-off timing (``--only slack,electrical``) met setup at +27.3 ps, but missed hold at FF on 303 endpoints by up to 9.2 ps (``req_vaddr[258]`` to ``u_slice_5/req_vaddr[18]``) and the slew limit on 15 clock-gate test-enable pins (0.416 ns against 0.32), because the move also took the buffers of the ``scan_en`` tree, which reaches both rows. The trial was dropped. The register move needs to name the spine's registers rather than every driver of a two-sided net, and the north ports' hold margin needs its own setup check per cell.
