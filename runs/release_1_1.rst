release-1-1: the 1,100 MHz grade signed off, its release bars, and the hand-off of both grades
==============================================================================================

``SIGNOFF_RECORD=1 make signoff-1100`` ran from a clean checkout of commit 7c6271b (run signoff-1100-1), placed beside the locked limits, with ``build/`` a link to a fresh folder under ``/var/cache``. It took 1 h 29 min, with other sign-off runs beside it. It built the 1,000 MHz slice and top floorplans that the grade's frozen checks compare against, both grade levels from synthesis to GDS, signed off the slice and then the top, and ran the own checks on the pair. Every step passed:

.. code-block:: text

   19 passed, 0 failed
   SIGNOFF PASS iommu_slice_1100: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS iommu_top_1100: 30 passed; not applicable: antenna, rebuilt, faults, record
   PASS  frozen       4 of 4 items passed      (slice and top, against the 1,000 MHz floorplans)
   PASS  routing      6 of 6 items passed      (top)

``record`` is not applicable in this run because ``SIGNOFF_RECORD=1`` writes the figures to ``runs/signoff.csv`` rather than comparing them. That file was committed in the same checkout as commit 130b666, which changes nothing else, and the release runs and the hand-off ran on that commit. The grade's layouts are those of trial E (``runs/grade_1100_build.rst``): the routed DEFs of both levels are equal to the trial's.

Timing at sign-off, at 0.909 ns: the slice +26.1 ps of setup at SS and +6.1 ps of hold at FF, the top +25.1 ps of setup at SS and +5.3 ps of hold at FF, the latter on ``out_ready[0]`` into slice 0. Both mutants that survive at the top are the two of 1,000 MHz (replay queue slot 0 write, P0 slot number hold), argued equivalent in ``tests/cases/README.rst``.

Own checks
----------

.. code-block:: text

   change_test      changed rtl: late_prefetch passes
                    frozen rtl: late_prefetch fails, 113 errors on installed late fills
   flat_timing      FIGURE flat_setup_slack_func_SS_ns 0.0270
                    FIGURE flat_hold_slack_func_FF_ns 0.0053
                    FIGURE flat_setup_slack_shift_SS_ns 7.1529
                    FIGURE flat_hold_slack_shift_FF_ns 0.0053
   clock_report     FIGURE flat_port_skew_clk_SS_ns 0.0107
                    FIGURE flat_port_skew_clk_FF_ns 0.0134     (bound 45.5 ps, 5% of the period)
                    FIGURE flat_port_skew_cfg_clk_FF_ns 0.0034
   ir_sum           FIGURE ir_drop_sum_pct_VDD 1.3598
                    FIGURE ir_drop_sum_pct_VSS 1.3306
   scan_shift       scan shift: 4 chains, the longest of 1739 flops, 7470 bits compared, passed
                    scan shift: 36 chains, the longest of 2118 flops, 94789 bits compared, passed
   xcheck           four-state start: 407 core and 0 configuration samples, every control output known, passed
                    four-state start: 403 core and 201 configuration samples, every control output known, passed
   floorplan        floorplan iommu_slice_1100: PASS, floorplan iommu_top_1100: PASS (routed)
   utilization      FIGURE utilization_pct 54.47
   channels         FIGURE channel_max_um 10.008
   slvt             FIGURE slvt_pct 6.97 (slice), FIGURE slvt_pct 15.12 (top)

Flat timing reads every slice's netlist and parasitics under the top, so it times every north port of all eight slices at the grade's periods. Its worst setup, +27.0 ps, and its worst hold, +5.3 ps, are those of the north ports. The late-prefetch run is the change's own case of the testbench, at ``+period_ns=0.909``, on the changed RTL and on the frozen one under the changed bench.

Release runs
------------

After commit 130b666, ``signoff run --release`` ran on each grade level in the same checkout, each with an ``--out`` of its own. A release run is a whole run with the release bars, in which nothing may be open, and its record check compares the main figures with the committed ``runs/signoff.csv``.

.. code-block:: text

   signoff run signoff/iommu_slice_1100.toml --release --out build/grade_1100/release/iommu_slice_1100 -j 4
   PASS  lock         3 of 3 items passed
   PASS  frozen       4 of 4 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS iommu_slice_1100: 30 passed; not applicable: antenna, rebuilt, levels, faults

   signoff run signoff/iommu_top_1100.toml --release --out build/grade_1100/release/iommu_top_1100 -j 8
   PASS  lock         3 of 3 items passed
   PASS  frozen       4 of 4 items passed
   PASS  routing      6 of 6 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS iommu_top_1100: 31 passed; not applicable: antenna, rebuilt, faults

Not applicable: antenna (the kit's LEF has no antenna rule), rebuilt (no committed views), faults (none listed), and levels at the slice. Both release runs gave the figures of signoff-1100-1. The top's first release run was stopped and run again: the machine's disk filled at 12:50 while five builds and runs shared it, and that run's drc and mutants checks ended with ``OSError(28, 'No space left on device')``. Old build folders were removed, and the second run, above, passed.

The 1,000 MHz levels again
--------------------------

The grade changed scripts and settings that the 1,000 MHz levels also run: the slice's floorplan and clock-tree stages, its settings, the stages' stamps in both levels' make files, the floorplan check and the flat-timing make file. Each change is inactive at 1,000 MHz (an empty ``floorplan(die)``, an empty ``ports(hold_delay)``, the default constraints). ``SIGNOFF_RECORD=1 make signoff`` therefore ran again from a clean checkout of commit c7d20e3, which holds all of them (run signoff-all-9). Every routed DEF it built, of the slice, the top, the changed slice and the changed top, is equal to that of signoff-all-8 (release 1.0.1), apart from the line that names the writing tool. It took 2 h 53 min with other runs beside it and passed 30 of 32 steps:

.. code-block:: text

   SIGNOFF PASS iommu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS iommu_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   FAIL  top_signoff (4774 s)        scripts/signoff_all.sh: line 10: 12328 Killed
   FAIL  top_eco_signoff (7184 s)    scripts/signoff_all.sh: line 10: 28438 Killed
   every own check of both pairs: pass (flat timing, clock report, IR sum, scan shift, four-state
   start, floorplan rules, utilization, channels, SLVT, the change's in-place test)

Both top-level runs were ended by the kernel's out-of-memory killer (``Out of memory: Killed process 12328 (python3)``, ``... 28438 (python3)``), while three top-level sign-offs, each of 10 to 14 GB, shared the machine's 47 GB. Up to then each had passed every check it had finished. They were run again in the same checkout. The changed top ran whole again and passed:

.. code-block:: text

   signoff run signoff/iommu_top_eco.toml --out build/eco/signoff/iommu_top_eco -j 7 --record
   SIGNOFF PASS iommu_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   setup_slack_ns=0.020476 hold_slack_ns=0.000765      (signoff-all-8: the same)

The top's second whole run passed every check up to ``sdc`` (slack, electrical, clocks, drc, lvs, mutants, power, grid and the rest) and then stopped with ``OSError: [Errno 28] No space left on device`` in its macros check, when the disk filled. Its remaining checks then ran as partial runs in the same checkout, each with an ``--out`` of its own. The first, of macros, ir, routing, levels and goals, passed macros, and its router was ended by the out-of-memory killer, which was set to take it first. The second, of routing, ir, levels and goals, and the third, of the checks whose figures the goals need, passed:

.. code-block:: text

   PASS  macros       7 of 7 items passed         (partial, iommu_top_rest)
   PASS  ir           2 of 2 items passed         (partial, iommu_top_rest2)
   PASS  routing      6 of 6 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        4 of 4 items passed         (partial, iommu_top_goals, with lock, design, bench, size, placement)

So every check of the 1,000 MHz top passed on this checkout, but not in one whole run, and its figures were not recorded again; ``runs/signoff.csv`` keeps signoff-all-8's, on the same layout. The figures that signoff-all-9 wrote for the other three levels equal the committed ones.

Hand-off
--------

``make handoff`` then ran in the same checkout at commit 130b666 with no uncommitted change (its README reads "Built by make handoff from commit 130b666."), in 4 min 28 s. That commit's hand-off make file does not build the changed top's routed netlist, on which its constraints are resolved, so ``make -f flow/eco_top.mk eco-top-netlist`` ran first in that checkout, together with the 1,000 MHz layouts, which this checkout had not built (``make -f flow/slice.mk slice-gds slice-views``, ``make -f flow/top/top.mk top-gds``, ``make -f flow/eco_top.mk eco-top-gds eco-views``); their routed DEFs equal signoff-all-8's and signoff-all-9's. Commit b769bcb adds that target to ``make handoff``. It gathered 64 views with a README and a MANIFEST in ``build/handoff``: both 1,000 MHz changed levels and both grade levels, each with GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, views SDC, port budgets and the stand-alone mode constraints of each mode and corner.

.. code-block:: text

   check_abstract: PASS iommu_top: ... (1,000 MHz and 1,100 MHz tops)
   12 passed, 0 failed      (test_check_abstract.py: the built abstract and eleven bad copies)
   39 port groups written to .../iommu_slice_budgets.rst and .../iommu_slice_1100_budgets.rst
   52 port groups written to .../iommu_top_budgets.rst and .../iommu_top_1100_budgets.rst
   PASS iommu_top_1100.func.slow: setup 25.865 ps (original 25.865), hold 22.920 ps (original 22.920), largest difference 0.000 ps
   ... 24 such lines, every one with a largest difference of 0.000 ps
   PASS hand-off constraints: 28 files stand alone
   PASS hand-off sdc check test: the built folder passes and 10 bad copies of each of its 28 files fail

The resolved SDCs are timed on the flow's own extraction, so their slacks differ slightly from sign-off's (the grade's top +25.9 ps against +25.1 ps at SS).

Comparison with the README
--------------------------

The README's 1,100 MHz column is taken from signoff-1100-1 and ``runs/signoff.csv``: setup +26.1 ps (slice) and +25.1 ps (top) at SS, hold +6.1 ps and +5.3 ps at FF, flat setup +27.0 ps and hold +5.3 ps, port skew 13.4 ps at FF, IR drop 0.35% (slice, VSS), 1.04% (top, VDD) and 1.36% summed, utilization 54.47%, channels 10.008 um, SLVT 6.97% and 15.12%, 17,625 and 19,132 cells at synthesis, 1,000 translations per 1,000 cycles, a hit latency of 4 cycles and an invalidation bound of 3 edges. Against the 1,000 MHz changed levels the grade's slice has 5.0 ps less setup and 4.3 ps less hold, its top 4.6 ps more setup and 4.5 ps more hold. The 1,000 MHz column is release 1.0.1's, on layouts that signoff-all-9 built again unchanged. The verdict rows read SIGNOFF PASS, as here.
