release-1-0-1: make signoff on the notch pieces' width, the release bars on both changed levels, and the hand-off
===================================================================================================================

``SIGNOFF_RECORD=1 make signoff`` ran from a clean checkout of commit 2fa511a (run signoff-all-8), placed beside the locked limits, with ``build/`` a link to a fresh folder under ``/var/cache``. It took 1 h 22 min. Against signoff-all-7 (commit a0f8503) its one change is the floorplan's: every piece of the pocketed notch obstruction on M4 and M5 carries the whole notch's width as its effective width (top-route-4 trial I, ``top_route_4.rst``). Every step passed:

.. code-block:: text

   32 passed, 0 failed
   SIGNOFF PASS iommu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS iommu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS iommu_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS iommu_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   PASS  routing      6 of 6 items passed, 3191 s      (top)
   PASS  routing      6 of 6 items passed, 3241 s      (changed top)

The router reported 0 markers at the route and fix stages of the top and at the fix stage of the changed top, and sign-off's routing check found nothing on either top, where signoff-all-7 had failed it on ``cfg_rdata[0]`` and ``cfg_rvalid`` at the notch's east wall. The lock check passed at every level. ``record`` is not applicable in these runs because ``SIGNOFF_RECORD=1`` writes the figures to ``runs/signoff.csv`` rather than comparing them; that file is committed with this record.

Timing at sign-off: the top +20.6 ps of setup at SS (``out_ready[4]`` into slice 4) and +0.9 ps of hold at FF (``req_stream[15]`` into slice 7, a north port whose delay cells are limited by its setup); the changed top +20.5 ps and +0.8 ps on the same paths; the slice +32.1 ps and +10.4 ps, the changed slice +31.1 ps and +10.4 ps. The top lost 2.6 ps of setup against signoff-all-7 (+23.1 ps there on the same port).

Own checks
----------

The new steps of the changed pair, as they printed:

.. code-block:: text

   scan_shift_eco   4 chains, 1738 1738 1739 1739 flops
                    scan shift: 4 chains, the longest of 1739 flops, 7470 bits compared, passed
                    36 chains, 1738 1738 1739 1739 (x 8) 2118 2118 2117 330 flops
                    scan shift: 36 chains, the longest of 2118 flops, 94789 bits compared, passed
   xcheck_eco       four-state start: 407 core and 0 configuration samples, every control output known, passed (slice netlist)
                    four-state start: 403 core and 201 configuration samples, every control output known, passed (top netlist)
   utilization_eco  FIGURE utilization_pct 54.31
   slvt_slice_eco   FIGURE slvt_pct 0.00
   slvt_top_eco     FIGURE slvt_pct 10.08

The other own checks, frozen pair first and then the changed pair:

.. code-block:: text

   scan shift: 4 chains, the longest of 1738 flops, 7466 bits compared, passed
   scan shift: 36 chains, the longest of 2118 flops, 94821 bits compared, passed
   four-state start: 407 core and 0 configuration samples, every control output known, passed (slice netlist)
   four-state start: 403 core and 201 configuration samples, every control output known, passed (top netlist)
   FIGURE flat_setup_slack_func_SS_ns 0.0320        changed pair 0.0308
   FIGURE flat_hold_slack_func_FF_ns 0.0096         changed pair 0.0096
   FIGURE flat_port_skew_clk_SS_ns 0.0219
   FIGURE flat_port_skew_clk_FF_ns 0.0320           changed pair 0.0320
   FIGURE ir_drop_sum_pct_VDD 1.2311                changed pair 1.2314
   FIGURE ir_drop_sum_pct_VSS 1.2047                changed pair 1.2049
   FIGURE utilization_pct 54.25
   FIGURE channel_max_um 10.008
   FIGURE slvt_pct 0.00   (slice)
   FIGURE slvt_pct 10.08  (top)
   floorplan iommu_slice: PASS, floorplan iommu_top: PASS (both pairs, routed)
   FIGURE eco_cells_in_place_pct 99.99

The top has no utilization window, so only the slices' utilization is measured.

Release runs
------------

After ``make signoff``, ``signoff run --release`` ran on each changed level in the same checkout, each with an ``--out`` of its own and side by side (changed top 8 jobs, 55 min; changed slice 7 jobs, 13 min). A release run is a whole run with the release bars, in which nothing may be open, and its record check compares the main figures with ``runs/signoff.csv`` as signoff-all-8 wrote it.

.. code-block:: text

   signoff run signoff/iommu_slice_eco.toml --release --out build/release/iommu_slice_eco -j 7
   PASS  lock         1 of 1 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS iommu_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

   signoff run signoff/iommu_top_eco.toml --release --out build/release/iommu_top_eco -j 8
   PASS  lock         1 of 1 items passed
   PASS  routing      6 of 6 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS iommu_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

Not applicable: antenna (the kit's LEF has no antenna rule), rebuilt (no committed views), faults (none listed), and levels at the slice. Both release runs gave the same figures as signoff-all-8.

Hand-off
--------

``make handoff`` then ran in the same checkout, brought forward to commit 20bdd03, whose changes after 2fa511a touch no input of a layout or a sign-off run (the abstract check's test, the flow's README and run records). The views of both changed levels were up to date from signoff-all-8; it wrote the changed top's views one session a corner, checked the abstract against the routed DEF, ran the abstract check's test and gathered 24 files with a README and a MANIFEST in ``build/handoff``. The README there says "with uncommitted changes", which were ``runs/signoff.csv`` as ``SIGNOFF_RECORD=1`` wrote it and the two README pictures, both committed with this record.

.. code-block:: text

   check_abstract: PASS iommu_top: signal pins as placed {'M3': 1040, 'M4': 107, 'M5': 214}, supply straps {'VDD': 282, 'VSS': 281} on ['M8', 'M9'], obstructions on ['M1', 'M2', 'M3', 'M4', 'M5', 'M6', 'M7'] cover the die polygon but the pin windows
   12 passed, 0 failed      (test_check_abstract.py: the built abstract and eleven bad copies)
   39 port groups written to .../iommu_slice_budgets.rst
   52 port groups written to .../iommu_top_budgets.rst

Comparison with the README
--------------------------

The README's table is taken from signoff-all-8 and ``runs/signoff.csv``: setup +32.1 ps (slice) and +20.6 ps (top) at SS, hold +10.4 ps and +0.9 ps at FF, flat setup +32.0 ps and hold +9.6 ps, port skew 32.0 ps at FF, IR drop 0.32% and 0.94% and 1.23% summed, utilization 54.25%, SLVT 0% and 10.1%, 17,434 and 18,937 cells at synthesis, 1,000 translations per 1,000 cycles, a hit latency of 4 cycles and an invalidation bound of 3 edges. Against release 1.0 the top's setup fell from +33.1 ps to +20.6 ps, its hold rose from +0.1 ps to +0.9 ps and flat hold from +0.1 ps to +9.6 ps (the fix stage's hold repair on the routed wires), and port skew rose from 26.0 ps to 32.0 ps. The verdict rows read SIGNOFF PASS, as here. The README's picture was drawn by ``make readme-picture`` from this run's top layout.
