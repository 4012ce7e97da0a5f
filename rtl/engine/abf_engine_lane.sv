// Complex multiply-accumulate lane

module abf_engine_lane (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,

  // Accumulating operation
  input  logic               operand_valid,
  input  logic               operand_first,
  input  logic               operand_last,
  input  logic               operand_second,
  input  logic               operand_conj_x,
  input  logic               operand_conj_y,
  input  logic               operand_double,
  input  logic               operand_weighted,
  input  logic               operand_external,
  input  logic [1:0]         operand_kind,
  input  logic signed [31:0] x_real,
  input  logic signed [31:0] x_imag,
  input  logic signed [15:0] y_real,
  input  logic signed [15:0] y_imag,

  // Steering product w = rnd(conj(a_i) a_j, 15), kept for the next weighted operation
  input  logic               product_valid,

  // Coefficient bank
  input  logic               bank_write,
  input  logic [2:0]         bank_pair,
  input  logic [63:0]        bank_data,
  input  logic [3:0]         tap_index_i,
  input  logic [3:0]         tap_index_j,

  output logic               result_valid,
  output logic               result_second,
  output logic [1:0]         result_kind,
  output logic signed [53:0] result_real,
  output logic signed [35:0] result_imag
);

  localparam logic [1:0] KIND_GAIN = 2'd0;
  localparam logic [1:0] KIND_BEAM = 2'd1;

  logic [31:0] tap_i;
  logic [31:0] tap_j;

  abf_engine_coefficients u_coefficients (
    .clk(clk),
    .test_mode(test_mode),
    .write(bank_write),
    .pair(bank_pair),
    .write_data(bank_data),
    .index_i(tap_index_i),
    .index_j(tap_index_j),
    .tap_i(tap_i),
    .tap_j(tap_j)
  );

  // Stage 0: operands and the pre-sums of the three-product complex multiply
  logic signed [17:0] w_real;
  logic signed [17:0] w_imag;
  logic signed [31:0] x_real_in;
  logic signed [31:0] x_imag_in;
  logic signed [17:0] y_real_in;
  logic signed [17:0] y_imag_in;
  logic               conj_x_in;
  logic               conj_y_in;
  logic               conj_any;

  always_comb begin
    if (product_valid) begin
      x_real_in = 32'(signed'(tap_i[31:16]));
      x_imag_in = 32'(signed'(tap_i[15:0]));
      y_real_in = 18'(signed'(tap_j[31:16]));
      y_imag_in = 18'(signed'(tap_j[15:0]));
      conj_x_in = 1'b1;
    end else begin
      x_real_in = x_real;
      x_imag_in = x_imag;
      conj_x_in = operand_conj_x;
      if (operand_external) begin
        y_real_in = 18'(y_real);
        y_imag_in = 18'(y_imag);
      end else if (operand_weighted) begin
        y_real_in = w_real;
        y_imag_in = w_imag;
      end else begin
        y_real_in = 18'(signed'(tap_i[31:16]));
        y_imag_in = 18'(signed'(tap_i[15:0]));
      end
    end
  end

  logic               valid0;
  logic               product0;
  logic               first0;
  logic               last0;
  logic               second0;
  logic               double0;
  logic [1:0]         kind0;
  logic signed [31:0] x_real0;
  logic signed [31:0] x_imag0;
  logic signed [32:0] x_sum0;
  logic signed [17:0] y_real0;
  logic signed [17:0] y_imag0;
  logic signed [18:0] y_sum0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid0 <= 1'b0;
      product0 <= 1'b0;
    end else begin
      valid0 <= operand_valid;
      product0 <= product_valid;
    end
  end

  // A conjugate on either operand changes the sign of one term of each pre-sum.
  // Without one, Yi is negated here, so that m1 enters both sums with a plus sign.
  assign conj_y_in = !product_valid && operand_conj_y;
  assign conj_any = conj_x_in || conj_y_in;

  always_ff @(posedge clk) begin
    first0 <= operand_first;
    last0 <= operand_last;
    second0 <= operand_second;
    double0 <= operand_double;
    kind0 <= operand_kind;
    x_real0 <= x_real_in;
    x_imag0 <= x_imag_in;
    y_real0 <= y_real_in;
    y_imag0 <= (y_imag_in ^ {18{!conj_any}}) + 18'(!conj_any);
    x_sum0 <= 33'(x_real_in) + (33'(x_imag_in) ^ {33{conj_x_in}}) + 33'(conj_x_in);
    y_sum0 <= 19'(y_real_in) + (19'(y_imag_in) ^ {19{conj_y_in}}) + 19'(conj_y_in);
  end

  // Stage 1: three products in halves
  // Each product is split at bit 16 of its wide factor, so that a stage holds
  // half a multiplier. The 17-bit half stands second, where Yosys Booth-codes it.
  logic signed [16:0] x_real_high;
  logic signed [16:0] x_real_low;
  logic signed [16:0] x_imag_high;
  logic signed [16:0] x_imag_low;
  logic signed [16:0] x_sum_high;
  logic signed [16:0] x_sum_low;

  assign x_real_high = 17'(signed'(x_real0[31:16]));
  assign x_real_low = {1'b0, x_real0[15:0]};
  assign x_imag_high = 17'(signed'(x_imag0[31:16]));
  assign x_imag_low = {1'b0, x_imag0[15:0]};
  assign x_sum_high = x_sum0[32:16];
  assign x_sum_low = {1'b0, x_sum0[15:0]};

  logic               valid1;
  logic               product1;
  logic               first1;
  logic               last1;
  logic               second1;
  logic               double1;
  logic [1:0]         kind1;
  logic signed [34:0] m0_high;
  logic signed [34:0] m0_low;
  logic signed [34:0] m1_high;
  logic signed [34:0] m1_low;
  logic signed [35:0] m2_high;
  logic signed [35:0] m2_low;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid1 <= 1'b0;
      product1 <= 1'b0;
    end else begin
      valid1 <= valid0;
      product1 <= product0;
    end
  end

  always_ff @(posedge clk) begin
    first1 <= first0;
    last1 <= last0;
    second1 <= second0;
    double1 <= double0;
    kind1 <= kind0;
    m0_high <= y_real0 * x_real_high;
    m0_low <= y_real0 * x_real_low;
    m1_high <= y_imag0 * x_imag_high;
    m1_low <= y_imag0 * x_imag_low;
    m2_high <= y_sum0 * x_sum_high;
    m2_low <= y_sum0 * x_sum_low;
  end

  // Stage 2: real part m0 + m1, imaginary part m2 - m0 + m1
  // m0 is negated by inverting both its halves and adding two.
  logic signed [51:0] offset;
  logic signed [51:0] sum_real;
  logic signed [51:0] sum_imag;

  assign offset = product1 ? 52'sd16384 : 52'sd0;
  assign sum_real = (52'(m0_high) <<< 16) + 52'(m0_low)
                  + (52'(m1_high) <<< 16) + 52'(m1_low) + offset;
  assign sum_imag = (52'(m2_high) <<< 16) + 52'(m2_low)
                  + ~(52'(m0_high) <<< 16) + ~52'(m0_low)
                  + (52'(m1_high) <<< 16) + 52'(m1_low) + 52'sd2 + offset;

  // Keep the rounded steering product
  always_ff @(posedge clk) begin
    if (product1) begin
      w_real <= sum_real[32:15];
      w_imag <= sum_imag[32:15];
    end
  end

  logic               valid2;
  logic               first2;
  logic               last2;
  logic               second2;
  logic               double2;
  logic [1:0]         kind2;
  logic signed [51:0] real2;
  logic signed [51:0] imag2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid2 <= 1'b0;
    end else begin
      valid2 <= valid1;
    end
  end

  always_ff @(posedge clk) begin
    first2 <= first1;
    last2 <= last1;
    second2 <= second1;
    double2 <= double1;
    kind2 <= kind1;
    real2 <= sum_real;
    imag2 <= sum_imag;
  end

  // Stage 3: accumulate, starting from the rounding offset of the result
  logic signed [53:0] accumulator_real [2];
  logic signed [53:0] accumulator_imag [2];
  logic signed [53:0] addend_real;
  logic signed [53:0] addend_imag;
  logic signed [53:0] base_real;
  logic signed [53:0] base_imag;
  logic signed [53:0] start;

  always_comb begin
    case (kind2)
      KIND_GAIN: start = 54'sd512;
      KIND_BEAM: start = 54'sd16384;
      default: start = '0;
    endcase
  end

  assign addend_real = double2 ? (54'(real2) <<< 1) : 54'(real2);
  assign addend_imag = 54'(imag2);
  assign base_real = first2 ? start : accumulator_real[second2];
  assign base_imag = first2 ? start : accumulator_imag[second2];

  always_ff @(posedge clk) begin
    if (valid2) begin
      accumulator_real[second2] <= base_real + addend_real;
      accumulator_imag[second2] <= base_imag + addend_imag;
    end
  end

  logic       emit3;
  logic       second3;
  logic [1:0] kind3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      emit3 <= 1'b0;
    end else begin
      emit3 <= valid2 && last2;
    end
  end

  always_ff @(posedge clk) begin
    second3 <= second2;
    kind3 <= kind2;
  end

  // Shift and saturate the finished sum
  logic signed [53:0] final_real;
  logic signed [53:0] final_imag;
  logic signed [53:0] shifted_real;
  logic signed [53:0] shifted_imag;
  logic signed [53:0] limit_high;
  logic signed [53:0] limit_low;
  logic signed [53:0] post_real;
  logic signed [35:0] post_imag;

  assign final_real = accumulator_real[second3];
  assign final_imag = accumulator_imag[second3];

  always_comb begin
    if (kind3 == KIND_GAIN) begin
      shifted_real = final_real >>> 10;
      shifted_imag = final_imag >>> 10;
      limit_high = 54'sd2147483647;
      limit_low = -54'sd2147483648;
    end else begin
      shifted_real = final_real >>> 15;
      shifted_imag = final_imag >>> 15;
      limit_high = 54'sd34359738367;
      limit_low = -54'sd34359738368;
    end
  end

  always_comb begin
    if (kind3 != KIND_GAIN && kind3 != KIND_BEAM) begin
      post_real = final_real;
      post_imag = 36'(final_imag);
    end else begin
      if (shifted_real > limit_high) begin
        post_real = limit_high;
      end else if (shifted_real < limit_low) begin
        post_real = limit_low;
      end else begin
        post_real = shifted_real;
      end
      if (shifted_imag > limit_high) begin
        post_imag = 36'(limit_high);
      end else if (shifted_imag < limit_low) begin
        post_imag = 36'(limit_low);
      end else begin
        post_imag = 36'(shifted_imag);
      end
    end
  end

  // The sum stays in the accumulator for this cycle, so results are read straight from it
  assign result_valid = emit3;
  assign result_second = second3;
  assign result_kind = kind3;
  assign result_real = post_real;
  assign result_imag = post_imag;

endmodule
