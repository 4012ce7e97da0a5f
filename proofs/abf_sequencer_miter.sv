// Sequencer against its mutant

module abf_sequencer_miter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] lambda_register,
  input  logic [16:0] mu_register,
  input  logic [7:0]  delta_register,
  input  logic        norm_start,
  input  logic        pending,
  input  logic        pending_ping_first,
  input  logic        pending_ping_last,
  input  logic        beams_drained,
  input  logic        walk_done,
  input  logic        gain_loaded,
  input  logic        beams_done,
  input  logic        update_done,
  input  logic        walk_hold,
  input  logic        results_busy
);

  logic [79:0] original_out;
  logic [79:0] mutant_out;

  abf_engine_sequencer original (
    .*,
    .take(original_out[0]),
    .start_init(original_out[1]),
    .start_pass1(original_out[2]),
    .start_denominators(original_out[3]),
    .start_norms(original_out[4]),
    .start_results(original_out[5]),
    .start_copy(original_out[6]),
    .start_update(original_out[7]),
    .clear_start(original_out[8]),
    .prepare_beams(original_out[9]),
    .run_beams(original_out[10]),
    .lambda(original_out[26:11]),
    .mu(original_out[43:27]),
    .delta(original_out[51:44]),
    .snapshot(original_out[65:52]),
    .ping_last(original_out[66]),
    .group(original_out[69:67]),
    .status_busy(original_out[70]),
    .status_norm_busy(original_out[71]),
    .status_hold(original_out[72])
  );

  abf_engine_sequencer_mutant mutant (
    .*,
    .take(mutant_out[0]),
    .start_init(mutant_out[1]),
    .start_pass1(mutant_out[2]),
    .start_denominators(mutant_out[3]),
    .start_norms(mutant_out[4]),
    .start_results(mutant_out[5]),
    .start_copy(mutant_out[6]),
    .start_update(mutant_out[7]),
    .clear_start(mutant_out[8]),
    .prepare_beams(mutant_out[9]),
    .run_beams(mutant_out[10]),
    .lambda(mutant_out[26:11]),
    .mu(mutant_out[43:27]),
    .delta(mutant_out[51:44]),
    .snapshot(mutant_out[65:52]),
    .ping_last(mutant_out[66]),
    .group(mutant_out[69:67]),
    .status_busy(mutant_out[70]),
    .status_norm_busy(mutant_out[71]),
    .status_hold(mutant_out[72])
  );

  assign original_out[79:73] = '0;
  assign mutant_out[79:73] = '0;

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
