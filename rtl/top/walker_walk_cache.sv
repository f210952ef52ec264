module walker_walk_cache
  import iommu_pkg::*;
  import walker_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  scan_en,

  input  logic [ENGINES-1:0]    request,
  input  logic [VPN_BITS-1:0]   request_vpn [ENGINES],
  output logic [ENGINES-1:0]    grant,

  output logic                  response_valid,
  output logic [ENGINES-1:0]    response_engine,
  output logic                  response_hit,
  output logic [1:0]            response_level,
  output logic [TABLE_BITS-1:0] response_table,

  input  logic                  insert,
  input  logic [1:0]            insert_level,
  input  logic [WALK_TAG_BITS-1:0] insert_tag,
  input  logic [TABLE_BITS-1:0] insert_table,

  input  logic                  clear_all,
  input  logic                  clear_page,
  input  logic [8:0]            clear_level0_index,
  input  logic [ENGINES-1:0]    flush
);

  logic [WALK_ENTRIES-1:0]  valid;
  logic [1:0]               level [WALK_ENTRIES];
  logic [WALK_TAG_BITS-1:0] tag [WALK_ENTRIES];
  logic [TABLE_BITS-1:0]    table_address [WALK_ENTRIES];
  logic [WALK_ENTRIES-1:0]  entry_clk;
  logic [WALK_ENTRIES-1:0]  write;
  logic [WALK_ENTRIES-1:0]  cleared;
  logic                     clear_own;
  logic [WALK_ENTRIES-1:0]  match;
  logic [3:0]               victim;

  logic                     lookup_valid;
  logic [ENGINES-1:0]       lookup_engine;
  logic [WALK_TAG_BITS-1:0] lookup_tag;
  logic [WALK_TAG_BITS-1:0] lookup_tag_register;
  logic                     result_valid;
  logic [ENGINES-1:0]       result_engine;
  logic [WALK_ENTRIES-1:0]  result_match;
  logic [WALK_ENTRIES-1:0]  deep_match [3];
  logic [WALK_ENTRIES-1:0]  best;
  logic [WALK_ENTRIES-1:0]  best_pick;
  logic [1:0]               selected_level;
  logic [TABLE_BITS-1:0]    selected_table;

  // one lookup a cycle
  round_robin_arbiter #(
    .WIDTH (ENGINES)
  ) u_port_arbiter (
    .clk     (clk),
    .reset_n (reset_n),
    .request (request),
    .advance (1'b1),
    .grant   (grant)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lookup_valid <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      lookup_valid <= (grant & ~flush) != '0;
      result_valid <= lookup_valid && (lookup_engine & flush) == '0;
    end
  end

  always_ff @(posedge clk) begin
    lookup_engine <= grant;
    result_engine <= lookup_engine;
  end

  always_comb begin
    lookup_tag = '0;
    for (int e = 0; e < ENGINES; e++) begin
      if (grant[e]) begin
        lookup_tag = lookup_tag | request_vpn[e][VPN_BITS-1:9];
      end
    end
  end

  always_ff @(posedge clk) begin
    lookup_tag_register <= lookup_tag;
  end

  // writes and clears
  // a walk of the invalidated level-0 entry writes nothing at the launch edge, its reads being older
  assign clear_own = clear_page && insert_tag[WALK_TAG_BITS-1 -: 9] == clear_level0_index;

  always_comb begin
    for (int e = 0; e < WALK_ENTRIES; e++) begin
      write[e] = insert && !clear_all && !clear_own && victim == 4'(e);
      cleared[e] = clear_all || (clear_page && tag[e][WALK_TAG_BITS-1 -: 9] == clear_level0_index);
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
    if (!reset_n) begin
      valid <= '0;
    end else begin
      valid <= (valid & ~cleared) | write;
    end
  end

  // entries
  for (genvar e = 0; e < WALK_ENTRIES; e++) begin : g_entry
    logic top_equal;
    logic middle_equal;
    logic bottom_equal;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (write[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[e])
    );

    logic [1:0]               entry_level;
    logic [WALK_TAG_BITS-1:0] entry_tag;
    logic [TABLE_BITS-1:0]    entry_table;

    always_ff @(posedge entry_clk[e]) begin
      entry_level <= insert_level;
      entry_tag <= insert_tag;
      entry_table <= insert_table;
    end

    assign level[e] = entry_level;
    assign tag[e] = entry_tag;
    assign table_address[e] = entry_table;

    assign top_equal = tag[e][26:18] == lookup_tag_register[26:18];
    assign middle_equal = tag[e][17:9] == lookup_tag_register[17:9];
    assign bottom_equal = tag[e][8:0] == lookup_tag_register[8:0];
    assign match[e] = valid[e] && top_equal
                      && (level[e] == 2'd0 || middle_equal && (level[e] == 2'd1 || bottom_equal));
  end

  // an entry rewritten at the compare edge must not be selected afterwards
  always_ff @(posedge clk) begin
    result_match <= match & ~write & ~cleared;
  end

  // deepest level wins
  always_comb begin
    for (int l = 0; l < 3; l++) begin
      for (int e = 0; e < WALK_ENTRIES; e++) begin
        deep_match[l][e] = result_match[e] && level[e] == 2'(l);
      end
    end
    if (deep_match[2] != '0) begin
      best = deep_match[2];
    end else if (deep_match[1] != '0) begin
      best = deep_match[1];
    end else begin
      best = deep_match[0];
    end
    best_pick = best & (~best + 1'b1);
  end

  always_comb begin
    selected_table = '0;
    selected_level = '0;
    for (int e = 0; e < WALK_ENTRIES; e++) begin
      if (best_pick[e]) begin
        selected_table = selected_table | table_address[e];
        selected_level = selected_level | level[e];
      end
    end
  end

  // response register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= result_valid && (result_engine & flush) == '0;
    end
  end

  always_ff @(posedge clk) begin
    response_engine <= result_engine;
    response_hit <= result_match != '0;
    response_level <= selected_level;
    response_table <= selected_table;
  end

endmodule
