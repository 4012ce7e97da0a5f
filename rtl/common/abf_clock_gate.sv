// Clock gate

module abf_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_mode,
  output logic gated_clk
);

  // Latch-based kit cell; test_mode keeps the clock running in shift
  sg13g2_slgcp_1 u_cell (
    .CLK(clk),
    .GATE(enable),
    .SCE(test_mode),
    .GCLK(gated_clk)
  );

endmodule
