grade-1100-build: the 1,100 MHz grade from the changed RTL, trials A to E
==========================================================================

Each trial took both grade levels from synthesis to GDS with ``make -f flow/grade_1100.mk grade-slice-gds grade-slice-views grade-top-gds``, in a build folder of its own, with the scripts of the 1,000 MHz flow and the grade's settings files. The flow is repeatable at its fixed thread counts: two builds of trial E's settings in different folders gave the same routed DEF at both levels. Slack is the flow's own, at SS (setup) and FF (hold), on the router's extraction, and utilization is the project's measure of the routed slice.

=============== ================================================= ============ ============ ============ ============ ===========
trial           settings                                          slice setup  slice hold   top setup    top hold     utilization
=============== ================================================= ============ ============ ============ ============ ===========
A               outline kept, SLVT in repair, spine out 560 ps    +12.3        +11.0        -8.5         +8.1         \-
B               A, hold delay behind ``req_vaddr``, ``req_len``,  +17.6        +11.9        -41.5        +6.7         55.23%
                ``req_write``, north margin 20 ps
C               B, top keeps 100 ps after the tree                +17.6        +11.9        +16.0        +6.5         55.23%
D               C, slice hold margin 6 ps                         +27.5        +8.1         +0.9         +7.0         54.88%
E               D, north margin 30 ps                             +20.7        +7.1         +23.4        +7.0         54.47%
=============== ================================================= ============ ============ ============ ============ ===========

At placement, with ideal clocks, trial E's slice had +69.8 ps and its top +128.8 ps at SS. After the tree the slice had +6.0 ps and the top +64.0 ps, and routing gave the slice +20.7 ps.

A. The first build kept the 1,000 MHz slice's outline (``floorplan(die)``), let repair take SLVT cells, and gave the spine outputs 560 ps (Design plan, Speed grade: 1,100 MHz). The slice's worst path ran from ``req_stream[0]`` into ``p0_vaddr``, with three BUFx2 hold cells of 29 ps each at the register pin. They were the hold delay of ``req_vaddr``, which meets the slot select from ``req_stream`` in front of the same register. At the top the north ports into the slices missed by up to -8.5 ps (``req_stream`` into slice 6): the top's registers were clocked 16 ps after the slices' at SS (562.4 against 546.1 ps in the fix-stage summary), which the north budgets do not hold. Sign-off of this slice passed every check but record, with +16.1 ps of setup and +10.8 ps of hold.

B. Three BUFx2 behind the port buffers of ``req_vaddr``, ``req_len`` and ``req_write`` (``ports(hold_delay)``) took the hold cells off the select, and the slice's flow closed its north inputs 20 ps beyond their budgets (``ports(north_setup_margin)``). ``req_stream`` went from +16.0 to +49.7 ps and ``out_ready`` from +25.2 to +40.3 ps in the slice, timed at the budgets. At the top the north ports were then at +46.5 ps after the tree, but routing left the walker's engines at -41.4 ps:

.. code-block:: text

   u_walker.u_miss_arbiter.dispatch[13]$_DFF_P_ -> u_walker.g_engine[1].u_engine.state[0]$_DFFE_PP_   -41.36
   u_walker.g_engine[3].u_engine.state[0]$_DFFE_PP_                                                      -20.09

   repair at global route: WNS -82.838 at u_slice_7/inv_index[10], taken back
   (RSZ-9930: timed in full, it ended worse than it began)

The repair on global routes goes by the worst end, and the worst there was a spine path into slice 7, which the global routes estimate slower than it routes, so the walker was not repaired.

C. With ``cts(setup_margin)`` at 100 ps the top's repair after the tree kept the walker's paths out of reach of routing. It stopped at +46.5 ps on the north ports, which the top cannot change, and the top ended at +16.0 ps.

D. The routed slice's cells and macros took 55.23% of its core, over the window of 53 to 55%. Of its 2,827 hold cells 1,945 stood on scan shift paths. Flat timing read hold 0.8 ps worse inside the slice than alone in signoff-all-8, so the slice's hold margin went from 10 to 6 ps (8 ps gave 55.00%), for 54.88%. The new slice gave the top only +0.9 ps, at ``out_ready[2]`` into slice 2, where the fix stage had added two hold delay cells in the strip:

.. code-block:: text

   1015.00 v out_ready[2] (in)
   1056.25 v port_buffer65336/Y (BUFx4_ASAP7_75t_R)
   1073.94 v hold69839/Y (BUFx3_ASAP7_75t_SL)
   1104.24 v hold69840/Y (BUFx2_ASAP7_75t_R)
   0.95 slack (MET)

E. With the north margin at 30 ps the slice's repair took ``out_ready`` and ``req_stream`` further, and the slice ended at +20.7 ps and 54.47%. The top's north ports got their hold delay with setup to spare (none short of the hold margin for its setup), and the top ended at +23.4 ps setup and +7.0 ps hold, with 13.7% of its cells SLVT in trial A and 15.1% here.

Sign-off of trial E's slice (``signoff run signoff/iommu_slice_1100.toml --record``, in the working tree of commit 4bb9b0f) passed every check with +26.1 ps of setup and +6.1 ps of hold, and wrote the slice's rows of ``runs/signoff.csv``.
