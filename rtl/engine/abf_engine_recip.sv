// Reciprocal unit

module abf_engine_recip (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        gain_request,
  input  logic [53:0] gain_value,
  output logic        gain_done,
  input  logic        denominator_request,
  input  logic [53:0] denominator_value,
  output logic        denominator_done,
  output logic [16:0] reciprocal,
  output logic [5:0]  exponent
);

  typedef enum logic [2:0] {
    IDLE,
    ENCODE,
    NORMALIZE,
    DIVIDE,
    FINISH
  } state_t;

  state_t      state;
  logic        for_gain;
  logic [53:0] operand;
  logic [5:0]  msb;
  logic [15:0] mantissa;
  logic [17:0] remainder;
  logic [16:0] quotient;
  logic [4:0]  step;

  logic [5:0]  msb_found;
  logic [15:0] normalized;
  logic        fits;
  logic [16:0] difference;

  // Find the leading one
  always_comb begin
    msb_found = '0;
    for (int bit_index = 0; bit_index < 54; bit_index++) begin
      if (operand[bit_index]) begin
        msb_found = 6'(bit_index);
      end
    end
  end

  // Move the leading one to bit 53 and keep the top 16 bits
  assign normalized = 16'((operand << (6'd53 - msb)) >> 38);

  // Trial subtraction of one restoring step
  assign fits = remainder >= 18'(mantissa);
  assign difference = 17'(remainder - 18'(mantissa));

  // Serve the gain first. A request stays up until its done, which is high
  // for the one cycle spent in FINISH, so the same request is never taken twice.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      for_gain <= 1'b0;
      step <= '0;
      gain_done <= 1'b0;
      denominator_done <= 1'b0;
    end else begin
      gain_done <= 1'b0;
      denominator_done <= 1'b0;
      case (state)
        IDLE: begin
          if (gain_request) begin
            state <= ENCODE;
            for_gain <= 1'b1;
          end else if (denominator_request) begin
            state <= ENCODE;
            for_gain <= 1'b0;
          end
        end
        ENCODE: begin
          state <= NORMALIZE;
        end
        NORMALIZE: begin
          state <= DIVIDE;
          step <= '0;
        end
        DIVIDE: begin
          step <= step + 5'd1;
          if (step == 5'd16) begin
            state <= FINISH;
            gain_done <= for_gain;
            denominator_done <= !for_gain;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Data path of the 17 steps
  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      operand <= gain_request ? gain_value : denominator_value;
    end
    if (state == ENCODE) begin
      msb <= msb_found;
    end
    if (state == NORMALIZE) begin
      mantissa <= normalized;
      remainder <= 18'h08000;
      quotient <= '0;
    end
    if (state == DIVIDE) begin
      quotient <= {quotient[15:0], fits};
      if (fits) begin
        remainder <= {difference, 1'b0};
      end else begin
        remainder <= {remainder[16:0], 1'b0};
      end
    end
  end

  assign reciprocal = quotient;
  assign exponent = msb;

endmodule
