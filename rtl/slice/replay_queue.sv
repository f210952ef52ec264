module replay_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        push,
  input  logic [47:0] push_vaddr,
  input  logic [7:0]  push_len,
  input  logic        push_write,
  input  logic        retire,
  input  logic        rewind,
  input  logic        issue,

  output logic        empty,
  output logic        pending,
  output logic        emptying,
  output logic [2:0]  head_slot,
  output logic [35:0] head_vpn,
  output logic [2:0]  issue_slot,
  output logic [47:0] issue_vaddr,
  output logic [7:0]  issue_len,
  output logic        issue_write
);

  localparam int DEPTH = 8;

  logic [56:0] slot_data [DEPTH];
  logic [2:0]  head_q;
  logic [2:0]  tail_q;
  logic [2:0]  pointer_q;
  logic [3:0]  count_q;
  logic [56:0] pointed;

  assign empty = count_q == 4'd0;
  assign emptying = retire && !push && count_q == 4'd1;
  assign head_slot = head_q;
  assign head_vpn = slot_data[head_q][47:12];

  // replay pointer
  // a full queue with the pointer at the tail has replayed nothing yet, since at most four replays are in flight
  assign pending = pointer_q != tail_q || count_q == 4'(DEPTH);
  assign pointed = slot_data[pointer_q];
  assign issue_slot = pointer_q;
  assign issue_vaddr = pointed[47:0];
  assign issue_len = pointed[55:48];
  assign issue_write = pointed[56];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_q <= 3'd0;
      tail_q <= 3'd0;
      pointer_q <= 3'd0;
      count_q <= 4'd0;
    end else begin
      if (push) begin
        tail_q <= tail_q + 3'd1;
      end
      if (retire) begin
        head_q <= head_q + 3'd1;
      end
      if (rewind) begin
        pointer_q <= head_q;
      end else if (issue) begin
        pointer_q <= pointer_q + 3'd1;
      end
      count_q <= count_q + 4'(push) - 4'(retire);
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_slot
    logic        slot_clk;
    logic        slot_write;
    logic [56:0] data_q;

    assign slot_write = push && tail_q == 3'(i);
    assign slot_data[i] = data_q;

    clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (slot_write),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      data_q <= {push_write, push_len, push_vaddr};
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

  replay_no_overflow : assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    push |-> (count_q != 4'(DEPTH) || retire));

  replay_no_underflow : assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    retire |-> count_q != 4'd0);
`endif

endmodule
