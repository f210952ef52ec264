Design plan
===========

The IOMMU range-translation subsystem translates the virtual addresses of DMA bursts for one pair of HBM3 stacks, in ASAP7 at 1.0 GHz. It is built from eight instances of one hardened partition, the translation slice ``iommu_slice`` (``u_slice_0`` to ``u_slice_7``), and the top level ``iommu_top``, whose flat logic holds the shared walker, the configuration registers, the reset synchronizers and the spine registers. A slice translates one request per cycle from four DMA streams against a range cache in flops and a page TLB in four SRAMs. Misses go over the spine to the walker, which searches the range descriptors in memory and walks the page tables. The chip carries four subsystems.

What is seen at the ports and registers is specified in the Interface specification. This plan gives the structure, clocking, floorplan and budgets behind it.

Throughput and clock
--------------------

Two HBM3 stacks deliver 1.64 TB/s. In 256-byte bursts this is 1.64 x 10^12 / 256 = 6.41 x 10^9 bursts/s, or 0.80 x 10^9 bursts/s for each of the eight slices. With 25% headroom a slice must translate 0.80 x 1.25 = 1.0 x 10^9 requests/s, which is one request per cycle at 1.0 GHz. The eight slices then carry 8 x 256 B x 1.0 GHz = 2.05 TB/s. The range-cache depth does not change the throughput.

Levels
------

================ ============================================ ===========================================================
level            kind                                         contents
================ ============================================ ===========================================================
``iommu_slice``  hardened partition, eight instances          ingress, range cache, page TLB (four SRAMs), translate, egress queue, miss unit, stream predictors, invalidation unit
``iommu_top``    top level, flat logic around the slices      walker (miss queues and arbiter, range search with gap cache, page walker with walk cache, prefetch engine, fill and invalidation control, AXI4 read master), configuration registers, reset synchronizers, spine registers
================ ============================================ ===========================================================

Clocks and modes
----------------

=========== ================================ ========== =========== ==========================================
clock       source                           func       shift       domain
=========== ================================ ========== =========== ==========================================
``clk``     input port                       1.0 ns     10.0 ns     the slices and all of the top except the configuration registers
``cfg_clk`` input port, same source as clk   2.0 ns     10.0 ns     AXI4-Lite port and configuration registers (top only)
=========== ================================ ========== =========== ==========================================

Each rising edge of ``cfg_clk`` coincides with every second rising edge of ``clk`` at the source, so the two clocks are synchronous and related. Paths between them are timed as ordinary paths of one ``clk`` period (1.0 ns), the shortest distance between a launching and a capturing edge, and need no synchronizer. Both trees are built to the same insertion delay, so that skew between the domains is not taken from these paths. An event from ``clk`` to ``cfg_clk`` is held for two ``clk`` cycles, so that a ``cfg_clk`` edge always falls inside it, and a command from ``cfg_clk`` is taken once by the core domain.

Setup is timed at SS, 0.63 V, 100 C and hold at FF as well, with 5% OCV and an uncertainty of 30 ps for setup and 8 ps for hold.

======= ============= ============== ===========================================
mode    ``scan_en``   ``test_mode``  clocks
======= ============= ============== ===========================================
func    0             0              ``clk`` 1.0 GHz, ``cfg_clk`` 500 MHz
shift   1             1              both at 100 MHz, in phase
======= ============= ============== ===========================================

There is no capture mode in the sign-off set. After scan shift both domains must be reset before functional use.

Scan is full scan. Each slice has four chains, which pass straight through to top chains 0 to 31 (top chain 4s + k is chain k of slice s). Top chains 32 to 34 hold the top's ``clk`` registers and chain 35 its ``cfg_clk`` registers, so no chain mixes clocks. The scan ports stand in the RTL with their outputs tied low, and the chains are stitched by location after global placement. Clock gates are the kit's ICG behind the ``clock_gate`` wrapper, with the test enable on ``scan_en``.

Resets
------

``rst_n`` (core domain) and ``cfg_rst_n`` (configuration domain) are asynchronous, active-low input ports. Each is synchronized into its own domain by a three-stage synchronizer wrapper built from ordinary scan flops, and all functional registers use a synchronous reset, because the ASAP7 scan flops have no asynchronous reset. Assertion and release therefore take the same path and the same number of edges. The core reset reaches each slice through one register stage on the spine and one register inside the slice (the slice's ``rst_n`` port is synchronous to ``clk``). The walker's reset passes through two stages of the same kind, so the walker and the slices leave reset at the same edge. What each reset does alone is given in the Interface specification, section Resets.

Latencies are counted from the first edge of the reset's clock at which the first synchronizer stage samples the new level.

============= ==================================================== ======= ======================================
reset         path to the last register it resets                  stages  last register takes the reset at
============= ==================================================== ======= ======================================
``rst_n``     synchronizer (3), spine register, slice register      5       ``clk`` edge 6
``rst_n``     synchronizer (3), two walker stages                   5       ``clk`` edge 6
``cfg_rst_n`` synchronizer (3)                                     3       ``cfg_clk`` edge 4
============= ==================================================== ======= ======================================

No reset path is bypassed in test mode: the synchronizers and reset registers are scan flops, loaded through the chains, and ``test_mode`` holds every clock gate open.

The core reset must be low for at least 8 ``clk`` cycles and the configuration reset for at least 4 ``cfg_clk`` cycles. An asynchronous edge can fall inside the first stage's setup and hold window and be missed at that clock edge, so up to two cycles can pass before the first stage holds the reset for certain. The memory interconnect is reset by the ``rst_n`` pin itself, while the walker enters reset five edges later, so ``rst_n`` must stay low until the walker is held in reset, or the interconnect could accept a read from the walker's old state and return its data to the new one. That takes six cycles, and the capture margin makes eight. In the configuration domain the other two cycles keep every register in reset for at least two consecutive edges. The longest hold there is the handshake between the clocks, which keeps each event for two ``clk`` cycles, and two consecutive reset edges clear it whichever cycle of the transfer the reset meets.

Slice
-----

The slice is sized by one parameter, ``RANGE_ENTRIES``. It was planned at 12 and is accepted from 8 to 16. After the first synthesis it was set to 16, which brings the slice nearest its estimate (section Sizes).

Pipeline
~~~~~~~~

A request accepted at edge *n* moves through five stages. Each stage is registered at the edge given.

======= ======== ===============================================================================
stage   edge     work
======= ======== ===============================================================================
P0      *n*      input register behind ``req_*``. A replay or a page fill claims its slot one cycle ahead, so no request waits between the pins and P0. The VPN is registered in one copy for each group of four range entries. The TLB set index VA[18:12] goes from P0 to all four SRAMs, which capture it at edge *n* + 1.
P1      *n* + 1  range match. Each valid entry compares the VPN VA[47:12] with its base and limit (base <= VPN <= limit), and the match vector is registered. A crossing check beside it flags a burst that crosses a 4 KB boundary.
P2      *n* + 2  range select (one-hot multiplexer of offset, permissions and descriptor index) and the physical address add. In parallel the SRAMs' read data feeds four tag compares, the valid bits and the way multiplexer.
P3      *n* + 3  merge. A range hit wins over a TLB hit, the permission is checked against read or write, and a fault or a miss is decided. The result is written into the egress queue.
P4      *n* + 4  the head of the egress queue drives ``out_*`` from flops.
======= ======== ===============================================================================

A request that hits at its first lookup with ``out_ready`` high therefore reaches ``out_valid`` 4 cycles after it was accepted, against a limit of 7. The three spare cycles are not used by this plan.

Flow control is per stream. Each bit of ``req_ready`` comes from a flop, and a stream's bit is low while its replay queue holds requests, so a miss stalls only its own stream and the other streams keep one request per cycle between them. All four bits fall for one cycle when a replay or a page fill claims the next P0 slot. Translation is in order within a stream and free across streams. A request that misses both caches enters its stream's replay queue, and the oldest one is sent on ``miss_*`` as a demand miss. Because the stream is held while its queue is not empty, no request overtakes an older one of its stream, and each waiting request is replayed once. After the fill is installed the queue replays ahead of new input. Misses cross the spine with credit flow control, with two walker slots for each slice and one ``miss_credit`` pulse for each slot freed. The rules for fills, victims and the prefetch of each stream are given in the Interface specification, section Spine. The slice keeps a "prefetch outstanding" register for each stream from the start, and the fill bus carries kind and stream, so the planned change that drops a prefetch fill returning after an invalidation needs no new pin.

Range match
~~~~~~~~~~~

The range match is fixed at one cycle. Each entry holds a valid bit, base, limit and offset of 36 bits each, the read and write permissions and a 12-bit descriptor index, 123 flops in all, or 1,968 at 16 entries. Each entry has two 36-bit magnitude comparators, so each VPN bit fans out to 2 x ``RANGE_ENTRIES`` = 32 comparator inputs, and VPN[6:0] also drives the SRAM addresses. This fanout is the main timing risk of the slice. It is broken up by registering the VPN in P0 in one copy for each group of four entries, four copies at 16 entries, so that each copy drives 8 comparators. Each copy is placed at its group in the centre band. Overlapping entries are resolved by the lowest index, and the 16-way select of P2 is a one-hot multiplexer of the match vector.

Of the 1,000 ps period the P1 path loses 30 ps of uncertainty, about 100 ps of clock-to-output at SS and about 40 ps of setup, which leaves about 830 ps for the fanout, the two compares of an entry and the match.

TLB read path
~~~~~~~~~~~~~

The TLB has four ways of 128 sets, one ``fakeram7_128x64`` per way behind the wrapper ``tlb_way_ram``, which covers 512 pages. Physical addresses are 44 bits, so a word holds the tag VA[47:19] (29 bits), the physical page number (32 bits) and the two permissions, 63 of its 64 bits. A 48-bit physical address would need 67 bits and would not fit. The valid bits (4 x 128) are flops, so the whole TLB can be cleared in one cycle.

The SRAM's Liberty gives 218 ps from clock to output. It is a typical-only view, so sign-off adds a 10% derate, which gives 218 x 1.1 = 240 ps. Behind it the P2 path carries four 29-bit tag compares, the valid bits and a way multiplexer of 34 bits into the P2 register. With the 30 ps uncertainty and a setup of about 40 ps, 1,000 - 30 - 240 - 40 = 690 ps are left for this logic and the wire from the SRAM pins. The tag compares are placed at the stacks' pin edges for that reason. The address reaches the SRAMs from P0 and must meet their setup of 50 ps. Because the SRAM model is typical only, all figures on this path are estimates.

A TLB fill writes one SRAM in a cycle in which no request reads it. Fills wait for such a cycle for at most 8 cycles and then take one input cycle from every stream.

Invalidation in the slice
~~~~~~~~~~~~~~~~~~~~~~~~~

The slice registers ``inv_*`` at its pin and clears the matching valid bits at the next edge, the clearing edge. A by-index command clears every TLB entry as well as the range entries and predictor states that hold the index, because a changed range can cover pages that the TLB translates. The clearing edge also drops all fills held in the slice and clears the outstanding flags of the streams that those fills answer, so those streams miss again. Where a fill and a clear fall on one edge, the clear wins. The egress queue tags each result with a one-bit epoch that flips at the clearing edge, and ``inv_ack`` pulses once no result of the old epoch is left in P2, P3 or the egress queue. A burst has drained when it has been taken at ``out_*`` (``out_valid`` and ``out_ready``).

Walker
------

The miss arbiter takes one miss per cycle from the eight per-slice queues, round robin. Four lookup engines run at once, with AXI IDs 0 to 3, and the prefetch engine uses ID 4. Each lookup latches ``DESC_BASE``, ``DESC_COUNT`` and ``ROOT`` at its start and keeps them to its end. A lookup starts only while ENABLE is set.

A range search first looks up a gap cache of the last 8 gaps between descriptors that earlier searches found empty. Otherwise it binary-searches the sorted descriptor array, with one 16-byte descriptor per 128-bit beat, which takes at most log2(4,096) + 1 = 13 reads. A found range returns a range fill. Otherwise the gap is cached and a four-level page walk follows (9 bits a level, 4 KB pages, 64-bit entries), which first looks up a 16-entry walk cache of upper-level entries in flops and ends with a page fill. A missing descriptor or page entry, or an AXI error response, returns a fault fill. The prefetch engine reads descriptor index + 1 directly when it is below ``DESC_COUNT``, and otherwise returns a prefetch fault fill, which the slice discards.

Fills leave on one fill bus per side, shared by that side's four slices, with a valid bit for each slice. Reads of one ID return in order, so an engine that restarts discards by count the beats of the reads that it issued before. ``mem_arvalid`` is held until its handshake. The memory interconnect is reset with ``rst_n``.

An invalidation command written into the configuration registers is taken by the walker's launch register at the next ``clk`` edge, and that register drives both invalidation buses. In the same cycle the walker clears its caches where the command matches and marks stale only the lookups that the command can change. A stale demand lookup starts again, so no demand fill built from data read before the launch leaves the walker after it. The caches cleared and the lookups marked for each kind are tabled in the Interface specification, section Configuration port and registers. INV_BUSY is set from the write to the eighth acknowledge of that same command, and a write of the command or its operands while it is set is refused.

Invalidation bound
~~~~~~~~~~~~~~~~~~

The bound is counted in ``clk`` edges from the configuration write of the command to the edge at which the last slice clears its valid bits.

====== ==========================================================
edge   event
====== ==========================================================
0      configuration write of INV_CMD
1      the walker's launch register takes the command
2      every slice registers ``inv_*`` at its pin
3      every slice clears the matching entries (clearing edge)
====== ==========================================================

This gives 3 edges against a limit of 4. The path from the launch register to the slice pins is one full cycle of wire, which reaches the far slice on each side (see Port budgets), and one edge is left as margin.

Sizes
-----

============================ ================ ================ ================================== ====================
level                        planned cells    synthesized      limit ``cells``                    synthesis may reach
============================ ================ ================ ================================== ====================
``iommu_slice``, 8 entries   \-               14,807           46,000                             69,000
``iommu_slice``, 12 entries  about 23,000     16,418           46,000                             69,000
``iommu_slice``, 16 entries  \-               17,478           46,000                             69,000
``iommu_top``, own logic     about 15,000     18,974           30,000                             45,000
subsystem, 16 entries        about 199,000    158,798          \-                                 \-
============================ ================ ================ ================================== ====================

The synthesized counts are those of the project's synthesis at the slow corner, with every register kept. The limits set ``cells`` at twice the estimate, and sign-off allows synthesis 1.5 times that setting. The range cache moves the slice most: at 8, 12 and 16 entries it holds 984, 1,476 and 1,968 flops, with 16, 24 and 32 comparators. Even at 16 entries the slice stays 24% below the estimate of 23,000 cells, so ``RANGE_ENTRIES`` is set to 16, the end of the accepted range nearest the estimate, and the planned size of the slice is corrected to 17,500 cells. The top's own logic is 26% above its estimate of 15,000, mostly in the output inverters that keep every register's polarity and in the enable multiplexers of the walker's tables, and its planned size is corrected to 19,000. The subsystem then holds 8 x 17,478 + 18,974 = 158,798 cells and 8 x 4 = 32 SRAM macros.

Floorplan
---------

Utilization is the final routed figure, which counts the standard cells without fill or decap, plus the macros, over the core area.

Slice outline
~~~~~~~~~~~~~

The slice is a 2:1 rectangle sized for 54% routed utilization. The standard-cell area at synthesis is estimated from the cell count, with about a fifth of the cells flops (DFFHQNx1 is 0.29 um2) and the rest small gates of about 0.12 um2, which gives about 0.155 um2 a cell. The growth to the routed layout comes from scan flops (SDFHx1 is 0.36 um2), SRAM hold buffers, the clock tree and repair. A slice sized at 54% from the synthesized area alone (136 x 68 um, so 9,248 x 0.54 - 1,445 = 3,550 um2 of cells) would read 62% to 68% routed, which is 4,290 to 4,840 um2 of cells and a growth of 1.21 to 1.36. The plan takes 1.25.

================================== ==================================================== ===============
item                               arithmetic                                           area
================================== ==================================================== ===============
SRAM macros                        4 x 16.72 um x 21.6 um                               1,445 um2
standard cells at synthesis        23,000 x 0.155 um2 (estimate)                        3,550 um2
standard cells routed              3,550 um2 x 1.25 (estimate)                          4,440 um2
cells and macros                   1,445 + 4,440                                        5,885 um2
core at 54%                        5,885 / 0.54                                         10,900 um2
outline, 2:1                       width sqrt(2 x 10,900) = 148 um, height 74 um        about 148 x 74 um
================================== ==================================================== ===============

The first placement measures the growth and corrects the outline. The outline then joins the limits at RTL freeze. The margin between the slice's core and its outline is kept as small as the rows allow, because the eight slices' margins add to the width of the top.

North is the outer long edge and south the inner one, along the spine. The four SRAMs stand in two stacks of two (16.72 x 45.36 um each, with a gap of 2.16 um) in the south-west and south-east corners, flush with the core edges, with their pin edges facing the centre. The macro's pins are on its west edge, so the south-east stack is placed R0 and the south-west stack mirrored. The tag compares sit at the stacks' pin edges. The range cache and its comparators fill the centre band between P0 in the north and the miss and fill logic in the south. The south edge has 148 - 2 x 16.72 = 114.6 um between the stacks for the spine pins.

=============================== ==================================================================== ======
edge                            pins                                                                 count
=============================== ==================================================================== ======
north, west half                ``req_*``                                                            64
north, east half                ``out_*``, ``scan_in``, ``scan_out``                                 66
south, centre                   ``miss_*``, ``fill_*``, ``inv_*``, ``inv_ack``, ``ctl_prefetch``,    238
                                ``clk``, ``rst_n``, ``test_mode``, ``scan_en``
=============================== ==================================================================== ======

The pins are on M3. The spine pins are spaced 0.288 um apart, so the 238 of them take about 69 um of the 114.6 um between the stacks.

.. image:: images/iommu_slice.png
   :alt: the routed slice, north at the top

The picture shows the routed slice of run signoff-all-3 (commit 4bf3b59), drawn by ``make readme-picture``: the SRAM stacks in the south-west and south-east corners, the range cache in the centre band, and the spine pins along the middle of the south edge.

Top outline
~~~~~~~~~~~

The top is a rectangle of 1,419.88 x 118.26 um with a notch of 140 x 79.92 um cut into the centre of its north edge for the NoC router and HBM controller. Slices 0 to 3 stand in a row west of the notch and slices 4 to 7 east of it, all R0 and at one height, with 10 um channels (at most 12 um). A spine band of 36.18 um runs along the south edge under both rows and holds the spine registers, their repeaters and the clock trunks. The walker fills the region south of the notch. Its ports stand on the notch floor, facing the router, with ``mem_*`` at the west end, ``cfg_*`` on the walls and both clocks and both resets between them. ``scan_en``, ``test_mode`` and top chains 32 to 35 are on the notch floor as well. The top's ports are on M5.

A port strip of 16 rows (4.32 um) runs along the north edge above both rows of slices. The ``req_*`` and ``out_*`` top ports of each slice, and the top ports of its four scan chains, stand on the north edge straight above its pins, and each has its port buffer in the strip right under it, so that the wire from a port to its buffer and on to the slice pin is a few microns long. Any hold delay on these paths stands in the strip too, never in the spine band, where it would cost the wire twice across the slice's height. The four lowest rows are the slices' keep-out (1.08 um) and hold no cells above a slice, so 12 rows over each slice, about 3.8 um2 for each of its 130 north ports, are left for the buffers and delays.

================= ======================================================= ==========
dimension         arithmetic                                              figure
================= ======================================================= ==========
row width         4 x 151.20 um + 3 x 10 um                               634.80 um
width             2 x 634.80 um + 140 um notch + 10.28 um of margins      1,419.88 um
height            75.60 um slice + 36.18 um spine band + 4.32 um strip    118.26 um
                  + 2.16 um of margins
notch depth       75.60 um slice + 4.32 um strip                          79.92 um
walker region     140 um x 38.34 um                                       140 x 38 um
die area          bounding box 1,419.88 x 118.26 um                       167,915 um2
================= ======================================================= ==========

The width margins are 1.08 um at each end of the die, a gap of 4 um at each notch wall and two sites taken by the slices' snapping to the tracks. The die area stays within its limit of 168,000 um2, which is the frozen outline with at most 16 rows added along the north edge. The top's cells are estimated at 15,000 x 0.155 um2 x 1.25 = 2,910 um2, which would fill 55% of the walker region of 5,320 um2 if all of them stood there. The spine registers and repeaters stand in the spine band beside it.

The widest convergence is at the walker's two side edges, each about 38 um high, where the buses of four slices enter.

======================================= ================================================ =========
bus                                     bits                                             wires
======================================= ================================================ =========
miss, one for each slice                52 out and ``miss_credit``, 53                   8 x 53 = 424
fill, one for each side                 123 shared and 4 ``fill_valid``                  2 x 127 = 254
invalidation, one for each side         22 shared and 4 ``inv_ack``                      2 x 26 = 52
control and reset, one for each slice   ``ctl_prefetch``, ``rst_n``                      8 x 2 = 16
total                                                                                    746
======================================= ================================================ =========

These wires leave the walker horizontally on M2, M4 and M6. With the pitches of the ASAP7 technology LEF, one 38 um edge offers 38 / 0.036 = 1,055 tracks on M2, 38 / 0.048 = 791 on M4 and 38 / 0.064 = 593 on M6, 2,439 in total. The 373 wires of one side take 373 / 2,439 = 15% of them, which is under a fifth. If one M2 track in every 7.5 is taken by the cell rails, the share rises to 17%. The slice needs only the low 32 bits of a range offset (the PPN is taken modulo 2^32) and only the TLB set of a by-page command, so the fill and invalidation buses carry no more than that.

Routing layers
~~~~~~~~~~~~~~

The slices route signals on M1 to M6. The top routes signals on M1 to M7, and only on M7 over the slices. M8 and M9 carry power.

Clock structure
---------------

Both clocks enter on the notch floor. The slices' clock pins stand at the middle of their south edges, at x = 76.68 um + 161.2 um x k in the west row and 859.54 um + 161.2 um x k in the east row, 2 um above the trunk. The trunk of ``clk`` to the slices is an H-tree along the top rows of the spine band: a root buffer under the notch drives an arm to the middle of each row (391 um), each arm splits to the middle of each pair of slices (161 um), and each pair ends in a leaf buffer under each slice's pin (81 um). Repeaters stand at most 120 um apart, so every slice pin is reached through eight BUFx16f buffers and the same wire length, and the pins' arrivals lie within 4 ps of one another.

The top's own registers, on ``clk`` and on ``cfg_clk``, get balanced trees from the tree builder, and the slices' pins are taken off the clock net while those are built. Each tree's root is then delayed to the mean arrival at the slices' registers, which is the arrival at each slice pin plus the slice's own insertion delay: the mean clock arrival at the slice's registers from its clock pin, which the slice's view session writes beside each view, plus what the pin's slew adds to it by the view's clock-tree arcs. The views' clock-tree arcs give only the earliest and the latest register (the SRAMs are clocked first), and midway between them is not the mean. The delay is a chain between the port and the root: a buffer at the port, so that the port's net does not change as the chain grows, large buffers with a hop of 160 um of wire between them, and small ones at the root. The large buffers' mix of wire and cell delay follows the trunk's, so that the delay tracks the slices' from SS to FF, and the counts of both kinds come from what one of each adds at both corners, chosen for the least miss at the worse one. Both clocks' registers therefore meet the slices' at one mean arrival.

=================================== ============= ============= ===============================
arrival (placed, estimated wires)   SS            FF            source
=================================== ============= ============= ===============================
slice clock pins                    353 to 356 ps 232 to 235 ps H-tree, eight buffers
slice registers, mean               503 ps        317 ps        pin arrival and view
``clk`` registers at the top, mean  507 ps        312 ps        tree and delay chain
``cfg_clk`` registers, mean         504 ps        331 ps        tree and delay chain
=================================== ============= ============= ===============================

The trunk and the top's trees part at the port, so about 500 ps at SS and 320 ps at FF of each clock path is not common to a path that crosses the slice boundary, and its on-chip variation (5% each way) is taken from setup on the spine and at the north ports and from hold at the north ports. The spine has the cycle's wire share for it, the north budgets hold 40 ps for it (Port budgets), and the north ports get hold delay in the strip.

The slices' SRAM clocks are the slice's own concern. In shift mode both clocks run at 100 MHz in phase through the same trees, so the balance holds there too.

Power grid and IR drop
----------------------

The slice's grid is made of M1 and M2 rails, M5 straps and M6 straps, and the M6 straps are the slice's supply pins. The M5 straps cross the SRAMs' M4 supply stripes and connect to them. At the top, M7 straps join the slices' M6 pins, and M8 and M9 form the power mesh, fed from a bump array with a pitch of at most 50 um on each rail.

The static IR drop is at most 3% a rail in total. The drops of the two levels add, so the budget is shared as 0.8% inside the slice, from its M6 pins, and 2.2% at the top, from the bumps to the slices' pins and the top's cells. At the 0.7 V typical supply these are 5.6 mV and 15.4 mV of the 21 mV.

Each SRAM is taken at 3 mW, which is 12 mW for a slice. The slices draw about 2 W/mm2, which gives 2 W/mm2 x 0.0109 mm2 = 22 mW for a slice, 31 mA at 0.7 V, and about 175 mW for the eight. A bump footprint of 50 x 50 um at that density carries 5 mW, about 7 mA, so the top's feed points are spread over each bump's footprint. These power figures are estimates until the workload run gives the activity.

SLVT cells are at most 28% of the cells at each level.

Port budgets
------------

The slice is closed alone against budgets at its ports. Three features of the floorplan and the clock structure make one set of budgets hold at all eight positions. The slices are all placed R0 at one height under one port strip, so the DMA ports of each slice lie the same 4.3 um of strip below their top ports on the north edge, with the same port buffer between. The clock trunk reaches every slice's clock pin through the same buffers and wire length, and the top's own registers are delayed to the slices' mean register arrival, so a delay counted from the mean arrival at the top is counted from the same instant inside every slice. The spine ports are registered at both ends, so their budget is set by the farthest slice and a nearer slice has more margin. At each level the delays count from the mean clock arrival at that level's own registers, not from the clock port: once the tree is built, the constraints name as reference the register closest to that mean at each corner. The minimum delays are 0, except at the north inputs, which the slice takes as changing 20 ps before the mean arrival (below).

.. list-table::
   :header-rows: 1
   :widths: 40 8 16 36

   * - ports
     - dir
     - max delay
     - derivation
   * - ``req_valid``, ``req_vaddr``, ``req_len``, ``req_write``, ``req_stream``
     - in
     - 490 ps
     - top budget 400 ps, plus at most 50 ps for the port buffer in the strip and its wire, plus 40 ps for the on-chip variation of the clock path outside the slice
   * - ``req_ready``
     - out
     - 490 ps
     - 400 ps plus 50 ps plus 40 ps, as above
   * - ``out_valid``, ``out_paddr``, ``out_len``, ``out_write``, ``out_stream``, ``out_fault``
     - out
     - 540 ps
     - top budget 450 ps plus 50 ps plus 40 ps
   * - ``out_ready``
     - in
     - 540 ps
     - 450 ps plus 50 ps plus 40 ps
   * - ``miss_*``, ``fill_*``, ``inv_*``, ``inv_ack``, ``ctl_prefetch``, ``rst_n``
     - both
     - 650 ps
     - the walker's flop and the wire to the farthest slice
   * - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - both
     - 20% of the period
     - 200 ps in func
   * - every port in shift
     - both
     - 20% of the period
     - 2.0 ns

Each input is taken as driven by a BUFx4_ASAP7_75t_R and each output as loaded with 4 fF, which is the port buffer of the strip and its few microns of wire.

The minimum delays rest on the balanced clocks. A request that leaves the top port at the top's mean arrival reaches the slice pin one port buffer later (about 16 ps at FF), and the slice's registers are clocked at that same mean arrival, so with balanced clocks alone the slice would see a minimum delay above 0. The on-chip variation between the two clock paths (5% of about 330 ps each way at FF) and the 8 ps uncertainty are more than that buffer. Where an input has setup to spare on every path, the top adds hold delay in the strip; but an input such as ``req_stream`` feeds both P0's longest paths (the slot select) and a register straight behind its pin, and delay in the strip slows both alike. So the slice takes its north inputs as changing 20 ps before the mean arrival, and its own hold repair pads the short paths inside it, where the long ones keep their setup. In trial top-route-3 F, with a minimum of 0, flat timing missed hold by 0.05 ps on ``req_stream`` into slice 0 while the strip had no setup left for a delay cell. A north port's delay counts from the top's reference register, whose clock path leaves the trunk at the port, to a register inside a slice, clocked through the trunk. In the slice's own run both ends hang on the slice's tree, so it sees the on-chip variation of that tree only, not of the 370 ps at SS from the clock port to the slice's clock pin. That variation (5% each way, on the reference's path late and on the register's path early) takes about 40 ps more from setup at the flat level, and is part of each north budget. The first budgets left it out: with 50 ps for the port buffer alone, flat timing missed setup by 3.6 ps at SS on ``out_ready`` to the egress flops (signoff-all-2), where the slice alone had 35 ps to spare. Of the 1,000 ps period less the 30 ps uncertainty, the slice keeps 1,000 - 30 - 490 = 480 ps behind ``req_*`` for the input buffer, the P0 slot select and the setup of P0, and 1,000 - 30 - 540 = 430 ps for ``out_ready`` and for the clock-to-output and output buffer of the egress flops.

A spine crossing is one path from a flop at the walker to a flop at the slice pin, or back. Its 1,000 ps are shared as 650 ps for the walker's flop and the wire, and 350 ps for the slice. The slice's timing run takes the 30 ps uncertainty out of its share, which leaves 320 ps for an input buffer and setup, or for a clock-to-output and an output buffer.

The farthest slices are 0 and 7. The notch's centre lies at x = 709.94 um, and the spine pins at the centre of slice 0's south edge at x = 76.68 um, so the route runs about 633 um along the spine and a few um up to the pins, about 640 um of repeated wire. Slices 1, 2 and 3 are 161, 322 and 484 um nearer. Each spine bus gets a repeater every 100 um from its driver towards its farthest pin before repair. On M2 (46 ohm/um) the far slice would miss its budget, so the layers are the router's choice and the routed timing of the spine is the check. The delay below is estimated from the layer resistance and capacitance used by the flow for ASAP7 and the kit's slow-corner tables for BUFx12f (about 31 ps plus 0.56 ps/fF, 2.2 fF input), with a repeater every 150 um.

=========== =========== ============ ============= =============== ============== ===========
layer       ohm/um      fF/um        per 150 um    620 um with 5%  with the flop  margin
=========== =========== ============ ============= =============== ============== ===========
M6          11.9        0.176        75 ps         324 ps          424 ps         226 ps
M4          20.3        0.189        98 ps         426 ps          526 ps         124 ps
=========== =========== ============ ============= =============== ============== ===========

The walker's flop is taken at about 100 ps from clock to output at SS. The 50 ps of top route, the 620 um, the wire and flop delays and so the split of 350 and 650 ps are estimates. They are corrected from the flat timing of the first top placement with extracted parasitics.

Budgets for closure
-------------------

The measured column gives the figure of the run named, from the run table in ``runs/``.

=============================== ===================================== ===================== ============= ===================== =================
figure                          limit                                 bound                 plan          measured              run
=============================== ===================================== ===================== ============= ===================== =================
translations per 1,000 cycles   ``bench_translations_per_kcycle``     at least 1,000        1,000         1,000                 signoff-all-3
longest hit latency             ``bench_max_hit_latency_cycles``      at most 7 cycles      4 cycles      4 cycles              signoff-all-3
invalidation to every slice     ``bench_max_invalidation_cycles``     at most 4 edges       3 edges       3 edges               signoff-all-3
static IR drop, slice           ``ir_drop_pct``                       0.8%                  \-            0.32%                 signoff-all-3
static IR drop, top             ``ir_drop_pct``                       2.2%                  \-            0.94%                 signoff-all-3
cells, slice                    ``cells``                             46,000                17,478        17,434                signoff-all-3
cells, top                      ``cells``                             30,000                18,974        18,937                signoff-all-3
SLVT share                      project                               at most 28%           \-            0% and 10.1%          signoff-all-3
slice utilization               project                               54% routed            54%           54.25%                signoff-all-3
channels between slices         project                               at most 12 um         10 um         10.008 um             signoff-all-3
top die area                    ``die_area_um2``                      at most 168,000 um2   167,915 um2   167,915 um2           signoff-all-3
=============================== ===================================== ===================== ============= ===================== =================

Speed grade: 1,100 MHz
----------------------

The 1,100 MHz grade is a second implementation of the changed design, with the changed slice's RTL (``RANGE_ENTRIES`` = 16) in both levels, ``iommu_slice_1100`` and ``iommu_top_1100``. It keeps the 1,000 MHz levels' outlines, pins, SRAM places, grid, notch, port strip and bumps, so it drops into the chip's floorplan in place of the 1,000 MHz macro. Eight slices at one burst a cycle carry 8 x 256 B x 1.1 GHz = 2.25 TB/s. Every cycle figure is that of 1,000 MHz.

``clk`` has a period of 0.909 ns and ``cfg_clk`` 1.818 ns, so the chip's AXI4-Lite master runs at ``clk``/2 = 550 MHz. The design times the crossing between the two clocks as synchronous, with no synchronizer, and needs the 2:1 relation at the source that 500 MHz against 1,100 MHz (11:5) would not give. Scan shift stays at 10 ns. Corners, OCV and uncertainty are those of 1,000 MHz.

The top's port budgets are the requirements' delays outside the block, unchanged in picoseconds, because the grade sits beside the same neighbours and wires. The slice's budgets follow as at 1,000 MHz (Port budgets). Of the 909 ps period less the 30 ps uncertainty, the slice keeps:

.. list-table::
   :header-rows: 1
   :widths: 34 8 14 14 30

   * - ports
     - dir
     - max delay
     - in the slice
     - derivation
   * - ``req_valid``, ``req_vaddr``, ``req_len``, ``req_write``, ``req_stream``, ``req_ready``
     - both
     - 490 ps
     - 389 ps
     - 400 ps plus 50 ps for the port buffer and its wire, plus 40 ps for the on-chip variation of the clock path outside the slice, as at 1,000 MHz
   * - ``out_*``
     - both
     - 540 ps
     - 339 ps
     - 450 ps plus 50 ps plus 40 ps
   * - ``miss_*``, ``fill_*``, ``inv_*``, ``ctl_prefetch``, ``rst_n``
     - in
     - 650 ps
     - 229 ps
     - the walker's flop and the repeated wire to the farthest slice, as at 1,000 MHz
   * - ``miss_*``, ``inv_ack``
     - out
     - 560 ps
     - 319 ps
     - the wire from the farthest slice to the walker's registers, which is shorter than the other direction
   * - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - both
     - 20% of the period
     - \-
     - 182 ps in func
   * - every port in shift
     - both
     - 20% of the period
     - \-
     - 2.0 ns

The north budgets hold at all eight positions for the reasons given in Port budgets: every slice is placed R0 under the same 4.3 um of strip with the same port buffer, and the trunk reaches every slice's clock pin through the same buffers and wire length. The spine budgets are set by the farthest slices, 0 and 7, about 640 um from the walker, and a nearer slice has more margin.

The spine split is taken from the released 1,000 MHz layouts timed flat at 0.909 ns (run grade-1100-start). The worst path from the walker into a slice, ``inv_index[8]`` into slice 0, met its 650 ps with +83.6 ps, and the slice's input side (input buffer, hold cells and setup) took about 140 ps of its 229 ps. In the other direction the slice's clock-to-output and output buffer took about 234 ps (``miss_vpn`` of slice 0), more than the 229 ps that a split of 650 ps would leave, while the wire from slice 7 to the walker took about 310 ps and the worst path from a slice into the walker had +239.9 ps. The outputs are therefore given 560 ps outside and 319 ps inside the slice.

Two figures of the grade's layouts are not in the budgets. The top's registers were clocked about 18 ps after the slices' mean register at SS and about 17 ps before it at FF in release 1.0.1, since the top's tree and the slice trunk scale differently between the corners, and the top adds hold delay cells on the north ports, which take from their setup. The slice's flow therefore closes its north inputs 30 ps beyond their budgets (``ports(north_setup_margin)`` in the grade's slice settings), while sign-off, which has no such setting, times them at the budgets. The hold delay of ``req_vaddr``, ``req_len`` and ``req_write`` stands behind their port buffers in the slice (``ports(hold_delay)``), so that it does not also slow the P0 slot select from ``req_stream``, which passes through the same registers.

Stepping A1
-----------

The released changed design is stepping A0 at both grades. Stepping A1 changes the slice's handling of prefetch fills while prefetching is off, and fixes three faults of A0 in the slice's drain and in the walker (Integration notes, section Errata). It comes in four levels: ``iommu_slice_a1`` and ``iommu_top_a1`` at 1,000 MHz, and ``iommu_slice_1100_a1`` and ``iommu_top_1100_a1`` at 1,100 MHz. The fixes add registers at both levels, 4 in each slice and 85 in the walker, which the slice's spares cannot give and the top has none for, so each A1 level is laid out from the A1 RTL with its A0 level's stages, constraints and settings. Each keeps its A0 level's outline, pins, pin order, SRAM places, grid, notch, port strip and bumps, and so takes its place in the chip. Release 1.2 made A1 in metal and vias alone, from three spare cells of each slice, without the fixes.

The change. A prefetch fill that a slice registers at its pin while its ``ctl_prefetch`` register is 0 is held in the fill queue as a faulted fill: it installs nothing, takes its turn and clears its stream's prefetch outstanding flag (Interface specification, section Prefetch fills while prefetching is off). The gate sits on the fault bit that the queue's slots store, written from the pin register, off the head and install logic that limits the 1,100 MHz slice.

The bound that software can rely on after a write that clears PREFETCH_ENABLE counts the spine's register stages and the longest wait of a fill that entered the queue before the fall. With the write edge as edge 0, the walker's register takes the value at edge 1 and each slice's at edge 2, so a prefetch fill registered at the pin at edge 1 is the last to be kept. Ahead of it the queue can hold the page fills of at most three streams, since a request must enter P0 in each cycle that a page fill waits, and with a page miss of all four streams outstanding no stream sends one. Each page fill waits up to 8 cycles for an idle TLB cycle and pops on the ninth edge after it reached the head. Registered at edges -2 to 0, they pop at edges 8, 17 and 26, and the prefetch fill installs at edge 27. Fills that the queue took earlier have waited already, and the prefetch fills ahead take one edge each, so no later install is reachable. The bound is 27 ``clk`` cycles, or 14 ``cfg_clk`` cycles. A configuration reset clears PREFETCH_ENABLE at its fourth ``cfg_clk`` edge with ``cfg_rst_n`` low, which starts the same bound.

The bound is proved on the A1 slice RTL with a model checker (``formal/a1_bound``, run by ``flow/a1_bound.mk``), for every input sequence that the walker's side allows. The gate: a prefetch fill pushed into the queue while the slice's ``ctl_prefetch`` register reads 0 installs nothing, proved by property-directed reachability, and the same property fails on the A0 RTL at step 15 of a bounded model check (``a1-gate-proof``). The wait: a prefetch fill that installs does so at most 25 edges after its push, so a fill pushed at edge 2 installs at edge 27 at the latest (``a1-bound-proof``). That proof is a k-induction in three steps. Invariants of the fill queue, the miss flags, the replay queues and the streams that wait for a demand fill come first. Next, the queue holds at most 25 edges of wait whenever a prefetch fill arrives, counting each page fill at 9 edges less what it has already waited as the head and every other fill at 1. Last comes the wait itself. A cover reaches an install 25 edges after the push, behind three page fills each held 8 cycles, and the assertion with 24 edges fails on that trace at step 53 (``a1-bound-cover``, ``a1-bound-bad-input-test``). The proof stands the walker in by assumptions at the slice's pins, read from the walker's RTL and not proved at the top: one fill for each open miss of its kind and stream, no fill of kind 3, and at least 6 edges for a prefetch fill and 13 for a demand fill from the walker's pin register taking the miss to the slice's taking the fill. It frees the range cache's and TLB's lookup results and the predictors' outputs, which only widens the behaviour that it covers.

The fixes. A demand fill with ``fill_fault`` decides its request's result, which leaves through a replay of the request. The miss unit records the epoch of the edge at which that fill takes its turn, for each stream, and the replay enters P1 with it, so the drain waits for the result from the fill on, and ``inv_ack`` also waits while a stream's head holds a fault of the old epoch. A lookup that an invalidation starts again takes DESC_BASE, DESC_COUNT and ROOT again, from its own clock gate, while the request's page, stream and slice keep theirs. The miss arbiter's dispatch register takes DESC_BASE, DESC_COUNT and ROOT at the edge whose grant read ENABLE, from a clock gate enabled by the grant, and both engines start from that copy, so no lookup can take values of another cycle than its grant's.

Rules of the stepping. Each A1 level keeps the ports, pins, pin order and outline of the 1,000 MHz floorplans (sign-off's frozen check), and is held to its A0 level's targets. The A1 netlist is proved equal to the A1 RTL, and the scan chains take the new registers as the stitching places them. Each A1 level's limits are its A0 level's, with no bound on cells added, removed, resized or moved.

RTL freeze
----------

The RTL is frozen at commit 148cea6, with ``RANGE_ENTRIES`` = 16. A change to the RTL after the freeze needs a reason from a report, a review or a failing test. The outlines at the freeze:

=================== ================================== ============ ============
level               die                                die area     core area
=================== ================================== ============ ============
``iommu_slice``     151.20 x 75.60 um                  11,431 um2   10,470 um2
``iommu_top``       1419.88 x 113.94 um, notched       161,781 um2  51,293 um2
``iommu_top``       1419.88 x 118.26 um, port strip    167,915 um2  164,597 um2
=================== ================================== ============ ============

The slice's outline follows from its routed growth of 1.29 over the synthesized cell area and the 54% target, and the top's from the slices' width, the 10 um channels, the 140 um notch with its 4 um gaps to the walls and the 36 um spine band. The stacked SRAMs of each corner stand 2.16 um apart, since abutted they leave the upper macro's lowest pin too close to the lower one's obstruction. After the freeze the top grew by the 16 rows of the port strip along its north edge, which its die-area limit allows (Top outline).
