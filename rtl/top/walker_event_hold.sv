module walker_event_hold #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,
  input  logic             event_in,
  input  logic [WIDTH-1:0] payload_in,
  output logic             held,
  output logic [WIDTH-1:0] payload
);

  logic load;
  logic payload_clk;

  walker_pulse_hold u_hold (
    .clk     (clk),
    .reset_n (reset_n),
    .pulse   (event_in),
    .held    (held),
    .load    (load)
  );

  clock_gate u_payload_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (payload_clk)
  );

  always_ff @(posedge payload_clk) begin
    payload <= payload_in;
  end

endmodule
