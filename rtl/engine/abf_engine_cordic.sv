// Vectoring CORDIC, two units in turn

module abf_engine_cordic (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,
  input  logic               vector_valid,
  output logic               vector_take,
  input  logic signed [33:0] vector_x,
  input  logic signed [33:0] vector_y,
  input  logic               vector_negative,
  input  logic [5:0]         vector_beam,
  input  logic [13:0]        vector_snapshot,
  input  logic               vector_last,
  output logic               result_valid,
  input  logic               result_take,
  output logic [19:0]        result_amplitude,
  output logic signed [15:0] result_phase,
  output logic [5:0]         result_beam,
  output logic [13:0]        result_snapshot,
  output logic               result_last,
  output logic               busy
);

  // Two units take the beams in turn and hand them on in the same order,
  // because a unit needs sixteen cycles for a beam and beams come every eight.
  logic                load_turn;
  logic                take_turn;
  logic [1:0]          load;
  logic [1:0]          take;
  logic [1:0]          unit_busy;
  logic [1:0]          unit_done;
  logic [1:0]          unit_free;
  logic [19:0]         amplitude [2];
  logic signed [15:0]  phase [2];
  logic [5:0]          beam [2];
  logic [13:0]         snapshot [2];
  logic [1:0]          last;

  // Pick the units
  assign take[0] = result_take && !take_turn;
  assign take[1] = result_take && take_turn;
  // A unit takes its next beam in the cycle after its result has left. Taking
  // it in the same cycle would chain the tracker's handshake into the load.
  assign unit_free = ~unit_busy;
  assign vector_take = vector_valid && unit_free[load_turn];
  assign load[0] = vector_take && !load_turn;
  assign load[1] = vector_take && load_turn;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_turn <= 1'b0;
      take_turn <= 1'b0;
    end else begin
      if (vector_take) begin
        load_turn <= !load_turn;
      end
      if (result_take) begin
        take_turn <= !take_turn;
      end
    end
  end

  for (genvar u = 0; u < 2; u++) begin : g_unit
    abf_engine_cordic_unit u_unit (
      .clk(clk),
      .rst_n(rst_n),
      .test_mode(test_mode),
      .load(load[u]),
      .load_x(vector_x),
      .load_y(vector_y),
      .load_negative(vector_negative),
      .load_beam(vector_beam),
      .load_snapshot(vector_snapshot),
      .load_last(vector_last),
      .busy(unit_busy[u]),
      .done(unit_done[u]),
      .take(take[u]),
      .amplitude(amplitude[u]),
      .phase(phase[u]),
      .beam(beam[u]),
      .snapshot(snapshot[u]),
      .last(last[u])
    );
  end

  // Hand results on in beam order
  assign result_valid = unit_done[take_turn];
  assign result_amplitude = amplitude[take_turn];
  assign result_phase = phase[take_turn];
  assign result_beam = beam[take_turn];
  assign result_snapshot = snapshot[take_turn];
  assign result_last = last[take_turn];
  assign busy = |unit_busy;

endmodule
