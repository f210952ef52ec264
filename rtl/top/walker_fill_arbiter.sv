module walker_fill_arbiter
  import iommu_pkg::*;
  import walker_pkg::*;
#(
  parameter logic SIDE = 1'b0
) (
  input  logic                       clk,
  input  logic                       reset_n,
  input  logic                       scan_en,

  input  logic [READERS-1:0]         request,
  input  logic [2:0]                 request_slice [READERS],
  input  fill_t                      request_fill [READERS],
  output logic [READERS-1:0]         grant,

  output logic [SLICES_PER_SIDE-1:0] fill_valid,
  output fill_t                      fill
);

  logic [READERS-1:0]         on_side;
  logic [SLICES_PER_SIDE-1:0] chosen_valid;
  fill_t                      chosen;
  logic                       payload_clk;

  always_comb begin
    for (int r = 0; r < READERS; r++) begin
      on_side[r] = request[r] && request_slice[r][2] == SIDE;
    end
  end

  round_robin_arbiter #(
    .WIDTH (READERS)
  ) u_source_arbiter (
    .clk     (clk),
    .reset_n (reset_n),
    .request (on_side),
    .advance (1'b1),
    .grant   (grant)
  );

  always_comb begin
    chosen = '0;
    chosen_valid = '0;
    for (int r = 0; r < READERS; r++) begin
      if (grant[r]) begin
        chosen = chosen | request_fill[r];
        chosen_valid = chosen_valid | (SLICES_PER_SIDE'(1) << request_slice[r][1:0]);
      end
    end
  end

  // spine register of this side's fill bus
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fill_valid <= '0;
    end else begin
      fill_valid <= chosen_valid;
    end
  end

  clock_gate u_payload_gate (
    .clk         (clk),
    .enable      (grant != '0),
    .test_enable (scan_en),
    .gated_clk   (payload_clk)
  );

  always_ff @(posedge payload_clk) begin
    fill <= chosen;
  end

endmodule
