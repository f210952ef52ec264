Release 1.2: stepping A1 of both grades
=======================================

Release 1.2 adds stepping A1, a change of the slice's function in metal and vias only, at both grades: ``iommu_slice_a1`` and ``iommu_top_a1`` from the changed 1,000 MHz pair, and ``iommu_slice_1100_a1`` and ``iommu_top_1100_a1`` from the 1,100 MHz pair. The A0 levels of both grades stay as released.

signoff-all-10: make signoff again
----------------------------------

``SIGNOFF_RECORD=1 make signoff`` was run whole from a clean checkout of commit 225288c, with the lock copied in. Beside it ran only the sign-offs of the two A1 slices and smaller work, and no other top-level sign-off. It passed 32 of 32 steps in 1 h 46 min, and each of the four 1,000 MHz levels passed in one whole run. The recorded figures of ``runs/signoff.csv`` came out unchanged.

.. code-block:: text

   pass  top_signoff (4476 s)
   pass  top_eco_signoff (4393 s)
   SIGNOFF PASS iommu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS iommu_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS iommu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS iommu_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   32 passed, 0 failed

============================== ============ ============ ============== ==============
figure                         slice        top          changed slice  changed top
============================== ============ ============ ============== ==============
setup slack, SS                +32.1 ps     +20.6 ps     +31.1 ps       +20.5 ps
hold slack, FF                 +10.4 ps     +0.9 ps      +10.4 ps       +0.8 ps
============================== ============ ============ ============== ==============

Across both levels, flat timing gave +32.0 ps of setup at SS and +9.6 ps of hold at FF on the frozen pair and +30.8 and +9.6 ps on the changed pair, the port skew was 32.0 ps at FF on both, and the IR sums were 1.23% (VDD) and 1.20% (VSS) on both.

This closes the open item of release 1.1, in which signoff-all-9 had no whole run of the 1,000 MHz top. No script that ``make signoff`` runs has changed since 225288c. Of the files that it reads, the Interface specification, the protocol model (which the change's sources copy and no step runs), ``signoff/pending`` (rows of the A1 tops only) and ``runs/signoff.csv`` (rows of the A1 levels only) have changed for A1, and ``make signoff`` was not run again after those changes.

signoff-a1-1: make signoff-a1 under the release bars
----------------------------------------------------

``SIGNOFF_RELEASE=1 make signoff-a1`` was run from a clean checkout of commit eaadfe1 (``git status`` clean after the lock was copied in), so that each of the four sign-off runs was ``signoff run --release``, on the same commit, with no uncommitted change. The run built the A0 layouts of both grades, rewired each grade's slice from its spares, merged each released top with its A1 slice, signed off each slice and then its top, and ran the own checks of both A1 pairs. It took 1 h 59 min (18:44 to 20:43) and ended with 45 of 47 steps passed. ``runs/signoff.csv`` holds the figures of the four levels from the development runs of this release (commit d4bad9b), and the release runs compared their figures with them.

.. code-block:: text

   pass  slice_1000 (932 s)
   pass  slice_1100 (1947 s)
   pass  slice_signoff_1000 (680 s)
   pass  slice_signoff_1100 (787 s)
   FAIL  top_signoff_1000 (3340 s)
   FAIL  top_signoff_1100 (3484 s)
   failed: top_signoff_1000 top_signoff_1100
   45 passed, 2 failed

The slices' verdicts:

.. code-block:: text

   SIGNOFF PASS iommu_slice_a1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS iommu_slice_1100_a1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both tops passed 29 checks, the record among them (18 of 18), and failed two, each item of which carries its pending row's reason ('tool:'). Without the release bars these two would leave the verdict SIGNOFF OPEN; under them nothing may be open, so the release runs fail:

.. code-block:: text

   ERROR frozen       0 of 1 items passed, 39 s
           error run: frozen.start is the final layout itself [open: tool: the frozen check stops ...]
   ERROR goals        4 of 8 items passed, 0 s
           error cells_added: this run measured no figure cells_added; ... [open: tool: the cell figures come from the frozen check ...]
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL iommu_top_a1 (not signed off): 29 passed; failed: frozen, goals; not applicable: antenna, rebuilt, faults
   SIGNOFF FAIL iommu_top_1100_a1 (not signed off): 29 passed; failed: frozen, goals; not applicable: antenna, rebuilt, faults

The frozen check compares the final DEF with its start byte for byte before anything else and stops where they are equal. Each A1 top's DEF is its A0 top's, copied, since the slices' pins and abstracts did not change and the top's routing had nowhere it had to change. ``scripts/check_unchanged_top.py`` stands in for the check's base-layer item and for the four cell figures, and gives them for both tops:

.. code-block:: text

   FIGURE cells_added 0
   FIGURE cells_removed 0
   FIGURE cells_resized 0
   FIGURE cells_moved 0
   1696190 components; the DEF is the same as the A0 top's, byte for byte
   unchanged top: PASS

So the A1 slices are signed off and the A1 tops are not: they stand open on the two rows of ``signoff/pending``.

Own checks of the A1 pairs, from ``build/a1/signoff_all/``:

.. code-block:: text

   a1_case          A1 rtl, 1.0 ns: a1_prefetch_gate passes
                    A0 rtl, 1.0 ns: a1_prefetch_gate fails, 21 errors, all on prefetch fills installed with PREFETCH_ENABLE clear
                    A1 rtl, 0.909 ns: a1_prefetch_gate passes
                    A0 rtl, 0.909 ns: a1_prefetch_gate fails, 21 errors, all on prefetch fills installed with PREFETCH_ENABLE clear
   slice_1000       Verdict: EQUIVALENT (exit 0)
   slice_1100       Verdict: EQUIVALENT (exit 0)
   masks, 4 levels  metal and via masks that differ: V1 M2 V2 M3 V3 M4 V4 M5 V5 M6
                    SUMMARY PASS 10 layers differ, all metal or via
   unchanged top    cells added 0, removed 0, resized 0, moved 0; the DEF is the same as the A0 top's, byte for byte (both grades)
   scan shift       4 chains, the longest of 1739 flops, 7470 bits compared, passed (both grades)
                    36 chains, the longest of 2118 flops, 94789 bits compared, passed (both grades)
   four-state start 407 core and 0 configuration samples; 403 core and 201 configuration samples, passed (both grades)
   floorplan rules  PASS, slice and top, both grades
   utilization      54.31% (1,000 MHz), 54.47% (1,100 MHz)
   channels         10.008 um (both grades)
   SLVT share       slice 0.00%, top 10.08% (1,000 MHz); slice 6.97%, top 15.12% (1,100 MHz)
   flat timing      +30.4 ps setup at SS, +9.6 ps hold at FF (1,000 MHz); +25.4 ps, +5.3 ps (1,100 MHz); shift mode passes
   clock report     port skew 32.1 ps at FF against 50 ps (1,000 MHz); 13.4 ps against 45.5 ps (1,100 MHz)
   IR sum           VDD 1.23%, VSS 1.20% (1,000 MHz); VDD 1.36%, VSS 1.33% (1,100 MHz), against 3% a rail
   tests            mask check 14 passed, 0 failed; spare mapper 5 passed, 0 failed; unchanged top 4 passed, 0 failed

Hand-off
--------

``make handoff`` was run in the same checkout once the layouts of both chains were built, beside the top-level sign-offs (19:35 to 19:44). It wrote 129 files with their MANIFEST, 64 of them A1 views, and its README names commit eaadfe1 with no uncommitted change. Every stand-alone SDC matched its mode constraints within 0.000 ps when timed alone at its corner, and the check refused 10 bad copies of each of the 56 SDC files.

.. code-block:: text

   PASS iommu_top_a1.func.slow: setup 14.138 ps (original 14.138), hold 20.919 ps (original 20.919), largest difference 0.000 ps
   PASS hand-off sdc check test: the built folder passes and 10 bad copies of each of its 56 files fail

The port budgets of each A1 level are its A0 level's, and the hand-off's budget tables are generated from both configurations, which must agree.

Figures of the four levels
--------------------------

============================== =================== =================== =================== ===================
figure                         iommu_slice_a1      iommu_top_a1        iommu_slice_1100_a1 iommu_top_1100_a1
============================== =================== =================== =================== ===================
setup slack, SS                +31.0 ps            +20.6 ps            +23.7 ps            +25.1 ps
hold slack, FF                 +10.4 ps            +0.7 ps             +5.8 ps             +5.3 ps
static IR drop (level)         0.32%               0.94%               0.35%               1.04%
power, workload run            26.1 mW             216.7 mW            28.9 mW             239.7 mW
nets rerouted                  10                  0 (own check)       8                   0 (own check)
verdict under the release bars SIGNOFF PASS        FAIL, open rows     SIGNOFF PASS        FAIL, open rows
============================== =================== =================== =================== ===================

Every figure equals that of the development runs recorded in ``runs/signoff.csv`` (commit d4bad9b), and the record check passed at all four levels.

Comparison with the README
--------------------------

The README's A1 table (section Status) was compared line by line with the figures above, the own checks' lines and the signoff-all-10 figures, and agrees with them. Its A0 columns come from signoff-all-10 (1,000 MHz changed pair) and signoff-1100-1 (1,100 MHz), and its first table from signoff-all-8 and signoff-1100-1, which signoff-all-10 and release-1-1 repeated.

Not run or not judged
---------------------

The A1 tops were not run without the release bars in this checkout. Their verdict without them follows from the lines above (everything that failed is on the pending list). ``make signoff-1100`` was not run again, since no script that it runs changed. CI ran on commit 9675916 (22 of 22 in 1015 s); the commits after it add records and documents. The hand-off's A1 views were checked as the A0 views are (abstract check, stand-alone SDCs); the A1 timing models were not compared with the A0 models.
