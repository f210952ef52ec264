module walker_read_master
  import iommu_pkg::*;
  import walker_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset_n,
  input  logic                     scan_en,

  input  logic [READERS-1:0]       request,
  input  logic [PA_BITS-1:0]       request_address [READERS],
  output logic [READERS-1:0]       grant,
  input  logic [ENGINES-1:0]       discard,

  output logic [READERS-1:0]       beat_valid,
  output logic [MEM_DATA_BITS-1:0] beat_data,
  output logic                     beat_error,

  output logic                     error_event,
  output logic [PA_BITS-1:0]       error_address,
  output logic [1:0]               error_response,
  output logic [MEM_ID_BITS-1:0]   error_id,

  output logic                     mem_arvalid,
  input  logic                     mem_arready,
  output logic [PA_BITS-1:0]       mem_araddr,
  output logic [MEM_ID_BITS-1:0]   mem_arid,
  output logic [7:0]               mem_arlen,
  output logic [2:0]               mem_arsize,
  output logic [1:0]               mem_arburst,
  input  logic                     mem_rvalid,
  output logic                     mem_rready,
  input  logic [MEM_DATA_BITS-1:0] mem_rdata,
  input  logic [MEM_ID_BITS-1:0]   mem_rid,
  input  logic [1:0]               mem_rresp,
  input  logic                     mem_rlast
);

  logic [READERS-1:0]       room;
  logic [READERS-1:0]       pick;
  logic [READERS-1:0]       eligible;
  logic                     load;
  logic [PA_BITS-1:0]       chosen_address;
  logic [MEM_ID_BITS-1:0]   chosen_id;

  logic                     beat;
  logic [MEM_ID_BITS-1:0]   beat_id;
  logic [1:0]               beat_response;
  logic                     beat_last;

  logic [PA_BITS-1:0]       slot_address [READERS][READ_SLOTS];
  logic [READ_SLOTS-1:0]    slot_discard [READERS];
  logic [READERS-1:0]       write_pointer;
  logic [READERS-1:0]       read_pointer;
  logic [1:0]               count [READERS];
  logic [READERS-1:0]       push;
  logic [READERS-1:0]       pop;
  logic [READERS-1:0]       head_discard;
  logic [PA_BITS-1:0]       head_address [READERS];
  logic [READERS-1:0]       discard_reader;

  assign mem_arlen = 8'd0;
  assign mem_arsize = 3'd4;
  assign mem_arburst = 2'd1;

  // address channel, one read at a time
  always_comb begin
    for (int r = 0; r < READERS; r++) begin
      room[r] = count[r] < 2'(READ_SLOTS);
    end
  end

  assign eligible = request & room;
  assign load = (!mem_arvalid || mem_arready) && eligible != '0;

  round_robin_arbiter #(
    .WIDTH (READERS)
  ) u_address_arbiter (
    .clk     (clk),
    .reset_n (reset_n),
    .request (eligible),
    .advance (load),
    .grant   (pick)
  );

  assign grant = load ? pick : '0;

  always_comb begin
    chosen_address = '0;
    chosen_id = '0;
    for (int r = 0; r < READERS; r++) begin
      if (pick[r]) begin
        chosen_address = chosen_address | request_address[r];
        chosen_id = chosen_id | MEM_ID_BITS'(r);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      mem_arvalid <= 1'b0;
    end else if (load) begin
      mem_arvalid <= 1'b1;
    end else if (mem_arready) begin
      mem_arvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      mem_araddr <= chosen_address;
      mem_arid <= chosen_id;
    end
  end

  // data channel, registered at the pin
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      mem_rready <= 1'b0;
      beat <= 1'b0;
    end else begin
      mem_rready <= 1'b1;
      beat <= mem_rvalid && mem_rready;
    end
  end

  always_ff @(posedge clk) begin
    beat_id <= mem_rid;
    beat_data <= mem_rdata;
    beat_response <= mem_rresp;
    beat_last <= mem_rlast;
  end

  // outstanding reads of each ID, oldest first
  assign push = grant;
  assign discard_reader = READERS'(discard);

  always_comb begin
    for (int r = 0; r < READERS; r++) begin
      pop[r] = beat && beat_id == MEM_ID_BITS'(r) && count[r] != '0;
      head_discard[r] = slot_discard[r][read_pointer[r]];
      head_address[r] = slot_address[r][read_pointer[r]];
    end
  end

  for (genvar r = 0; r < READERS; r++) begin : g_reader
    for (genvar k = 0; k < READ_SLOTS; k++) begin : g_slot
      logic               slot_clk;
      logic [PA_BITS-1:0] address;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (push[r] && write_pointer[r] == 1'(k)),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        address <= chosen_address;
      end

      assign slot_address[r][k] = address;
    end

    // a restart marks every read of the engine, including one issued at this edge
    always_ff @(posedge clk) begin
      for (int k = 0; k < READ_SLOTS; k++) begin
        if (discard_reader[r]) begin
          slot_discard[r][k] <= 1'b1;
        end else if (push[r] && write_pointer[r] == 1'(k)) begin
          slot_discard[r][k] <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        write_pointer[r] <= 1'b0;
        read_pointer[r] <= 1'b0;
        count[r] <= '0;
      end else begin
        if (push[r]) begin
          write_pointer[r] <= !write_pointer[r];
        end
        if (pop[r]) begin
          read_pointer[r] <= !read_pointer[r];
        end
        count[r] <= count[r] + 2'(push[r]) - 2'(pop[r]);
      end
    end
  end

  // beats of an unknown ID, or with no read outstanding, are dropped
  assign beat_valid = pop & ~head_discard;
  assign beat_error = beat_response != RESP_OKAY || !beat_last;

  always_comb begin
    error_event = 1'b0;
    error_address = '0;
    for (int r = 0; r < READERS; r++) begin
      if (pop[r] && beat_error) begin
        error_event = 1'b1;
        error_address = head_address[r];
      end
    end
  end

  assign error_response = beat_response;
  assign error_id = beat_id;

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

  address_held_until_ready : assert property (@(posedge clk) disable iff (!reset_seen || reset_n !== 1'b1)
    mem_arvalid && !mem_arready |=> mem_arvalid && $stable(mem_araddr) && $stable(mem_arid));
`endif

endmodule
