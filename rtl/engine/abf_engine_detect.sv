// Detection unit

module abf_engine_detect (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,
  input  logic               clear_start,
  output logic               clear_busy,
  input  logic               beam_valid,
  output logic               beam_ready,
  input  logic [5:0]         beam_index,
  input  logic signed [19:0] beam_a_re,
  input  logic signed [19:0] beam_a_im,
  input  logic signed [19:0] beam_b_re,
  input  logic signed [19:0] beam_b_im,
  input  logic [13:0]        beam_snapshot,
  input  logic               beam_ping_last,
  output logic               idle,
  output logic [63:0]        det_data,
  output logic               det_valid,
  output logic               det_last,
  input  logic               det_ready
);

  logic               cross_busy;
  logic               vector_valid;
  logic               vector_take;
  logic signed [33:0] vector_x;
  logic signed [33:0] vector_y;
  logic               vector_negative;
  logic [5:0]         vector_beam;
  logic [13:0]        vector_snapshot;
  logic               vector_last;

  logic               cordic_busy;
  logic               result_valid;
  logic               result_ready;
  logic [19:0]        result_amplitude;
  logic signed [15:0] result_phase;
  logic [5:0]         result_beam;
  logic [13:0]        result_snapshot;
  logic               result_last;

  logic               tracker_busy;
  logic               record_valid;
  logic               record_ready;
  logic [49:0]        record_s1;
  logic [5:0]         record_beam;
  logic [35:0]        record_s0;
  logic [13:0]        record_n_zc;
  logic               record_zc_valid;
  logic [15:0]        record_phi_before;
  logic [15:0]        record_phi_after;
  logic               port_busy;
  logic               upstream_empty;

  abf_engine_cordic_cross u_cross (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .hold(clear_busy),
    .beam_valid(beam_valid),
    .beam_ready(beam_ready),
    .beam_index(beam_index),
    .beam_a_re(beam_a_re),
    .beam_a_im(beam_a_im),
    .beam_b_re(beam_b_re),
    .beam_b_im(beam_b_im),
    .beam_snapshot(beam_snapshot),
    .beam_ping_last(beam_ping_last),
    .vector_valid(vector_valid),
    .vector_take(vector_take),
    .vector_x(vector_x),
    .vector_y(vector_y),
    .vector_negative(vector_negative),
    .vector_beam(vector_beam),
    .vector_snapshot(vector_snapshot),
    .vector_last(vector_last),
    .busy(cross_busy)
  );

  abf_engine_cordic u_cordic (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .vector_valid(vector_valid),
    .vector_take(vector_take),
    .vector_x(vector_x),
    .vector_y(vector_y),
    .vector_negative(vector_negative),
    .vector_beam(vector_beam),
    .vector_snapshot(vector_snapshot),
    .vector_last(vector_last),
    .result_valid(result_valid),
    .result_take(result_valid && result_ready),
    .result_amplitude(result_amplitude),
    .result_phase(result_phase),
    .result_beam(result_beam),
    .result_snapshot(result_snapshot),
    .result_last(result_last),
    .busy(cordic_busy)
  );

  abf_engine_tracker u_tracker (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .clear_start(clear_start),
    .clear_busy(clear_busy),
    .upstream_empty(upstream_empty),
    .in_valid(result_valid),
    .in_ready(result_ready),
    .in_amplitude(result_amplitude),
    .in_phase(result_phase),
    .in_beam(result_beam),
    .in_snapshot(result_snapshot),
    .in_last(result_last),
    .record_valid(record_valid),
    .record_ready(record_ready),
    .record_s1(record_s1),
    .record_beam(record_beam),
    .record_s0(record_s0),
    .record_n_zc(record_n_zc),
    .record_zc_valid(record_zc_valid),
    .record_phi_before(record_phi_before),
    .record_phi_after(record_phi_after),
    .busy(tracker_busy)
  );

  abf_engine_det_port u_det_port (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .record_valid(record_valid),
    .record_ready(record_ready),
    .record_s1(record_s1),
    .record_beam(record_beam),
    .record_s0(record_s0),
    .record_n_zc(record_n_zc),
    .record_zc_valid(record_zc_valid),
    .record_phi_before(record_phi_before),
    .record_phi_after(record_phi_after),
    .det_data(det_data),
    .det_valid(det_valid),
    .det_last(det_last),
    .det_ready(det_ready),
    .busy(port_busy)
  );

  // Register the idle flag, which only feeds the status register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle <= 1'b1;
    end else begin
      idle <= !cross_busy && !cordic_busy && !tracker_busy && !port_busy && !clear_busy;
    end
  end

  // Register the empty flag that starts the tracker's clear
  // A beam being taken counts as not empty, so that the flag, one cycle old,
  // never calls the unit empty while a beam enters. A beam that waits at the
  // input while the clear holds the cross-product stage belongs to the next
  // ping and does not count, since the clear must run before it is taken.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      upstream_empty <= 1'b1;
    end else begin
      upstream_empty <= !cross_busy && !cordic_busy && !(beam_valid && beam_ready);
    end
  end

endmodule
