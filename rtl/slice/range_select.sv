module range_select #(
  parameter int RANGE_ENTRIES = 12
) (
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic                        p1_valid,
  input  logic                        p1_replay,
  input  logic [2:0]                  p1_slot,
  input  logic                        p1_forced,
  input  logic [1:0]                  p1_stream,
  input  logic [47:0]                 p1_vaddr,
  input  logic [7:0]                  p1_len,
  input  logic                        p1_write,
  input  logic                        p1_crossing,
  input  logic                        p1_epoch,
  input  logic [RANGE_ENTRIES-1:0]    p1_match,
  input  logic [RANGE_ENTRIES-1:0]    installed_mask,

  input  logic [RANGE_ENTRIES*36-1:0] entry_base,
  input  logic [RANGE_ENTRIES*36-1:0] entry_limit,
  input  logic [RANGE_ENTRIES*32-1:0] entry_offset,
  input  logic [RANGE_ENTRIES*2-1:0]  entry_perm,
  input  logic [RANGE_ENTRIES*12-1:0] entry_index,

  output logic                        p2_valid,
  output logic                        p2_replay,
  output logic [2:0]                  p2_slot,
  output logic                        p2_forced,
  output logic [1:0]                  p2_stream,
  output logic [47:0]                 p2_vaddr,
  output logic [7:0]                  p2_len,
  output logic                        p2_write,
  output logic                        p2_crossing,
  output logic                        p2_epoch,
  output logic                        p2_range_hit,
  output logic [31:0]                 p2_range_ppn,
  output logic [1:0]                  p2_range_perm,
  output logic [11:0]                 p2_range_index,
  output logic [3:0]                  p2_range_entry,
  output logic [35:0]                 p2_range_base,
  output logic [35:0]                 p2_range_limit
);

  logic [RANGE_ENTRIES-1:0] usable;
  logic [RANGE_ENTRIES-1:0] grant;
  logic                     found;
  logic [35:0]              base;
  logic [35:0]              limit;
  logic [31:0]              offset;
  logic [1:0]               perm;
  logic [11:0]              index;
  logic [3:0]               entry;

  // an entry rewritten at the match edge no longer holds what was matched, so its hit is dropped and the request replays
  assign usable = p1_match & ~installed_mask;

  // lowest entry wins
  always_comb begin
    grant = '0;
    found = 1'b0;
    for (int i = 0; i < RANGE_ENTRIES; i++) begin
      if (usable[i] && !found) begin
        grant[i] = 1'b1;
        found = 1'b1;
      end
    end
  end

  // one-hot select
  always_comb begin
    base = '0;
    limit = '0;
    offset = '0;
    perm = '0;
    index = '0;
    entry = '0;
    for (int i = 0; i < RANGE_ENTRIES; i++) begin
      if (grant[i]) begin
        base = base | entry_base[i*36 +: 36];
        limit = limit | entry_limit[i*36 +: 36];
        offset = offset | entry_offset[i*32 +: 32];
        perm = perm | entry_perm[i*2 +: 2];
        index = index | entry_index[i*12 +: 12];
        entry = entry | 4'(i);
      end
    end
  end

  // p2 register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p2_valid <= 1'b0;
    end else begin
      p2_valid <= p1_valid;
    end
  end

  always_ff @(posedge clk) begin
    p2_replay <= p1_replay;
    p2_slot <= p1_slot;
    p2_forced <= p1_forced;
    p2_stream <= p1_stream;
    p2_vaddr <= p1_vaddr;
    p2_len <= p1_len;
    p2_write <= p1_write;
    p2_crossing <= p1_crossing;
    p2_epoch <= p1_epoch;
    p2_range_hit <= found;
    p2_range_ppn <= p1_vaddr[43:12] + offset;
    p2_range_perm <= perm;
    p2_range_index <= index;
    p2_range_entry <= entry;
    p2_range_base <= base;
    p2_range_limit <= limit;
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

  range_grant_onehot : assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    $onehot0(grant));
`endif

endmodule
