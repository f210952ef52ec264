top-ir-1: static IR drop of the top's grid
===========================================

The sign-off run of top-route-1, with the feed points written again for the routed die, failed the top's share of the IR limit on both rails:

.. code-block:: text

   ir drop/VDD 2.4854 % (at most 2.2), 17.4 mV at u_slice_7 (1343.13, 75.06)
   ir drop/VSS 2.2743 % (at most 2.2), 15.9 mV at u_slice_5 (1020.74, 75.06)

Cause
-----

The solved grid shows that the analysis draws each slice's current (26.2 mW, 37 mA) from the middle of its M6 supply rails, about 2.3 mA a rail. The top's M7 straps (0.544 um at 10.8 um a rail) were laid from the die's edge and not from the slices, so at u_slice_7 the nearest VDD straps stood 4.6 and 6.2 um from that point. Each rail's current crossed that distance on 0.288 um of M6 (1.32 ohm/um), which alone cost about 9 mV of the 17.4 mV. Most of the rest lay in the mesh, whose M8 and M9 straps (1.6 um at 10 um a rail) cover 32% of each layer, and in the sideways run on M8 from a slice's middle to the nearest bump column of its rail, up to 25 um away. Denser bumps had helped little (2.32% at 37 um), because neither of these depends on the bumps.

Fix
---

The grid now follows the slices:

* A macro grid over each slice carries its own M7 straps. Two straps of each net stand at the slice's middle (0.31 and 0.92 um from it), and the others repeat at 10.8 um a rail, symmetrically about the middle, so the slice's rails are still fed along their whole length.
* The M8 mesh runs at the slices' rail pitch of 4.32 um across the whole die, each 1.16 um strap straight over a slice rail of its own net. M6, M7 and M8 meet in one via stack at every slice strap, the M8 cover rises to 54% of the layer, and the spine band and the north port strip share the same straps.
* The M9 straps are 2.0 um at 6 um a rail (67% of the layer). The deck allows no M8 or M9 shape wider than 2 um, and straps of 1 um and more need a gap of 1 um. Each 16 um bump pad now covers two or three straps of its rail, so the same 50 um bumps give 418 feed points on VDD and 420 on VSS, in place of 306 and 312.

The M8 positions are derived from the slice's pin shapes and the slices' placement, so the grid needs every slice R0 at one height, and the power stage stops with an error otherwise (seen on a layout with one slice moved by a row). Over a slice M7 now holds 31 straps in place of 28. The spine band and the north strip keep the core M7 straps at 10.8 um a rail, and in the strip these are only short links from M6 up to M8.

Results
-------

Each trial grid was built by the power stage on the routed layout of top-route-1 with its supply wiring removed, and solved with OpenROAD's analyze_power_grid, using the sign-off's layer resistances, instance powers and feed points. That solve read 2.44% and 2.27% on the old grid. The sign-off's ir check was run on trials 1 and 7, and trial 7 is the grid of the power stage now.

===== ==================================================================== ============== ============== ====================
trial change                                                               VDD            VSS            worst VDD / VSS
===== ==================================================================== ============== ============== ====================
0     old grid                                                             2.44 (2.49)    2.27 (2.27)    u_slice_7 / u_slice_5
1     slice grid with two M7 straps a net at the middle, M8 1.16 um at     1.45 (1.45)    1.32 (1.40)    u_slice_2 / u_slice_0
      4.32 um over the slices only
2     1, M9 3.2 um (too wide for the deck)                                 1.15           1.05           u_slice_2 / u_slice_0
3     1, M9 4.0 um (too wide for the deck)                                 1.05           0.94           u_slice_2 / u_slice_0
4     3, with the other M7 straps over the slices at 10.8 um               0.91           0.80           u_slice_2 / u_slice_5
5     4, with the core's M8 2.0 um                                         0.89           0.80           u_slice_2 / u_slice_5
6     4, with the M8 at the rail pitch across the whole die                0.84           0.78           u_slice_2 / u_slice_5
7     6, with M9 2.0 um at 6 um a rail                                     0.97 (0.97)    0.91 (0.91)    u_slice_2 / u_slice_0
===== ==================================================================== ============== ============== ====================

Drops are in percent of 0.7 V, with the sign-off's figure in brackets where it was run. The sign-off lines of trial 7:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 1294 s
   ir drop/VDD 0.96557 % (at most 2.2), 6.76 mV at u_slice_2 (399.107, 75.06)
   ir drop/VSS 0.911 % (at most 2.2), 6.38 mV at u_slice_0 (76.68, 75.06)

=================================== ================= =================
figure                              before            after
=================================== ================= =================
top's drop, VDD / VSS               2.49% / 2.27%     0.97% / 0.91%
worst drop, VDD                     17.4 mV           6.76 mV
sum with the slice's own 0.32%      2.81% / 2.59%     1.29% / 1.23%
feed points, VDD / VSS              306 / 312         418 / 420
M8 / M9 cover of each layer         32% / 32%         54% / 67%
=================================== ================= =================

The drop maps show the VDD drop on M6 from the same solve as the trials, each on its own colour scale (17.1 mV and 6.8 mV at the top of the scale). The hot columns are the middles of the slices.

.. image:: ../doc/images/ir_top_before.png

.. image:: ../doc/images/ir_top_after.png

The same power stage was also run on the taps database of the floorplan with the north port strip (die height 118.26 um). Every supply shape of both nets was connected, and with the slices' power alone the solve read 0.90% on VDD and 0.94% on VSS, with 418 and 420 feed points. The router's design rule check of that unrouted layout found the same 963 markers with the old and the new grid, all on the unrouted notch pins on M4 and M5, and none on a supply net.

Not checked: the top has not been placed and routed again on the new grid, so routing, drc and lvs and the whole sign-off remain to be run. The power stage still warns that no M7 to M8 via fits at the east notch wall (x = 780.9 um), where a VSS M7 strap outside the core overlaps the M8 straps by 0.03 um. The feed points in the sign-off's power sources must be written again from the new power stage, because the old ones no longer lie on the M9 straps. The quick solve read VSS up to 0.08% lower than the sign-off.
