module walker_invalidation
  import iommu_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,

  input  logic                  command_pending,
  input  logic [1:0]            command_kind,
  input  logic [INDEX_BITS-1:0] command_index,
  input  logic [VPN_BITS-1:0]   command_vpn,
  output logic                  take,

  output logic                  inv_valid,
  output logic [1:0]            inv_kind,
  output logic [INDEX_BITS-1:0] inv_index,
  output logic [TLB_SET_BITS-1:0] inv_set,
  input  logic [SLICES-1:0]     inv_ack,

  output logic                  active,
  output logic                  taken_held,
  output logic                  done_held
);

  logic [SLICES-1:0] ack;
  logic [SLICES-1:0] acknowledged;
  logic              done;
  logic              taken_load;
  logic              done_load;

  // the command stays pending in the configuration domain until it sees the take
  assign take = reset_n && command_pending && !active;

  // launch register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      inv_valid <= 1'b0;
      inv_kind <= INV_ALL;
    end else begin
      inv_valid <= take;
      if (take) begin
        inv_kind <= command_kind;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      inv_index <= command_index;
      inv_set <= command_vpn[TLB_SET_BITS-1:0];
    end
  end

  // acknowledges
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ack <= '0;
    end else begin
      ack <= inv_ack;
    end
  end

  assign done = active && (acknowledged | ack) == '1;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      active <= 1'b0;
      acknowledged <= '0;
    end else if (take) begin
      active <= 1'b1;
      acknowledged <= '0;
    end else if (done) begin
      active <= 1'b0;
      acknowledged <= '0;
    end else begin
      acknowledged <= acknowledged | ack;
    end
  end

  // events to the configuration domain
  walker_pulse_hold u_taken_hold (
    .clk     (clk),
    .reset_n (reset_n),
    .pulse   (take),
    .held    (taken_held),
    .load    (taken_load)
  );

  walker_pulse_hold u_done_hold (
    .clk     (clk),
    .reset_n (reset_n),
    .pulse   (done),
    .held    (done_held),
    .load    (done_load)
  );

`ifndef SYNTHESIS
  // hold the checks off until a reset has acted, because the state before it is random or unknown: the reset must be low at 6 edges in a row, more than the random start of the synchronizer's three stages and the reset registers behind it can give
  // the flag rises one edge late, since a check at the edge that applies the reset still samples the old state
  bit reset_applied = 1'b0; int unsigned reset_low = 0;
  bit reset_seen = 1'b0;
  always @(posedge clk) reset_low <= reset_n === 1'b0 ? reset_low + 1 : 0;
  always @(posedge clk) begin
    if (reset_n === 1'b0 && reset_low >= 5) begin
      reset_applied <= 1'b1;
    end
    reset_seen <= reset_applied;
  end

  take_when_idle : assert property (@(posedge clk) disable iff (!reset_seen || reset_n !== 1'b1)
    take |-> !active);

  ack_when_active : assert property (@(posedge clk) disable iff (!reset_seen || reset_n !== 1'b1)
    ack != '0 |-> active);

  one_ack_per_slice : assert property (@(posedge clk) disable iff (!reset_seen || reset_n !== 1'b1)
    (ack & acknowledged) == '0);

  take_reaches_configuration : assert property (@(posedge clk) disable iff (!reset_seen || reset_n !== 1'b1)
    take |-> taken_load);

  done_reaches_configuration : assert property (@(posedge clk) disable iff (!reset_seen || reset_n !== 1'b1)
    done |-> done_load);
`endif

endmodule
