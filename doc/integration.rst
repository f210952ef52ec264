Integration notes
=================

The IOMMU range-translation subsystem is delivered to chip integration as one hard macro, ``iommu_top``, which contains eight instances of the hardened translation slice ``iommu_slice``. The chip places four of these macros, one for each pair of HBM3 stacks, each with its notch around the NoC router and HBM controller that it serves. What is seen at the ports and registers is specified in the Interface specification, and the structure, floorplan and budgets are derived in the Design plan.

Hand-off views
--------------

============== =============================================== ===============================================
view           ``iommu_slice``                                 ``iommu_top``
============== =============================================== ===============================================
GDS            layout                                          layout, with the eight slices merged in
LEF            abstract                                        abstract
Liberty        slow, typical and fast                          slow, typical and fast
netlist        routed Verilog netlist                          routed Verilog netlist of the top's own logic
SPEF           slow (max RC), typical, fast (min RC)           slow (max RC), typical, fast (min RC)
SDC            func and shift, with the port budgets           func and shift
============== =============================================== ===============================================

The slow corner is SS at 0.63 V and 100 C, the typical corner TT at 0.7 V and 25 C, and the fast corner FF at 0.77 V and 0 C. The slice's port budgets and the database of the slice's ECO are handed over with the views.

One change to the slice is planned as an ECO once both levels close. A prefetch fill that returns after an invalidation will be dropped instead of installed. The slice's outline and pins do not change, so its LEF stays the same, and the other views of both levels are delivered again after the ECO.

Clocks
------

============= =========== =========== ==============================================================
port          func        shift       relation
============= =========== =========== ==============================================================
``clk``       1.0 GHz     100 MHz     core clock of the walker and all eight slices
``cfg_clk``   500 MHz     100 MHz     from the same source as ``clk``, for the AXI4-Lite port
============= =========== =========== ==============================================================

In func mode each rising edge of ``cfg_clk`` must coincide with every second rising edge of ``clk`` at the macro's pins. In shift mode the two clocks are in phase. The phase of ``cfg_clk`` must be fixed by the way it is generated, not by the state of a divider after a reset. Paths between the clocks are timed as synchronous paths of one ``clk`` period, and the macro builds both trees to the same insertion delay from its pins, so any skew between the two pins is taken directly from those paths. The insertion delays will be given with the views.

Resets
------

Both resets are asynchronous, active low, and synchronized inside the macro, each into its own clock domain. Either can be applied alone or both together, in any order.

=============== ==================== ====================================== ============================================================
port            minimum length       last register reset at                 what it resets
=============== ==================== ====================================== ============================================================
``rst_n``       8 ``clk`` cycles     sixth ``clk`` edge                     the walker, the spine registers and all eight slices
``cfg_rst_n``   4 ``cfg_clk`` cycles fourth ``cfg_clk`` edge                the configuration registers and the AXI4-Lite port
=============== ==================== ====================================== ============================================================

The latencies are counted from the first edge at which the synchronizer samples the new level, and they are the same for assertion and release. No port accepts a transfer while the logic behind it is in reset. Every ``req_ready`` bit, ``mem_arvalid`` and ``mem_rready`` are low while the core domain is in reset and for one cycle after, and the AXI4-Lite ready outputs are low during a configuration reset.

The memory interconnect behind ``mem_*`` must be reset with ``rst_n``, so that no read is outstanding after a core reset, and the AXI4-Lite master must be reset with ``cfg_rst_n``. After scan shift both resets must be applied before functional use. What each reset does alone is given in the Interface specification, section Resets.

Port timing
-----------

The budgets below are the share of each cycle that is used outside the macro. They count from the mean clock arrival at the macro's port registers, and all minimum delays are 0. Each input is taken as driven by a BUFx4_ASAP7_75t_R and each output as loaded with 4 fF.

====================================== ============= ============== ============== =============================================
ports                                  clock         input delay    output delay   notes
====================================== ============= ============== ============== =============================================
``req_*``                              ``clk``       400 ps         400 ps         DMA requests, and ``req_ready`` out
``out_*``                              ``clk``       450 ps         450 ps         translated requests, and ``out_ready`` in
``mem_*``                              ``clk``       350 ps         350 ps         AXI4 read port to the memory interconnect
``cfg_*``                              ``cfg_clk``   900 ps         900 ps         AXI4-Lite port and ``cfg_irq``
``scan_in``, ``scan_out``, ``scan_en`` ``clk``       20%            20%            of the period, 200 ps in func (chains 0 to 34)
``scan_in[35]``, ``scan_out[35]``      ``cfg_clk``   20%            20%            of the period, 400 ps in func (chain 35)
every port in shift                    both          20%            20%            of the 10 ns period, 2.0 ns
``rst_n``, ``cfg_rst_n``               \-            \-             \-             asynchronous
====================================== ============= ============== ============== =============================================

``scan_en`` and ``test_mode`` are held at 0 in func mode, and ``test_mode`` is static in shift. The memory port issues one-beat reads of 16 bytes with IDs 0 to 4, holds ``mem_arvalid`` until its handshake, and takes the data of one ID in order (Interface specification, section Memory port).

Floorplan
---------

The macro's outline is a rectangle of about 1,394 x 113 um with a notch of about 140 x 75 um at the centre of its north edge. The notch is left for the NoC router and HBM controller, which the chip places in it. The outline is a planned figure and is fixed at RTL freeze.

===================================== =====================================================================
edge                                  pins
===================================== =====================================================================
north, on both sides of the notch     ``req_*``, ``out_*`` and scan chains 0 to 31 of each slice, straight above that slice
notch floor                           ``mem_*`` at the west end, ``cfg_*`` at the east end, and ``clk``, ``cfg_clk``, ``rst_n``, ``cfg_rst_n``, ``scan_en``, ``test_mode`` and scan chains 32 to 35 between them
notch walls, south, west and east     none
===================================== =====================================================================

Slices 0 to 3 lie west of the notch and slices 4 to 7 east of it, so the DMA ports of slice *s* are reached from the north above slice *s*. The memory and configuration ports face the router. The ports are on M5. Signals route on M1 to M7 inside the outline and M8 and M9 carry its power, so the macro leaves no layer for chip signals over it.

Power
-----

The macro has one supply net, VDD, and its ground, VSS. M8 and M9 form its power mesh, and the mesh must be fed from a bump array with a pitch of at most 50 um on each rail, over the whole outline. The static IR drop inside the macro is held to 3% of the supply on each rail, measured from the bumps, of which 2.2% is taken at the top level and 0.8% inside each slice. The chip's drop up to the bumps is outside this budget. The slices draw about 2 W/mm2, about 22 mW each and 175 mW for the eight, and each SRAM is taken at 3 mW. These power figures are estimates until the workload run gives the activity.

Status
------

The views are not built yet, and the design is not signed off. The outline, pin edges, insertion delays and power above are planned figures and estimates from the Design plan. They will be replaced by the figures of the routed and signed-off layouts.
