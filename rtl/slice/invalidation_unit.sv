module invalidation_unit
  import iommu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        inv_valid,
  input  logic [1:0]  inv_kind,
  input  logic [11:0] inv_index,
  input  logic [6:0]  inv_set,
  output logic        inv_ack,

  input  logic        p1_valid,
  input  logic        p1_epoch,
  input  logic        p2_valid,
  input  logic        p2_epoch,
  input  logic        p3_valid,
  input  logic        p3_epoch,
  input  logic        egress_old_left,

  output logic        clear,
  output logic        clear_range_all,
  output logic        clear_range_index,
  output logic        clear_tlb_all,
  output logic        clear_tlb_set,
  output logic [11:0] clear_index,
  output logic [6:0]  clear_set,
  output logic        epoch
);

  logic       pin_valid_q;
  logic [1:0] pin_kind_q;
  logic       pending_q;
  logic       old_left;

  // pin register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_valid_q <= 1'b0;
    end else begin
      pin_valid_q <= inv_valid;
    end
  end

  always_ff @(posedge clk) begin
    pin_kind_q <= inv_kind;
    clear_index <= inv_index;
    clear_set <= inv_set;
  end

  // the edge after the pin register is the clearing edge
  assign clear = pin_valid_q;
  assign clear_range_all = pin_valid_q && pin_kind_q == INV_ALL;
  assign clear_range_index = pin_valid_q && pin_kind_q == INV_INDEX;
  assign clear_tlb_all = pin_valid_q && (pin_kind_q == INV_ALL || pin_kind_q == INV_INDEX);
  assign clear_tlb_set = pin_valid_q && pin_kind_q == INV_PAGE;

  // epoch and drain
  assign old_left = (p1_valid && p1_epoch != epoch)
                    || (p2_valid && p2_epoch != epoch)
                    || (p3_valid && p3_epoch != epoch)
                    || egress_old_left;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      epoch <= 1'b0;
      pending_q <= 1'b0;
      inv_ack <= 1'b0;
    end else begin
      if (clear) begin
        epoch <= !epoch;
      end
      pending_q <= clear || (pending_q && old_left);
      inv_ack <= pending_q && !old_left;
    end
  end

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

  one_command_at_a_time : assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    clear |-> !pending_q);
`endif

endmodule
