module walker_miss_arbiter
  import iommu_pkg::*;
  import walker_pkg::*;
(
  input  logic               clk,
  input  logic               reset_n,
  input  logic               enable,

  input  logic [SLICES-1:0]  head_valid,
  input  miss_t              heads [SLICES],
  output logic [SLICES-1:0]  pop,

  input  logic [ENGINES-1:0] engine_idle,
  input  logic               prefetch_idle,

  output logic               dispatch_valid,
  output miss_t              dispatch,
  output logic [2:0]         dispatch_slice,
  output logic [ENGINES-1:0] dispatch_engine
);

  logic [ENGINES-1:0] engine_free;
  logic [ENGINES-1:0] engine_pick;
  logic               prefetch_free;
  logic [SLICES-1:0]  eligible;
  logic [SLICES-1:0]  grant;
  miss_t              chosen;
  logic [2:0]         chosen_slice;

  // free engines, less the one the dispatch register holds
  assign engine_free = engine_idle & ~((dispatch_valid && dispatch.kind == MISS_DEMAND) ? dispatch_engine : '0);
  assign engine_pick = engine_free & (~engine_free + 1'b1);
  assign prefetch_free = prefetch_idle && !(dispatch_valid && dispatch.kind == MISS_PREFETCH);

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      if (heads[s].kind == MISS_PREFETCH) begin
        eligible[s] = enable && head_valid[s] && prefetch_free;
      end else begin
        eligible[s] = enable && head_valid[s] && engine_free != '0;
      end
    end
  end

  round_robin_arbiter #(
    .WIDTH (SLICES)
  ) u_slice_arbiter (
    .clk     (clk),
    .reset_n (reset_n),
    .request (eligible),
    .advance (1'b1),
    .grant   (grant)
  );

  assign pop = grant;

  always_comb begin
    chosen = '0;
    chosen_slice = '0;
    for (int s = 0; s < SLICES; s++) begin
      if (grant[s]) begin
        chosen = chosen | heads[s];
        chosen_slice = chosen_slice | 3'(s);
      end
    end
  end

  // dispatch register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      dispatch_valid <= 1'b0;
    end else begin
      dispatch_valid <= grant != '0;
    end
  end

  always_ff @(posedge clk) begin
    dispatch <= chosen;
    dispatch_slice <= chosen_slice;
    dispatch_engine <= engine_pick;
  end

endmodule
