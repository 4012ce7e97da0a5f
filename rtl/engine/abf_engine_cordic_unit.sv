// Vectoring CORDIC, one iteration a cycle

module abf_engine_cordic_unit (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,
  input  logic               load,
  input  logic signed [33:0] load_x,
  input  logic signed [33:0] load_y,
  input  logic               load_negative,
  input  logic [5:0]         load_beam,
  input  logic [13:0]        load_snapshot,
  input  logic               load_last,
  output logic               busy,
  output logic               done,
  input  logic               take,
  output logic [19:0]        amplitude,
  output logic signed [15:0] phase,
  output logic [5:0]         beam,
  output logic [13:0]        snapshot,
  output logic               last
);

  // The input is below 2^31.5 in magnitude and the gain below 1.65, so x and y
  // stay under 2^33 and 34 bits give exactly the 36-bit results.
  logic signed [33:0] x;
  logic signed [33:0] y;
  logic signed [15:0] angle;
  logic [3:0]         iteration;
  logic [3:0]         shift_x;
  logic [3:0]         shift_y;
  logic               advance;
  logic               state_clk;

  logic signed [33:0] x_shifted;
  logic signed [33:0] y_shifted;
  logic               rotate_down;
  logic signed [15:0] step_angle;
  logic signed [33:0] x_next;
  logic signed [33:0] y_next;
  logic signed [15:0] angle_next;

  // Look up the arctangent in units of pi / 2^15
  always_comb begin
    case (iteration)
      4'd0: step_angle = 16'sd8192;
      4'd1: step_angle = 16'sd4836;
      4'd2: step_angle = 16'sd2555;
      4'd3: step_angle = 16'sd1297;
      4'd4: step_angle = 16'sd651;
      4'd5: step_angle = 16'sd326;
      4'd6: step_angle = 16'sd163;
      4'd7: step_angle = 16'sd81;
      4'd8: step_angle = 16'sd41;
      4'd9: step_angle = 16'sd20;
      4'd10: step_angle = 16'sd10;
      4'd11: step_angle = 16'sd5;
      4'd12: step_angle = 16'sd3;
      4'd13: step_angle = 16'sd1;
      4'd14: step_angle = 16'sd1;
      default: step_angle = 16'sd0;
    endcase
  end

  // Rotate toward the x axis
  assign x_shifted = x >>> shift_x;
  assign y_shifted = y >>> shift_y;
  assign rotate_down = !y[33];

  assign x_next = x + (y_shifted ^ {34{!rotate_down}}) + 34'(!rotate_down);
  assign y_next = y + (x_shifted ^ {34{rotate_down}}) + 34'(rotate_down);
  assign angle_next = rotate_down ? angle + step_angle : angle - step_angle;

  // Send the last iteration straight to the output, so that a result leaves
  // without a register of its own
  assign done = busy && iteration == 4'd15;
  assign amplitude = x_next[33:14];
  assign phase = angle_next;

  // Run sixteen iterations, then wait for the tracker
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (load) begin
      busy <= 1'b1;
    end else if (done && take) begin
      busy <= 1'b0;
    end
  end

  assign advance = busy && !done;

  abf_clock_gate u_state_gate (
    .clk(clk),
    .enable(load || advance),
    .test_mode(test_mode),
    .gated_clk(state_clk)
  );

  always_ff @(posedge state_clk) begin
    if (load) begin
      x <= load_x;
      y <= load_y;
      angle <= load_negative ? 16'sh8000 : 16'sh0000;
      iteration <= '0;
      beam <= load_beam;
      snapshot <= load_snapshot;
      last <= load_last;
    end else begin
      x <= x_next;
      y <= y_next;
      angle <= angle_next;
      iteration <= iteration + 4'd1;
    end
  end

  // Count the shifts of x and y in flops of their own
  // Each count selects a 34-bit shifter. Keep them apart from the iteration,
  // which synthesis would otherwise merge them into.
  (* keep *)
  always_ff @(posedge state_clk) begin
    shift_x <= load ? 4'd0 : shift_x + 4'd1;
  end

  (* keep *)
  always_ff @(posedge state_clk) begin
    shift_y <= load ? 4'd0 : shift_y + 4'd1;
  end

endmodule
