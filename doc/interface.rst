Interface specification
=======================

The IOMMU range-translation subsystem translates the virtual addresses of DMA bursts into physical addresses for one pair of HBM3 stacks. It consists of eight identical translation slices (``iommu_slice``, instances ``u_slice_0`` to ``u_slice_7``) and the top level ``iommu_top``, which holds the shared walker, the configuration registers, the reset synchronizers and the spine registers. This document gives what is seen at the ports and registers of both levels. The plan (Design plan) gives the structure, floorplan and clocking behind it.

The design exists in two steppings. Stepping A0 is the released design, including the engineering change. Stepping A1 changes only how a slice handles a prefetch fill that arrives while prefetching is off. Where the steppings differ, the text names the stepping. Everything else holds for both.

Addresses and formats
---------------------

Virtual addresses are 48 bits and physical addresses 44 bits. Pages are 4 KB. The virtual page number (VPN) is VA[47:12] (36 bits) and the physical page number (PPN) is PA[43:12] (32 bits). Every address on the memory port and in the configuration registers is a byte address.

A DMA burst carries ``req_len`` in the AXI encoding, so it has ``req_len`` + 1 beats. A beat is 32 bytes. The burst covers the bytes from ``req_vaddr`` to ``req_vaddr`` + 32 x (``req_len`` + 1) - 1. A burst must not cross a 4 KB boundary. A slice detects a burst that does, and returns it with ``out_fault`` set, whatever the caches hold. Because ranges are whole pages, a burst inside one page is inside one range or outside every range.

Range descriptors
~~~~~~~~~~~~~~~~~

Software keeps up to 4,096 range descriptors in memory, in one array of 16-byte entries starting at ``DESC_BASE``. Entry *i* is read as one 128-bit beat at ``DESC_BASE`` + 16 x *i*.

========== ======= ==========================================================
bits       field   meaning
========== ======= ==========================================================
[35:0]     base    first VPN of the range
[71:36]    limit   last VPN of the range (inclusive)
[107:72]   offset  added to the VPN, modulo 2^32, to give the PPN
[108]      read    reads are allowed
[109]      write   writes are allowed
[127:110]  \-      ignored
========== ======= ==========================================================

The array must be sorted by base, in ascending order, with base <= limit and no two ranges overlapping. ``DESC_COUNT`` entries are used. A VPN lies in descriptor *i* when base <= VPN <= limit. The translated address is PA = {(VPN + offset) mod 2^32, VA[11:0]}. If the array breaks these rules, translations are undefined, but every request is still answered.

Page tables
~~~~~~~~~~~

A VPN that lies in no range is translated by a four-level page table rooted at ``ROOT`` (4 KB aligned). Level *l* (0 to 3) is indexed by VPN[35 - 9l : 27 - 9l], and its 64-bit entry is read at table + 8 x index. Every read on the memory port is one 16-byte beat, so an entry is the half of the beat that address bit 3 selects.

========== ======= ==========================================================
bits       field   meaning
========== ======= ==========================================================
[0]        valid   the entry is valid
[1]        read    reads are allowed (level 3 only)
[2]        write   writes are allowed (level 3 only)
[11:3]     \-      ignored
[43:12]    address next table (levels 0 to 2), or the PPN (level 3)
[63:44]    \-      ignored
========== ======= ==========================================================

An entry with valid = 0 at any level, or an error response to any read of the lookup, ends the lookup with a fault.

Translation
-----------

A request is translated as follows:

#. A burst that crosses a 4 KB boundary faults.
#. If the VPN lies in a range, the range gives the PPN and the permissions.
#. Otherwise the page table gives them. A missing entry or a memory error faults.
#. A read needs the read permission, and a write the write permission. Without it the request faults.

A faulting request is returned on ``out_*`` with ``out_fault`` = 1 and ``out_paddr`` = 0. Every accepted request gives exactly one output. ``out_len``, ``out_write`` and ``out_stream`` are copies of the request's fields.

Order. Outputs of one stream leave in the order in which their requests were accepted. The order between streams is free. A miss stalls only its own stream.

Latency. A request that hits at its first lookup and meets ``out_ready`` high reaches ``out_valid`` 4 cycles after it was accepted: accepted at edge *n*, ``out_valid`` rises at edge *n* + 4, and the output can be taken at edge *n* + 5. The hit latency is this count of 4 cycles, from the acceptance edge to the edge at which ``out_valid`` rises (at most 7 by the requirements).

Throughput. With ``out_ready`` high and every request a range hit, a slice accepts one request every cycle, in any mix of its four streams.

Slice ports
-----------

Every port is synchronous to ``clk``, rising edge. Outputs come from flops. Every input is registered at the pin, except ``req_*``, which are registered in P0, and ``out_ready``, which meets the egress queue.

DMA request and translated output (outer long edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============== ===== ===== =====================================================
port           dir   width meaning
============== ===== ===== =====================================================
req_valid      in    1     a request is offered
req_ready      out   4     one bit for each stream; a request of stream *s* is taken at an edge where ``req_valid`` and ``req_ready[s]`` are high and ``req_stream`` = *s*
req_vaddr      in    48    virtual address
req_len        in    8     beats - 1
req_write      in    1     1 for a write burst
req_stream     in    2     stream, 0 to 3
out_valid      out   1     a translated request is offered
out_ready      in    1     the output is taken at an edge where both are high
out_paddr      out   44    physical address (0 on a fault)
out_len        out   8     copy of ``req_len``
out_write      out   1     copy of ``req_write``
out_stream     out   2     copy of ``req_stream``
out_fault      out   1     the request faulted
============== ===== ===== =====================================================

``req_valid`` may be high while ``req_ready`` for its stream is low. The requester may then change the request, or keep it. ``out_*`` holds its value while ``out_valid`` is high and ``out_ready`` is low.

Spine (inner long edge)
~~~~~~~~~~~~~~~~~~~~~~~

============== ===== ===== =====================================================
port           dir   width meaning
============== ===== ===== =====================================================
miss_valid     out   1     a miss is sent, one cycle
miss_kind      out   1     0 demand, 1 prefetch
miss_stream    out   2     the stream that missed or predicts
miss_vpn       out   36    the VPN that missed (demand)
miss_index     out   12    descriptor index of the stream's current range (prefetch)
miss_credit    in    1     the walker freed one of the slice's two queue slots, one cycle
fill_valid     in    1     a fill for this slice, one cycle
fill_kind      in    2     0 demand range, 1 demand page, 2 prefetch range
fill_stream    in    2     the stream that the fill answers
fill_fault     in    1     the lookup faulted (no payload)
fill_base      in    36    range base, or the page's VPN
fill_limit     in    36    range limit, or the page's VPN
fill_offset    in    32    range offset modulo 2^32, or the PPN
fill_perm      in    2     [0] read, [1] write
fill_index     in    12    descriptor index (range fills)
inv_valid      in    1     an invalidation command, one cycle
inv_kind       in    2     0 all, 1 by descriptor index, 2 by page
inv_index      in    12    descriptor index (by index)
inv_set        in    7     TLB set, VPN[6:0] (by page)
inv_ack        out   1     one cycle, once for each command, when the slice has drained it
ctl_prefetch   in    1     stream predictors enabled, can change at any time; at A1 also decides whether a prefetch fill is kept
============== ===== ===== =====================================================

Miss credits. After reset a slice holds two credits. Each miss, demand or prefetch, uses one, and each ``miss_credit`` pulse returns one. A slice sends no miss without a credit, so no miss is lost or repeated. The walker resets together with the slices, so both ends start with the same count.

Demand misses. A slice keeps at most one demand miss outstanding for each stream, for the oldest request in the stream's replay queue. Each demand miss gets exactly one fill of kind 0 or 1 (with or without ``fill_fault``), unless an invalidation drops it in the slice (below).

Prefetch. Each stream remembers the range entry of its last range hit, and whether it has sent a prefetch for that entry. When a range hit of that stream has (VPN - base) >= (limit - base) - ((limit - base) >> 2), and ``ctl_prefetch`` is 1, and the stream has no prefetch outstanding and has sent none for this entry, the stream asks for a prefetch miss with ``miss_index`` = the entry's descriptor index. A range hit reads the slice's ``ctl_prefetch`` register in the cycle in which it is in P3, after edge *n* + 3 for a request accepted at edge *n* that hits at its first lookup. The slice sends the prefetch once it holds a credit and no demand miss is waiting. A prefetch is sent at the edge after which ``miss_valid`` is high with ``miss_kind`` = 1 and ``miss_stream`` = the stream, and each cycle in which ``miss_valid`` is high is one miss, so misses can follow back to back. Until it is sent, the request follows the remembered entry. A range hit on another entry replaces it by that entry's request, or withdraws it where that hit asks for none. The walker reads descriptor ``miss_index`` + 1 when that is below ``DESC_COUNT``, and answers with a fill of kind 2. Otherwise it reads nothing and answers with a fill of kind 2 and ``fill_fault``, so no index past the array (and no wrap of 4,095 + 1 to 0) is ever installed.

The stream's prefetch outstanding flag is set at the edge at which it sends a prefetch. It clears only at the edge at which that prefetch's fill takes its turn in the fill queue, or at a clearing edge that drops the fill as a held fill (Invalidation). The stream sends no other prefetch while the flag is set. A prefetch fill with ``fill_fault`` installs nothing at its turn. Neither does a late one (Prefetch fills after an invalidation), nor, at stepping A1, one that arrived while prefetching was off (Prefetch fills while prefetching is off). The stream forgets its entry and its sent flag when that entry is replaced or invalidated, and a prefetch that it has asked for and not yet sent is then withdrawn. Forgetting leaves the outstanding flag as it is.

``ctl_prefetch`` can change at any time, since PREFETCH_ENABLE can be written while the core runs. At both steppings it decides whether a range hit asks for a prefetch, and a prefetch asked for before it falls is still sent. At stepping A0 that is all it does, and every prefetch fill is handled by the same rules whatever its value. At stepping A1 it also decides, for each prefetch fill, whether the fill can install (Prefetch fills while prefetching is off).

Fills. Fills are installed in arrival order, one a cycle. A range fill (kind 0 or 2) is installed in the range cache unless a valid entry already holds its descriptor index. The victim is the lowest invalid entry, else the entry that a round-robin pointer gives. The pointer moves to the next entry at each replacement of a valid entry, and no invalidation moves it. A page fill writes one TLB way, in a cycle in which no request reads the TLB. It waits for such a cycle for at most 8 cycles, and then takes one input cycle from every stream. The way is the lowest invalid one of the set, else the one that a round-robin pointer gives. The TLB has one pointer for all sets, which moves to the next way at each replacement of a valid way. Where two ways of a set hold one page, the lowest way is used. A demand fill with ``fill_fault`` retires the head of its stream's replay queue with ``out_fault``. After a demand fill the stream's replay queue is replayed ahead of new input.

The fill bus has no flow control. A slice can hold every fill that can be outstanding for it (four demand and four prefetch).

Order on the spine. The fill bus and the invalidation bus pass the same number of register stages from the walker to every slice (the walker's output register and the slice's pin register), so a fill sent before an invalidation reaches the slice before it. An invalidation that overtook a fill would let the slice acknowledge and then install the old mapping.

Flow control of the streams. Each ``req_ready`` bit comes from a flop. A stream's bit is low while its replay queue holds requests, so each waiting request is replayed once and no later request of the stream overtakes it. All four bits are low for one cycle when a replay or a page fill has claimed the next P0 slot, and while the egress queue's occupancy leaves no room. Neither a replay queue nor the egress queue can then overflow, and a request is never held between the pins and P0.

Invalidation. The slice registers ``inv_*`` at its pin and applies the command at the next edge, the clearing edge:

=============== ===================================================================================================
kind            what the clearing edge clears
=============== ===================================================================================================
all (0)         every range entry, every TLB entry and the remembered entry of every stream (Prefetch)
by index (1)    the range entries and the remembered entries of the streams that hold ``inv_index``, and every TLB entry
by page (2)     every way of the TLB set ``inv_set``
=============== ===================================================================================================

A by-index command clears every TLB entry because a changed range can cover pages that the TLB translates. The same clearing edge drops every fill that is held in the slice, including one registered at the pin at the edge before, and clears the outstanding flags (demand and prefetch) of the streams that those fills answer. No other outstanding flag changes at the clearing edge. Such a stream's replay queue then misses again. A fill and a clear at one edge: the clear wins. Requests that matched before the clearing edge were translated under the old entries. So was a request whose demand fill with ``fill_fault`` took its turn before the clearing edge, since that fill decides its result. At stepping A0 such a fault can be taken after ``inv_ack`` where the fill took its turn 3 to 5 edges before the clearing edge (Integration notes, section Errata). ``inv_ack`` pulses once no result translated before the clearing edge is left in the slice, that is, once each of them has been taken at ``out_*``. ``inv_ack`` rises at the edge after the latest of the clearing edge, the edge at which the last of them is taken, and the edge at which the last request that matched before the clearing edge leaves P3 (edge *n* + 4 for a request accepted at edge *n*), for one cycle. The third edge is at most three edges after the clearing edge, and it decides only where that request leaves P3 without a result, as on a miss.

Prefetch fills after an invalidation (engineering change)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The walker does not mark prefetch lookups stale, so a prefetch fill can reach a slice after a clearing edge with a descriptor read before the command. The frozen slice installs such a fill. The engineering change replaces this behaviour, and the slice drops it. The walker, the pins and the fill bus are unchanged.

Each stream has a late flag beside its prefetch outstanding flag. At the clearing edge of every command, the late flag is set for each stream whose outstanding flag is set and whose prefetch fill is not held in the slice. This holds for kind all, for by index whatever ``inv_index`` is, and for by page although it clears no range entry. The slice does not hold the index that each prefetch reads, and it cannot tell when the walker took the command, so it marks them all. A prefetch sent at the clearing edge itself sets the outstanding flag and is not late. The late flag clears at every edge at which the outstanding flag clears and at a core reset, and at no other edge. A later command before the fill therefore leaves it set.

A prefetch fill registered at the pin at an edge after which its stream's late flag is set is late. It takes its turn in the fill queue in arrival order like any other fill and installs nothing, as a fill with ``fill_fault`` installs nothing, and the stream's outstanding and late flags clear at that edge. Until then the stream sends no prefetch. A dropped prefetch costs one demand miss later. With the clearing edge at edge *c*, a prefetch fill is handled as follows:

======================================================================= ===========================================================================================
prefetch fill                                                           outcome
======================================================================= ===========================================================================================
installed at an edge before *c*                                         stays installed, unless the command clears its entry at edge *c*
registered at the pin at edge *c* - 1 or earlier, and not yet installed dropped at edge *c* as a held fill (Invalidation), and the outstanding flag clears with no late flag set
registered at the pin at edge *c* or later, for a miss sent before *c*  late, and installs nothing at its turn
for a miss sent at edge *c* or later                                    installed as usual
======================================================================= ===========================================================================================

A fill registered at the pin at the same edge as the command (edge *c* - 1) is therefore a held fill, and one registered at the clearing edge itself is late. A late fill that is still held in the slice at the clearing edge of a later command is dropped there as a held fill. Both flags then clear and no late flag is set, so the next prefetch of the stream is installed as usual.

After the drop the stream follows the rules of Prefetch, in which the late prefetch counts as sent for the entry that sent it. A stream that forgot its entry at the command (kind all, or by index of that entry) sends a new prefetch at its next range hit in the last quarter of a range. A stream that kept its entry sends none again for that entry. A request of the stream in the next range then misses, unless another fill has installed that range, and its demand fill reads the descriptor after the command.

Demand fills, every other effect of the clearing edge, the invalidation bound and the ``inv_ack`` rule are unchanged. ``inv_ack`` does not wait for a late fill, which can arrive after INV_DONE is set.

Prefetch fills while prefetching is off (stepping A1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At stepping A0 a prefetch that was sent before software cleared PREFETCH_ENABLE still installs its range entry when its fill arrives, and that entry can evict one that demand traffic uses. Stepping A1 drops such a fill. The walker, the fill bus, the pins and the configuration registers are the same at both steppings.

At stepping A1, a prefetch fill (kind 2) that is registered at the pin at an edge at which ``ctl_prefetch`` is registered as 0 is held in the fill queue as a faulted fill. Both pins are registered at the same edge. The fill takes its turn in arrival order like any other fill and installs nothing, as a fill with ``fill_fault`` installs nothing. Its stream's prefetch outstanding flag and late flag clear at that turn, and it stalls no stream. A prefetch fill registered while ``ctl_prefetch`` is registered as 1 is handled as at stepping A0, whatever ``ctl_prefetch`` does while the fill waits in the queue. A clearing edge drops a held fill in the same way at both steppings.

=================================================================== =========================================== ==============================================
prefetch fill                                                       stepping A0                                 stepping A1
=================================================================== =========================================== ==============================================
registered at the pin with ``ctl_prefetch`` registered as 1          installed unless faulted or late            the same
registered at the pin with ``ctl_prefetch`` registered as 0          installed unless faulted or late            installs nothing; its flags clear at its turn
for a prefetch asked for before ``ctl_prefetch`` fell                still sent and read; installed as above     still sent and read; handled as above
=================================================================== =========================================== ==============================================

Seen from the configuration port, the bound after which no prefetch fill installs is given under PREFETCH_ENABLE (Configuration port and registers).

Test and clock
~~~~~~~~~~~~~~

============== ===== ===== =====================================================
port           dir   width meaning
============== ===== ===== =====================================================
clk            in    1     core clock
rst_n          in    1     reset, active low, synchronous to ``clk``
test_mode      in    1     1 in scan test: every clock gate is held open
scan_en        in    1     1 during scan shift
scan_in        in    4     scan chain inputs
scan_out       out   4     scan chain outputs
============== ===== ===== =====================================================

Top-level ports
---------------

Per-slice groups are packed vectors indexed by slice: slice *s* owns bits [*s* x W +: W] of each, where W is the slice port's width (``req_ready`` is 32 bits, 4 for each slice).

========================= ===== ===== ==================================================
port                      dir   width meaning
========================= ===== ===== ==================================================
clk                       in    1     core clock, 1.0 GHz
rst_n                     in    1     core reset, active low, asynchronous
cfg_clk                   in    1     configuration clock, 500 MHz, from the source of ``clk``
cfg_rst_n                 in    1     configuration reset, active low, asynchronous
req_valid                 in    8     slice request groups, as at the slice
req_ready                 out   32
req_vaddr                 in    384
req_len                   in    64
req_write                 in    8
req_stream                in    16
out_valid                 out   8     slice output groups, as at the slice
out_ready                 in    8
out_paddr                 out   352
out_len                   out   64
out_write                 out   8
out_stream                out   16
out_fault                 out   8
mem_arvalid               out   1     AXI4 read address channel
mem_arready               in    1
mem_araddr                out   44
mem_arid                  out   4
mem_arlen                 out   8     always 0
mem_arsize                out   3     always 4 (16 bytes)
mem_arburst               out   2     always 1 (INCR)
mem_rvalid                in    1     AXI4 read data channel
mem_rready                out   1
mem_rdata                 in    128
mem_rid                   in    4
mem_rresp                 in    2
mem_rlast                 in    1
cfg_awvalid               in    1     AXI4-Lite, ``cfg_clk``
cfg_awready               out   1
cfg_awaddr                in    12
cfg_wvalid                in    1
cfg_wready                out   1
cfg_wdata                 in    32
cfg_wstrb                 in    4
cfg_bvalid                out   1
cfg_bready                in    1
cfg_bresp                 out   2
cfg_arvalid               in    1
cfg_arready               out   1
cfg_araddr                in    12
cfg_rvalid                out   1
cfg_rready                in    1
cfg_rdata                 out   32
cfg_rresp                 out   2
cfg_irq                   out   1     STATUS.INV_DONE and CONTROL.IRQ_ENABLE
scan_en                   in    1     1 during scan shift
test_mode                 in    1     1 in scan test: every clock gate is held open
scan_in                   in    36    chains 0 to 35
scan_out                  out   36
========================= ===== ===== ==================================================

Chain 4\ *s* + *k* is chain *k* of slice *s*. Chains 32 to 34 hold the top's ``clk`` registers and chain 35 its ``cfg_clk`` registers.

Memory port
~~~~~~~~~~~

The memory port is an AXI4 read master with one-beat reads of 16 bytes. ``mem_arvalid`` stays high until its handshake, with the address and ID unchanged. The four lookup engines use IDs 0 to 3 and the prefetch engine ID 4. Reads of one ID may be outstanding together, and their data return in order. Data of different IDs may return in any order. ``mem_rresp`` other than OKAY (0) is a memory error. Every read has one beat, so a beat with ``mem_rlast`` = 0 is also taken as a memory error. The interconnect behind the port is reset with ``rst_n``, so no read is outstanding after a core reset.

Configuration port and registers
--------------------------------

The configuration port is an AXI4-Lite slave on ``cfg_clk`` with 32-bit data and a 12-bit address. A write takes effect at the edge at which both its address and data handshakes have completed (the later of the two). ``cfg_wstrb`` must be all ones; a write with other strobes is answered with SLVERR and changes nothing. A write with all strobes to a read-only register is answered with OKAY and changes nothing. A read or write to an address not in the table is answered with DECERR (read data 0), whatever the write's strobes. One read and one write may be in progress together, and they are answered independently.

========= =============== ====== ==============================================================
address   name            access contents
========= =============== ====== ==============================================================
0x000     CONTROL         RW     [0] ENABLE, [1] IRQ_ENABLE, [2] PREFETCH_ENABLE
0x004     STATUS          RO/W1C [0] INV_BUSY (RO), [1] INV_DONE, [2] INV_ABORTED, [3] FAULT, [4] MEM_ERROR
0x008     DESC_BASE_LO    RW     descriptor array address [31:4]; [3:0] read 0
0x00C     DESC_BASE_HI    RW     descriptor array address [43:32] in [11:0]
0x010     DESC_COUNT      RW     [12:0] number of descriptors, 0 to 4,096; larger values are held at 4,096
0x014     ROOT_LO         RW     page-table root [31:12]; [11:0] read 0
0x018     ROOT_HI         RW     page-table root [43:32] in [11:0]
0x020     INV_CMD         WO     [1:0] kind: 0 all, 1 by index, 2 by page; a write starts the command; reads 0
0x024     INV_INDEX       RW     [11:0] descriptor index
0x028     INV_PAGE_LO     RW     VPN [31:0]
0x02C     INV_PAGE_HI     RW     VPN [35:32] in [3:0]
0x030     FAULT_PAGE_LO   RO     first faulting VPN [31:0]
0x034     FAULT_PAGE_HI   RO     [3:0] VPN [35:32]
0x038     FAULT_SOURCE    RO     [2:0] slice, [5:4] stream, [8] cause: 0 missing entry, 1 memory error
0x040     MEM_ERROR_LO    RO     address of the first read with an error response [31:0]
0x044     MEM_ERROR_HI    RO     [11:0] address [43:32], [17:16] ``mem_rresp`` as received (0 for a beat with ``mem_rlast`` = 0 and OKAY), [23:20] ID
========= =============== ====== ==============================================================

Bits not named read 0 and ignore writes. Every register resets to 0 with ``cfg_rst_n``.

ENABLE. The walker starts a lookup only while ENABLE is 1. Misses that arrive while it is 0 stay in the walker's queues (and hold their credits) until it is set. Hits are translated from the caches whatever ENABLE is. Each lookup takes ``DESC_BASE``, ``DESC_COUNT`` and ``ROOT`` at its start and keeps them to its end, and a lookup that an invalidation starts again takes them again, so a later write, or a configuration reset, changes no lookup in progress. A lookup takes the values that the registers hold in the cycle in which the walker grants its miss on ENABLE. At stepping A0 it takes them one cycle later, and a lookup started again keeps the values of its first start (Integration notes, section Errata).

PREFETCH_ENABLE reaches the slices as ``ctl_prefetch`` through one register stage at the walker and one in each slice. Counted in ``clk`` edges from the write edge (edge 0), the walker takes the new value at edge 1, and every slice registers it at edge 2 at its ``ctl_prefetch`` pin.

At stepping A1 a prefetch fill follows the value that its slice registers at the same edge as the fill (Prefetch fills while prefetching is off). After a write that clears PREFETCH_ENABLE, a prefetch fill registered at a slice's pin at edge 1 or earlier is handled as before, and one registered at edge 2 or later installs nothing. No prefetch fill installs a range entry after edge 27, so the bound that software can rely on is 27 ``clk`` cycles, or 14 ``cfg_clk`` cycles, from the write edge. The latest install is that of a fill registered at edge 1 behind demand page fills of three streams, registered at edges -2 to 0. Each of them waits the full 8 cycles for an idle TLB cycle, because the fourth stream sends a request every cycle. With a demand page fill of all four streams in the queue no request can enter P0, so that case ends sooner. Prefetch misses asked for before the write may still be sent after it, and their reads and fills still take place, but every fill registered at edge 2 or later is dropped. After a write that sets PREFETCH_ENABLE, fills registered at edge 2 or later are handled as usual and earlier ones are dropped. At stepping A0 there is no such bound, since a prefetch fill installs whenever it arrives.

Invalidation command. Writing INV_CMD with kind 0, 1 or 2 sets INV_BUSY at the write edge. The command uses INV_INDEX or INV_PAGE as they stand then. INV_BUSY stays set until the eighth slice has acknowledged this same command, and INV_DONE (and ``cfg_irq`` if IRQ_ENABLE) is then set. A write to INV_CMD, INV_INDEX, INV_PAGE_LO or INV_PAGE_HI while INV_BUSY is 1 is answered with SLVERR and changes nothing, so the pending command is never overwritten. A write of kind 3 is answered with SLVERR. Writes of INV_DONE, INV_ABORTED, FAULT or MEM_ERROR with 1 clear those bits. A bit that is set at the edge of a write that clears it stays set, and FAULT and MEM_ERROR then hold the new event's record.

The invalidation bound is counted in ``clk`` edges from the write edge (edge 0). The walker launches the command at edge 1, the slices register it at edge 2 and clear at edge 3. Seen at the ports, a request accepted at edge 3 or later is translated under the new state, and one accepted earlier may be translated under either. At most 4 edges are allowed. Where the core domain is in reset at the write, the count starts at the edge at which the walker takes the command.

While the command is in the walker, the walker also clears its own caches and marks stale the lookups that the command can change. A stale demand lookup starts again (from the range search, or for a by-page command from the walk), so no demand fill built from data read before edge 1 leaves the walker after edge 1.

=============== ======================================================= ==================================================================
kind            walker caches cleared                                   lookups marked stale
=============== ======================================================= ==================================================================
all             gap cache, walk cache                                   every lookup
by index *i*    gap cache                                               searches that read descriptor *i* or hold it in their window, and every lookup in its page walk or sent to it by the gap cache
by page *V*     walk-cache entries of V's level-0 entry (VPN[35:27])    walks of VPNs that share V's level-0 entry; their reads issued before edge 1 write no walk-cache entry
=============== ======================================================= ==================================================================

A stale lookup's reads still return, and the engine discards their data by count. Prefetch lookups are not marked stale. In the frozen slice a prefetch fill that returns after an invalidation is therefore installed. The engineering change replaces this, and the slice drops such a fill (Prefetch fills after an invalidation).

Faults. FAULT and its record are set by the first demand lookup that ends with a fault fill while FAULT is 0. Permission faults and 4 KB crossings are decided in the slices and are not recorded. MEM_ERROR and its record are set by the first read with an error response while MEM_ERROR is 0, for any lookup, prefetch included.

Resets
------

Both resets are asynchronous, active low, and are synchronized into their own domains by three-stage synchronizers. Every register uses a synchronous reset. No reset path is bypassed in test mode. The synchronizers and the reset registers are scan flops, so in scan test the internal resets are loaded through the chains like any other state, and the reset pins reach only the first stage of their synchronizers.

Core reset (``rst_n``). It resets the walker, the spine registers and all eight slices: every cache, queue, credit and predictor is cleared. The walker's reset passes through two register stages of the same kind as the slices' (the spine register and the slice's own reset register), so the walker and the slices leave reset at the same edge. Number the rising ``clk`` edges from the first one at which the ``rst_n`` pin is sampled high, after a reset, as edge 1. The synchronizer's output rises after edge 3, the spine register's after edge 4, and the slices' and the walker's reset registers' after edge 5. Edge 6 is the first at which the logic is not held in reset. Every ``req_ready`` bit and ``mem_rready`` are low up to edge 6, since they come from registers that the reset clears, and the first transfer on those ports can be taken at edge 7. Likewise the logic enters reset at the sixth edge after ``rst_n`` is first sampled low. ``mem_arvalid`` can therefore stay high for up to five cycles after ``rst_n`` falls, while the interconnect, which is reset by the pin itself, ignores it. The memory interconnect is reset with ``rst_n``. The configuration registers keep their values. A command that the walker has launched when the core logic enters reset, and whose INV_DONE is not yet set, is aborted, and INV_BUSY falls. Exactly one of INV_DONE and INV_ABORTED is set for it, and where the reset meets its last acknowledge either may be. A command written while the core is in reset, and not yet launched, stays pending and is launched after the reset ends. So is a command that the walker takes at the last edge before the logic enters reset (the fifth after ``rst_n`` is first sampled low) when that edge is also a ``cfg_clk`` edge, because the configuration registers do not see such a take. The walker takes a written command at the ``clk`` edge after the write edge, which is never a ``cfg_clk`` edge, so only a command left pending by an earlier core reset can meet this, with ``rst_n`` sampled high at one ``clk`` edge alone between the two resets.

Configuration reset (``cfg_rst_n``). It resets the configuration registers and the AXI4-Lite port, whose ready outputs are low while it lasts. The AXI4-Lite master must be reset with it. The core domain runs on. ENABLE is 0 after it, so no new lookup starts until software sets it again. PREFETCH_ENABLE is 0 after it too. A FAULT or MEM_ERROR event that reaches the registers while they are held in reset is lost, and a later one sets the bit and its record. The crossing between the clocks drops an event that follows another of its kind at the next ``clk`` edge, so such an event is lost with the first. The registers take their reset values at the fourth ``cfg_clk`` edge at which ``cfg_rst_n`` is sampled low, counting the first as one. At stepping A1 that edge starts the same bound as a write that clears PREFETCH_ENABLE, taken as edge 0 (Configuration port and registers). Prefetch fills of lookups in progress still arrive and follow the same rule. Lookups in progress end normally with the values that they took at their start. A miss granted in the cycle before the registers take their reset values looks up with the values before the reset. At stepping A0 it looks up with the reset values (Design review, row A5), so software clears ENABLE, and takes that write's response, before it asserts ``cfg_rst_n`` (Integration notes, section Errata). An invalidation that the walker has launched runs to its end. INV_BUSY is the OR of the configuration domain's own pending flag and the walker's busy flag, so it reads 1 until then, but that completion sets no status bit.

Minimum lengths. ``rst_n`` must be low for at least 8 ``clk`` cycles, and ``cfg_rst_n`` for at least 4 ``cfg_clk`` cycles. The logic enters reset five edges after the interconnect does, so ``rst_n`` must stay low until the walker is held in reset, or the interconnect could take a read from the walker's old state and return its data after the reset (6 cycles). Two more cycles allow for the synchronizer's capture of the asynchronous edge. For ``cfg_rst_n`` the first two cycles let the synchronizer capture the edge, and the rest keep every register in reset for at least one edge, including the handshakes between the clocks, which hold each event for two ``clk`` cycles. The first access after a reset may come in the first cycle in which the port's ready is high.

Where requests meet
-------------------

=============================================================== ================================================================================================
case                                                            outcome
=============================================================== ================================================================================================
a range fill that replaces an entry that a request has matched   the fill also clears that entry's bit in the match vector registered at the same edge, so the request replays and never takes the new entry's offset with the old match
a fill and a request on one TLB set                             the fill writes in a cycle with no TLB read; a request that read the set before the write misses and is replayed; no request sees a half-written entry
two streams of one slice miss on one page or one descriptor     each gets its own lookup and fill; a range fill whose index is already cached is not installed again; two ways may hold one page, and the lowest is used
two slices miss on one page or one descriptor                   independent lookups and fills, in any order
a prefetch and a demand miss for one descriptor                 both are served; whichever fill arrives second finds the index cached and is not installed
an invalidation and a fill for one entry                        a fill installed before the clearing edge is cleared by it; a fill held in the slice at the clearing edge is dropped and its stream misses again; a demand lookup that the command makes stale starts again in the walker
an invalidation and an outstanding prefetch                     the prefetch's fill is dropped, whether it is held in the slice at the clearing edge or arrives later, and the stream sends no other prefetch before the drop (Prefetch fills after an invalidation)
a prefetch fill and a PREFETCH_ENABLE write                     A0: the fill is handled alike whatever the write. A1: with the write edge as edge 0, a fill registered at the slice's pin at edge 1 or earlier follows the old value and one registered at edge 2 or later the new value; a fill that follows 0 installs nothing, so after a clearing write no prefetch install comes later than the bound (PREFETCH_ENABLE); a configuration reset acts as a clearing write (Resets)
an invalidation and a request on one entry                      a request accepted at or after edge 3 uses the new state; one accepted before may use the old one, and is drained before ``inv_ack``
two invalidation commands                                       the second is refused with SLVERR while the first is busy
a configuration write and a read of one register                a read whose address handshake is at the write edge or earlier returns the old value, and a later one the new value
a core reset during an invalidation                             INV_ABORTED, or INV_DONE where the reset meets the last acknowledge; the slices lose the command (Resets)
a configuration reset during a lookup                           the lookup ends with its own latched base, count and root
=============================================================== ================================================================================================
