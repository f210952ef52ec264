A1 laid out again
=================

Stepping A1 gained three fixes in its RTL (``eco/a1/rtl_fixes.patch``): the slice's drain waits for a fault result decided before the clearing edge, a lookup that an invalidation starts again takes DESC_BASE, DESC_COUNT and ROOT again, and the walker takes those registers at the edge whose grant read ENABLE (erratum A5). The fixes add 4 registers to each slice (a fault epoch for each stream) and 85 to the walker (the dispatch register's copy of the three registers), so spares cannot carry them, and both A1 levels of both grades were laid out again from the A1 RTL with each grade's own stages (``flow/a1_layout.mk``). Release 1.2's metal-only flow stays in the tree and runs at commit 40dbee9.

Each trial below took both A1 pairs from synthesis to GDS. Slack is the flow's own, at SS (setup) and FF (hold) on the router's extraction.

First build
-----------

The first build (commit 39bfc9b, a development checkout) used the A0 settings of each grade. The 1,000 MHz top ended at +16.1 ps of setup and +8.3 ps of hold, and both slices closed. The 1,100 MHz top missed setup by 37.8 ps in the walker:

.. code-block:: text

   -37.75 u_walker.g_engine[3].u_engine.fill_slice[2] -> u_walker.u_west_fill.fill[37]
   -26.46 u_walker.g_engine[2].u_engine.vpn[1]        -> u_walker.g_engine[2].u_engine.base_field[9]
   -24.09 u_walker.g_engine[3].u_engine.vpn[26]       -> u_walker.g_engine[3].u_engine.limit_field[8]

After the tree the top had +50.9 ps, set by the north ports, and the walker's ends had more. Routing took the walker's paths below zero. The route log shows why the repair on global routes did not help them:

.. code-block:: text

   0 |  ... | -43.884 |  -286.4 |  18 | u_slice_0/fill_offset[23]
   1s | ... | -134.178 | -8014.3 | 176 | u_slice_0/inv_set[5]
   [INFO RSZ-9930] The repair is taken back (WNS -182.748, TNS -2115.4, area +13.2%): timed in full, it ended worse than it began.

The worst end was a spine path into slice 0, which the repair may not touch, since the spine is held by dont_touch, and the repair goes by the worst end. All its changes were taken back, so the walker's 17 other late ends were left as they were. The A0 grade top, built again in the same checkout, started that repair at -94.0 ps in the walker and ended it at +4.9 ps.

Trial R: the reachable ends first
---------------------------------

With the router's repair set to close the ends within its reach before the worst (``route(reachable_first)``, by a tool hook), 17 of the 18 late ends closed on global routes (worst -7.2 ps against the margin, from -53.9 ps). The routed top still missed by 15.3 ps, on the engines' descriptor compare:

.. code-block:: text

   -15.27 u_walker.g_engine[2].u_engine.vpn[1]  -> u_walker.g_engine[2].u_engine.base_field[9]
   -11.86 u_walker.g_engine[3].u_engine.vpn[26] -> u_walker.g_engine[3].u_engine.limit_field[8]

Seven hold cells (BUFx2 and BUFx4) stood on that path, four of them right behind ``vpn[1]``. Timed on the fixed database with its extracted wires at FF, every path through those four cells had 94.5 ps of hold slack or more (``vpn[1]`` into ``limit_field[1]``, ``base_field[1]`` and the fault record). Three of them were put in by the hold repair on global routes and one by the hold repair after the tree (the tree stage's hold cells are numbered 66940 to 70781 in its DEF, and these 85879, 87063, 89274 and 67743).

Trial H: hold on extracted wires alone
--------------------------------------

With the hold repair on global routes left out as well (``route(hold_repair)`` 0), hold is repaired by the fix stage alone, on the extracted wires, with 25 ps of setup kept. The routed top had +30.3 ps of setup and -18.2 ps of hold, and after the fix stage, which added 2,082 hold delay cells, +16.0 ps and +7.1 ps. Both settings are in ``flow/top/settings_1100_a1.tcl``, for this top alone, and the defaults leave every other level's stages as they were.

============ ========================================== ============ ============ ============
trial        settings of the 1,100 MHz A1 top           after tree   routed       fix stage
============ ========================================== ============ ============ ============
first build  the grade's                                +50.9 ps     -37.7 ps     -37.8 ps
R            reachable ends first                       +50.9 ps     -15.3 ps     -15.3 ps
H            and no hold repair on global routes        +50.9 ps     +30.3 ps     +16.0 ps
============ ========================================== ============ ============ ============

Sign-off's lock check
---------------------

The first sign-off runs of the A1 slices included their A0 levels' limits and failed on the lock check alone (29 checks passed on each):

.. code-block:: text

   FAIL  lock         2 of 3 items passed, 0 s
           fail limits: 1 locked limits files of this name are not included: signoff/iommu_slice_a1.limits.toml

Each A1 level includes its own locked limits again. They are the A0 level's with bounds of 0 on cells added, removed, resized and moved, which a level laid out again cannot meet. Against the 1,000 MHz floorplan the frozen check counted 4,825 cells added, 455 removed, 15,982 resized and 16,979 moved at the 1,000 MHz slice. Those four goals stand in ``signoff/pending`` with that reason, so the A1 levels can reach SIGNOFF OPEN and not SIGNOFF PASS while the locked limits keep them.

signoff-a1-3
------------

``SIGNOFF_RECORD=1 make signoff-a1`` ran from a clean checkout of commit a52a86c (``git status`` clean after the lock was copied in), with ``build/`` a link to a fresh folder. It built the 1,000 MHz floorplans that the frozen checks compare against and both A1 pairs, ran the directed cases and the gate's proof, signed off both A1 slices and ran the own checks that need only the layouts. Two of those checks could not read their inputs at 1,100 MHz, because the top's rules named the A0 grade slice's abstract, which this run does not build. Commit d96ad15 gave each A1 level rules of its own, and both checks passed in the same checkout and build at commit b0ef3da, which changes no input of the layouts. The run was then ended, with both A1 top sign-offs in progress, when every process of the session was stopped. The checkout was brought to commit b0ef3da, and the two top sign-offs (with ``--record``) and the checks that read them ran in the same build, on the run's layouts.

.. code-block:: text

   pass  a1_case (11 s)               A1 RTL passes at 1.0 and 0.909 ns, A0 fails on 21 installed prefetch fills
   pass  a5_case (60 s)               a5_reset_grant: 65 wrong faults on A0 and release 1.2's A1 RTL, passes on A1
   pass  fixes_case (12 s)            each case fails on release 1.2's A1 RTL and passes on A1
   pass  a1_gate_proof (925 s)        PDR PASS on A1, bounded model check FAIL at step 15 on A0
   pass  slice_1000 (175 s)   pass  top_1000 (518 s)
   pass  slice_1100 (206 s)   pass  top_1100 (351 s)
   SIGNOFF OPEN iommu_slice_a1 (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN iommu_slice_1100_a1 (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record
   pass  scan_shift_1000, scan_shift_1100     4 chains (1740 1740 1740 1738) and 36 chains (longest 2129)
   pass  xcheck_1000, xcheck_1100             every control output known after both resets
   pass  floorplan_slice_1000, _1100, floorplan_top_1000, utilization, channels_1000, slvt_*
   FAIL  floorplan_top_1100, channels_1100    LEF build/grade_1100/slice/views/iommu_slice.lef: no such file
   pass  floorplan_top_1100_rules, channels_1100_rules   (commit b0ef3da)

The slices' goals are open on the four cell bounds of the locked A1 limits alone, which ``signoff/pending`` lists. The tops' sign-off runs then gave:

.. code-block:: text

   SIGNOFF FAIL iommu_top_a1 (not signed off): 27 passed; failed: electrical; open: levels, goals; not applicable: antenna, rebuilt, faults, record
   FAIL  electrical   7 of 13 items passed, 2074 s
           fail slew/func/SS: 13 pins over; worst u_walker.u_east_fill.u_payload_gate.u_icg/SE 0.6528 ns (at most 0.32), u_walker.g_engine[0].u_engine.u_table_gate.u_icg/SE 0.6407 ns (at most 0.32)
   SIGNOFF OPEN iommu_top_1100_a1 (not signed off): 28 passed; open: levels, goals; not applicable: antenna, rebuilt, faults, record

Each top is open on its goals, the same four cell bounds, and on its levels check, which reads its slice's run as open. The 1,000 MHz top also fails electrical. The net that joins ``scan_en`` and ``test_mode`` into every clock gate's test enable is driven by an OR2x2, which the scan swap marks so that repair keeps it, and the fixes added five clock gates to its loads (four engines' and the miss arbiter's). The fix stage resizes only buffers that drive a slow pin, so it listed the gate among those it left (``slew: 10 drivers sized up or buffered at a slice pin, 1 left as they were (_20286_)``), and the flow's own report read 330 ps at its limit of 304 ps while sign-off read 0.65 ns at SS. At 1,100 MHz the same net met the limit. The mutant check passed at both tops, with the two survivors argued equivalent before and a new one, the miss arbiter's copy of DESC_BASE bit 37 held at 0, which no case reaches, since no test array lies at or above 2^41.

========================= ============ ============ ============ ============
figure                    slice 1000   top 1000     slice 1100   top 1100
========================= ============ ============ ============ ============
setup slack, SS           +30.5 ps     +21.5 ps     +29.0 ps     +25.4 ps
hold slack, FF            +10.3 ps     +8.2 ps      +8.4 ps      +2.3 ps
cells at synthesis        17,640       19,464       17,838       19,878
utilization, routed       54.22%       \-           54.97%       \-
SLVT share                0%           8.69%        8.31%        11.34%
========================= ============ ============ ============ ============

Across both levels, flat timing gave +27.6 ps of setup at SS and +8.2 ps of hold at FF at 1,000 MHz and +25.0 and +2.2 ps at 1,100 MHz, the port skew was 21.5 ps and 25.6 ps at FF (bounds 50 ps and 45.5 ps), and the IR sums 1.23% and 1.21% (VDD, VSS) and 1.36% and 1.33%. The worst slack between ``clk`` and ``cfg_clk`` at the tops was 39.7 ps of hold from ``cfg_clk`` to ``clk`` at FF (DESC_BASE into an engine's ``lookup_desc_base``) and 50.2 ps from ``clk`` to ``cfg_clk`` at 1,000 MHz, and 28.6 and 56.4 ps at 1,100 MHz. The A0 levels' runs of ``make signoff`` and ``make signoff-1100``, started beside this one at commit a52a86c, were stopped with it: the 1,000 MHz slice passed sign-off again (SIGNOFF PASS, 29 checks), no top was signed off.

The bound's proof
-----------------

The slice RTL changed in the miss unit, the range cache and the invalidation unit, so every task of ``formal/a1_bound`` ran again on the A1 sources with the fixes (commit f731df6 and after, development checkout, on a loaded machine): the gate passed by PDR, the gate on the A0 RTL failed at step 15 by bounded model checking, the cover reached an install 25 edges after its push at step 53 (57 min), the lemmas (depth 2), the queue's wait at a prefetch fill's arrival (depth 12, 991 s) and the wait (depth 2) passed by k-induction, and the bound of 24 edges failed at step 53, as it must. The cover and the 24-edge task ran beside each other with two jobs, the arrival and the wait one after the other.

The test-enable net
-------------------

Commit 3c2857b lets the fix stage drive a logic gate's slow net through a buffer at the middle of its loads, for the 1,000 MHz A1 top alone (``eco(gate_slew_buffer)``). The top was built again with that fix-stage change from the A1 RTL in a development checkout. The fix stage then left no driver as it was (``slew: 13 drivers sized up or buffered at a slice pin, 0 left as they were ()``), and its own report kept one spine repeater's input 2.5 ps over the stage's margin of 304 ps, under the limit of 320 ps. The flow read +14.7 ps of setup and +8.7 ps of hold. A partial sign-off run of that layout passed the two checks that it ran:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 1227 s
   PASS  slack        36 of 36 items passed, 1228 s
   figures: period_ns=1 setup_slack_ns=0.021848 hold_slack_ns=0.008376
   SIGNOFF PARTIAL iommu_top_a1 (not signed off): 2 passed; not run: lock, design, bench, ...

No other check ran on it, and ``make signoff-a1`` was not run on commit 3c2857b.
