module egress_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        write,
  input  logic [43:0] write_paddr,
  input  logic [7:0]  write_len,
  input  logic        write_write,
  input  logic [1:0]  write_stream,
  input  logic        write_fault,
  input  logic        write_epoch,

  output logic        out_valid,
  input  logic        out_ready,
  output logic [43:0] out_paddr,
  output logic [7:0]  out_len,
  output logic        out_write,
  output logic [1:0]  out_stream,
  output logic        out_fault,

  input  logic        epoch,
  output logic        out_pop,
  output logic        old_left
);

  localparam int DEPTH = 8;
  localparam int WIDTH = 57;

  logic [WIDTH-1:0] slot_data [DEPTH];
  logic [DEPTH-1:0] slot_valid_q;
  logic [DEPTH-1:0] slot_old;
  logic [2:0]       read_q;
  logic [2:0]       write_q;
  logic             out_epoch_q;
  logic             fifo_empty;
  logic             out_free;
  logic             direct;
  logic             fifo_write;
  logic             fifo_read;
  logic [WIDTH-1:0] incoming;
  logic [WIDTH-1:0] head;

  assign incoming = {write_epoch, write_fault, write_stream, write_write, write_len, write_paddr};
  assign head = slot_data[read_q];

  assign out_pop = out_valid && out_ready;
  assign out_free = !out_valid || out_ready;
  assign fifo_empty = !(|slot_valid_q);
  assign direct = write && fifo_empty && out_free;
  assign fifo_write = write && !direct;
  assign fifo_read = out_free && !fifo_empty;

  // output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_stream <= 2'd0;
      out_write <= 1'b0;
      out_fault <= 1'b0;
    end else if (out_free) begin
      out_valid <= direct || fifo_read;
      {out_stream, out_write} <= fifo_read ? head[54:52] : incoming[54:52];
      out_fault <= fifo_read ? head[55] : incoming[55];
    end
  end

  always_ff @(posedge clk) begin
    if (out_free) begin
      out_epoch_q <= fifo_read ? head[56] : incoming[56];
      out_len <= fifo_read ? head[51:44] : incoming[51:44];
      out_paddr <= fifo_read ? head[43:0] : incoming[43:0];
    end
  end

  // queue behind the output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_q <= 3'd0;
      write_q <= 3'd0;
    end else begin
      if (fifo_read) begin
        read_q <= read_q + 3'd1;
      end
      if (fifo_write) begin
        write_q <= write_q + 3'd1;
      end
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_slot
    logic             slot_clk;
    logic             slot_write;
    logic [WIDTH-1:0] data_q;

    assign slot_data[i] = data_q;
    assign slot_write = fifo_write && write_q == 3'(i);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_valid_q[i] <= 1'b0;
      end else if (slot_write) begin
        slot_valid_q[i] <= 1'b1;
      end else if (fifo_read && read_q == 3'(i)) begin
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
      data_q <= incoming;
    end

    assign slot_old[i] = slot_valid_q[i] && slot_data[i][56] != epoch;
  end

  assign old_left = (out_valid && out_epoch_q != epoch) || (|slot_old);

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

  egress_no_overflow : assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    fifo_write |-> !slot_valid_q[write_q]);
`endif

endmodule
