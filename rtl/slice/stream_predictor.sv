module stream_predictor (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,

  input  logic        update,
  input  logic [11:0] update_index,
  input  logic [3:0]  update_entry,
  input  logic        past,

  input  logic        replaced,
  input  logic [3:0]  replaced_entry,
  input  logic        clear_all,
  input  logic        clear_index_valid,
  input  logic [11:0] clear_index,

  input  logic        sent,
  input  logic        done,
  input  logic        dropped,

  output logic        wanted,
  output logic [11:0] index
);

  logic       remembered_q;
  logic [3:0] entry_q;
  logic       sent_for_entry_q;
  logic       outstanding_q;
  logic       same;
  logic       forget;
  logic       busy;
  logic       fire_new;
  logic       fire_same;

  assign same = remembered_q && index == update_index;
  assign forget = clear_all
                  || (clear_index_valid && remembered_q && index == clear_index)
                  || (replaced && remembered_q && entry_q == replaced_entry);
  assign busy = outstanding_q || sent;
  assign fire_new = past && enable && !busy;
  assign fire_same = past && enable && !busy && !sent_for_entry_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      remembered_q <= 1'b0;
      sent_for_entry_q <= 1'b0;
      wanted <= 1'b0;
    end else if (forget) begin
      remembered_q <= 1'b0;
      wanted <= 1'b0;
    end else if (update && !same) begin
      remembered_q <= 1'b1;
      sent_for_entry_q <= fire_new;
      wanted <= fire_new;
    end else if (update && fire_same) begin
      sent_for_entry_q <= 1'b1;
      wanted <= 1'b1;
    end else if (sent) begin
      wanted <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (update && !same && !forget) begin
      index <= update_index;
      entry_q <= update_entry;
    end
  end

  // prefetch outstanding
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding_q <= 1'b0;
    end else if (sent) begin
      outstanding_q <= 1'b1;
    end else if (done || dropped) begin
      outstanding_q <= 1'b0;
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

  one_prefetch_outstanding : assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    sent |-> !outstanding_q);
`endif

endmodule
