module round_robin_arbiter #(
  parameter int WIDTH = 4
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic [WIDTH-1:0] request,
  input  logic             advance,
  output logic [WIDTH-1:0] grant
);

  logic [WIDTH-1:0] mask;
  logic [WIDTH-1:0] masked;
  logic [WIDTH-1:0] pick_masked;
  logic [WIDTH-1:0] pick_any;

  assign masked = request & mask;
  assign pick_masked = masked & (~masked + 1'b1);
  assign pick_any = request & (~request + 1'b1);
  assign grant = (masked != '0) ? pick_masked : pick_any;

  // requests above the last grant go first
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      mask <= '0;
    end else if (advance && grant != '0) begin
      mask <= ~((grant << 1) - 1'b1);
    end
  end

endmodule
