top-place-1 and top-place-2: first placements of the top
========================================================

The top was placed first with a stand-in abstract of the planned slice size (148 x 74 um), then with the slice's placed views (150.12 x 75.06 um). The die is the notched outline as one eight-point polygon, with slices 0 to 3 west and 4 to 7 east of the notch, all R0 and north-aligned, with 10 um channels.

========================================== ================ ================
figure                                     top-place-1      top-place-2
========================================== ================ ================
die                                        1394.3 x 112.6   1411.2 x 113.4
top cells, synthesized / placed            18,909 / 23,962  19,011 / 29,658
walker region utilization                  58.0%            60.3%
WNS / TNS, slow corner, func               +56.1 / 0 ps     +65.6 / 0 ps
nets across the walker's edges (W / E)     836 / 595        809 / 703
busiest spot of global routing             117%             117%
========================================== ================ ================

About 10,000 of the placed cells are repeaters on the spine buses. Global routing found no overflow on any layer. The busiest spot lies under the notch floor's pins. The walker spills 20 to 35 um past the region under the notch, so more nets cross its edges than the plan's count of the buses alone.

Decided: the notch and the spine band as planned hold the walker and its buses without overflow, so the outline stays. The channels measure 10.008 um (9.972 um between slices 6 and 7), within the 12 um limit.

Not checked: the clock trees, routing and hold, and the wall pins of the notch after routing.
