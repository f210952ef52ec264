slice-eco-1: late prefetch fills dropped, as an ECO on the closed slice
======================================================================

The change makes a prefetch fill that returns after an invalidation install nothing. The patched RTL adds a per-stream register ``late`` in each stream predictor and folds it into the fault bit of the fill buffer's slot data (``data_q[4]``), so that the fill takes its turn and is dropped. The ECO was made by ``make -f flow/eco.mk eco`` on the routed database of slice-signoff-1 (``build/slice/9_route.odb``), whose RTL and scripts stay as they are.

What was run
------------

The patched sources were synthesized with the script and settings of the frozen slice (17,547 cells against 17,478). The ECO stage then compared the two synthesized netlists by register name and the new netlist against the routed database by random values at every register, clock gate, SRAM pin and output. Points that random values could not tell apart, and whose cones differ in shape between the two syntheses, went to an SMT solver one by one.

.. code-block:: text

   compared points 7524, changed 12, alike only by the solver 45 of 45
   changed register u_fill.g_slot[0].data_q[4]        (and slots 1 to 7)
   changed register g_predictor[0].u_predictor.late    (and streams 1 to 3, new)
   cells added 50, spares taken 2, cells removed 1

The cones of the 12 changed registers were copied from the new netlist, reusing every net of the database that carries the same function. A spare flop (``spare_0_0_sdfhx1``) became ``g_predictor[3].u_predictor.late`` under that name, and a spare inverter served in its cone. One inverter was left without loads and removed. New cells were placed at the middle of their pins and legalized with every other cell locked. Repair changed 2 cells and 3 hold buffers, only the 84 nets with changed pins lost their wires, and the incremental global and detailed routes finished with no marker.

.. code-block:: text

   router markers 0
   slow  setup    24.8 ps  tns      0.0 ps  hold   38.3 ps
   fast  setup   193.6 ps  tns      0.0 ps  hold   10.5 ps
   FIGURE eco_cells_in_place_pct 99.99

The routed netlist is proved equal to the patched RTL (``EQUIVALENT (exit 0)``), and ``tests/eco/test_measure_in_place.sh`` shows the in-place measure fail at 92.01% on a copy of the final DEF with every tenth cell moved up a row.

Failures and fixes
------------------

A first trial on a stand-in change copied every point that random values could not tell apart, 45 of them, most of which synthesis had only rebuilt in another form. Their cones missed setup by 365 ps at placement, and repair that was free to size every cell met timing only by resizing 7,089 cells. Proving those points with the solver left the 12 real changes, and repair was then held to the cells of failing paths.

The first sign-off run failed on the record alone, since ``runs/signoff.csv`` had no row for the ECO:

.. code-block:: text

   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for iommu_slice_eco: run once with --record, and commit it
   SIGNOFF FAIL iommu_slice_eco (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

On that layout the spare flop still had its own name. Sign-off's equivalence paired it, but the equivalence check of the flow did not, and ended with no answer (``INCONCLUSIVE (exit 2)``, 8 points resting on a register without partner). The spare is now renamed to the register it holds. The layout was built again, the equivalence check passed, and sign-off with ``--record`` passed:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 96 s
   PASS  slack        36 of 36 items passed, 186 s
   PASS  equiv        6 of 6 items passed, 574 s
   PASS  drc          3 of 3 items passed, 1430 s
   PASS  mutants      2 of 2 items passed, 1608 s
   SIGNOFF PASS iommu_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Before and after
----------------

=============================== ================= =================
figure                          closed slice      after the ECO
=============================== ================= =================
standard cells                  21,726            21,775
cells added                     \-                51
cells removed                   \-                2
cells resized                   \-                2
cells moved                     \-                1
nets rerouted                   \-                158
cells in place                  \-                99.99%
setup slack, SS, func           +34.7 ps          +34.7 ps
hold slack, FF                  +10.9 ps          +11.0 ps
router markers, DRC markers     0, 0              0, 0
=============================== ================= =================

The counts of cells added to nets rerouted are those of sign-off's frozen check, which counts the renamed spare flop as removed and added. The slacks are sign-off's, and the SRAM's timing view is typical only, so the paths through it are estimates.

Unchecked
---------

A point that random values and the solver both leave open would be copied, which is safe but costs cells; none was left here. New flops are not stitched into a scan chain: their scan input reads their own data, so the chains and the scan shift simulation are those of the closed slice. The top has not been re-closed with the ECO's views.
