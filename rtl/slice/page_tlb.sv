module page_tlb
  import iommu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        p0_valid,
  input  logic [6:0]  p0_set,
  input  logic [28:0] p1_tag,

  input  logic        fill_fire,
  input  logic [35:0] fill_vpn,
  input  logic [31:0] fill_ppn,
  input  logic [1:0]  fill_perm,

  input  logic        clear_all,
  input  logic        clear_set_valid,
  input  logic [6:0]  clear_set,

  output logic        p2_tlb_hit,
  output logic [31:0] p2_tlb_ppn,
  output logic [1:0]  p2_tlb_perm
);

  logic [3:0]  valid_q [TLB_SETS];
  logic [3:0]  p1_valid_ways;
  logic [1:0]  rr_q;
  logic [6:0]  fill_set;
  logic [3:0]  fill_set_valid;
  logic [1:0]  victim;
  logic        has_free;
  logic [3:0]  write_way;
  logic [6:0]  ram_address;
  logic [63:0] write_word;
  logic [63:0] read_word [4];
  logic [3:0]  way_hit;
  logic        hit;
  logic [31:0] ppn;
  logic [1:0]  perm;

  assign fill_set = fill_vpn[6:0];
  assign fill_set_valid = valid_q[fill_set];

  // victim way
  always_comb begin
    victim = rr_q;
    has_free = 1'b0;
    for (int w = 0; w < 4; w++) begin
      if (!fill_set_valid[w] && !has_free) begin
        victim = 2'(w);
        has_free = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rr_q <= 2'd0;
    end else if (fill_fire && !has_free) begin
      rr_q <= rr_q + 2'd1;
    end
  end

  // sram word: tag [28:0], ppn [60:29], read [61], write [62]
  assign write_word = {1'b0, fill_perm[PERM_WRITE], fill_perm[PERM_READ], fill_ppn, fill_vpn[35:7]};
  assign ram_address = fill_fire ? fill_set : p0_set;

  for (genvar w = 0; w < 4; w++) begin : g_way
    assign write_way[w] = fill_fire && victim == 2'(w);

    tlb_way_ram u_way_ram (
      .clk          (clk),
      .chip_enable  (p0_valid || write_way[w]),
      .write_enable (write_way[w]),
      .address      (ram_address),
      .write_data   (write_word),
      .read_data    (read_word[w])
    );
  end

  // valid bits, gated in groups of eight sets
  for (genvar g = 0; g < 16; g++) begin : g_valid_group
    logic group_clk;
    logic group_enable;

    assign group_enable = !rst_n
                          || clear_all
                          || (clear_set_valid && clear_set[6:3] == 4'(g))
                          || (fill_fire && fill_set[6:3] == 4'(g));

    clock_gate u_group_gate (
      .clk         (clk),
      .enable      (group_enable),
      .test_enable (scan_en),
      .gated_clk   (group_clk)
    );

    for (genvar j = 0; j < 8; j++) begin : g_set
      localparam int SET = g * 8 + j;
      logic [3:0] ways_q;

      always_ff @(posedge group_clk) begin
        if (!rst_n) begin
          ways_q <= 4'b0000;
        end else if (clear_all || (clear_set_valid && clear_set == 7'(SET))) begin
          ways_q <= 4'b0000;
        end else if (fill_fire && fill_set == 7'(SET)) begin
          ways_q <= ways_q | write_way;
        end
      end

      assign valid_q[SET] = ways_q;
    end
  end

  // valid bits sampled with the sram read
  always_ff @(posedge clk) begin
    p1_valid_ways <= valid_q[p0_set];
  end

  // tag compare and way select
  for (genvar w = 0; w < 4; w++) begin : g_compare
    assign way_hit[w] = p1_valid_ways[w] && read_word[w][28:0] == p1_tag;
  end

  always_comb begin
    hit = 1'b0;
    ppn = read_word[0][60:29];
    perm = read_word[0][62:61];
    for (int w = 0; w < 4; w++) begin
      if (way_hit[w] && !hit) begin
        hit = 1'b1;
        ppn = read_word[w][60:29];
        perm = read_word[w][62:61];
      end
    end
  end

  always_ff @(posedge clk) begin
    p2_tlb_hit <= hit;
    p2_tlb_ppn <= ppn;
    p2_tlb_perm <= perm;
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

  tlb_write_idle : assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    fill_fire |-> !p0_valid);
`endif

endmodule
