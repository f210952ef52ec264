signoff-all-4: make signoff from a clean checkout with the assertions' new arming
==================================================================================

``SIGNOFF_RECORD=1 make signoff`` was run on a clean checkout of commit a18de6d, which adds to signoff-all-3's commit only the RTL's simulation-only arming of its assertions (1eb779c) and records, with its own build folder, on the shared machine. The layouts, and every figure that signoff-all-3 recorded, came out the same, and ``runs/signoff.csv`` did not change.

.. code-block:: text

   pass  slice_gds (46 s)
   pass  top_gds (419 s)
   pass  slice_signoff (601 s)        SIGNOFF PASS iommu_slice: 27 passed
   pass  eco_sources, eco_designs
   pass  slice_eco (66 s)
   pass  slice_eco_test (4 s)
   pass  slice_eco_signoff (652 s)    SIGNOFF PASS iommu_slice_eco: 28 passed
   pass  top_eco (36 s)
   pass  top_signoff (3173 s)         SIGNOFF PASS iommu_top: 28 passed
   pass  scan_shift, flat_timing, clock_report, ir_sum, xcheck, floorplan_slice, floorplan_top,
         utilization, channels, slvt_slice, slvt_top
   pass  top_eco_signoff (3307 s)     SIGNOFF PASS iommu_top_eco: 29 passed
   pass  eco_flat_timing, eco_clock_report, eco_ir_sum, floorplan_slice_eco, floorplan_top_eco
   27 passed, 0 failed

Every level signs off, before and after the engineering change. Not applicable in each run: lock (the clean checkout has no locked limits beside it; in the working checkout the lock check passes for both levels), antenna (the kit's LEF has no antenna rule), rebuilt (no committed views), faults (none listed), record (figures written, not compared), frozen at the frozen levels, and levels at the slice levels.

The figures are those of signoff-all-3 (``runs/signoff_all_3.rst``, table Figures), whose layouts these are: slice setup +32.1 ps at SS and hold +10.4 ps at FF; top setup +33.1 ps and hold +0.1 ps; flat timing +32.0 ps setup at SS and +0.1 ps hold at FF on the frozen pair, +33.8 ps and +0.1 ps on the changed pair; flat port skew 26.0 ps at SS; IR drop 0.32% (slice), 0.94% (top), 1.23% summed on VDD; SLVT 0% and 10.1%; the changed slice keeps 99.99% of its cells in place.
