slice-route-1 to slice-route-3: first routing and sign-off of the slice
=======================================================================

The slice was taken through its clock tree, routing, GDS and views with ``RANGE_ENTRIES`` = 16, and a whole sign-off run was made on it.

slice-route-1. The sign-off verdict was FAIL with 26 checks passing, drc and lvs among them, and three failing: routing, mutants (the testbench's, 22 of 30 caught) and record (no row yet). The routing check read:

.. code-block:: text

   rules/Metal_Spacing/M4  fail  2 in routing/violations.txt:
     _06951_ and inst:u_page_tlb.g_way[2].u_way_ram.u_ram at 135.572 23.784 um
     _07079_ and inst:u_page_tlb.g_way[0].u_way_ram.u_ram at 18.868 23.784 um

Both markers stand where the two SRAMs of a stack abut. The upper macro's lowest pin (``rd_out[0]``, 0.048 um above its edge) lies too close to the lower macro's M4 obstruction, so no route can clear it. The fix is a gap of 2.16 um between the macros of a stack, a whole number of rows and of M4 tracks.

The routed utilization read 52.7%, against the 54% target, because the routed cells came to 1.29 times the synthesized area where the floorplan had taken 1.36 from placement.

slice-route-2, with the gap and a growth factor of 1.33, gave no router marker, and sign-off's placement, grid, routing, macros, electrical, slack and clocks checks passed, at 52.9% utilization. slice-route-3 took the growth factor of 1.29 and reached 54.25%.

================================ ============== ============== ==============
figure                           slice-route-1  slice-route-2  slice-route-3
================================ ============== ============== ==============
die (um)                         154.44 x 77.22 152.82 x 76.41 151.20 x 75.60
router markers                   2              0              0
setup, slow, func (ps)           +42.3          +35.3          +24.7 (flow)
hold, fast (ps)                  +10.6          +10.4          +11.5 (flow)
routed utilization               52.7%          52.9%          54.25%
clock skew, sign-off (ps)        12.7           \-             \-
clock slew at typical (ps)       29.0           \-             \-
static IR drop                   0.32%          \-             \-
================================ ============== ============== ==============

Not checked on slice-route-3 yet: a whole sign-off run.
