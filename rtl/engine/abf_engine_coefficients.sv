// Steering coefficient bank of one lane

module abf_engine_coefficients (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        write,
  input  logic [2:0]  pair,
  input  logic [63:0] write_data,
  input  logic [3:0]  index_i,
  input  logic [3:0]  index_j,
  output logic [31:0] tap_i,
  output logic [31:0] tap_j
);

  logic [31:0] entries [12];

  // Gate each pair's clock on its own write
  for (genvar p = 0; p < 6; p++) begin : g_pair
    logic        gated_clk;
    logic [63:0] pair_value;

    abf_clock_gate u_gate (
      .clk(clk),
      .enable(write && pair == 3'(p)),
      .test_mode(test_mode),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      pair_value <= write_data;
    end

    assign entries[2 * p] = pair_value[31:0];
    assign entries[2 * p + 1] = pair_value[63:32];
  end

  // Indices past 11 never occur
  assign tap_i = entries[index_i];
  assign tap_j = entries[index_j];

endmodule
