top-route-1: first routing and sign-off of the top
==================================================

The top was taken through its clock tree, routing and GDS with the routed slice's views, and a whole sign-off run was made on it (47 minutes on 6 cores, most of it in drc). The verdict was SIGNOFF FAIL, with 24 checks passing, drc (0 markers), lvs, routing, crossings, equiv, rtl, gatesim and levels among them. The failing items:

.. code-block:: text

   slack hold/func/FF -0.089842 ns, scan_in[2] to u_slice_0/scan_in[2]; 517 of 15187 endpoints miss
   slack setup/func/SS -0.00487 ns, u_walker.u_miss_arbiter.dispatch[12] to
         u_walker.g_engine[3].u_engine.state[0]; 2 of 15189 endpoints miss
   electrical port_buffers 1035 ports meet logic with no buffer or pad between
   electrical slew/func/SS 1 pins over; worst rebuffer2899/A 0.4022 ns (at most 0.32)
   ir drop/VDD 2.3717 % (at most 2.2), 16.6 mV at u_slice_5
   structure constant_output 13, unread_input 18 not listed
   mutants all 76.667 % (at least 85)

The hold misses all lie on request and scan inputs that run from top ports straight into the slices. The north edge has no rows, so those ports have no buffer (the port_buffers item) and no hold delay can be added at the top. The slices' port registers are clocked about 110 ps after the top's own registers in the flat tree, so the top cannot delay its clock for these paths without losing the ports that leave the slices. The fix lies in the floorplan (a row of port buffers above the slices) and in the slice's hold margin on its north ports, and is open.

The structure items are the fixed burst fields of the read address channel and the descriptor bits that the specification ignores; both are now listed as allowed, and a run of the structure check passes. The mutant check was run with an older testbench, which has since been extended and catches 28 of 30. The bump feed points were written for an earlier, narrower die and have been written again.

=================================== ==============
figure                              top-route-1
=================================== ==============
die                                 1419.9 x 113.9 um
setup, SS, func (sign-off)          -4.9 ps
hold, FF (sign-off)                 -89.8 ps
clk / cfg_clk insertion, SS         490.8 / 515.3 ps
clock skew, port skew (top's own)   27.9 / 14.8 ps
router markers at sign-off          0
static IR drop                      2.37% VDD, 2.33% VSS
flat timing, func SS setup          -120 ps
flat timing, FF hold                -60 ps
sum of both levels' IR drops        2.66% VDD, 2.65% VSS (limit 3%)
channels                            10.008 um at most
=================================== ==============

With the feed points written again for the routed die, the ir check read 2.49% on VDD and 2.27% on VSS, worst at the slices' north M6 pins (u_slice_7 at 1343.13, 75.06 um), and the structure check passed with the two allowed lists.

A trial with the bumps 37 um apart on each rail (489 feed points a rail, in place of about 306), on the same layout, read 2.32% on VDD at the same place. Denser bumps gain little, so most of the drop lies in the grid between the M9 straps and the slices' M6 pins, and the fix belongs in the top's M7 and M8 straps over the slices. The bumps stay at 50 um.

A whole run with ``--record`` on the same layout and the extended testbench then passed 26 checks, mutants among them (28 of 30), left ir, slack and electrical open on their pending rows, and wrote the top's figures to the run record.
