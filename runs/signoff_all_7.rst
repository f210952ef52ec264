signoff-all-7: make signoff on the notch pockets and the fix stage's hold repairs
==================================================================================

``SIGNOFF_RECORD=1 make signoff`` ran from a clean checkout of commit a0f8503, with the flow of top-route-4 trial G (notch pockets, hold repair on the routed wires, notch outputs held to flat timing's reference, north ports to 24 ps). The router reported 0 markers at the route and fix stages of both tops. The slice and the changed slice give SIGNOFF PASS, every own check of the frozen pair passes, and the top fails sign-off on ``routing`` alone, with two wires:

.. code-block:: text

   SIGNOFF PASS iommu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS iommu_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   FAIL  routing      5 of 6 items passed
         fail rules/Metal_Spacing/M4: 2 ... cfg_rdata[0] and obstruction ... at 779.944 40.236 um,
                                          cfg_rvalid and obstruction ... at 779.944 47.628 um
   SIGNOFF FAIL iommu_top (not signed off): 28 passed; failed: routing

The lock check passes at every level in this run, since the clean checkout stood beside the locked limits.

Cause
-----

Both wires serve pins on the notch's east wall (x = 779.922 um), and both come within about 50 nm of the wall inside the die: ``cfg_rdata[0]`` reaches its pin at y = 42.012 um from below, by an M4 end at x = 779.985 um, y = 40.236 um and an M3 run along the wall. The wall pins stand 0.192 um apart, so the pockets cut in front of them (each pin bloated by 72 nm) leave only 24 nm of obstruction between two pockets. The router reads those teeth as narrow metal and keeps a wire only 24 nm from them, while sign-off holds every wire to the spacing to wide metal from the outline itself. The floor pins stand 0.576 um apart, their teeth are wide, and sign-off found nothing there. A wall pocket can keep neither a tooth wide nor the pin's clearance at this pitch, so the walls need another remedy, which has not been found. A pocket only as deep as the end-of-line spacing was begun as a trial and stopped, because it leaves the narrow teeth as they are.

A candidate remedy is to give the pocketed obstruction an effective width (the database's design-rule width of an obstruction) of the whole notch, so that the router reads the teeth as wide metal too. A trial build of the top with it (trial I, not committed) routed with 0 markers at the route and fix stages, with setup +13.8 ps at SS and hold +9.9 ps at FF in the flow; it has not been through sign-off.

Own checks
----------

Every own check of the frozen pair passed:

.. code-block:: text

   scan shift: 4 chains, the longest of 1738 flops, 7466 bits compared, passed
   scan shift: 36 chains, the longest of 2118 flops, 94821 bits compared, passed
   four-state start: 407 core and 0 configuration samples, every control output known, passed (slice netlist)
   four-state start: 403 core and 201 configuration samples, every control output known, passed (top netlist)
   FIGURE flat_setup_slack_func_SS_ns 0.0320
   FIGURE flat_hold_slack_func_FF_ns 0.0096
   FIGURE flat_port_skew_clk_FF_ns 0.0320
   FIGURE ir_drop_sum_pct_VDD 1.2311
   FIGURE utilization_pct 54.25
   FIGURE channel_max_um 10.008
   FIGURE slvt_pct 0.00   (slice, routed DEF)
   FIGURE slvt_pct 10.08  (top, routed DEF)

The scan shift and the four-state start of the frozen top now read its routed netlist, and the SLVT shares the routed DEFs.

On the changed pair the changed slice gives SIGNOFF PASS, the changed top fails ``routing`` on the same two wires (setup +23.3 ps at SS, hold +0.005 ps at FF), and every own check of the changed pair passes, the new ones among them:

.. code-block:: text

   SIGNOFF FAIL iommu_top_eco (not signed off): 29 passed; failed: routing
   4 chains, 1738 1738 1739 1739 flops
   scan shift: 4 chains, the longest of 1739 flops, 7470 bits compared, passed
   36 chains, 1738 1738 1739 1739 (x 8) 2118 2118 2117 330 flops
   scan shift: 36 chains, the longest of 2118 flops, 94789 bits compared, passed
   four-state start: 407 core and 0 configuration samples, every control output known, passed (changed slice)
   four-state start: 403 core and 201 configuration samples, every control output known, passed (changed top)
   FIGURE utilization_pct 54.31
   FIGURE slvt_pct 0.00   (changed slice)
   FIGURE slvt_pct 10.08  (changed top)
   FIGURE flat_setup_slack_func_SS_ns 0.0307
   FIGURE flat_hold_slack_func_FF_ns 0.0096
   FIGURE ir_drop_sum_pct_VDD 1.2314

The run ended with 30 of its 32 steps passing; the two failures are the sign-off runs of both tops. Continuous integration (``.ci/run`` on a clean clone of commit 122948f, with an empty HOME) passed 13 of 13 steps in 12 minutes 40 seconds.

Figures
-------

Sign-off's figures of the frozen top, against release 1.0 (signoff-all-4):

====================================== ================ ================
figure                                 signoff-all-4    signoff-all-7
====================================== ================ ================
router markers, top                    642              0
sign-off routing check, top            pass             2 wires
setup, SS                              +33.1 ps         +23.1 ps
hold, FF                               +0.1 ps          +0.6 ps
flat setup, func SS                    +32.0 ps         +32.0 ps
flat hold, FF                          +0.1 ps          +9.6 ps
port skew, flat, FF                    26.0 ps          32.0 ps
IR sum, VDD                            1.23%            1.23%
SLVT, top                              10.1% (placed)   10.08% (routed)
cells at the top after layout          \-               33,576
====================================== ================ ================

The top's worst hold at FF (+0.6 ps) is ``req_stream[15]`` into slice 7, one of the 21 north ports whose delay cells are limited by their setup; the walker's scan paths, the worst before, now have the fix stage's 6 ps.

Release bars and hand-off
-------------------------

In the same checkout, ``signoff run signoff/iommu_slice_eco.toml --release -j 3`` passed on the changed slice, whose files are those of release 1.0:

.. code-block:: text

   PASS  lock         1 of 1 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS iommu_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The release run of the changed top was not started, since its sign-off fails, so release 1.0.1 is not cut. ``make handoff`` then built every view of both levels in ``build/handoff`` (27 files and the manifest). The abstract check passed on the changed top:

.. code-block:: text

   check_abstract: PASS iommu_top: signal pins as placed {'M3': 1040, 'M4': 107, 'M5': 214}, supply straps
   {'VDD': 282, 'VSS': 281} on ['M8', 'M9'], obstructions on ['M1', 'M2', 'M3', 'M4', 'M5', 'M6', 'M7']
   cover the die polygon but the pin windows

The hand-off README reads "with uncommitted changes", because the run's ``--record`` had rewritten ``runs/signoff.csv`` in that checkout. Those recorded figures are not committed, since the top's layout will change again.

