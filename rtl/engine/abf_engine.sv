// Sector engine

module abf_engine #(
  parameter int LANES = 2
) (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic [1:0]  sector_id,

  input  logic [31:0] sample_data,
  input  logic [6:0]  sample_index,
  input  logic        sample_valid,
  input  logic        sample_ping_first,
  input  logic        sample_ping_last,
  output logic        sample_ready,

  output logic [63:0] det_data,
  output logic        det_valid,
  output logic        det_last,
  input  logic        det_ready,

  input  logic [7:0]  cfg_in_data,
  input  logic        cfg_in_first,
  input  logic        cfg_in_valid,
  output logic [7:0]  cfg_out_data,
  output logic        cfg_out_first,
  output logic        cfg_out_valid,

  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]  scan_out
);

  localparam logic [1:0] KIND_GAIN = 2'd0;
  localparam logic [1:0] KIND_BEAM = 2'd1;
  localparam logic [2:0] TAG_PAIR = 3'd1;
  localparam logic [2:0] TAG_WORD = 3'd2;
  localparam logic [2:0] TAG_NORM = 3'd3;
  localparam int QUEUE_DEPTH = 2 * LANES;

  logic clk;
  logic rst_n;
  logic rst_sync_n;

  assign clk = clk_core;

  abf_reset_sync u_reset_sync (
    .clk(clk),
    .rst_async_n(rst_core_n),
    .rst_sync_n(rst_sync_n)
  );

  // In test mode the reset port drives the flops directly, so that shifting
  // the synchronizer's flops cannot reset the chains
  assign rst_n = test_mode ? rst_core_n : rst_sync_n;

  // The flow stitches the chains, and until then they read low
  assign scan_out = '0;

  // Port registers
  logic [1:0]  sector;
  logic [31:0] port_sample_data;
  logic [6:0]  port_sample_index;
  logic        port_sample_valid;
  logic        port_sample_ping_first;
  logic        port_sample_ping_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sector <= '0;
      port_sample_valid <= 1'b0;
    end else begin
      sector <= sector_id;
      port_sample_valid <= sample_valid;
    end
  end

  always_ff @(posedge clk) begin
    port_sample_data <= sample_data;
    port_sample_index <= sample_index;
    port_sample_ping_first <= sample_ping_first;
    port_sample_ping_last <= sample_ping_last;
  end

  // Ring node and registers
  logic [15:0] lambda_register;
  logic [16:0] mu_register;
  logic [7:0]  delta_register;
  logic [4:0]  init_shift_register;
  logic        norm_start;
  logic        status_norm_busy;
  logic        status_hold;
  logic        status_busy;
  logic        ring_norm_busy;
  logic        ring_request;
  logic        ring_write;
  logic [8:0]  ring_address;
  logic [63:0] ring_write_data;
  logic        ring_grant;
  logic [63:0] ring_read_data;
  logic        ring_read_valid;

  abf_engine_ring #(
    .LANES(LANES)
  ) u_ring (
    .clk(clk),
    .rst_n(rst_n),
    .sector_id(sector),
    .cfg_in_data(cfg_in_data),
    .cfg_in_first(cfg_in_first),
    .cfg_in_valid(cfg_in_valid),
    .cfg_out_data(cfg_out_data),
    .cfg_out_first(cfg_out_first),
    .cfg_out_valid(cfg_out_valid),
    .lambda(lambda_register),
    .mu(mu_register),
    .delta(delta_register),
    .init_shift(init_shift_register),
    .norm_start(norm_start),
    .status_norm_busy(ring_norm_busy),
    .status_hold(status_hold),
    .status_busy(status_busy),
    .steer_request(ring_request),
    .steer_write(ring_write),
    .steer_address(ring_address),
    .steer_write_data(ring_write_data),
    .steer_grant(ring_grant),
    .steer_read_data(ring_read_data),
    .steer_read_valid(ring_read_valid)
  );

  // Sample capture
  logic        pending;
  logic        pending_ping_first;
  logic        pending_ping_last;
  logic        take;
  logic        samples_done;
  logic        walk_sample_rotate;
  logic        update_sample_rotate;
  logic [31:0] sample_head_a;
  logic [31:0] sample_head_b;

  abf_engine_capture u_capture (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .sector(sector),
    .sample_data(port_sample_data),
    .sample_index(port_sample_index),
    .sample_valid(port_sample_valid),
    .sample_ping_first(port_sample_ping_first),
    .sample_ping_last(port_sample_ping_last),
    .sample_ready(sample_ready),
    .hold_off(status_norm_busy),
    .pending(pending),
    .ping_first(pending_ping_first),
    .ping_last(pending_ping_last),
    .take(take),
    .release_bank(samples_done),
    .rotate_a(walk_sample_rotate || update_sample_rotate),
    .rotate_b(walk_sample_rotate),
    .head_a(sample_head_a),
    .head_b(sample_head_b)
  );

  // Sequencer
  logic        walk_done;
  logic        gain_loaded;
  logic        beams_done;
  logic        update_done;
  logic        walk_hold;
  logic        results_busy;
  logic        results_holding;
  logic        beams_drained;
  logic        start_init;
  logic        start_pass1;
  logic        start_denominators;
  logic        start_norms;
  logic        start_results;
  logic        start_copy;
  logic        start_update;
  logic        clear_start;
  logic        prepare_beams;
  logic        run_beams;
  logic [15:0] lambda;
  logic [16:0] mu;
  logic [7:0]  delta;
  logic [13:0] snapshot;
  logic        ping_last;
  logic [2:0]  group;
  logic        sequence_busy;
  logic        detect_idle;

  // Register the status bits for the ring, which samples them at a frame's pace
  // Busy lasts until the detection unit has taken the last beam.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_busy <= 1'b0;
      ring_norm_busy <= 1'b0;
    end else begin
      status_busy <= sequence_busy || !detect_idle;
      ring_norm_busy <= status_norm_busy;
    end
  end

  abf_engine_sequencer u_sequencer (
    .clk(clk),
    .rst_n(rst_n),
    .lambda_register(lambda_register),
    .mu_register(mu_register),
    .delta_register(delta_register),
    .norm_start(norm_start),
    .pending(pending),
    .pending_ping_first(pending_ping_first),
    .pending_ping_last(pending_ping_last),
    .beams_drained(beams_drained),
    .take(take),
    .walk_done(walk_done),
    .gain_loaded(gain_loaded),
    .beams_done(beams_done),
    .update_done(update_done),
    .walk_hold(walk_hold),
    .results_busy(results_busy),
    .start_init(start_init),
    .start_pass1(start_pass1),
    .start_denominators(start_denominators),
    .start_norms(start_norms),
    .start_results(start_results),
    .start_copy(start_copy),
    .start_update(start_update),
    .clear_start(clear_start),
    .prepare_beams(prepare_beams),
    .run_beams(run_beams),
    .lambda(lambda),
    .mu(mu),
    .delta(delta),
    .snapshot(snapshot),
    .ping_last(ping_last),
    .group(group),
    .status_busy(sequence_busy),
    .status_norm_busy(status_norm_busy),
    .status_hold(status_hold)
  );

  // Covariance walks
  logic             walk_port_request;
  logic             walk_port_write;
  logic [7:0]       walk_port_address;
  logic [47:0]      walk_port_write_data;
  logic [47:0]      covariance_read_data;
  logic [LANES-1:0] walk_valid;
  logic             walk_first;
  logic             walk_last;
  logic             walk_conj_x;
  logic             walk_double;
  logic             walk_weighted;
  logic             walk_external;
  logic [1:0]       walk_kind;
  logic             walk_one;
  logic [LANES-1:0] product_valid;
  logic [3:0]       walk_row;
  logic [3:0]       walk_tap_j;
  logic             walk_load_request;
  logic [8:0]       walk_load_address;
  logic [7:0]       walk_load_tag;
  logic             walk_load_grant;

  abf_engine_walk #(
    .LANES(LANES)
  ) u_walk (
    .clk(clk),
    .rst_n(rst_n),
    .start_init(start_init),
    .start_pass1(start_pass1),
    .start_denominators(start_denominators),
    .start_norms(start_norms),
    .init_shift(init_shift_register),
    .group(group),
    .results_holding(results_holding),
    .walk_done(walk_done),
    .hold(walk_hold),
    .port_request(walk_port_request),
    .port_write(walk_port_write),
    .port_address(walk_port_address),
    .port_write_data(walk_port_write_data),
    .read_sign_high(covariance_read_data[47:46]),
    .operand_valid(walk_valid),
    .operand_first(walk_first),
    .operand_last(walk_last),
    .operand_conj_x(walk_conj_x),
    .operand_double(walk_double),
    .operand_weighted(walk_weighted),
    .operand_external(walk_external),
    .operand_kind(walk_kind),
    .operand_one(walk_one),
    .product_valid(product_valid),
    .tap_row(walk_row),
    .tap_index_j(walk_tap_j),
    .sample_rotate(walk_sample_rotate),
    .load_request(walk_load_request),
    .load_address(walk_load_address),
    .load_tag(walk_load_tag),
    .load_grant(walk_load_grant)
  );

  // Beam rounds
  logic [2:0]       slot;
  logic [3:0]       credits;
  logic             reserve;
  logic [1:0]       reserve_count;
  logic             beams_start;
  logic [LANES-1:0] beam_valid_lanes;
  logic [LANES-1:0] beam_valid_next;
  logic             beam_second_next;
  logic [3:0]       beam_tap_next;
  logic             beam_first;
  logic             beam_last;
  logic             beam_second;
  logic             gain_rotate;
  logic             beam_read_request;
  logic [8:0]       beam_read_address;
  logic [7:0]       beam_read_tag;
  logic             beam_read_grant;
  logic             words_ready;

  abf_engine_beams #(
    .LANES(LANES)
  ) u_beams (
    .clk(clk),
    .rst_n(rst_n),
    .prepare(prepare_beams),
    .run(run_beams),
    .words_ready(words_ready),
    .group(group),
    .slot(slot),
    .credits(credits),
    .reserve(reserve),
    .reserve_count(reserve_count),
    .beams_start(beams_start),
    .beams_done(beams_done),
    .operand_valid(beam_valid_lanes),
    .valid_next(beam_valid_next),
    .second_next(beam_second_next),
    .tap_next(beam_tap_next),
    .operand_first(beam_first),
    .operand_last(beam_last),
    .operand_second(beam_second),
    .gain_rotate(gain_rotate),
    .read_request(beam_read_request),
    .read_address(beam_read_address),
    .read_tag(beam_read_tag),
    .read_grant(beam_read_grant)
  );

  // Gain vector bank
  logic [LANES-1:0]   result_valid;
  logic [LANES-1:0]   result_second;
  logic [1:0]         result_kind [LANES];
  logic [53:0]        result_real [LANES];
  logic [35:0]        result_imag [LANES];
  logic [63:0]        gain_head_a;
  logic [63:0]        gain_head_b;
  logic [3:0]         gain_index;
  logic [63:0]        gain_value;

  assign gain_loaded = result_valid[0] && result_kind[0] == KIND_GAIN;

  abf_engine_gain_bank u_gain_bank (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .load(gain_loaded),
    .load_a({result_real[0][31:0], result_imag[0][31:0]}),
    .load_b({result_real[1][31:0], result_imag[1][31:0]}),
    .rotate(gain_rotate),
    .head_a(gain_head_a),
    .head_b(gain_head_b),
    .read_index(gain_index),
    .read_a(gain_value)
  );

  // Steering SRAM
  logic        word_request;
  logic        word_write;
  logic [8:0]  word_address;
  logic [63:0] word_write_data;
  logic [7:0]  word_tag;
  logic        word_grant;
  logic [7:0]  steer_tag;
  logic [63:0] steer_data;

  abf_engine_steer u_steer (
    .clk(clk),
    .rst_n(rst_n),
    .slot(slot),
    .beam_request(beam_read_request),
    .beam_address(beam_read_address),
    .beam_tag(beam_read_tag),
    .beam_grant(beam_read_grant),
    .walk_request(walk_load_request),
    .walk_address(walk_load_address),
    .walk_tag(walk_load_tag),
    .walk_grant(walk_load_grant),
    .word_request(word_request),
    .word_write(word_write),
    .word_address(word_address),
    .word_write_data(word_write_data),
    .word_tag(word_tag),
    .word_grant(word_grant),
    .ring_request(ring_request),
    .ring_write(ring_write),
    .ring_address(ring_address),
    .ring_write_data(ring_write_data),
    .ring_grant(ring_grant),
    .ring_read_valid(ring_read_valid),
    .ring_read_data(ring_read_data),
    .read_tag(steer_tag),
    .read_data(steer_data)
  );

  // Lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [31:0]        sample_head;
    logic               beam_lane;
    logic               beam_second_lane;
    logic [3:0]         tap_lane;
    logic signed [31:0] operand_x_real;
    logic signed [31:0] operand_x_imag;

    // The walks are idle while the beams run, so each lane switches on its own beam flop
    assign beam_lane = beam_valid_lanes[lane];

    // Give each lane its own half select and channel index, one cycle ahead
    // The half select drives the lane's whole x operand. Keep the copies
    // apart, because synthesis would merge the equal flops of the lanes.
    (* keep *)
    always_ff @(posedge clk) begin
      beam_second_lane <= beam_second_next;
    end

    // The walk's channel index follows its row by one cycle
    always_ff @(posedge clk) begin
      tap_lane <= beam_valid_next[lane] ? beam_tap_next : walk_row;
    end

    // Select the x operand in the lane, so that the wide sources reach each lane
    // straight from their flops
    always_comb begin
      if (beam_lane) begin
        operand_x_real = beam_second_lane ? gain_head_b[63:32] : gain_head_a[63:32];
        operand_x_imag = beam_second_lane ? gain_head_b[31:0] : gain_head_a[31:0];
      end else if (walk_one) begin
        operand_x_real = 32'sd1;
        operand_x_imag = 32'sd0;
      end else begin
        operand_x_real = 32'(signed'(covariance_read_data[47:24]));
        operand_x_imag = 32'(signed'(covariance_read_data[23:0]));
      end
    end

    // Pass 1 runs half A in lane 0 and half B in lane 1
    if (lane == 0) begin : g_half_a
      assign sample_head = sample_head_a;
    end else if (lane == 1) begin : g_half_b
      assign sample_head = sample_head_b;
    end else begin : g_no_half
      assign sample_head = '0;
    end

    abf_engine_lane u_lane (
      .clk(clk),
      .rst_n(rst_n),
      .test_mode(test_mode),
      .operand_valid(beam_lane || walk_valid[lane]),
      .operand_first(beam_lane ? beam_first : walk_first),
      .operand_last(beam_lane ? beam_last : walk_last),
      .operand_second(beam_lane && beam_second),
      .operand_conj_x(!beam_lane && walk_conj_x),
      .operand_conj_y(beam_lane),
      .operand_double(!beam_lane && walk_double),
      .operand_weighted(!beam_lane && walk_weighted),
      .operand_external(!beam_lane && walk_external),
      .operand_kind(beam_lane ? KIND_BEAM : walk_kind),
      .x_real(operand_x_real),
      .x_imag(operand_x_imag),
      .y_real(sample_head[31:16]),
      .y_imag(sample_head[15:0]),
      .product_valid(product_valid[lane]),
      .bank_write(steer_tag[7:5] == TAG_PAIR && steer_tag[4:3] == 2'(lane)),
      .bank_pair(steer_tag[2:0]),
      .bank_data(steer_data),
      .tap_index_i(tap_lane),
      .tap_index_j(walk_tap_j),
      .result_valid(result_valid[lane]),
      .result_second(result_second[lane]),
      .result_kind(result_kind[lane]),
      .result_real(result_real[lane]),
      .result_imag(result_imag[lane])
    );
  end

  // Reciprocal unit
  logic        gain_recip_request;
  logic [53:0] gain_recip_value;
  logic        gain_recip_done;
  logic        word_recip_request;
  logic [53:0] word_recip_value;
  logic        word_recip_done;
  logic [16:0] reciprocal;
  logic [5:0]  exponent;

  abf_engine_recip u_recip (
    .clk(clk),
    .rst_n(rst_n),
    .gain_request(gain_recip_request),
    .gain_value(gain_recip_value),
    .gain_done(gain_recip_done),
    .denominator_request(word_recip_request),
    .denominator_value(word_recip_value),
    .denominator_done(word_recip_done),
    .reciprocal(reciprocal),
    .exponent(exponent)
  );

  // Gain, scaled gain and pass 2
  logic        update_port_request;
  logic        update_port_write;
  logic [7:0]  update_port_address;
  logic [47:0] update_port_write_data;

  abf_engine_update u_update (
    .clk(clk),
    .rst_n(rst_n),
    .start(start_update),
    .lambda(lambda),
    .mu(mu),
    .delta(delta),
    .hold(walk_hold),
    .gain_index(gain_index),
    .gain_value(gain_value),
    .sample_head(sample_head_a),
    .sample_rotate(update_sample_rotate),
    .samples_done(samples_done),
    .recip_request(gain_recip_request),
    .recip_value(gain_recip_value),
    .recip_done(gain_recip_done),
    .recip_reciprocal(reciprocal),
    .recip_exponent(exponent),
    .port_request(update_port_request),
    .port_write(update_port_write),
    .port_address(update_port_address),
    .port_write_data(update_port_write_data),
    .port_read_data(covariance_read_data),
    .done(update_done)
  );

  abf_engine_covariance u_covariance (
    .clk(clk),
    .rst_n(rst_n),
    .walk_request(walk_port_request),
    .walk_write(walk_port_write),
    .walk_address(walk_port_address),
    .walk_write_data(walk_port_write_data),
    .update_request(update_port_request),
    .update_write(update_port_write),
    .update_address(update_port_address),
    .update_write_data(update_port_write_data),
    .read_data(covariance_read_data)
  );

  // Denominator and norm words
  abf_engine_denominators #(
    .LANES(LANES)
  ) u_denominators (
    .clk(clk),
    .rst_n(rst_n),
    .start_results(start_results),
    .norms(start_norms),
    .group(group),
    .result_valid(result_valid),
    .result_kind(result_kind),
    .result_real(result_real),
    .holding(results_holding),
    .busy(results_busy),
    .start_copy(start_copy),
    .init_shift(init_shift_register),
    .words_ready(words_ready),
    .recip_request(word_recip_request),
    .recip_value(word_recip_value),
    .recip_done(word_recip_done),
    .recip_reciprocal(reciprocal),
    .recip_exponent(exponent),
    .port_request(word_request),
    .port_write(word_write),
    .port_address(word_address),
    .port_write_data(word_write_data),
    .port_tag(word_tag),
    .port_grant(word_grant),
    .norm_word_valid(steer_tag[7:5] == TAG_NORM),
    .norm_word({steer_data[29:24], steer_data[16:0]})
  );

  // Beam scaler
  logic               scaled_valid;
  logic               scaled_ready;
  logic [5:0]         scaled_index;
  logic signed [19:0] scaled_a_real;
  logic signed [19:0] scaled_a_imag;
  logic signed [19:0] scaled_b_real;
  logic signed [19:0] scaled_b_imag;

  abf_engine_scaler #(
    .LANES(LANES),
    .DEPTH(QUEUE_DEPTH)
  ) u_scaler (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .beams_start(beams_start),
    .result_valid(result_valid),
    .result_second(result_second),
    .result_kind(result_kind),
    .result_real(result_real),
    .result_imag(result_imag),
    .word_valid(steer_tag[7:5] == TAG_WORD),
    .word_lane(steer_tag[4:3]),
    .word_data({steer_data[29:24], steer_data[16:0]}),
    .reserve(reserve),
    .reserve_count(reserve_count),
    .credits(credits),
    .empty(beams_drained),
    .beam_valid(scaled_valid),
    .beam_index(scaled_index),
    .beam_a_real(scaled_a_real),
    .beam_a_imag(scaled_a_imag),
    .beam_b_real(scaled_b_real),
    .beam_b_imag(scaled_b_imag),
    .beam_ready(scaled_ready)
  );

  // Detection
  abf_engine_detect u_detect (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .clear_start(clear_start),
    /* verilator lint_off PINCONNECTEMPTY */
    .clear_busy(),
    /* verilator lint_on PINCONNECTEMPTY */
    .beam_valid(scaled_valid),
    .beam_ready(scaled_ready),
    .beam_index(scaled_index),
    .beam_a_re(scaled_a_real),
    .beam_a_im(scaled_a_imag),
    .beam_b_re(scaled_b_real),
    .beam_b_im(scaled_b_imag),
    .beam_snapshot(snapshot),
    .beam_ping_last(ping_last),
    .idle(detect_idle),
    .det_data(det_data),
    .det_valid(det_valid),
    .det_last(det_last),
    .det_ready(det_ready)
  );

endmodule
