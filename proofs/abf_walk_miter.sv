// Covariance walk against its mutant

module abf_walk_miter (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       start_init,
  input  logic       start_pass1,
  input  logic       start_denominators,
  input  logic       start_norms,
  input  logic [4:0] init_shift,
  input  logic [2:0] group,
  input  logic       results_holding,
  input  logic [1:0] read_sign_high,
  input  logic       load_grant
);

  logic [107:0] original_out;
  logic [107:0] mutant_out;

  abf_engine_walk #(
    .LANES(2)
  ) original (
    .*,
    .walk_done(original_out[0]),
    .hold(original_out[1]),
    .port_request(original_out[2]),
    .port_write(original_out[3]),
    .port_address(original_out[11:4]),
    .port_write_data(original_out[59:12]),
    .operand_valid(original_out[61:60]),
    .operand_first(original_out[62]),
    .operand_last(original_out[63]),
    .operand_conj_x(original_out[64]),
    .operand_double(original_out[65]),
    .operand_weighted(original_out[66]),
    .operand_external(original_out[67]),
    .operand_kind(original_out[69:68]),
    .operand_one(original_out[70]),
    .product_valid(original_out[72:71]),
    .tap_row(original_out[76:73]),
    .tap_index_j(original_out[80:77]),
    .sample_rotate(original_out[81]),
    .load_request(original_out[82]),
    .load_address(original_out[91:83]),
    .load_tag(original_out[99:92])
  );

  abf_engine_walk_mutant #(
    .LANES(2)
  ) mutant (
    .*,
    .walk_done(mutant_out[0]),
    .hold(mutant_out[1]),
    .port_request(mutant_out[2]),
    .port_write(mutant_out[3]),
    .port_address(mutant_out[11:4]),
    .port_write_data(mutant_out[59:12]),
    .operand_valid(mutant_out[61:60]),
    .operand_first(mutant_out[62]),
    .operand_last(mutant_out[63]),
    .operand_conj_x(mutant_out[64]),
    .operand_double(mutant_out[65]),
    .operand_weighted(mutant_out[66]),
    .operand_external(mutant_out[67]),
    .operand_kind(mutant_out[69:68]),
    .operand_one(mutant_out[70]),
    .product_valid(mutant_out[72:71]),
    .tap_row(mutant_out[76:73]),
    .tap_index_j(mutant_out[80:77]),
    .sample_rotate(mutant_out[81]),
    .load_request(mutant_out[82]),
    .load_address(mutant_out[91:83]),
    .load_tag(mutant_out[99:92])
  );

  assign original_out[107:100] = '0;
  assign mutant_out[107:100] = '0;

  // Start both copies in reset
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) assume (!rst_n);
  end

  // Compare every output in every cycle
  always_comb begin
    if (started) assert (original_out == mutant_out);
  end

endmodule
