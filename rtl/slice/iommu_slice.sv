module iommu_slice
  import iommu_pkg::*;
#(
  parameter int RANGE_ENTRIES = 16
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic [3:0]             scan_in,
  output logic [3:0]             scan_out,

  input  logic                   req_valid,
  output logic [3:0]             req_ready,
  input  logic [47:0]            req_vaddr,
  input  logic [7:0]             req_len,
  input  logic                   req_write,
  input  logic [1:0]             req_stream,

  output logic                   out_valid,
  input  logic                   out_ready,
  output logic [43:0]            out_paddr,
  output logic [7:0]             out_len,
  output logic                   out_write,
  output logic [1:0]             out_stream,
  output logic                   out_fault,

  output logic                   miss_valid,
  output logic                   miss_kind,
  output logic [1:0]             miss_stream,
  output logic [35:0]            miss_vpn,
  output logic [11:0]            miss_index,
  input  logic                   miss_credit,

  input  logic                   fill_valid,
  input  logic [1:0]             fill_kind,
  input  logic [1:0]             fill_stream,
  input  logic                   fill_fault,
  input  logic [35:0]            fill_base,
  input  logic [35:0]            fill_limit,
  input  logic [31:0]            fill_offset,
  input  logic [1:0]             fill_perm,
  input  logic [11:0]            fill_index,

  input  logic                   inv_valid,
  input  logic [1:0]             inv_kind,
  input  logic [11:0]            inv_index,
  input  logic [6:0]             inv_set,
  output logic                   inv_ack,

  input  logic                   ctl_prefetch
);

  localparam int GROUPS = (RANGE_ENTRIES + 3) / 4;

  logic                        rst_n_q;
  logic                        gate_test_enable;
  logic                        reset_n;
  logic                        ctl_prefetch_q;

  logic                        p0_valid;
  logic                        p0_replay;
  logic [2:0]                  p0_slot;
  logic                        p0_forced;
  logic [1:0]                  p0_stream;
  logic [47:0]                 p0_vaddr;
  logic [7:0]                  p0_len;
  logic                        p0_write;
  logic [GROUPS*36-1:0]        p0_vpn_copy;
  logic [6:0]                  p0_set;

  logic                        p1_valid;
  logic                        p1_replay;
  logic [2:0]                  p1_slot;
  logic                        p1_forced;
  logic [1:0]                  p1_stream;
  logic [47:0]                 p1_vaddr;
  logic [7:0]                  p1_len;
  logic                        p1_write;
  logic                        p1_crossing;
  logic                        p1_epoch;
  logic [RANGE_ENTRIES-1:0]    p1_match;
  logic [RANGE_ENTRIES-1:0]    installed_mask;

  logic [RANGE_ENTRIES*36-1:0] entry_base;
  logic [RANGE_ENTRIES*36-1:0] entry_limit;
  logic [RANGE_ENTRIES*32-1:0] entry_offset;
  logic [RANGE_ENTRIES*2-1:0]  entry_perm;
  logic [RANGE_ENTRIES*12-1:0] entry_index;
  logic                        install_fire;
  logic [3:0]                  install_entry;

  logic                        p2_valid;
  logic                        p2_replay;
  logic [2:0]                  p2_slot;
  logic                        p2_forced;
  logic [1:0]                  p2_stream;
  logic [47:0]                 p2_vaddr;
  logic [7:0]                  p2_len;
  logic                        p2_write;
  logic                        p2_crossing;
  logic                        p2_epoch;
  logic                        p2_range_hit;
  logic [31:0]                 p2_range_ppn;
  logic [1:0]                  p2_range_perm;
  logic [11:0]                 p2_range_index;
  logic [3:0]                  p2_range_entry;
  logic [35:0]                 p2_range_base;
  logic [35:0]                 p2_range_limit;
  logic                        p2_tlb_hit;
  logic [31:0]                 p2_tlb_ppn;
  logic [1:0]                  p2_tlb_perm;

  logic                        p3_valid;
  logic                        p3_replay;
  logic [1:0]                  p3_stream;
  logic [47:0]                 p3_vaddr;
  logic [7:0]                  p3_len;
  logic                        p3_write;
  logic                        p3_epoch;
  logic                        egress_write;
  logic [43:0]                 egress_paddr;
  logic                        egress_fault;
  logic                        queue_push;
  logic                        queue_retire;
  logic                        queue_rewind;
  logic                        p3_drop;
  logic                        predict_update;
  logic [11:0]                 predict_index;
  logic [3:0]                  predict_entry;
  logic                        predict_past;

  logic                        out_pop;
  logic                        egress_old_left;

  logic [3:0]                  queue_empty;
  logic [11:0]                 queue_head;
  logic                        replay_valid;
  logic [1:0]                  replay_stream;
  logic [2:0]                  replay_slot;
  logic                        replay_forced;
  logic [47:0]                 replay_vaddr;
  logic [7:0]                  replay_len;
  logic                        replay_write;
  logic                        replay_take;
  logic [3:0]                  prefetch_wanted;
  logic [47:0]                 prefetch_index;
  logic [3:0]                  prefetch_sent;

  logic [35:0]                 head_base;
  logic [35:0]                 head_limit;
  logic [31:0]                 head_offset;
  logic [1:0]                  head_perm;
  logic [11:0]                 head_index;
  logic                        range_install;
  logic                        page_install;
  logic                        fill_claim;
  logic [3:0]                  demand_done;
  logic [3:0]                  demand_fault;
  logic [3:0]                  prefetch_done;
  logic [3:0]                  dropped_demand;
  logic [3:0]                  dropped_prefetch;

  logic                        clear;
  logic                        clear_range_all;
  logic                        clear_range_index;
  logic                        clear_tlb_all;
  logic                        clear_tlb_set;
  logic [11:0]                 clear_index;
  logic [6:0]                  clear_set;
  logic                        epoch;

  // reset register
  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  assign reset_n = rst_n_q;

  // clock gates open in scan shift and for the whole test mode
  assign gate_test_enable = scan_en | test_mode;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ctl_prefetch_q <= 1'b0;
    end else begin
      ctl_prefetch_q <= ctl_prefetch;
    end
  end

  // chains are stitched after placement
  assign scan_out = 4'b0000;

  slice_ingress #(
    .GROUPS (GROUPS)
  ) u_ingress (
    .clk           (clk),
    .rst_n         (reset_n),
    .req_valid     (req_valid),
    .req_ready     (req_ready),
    .req_vaddr     (req_vaddr),
    .req_len       (req_len),
    .req_write     (req_write),
    .req_stream    (req_stream),
    .replay_valid  (replay_valid),
    .replay_stream (replay_stream),
    .replay_slot   (replay_slot),
    .replay_forced (replay_forced),
    .replay_vaddr  (replay_vaddr),
    .replay_len    (replay_len),
    .replay_write  (replay_write),
    .replay_take   (replay_take),
    .fill_claim    (fill_claim),
    .queue_empty   (queue_empty),
    .out_pop       (out_pop),
    .p3_drop       (p3_drop),
    .p0_valid      (p0_valid),
    .p0_replay     (p0_replay),
    .p0_slot       (p0_slot),
    .p0_forced     (p0_forced),
    .p0_stream     (p0_stream),
    .p0_vaddr      (p0_vaddr),
    .p0_len        (p0_len),
    .p0_write      (p0_write),
    .p0_vpn_copy   (p0_vpn_copy),
    .p0_set        (p0_set)
  );

  range_cache #(
    .RANGE_ENTRIES (RANGE_ENTRIES),
    .GROUPS        (GROUPS)
  ) u_range_cache (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (gate_test_enable),
    .p0_valid       (p0_valid),
    .p0_replay      (p0_replay),
    .p0_slot        (p0_slot),
    .p0_forced      (p0_forced),
    .p0_stream      (p0_stream),
    .p0_vaddr       (p0_vaddr),
    .p0_len         (p0_len),
    .p0_write       (p0_write),
    .p0_vpn_copy    (p0_vpn_copy),
    .epoch          (epoch),
    .install_valid  (range_install),
    .fill_base      (head_base),
    .fill_limit     (head_limit),
    .fill_offset    (head_offset),
    .fill_perm      (head_perm),
    .fill_index     (head_index),
    .clear_all      (clear_range_all),
    .clear_index    (clear_range_index),
    .inv_index      (clear_index),
    .p1_valid       (p1_valid),
    .p1_replay      (p1_replay),
    .p1_slot        (p1_slot),
    .p1_forced      (p1_forced),
    .p1_stream      (p1_stream),
    .p1_vaddr       (p1_vaddr),
    .p1_len         (p1_len),
    .p1_write       (p1_write),
    .p1_crossing    (p1_crossing),
    .p1_epoch       (p1_epoch),
    .p1_match       (p1_match),
    .installed_mask (installed_mask),
    .entry_base     (entry_base),
    .entry_limit    (entry_limit),
    .entry_offset   (entry_offset),
    .entry_perm     (entry_perm),
    .entry_index    (entry_index),
    .install_fire   (install_fire),
    .install_entry  (install_entry)
  );

  range_select #(
    .RANGE_ENTRIES (RANGE_ENTRIES)
  ) u_range_select (
    .clk            (clk),
    .rst_n          (reset_n),
    .p1_valid       (p1_valid),
    .p1_replay      (p1_replay),
    .p1_slot        (p1_slot),
    .p1_forced      (p1_forced),
    .p1_stream      (p1_stream),
    .p1_vaddr       (p1_vaddr),
    .p1_len         (p1_len),
    .p1_write       (p1_write),
    .p1_crossing    (p1_crossing),
    .p1_epoch       (p1_epoch),
    .p1_match       (p1_match),
    .installed_mask (installed_mask),
    .entry_base     (entry_base),
    .entry_limit    (entry_limit),
    .entry_offset   (entry_offset),
    .entry_perm     (entry_perm),
    .entry_index    (entry_index),
    .p2_valid       (p2_valid),
    .p2_replay      (p2_replay),
    .p2_slot        (p2_slot),
    .p2_forced      (p2_forced),
    .p2_stream      (p2_stream),
    .p2_vaddr       (p2_vaddr),
    .p2_len         (p2_len),
    .p2_write       (p2_write),
    .p2_crossing    (p2_crossing),
    .p2_epoch       (p2_epoch),
    .p2_range_hit   (p2_range_hit),
    .p2_range_ppn   (p2_range_ppn),
    .p2_range_perm  (p2_range_perm),
    .p2_range_index (p2_range_index),
    .p2_range_entry (p2_range_entry),
    .p2_range_base  (p2_range_base),
    .p2_range_limit (p2_range_limit)
  );

  page_tlb u_page_tlb (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (gate_test_enable),
    .p0_valid        (p0_valid),
    .p0_set          (p0_set),
    .p1_tag          (p1_vaddr[47:19]),
    .fill_fire       (page_install),
    .fill_vpn        (head_base),
    .fill_ppn        (head_offset),
    .fill_perm       (head_perm),
    .clear_all       (clear_tlb_all),
    .clear_set_valid (clear_tlb_set),
    .clear_set       (clear_set),
    .p2_tlb_hit      (p2_tlb_hit),
    .p2_tlb_ppn      (p2_tlb_ppn),
    .p2_tlb_perm     (p2_tlb_perm)
  );

  translate u_translate (
    .clk            (clk),
    .rst_n          (reset_n),
    .p2_valid       (p2_valid),
    .p2_replay      (p2_replay),
    .p2_slot        (p2_slot),
    .p2_forced      (p2_forced),
    .p2_stream      (p2_stream),
    .p2_vaddr       (p2_vaddr),
    .p2_len         (p2_len),
    .p2_write       (p2_write),
    .p2_crossing    (p2_crossing),
    .p2_epoch       (p2_epoch),
    .p2_range_hit   (p2_range_hit),
    .p2_range_ppn   (p2_range_ppn),
    .p2_range_perm  (p2_range_perm),
    .p2_range_index (p2_range_index),
    .p2_range_entry (p2_range_entry),
    .p2_range_base  (p2_range_base),
    .p2_range_limit (p2_range_limit),
    .p2_tlb_hit     (p2_tlb_hit),
    .p2_tlb_ppn     (p2_tlb_ppn),
    .p2_tlb_perm    (p2_tlb_perm),
    .queue_empty    (queue_empty),
    .queue_head     (queue_head),
    .epoch          (epoch),
    .p3_valid       (p3_valid),
    .p3_replay      (p3_replay),
    .p3_stream      (p3_stream),
    .p3_vaddr       (p3_vaddr),
    .p3_len         (p3_len),
    .p3_write       (p3_write),
    .p3_epoch       (p3_epoch),
    .egress_write   (egress_write),
    .egress_paddr   (egress_paddr),
    .egress_fault   (egress_fault),
    .queue_push     (queue_push),
    .queue_retire   (queue_retire),
    .queue_rewind    (queue_rewind),
    .p3_drop        (p3_drop),
    .predict_update (predict_update),
    .predict_index  (predict_index),
    .predict_entry  (predict_entry),
    .predict_past   (predict_past)
  );

  egress_queue u_egress (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (gate_test_enable),
    .write        (egress_write),
    .write_paddr  (egress_paddr),
    .write_len    (p3_len),
    .write_write  (p3_write),
    .write_stream (p3_stream),
    .write_fault  (egress_fault),
    .write_epoch  (p3_epoch),
    .out_valid    (out_valid),
    .out_ready    (out_ready),
    .out_paddr    (out_paddr),
    .out_len      (out_len),
    .out_write    (out_write),
    .out_stream   (out_stream),
    .out_fault    (out_fault),
    .epoch        (epoch),
    .out_pop      (out_pop),
    .old_left     (egress_old_left)
  );

  miss_unit u_miss (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (gate_test_enable),
    .p3_valid       (p3_valid),
    .p3_replay      (p3_replay),
    .p3_stream      (p3_stream),
    .p3_vaddr       (p3_vaddr),
    .p3_len         (p3_len),
    .p3_write       (p3_write),
    .queue_push     (queue_push),
    .queue_retire   (queue_retire),
    .queue_rewind    (queue_rewind),
    .queue_empty    (queue_empty),
    .queue_head     (queue_head),
    .replay_valid   (replay_valid),
    .replay_stream  (replay_stream),
    .replay_slot    (replay_slot),
    .replay_forced  (replay_forced),
    .replay_vaddr   (replay_vaddr),
    .replay_len     (replay_len),
    .replay_write   (replay_write),
    .replay_take    (replay_take),
    .demand_done    (demand_done),
    .demand_fault   (demand_fault),
    .dropped_demand (dropped_demand),
    .prefetch_wanted (prefetch_wanted),
    .prefetch_index (prefetch_index),
    .prefetch_sent  (prefetch_sent),
    .miss_valid     (miss_valid),
    .miss_kind      (miss_kind),
    .miss_stream    (miss_stream),
    .miss_vpn       (miss_vpn),
    .miss_index     (miss_index),
    .miss_credit    (miss_credit)
  );

  for (genvar s = 0; s < 4; s++) begin : g_predictor
    stream_predictor u_predictor (
      .clk               (clk),
      .rst_n             (reset_n),
      .enable            (ctl_prefetch_q),
      .update            (predict_update && p3_stream == 2'(s)),
      .update_index      (predict_index),
      .update_entry      (predict_entry),
      .past              (predict_past),
      .replaced          (install_fire),
      .replaced_entry    (install_entry),
      .clear_all         (clear_range_all),
      .clear_index_valid (clear_range_index),
      .clear_index       (clear_index),
      .sent              (prefetch_sent[s]),
      .done              (prefetch_done[s]),
      .dropped           (dropped_prefetch[s]),
      .wanted            (prefetch_wanted[s]),
      .index             (prefetch_index[s*12 +: 12])
    );
  end

  fill_buffer u_fill (
    .clk              (clk),
    .rst_n            (reset_n),
    .scan_en          (gate_test_enable),
    .fill_valid       (fill_valid),
    .fill_kind        (fill_kind),
    .fill_stream      (fill_stream),
    .fill_fault       (fill_fault),
    .fill_base        (fill_base),
    .fill_limit       (fill_limit),
    .fill_offset      (fill_offset),
    .fill_perm        (fill_perm),
    .fill_index       (fill_index),
    .clear            (clear),
    .p0_valid         (p0_valid),
    .head_base        (head_base),
    .head_limit       (head_limit),
    .head_offset      (head_offset),
    .head_perm        (head_perm),
    .head_index       (head_index),
    .range_install    (range_install),
    .page_install     (page_install),
    .fill_claim       (fill_claim),
    .demand_done      (demand_done),
    .demand_fault     (demand_fault),
    .prefetch_done    (prefetch_done),
    .dropped_demand   (dropped_demand),
    .dropped_prefetch (dropped_prefetch)
  );

  invalidation_unit u_invalidation (
    .clk               (clk),
    .rst_n             (reset_n),
    .inv_valid         (inv_valid),
    .inv_kind          (inv_kind),
    .inv_index         (inv_index),
    .inv_set           (inv_set),
    .inv_ack           (inv_ack),
    .p1_valid          (p1_valid),
    .p1_epoch          (p1_epoch),
    .p2_valid          (p2_valid),
    .p2_epoch          (p2_epoch),
    .p3_valid          (p3_valid),
    .p3_epoch          (p3_epoch),
    .egress_old_left   (egress_old_left),
    .clear             (clear),
    .clear_range_all   (clear_range_all),
    .clear_range_index (clear_range_index),
    .clear_tlb_all     (clear_tlb_all),
    .clear_tlb_set     (clear_tlb_set),
    .clear_index       (clear_index),
    .clear_set         (clear_set),
    .epoch             (epoch)
  );

endmodule
