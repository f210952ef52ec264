module range_cache #(
  parameter int RANGE_ENTRIES = 12,
  parameter int GROUPS = 3
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  input  logic                        p0_valid,
  input  logic                        p0_replay,
  input  logic [2:0]                  p0_slot,
  input  logic                        p0_forced,
  input  logic [1:0]                  p0_stream,
  input  logic [47:0]                 p0_vaddr,
  input  logic [7:0]                  p0_len,
  input  logic                        p0_write,
  input  logic [GROUPS*36-1:0]        p0_vpn_copy,
  input  logic                        epoch,

  input  logic                        install_valid,
  input  logic [35:0]                 fill_base,
  input  logic [35:0]                 fill_limit,
  input  logic [31:0]                 fill_offset,
  input  logic [1:0]                  fill_perm,
  input  logic [11:0]                 fill_index,

  input  logic                        clear_all,
  input  logic                        clear_index,
  input  logic [11:0]                 inv_index,

  output logic                        p1_valid,
  output logic                        p1_replay,
  output logic [2:0]                  p1_slot,
  output logic                        p1_forced,
  output logic [1:0]                  p1_stream,
  output logic [47:0]                 p1_vaddr,
  output logic [7:0]                  p1_len,
  output logic                        p1_write,
  output logic                        p1_crossing,
  output logic                        p1_epoch,
  output logic [RANGE_ENTRIES-1:0]    p1_match,
  output logic [RANGE_ENTRIES-1:0]    installed_mask,

  output logic [RANGE_ENTRIES*36-1:0] entry_base,
  output logic [RANGE_ENTRIES*36-1:0] entry_limit,
  output logic [RANGE_ENTRIES*32-1:0] entry_offset,
  output logic [RANGE_ENTRIES*2-1:0]  entry_perm,
  output logic [RANGE_ENTRIES*12-1:0] entry_index,

  output logic                        install_fire,
  output logic [3:0]                  install_entry
);

  logic [RANGE_ENTRIES-1:0] valid_q;
  logic [RANGE_ENTRIES-1:0] index_hit;
  logic [RANGE_ENTRIES-1:0] write_entry;
  logic [RANGE_ENTRIES-1:0] match;
  logic [3:0]               rr_q;
  logic [3:0]               free_entry;
  logic                     has_free;
  logic [8:0]               last_beat;

  // victim choice
  always_comb begin
    free_entry = 4'd0;
    has_free = 1'b0;
    for (int i = 0; i < RANGE_ENTRIES; i++) begin
      if (!valid_q[i] && !has_free) begin
        free_entry = 4'(i);
        has_free = 1'b1;
      end
    end
  end

  for (genvar i = 0; i < RANGE_ENTRIES; i++) begin : g_lookup
    assign index_hit[i] = valid_q[i] && entry_index[i*12 +: 12] == fill_index;
  end

  assign install_fire = install_valid && !(|index_hit);
  assign install_entry = has_free ? free_entry : rr_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rr_q <= 4'd0;
    end else if (install_fire && !has_free) begin
      rr_q <= (rr_q == 4'(RANGE_ENTRIES - 1)) ? 4'd0 : rr_q + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      installed_mask <= '0;
    end else begin
      installed_mask <= write_entry;
    end
  end

  // entries
  for (genvar i = 0; i < RANGE_ENTRIES; i++) begin : g_entry
    logic        entry_clk;
    logic        cleared;
    logic [35:0] base_q;
    logic [35:0] limit_q;
    logic [31:0] offset_q;
    logic [1:0]  perm_q;
    logic [11:0] index_q;

    assign write_entry[i] = install_fire && install_entry == 4'(i);
    assign cleared = clear_all || (clear_index && index_q == inv_index);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_q[i] <= 1'b0;
      end else if (cleared) begin
        valid_q[i] <= 1'b0;
      end else if (write_entry[i]) begin
        valid_q[i] <= 1'b1;
      end
    end

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (write_entry[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      base_q <= fill_base;
      limit_q <= fill_limit;
      offset_q <= fill_offset;
      perm_q <= fill_perm;
      index_q <= fill_index;
    end

    assign entry_base[i*36 +: 36] = base_q;
    assign entry_limit[i*36 +: 36] = limit_q;
    assign entry_offset[i*32 +: 32] = offset_q;
    assign entry_perm[i*2 +: 2] = perm_q;
    assign entry_index[i*12 +: 12] = index_q;

    // match against this group's copy of the page number
    assign match[i] = valid_q[i]
                      && p0_vpn_copy[(i/4)*36 +: 36] >= base_q
                      && p0_vpn_copy[(i/4)*36 +: 36] <= limit_q;
  end

  // 4 KB crossing check
  assign last_beat = {2'b00, p0_vaddr[11:5]} + {1'b0, p0_len} + 9'(|p0_vaddr[4:0]);

  // p1 register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p1_valid <= 1'b0;
    end else begin
      p1_valid <= p0_valid;
    end
  end

  always_ff @(posedge clk) begin
    p1_match <= match;
    p1_replay <= p0_replay;
    p1_slot <= p0_slot;
    p1_forced <= p0_forced;
    p1_stream <= p0_stream;
    p1_vaddr <= p0_vaddr;
    p1_len <= p0_len;
    p1_write <= p0_write;
    p1_crossing <= last_beat >= 9'd128;
    p1_epoch <= epoch;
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

  install_not_on_clear : assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    install_valid |-> !(clear_all || clear_index));
`endif

endmodule
