Design review
=============

The Design plan of the IOMMU range-translation subsystem was reviewed against the requirements before design work began. Concrete cases were worked through it step by step: the area and pin counts against the floorplan, the timing budgets across the boundary between the levels and across corners, the clock and power plans, and the hazards of the invalidation, fill and reset protocols. Only faults that could be shown with a failing case were kept. The plan was fixed for each fault below, and the Interface specification states the behaviour that results.

Each row names the testbench run or the flow step that covers it. Runs are named by their ``+test`` argument (workload, traffic, errors, invalidate, reorder, reset_core, reset_cfg, reset_both), and the checks of each are listed in the testbench's case list.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A page fill for page V leaves the walker at edge 100 and is held in the slice for an idle SRAM cycle behind back-to-back requests. The invalidation of V clears the set at edge 103 and is acknowledged near edge 108. At edge 110 the held fill writes the old mapping, which is still live after the invalidation has completed.
     - serious
     - The clearing edge drops every fill held in the slice and clears the outstanding flags of the streams that those fills answer, so those streams miss again. A clear wins over a fill at the same edge.
     - testbench run invalidate, with twelve commands swept across a held page fill and range fill under sustained hits; the Murphi cycle model with a held fill
   * - R2
     - ``cfg_clk`` was divided from ``clk`` by a flop that the core reset left in either parity. In the wrong phase an AXI4-Lite input had 1,000 - 900 - 30 = 70 ps before the internal edge, and ``cfg_rdata`` about 70 ps after it, while timing against the generated clock passed. A core reset alone also stopped or doubled ``cfg_clk``.
     - serious
     - ``cfg_clk`` is an input port from the source of ``clk``, with no divider, and the AXI4-Lite ports are timed against it.
     - every testbench run, with both clocks from one process and each reset alone while the other clock runs; sign-off times ``cfg_*`` against ``cfg_clk``
   * - R3
     - Engine 1 issues a read with ID 1, the core is reset at cycle 20, and engine 1 issues ID 1 again at cycle 55. At cycle 300 the old read's data is taken as the new walk's level-0 entry, and the page fill carries an arbitrary frame. A lookup restarted by an invalidation fails in the same way, and a reset while ``mem_arvalid`` waited for ``mem_arready`` dropped it without a handshake.
     - serious
     - The memory interconnect is reset with ``rst_n``. An engine that restarts discards by count the beats of its earlier reads. ``mem_arvalid`` is held until its handshake.
     - testbench run reorder, with reads of 100 to 300 cycles reordered across IDs, an invalidation while they are outstanding and a core reset in mid-walk; the Murphi message model
   * - R4
     - Request R1 of stream 0 misses and R2 queues behind it. The fill is installed at edge F. Request R3 of stream 0, accepted at F - 2 as a TLB hit, reaches P3 after F, finds no miss outstanding and leaves ahead of the replays of R1 and R2.
     - serious
     - A stream's ``req_ready`` bit stays low while its replay queue holds requests, so no later request of the stream can overtake a waiting one, and each waiting request is replayed once.
     - the scoreboard's order check in every run; run traffic starts each slice with a miss followed by hits of the same stream on another page
   * - R5
     - With ``DESC_COUNT`` = 100, a stream in descriptor 99 prefetches index 100, which lies beyond the array, and the slice installs whatever memory holds there as a valid range. Index 4,095 + 1 wraps to 0.
     - serious
     - The walker reads index + 1 only when it is below ``DESC_COUNT``, and otherwise returns a prefetch fault fill, which the slice discards.
     - testbench runs workload (descriptor 4,095 of 4,096) and traffic (the last of 100 and of 2,500 descriptors)
   * - R6
     - With one free walker slot, the slice sends miss M at edge 20 and miss N at edge 21 on a ready registered two edges before. The queue is full at edge 22 and N is dropped at edge 23, so its stream never gets a fill and the slice deadlocks. When ready returns, one held miss can be pushed two or three times.
     - serious
     - Misses use credit flow control, with two walker slots for each slice and one ``miss_credit`` pulse for each slot freed.
     - testbench run reorder, with all 32 streams missing while ``mem_arready`` is held low for 3,000 cycles, and the credit assertions of the RTL; the Murphi message model
   * - R7
     - Stream A misses, its replay queue fills in about 32 cycles, and a single ``req_ready`` then stops streams B to D for the whole lookup of 13 or more dependent reads.
     - serious
     - ``req_ready`` has one bit for each stream, each from a flop. The gap cache lets page misses inside a known gap skip the range search.
     - testbench run workload, in which one stream walks while three hit and at most two input cycles may be lost for each walk
   * - R8
     - By-page invalidations arrive every 100 cycles and each restarts every demand lookup. A lookup needs 1,300 cycles or more, so no miss completes while the invalidations last.
     - serious
     - Only the lookups that the command can change are marked stale and restarted.
     - testbench run invalidate, with by-page commands back to back throughout every stream's walk and a watchdog on every request
   * - R9
     - Counted from the walker's launch register, the bound of 4 leaves three wire cycles where the requirement leaves one. Counted from the configuration write, the first plan took write, takeover, launch, slice pin and clear, 4 edges with no margin, while its testbench figure would have printed 2.
     - serious
     - The takeover register is the launch register, which gives 3 edges from the write, and the testbench measures from the write.
     - ``FIGURE invalidation_cycles`` in run invalidate and in the other runs that invalidate, held to the specification's ``bench_max_invalidation_cycles``
   * - R10
     - A slice sized to 54% at synthesis (136 x 68 um) reads about 57% placed and 62% to 68% routed, after scan flops, SRAM hold buffers, the clock tree and repair.
     - serious
     - 54% is the final routed figure (standard cells without fill or decap, plus macros, over the core), which gives about 148 x 74 um. The first placement corrects it.
     - the project's utilization measurement on each layout, and the outline as a goal from RTL freeze
   * - R11
     - The slices draw about 2 W/mm2. At that density the drop at the top was estimated at 1.3% to 3.5% of the supply, against a top share of 2.0%.
     - minor
     - The split is 0.8% in the slice and 2.2% at the top, with bumps at most 50 um apart on each rail and the feed points spread over each bump.
     - sign-off's IR check at each level
   * - R12
     - The slice's cell limit of 46,000 was read as the estimate, so that sign-off would allow 1.5 x 23,000 cells.
     - not a fault
     - None needed. The limit is twice the estimate, so synthesis may give up to 69,000 cells. The plan's wording was made plain.
     - sign-off's size check at synthesis

Second review
-------------

The revised plan was read again, and six more cases were found.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Software widens descriptor *i* to cover page V, whose earlier page walk left an entry in a slice's TLB, and writes a by-index command for *i*. The command cleared only the range entries that held *i*, so a later request for V hit the old TLB entry. A walk of V sent by the gap cache before the command could also fill the TLB after it.
     - serious
     - A by-index command clears every TLB entry. The walker marks stale every lookup in its page walk or sent there by the gap cache.
     - testbench run invalidate
   * - S2
     - A by-page command for V cleared V's walk-cache entries. A walk of a neighbouring page that shares V's level-0 entry had issued its reads before the command, and its data put the invalidated upper-level entry back into the walk cache.
     - serious
     - The command marks stale the walks of every page that shares V's level-0 entry (VPN[35:27]), and their reads issued before the launch write no walk-cache entry.
     - testbench run invalidate
   * - S3
     - INV_DONE from an earlier invalidation could be read as the completion of the latest one, and a command written while another waited for its acknowledges could overwrite it.
     - serious
     - INV_BUSY is set from the write to the eighth acknowledge of this command. A write of INV_CMD, INV_INDEX, INV_PAGE_LO or INV_PAGE_HI while INV_BUSY is set is answered with SLVERR and changes nothing.
     - testbench run invalidate
   * - S4
     - A burst that crossed the end of a page or a range was translated and checked at its first address only, so its later beats could reach memory outside the range or without permission.
     - serious
     - A beat is 32 bytes and a burst must not cross a 4 KB boundary. A crossing check beside the range match returns such a burst with ``out_fault``.
     - testbench run errors, with bursts across 4 KB inside a cached range, at a range end and between two cached pages
   * - S5
     - After a configuration reset alone, the walker's lookups used a descriptor base, count and page-table root of zero.
     - serious
     - Each lookup latches ``DESC_BASE``, ``DESC_COUNT`` and ``ROOT`` at its start, and lookups start only while ENABLE is set, which the reset clears.
     - testbench run reset_cfg
   * - S6
     - An invalidation launched as the core reset ended was lost, because the walker left reset two edges before the slices, and later commands waited for acknowledges that never came.
     - serious
     - The walker's reset passes through two register stages of the same kind as the slices' reset, so both leave reset at one edge, and a command written during a core reset waits and is launched after it.
     - testbench run reset_core, with INV_CMD written in each of 20 cycles from the start of a core reset

Protocol models and first implementation
----------------------------------------

The protocol models and the first placement found four more cases, each with its failing case shown. The specification and the RTL were changed for each.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - An invalidation overtakes a page fill on the spine. The slice clears, drains and acknowledges, and then installs the old mapping.
     - serious
     - The fill and invalidation buses pass the same register stages from the walker to every slice.
     - Murphi message model, with the ordering switch as a planted fault
   * - M2
     - A range fill replaces entry *e* at the edge at which a request's match on *e* is registered. At P2 the request selects the new descriptor's offset with the old match.
     - serious
     - The fill clears that entry's bit of the registered match vector, so the request replays.
     - Murphi cycle model, with the match-clear switch as a planted fault
   * - M3
     - A ready bit that counts only P0 to P3 admits more requests once a missed one moves to its replay queue, and the queue overflows.
     - serious
     - A stream's ready bit is low while its replay queue holds requests, and all bits fall when a replay or page fill claims the next P0 slot.
     - Murphi cycle model; replay-queue and egress assertions in every testbench run
   * - I1
     - Synthesis merged the test-mode reset bypass mux into a neighbouring complex gate, so in the functional mode ``rst_n`` still reached the spine reset register past its synchronizer.
     - serious
     - No reset path is bypassed. The reset synchronizers and reset registers are scan flops, and ``test_mode`` holds every clock gate open instead.
     - sign-off's crossings check on the final netlist

Review of the port strip and the clock structure
------------------------------------------------

The north port strip and the new clock structure changed the top's floorplan and clocking, so the plan's Top outline, Clock structure and Port budgets sections were reviewed again against the requirements alone, with the same rules.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - The plan did not say what the top's port delays count from. Counted from the clock port, ``out_*`` would reach the port at 503 + 470 + 50 = 1,023 ps against 1,000 - 30 - 450 = 520 ps, since the slices' registers stand 503 ps after the port at SS and 317 ps at FF.
     - serious
     - Every port delay counts from the mean arrival at the top's own registers, through a reference pin chosen at each corner once the tree is built, as the slice's delays count from its own registers. The Port budgets section says so.
     - sign-off's slack check in both modes at SS and FF
   * - T2
     - The spine can leave the walker on M2, where the farthest slice misses its 650 ps budget by 169 ps, and the route to slices 0 and 7 is 633 to 646 um rather than 620 um.
     - moderate
     - The spine buses get a planned repeater every 100 um from their driver to their farthest pin before repair, and the router takes them on the layers it finds free. The route lengths are corrected in the plan.
     - the top's routed timing and sign-off's slack check; flat timing
   * - T3
     - North-port setup at SS has no allowance for the on-chip variation of the two 500 ps clock paths (18 ps on ``out_*``) or for hold delay in the strip, which at the slow corner costs 2.7 times its delay at FF.
     - moderate
     - Hold delay on the north ports is judged on the routed wires only, where a port that misses setup gives up hold buffers that its hold slack covers, and one that misses hold gets a delay cell in the strip while setup allows.
     - the top's fix stage on the routed wires; sign-off's slack check
   * - T4
     - The delay chains were matched on placement estimates. A trunk estimated on other layers than it routes on arrives 30 to 65 ps apart at SS, and the chain does not follow.
     - moderate
     - A fix stage on the routed wires trims each chain by small buffers at its root until the top's registers meet the slices' mean arrival at both corners.
     - the fix stage's summary; clock report
   * - T5
     - ``clk`` and ``cfg_clk`` were 19 ps apart at FF (312 and 331 ps), which hold between the two domains pays for.
     - minor
     - The trim on the routed wires aims both clocks at the slices' mean at both corners, and hold repair covers what is left.
     - sign-off's slack check; clock report
   * - T6
     - ``scan_en`` and ``test_mode`` cannot cross 563 um from the notch to slices 0 and 7 within a 200 ps budget.
     - minor
     - None needed: both are held by case analysis in every mode that sign-off times, and their trees are built and repaired with the test ports free.
     - sign-off's constrained and slack checks
   * - T7
     - The walker region's density rested on the old 15,000-cell estimate; at 19,000 cells it is 69%, not 55%.
     - minor
     - The spine registers and repeaters stand in the spine band beside the walker, so the band and not the walker region takes the growth. The plan gives the measured figure.
     - the placed layout's region report

Review of the engineering change
--------------------------------

The engineering change, which drops a prefetch fill that returns after an invalidation, changed the rules of the slice's predictor at the clearing edge. The Interface specification's Prefetch and Invalidation paragraphs and its section Prefetch fills after an invalidation were reviewed again against the requirements and the plan, with the same rules. In E1 and E2 the patched slice already did what the fix states, so only the specification changed.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The specification did not say what the clearing edge does to the prefetch outstanding and late flags. Stream 0 sends prefetch P1, and a kind-all command clears at edge 110. Had that edge cleared the outstanding flag, the stream could send P2 at edge 115 while P1 is out. P1's late fill is discarded at edge 130 and clears both flags, so a by-page command that clears at edge 140 leaves P2 unmarked, and its descriptor, read before that command, is installed after INV_DONE.
     - serious
     - Forgetting a stream's entry covers the entry, its sent flag and a prefetch asked for but not sent, and never the outstanding flag. That flag clears only at the fill's turn in the fill queue or when the fill is dropped as a held fill. Each clearing edge sets the late flag of every stream with a prefetch outstanding and no held prefetch fill, and a prefetch sent at the clearing edge is not late.
     - testbench run late_prefetch (no second prefetch for a kept entry, one after the fill's turn, fills released after INV_DONE and after a second command); ``make model``, runs messages_eco and pipeline_eco
   * - E2
     - A late prefetch fill is still held in the slice at the clearing edge of a second command and is dropped there as a held fill. Had the late flag outlived the drop, the stream's next prefetch after a kind-all command would have been dropped too.
     - minor
     - The late flag clears at every edge at which the outstanding flag clears, and a held prefetch fill stops the clearing edge from setting it.
     - testbench run late_prefetch (fills released after a second command). The protocol models do not cover it, because both keep their late flag when a clear drops a held late fill.
   * - E3
     - A prefetch counted as sent where ``miss_valid`` rises. A demand miss at edge 50 and a prefetch at edge 51 keep ``miss_valid`` high, so that prefetch had no sending edge to place against a clearing edge.
     - minor
     - A prefetch is sent at the edge after which ``miss_valid`` is high with ``miss_kind`` = 1, and each cycle in which ``miss_valid`` is high is one miss.
     - testbench run late_prefetch, which places each prefetch by its release edge rather than at the miss port
   * - E4
     - The rule for the turn of a late fill was not a sentence ("discarded as a prefetch fill with ``fill_fault`` is"), so the edge at which the flags clear could not be read from it.
     - minor
     - A late fill takes its turn in arrival order and installs nothing, as a fill with ``fill_fault`` installs nothing, and both flags clear at that edge.
     - testbench run late_prefetch; ``make model``, runs messages_eco and pipeline_eco
   * - E5
     - ``ctl_prefetch`` was called static, but PREFETCH_ENABLE can be written while the core runs. Where it falls with a prefetch outstanding or asked for, the specification left open whether the prefetch is sent and its fill installed.
     - minor
     - ``ctl_prefetch`` can change at any time and only decides whether a range hit asks for a prefetch. A prefetch already asked for is still sent, and every prefetch fill follows the same rules whatever its value.
     - testbench runs that clear PREFETCH_ENABLE while prefetch reads are out, before they change a descriptor. No run checks the install of such a fill.

Review of the 1,100 MHz speed grade
-----------------------------------

The Design plan's section Speed grade: 1,100 MHz and the grade's limits were reviewed against the requirements before the grade was built, hunting failures against the budgets and at the limits. Its two rows are S1 and S2 of this review, apart from S1 to S6 of the second review.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - The first limits gave the top's ports a share of the period (40%, 45%, 35% and 45% of ``cfg_clk``), 364, 409, 318 and 818 ps at 0.909 ns, which hands the block 32 to 82 ps of its neighbours' time, although their logic and wires do not get shorter with the block's clock. ``out_ready`` into slice 4, the top's worst path at 1,000 MHz (+20.6 ps), would start the grade at about -29 ps under the shares against about -70 ps under the requirements' delays.
     - serious
     - The limits keep the requirements' 400, 450, 350 and 900 ps. The slice's north budgets stay 490 and 540 ps, which leaves 389 and 339 ps inside the slice.
     - sign-off's sdc and slack checks of ``iommu_top_1100`` with the requirements' port delays, and flat timing at 0.909 ns through every north port of all eight slices (run signoff-1100-1); the released pair timed at 0.909 ns missed by -69.4 ps at ``out_ready[4]`` (run grade-1100-start)
   * - S2
     - The requirements give AXI4-Lite at 500 MHz, synchronous 2:1. At 1,100 MHz a 500 MHz clock would be an 11:5 ratio, while the design times the crossing as synchronous with no synchronizer.
     - serious
     - The plan states that the grade needs ``cfg_clk`` = ``clk``/2 = 550 MHz from the chip, and the limits set 1.818 ns.
     - the grade's design files give every testbench run ``+period_ns=0.909``, and the bench's clock source toggles ``cfg_clk`` at each rising edge of ``clk``, so sign-off's bench check of both grade levels runs the configuration at ``clk``/2 (run signoff-1100-1); the Integration notes, section Speed grade: 1,100 MHz, state the grade's ``cfg_clk``

Review of stepping A1
---------------------

The Design plan's section Stepping A1, the Interface specification and the slice's fill buffer, predictor and top RTL with the first change's patch were reviewed before A1 was built, hunting failures in ordinary operation, at limits and at mode changes. The serious row is A1, and the lesser points are A2 to A4. Row A5 was found later, while the A1 case was written, and is fixed in the A1 RTL, which is laid out again for it. Stepping A0 keeps it, with a software workaround.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - A1
     - The plan's bound for software counted only the spine's register stages. A prefetch fill registered at the slice's pin one edge after a write that clears PREFETCH_ENABLE still sees 1 and is stored unfaulted, and behind page fills held by P0 traffic it installs many edges after that bound, evicting a range entry that demand traffic uses.
     - serious
     - The specification gives the bound once, as the spine's stages plus the longest wait of a queued fill, in cycles of both clocks: 27 ``clk`` or 14 ``cfg_clk`` cycles from the write edge (Interface specification, section Configuration port and registers). The review's estimate of about 42 edges assumed four page fills held by traffic and three prefetch fills waiting after the fall. Four held page fills cannot occur, since with a page miss of all four streams outstanding no request enters P0, and fills queued before the fall have already waited. The worst reachable case is three page fills registered at edges -2 to 0, each held the full 8 cycles by the fourth stream, and the prefetch fill at edge 1, which installs at edge 27.
     - testbench run a1_prefetch_gate: an install at edge 27 and none at edge 28, behind three held page fills under sustained traffic; ``make -f flow/a1_case.mk a1-case-test`` sees it fail on the A0 RTL at 1.0 and 0.909 ns; on the slice RTL, the gate and the wait of at most 25 edges from push to install proved for every input sequence under the walker's assumptions, an install at 25 edges reached by a cover, and 24 failing (``make -f flow/a1_bound.mk a1-bound-proof a1-bound-bad-input-test``, Design plan, section Stepping A1)
   * - A2
     - A configuration reset alone clears PREFETCH_ENABLE, which the plan did not count as a start of the bound.
     - lesser
     - The specification's Resets section says that the reset's register edge starts the same bound as a clearing write.
     - testbench run a1_prefetch_gate, a configuration reset in mid-traffic with prefetch fills outstanding on all four streams
   * - A3
     - The specification said that every prefetch fill is handled alike whatever ``ctl_prefetch`` is, which is false at A1, and its where-requests-meet table had no row for a prefetch fill against a PREFETCH_ENABLE write.
     - lesser
     - Both steppings' rules are given, marked by stepping, and the table has the row.
     - testbench run a1_prefetch_gate, fills registered from one edge before to four edges after a clearing and a setting write
   * - A4
     - Prefetch misses asked for before the fall are still sent after it, with their reads and fills.
     - lesser
     - The specification says so, and that every such fill registered after the fall is dropped.
     - testbench run a1_prefetch_gate counts the prefetch reads of all four streams of a slice across the fall and expects each fill dropped; the fill protocol model's invariant "prefetch install follows ctl_prefetch at entry" (Protocol models)
   * - A5
     - If the walker grants a miss in the cycle before a configuration reset reaches the registers, the lookup starts with a descriptor count, base and root of zero. A demand miss then faults, and in the run that showed it, lookups of every slice kept faulting after the registers were written again (148 wrong faults). Row S5 of the second review covers lookups that start after the reset, not this edge. Stepping A0 has the same fault.
     - serious
     - Fixed in the A1 RTL: the miss arbiter's dispatch register takes DESC_BASE, DESC_COUNT and ROOT at the edge whose grant read ENABLE, and both the lookup and the prefetch engine start from that copy, so every lookup takes the values of the cycle in which it was granted. The fix is in the walker's cells, so both A1 levels of both grades are laid out again (Integration notes, section Stepping A1). Stepping A0 keeps the fault. There software avoids it by clearing ENABLE and taking the write response before it asserts ``cfg_rst_n``, and recovers from it by an invalidation of kind 0 before it sets ENABLE again (Integration notes, section Errata).
     - case ``a5_reset_grant`` passes on the A1 RTL and fails on the A0 RTL and on release 1.2's A1 RTL, with 65 wrong faults after the miss accepted 8 edges before the registers reset; ``a5_workaround`` and ``a5_recovery`` pass on all three (``make -f flow/a5_case.mk a5-case-test``); first seen in a run of the A1 case (edge 29643)
