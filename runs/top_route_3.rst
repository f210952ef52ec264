top-route-3: the spine's drivers, the slice's timing views and the north budgets
================================================================================

Signoff-all-2 left the top with one setup miss, 14 hold misses at the north ports, and flat timing failing on both. Each trial below was a whole rebuild of the top (and, from D on, of the slice) in a scratch build folder of its own, judged on the flow's routed reports, by flat timing on the flow's extraction (``scripts/flat_timing.tcl`` and ``scripts/clock_report.tcl`` pointed at the trial's netlists and SPEF files), and by the sign-off command's ``slack`` check (and ``electrical`` from G on) with an ``--out`` of its own. Sign-off's figures of the committed flow are those of the whole run signoff-all-3.

.. code-block:: text

   slack setup/func/SS -0.0139 ns, u_walker.u_invalidation.inv_set[3] to u_slice_0/inv_set[3]; 1 of 15189 endpoints
   slack hold/func/FF  -0.0027 ns, req_len[36] to u_slice_4/req_len[4]; 14 of 15187 endpoints
   flat timing func SS: setup slack -3.6 ps   (out_ready[7] to u_slice_7/u_egress.out_paddr[35])
   flat timing func FF: hold slack -6.5 ps    (req_vaddr[195] to u_slice_4/u_ingress.p0_vaddr[3])
   floorplan iommu_slice (changed slice): FAIL scan: scan flop g_predictor[2].u_predictor.late is on no chain

Drivers of the buses to both rows
---------------------------------

A net with pins in both rows of slices is as long wherever its driver stands between its end pins, so the timing-driven placer had left the register of invalidation bit 3 at x = 1,209 um and its output inverter at 1,289 um, 1,130 um of repeated wire from slice 0. After global placement, the driver of each of the 24 nets that reach both rows, and the register behind it, now go to the middle of the net's slice pins, inside the notch's span (48 cells, the farthest moved from 1,289 to 708 um). Port-driven nets (``scan_en``, ``test_mode``) have no driving cell and stay where they are, unlike the trial of signoff-all-2, which also moved the test-enable tree's buffers. Trial A (this move and the fix stage's hold margin raised to 12 ps): sign-off's slack check read +21.7 ps of setup at SS, worst on ``out_ready``, and +3.0 ps of hold at FF.

North budgets and the top's clock variation
--------------------------------------------

Trial A still missed flat setup on ``out_ready`` by a fraction of a picosecond on the flow's extraction, where the slice alone had 34.7 ps (slice-signoff-1). A north port's delay counts from the top's reference register to a register inside a slice; in the slice's own run both hang on the slice's tree, while at the top the clock paths part at the port, and the on-chip variation of the 370 ps from the port to the slice pin (5% each way) is seen only there. The north budgets gain 40 ps for it (``req_*`` 450 to 490 ps, ``out_*`` 500 to 540 ps; Design plan, Port budgets). With them the slice's routed setup read +29.3 ps and ``out_ready`` +38.9 ps in the flow (trial D).

Two clock-trunk trials judged whether a shallower trunk would leave less variation to cover. With repeaters up to 200 um apart (trial B, 17 trunk buffers) the slices' mean arrival came only 14 ps earlier at SS, and setup fell to -32.6 ps in the flow; at 165 um (trial C, 19 buffers) it came 16 ps earlier at SS and 3 ps at FF. Longer hops on M7 cost more wire delay than the buffers they save, so the trunk stays at 120 um.

The slice's timing views
------------------------

Trial D (new budgets, hold margin 20 ps) read well in the top's own reports (sign-off setup +18.8 ps, hold +2.9 ps) but flat timing missed setup by 25.7 ps (``req_ready`` out of slice 5, after delay cells on outputs) and hold by 14.5 ps (the east fill bus into slice 4). The views disagreed with the slice's own timing. A view written again from the slice's netlist and SPEF in a session of its own gave ``req_vaddr[0]`` a hold arc of 64.9 ps at FF where the flow's view had 25.8 ps. The flow's view sessions had extracted the parasitics without handing them to timing, so the views were characterized on bare wires:

======================================================= ============= ===============
at FF, slice alone, clock pin to u_ingress.p0_vaddr[0]  view session  extracted wires
======================================================= ============= ===============
clock arrival at the flop                               71.0 ps       112.6 ps
hold requirement at ``req_vaddr[0]``, uncertainty in    82.7 ps       128.5 ps
hold arc of ``req_vaddr[0]`` in the view                25.8 ps       64.9 ps
======================================================= ============= ===============

With the short clock paths in the views, the top had balanced its trees 19 ps (SS) and 25 ps (FF) before the slices' registers (signoff-all-2's clock report), and both the top's repairs and sign-off's top-level check judged hold into the slices about 40 ps too well. The view sessions now time the extracted wires. They also write the slice's mean register latency at each corner beside the view (106.0 ps at FF, 179.7 ps at SS, 132.8 ps at TT), which the top's clock aim takes in place of the midpoint of the views' shortest and longest clock paths: those are the SRAMs (clocked first) and the latest flop, and their midpoint is 15 to 19 ps off the mean. Trial E (hold margin 30 ps and a 25 ps setup check on the old views) added 1,710 delay cells and was not judged further.

Trial F (views on extracted wires, the mean latency, hold margin 12 ps with a 10 ps setup check on each cell, route-stage hold margin 6 ps) passed flat setup (+18.2 ps) and missed flat hold by 0.05 ps on ``req_stream[1]`` into slice 0. ``req_stream`` feeds both P0's slot select, its longest paths, and a register straight behind the pin, so a delay cell in the strip slows both, and five such ports had no setup left for one. The slice now takes its north inputs as changing 20 ps before the mean arrival (the variation on hold, 5% each way of about 330 ps at FF, is more than the port buffer's 16 ps), and its own hold repair pads the short paths inside it (48 more hold buffers in the slice). Trial G: the fix stage added 58 delay cells, none left short, and flat timing passed in both modes at SS and FF.

Slew
----

Trial G's sign-off ``electrical`` check read 0.353 ns of slew (limit 0.32) on 18 pins: the scan-enable inputs of the walk cache's clock gates, one net of 19 loads that an OR2 drove unbuffered because the placement estimate read it under the limit. Design repair on global routes with a margin (tried first) inserted 4,467 buffers, mostly on nets over the slices, and was dropped. The resize stage's design repair now keeps 20% of the limit in hand (trial H), and the net has a buffer.

Trial H then read 0.3247 ns at the input of one spine repeater in sign-off, and the flow's own extraction showed ten such pins. Each is the first repeater of a chain driven by a slice output, a hop of 100 um from the pin, while the slice's outputs are budgeted for a load of 4 fF. Design repair on the routed wires (trial I) inserted 4,093 buffers, moved the top's clock 110 ps late and broke setup by 906 ps, and was dropped. The fix stage now lists the pins over 95% of the limit on the routed wires and puts a BUFx6f 1.5 um under the slice pin where a slice drives, or sizes a buffer up a step otherwise (trial J: 18 drivers, no slew over the limit in the flow's report and in sign-off's).

Results
-------

Sign-off's figures are its ``slack`` check (``electrical`` from G) on the trial's layout; flat figures are on the flow's extraction.

===================================== ============== ============ ============ ============ ============ ============ ============
figure                                signoff-all-2  A            D            F            G            H            J
===================================== ============== ============ ============ ============ ============ ============ ============
slice budgets, north (ps)             450 / 500      450 / 500    490 / 540    490 / 540    490 / 540    490 / 540    490 / 540
slice views on extracted wires        no             no           no           yes          yes          yes          yes
north inputs' minimum delay (ps)      0              0            0            0            -20          -20          -20
fix stage: delay cells                43             118          912          125          58           54           54
setup, SS (sign-off)                  -13.9 ps       +21.7 ps     +18.8 ps     +5.4 ps      +23.8 ps     +33.0 ps     +33.1 ps
hold, FF (sign-off)                   -2.7 ps        +3.0 ps      +2.9 ps      not run      +4.5 ps      +0.1 ps      +0.1 ps
slew over the limit (sign-off)        none           not run      not run      not run      18 pins      1 pin        none
flat setup, func SS                   -3.6 ps        +0.07 ps (1) -25.7 ps     +18.2 ps     +25.9 ps     \-           \-
flat hold, func FF                    -6.5 ps        -2.9 ps (1)  -14.5 ps     -0.05 ps     +4.9 ps      \-           \-
port skew, flat clock report, SS      31.8 ps        \-           \-           \-           14.9 ps      \-           \-
boundary skew, flat clock report, SS  33.7 ps        \-           \-           \-           17.2 ps      \-           \-
===================================== ============== ============ ============ ============ ============ ============ ============

(1) North ports only. Signoff-all-2's figures are sign-off's and its own checks' on sign-off's extraction. H's worst hold (+0.1 ps at FF) is a scan path inside the walker (``u_walker.u_west_fill.fill[28]`` to ``u_walker.g_queue[2].u_queue.arrival[14]``/SI), which passes.

A whole ``make signoff`` from a clean checkout of the layout of trial H (commit 7648507) ran the slice and the frozen top through sign-off before it was stopped for J's fix: the slice gave SIGNOFF PASS, the top SIGNOFF FAIL on ``electrical`` alone (27 checks passed), and every own check of the frozen pair passed (flat timing, clock report, scan shift, four-state start, floorplan rules, utilization, channels, SLVT). The record of the whole run on J's flow is signoff-all-3.
