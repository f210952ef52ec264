grade-1100-start: the released changed pair timed at 0.909 ns
================================================================

The routed layouts of release 1.0.1 (the changed slice and the changed top of signoff-all-8, commit 2fa511a) were timed at the 1,100 MHz grade's periods with the grade's functional constraints, using the extracted parasitics of their sign-off runs. ``make -f flow/grade_1100.mk grade-start`` runs ``scripts/timing_endpoints.tcl`` in one session for each level and corner: the slice alone, the top alone on the slice's timing views, and both levels flat. ``scripts/timing_classes.py`` groups the endpoints below 0 ps by class of path. At 1,000 MHz the same layouts sign off at +31.1 ps (slice) and +20.5 ps (top).

======== ====== ==================== ==================== ===================
level    corner setup (ps)           endpoints below 0    hold (ps)
======== ====== ==================== ==================== ===================
slice    SS     -64.6                348                  +29.2
slice    FF     +125.6               0                    +10.4
top      SS     -69.4                30                   +21.3
top      FF     +188.1               0                    +1.0
flat     SS     -60.2                2,348                +21.3
flat     FF     +165.0               0                    +9.6
======== ====== ==================== ==================== ===================

Hold does not change with the period, so every hold figure is that of 1,000 MHz. The slice was timed with the grade's spine budgets (650 ps in, 560 ps out, Design plan, Port budgets), so no spine path of the slice fails. The top's budgets are the requirements' delays (400, 450, 350 and 900 ps).

Failing endpoints at SS
-----------------------

.. code-block:: text

   slice                                       count  worst  start -> end
   north input out_ready                       64     -64.6  out_ready -> u_egress.out_epoch_q
   north input req_*                           185    -52.8  req_stream[0] -> u_ingress.egress_load_q[3]
   range select and translate, P2 and P3       25     -52.1  u_range_select.p2_range_limit[0] -> u_translate.p3_width[25]
   range match, P1                             16     -39.3  u_range_cache.g_entry[0].base_q[1] -> u_range_cache.p1_match[0]
   stream predictor                            7      -35.3  u_translate.p3_width[21] -> g_predictor[1].u_predictor.wanted
   fill buffer to the entries and clock gates  23     -28.4  u_fill.read_q[0] -> u_page_tlb.g_way[2].u_way_ram.u_ram/ce_in
   miss unit                                   28     -28.0  u_miss.g_stream[2].u_queue.count_q[0] -> u_miss.miss_vpn[3]

   top                                         count  worst  start -> end
   north input into a slice                    28     -69.4  out_ready[4] -> u_slice_4/out_ready
   walker                                      2      -11.2  u_walker.u_miss_arbiter.dispatch[13] -> u_walker.g_engine[1].u_engine.state[0]

   flat                                        count  worst  start -> end
   north input into a slice                    1,562  -60.2  out_ready[4] -> u_slice_4/u_egress.out_epoch_q
   inside a slice                              784    -52.1  u_slice_3/u_range_select.p2_range_limit[0] -> u_slice_3/u_translate.p3_width[25]
   walker                                      2      -11.2  u_walker.u_miss_arbiter.dispatch[13] -> u_walker.g_engine[1].u_engine.state[0]

The top's north-port misses are the slice's own. At the top the slice is a timing view, and its ``out_ready`` arc holds the slice's 430 ps path behind the pin, which at 0.909 ns has 339 ps. The same path fails at the flat level by about the slice's own figure. No path of the walker into the slices fails. The worst, ``inv_index[8]`` into slice 0, has +83.6 ps flat at SS, and the worst from the slices into the walker, ``inv_ack`` of slice 7, +239.9 ps.

Worst paths
-----------

``out_ready`` into the egress registers (slice, SS). The port arrives at 753.5 ps, and the input buffer, the stall decode and its fanout of 64 registers take 335 ps, of which a hold cell in front of the register takes 26 ps:

.. code-block:: text

   753.51 ^ out_ready (in)
   773.47 ^ input2034/Y (BUFx6f_ASAP7_75t_L)
   789.51 v _18103_/Y (OAI21x1_ASAP7_75t_L)
   906.18 v rebuffer353/Y (INVx8_ASAP7_75t_R)
   974.22 v _18155_/Y (OA332x1_ASAP7_75t_R)
   1050.88 v _18333_/Y (OA332x1_ASAP7_75t_L)
   1088.86 ^ hold4082/Y (BUFx2_ASAP7_75t_R)
   1024.33 data required time
   -64.56 slack (VIOLATED)

``req_stream`` into P0 (slice, SS). The stream number selects the slot that ``req_vaddr``, ``req_len`` and ``req_write`` are written to. Hold repair padded the data inputs' short paths at the P0 registers' pins, so the select passes through the same hold cells, three BUFx2 of about 29 ps each at SS on ``p0_vaddr``.

P2 into P3 (slice, SS). The range limit and the address feed the distance and width compare of translate, a chain of AO and OA gates of 30 to 40 ps each. The range match of P1 has the same form, a 16-entry compare built as a ripple of OA222 cells.

Levers
------

================================ ==============================================================================================
class                            lever
================================ ==============================================================================================
north input ``out_ready``        a new implementation of the slice at 0.909 ns. Synthesis and repair size the stall decode for
                                 339 ps, and the repair may use SLVT cells by slack.
north input ``req_*``            the same, and the hold delay of ``req_vaddr``, ``req_len`` and ``req_write`` moved behind their
                                 port buffers, so that no hold cell stands on the select from ``req_stream``. The top's
                                 registers are clocked about 17 ps after the slices' at SS, which the north budgets leave out,
                                 so the slice's repair closes the north inputs 20 ps beyond them.
P1, P2 and P3, predictor         synthesis at 0.909 ns and threshold flavour by slack. SLVT cells stay within 28% of the cells.
fill buffer and clock gates      the same. The clock gates' enables are timed against the gated tree.
miss unit to ``miss_vpn``        the same, with the spine outputs' budget of 560 ps.
north ports at the top           none at the top. The slice's budgets (490 and 540 ps) leave the strip its 90 ps, and the
                                 slice has to meet 389 and 339 ps behind them.
walker                           synthesis of the top at 0.909 ns and repair after the tree with more setup in hand.
spine                            none needed. The spine keeps its 650 ps into the slices (+83.6 ps flat at SS). The walker reads
                                 the slices' outputs over a shorter wire, so the slice keeps 319 ps behind them.
memory port                      none needed. No path to or from ``mem_*`` fails at 350 ps.
================================ ==============================================================================================

Not measured here: the clock report and the IR drop, which do not change with the period at this layout, and the shift mode, whose period stays 10 ns.
