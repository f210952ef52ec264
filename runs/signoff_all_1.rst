signoff-all-1: make signoff from a clean checkout
=================================================

``make signoff`` was run on a clean checkout of commit 213fb8a, with its own build folder, on 8 cores. It rebuilt both levels to GDS (44 s for the slice, 97 s for the top), ran the sign-off command on the slice and then on the top, and then the project's own checks. The rebuilt layouts gave the same figures as the runs before them (top setup -4.87 ps, hold -89.8 ps at FF), so the flow repeats exactly at its fixed thread counts.

.. code-block:: text

   pass  slice_gds (44 s)
   pass  top_gds (97 s)
   pass  slice_signoff (604 s)      SIGNOFF PASS iommu_slice: 28 passed
   pass  top_signoff (2132 s)       SIGNOFF OPEN iommu_top (not signed off): 25 passed; open: ir, slack, electrical, record
   pass  scan_shift (4 s)
   FAIL  flat_timing (26 s)         hold worst slack -60.2 ps (shift, FF)
   FAIL  clock_report (14 s)
   pass  ir_sum (0 s)
   pass  xcheck (3 s)
   pass  floorplan_slice (3 s)
   pass  floorplan_top (19 s)
   FAIL  utilization (1 s)          51.35%, read from the placed layout
   pass  channels, slvt_slice, slvt_top
   12 passed, 3 failed

The top's mutant check, which failed in top-route-1 with the older testbench, passes here (28 of 30). Every item that the top fails stands in ``signoff/pending``, so its verdict is OPEN.

The utilization step was a fault of the script: it measured the placed layout against the routed window. It now reads the routed slice, which gives 54.25%. flat_timing and clock_report fail on the clock balance between the levels, as listed in ``signoff/pending``.
