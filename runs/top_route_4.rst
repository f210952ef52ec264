top-route-4: the router's markers at the notch, and hold on the top's routed wires
==================================================================================

Every top layout since top-route-2 left 642 markers in the router's report, 321 shorts and 321 end-of-line spacing misses, one of each for every pin on the notch's walls and floor. Sign-off's routing and drc checks found none, because the shapes that the router met are not drawn in the GDS. A sample from the frozen top of signoff-all-4:

.. code-block:: text

   violation type: Short
       srcs: net:cfg_awaddr[0] obstruction:
       bbox = (639.8990, 39.3120) - (639.9010, 39.3360) on Layer M4
   violation type: Lef58SpacingEndOfLine
       srcs: net:cfg_awaddr[0] obstruction:
       bbox = (639.9000, 39.2720) - (639.9000, 39.3760) on Layer M4
   violation type: Short
       srcs: net:mem_rdata[0] obstruction:
       bbox = (692.9280, 38.3390) - (692.9520, 38.3410) on Layer M5

The second shape of each pair is an obstruction without an owner. A notched die area makes the database fill its bounding box outside the polygon with obstructions on every layer, and in the notch these are one box from x = 639.9 to 779.922 um and y = 38.34 um to the top edge, which abuts the walls and the floor exactly. The wall pins (M4, 107 of them) and the floor pins (M5, 214) end on those edges, so each pin touches the box. The router reads an obstruction as wide metal, so a pin needs the spacing to wide metal (72 nm on M4 and M5, from the technology LEF's spacing table) from it, and touching counts as a short as well. The pins' positions and the notch itself are right, so the fix is in the obstruction.

The floorplan now replaces the notch's obstruction on the pins' two layers by one drawn back from the walls and the floor by that layer's spacing to wide metal, read from the technology LEF. A pin ending on the edge then keeps that spacing exactly, and a wire cannot reach beyond the die's edge without breaking it, so the obstruction still keeps the router out of the notch. A first trial (N1) drew it back on every signal layer, M1 to M7. The power grid's last M7 strap before the notch then moved 64 nm east and the M8 straps grew by as much, so the floorplan was limited to the two pin layers, with which the grid is the same as before (trial D).

Hold on the routed wires
------------------------

The new obstruction changes the routing capacity that global placement sees at the notch, so every trial placed and clocked the top afresh, and each one showed how thin the frozen top's hold had been (+0.1 ps at FF in sign-off). The fix stage mended only the north ports, and N1 ended at -7.2 ps at FF and -9.6 ps at SS, on shift paths into the walk cache behind its clock gates, where the leaf buffers after the gates read later on the extracted wires than on the global routes that the route stage repaired on:

.. code-block:: text

   Startpoint: u_walker.g_engine[0].u_engine.vpn[4]$_DFF_P_
   Endpoint: u_walker.u_walk_cache.g_entry[6].entry_tag[9]$_SDFF_PP0_ (SI)
    16.54  309.70 ^ u_walker.u_walk_cache.g_entry[6].u_gate.u_icg/GCLK (ICGx8DC_ASAP7_75t_L)
    31.28  340.98 ^ clkbuf_leaf_0__07122_/Y (BUFx4_ASAP7_75t_L)
           -7.20   slack (VIOLATED)

The fix stage now repairs hold at every other endpoint on the extracted wires, in both modes and at both corners, while the port strip's nets stay with the north-port fix. With a margin of 12 ps and a 10 ps setup check (N2) it added 2,751 delay cells, two of them on the walk cache's response path, and setup fell to +3.2 ps, since the repair judges setup with estimates of the new wires. A margin of 6 ps, which sign-off's reading of up to 5 ps worse than the flow's covers, with a 25 ps setup check (B) added 1,285 cells and kept +11.7 ps; 9 ps with 30 ps (C) added 1,936 and kept +12.9 ps. On N1's placement the north ports already held setup to about 13 ps. Trial D (pins' layers only, 6 ps and 25 ps) kept +29.8 ps of setup and ended at +7.9 ps of hold at FF in the flow, and sign-off's ``slack`` check read +28.7 ps and +8.6 ps.

Slew on the test trees
----------------------

Sign-off's ``electrical`` check on D read 20 pins over the slew limit of 0.32 ns, all on the ``test_mode`` tree into the walker's clock gates (worst ``u_walker.u_east_fill.u_payload_gate.u_icg/SE``, 0.3836 ns). The fix stage's slew fix had not seen them, because the flow's timing holds ``scan_en`` and ``test_mode`` by case analysis and so gives their nets no transition. It now lifts that case analysis while it lists the pins over 95% of the limit (trial D3: 12 drivers sized up, against 10).

Results
-------

Flow figures are the fix stage's own, on its extraction. Sign-off's are its ``slack`` and ``electrical`` checks, each with an ``--out`` of its own, on the trial's layout with the frozen slice of signoff-all-4.

======================================= ============== ============ ============ ============ ============ ============ ============
figure                                  signoff-all-4  N1           N2           B            C            D            D3
======================================= ============== ============ ============ ============ ============ ============ ============
obstruction drawn back on               \-             M1 to M7     M1 to M7     M1 to M7     M1 to M7     M4, M5       M4, M5
hold repair on routed wires (ps)        none           none         12 / 10      6 / 25       9 / 30       6 / 25       6 / 25
router markers, route and fix stage     642, 642       0, 0         0, 0         0, 0         0, 0         0, 0         0, 0
north-port delay cells                  54             279          279          279          279          131          131
delay cells, other endpoints            \-             \-           2,751        1,285        1,936        1,367        1,367
setup, SS, flow                         +43.9 ps       +12.9 ps     +3.2 ps      +11.7 ps     +12.9 ps     +29.8 ps     +29.6 ps
hold, FF, flow                          +4.7 ps        -7.2 ps      +14.5 ps     +9.6 ps      +12.7 ps     +7.9 ps      +7.9 ps
hold, SS, flow                          +16.0 ps       -9.6 ps      +32.9 ps     +25.4 ps     +26.5 ps     +20.8 ps     +20.8 ps
setup, SS, sign-off                     +33.1 ps       not run      not run      not run      not run      +28.7 ps     +28.7 ps
hold, FF, sign-off                      +0.1 ps        not run      not run      not run      not run      +8.6 ps      +8.2 ps
slew over the limit, sign-off           none           not run      not run      not run      not run      20 pins      none
======================================= ============== ============ ============ ============ ============ ============ ============

The flow of D3 is that of commits 8c2f02c and 1512114.

The clean run on D3's flow
--------------------------

``make signoff`` from a clean checkout of commit 1512114 (run signoff-all-5) built the same top as D3 to the last figure of the fix stage. The slice, the changed slice and every own check of the frozen pair but flat timing passed, and the top failed sign-off on ``routing`` alone (28 checks passed):

.. code-block:: text

   FAIL  routing      5 of 7 items passed
         fail rules/Metal_Spacing/M4: 195 ... _06930_ and obstruction ... at 761.895 38.310 um ...
         fail rules/Metal_Spacing/M5: 13 ... _07224_ and obstruction ... at 701.676 38.316 um ...
   SIGNOFF FAIL iommu_top (not signed off): 28 passed; failed: routing
   FAIL flat timing shift FF: hold slack -6.5 ps

On the changed pair the same run passed the changed slice's sign-off and every new own check (the scan shift through the changed slice's 4 chains of 1,738 to 1,739 flops and the changed top's 36, the four-state start on both routed netlists, utilization 54.31%, SLVT 0% and 9.61%), and the changed top failed sign-off on ``routing`` and flat timing on the same port at FF in both modes (-6.6 ps), for the same causes.

Sign-off holds every wire to the spacing to wide metal from the die's own outline, which the router had kept while the obstruction abutted the notch. Drawn back along the whole floor and walls, the obstruction let the router run M4 wires along the floor 18 nm below it and end M5 wires at it. Only the pins need the room, so the floorplan now cuts the obstruction on the pins' two layers by a pocket in front of each pin, the pin's shape bloated by the layer's spacing to wide metal, and leaves it abutting the edges everywhere else. On the walls, where the pins stand 0.192 um apart, this leaves only 24 nm of obstruction between two pockets, which signoff-all-7 showed to be too little (signoff_all_7.rst). The pins must be on their tracks for their pockets to stand where they are routed, so the floorplan now moves them there, which the route stage did before.

Flat timing's miss was ``scan_out[32]``, the end of top chain 32 on the notch floor. Flat timing counts the clk ports' delays from the register nearest the mean arrival of every register, which lies inside a slice, and that register's clock path shares only the clock port with the top's tree, so the 5% derates count in full. The top's own timing took a top register as its reference and read the port's hold at +53.4 ps, flat timing read -6.5 ps (required 383.9 ps, earliest arrival 377.3 ps). The fix stage now gives every clk output on the notch delay cells at its port buffer until its earliest arrival at FF reaches the slices' mean register arrival, late, plus 38 ps (the hold uncertainty of 8 ps and the 25 ps by which the reference register can follow the mean, with a few ps to spare), while setup allows.

Trial F (pockets, notch outputs) routed with 0 markers at the route and fix stages. The fix stage added 92 delay cells at the north ports, 57 at the notch's clk outputs (aim 396.4 ps, none short for setup) and 762 at other endpoints, and ended at +14.4 ps of setup at SS (worst ``out_ready[4]``, after the clock trim moved the top's registers 18 ps later at SS) and +7.9 ps of hold at FF in its own timing.

The clean run on 43cb7ab
------------------------

``make signoff`` from a clean checkout of commit 43cb7ab (run signoff-all-6) built trial F's top again to the last figure. The slice and the changed slice gave SIGNOFF PASS, and the top's sign-off failed ``slack`` on hold at the north ports:

.. code-block:: text

   FAIL  slack        34 of 36 items passed
         fail hold/func/FF: -0.001518 ns (at least 0), req_vaddr[365] to u_slice_7/req_vaddr[29]; 9 of 15187 endpoints miss, by 0.007239 ns in all
   PASS  electrical   13 of 13 items passed
   PASS  drc          3 of 3 items passed

Setup was +23.4 ps at SS. The run was stopped once this was read, and the process of one tile of the ``routing`` check was ended with it, so that check reported an error and its verdict on the pockets is not known from this run. The nine ports (``req_vaddr`` and ``req_len`` of slices 0 and 7) had been taken to the fix stage's margin of 12 ps, lost up to 4 ps when their cells were routed (8.3 ps in the flow's final timing for ``u_slice_7/req_vaddr[29]``), and sign-off read them 6.7 to 9.8 ps worse than that. The fix stage's north-port margin is now 24 ps (trial G, the fix stage alone on F's route): 543 delay cells at the north ports, 21 ports short of the margin for their setup (``req_stream`` and ``out_ready``, 9.8 ps and more in the flow, where F's sign-off read the same ports at +0.5 ps and more), setup +14.3 ps at SS and hold +9.8 ps at FF in the flow. The whole run on G's flow (commit a0f8503) is recorded in signoff_all_7.rst.

Trial I: the notch's width on every piece
-----------------------------------------

signoff-all-7 failed ``routing`` on two wires near the east wall, where the 24 nm teeth between the pockets read as narrow metal to the router (signoff_all_7.rst). The database lets an obstruction carry an effective width apart from its shape, so trial I gave every piece of the pocketed obstruction on M4 and M5 the width of the whole notch (its smaller side), and the router then keeps wires from each tooth by the spacing to wide metal, as sign-off keeps them from the outline. The pockets, the pins and the notch keep their places. The DEF carries no blockage for the notch, so the change touches only what the router keeps clear, not what sign-off checks against.

Trial I (the whole top flow, with the other settings of commit a0f8503) read all 329 pieces back with their effective width from its floorplan database, routed with 0 markers at the route and fix stages, and ended at +13.8 ps of setup at SS and +9.9 ps of hold at FF in the flow's own timing. Sign-off's ``routing`` check alone on trial I's routed DEF (``signoff run --only routing``, 6 jobs, 523 s; a partial run, not a sign-off):

.. code-block:: text

   PASS  routing      6 of 6 items passed, 523 s

The change is commit 2fa511a, and the clean run on it is recorded in release_1_0_1.rst.
