a1-build-1: stepping A1 of both grades, rewired from spares
===========================================================

``make -f flow/a1.mk a1-layout a1-slice`` was run for each grade on the released routed slices measured in a1-start, and ``make -f flow/a1_top.mk a1-top-gds`` then merged each released top with its A1 slice. Both grades needed one run each. No cell was added, removed, resized or moved, and the router left no marker.

The rewiring
------------

The stage took the three spares of group ``spare_1_0`` that the measurement chose, cut them from the group's tie net and connected them, and moved the eight fault-bit flops' data pins from the old data net to the tree's output. Eight nets changed pins, and the wires of the five that had wires were removed and routed again. The detailed router also moved the wires of neighbouring nets, all on M2 to M6 (mask check below).

.. code-block:: text

   1,000 MHz  a1: 8 nets touched, wires of 5 nets removed
              a1: every one of 183591 cells in place
   1,100 MHz  a1: 8 nets touched, wires of 5 nets removed
              a1: every one of 182982 cells in place

Timing of the rewired slices on extracted wires, from ``reports/a1_summary.txt``:

.. code-block:: text

   1,000 MHz  func  slow  setup    22.6 ps  tns      0.0 ps  hold   29.2 ps
              func  fast  setup   210.0 ps  tns      0.0 ps  hold   10.3 ps
              shift slow  setup  7265.3 ps  tns      0.0 ps  hold   29.2 ps
              shift fast  setup  7625.8 ps  tns      0.0 ps  hold   10.3 ps
              router markers 0
   1,100 MHz  func  slow  setup    22.6 ps  tns      0.0 ps  hold   27.4 ps
              func  fast  setup   131.2 ps  tns      0.0 ps  hold    6.1 ps
              shift slow  setup  7357.6 ps  tns      0.0 ps  hold   27.4 ps
              shift fast  setup  7666.8 ps  tns      0.0 ps  hold    5.3 ps
              router markers 0

The worst paths of both slices are those of the released layouts and do not pass the change. Through the change, the fault bit's data path has +208.9 ps at SS at 1,000 MHz (from +362.1 ps) and +119.1 ps at 1,100 MHz (from +241.9 ps), and its hold at FF rose to +64.3 ps and +68.5 ps. The slowest new path at 1,100 MHz runs from ``pin_q[3]`` through the old late-prefetch select, the AOI22 and the inverter 28 um away, and back to the slots.

.. code-block:: text

   a1_net_3   slow max  slack   119.1 ps  from u_fill.pin_q[3]$_DFF_P_/QN  to u_fill.g_slot[0].data_q[4]$_DFF_P_/D
   a1_net_3   fast min  slack    68.5 ps  from u_fill.pin_q[4]$_DFF_P_/QN  to u_fill.g_slot[5].data_q[4]$_DFF_P_/D

Equivalence and masks
---------------------

The rewired netlists were proved equal to the A1 RTL by the flow's equivalence check at both grades (``EQUIVALENT (exit 0)``). The mask-layer check compared each A1 GDS with its A0 GDS. At both levels of both grades the layers that differ are V1, M2, V2, M3, V3, M4, V4, M5, V5 and M6, all metal or via. The top's own layers do not differ, and its differences are those of the eight slice instances.

.. code-block:: text

   iommu_slice_a1       SUMMARY PASS 10 layers differ, all metal or via; 5.0 s
   iommu_top_a1         SUMMARY PASS 10 layers differ, all metal or via; 21.0 s
   iommu_slice_1100_a1  SUMMARY PASS 10 layers differ, all metal or via; 5.0 s
   iommu_top_1100_a1    SUMMARY PASS 10 layers differ, all metal or via; 22.0 s

The scan shift through 4 and 36 chains, the four-state start, the floorplan rules, utilization (54.31% and 54.47%), channels (10.008 um) and SLVT share (slice 0% and 6.97%, top 10.08% and 15.12%) passed on the A1 layouts as on the A0 layouts.

Not checked here
----------------

The tree at 1,000 MHz uses a NAND2 with both inputs on one net as an inverter and ties three inputs low, because the group's NOR2 and inverter went to the first change. A spare tied low adds only its input's load to the tie net. The sign-off figures of the four levels are recorded in the release record.
