module walker_pulse_hold (
  input  logic clk,
  input  logic reset_n,
  input  logic pulse,
  output logic held,
  output logic load
);

  logic first;

  // a pulse is held for two core cycles, so exactly one configuration edge sees it
  // a pulse that comes during the first of them is dropped
  assign load = pulse && !(held && first);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      held <= 1'b0;
      first <= 1'b0;
    end else if (held && first) begin
      first <= 1'b0;
    end else begin
      held <= pulse;
      first <= pulse;
    end
  end

endmodule
