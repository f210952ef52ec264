module reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  output logic synced_reset_n
);

  logic [2:0] stages;

  always_ff @(posedge clk) begin
    stages <= {stages[1:0], reset_n};
  end

  assign synced_reset_n = test_mode ? reset_n : stages[2];

endmodule
