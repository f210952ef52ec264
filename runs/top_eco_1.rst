top-eco-1: the top closed again with the changed slice
=======================================================

The top was closed again with all eight slices of slice-eco-1, as a change on its own routed database. ``make eco-top`` (``flow/eco_top.mk``) copies the frozen top's routed database (``build/top/8_route.odb``) and the clock-tree stage's delay steps into ``build/eco/top``. It then runs the top's fix stage there through the top's own makefile, with the slice's abstract, timing views and GDS taken from ``build/eco/slice``. The fix stage trims each clock chain of the top to the slices' register arrival, which it computes from the slice's views, adds or removes hold delay on the north ports, and routes the nets that it touched. The GDS is merged with the changed slice's GDS. ``make eco`` runs the change of both levels, and ``make signoff`` runs both changes, their sign-off and the checks across both levels after the frozen levels.

What was run
------------

The change was made on the frozen top of commit 59e4824. The slice's change leaves its abstract as it was, and its timing views differ by at most 1.6 ps, on a few output arcs. The fix stage therefore took the same decisions as in the frozen top, and the final DEF is the frozen top's, byte for byte. Only the GDS differs, in the slice cell.

.. code-block:: text

   clk     trim +2 small buffers, aim 498.6 315.4 ps, routed 473.7 291.2 ps
   cfg_clk trim +2 small buffers, aim 498.6 315.4 ps, routed 470.6 304.1 ps
   north ports: 0 hold buffers taken out, 43 delay cells added
   slow  setup     9.5 ps  tns      0.0 ps  hold    7.4 ps
   fast  setup   267.1 ps  tns      0.0 ps  hold    1.2 ps

Sign-off was run as ``signoff run signoff/iommu_top_eco.toml -j 4 --record --out build/eco/signoff/iommu_top_eco``, in 75 minutes on a shared machine. The levels check reads the slice's run of slice-eco-1 from ``build/eco/signoff/iommu_slice_eco``. Flat timing and the clock report were run on the pair of changed runs with ``flow/flat.mk``.

Failures and fixes
------------------

The first run took the frozen top's final DEF as the start of the frozen check, which the check refused, since the change had left that layout as it was:

.. code-block:: text

   ERROR frozen       0 of 1 items passed, 45 s
           error run: frozen.start is the final layout itself

The start is now the DEF of the routed stage (``build/top/8_route.def``), which is the database that the change starts from. The check keeps the ports, pins, pin order and outline, and passed on 4 of 4 items. A second run, on a change made from the frozen top before commit 59e4824, was stopped once that top was rebuilt.

The third run fails on slack alone:

.. code-block:: text

   FAIL  slack        33 of 36 items passed, 1755 s
           fail setup/func/SS: -0.013949 ns (at least 0), u_walker.u_invalidation.inv_set[3]$_DFFE_PP_/QN
                to u_slice_0/inv_set[3]; 1 of 15189 endpoints miss, by 0.01395 ns in all
           fail hold/func/FF: -0.002744 ns (at least 0), req_len[36] to u_slice_4/req_len[4];
                14 of 15187 endpoints miss, by 0.01571 ns in all
           fail hold/shift/FF: -0.002744 ns (at least 0), req_len[36] to u_slice_4/req_len[4];
                14 of 15189 endpoints miss, by 0.01571 ns in all
   SIGNOFF FAIL iommu_top_eco (not signed off): 29 passed; failed: slack; not applicable: antenna, rebuilt, faults, record

These are the frozen top's own misses on the same layout, with the same figures as in signoff-all-2. The setup miss is one bit of the invalidation bus, whose register stands beside the east row, so its 12 spine repeaters to slice 0 arrive 14 ps late with the 5% derate. The hold misses are north request and scan inputs into the slices, whose delay cells the fix stage judges with 2 ps of margin on its own extraction. The change cannot mend them, because its layout is the frozen top's, and both fixes belong to the top's flow.

Flat timing misses on the same kind of paths: setup -3.3 ps at SS in the functional mode (``out_ready[7]`` to ``u_slice_7/u_egress.out_paddr[35]``, -15.2 ps in all), and hold -6.6 ps at FF in both modes (``req_vaddr[195]`` to ``u_slice_4/u_ingress.p0_vaddr[3]``, -164.9 ps in all). The clock report and the sum of the IR drops pass.

Before and after
----------------

==================================== ===================== =====================
figure                               frozen top            after the change
==================================== ===================== =====================
verdict                              SIGNOFF FAIL (slack)  SIGNOFF FAIL (slack)
setup slack, SS, func                -13.9 ps, 1 end       -13.9 ps, 1 end
hold slack, FF                       -2.7 ps, 14 ends      -2.7 ps, 14 ends
power                                216.25 mW             216.29 mW
static IR drop, VDD / VSS            0.94 / 0.89%          0.94 / 0.89%
sum of both levels' drops, VDD       1.23%                 1.23%
flat setup, func, SS                 -3.6 ps               -3.3 ps
flat hold, FF                        -6.5 ps               -6.6 ps
flat port skew, clk, SS              32 ps                 31.8 ps
cfg_clk against clk, SS / FF         3 / 13 ps             3.2 / 13.2 ps
router markers, DRC markers          642, 0                642, 0
die area                             167,915 um2           167,915 um2
==================================== ===================== =====================

The frozen top's figures are those of signoff-all-2, on the same layout. Sign-off's routing check finds none of the router's 642 markers at the notch walls. The top is timed by the slice's views as given, which rest on the SRAM's typical-only view, so the paths into the slices are estimates.

Unchecked
---------

The new flops of the slice's change are on no scan chain, so the scan shift simulation holds only for the frozen slice, and the floorplan check of the changed slice fails its scan rule on the four ``late`` flops. The DRC deck ran on 341 of the die's 1,704 windows, as sign-off draws them. The figures of this run were written to ``runs/signoff.csv`` by ``--record`` and taken out of it again, since the run did not pass.
