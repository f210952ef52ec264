module translate
  import iommu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        p2_valid,
  input  logic        p2_replay,
  input  logic [2:0]  p2_slot,
  input  logic        p2_forced,
  input  logic [1:0]  p2_stream,
  input  logic [47:0] p2_vaddr,
  input  logic [7:0]  p2_len,
  input  logic        p2_write,
  input  logic        p2_crossing,
  input  logic        p2_epoch,
  input  logic        p2_range_hit,
  input  logic [31:0] p2_range_ppn,
  input  logic [1:0]  p2_range_perm,
  input  logic [11:0] p2_range_index,
  input  logic [3:0]  p2_range_entry,
  input  logic [35:0] p2_range_base,
  input  logic [35:0] p2_range_limit,
  input  logic        p2_tlb_hit,
  input  logic [31:0] p2_tlb_ppn,
  input  logic [1:0]  p2_tlb_perm,

  input  logic [3:0]  queue_empty,
  input  logic [11:0] queue_head,
  input  logic        epoch,

  output logic        p3_valid,
  output logic        p3_replay,
  output logic [1:0]  p3_stream,
  output logic [47:0] p3_vaddr,
  output logic [7:0]  p3_len,
  output logic        p3_write,
  output logic        p3_epoch,

  output logic        egress_write,
  output logic [43:0] egress_paddr,
  output logic        egress_fault,
  output logic        queue_push,
  output logic        queue_retire,
  output logic        queue_rewind,
  output logic        p3_drop,

  output logic        predict_update,
  output logic [11:0] predict_index,
  output logic [3:0]  predict_entry,
  output logic        predict_past
);

  logic [2:0]  p3_slot;
  logic        p3_resolved;
  logic        p3_fault;
  logic [31:0] p3_ppn;
  logic        p3_range_hit;
  logic [11:0] p3_range_index;
  logic [3:0]  p3_range_entry;
  logic [35:0] p3_distance;
  logic [35:0] p3_width;

  logic        hit;
  logic [1:0]  perm;
  logic        allowed;
  logic        at_head;
  logic        own_empty;
  logic [36:0] reach;

  // merge
  assign hit = p2_range_hit || p2_tlb_hit;
  assign perm = p2_range_hit ? p2_range_perm : p2_tlb_perm;
  assign allowed = p2_write ? perm[PERM_WRITE] : perm[PERM_READ];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p3_valid <= 1'b0;
    end else begin
      p3_valid <= p2_valid;
    end
  end

  always_ff @(posedge clk) begin
    p3_replay <= p2_replay;
    p3_slot <= p2_slot;
    p3_stream <= p2_stream;
    p3_vaddr <= p2_vaddr;
    p3_len <= p2_len;
    p3_write <= p2_write;
    p3_epoch <= p2_epoch;
    p3_resolved <= p2_crossing || p2_forced || hit;
    p3_fault <= p2_crossing || p2_forced || (hit && !allowed);
    p3_ppn <= p2_range_hit ? p2_range_ppn : p2_tlb_ppn;
    p3_range_hit <= p2_range_hit;
    p3_range_index <= p2_range_index;
    p3_range_entry <= p2_range_entry;
    p3_distance <= p2_vaddr[47:12] - p2_range_base;
    p3_width <= p2_range_limit - p2_range_base;
  end

  // leave, join or retry
  assign own_empty = queue_empty[p3_stream];
  assign at_head = p3_slot == queue_head[p3_stream*3 +: 3];

  assign egress_write = p3_valid && p3_resolved && (p3_replay ? at_head : own_empty);
  assign queue_push = p3_valid && !p3_replay && !egress_write;
  assign queue_retire = p3_valid && p3_replay && at_head && p3_resolved;
  assign queue_rewind = p3_valid && p3_replay && at_head && !p3_resolved;
  assign p3_drop = p3_valid && !egress_write;

  assign egress_fault = p3_fault;
  assign egress_paddr = p3_fault ? 44'd0 : {p3_ppn, p3_vaddr[11:0]};

  // last quarter of the range
  assign reach = {1'b0, p3_distance} + {3'b000, p3_width[35:2]};

  assign predict_update = p3_valid && p3_range_hit && p3_epoch == epoch;
  assign predict_index = p3_range_index;
  assign predict_entry = p3_range_entry;
  assign predict_past = reach >= {1'b0, p3_width};

`ifndef SYNTHESIS
  // hold the checks off until a reset has acted, because the state before it is random or unknown: the reset must be low at 6 edges in a row, more than the random start of the synchronizer's three stages and the reset registers behind it can give
  // the flag rises one edge late, since a check at the edge that applies the reset still samples the old state
  bit reset_applied = 1'b0; int unsigned reset_low = 0;
  bit reset_seen = 1'b0;
  always @(posedge clk) reset_low <= rst_n === 1'b0 ? reset_low + 1 : 0;
  always @(posedge clk) begin
    if (rst_n === 1'b0 && reset_low >= 5) begin
      reset_applied <= 1'b1;
    end
    reset_seen <= reset_applied;
  end

  forced_only_on_replay : assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    (p2_valid && p2_forced) |-> p2_replay);
`endif

endmodule
