Protocol models
===============

The invalidation, fill and drain protocol of the subsystem is checked in two Murphi models before its RTL is written. The message model (``model/messages.m``) holds the walker and two slices and checks credits, data and deadlock across the spine. The cycle model (``model/slice_pipeline.m``) holds one slice, P0 to P4 with its tables, edge by edge, and checks what leaves at ``out_*`` around an invalidation. Both are checked with Rumur. ``make model`` runs ``model/run.sh``, which builds each model, compiles the checker with ``cc -O2 -mcx16``, runs it with a limit of five minutes and fails if a model fails, times out or cannot be built. It is not part of CI.

Message model
-------------

The model contains the walker with two lookup engines and the prefetch engine, two slices with one stream each, and the spine between them. Each slice has two miss credits and the walker two queue slots for it. Memory holds two objects that software can change, descriptor 1 and one page outside every range, each in an old and a new version. The new version of the page is unmapped, so a walk that reads it returns a fault fill. A read returns the version that memory held when the read was issued, and the reads of one engine return in order. A lookup is one read. Software changes one object and then writes one invalidation command (all, by index or by page) that covers it.

Software can also write PREFETCH_ENABLE a set number of times (``ENABLE_WRITES``), starting from 1. The write and the walker's ``ctl_prefetch`` register taking it are one step, because nothing else in the model reads the register. A prefetch fill carries the walker's value at the moment it leaves the walker. ``ctl_prefetch`` and the fill bus pass the same register stages to a slice, so that value is the one that the slice's own register holds when the fill enters the fill queue. At stepping A1 (``STEPPING_A1``) a prefetch fill that carries 0 installs nothing at its turn and clears its stream's outstanding and late flags, as a late fill does. At stepping A0 the value has no effect.

Every message that a state does not expect is an error: a miss into a full walker queue, a credit to a slice that holds two, a demand fill that does not answer the stream's replay head, a prefetch fill without a prefetch outstanding, and an ``inv_ack`` without a command.

============================================== ======================================================================================================================
property                                       check
============================================== ======================================================================================================================
credits conserved                              credits in the slice, misses in the walker queue and credits on the spine add up to 2
demand data current                            no range or TLB entry installed by a demand fill is older than the last completed command
prefetch data current                          the same for entries installed by a prefetch fill (see Known counterexample)
prefetch install follows ctl_prefetch at entry no range entry was installed by a prefetch fill that entered the fill queue while ``ctl_prefetch`` was 0 (stepping A1)
every demand miss answered                     liveness: from every state, a state is reachable in which no stream waits
invalidation completes                         liveness: from every state, a state is reachable in which INV_BUSY is 0
deadlock                                       a state with no enabled rule is an error, except the one in which all work is done
============================================== ======================================================================================================================

The model leaves out the gap cache, the walk cache, the steps of the binary search and of the walk, memory errors, both resets, ENABLE and the configuration clock. A slice's range cache holds both descriptors, so no victim is chosen. The predictor is reduced to one prefetch of descriptor 1 for each remembered entry, sent at any time, because its trigger arithmetic has no bearing on the protocol. Only one invalidation command is issued in a run. With two commands the model runs past five minutes. The drain in the slice takes no time here, because the cycle model checks it.

For stepping A1 the predictor sends its prefetch at any time, whatever ``ctl_prefetch`` is. This includes a prefetch asked for before the value falls and sent after it. The model has no time, so the bound on the last prefetch install after a write (Interface specification, Configuration port and registers) is not checked here. That bound rests on the cycle counts of the fill queue. The configuration reset is left out. For prefetch fills it acts as a write of 0, and the ENABLE = 0 that comes with it only holds back lookups. With one command and two writes the model runs past five minutes. The A1 runs are therefore cut down in two ways. The run with a command has one write (1 to 0) and leaves out the two liveness checks (``CHECK_LIVENESS``), whose pass takes longer than the five minutes that remain after its safety pass. The run with two writes (1 to 0 to 1) issues no command and keeps every check.

Decisions in the message model:

* Fills and invalidations to one slice arrive in the order in which the walker sent them. The specification must state that the fill bus and the invalidation bus have the same number of register stages from the walker to every slice, because a fill that an invalidation passes is installed after its clearing edge (see Counterexamples).
* A miss frees its walker slot, and returns its credit, when an engine takes it.
* A restarted engine issues its read again at once and discards by count the data of its earlier reads.
* At stepping A1 a prefetch fill is judged by the ``ctl_prefetch`` value of the edge at which it enters the fill queue, not by the value at its turn. The specification must say that a fill that entered while the value was 1 is handled as before, whatever the value does while it waits. A gate read at the turn would install a fill that entered at 0 once the value rises again before its turn (see Counterexamples).

Cycle model
-----------

The model contains one slice with two streams. Stream 0 holds up to two requests and sends them to descriptor 0, descriptor 1 or the page. Stream 1 holds one request and sends it to descriptor 0, which is enough for the two streams to meet on one entry. The range cache has one entry, so fills of the two descriptors replace each other, and the TLB has one entry. The tables are the range entry, the TLB valid bit and SRAM word, the held fills (four), the replay queues with the fault epoch of each head, the skid buffer, the egress queue (three results) with their epochs, and the predictor state of each stream. Each rule is one clock edge, with the request, ``out_ready``, a fill of any outstanding miss and an invalidation command chosen freely at the pins. A fill carries data read after its miss was sent, and a demand fill that reaches the pin after the command carries the new data, as the walker's stale marking guarantees. A fault fill comes only from the new version of the page, except in the runs with walk errors (``WALK_ERRORS``), in which a page walk can also end in an error response at any time. Those runs leave out the predictor, because with it they take more than five minutes.

The stalls and bypasses are those that the specification states: a page fill waits for an edge at which no request moves from P1 to P2, and after waiting it takes one input cycle; a clear and a fill at one edge drop the fill; a replay enters P0 ahead of the skid buffer and of new input; each stream keeps one demand miss outstanding. The fill wait limit is 2 cycles in the model instead of 8, because the rule is the same and the count only adds states.

==================================== ==========================================================================
check                                failure
==================================== ==========================================================================
order                                an output of a stream leaves ahead of an older one
data after ``inv_ack``               an output taken after ``inv_ack`` was translated under an entry older than the command
fault after ``inv_ack``              a fault output taken after ``inv_ack`` was decided by a fault fill before the clearing edge
entry                                an output was translated under an entry of another descriptor
overflow                             a request is lost at the skid buffer, replay queue, egress queue or held fills
second demand miss                   a stream sends a demand miss while one is outstanding
owner                                a stream's replay queue holds requests with no demand miss outstanding and no replay running
answered                             a demand miss is outstanding with no fill pending at the walker or held in the slice
deadlock                             no edge can be taken
==================================== ==========================================================================

The checker's liveness pass does not finish within five minutes at this size, so the last three checks stand in for it. With ``out_ready`` high the egress queue empties, so every result drains and ``inv_ack`` follows.

Decisions in the cycle model:

* A result takes the epoch of the edge at which it enters P2, because its match vector was computed before that edge. ``inv_ack`` pulses at the first edge at which no old result is in P2, P3 or the egress queue, and no replay queue head holds a fault of the old epoch.
* The replay queue keeps an entry until its replayed copy leaves P3 as a result. A replay reads the entries in order, and new requests of the stream join the tail while the queue holds any entry. If the replayed head misses again, it sends a new demand miss, and the copies behind it are dropped at P3 and replayed after the next fill.
* A fill that the clearing edge drops starts the stream's replay, so the head misses again at P3.
* A fault fill marks the head of the replay queue, and the replayed head leaves with ``out_fault``, so the egress queue has one writer. The fault is decided at the edge at which the fill is installed, so the head records the epoch of that edge and its replay enters P2 with it (``FAULT_EPOCH_AT_FILL``).
* The ready bit of a stream counts every accepted request of the stream until it is taken at ``out_*``. The skid buffer holds one request, and every ready bit is low while it is full.
* The miss port has no credits in this model, because the message model checks them.

Results
-------

Both models pass as the specification stands, with the fixes below for the range select and the fault epoch. The figures are from one run of ``model/run.sh`` with two threads, after the fault epoch was added to the cycle model. The constants left at their defaults change none of the earlier runs, which give the same state counts as before. The machine was shared and loaded during the run, and the two long pipeline runs came within 30 s of the limit.

========================= ============ ======== ======================================================
run                       states       time (s) result
========================= ============ ======== ======================================================
messages                  5,121,129    191      pass
messages, ECO             4,748,526    191      pass, with late prefetch fills dropped and checked
messages, A1              13,594,165   273      pass, with late fills dropped, one PREFETCH_ENABLE write and one command, liveness left out
messages, A1, 2 writes    352,281      15       pass, with PREFETCH_ENABLE written to 0 and back to 1, no command
pipeline                  3,337,969    291      pass
pipeline, ECO             3,321,812    279      pass, with late prefetch fills dropped, and a held late fill clearing the late flag with the outstanding one
pipeline, walk errors     632,538      42       pass, with error responses from page walks at any time and no predictor
========================= ============ ======== ======================================================

Each counterexample below is run with its switch by ``model/run.sh`` and must fail with its named property, so each check is seen to fail.

Counterexamples
---------------

======================================= ============================================================ ==================================================
switch                                  property that fails                                          testbench case
======================================= ============================================================ ==================================================
``CHECK_PREFETCH_DATA``                 prefetch data current                                        late prefetch fill after an invalidation
``SPINE_IN_ORDER`` = false              demand data current                                          demand fill at the launch edge
``DISCARD_BY_COUNT`` = false            demand data current                                          invalidation during an outstanding read
``FILL_CLEARS_MATCH`` = false           output translated under another entry                        range fill replacing a matched entry
``READY_COUNTS_QUEUES`` = false         stream accepted past its depth                               stream backpressure during a miss
``STEPPING_A1`` = false, one write      prefetch install follows ctl_prefetch at entry               prefetch fill entering the queue after ``ctl_prefetch`` falls
``GATE_AT_ENTRY`` = false, two writes   prefetch install follows ctl_prefetch at entry               prefetch fill waiting in the queue while ``ctl_prefetch`` rises
``FAULT_EPOCH_AT_FILL`` = false         fault output after inv_ack decided before the clearing edge  fault fill shortly before an invalidation
======================================= ============================================================ ==================================================

Late prefetch fill (known). The prefetch engine reads the old descriptor 1 for slice 1. Software changes descriptor 1 and invalidates all entries, both slices clear and acknowledge, and INV_BUSY falls. The prefetch fill then arrives and is installed with the old data, which is live after the command has completed. In the cycle model the prefetch fill reaches the pin at the clearing edge, is not dropped, and a later request of stream 0 to descriptor 1 leaves after ``inv_ack`` with the old translation. This is the base design as specified, in which prefetch lookups are not marked stale. The engineering change sets a late flag for every prefetch outstanding at the clearing edge and drops the fill that answers it (``DROP_LATE_PREFETCH``), and both models pass with it. A fill that is held at a later clearing edge is dropped as a held fill, which clears the late flag with the outstanding one.

Invalidation passing a fill. Slice 0 misses on the page and the walker sends a page fill built from the old entry. Software unmaps the page and invalidates all entries. If the invalidation reaches slice 0 ahead of the fill, slice 0 clears and acknowledges, and the fill is installed afterwards with the old mapping. The fill left the walker before the launch, so stale marking does not cover it. The spine must therefore give both buses the same latency. This is a requirement on the spine registers that the specification does not yet state.

Prefetch fill after PREFETCH_ENABLE is cleared (stepping A1). Slice 1 sends a prefetch, and the prefetch engine reads descriptor 1. Software then clears PREFETCH_ENABLE and the walker's register takes the new value, and only after that does the fill leave the walker. With the gate removed, which is stepping A0 under the A1 check (``STEPPING_A1`` = false), the slice installs the fill. The resulting range entry comes from a fill that entered the queue after the slice's register fell. This is the released behaviour that stepping A1 replaces, and the A1 runs pass with the gate in place.

Gate read at the turn. Slice 0's prefetch fill leaves the walker after PREFETCH_ENABLE is cleared, so it enters the queue at 0. Software sets PREFETCH_ENABLE again before the fill's turn. A gate that reads ``ctl_prefetch`` at the turn (``GATE_AT_ENTRY`` = false) then installs the fill. The slice's gate sets the fault bit that the queue stores at the push, so the value at entry is the one that counts. This confirms the rule that a fill is judged by its entry, whatever the value does while it waits.

Engine restart without discard. An engine issues a read of descriptor 1, and the command restarts it. Without discard by count, the engine takes the first beat that returns, which is the old read's data, and sends a fill built from it after the launch. This confirms the fix for finding R3 of the design review.

Range select after a replacement (fault in the specification). Stream 0 misses on descriptor 1 and stream 1 on descriptor 0. The fill for descriptor 1 is installed at edge 7, and stream 0's replay enters P0 at edge 8. The fill for descriptor 0 arrives at edge 8 and is installed at edge 9 in the only entry, replacing descriptor 1, at the same edge at which stream 0's replayed request moves from P1 to P2 with a match on that entry. In P2 the range select reads the entry, which now holds descriptor 0, and the request leaves at edge 12 translated with descriptor 0's offset. The specification installs range fills without a stall, and the match (P1) and the select (P2) are one edge apart, so this case can occur in the design whenever every entry is valid and the round-robin victim is the matched entry. The proposed fix is that a range fill that writes an entry also clears that entry's bit in the match vector registered at the same edge, so the request misses and is replayed, as for a TLB fill. The cycle model includes this fix by default (``FILL_CLEARS_MATCH``).

Fault replay after the clearing edge (fault in stepping A1's RTL). The run has walk errors and no predictor. Stream 0 misses on the page at edge 5, and its walk ends in an error response. The fault fill is installed at edge 7, the edge at which a command by index reaches the pin, and the replayed head enters P0 at the same edge. Edge 8 is the clearing edge. At edge 9 no old result is in P2, P3 or the egress queue, so ``inv_ack`` pulses while the head enters P2 with the new epoch. The head leaves with ``out_fault`` at edge 12, after ``inv_ack``, although its fault was decided before the clearing edge. Each half of the fix was also tried alone, and each fails the same check. With the fault epoch alone ``inv_ack`` still pulses at edge 9, while the head is in P1. With the wait alone the head enters the egress queue with the new epoch, and ``inv_ack`` pulses at the edge at which it is taken. In the RTL the replay also passes the replay arbiter and the staged replay register before P0, so the fault fill can come earlier than in the model, whose replay enters P0 at the edge of its fill. The fix records the epoch at the fault fill, gives it to the forced replay in place of the current epoch, and holds ``inv_ack`` while a head marked by a fault fill of the old epoch waits in its queue. The cycle model includes it by default (``FAULT_EPOCH_AT_FILL``).

Ready bit counting only P0 to P3 (fault in the wording). Stream 0 sends a request to descriptor 0 that misses and one to descriptor 1. Once the first has moved to the replay queue it is no longer in P0 to P3, so the ready bit rises and a third request is accepted into a stream whose replay queue and egress share cannot hold it. The ready bit must count every request of the stream that has been accepted and not yet taken at ``out_*``, including those in the replay queue and the egress queue. The specification should say so in its slice pipeline description.

Since the models were run, the slice's RTL has dropped the skid buffer and holds a stream's ``req_ready`` low while its replay queue holds requests. Requests in the cycle model are chosen freely at the pins, so the RTL's sequences are among those that it explores, but its skid buffer is a part that the RTL no longer has.
