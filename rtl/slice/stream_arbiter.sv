module stream_arbiter (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [3:0] request,
  input  logic       advance,
  output logic       any,
  output logic [1:0] grant
);

  logic [1:0] last_q;
  logic [1:0] candidate;
  logic       found;

  // first request after the last grant
  always_comb begin
    grant = last_q;
    found = 1'b0;
    for (int step = 1; step <= 4; step++) begin
      candidate = last_q + 2'(step);
      if (request[candidate] && !found) begin
        grant = candidate;
        found = 1'b1;
      end
    end
  end

  assign any = |request;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_q <= 2'd3;
    end else if (advance && any) begin
      last_q <= grant;
    end
  end

endmodule
