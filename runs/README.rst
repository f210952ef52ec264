Runs
====

Each row is one run of the layout flow or of sign-off that decided something. Slack is at the slow corner in the functional mode (setup) and at the fast corner (hold), from the run's own report unless the stage column names sign-off. Overflow is that of global routing, and DRC counts the router's markers. Area is the die. Figures at placement rest on ideal clocks, and the top's rest on the slice's abstract and timing views, so they are estimates.

====================== ======================================= ============== ========= ======== ========= ========= ======================== ============================
run                    stage reached                           WNS (ps)       TNS (ps)  hold     overflow  DRC       area                     record
====================== ======================================= ============== ========= ======== ========= ========= ======================== ============================
slice-place-1          detailed placement, 12 entries          +37.1          0         -8.0 (1) 0 (2)     \-        150.12 x 75.06 um        slice_place_1.rst
top-place-1            detailed placement, stand-in slice      +56.1          0         \-       0 (2)     \-        1394.3 x 112.6 um        top_place_1.rst
top-place-2            detailed placement, placed slice views  +65.6          0         \-       0 (2)     \-        1411.2 x 113.4 um        top_place_1.rst
slice-route-1          sign-off, 16 entries                    +42.3          0         +10.6    0         2         154.44 x 77.22 um        slice_route_1.rst
slice-route-2          sign-off layout and timing checks       +35.3          0         +10.4    0         0         152.82 x 76.41 um        slice_route_1.rst
slice-route-3          routing, growth 1.29                    +24.7          0         +11.5    0         0         151.20 x 75.60 um        slice_route_1.rst
slice-signoff-1        sign-off, SIGNOFF PASS                  +34.7          0         +10.9    0         0         151.20 x 75.60 um        slice_signoff_1.rst
top-route-1            sign-off, SIGNOFF FAIL                  -4.9           -6.6      -89.8    0         0         1419.88 x 113.94 um      top_route_1.rst
signoff-all-1          make signoff, top SIGNOFF OPEN          -4.9           -6.6      -89.8    0         0         1419.88 x 113.94 um      signoff_all_1.rst
top-ir-1               sign-off ir on the new grid             \-             \-        \-       \-        \-        1419.88 x 113.94 um      top_ir_1.rst
top-route-2            fix stage on the routed top, flow       +9.5           0         +1.2     0         642 (3)   1419.88 x 118.26 um      top_route_2.rst
slice-eco-1            ECO sign-off, SIGNOFF PASS              +34.7          0         +11.0    \-        0         151.20 x 75.60 um        slice_eco_1.rst
signoff-all-2          make signoff, top SIGNOFF FAIL (slack)  -13.9          -13.9     -2.7     0         0         1419.88 x 118.26 um      signoff_all_2.rst
top-eco-1              sign-off, SIGNOFF FAIL (slack)          -13.9          -13.9     -2.7     0         642 (3)   1419.88 x 118.26 um      top_eco_1.rst
top-route-3 A          sign-off slack, drivers moved           +21.7          0         +3.0     0         642 (3)   1419.88 x 118.26 um      top_route_3.rst
top-route-3 D          sign-off slack, north budgets           +18.8          0         +2.9     0         642 (3)   1419.88 x 118.26 um      top_route_3.rst
top-route-3 G          sign-off slack, views on wires          +23.8          0         +4.5     0         642 (3)   1419.88 x 118.26 um      top_route_3.rst
top-route-3 J          sign-off slack and electrical           +33.1          0         +0.1     0         642 (3)   1419.88 x 118.26 um      top_route_3.rst
signoff-all-3          make signoff, top FAIL (gatesim)        +33.1          0         +0.1     0         0         1419.88 x 118.26 um      signoff_all_3.rst
signoff-all-4          make signoff, every level PASS          +33.1          0         +0.1     0         0         1419.88 x 118.26 um      signoff_all_4.rst
release-1-0            release bars, changed levels PASS       +33.1          0         +0.1     0         0         1419.88 x 118.26 um      release_1_0.rst
top-route-4 N1         fix stage, obstruction drawn back       +12.9          0         -7.2     0         0         1419.88 x 118.26 um      top_route_4.rst
top-route-4 N2         fix stage, hold repair 12 ps            +3.2           0         +14.5    0         0         1419.88 x 118.26 um      top_route_4.rst
top-route-4 D          sign-off slack, pins' layers, 6 ps      +28.7          0         +8.6     0         0         1419.88 x 118.26 um      top_route_4.rst
top-route-4 D3         sign-off slack and electrical           +28.7          0         +8.2     0         0         1419.88 x 118.26 um      top_route_4.rst
signoff-all-5          make signoff, top FAIL (routing)        +28.7          0         +8.2     0         208 (4)   1419.88 x 118.26 um      top_route_4.rst
top-route-4 F          fix stage, pockets, notch outputs       +14.4          0         +7.9     0         0         1419.88 x 118.26 um      top_route_4.rst
signoff-all-6          make signoff, top FAIL (slack)          +23.4          0         -1.5     0         0 (5)     1419.88 x 118.26 um      top_route_4.rst
top-route-4 G          fix stage, north margin 24 ps           +14.3          0         +9.8     0         0         1419.88 x 118.26 um      top_route_4.rst
signoff-all-7          make signoff, top FAIL (routing)        +23.1          0         +0.6     0         0 (6)     1419.88 x 118.26 um      signoff_all_7.rst
top-route-4 I          flow, notch width on the pieces (7)     +13.8          0         +9.9     0         0         1419.88 x 118.26 um      top_route_4.rst
signoff-all-8          make signoff, every level PASS          +20.6          0         +0.9     0         0         1419.88 x 118.26 um      release_1_0_1.rst
release-1-0-1          release bars, changed levels PASS       +20.5          0         +0.8     0         0         1419.88 x 118.26 um      release_1_0_1.rst
grade-1100-start       released pair timed at 0.909 ns         -69.4          \-        +1.0     \-        \-        1419.88 x 118.26 um      grade_1100_start.rst
grade-1100-build A     fix stage, outline kept, SLVT           -8.5           -49.1     +8.1     0         0         1419.88 x 118.26 um      grade_1100_build.rst
grade-1100-build B     fix stage, hold delay, north 20 ps      -41.5          -77.4     +6.7     0         0         1419.88 x 118.26 um      grade_1100_build.rst
grade-1100-build C     fix stage, 100 ps after the tree        +16.0          0         +6.5     0         0         1419.88 x 118.26 um      grade_1100_build.rst
grade-1100-build D     fix stage, slice hold margin 6 ps       +0.9           0         +7.0     0         0         1419.88 x 118.26 um      grade_1100_build.rst
grade-1100-build E     fix stage, north margin 30 ps           +23.4          0         +7.0     0         0         1419.88 x 118.26 um      grade_1100_build.rst
signoff-1100-1         make signoff-1100, both levels PASS     +25.1          0         +5.3     0         0         1419.88 x 118.26 um      release_1_1.rst
signoff-all-9          make signoff, tops run again (8)        +20.6          0         +0.9     0         0         1419.88 x 118.26 um      release_1_1.rst
release-1-1            release bars, grade levels PASS         +25.1          0         +5.3     0         0         1419.88 x 118.26 um      release_1_1.rst
a1-start               A0 slices measured for A1, 1,100 MHz    +22.6          0         +6.1     \-        \-        151.20 x 75.60 um        a1_start.rst
a1-build-1             A1 slices rewired, 1,100 MHz            +22.6          0         +6.1     0         0         151.20 x 75.60 um        a1_build.rst
signoff-all-10         make signoff, every level PASS          +20.6          0         +0.9     0         0         1419.88 x 118.26 um      release_1_2.rst
signoff-a1-1           make signoff-a1, release bars (9)       +20.6          0         +0.7     0         0         1419.88 x 118.26 um      release_1_2.rst
signoff-a1-2           make signoff-a1, later checks (10)      +20.6          0         +0.7     0         0         1419.88 x 118.26 um      a1_checks.rst
a1-layout first build  fix stage, 1,100 MHz A1 top             -37.8          -424.6    +8.2     0         0         1419.88 x 118.26 um      a1_layout.rst
a1-layout R            fix stage, reachable ends first         -15.3          -58.9     +7.1     0         0         1419.88 x 118.26 um      a1_layout.rst
a1-layout H            fix stage, hold on extracted wires      +16.0          0         +7.1     0         0         1419.88 x 118.26 um      a1_layout.rst
signoff-a1-3           make signoff-a1, A1 laid out (11)       +21.5          0         +2.3     0         0         1419.88 x 118.26 um      a1_layout.rst
a1-layout S            sign-off electrical, slack, 1,000 top   +21.8          0         +8.4     0         0         1419.88 x 118.26 um      a1_layout.rst
signoff-a1-4           make signoff-a1, every A1 level PASS    +21.8          0         +2.3     0         0         1419.88 x 118.26 um      a1_signoff.rst
signoff-all-11         make signoff, every level PASS          +20.6          0         +0.9     0         0         1419.88 x 118.26 um      a1_signoff.rst
signoff-1100-2         make signoff-1100, both levels PASS     +25.1          0         +5.3     0         0         1419.88 x 118.26 um      a1_signoff.rst
====================== ======================================= ============== ========= ======== ========= ========= ======================== ============================

(1) Ideal clocks, before hold repair. (2) Trial global route at placement. (3) All at the notch's pins, each of which touched the notch's obstruction at the die's edge; sign-off's own routing check found none. From top-route-4 the router reports none. (4) Sign-off's routing check, wires within 72 nm of the notch floor once the obstruction was drawn back along the whole edge; the router reported none. (5) The router's markers; sign-off's routing check was ended with the run and gave no verdict. (6) The router's markers; sign-off's routing check found 2 wires within 72 nm of the notch's east wall. (7) Sign-off's routing check alone on its routed DEF passed (a partial run). (8) The two top-level sign-offs were ended by the out-of-memory killer and run again; the changed top passed whole, the top in one run up to its constraints' check and in partial runs after it. Figures on the same layouts as signoff-all-8. (9) The worst of the four A1 levels (``iommu_top_a1``). Both A1 slices passed the release bars; both A1 tops failed them on the two pending 'tool:' rows alone (frozen, goals). (10) Without the release bars: both A1 slices SIGNOFF PASS, both A1 tops SIGNOFF OPEN on the same two rows; 49 of 51 steps, the two others lost to a race in the script and passed when run again. (11) The worst of the four A1 levels laid out again with the RTL fixes. Both A1 slices and the 1,100 MHz top SIGNOFF OPEN on the cell bounds of the locked A1 limits alone (pending); the 1,000 MHz top SIGNOFF FAIL on electrical, slew at 13 clock gates' test enables.

The testbench's first runs are recorded in bench_first_runs.rst.
