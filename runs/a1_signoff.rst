Every level signed off again
============================

The locked A1 limits now hold each A1 level to its A0 level's limits, without the metal-only stepping's bounds of 0 cells added, removed, resized and moved, and the pending list is empty (commit 7eb25da). This record holds the runs that signed off every level again with them: the four A1 levels in one ``make signoff-a1``, and the A0 levels of both grades in ``make signoff`` and ``make signoff-1100`` on one commit, with the hand-off built from the same layouts.

Each run started from a clean checkout (``git clone`` of the development repository, the locked files copied in with ``rsync -rl --exclude pending``, ``git status`` clean) with ``build/`` a link to an empty folder under ``/var/cache``, and with ``SIGNOFF_RECORD=1``. The machine has 15 cores and 47 GB of memory and no swap. A top's sign-off held 9 to 14 GB in its own process, and its tools up to about 6 GB more, so no more than two top-level sign-offs ran at once: where a run reached its top's sign-off while two others were in progress, its script was stopped (SIGSTOP to the script's shell alone) after the slice's sign-off had begun and continued (SIGCONT) once a top's sign-off had ended. No sign-off run or tool was stopped; where a step's time below includes such a wait, the record says so.

signoff-a1-4
------------

``SIGNOFF_RECORD=1 make signoff-a1`` from a clean checkout of commit b7b2d9d, which holds the A1 limits of commit 7eb25da, the fix stage's buffer for a logic gate's slow net at the 1,000 MHz A1 top (commit 3c2857b) and the restart case's second descriptor array near the top of the address space. 40 of 40 steps passed, and all four A1 levels gave SIGNOFF PASS:

.. code-block:: text

   pass  a1_case (11 s)  a5_case (46 s)  fixes_case (6 s)  a1_gate_proof (14 s)
   pass  slice_1000 (113 s)  top_1000 (486 s)  slice_1100 (130 s)  top_1100 (291 s)
   SIGNOFF PASS iommu_slice_a1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS iommu_slice_1100_a1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS iommu_top_a1: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS iommu_top_1100_a1: 30 passed; not applicable: antenna, rebuilt, faults, record
   pass  top_signoff_1000 (6038 s)  top_signoff_1100 (6409 s)
   pass  scan_shift, xcheck, floorplan_slice, floorplan_top, utilization, channels, slvt_slice, slvt_top (both grades)
   pass  flat_timing, clock_report, ir_sum, cross_clock (both grades)
   40 passed, 0 failed

At the 1,000 MHz A1 top, electrical passed 13 of 13 items: the fix stage drove the net from ``scan_en`` and ``test_mode`` into the clock gates' test enables through a buffer, where run signoff-a1-3 had read 0.65 ns of slew at 13 of those pins. The 1,100 MHz A1 pair and both slices are the layouts of signoff-a1-3, built again unchanged (the same DEF), and gave its figures again. The mutant check passed at both tops; the mutant that had survived signoff-a1-3, the miss arbiter's copy of DESC_BASE held at 0 in bit 37, was drawn again and caught by ``a1_fixes``, and the two survivors that ``tests/cases/README.rst`` argues equivalent (replay queue slot 0 write, P0 slot number hold) survived as before.

========================= ============ ============ ============ ============
figure                    slice 1000   top 1000     slice 1100   top 1100
========================= ============ ============ ============ ============
setup slack, SS           +30.5 ps     +21.8 ps     +29.0 ps     +25.4 ps
hold slack, FF            +10.3 ps     +8.4 ps      +8.4 ps      +2.3 ps
cells at synthesis        17,640       19,464       17,838       19,878
utilization, routed       54.22%       \-           54.97%       \-
SLVT share                0%           8.69%        8.31%        11.34%
========================= ============ ============ ============ ============

Across both levels, flat timing gave +26.7 ps of setup at SS and +8.6 ps of hold at FF at 1,000 MHz, and +25.0 and +2.2 ps at 1,100 MHz. The port skew was 21.2 ps and 25.6 ps at FF (bounds 50 ps and 45.5 ps), and the IR sums 1.23% and 1.21% (VDD, VSS) and 1.36% and 1.33%. The scan chains hold 1,740, 1,740, 1,740 and 1,738 flops in each slice and 2,129, 2,129, 2,128 and 330 in the top's own chains, at both grades. The slack between ``clk`` and ``cfg_clk`` at the tops (``cross_clock``):

.. code-block:: text

   1,000 MHz
   SLACK FF min clk cfg_clk 50.5 ps u_walker.u_fault_hold.payload[2]$_DFF_P_/QN -> u_config.fault_source_stream[1]$_DFFE_PP_/D
   SLACK FF min cfg_clk clk 39.2 ps u_config.desc_base[26]$_DFFE_PP_/QN -> u_walker.g_engine[0].u_engine.lookup_desc_base[26]$_DFF_P_/D
   SLACK SS min cfg_clk clk 77.0 ps (setup at SS: 167.2 ps clk to cfg_clk, 126.4 ps back)
   1,100 MHz
   SLACK FF min clk cfg_clk 56.4 ps u_walker.u_fault_hold.payload[30]$_DFF_P_/QN -> u_config.fault_page[24]$_DFFE_PP_/D
   SLACK FF min cfg_clk clk 28.6 ps u_config.desc_base[34]$_DFFE_PP_/QN -> u_walker.g_engine[3].u_engine.lookup_desc_base[34]$_DFF_P_/D
   SLACK SS min cfg_clk clk 44.8 ps (setup at SS: 106.1 ps clk to cfg_clk, 158.5 ps back)

The flat clock report gave the mean insertion at the top's ``clk`` and ``cfg_clk`` registers as 345.0 and 350.7 ps at FF and 555.6 and 541.9 ps at SS at 1,000 MHz (13.7 ps apart at most), and 341.5 and 348.4 ps and 549.9 and 534.0 ps at 1,100 MHz (16.0 ps).

signoff-all-11
--------------

``SIGNOFF_RECORD=1 make signoff`` from a clean checkout of commit b609f30, which differs from b7b2d9d in the tools' README alone. Since signoff-all-10 the mode constraints' comments, the top's route and fix stages and their stage stamps had changed, with defaults that keep those stages as they were for every level but an A1 top. The script was held from the end of the slice's sign-off (15:31 UTC) to 16:22 UTC, while the A1 tops were signed off, so the step time of ``slice_signoff`` includes that wait; the sign-off's own checks took 1,307 s. 32 of 32 steps passed, and all four 1,000 MHz A0 levels gave SIGNOFF PASS:

.. code-block:: text

   pass  slice_gds (102 s)  top_gds (361 s)  slice_eco (83 s)  slice_eco_test (5 s)  top_eco (78 s)
   SIGNOFF PASS iommu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS iommu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS iommu_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS iommu_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   pass  top_signoff (4826 s)  top_eco_signoff (4437 s)  slice_eco_signoff (990 s)
   pass  scan_shift, flat_timing, clock_report, ir_sum, xcheck, floorplan_slice, floorplan_top, utilization, channels, slvt_slice, slvt_top
   pass  eco_flat_timing, eco_clock_report, eco_ir_sum, floorplan_slice_eco, floorplan_top_eco, scan_shift_eco, xcheck_eco, utilization_eco, slvt_slice_eco, slvt_top_eco
   32 passed, 0 failed

The slice, the top and the changed slice have the DEFs of the same levels built at commit a52a86c in the stopped runs of ``runs/a1_layout.rst`` (the changed top was not built there), and every level's figures are those of signoff-all-10: setup +32.1 and +20.6 ps and hold +10.4 and +0.9 ps at the slice and the top, +31.1 and +20.5 ps and +10.4 and +0.8 ps at the changed slice and top, flat timing +32.0 ps of setup and +9.6 ps of hold on the frozen pair and +30.8 and +9.6 ps on the changed one, port skew 32.0 ps at FF, the IR sums 1.23% and 1.20%. ``runs/signoff.csv`` was left as it was. The slack between the clocks at both tops, by ``make -f flow/flat.mk cross-clock`` on each top's sign-off run after it ended:

.. code-block:: text

   iommu_top
   SLACK FF min clk cfg_clk 63.2 ps u_walker.u_invalidation.active$_DFFE_PP_/QN -> u_config.irq_enable$_DFFE_PP_/D
   SLACK FF min cfg_clk clk 51.2 ps u_config.inv_kind[0]$_DFFE_PP_/QN -> u_walker.u_invalidation.inv_kind[0]$_DFFE_PP_/D
   SLACK SS min cfg_clk clk 51.6 ps (setup at SS: 158.9 ps clk to cfg_clk, 190.6 ps back; hold at SS clk to cfg_clk 186.9 ps)
   iommu_top_eco
   SLACK FF min clk cfg_clk 63.2 ps u_walker.u_invalidation.active$_DFFE_PP_/QN -> u_config.irq_enable$_DFFE_PP_/D
   SLACK FF min cfg_clk clk 51.3 ps u_config.inv_kind[0]$_DFFE_PP_/QN -> u_walker.u_invalidation.inv_kind[0]$_DFFE_PP_/D
   SLACK SS min cfg_clk clk 51.6 ps (setup at SS: 159.2 ps clk to cfg_clk, 190.7 ps back; hold at SS clk to cfg_clk 186.9 ps)

The flat clock report of the changed pair gave the mean insertion at the top's ``clk`` and ``cfg_clk`` registers as 335.2 and 371.3 ps at FF and 564.9 and 567.3 ps at SS, as in signoff-all-8.

Hand-off
--------

``make handoff`` reads the layouts of all three sign-off targets from one ``build/``, so it ran in a fourth clean checkout of commit b609f30, after the layout targets of those runs (``slice-gds``, ``slice-views`` and ``top-gds`` of both levels, the grade's ``grade-slice-gds``, ``grade-slice-views`` and ``grade-top-gds``, and ``a1-slice-gds``, ``a1-slice-views`` and ``a1-top-gds`` of both A1 grades; a first attempt without them stopped at the missing frozen top, as the make file's comment says). The folder holds 129 files and its manifest; the stand-alone constraints check passed (56 files stand alone, each refusing its 10 bad copies), and each written SDC timed again in a fresh session within 0 ps of its mode constraints. Every layout in that checkout has the DEF of the level that was signed off above, and its GDS equals the signed-off GDS once the libraries' and cells' date stamps are set aside (a record-by-record comparison of the eight levels that the hand-off ships: both changed 1,000 MHz levels, both grade levels and all four A1 levels).

signoff-1100-2
--------------

``SIGNOFF_RECORD=1 make signoff-1100`` from a clean checkout of commit b609f30, the commit of signoff-all-11. The script was held from the end of the grade slice's sign-off (16:13 UTC) to the end of the frozen top's sign-off of signoff-all-11 (17:41 UTC), so the step time of ``slice_signoff`` includes that wait; the sign-off's own checks took 1,363 s. 19 of 19 steps passed, and both levels gave SIGNOFF PASS:

.. code-block:: text

   pass  designs (0 s)  reference_slice (133 s)  reference_top (23 s)  slice_gds (146 s)  top_gds (434 s)
   SIGNOFF PASS iommu_slice_1100: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS iommu_top_1100: 30 passed; not applicable: antenna, rebuilt, faults, record
   pass  top_signoff (3072 s)
   pass  change_test, scan_shift, xcheck, floorplan_slice, floorplan_top, utilization, channels, slvt_slice, slvt_top
   pass  flat_timing, clock_report, ir_sum
   19 passed, 0 failed

Both layouts have the DEF of the grade's levels built at commit a52a86c, and the figures are those of signoff-1100-1: setup +26.1 and +25.1 ps and hold +6.1 and +5.3 ps at the slice and the top, flat timing +27.0 ps of setup and +5.3 ps of hold, the IR sums 1.36% and 1.33%. ``runs/signoff.csv`` was left as it was. The slack between the clocks at the top:

.. code-block:: text

   SLACK FF min clk cfg_clk 38.9 ps u_walker.u_error_hold.payload[37]$_SDFF_PP0_/QN -> u_config.error_record_address[31]$_DFFE_PP_/D
   SLACK FF min cfg_clk clk 35.0 ps u_config.inv_index[1]$_DFFE_PP_/QN -> u_walker.u_invalidation.inv_index[1]$_DFFE_PP_/D
   SLACK SS max cfg_clk clk 79.3 ps (setup; hold at SS: 130.6 ps clk to cfg_clk, 82.2 ps back; setup at SS clk to cfg_clk 174.0 ps)

The flat clock report gave the mean insertion at the top's ``clk`` and ``cfg_clk`` registers as 355.9 and 368.1 ps at FF and 559.7 and 568.7 ps at SS.
