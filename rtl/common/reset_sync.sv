module reset_sync (
  input  logic clk,
  input  logic reset_n,
  output logic synced_reset_n
);

  logic [2:0] stages;

  always_ff @(posedge clk) begin
    stages <= {stages[1:0], reset_n};
  end

  assign synced_reset_n = stages[2];

endmodule
