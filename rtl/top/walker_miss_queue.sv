module walker_miss_queue
  import iommu_pkg::*;
  import walker_pkg::*;
(
  input  logic  clk,
  input  logic  reset_n,
  input  logic  scan_en,

  input  logic  miss_valid,
  input  miss_t miss,
  output logic  miss_credit,

  output logic  head_valid,
  output miss_t head,
  input  logic  pop
);

  logic  arrived;
  miss_t arrival;
  miss_t slots [QUEUE_SLOTS];
  logic  write_pointer;
  logic  read_pointer;
  logic [1:0] count;

  // spine register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      arrived <= 1'b0;
    end else begin
      arrived <= miss_valid;
    end
  end

  always_ff @(posedge clk) begin
    arrival <= miss;
  end

  // two slots
  for (genvar k = 0; k < QUEUE_SLOTS; k++) begin : g_slot
    logic  slot_clk;
    miss_t slot;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (arrived && write_pointer == 1'(k)),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot <= arrival;
    end

    assign slots[k] = slot;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      count <= '0;
    end else begin
      if (arrived) begin
        write_pointer <= !write_pointer;
      end
      if (pop) begin
        read_pointer <= !read_pointer;
      end
      count <= count + 2'(arrived) - 2'(pop);
    end
  end

  assign head_valid = count != '0;
  assign head = slots[read_pointer];

  // one credit for each freed slot
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      miss_credit <= 1'b0;
    end else begin
      miss_credit <= pop;
    end
  end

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

  queue_no_overflow : assert property (@(posedge clk) disable iff (!reset_seen || reset_n !== 1'b1)
    arrived |-> count < 2'(QUEUE_SLOTS));

  pop_when_valid : assert property (@(posedge clk) disable iff (!reset_seen || reset_n !== 1'b1)
    pop |-> head_valid);
`endif

endmodule
