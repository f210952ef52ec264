slice-signoff-1: the slice signs off
====================================

A whole sign-off run of the slice (``signoff run signoff/iommu_slice.toml --record``) on the layout of slice-route-3, with the testbench of commit ec10b2f, ended in SIGNOFF PASS. The run took 19 minutes on 4 cores, most of it in the mutants (1,124 s) and the gate-level simulations.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 22 s
   PASS  structure    6 of 6 items passed, 23 s
   PASS  design       14 of 14 items passed, 50 s
   PASS  placement    4 of 4 items passed, 56 s
   PASS  equiv        6 of 6 items passed, 57 s
   PASS  lvs          7 of 7 items passed, 88 s
   PASS  crossings    2 of 2 items passed, 97 s
   PASS  grid         7 of 7 items passed, 126 s
   PASS  parasitics   3 of 3 items passed, 341 s
   PASS  electrical   13 of 13 items passed, 341 s
   PASS  corners      11 of 11 items passed, 341 s
   PASS  slack        36 of 36 items passed, 342 s
   PASS  routing      6 of 6 items passed, 348 s
   PASS  coverage     3 of 3 items passed, 485 s
   PASS  macros       7 of 7 items passed, 492 s
   PASS  bench        12 of 12 items passed, 493 s
   PASS  constrained  19 of 19 items passed, 512 s
   PASS  exceptions   3 of 3 items passed, 513 s
   PASS  clocks       10 of 10 items passed, 513 s
   PASS  sdc          20 of 20 items passed, 514 s
   PASS  rtl          6 of 6 items passed, 705 s
   PASS  power        3 of 3 items passed, 883 s
   PASS  ir           2 of 2 items passed, 956 s
   PASS  drc          3 of 3 items passed, 975 s
   PASS  gatesim      18 of 18 items passed, 995 s
   PASS  mutants      2 of 2 items passed, 1124 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS iommu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=============================== ==========
figure                          value
=============================== ==========
setup slack, SS, func           +34.7 ps
hold slack, FF, func and shift  +10.9 ps
clock latency (mean, SS)        187 ps
clock skew                      17.8 ps
port-register skew              8.7 ps
clock slew at typical           32.6 ps
routed utilization              54.2%
static IR drop                  0.32%
power (workload)                26.2 mW, 23.3 of it the SRAMs at 3 mW each
router markers, DRC markers     0, 0
line and branch coverage        100%, 100%
mutants caught                  30 of 30, 20 of 20 in control logic
=============================== ==========

The SRAM's timing view is typical only, so the paths through it and its power are estimates. The kit has no antenna rules (antenna N/A) and no layout of the SRAM, which the decks take as a black box.
