slice-place-1: first placement of the slice
===========================================

The first synthesis of the slice at ``RANGE_ENTRIES`` = 12 gave 16,538 cells (6,442 registers). The floorplan sized the 2:1 outline from that area, a growth factor of 1.36 and 54% utilization, which gave 150.12 x 75.06 um. Placement read 49.5% utilization (3,631 um2 of cells, 32 um2 of taps and 1,445 um2 of SRAMs), and met timing at the slow corner with scan flops, clock gates, 5% derates and the uncertainties in.

.. code-block:: text

   wns   +37.1 ps   tns 0   failing endpoints 0
   worst path u_range_select.p2_range_limit[0] -> u_translate.p3_width[35]
   trial global route: overflow 0, usage 16%, busiest 89% at the west stack's pin edge

The repair step merged the reset mux of the test-mode bypass into a complex gate, so paths from ``rst_n`` reached many flops in the functional mode and were the worst paths. The gates that read ``scan_en`` and ``test_mode`` were kept from resizing, and the bypass was later taken out of the RTL altogether (design review I1).

Decided: the slice closes at 1.0 GHz with margin, so the range cache can take its full accepted size. At 8, 12 and 16 entries synthesis gave 14,807, 16,418 and 17,478 cells, all below the estimate of 23,000, so ``RANGE_ENTRIES`` was set to 16 and the plan's size corrected.

Not checked in this run: hold with a built clock tree, and routing.
