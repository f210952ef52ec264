module walker_gap_cache
  import iommu_pkg::*;
  import walker_pkg::*;
(
  input  logic                clk,
  input  logic                reset_n,
  input  logic                scan_en,

  input  logic [VPN_BITS-1:0] lookup_vpn,
  output logic                lookup_hit,

  input  logic                insert,
  input  logic                insert_has_previous,
  input  logic [VPN_BITS-1:0] insert_previous_limit,
  input  logic                insert_has_next,
  input  logic [VPN_BITS-1:0] insert_next_base,

  input  logic                clear
);

  logic [GAP_ENTRIES-1:0] valid;
  logic [GAP_ENTRIES-1:0] has_previous;
  logic [GAP_ENTRIES-1:0] has_next;
  logic [VPN_BITS-1:0]    previous_limit [GAP_ENTRIES];
  logic [VPN_BITS-1:0]    next_base [GAP_ENTRIES];
  logic [GAP_ENTRIES-1:0] entry_clk;
  logic [GAP_ENTRIES-1:0] write;
  logic [GAP_ENTRIES-1:0] match;
  logic [2:0]             victim;

  // a clear in the same cycle wins over an insert
  always_comb begin
    for (int e = 0; e < GAP_ENTRIES; e++) begin
      write[e] = insert && !clear && victim == 3'(e);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      victim <= '0;
    end else if (write != '0) begin
      victim <= victim + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || clear) begin
      valid <= '0;
    end else begin
      valid <= valid | write;
    end
  end

  // entries
  for (genvar e = 0; e < GAP_ENTRIES; e++) begin : g_entry
    clock_gate u_gate (
      .clk         (clk),
      .enable      (write[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[e])
    );

    logic                entry_has_previous;
    logic [VPN_BITS-1:0] entry_previous_limit;
    logic                entry_has_next;
    logic [VPN_BITS-1:0] entry_next_base;

    always_ff @(posedge entry_clk[e]) begin
      entry_has_previous <= insert_has_previous;
      entry_previous_limit <= insert_previous_limit;
      entry_has_next <= insert_has_next;
      entry_next_base <= insert_next_base;
    end

    assign has_previous[e] = entry_has_previous;
    assign previous_limit[e] = entry_previous_limit;
    assign has_next[e] = entry_has_next;
    assign next_base[e] = entry_next_base;

    assign match[e] = valid[e]
                      && (!has_previous[e] || lookup_vpn > previous_limit[e])
                      && (!has_next[e] || lookup_vpn < next_base[e]);
  end

  assign lookup_hit = match != '0;

endmodule
