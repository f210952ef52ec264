module fill_buffer
  import iommu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        fill_valid,
  input  logic [1:0]  fill_kind,
  input  logic [1:0]  fill_stream,
  input  logic        fill_fault,
  input  logic [35:0] fill_base,
  input  logic [35:0] fill_limit,
  input  logic [31:0] fill_offset,
  input  logic [1:0]  fill_perm,
  input  logic [11:0] fill_index,

  input  logic        clear,
  input  logic        p0_valid,

  output logic [35:0] head_base,
  output logic [35:0] head_limit,
  output logic [31:0] head_offset,
  output logic [1:0]  head_perm,
  output logic [11:0] head_index,
  output logic        range_install,
  output logic        page_install,
  output logic        fill_claim,

  output logic [3:0]  demand_done,
  output logic [3:0]  demand_fault,
  output logic [3:0]  prefetch_done,
  output logic [3:0]  dropped_demand,
  output logic [3:0]  dropped_prefetch
);

  localparam int DEPTH = 8;
  localparam int WIDTH = 123;
  localparam int WAIT_LIMIT = 6;

  logic             pin_valid_q;
  logic [WIDTH-1:0] pin_q;
  logic [WIDTH-1:0] slot_data [DEPTH];
  logic [DEPTH-1:0] slot_valid_q;
  logic [2:0]       read_q;
  logic [2:0]       write_q;
  logic [2:0]       wait_q;
  logic [WIDTH-1:0] head;
  logic             head_valid;
  logic [1:0]       head_kind;
  logic [1:0]       head_stream;
  logic             head_fault;
  logic             head_demand;
  logic             head_prefetch;
  logic             head_page_write;
  logic             push;
  logic             pop;
  logic [3:0]       held_demand;
  logic [3:0]       held_prefetch;

  // pin register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_valid_q <= 1'b0;
    end else begin
      pin_valid_q <= fill_valid;
    end
  end

  always_ff @(posedge clk) begin
    pin_q <= {fill_index, fill_perm, fill_offset, fill_limit, fill_base, fill_fault, fill_stream, fill_kind};
  end

  // head of the queue
  assign head = slot_data[read_q];
  assign head_valid = slot_valid_q[read_q];
  assign head_kind = head[1:0];
  assign head_stream = head[3:2];
  assign head_fault = head[4];
  assign head_base = head[40:5];
  assign head_limit = head[76:41];
  assign head_offset = head[108:77];
  assign head_perm = head[110:109];
  assign head_index = head[122:111];

  assign head_demand = head_kind == FILL_RANGE || head_kind == FILL_PAGE;
  assign head_prefetch = head_kind == FILL_PREFETCH;
  assign head_page_write = head_kind == FILL_PAGE && !head_fault;

  // a clear on the same edge wins over every install
  assign range_install = head_valid && !clear && !head_fault && (head_kind == FILL_RANGE || head_prefetch);
  assign page_install = head_valid && !clear && head_page_write && !p0_valid;
  assign pop = head_valid && !clear && (!head_page_write || !p0_valid);
  assign push = pin_valid_q && !clear;

  for (genvar s = 0; s < 4; s++) begin : g_stream
    assign demand_done[s] = pop && head_demand && head_stream == 2'(s);
    assign demand_fault[s] = demand_done[s] && head_fault;
    assign prefetch_done[s] = pop && head_prefetch && head_stream == 2'(s);
  end

  // page fill wait
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_q <= 3'd0;
    end else if (head_valid && head_page_write && !pop && !clear) begin
      wait_q <= wait_q + 3'd1;
    end else begin
      wait_q <= 3'd0;
    end
  end

  // the claim keeps p0 empty two edges later, so a page fill writes after waiting at most 8 cycles
  assign fill_claim = wait_q == 3'(WAIT_LIMIT);

  // queue slots
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      read_q <= 3'd0;
      write_q <= 3'd0;
    end else begin
      if (pop) begin
        read_q <= read_q + 3'd1;
      end
      if (push) begin
        write_q <= write_q + 3'd1;
      end
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_slot
    logic             slot_clk;
    logic             slot_write;
    logic [WIDTH-1:0] data_q;

    assign slot_data[i] = data_q;
    assign slot_write = push && write_q == 3'(i);

    always_ff @(posedge clk) begin
      if (!rst_n || clear) begin
        slot_valid_q[i] <= 1'b0;
      end else if (slot_write) begin
        slot_valid_q[i] <= 1'b1;
      end else if (pop && read_q == 3'(i)) begin
        slot_valid_q[i] <= 1'b0;
      end
    end

    clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (slot_write),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      data_q <= pin_q;
    end
  end

  // fills dropped by a clear
  always_comb begin
    held_demand = '0;
    held_prefetch = '0;
    if (pin_valid_q && (pin_q[1:0] == FILL_RANGE || pin_q[1:0] == FILL_PAGE)) begin
      held_demand[pin_q[3:2]] = 1'b1;
    end
    if (pin_valid_q && pin_q[1:0] == FILL_PREFETCH) begin
      held_prefetch[pin_q[3:2]] = 1'b1;
    end
    for (int i = 0; i < DEPTH; i++) begin
      if (slot_valid_q[i] && (slot_data[i][1:0] == FILL_RANGE || slot_data[i][1:0] == FILL_PAGE)) begin
        held_demand[slot_data[i][3:2]] = 1'b1;
      end
      if (slot_valid_q[i] && slot_data[i][1:0] == FILL_PREFETCH) begin
        held_prefetch[slot_data[i][3:2]] = 1'b1;
      end
    end
  end

  assign dropped_demand = clear ? held_demand : 4'b0000;
  assign dropped_prefetch = clear ? held_prefetch : 4'b0000;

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

  claim_keeps_p0_empty : assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    $past(fill_claim, 2) |-> !p0_valid);

  fill_no_overflow : assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    push |-> (!slot_valid_q[write_q] || (pop && read_q == write_q)));
`endif

endmodule
