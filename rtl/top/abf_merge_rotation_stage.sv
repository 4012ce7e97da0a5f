// Two rotating CORDIC steps

module abf_merge_rotation_stage #(
  parameter int ITERATION = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic        in_detected,
  input  logic        in_phase,
  input  logic [19:0] in_x,
  input  logic [19:0] in_y,
  input  logic [15:0] in_angle,
  output logic        out_valid,
  output logic        out_detected,
  output logic        out_phase,
  output logic [19:0] out_x,
  output logic [19:0] out_y,
  output logic [15:0] out_angle
);

  // Arctangent of 2^-i in units of pi/2^15, rounded
  function automatic logic [15:0] arctangent(input int iteration);
    case (iteration)
      0: return 16'd8192;
      1: return 16'd4836;
      2: return 16'd2555;
      3: return 16'd1297;
      4: return 16'd651;
      5: return 16'd326;
      6: return 16'd163;
      7: return 16'd81;
      8: return 16'd41;
      9: return 16'd20;
      10: return 16'd10;
      11: return 16'd5;
      12: return 16'd3;
      13: return 16'd1;
      14: return 16'd1;
      default: return 16'd0;
    endcase
  endfunction

  localparam logic [15:0] FIRST_ANGLE = arctangent(ITERATION);
  localparam logic [15:0] SECOND_ANGLE = arctangent(ITERATION + 1);

  logic               second;
  logic [2:0]         second_select;
  logic signed [19:0] x;
  logic signed [19:0] y;
  logic [15:0]        angle;
  logic signed [19:0] x_shifted;
  logic signed [19:0] y_shifted;
  logic [15:0]        step_angle;

  // Take a new record, or run the second step on the held one
  assign x = second_select[0] ? out_x : in_x;
  assign y = second_select[1] ? out_y : in_y;
  assign angle = second_select[2] ? out_angle : in_angle;

  assign x_shifted = second_select[0] ? signed'(out_x) >>> (ITERATION + 1) : signed'(in_x) >>> ITERATION;
  assign y_shifted = second_select[1] ? signed'(out_y) >>> (ITERATION + 1) : signed'(in_y) >>> ITERATION;
  assign step_angle = second_select[2] ? SECOND_ANGLE : FIRST_ANGLE;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      second <= in_valid;
      out_valid <= second;
    end
  end

  // Copy the step flag for x, y and the angle, so that no copy drives more
  // than a few dozen multiplexers. The copies are equal, and synthesis would
  // otherwise merge them.
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_select <= '0;
    end else begin
      second_select <= {3{in_valid}};
    end
  end

  // Rotate toward zero residual angle
  always_ff @(posedge clk) begin
    if (!second) begin
      out_detected <= in_detected;
      out_phase <= in_phase;
    end
    if (!angle[15]) begin
      out_x <= x - y_shifted;
      out_y <= y + x_shifted;
      out_angle <= angle - step_angle;
    end else begin
      out_x <= x + y_shifted;
      out_y <= y - x_shifted;
      out_angle <= angle + step_angle;
    end
  end

endmodule
