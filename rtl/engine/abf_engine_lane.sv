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

  // Operand stage: select the operands of this cycle
  // The steering product w is chosen one stage later, because a weighted
  // operation enters three cycles after its product and w is written only then.
  logic signed [31:0] x_real_in;
  logic signed [31:0] x_imag_in;
  logic signed [15:0] y_real_in;
  logic signed [15:0] y_imag_in;

  always_comb begin
    if (product_valid) begin
      x_real_in = 32'(signed'(tap_i[31:16]));
      x_imag_in = 32'(signed'(tap_i[15:0]));
      y_real_in = tap_j[31:16];
      y_imag_in = tap_j[15:0];
    end else begin
      x_real_in = x_real;
      x_imag_in = x_imag;
      if (operand_external) begin
        y_real_in = y_real;
        y_imag_in = y_imag;
      end else begin
        y_real_in = tap_i[31:16];
        y_imag_in = tap_i[15:0];
      end
    end
  end

  logic               valid_a;
  logic               product_a;
  logic               first_a;
  logic               last_a;
  logic               second_a;
  logic               double_a;
  logic [1:0]         kind_a;
  logic               weighted_a;
  logic               conj_x_a;
  logic               conj_y_a;
  logic signed [31:0] x_real_a;
  logic signed [31:0] x_flipped_a;
  logic signed [15:0] y_real_a;
  logic signed [15:0] y_imag_a;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_a <= 1'b0;
      product_a <= 1'b0;
    end else begin
      valid_a <= operand_valid;
      product_a <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    first_a <= operand_first;
    last_a <= operand_last;
    second_a <= operand_second;
    double_a <= operand_double;
    kind_a <= operand_kind;
    weighted_a <= !product_valid && !operand_external && operand_weighted;
    conj_x_a <= product_valid || operand_conj_x;
    conj_y_a <= !product_valid && operand_conj_y;
    x_real_a <= x_real_in;
    // Invert Xi here where the pre-sum subtracts it, so that only the carry
    // in waits on the conjugate flag
    x_flipped_a <= x_imag_in ^ {32{product_valid || operand_conj_x}};
    y_real_a <= y_real_in;
    y_imag_a <= y_imag_in;
  end

  // Stage 0: the pre-sums of the three-product complex multiply
  logic signed [17:0] w_real;
  logic signed [17:0] w_imag;
  logic signed [17:0] y_real_w;
  logic signed [17:0] y_imag_w;
  logic               conj_any;

  assign y_real_w = weighted_a ? w_real : 18'(y_real_a);
  assign y_imag_w = weighted_a ? w_imag : 18'(y_imag_a);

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
  logic signed [17:0] y_imag_next;
  logic signed [18:0] y_sum_next;
  logic signed [17:0] y_real0;
  logic signed [17:0] y_imag0;
  logic signed [18:0] y_sum0;
  logic signed [17:0] y_real_low0;
  logic signed [17:0] y_imag_low0;
  logic signed [18:0] y_sum_low0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid0 <= 1'b0;
      product0 <= 1'b0;
    end else begin
      valid0 <= valid_a;
      product0 <= product_a;
    end
  end

  // A conjugate on either operand changes the sign of one term of each pre-sum.
  // Without one, Yi is negated here, so that m1 enters both sums with a plus sign.
  assign conj_any = conj_x_a || conj_y_a;

  always_ff @(posedge clk) begin
    first0 <= first_a;
    last0 <= last_a;
    second0 <= second_a;
    double0 <= double_a;
    kind0 <= kind_a;
    x_real0 <= x_real_a;
    x_imag0 <= x_flipped_a ^ {32{conj_x_a}};
    x_sum0 <= 33'(x_real_a) + 33'(x_flipped_a) + 33'(conj_x_a);
  end

  assign y_imag_next = (y_imag_w ^ {18{!conj_any}}) + 18'(!conj_any);
  assign y_sum_next = 19'(y_real_w) + (19'(y_imag_w) ^ {19{conj_y_a}}) + 19'(conj_y_a);

  // Give each half of the multipliers its own copy of the narrow operands
  // Keep the copies apart, because synthesis would merge the equal flops.
  (* keep *)
  always_ff @(posedge clk) begin
    y_real0 <= y_real_w;
    y_imag0 <= y_imag_next;
    y_sum0 <= y_sum_next;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    y_real_low0 <= y_real_w;
    y_imag_low0 <= y_imag_next;
    y_sum_low0 <= y_sum_next;
  end

  // Stage 1: three products in halves
  // Each product is split at bit 16 of its wide factor, so that a stage holds
  // half a multiplier. The narrow factor stands second, where Yosys Booth-codes
  // it, so that its flops drive only the encoders of both halves.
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
    m0_high <= x_real_high * y_real0;
    m0_low <= x_real_low * y_real_low0;
    m1_high <= x_imag_high * y_imag0;
    m1_low <= x_imag_low * y_imag_low0;
    m2_high <= x_sum_high * y_sum0;
    m2_low <= x_sum_low * y_sum_low0;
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
  logic               last2;
  logic [1:0]         kind2;
  logic signed [52:0] real2;
  logic signed [51:0] imag2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid2 <= 1'b0;
    end else begin
      valid2 <= valid1;
    end
  end

  // Double the off-diagonal terms on the way into the stage
  always_ff @(posedge clk) begin
    last2 <= last1;
    kind2 <= kind1;
    real2 <= double1 ? (53'(sum_real) <<< 1) : 53'(sum_real);
    imag2 <= sum_imag;
  end

  // Decode the accumulator controls into flops, one set for each part
  // Each set drives a whole 54-bit accumulator pair. Keep them apart, because
  // synthesis would otherwise merge the equal flops into one.
  logic [2:0] pick_real;
  logic [2:0] pick_imag;
  logic [1:0] write_real;
  logic [1:0] write_imag;

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_real <= '0;
    end else begin
      write_real <= {valid1 && second1, valid1 && !second1};
    end
  end

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_imag <= '0;
    end else begin
      write_imag <= {valid1 && second1, valid1 && !second1};
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    pick_real <= {first1, !first1 && second1, !first1 && !second1};
  end

  (* keep *)
  always_ff @(posedge clk) begin
    pick_imag <= {first1, !first1 && second1, !first1 && !second1};
  end

  // Stage 3: accumulate, starting from the rounding offset of the result
  logic signed [53:0] accumulator_real [2];
  logic signed [53:0] accumulator_imag [2];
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

  assign base_real = ({54{pick_real[2]}} & start)
                   | ({54{pick_real[1]}} & accumulator_real[1])
                   | ({54{pick_real[0]}} & accumulator_real[0]);
  assign base_imag = ({54{pick_imag[2]}} & start)
                   | ({54{pick_imag[1]}} & accumulator_imag[1])
                   | ({54{pick_imag[0]}} & accumulator_imag[0]);

  always_ff @(posedge clk) begin
    for (int half = 0; half < 2; half++) begin
      if (write_real[half]) begin
        accumulator_real[half] <= base_real + 54'(real2);
      end
      if (write_imag[half]) begin
        accumulator_imag[half] <= base_imag + 54'(imag2);
      end
    end
  end

  logic       emit3;
  logic       second3_real;
  logic       second3_imag;
  logic [1:0] kind3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      emit3 <= 1'b0;
    end else begin
      emit3 <= valid2 && last2;
    end
  end

  always_ff @(posedge clk) begin
    kind3 <= kind2;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    second3_real <= write_real[1];
  end

  (* keep *)
  always_ff @(posedge clk) begin
    second3_imag <= write_imag[1];
  end

  // Shift and saturate the finished sum
  // A sum fits its result when the bits above the result's sign all equal it.
  logic signed [53:0] final_real;
  logic signed [53:0] final_imag;
  logic               gain_fits_real;
  logic               gain_fits_imag;
  logic               beam_fits_real;
  logic               beam_fits_imag;
  logic signed [53:0] post_real;
  logic signed [35:0] post_imag;

  assign final_real = accumulator_real[second3_real];
  assign final_imag = accumulator_imag[second3_imag];
  assign gain_fits_real = final_real[53:41] == '0 || final_real[53:41] == '1;
  assign gain_fits_imag = final_imag[53:41] == '0 || final_imag[53:41] == '1;
  assign beam_fits_real = final_real[53:50] == '0 || final_real[53:50] == '1;
  assign beam_fits_imag = final_imag[53:50] == '0 || final_imag[53:50] == '1;

  always_comb begin
    case (kind3)
      KIND_GAIN: begin
        if (gain_fits_real) begin
          post_real = 54'(signed'(final_real[41:10]));
        end else begin
          post_real = final_real[53] ? -54'sd2147483648 : 54'sd2147483647;
        end
        if (gain_fits_imag) begin
          post_imag = 36'(signed'(final_imag[41:10]));
        end else begin
          post_imag = final_imag[53] ? -36'sd2147483648 : 36'sd2147483647;
        end
      end
      KIND_BEAM: begin
        if (beam_fits_real) begin
          post_real = 54'(signed'(final_real[50:15]));
        end else begin
          post_real = final_real[53] ? -54'sd34359738368 : 54'sd34359738367;
        end
        if (beam_fits_imag) begin
          post_imag = final_imag[50:15];
        end else begin
          post_imag = final_imag[53] ? -36'sd34359738368 : 36'sd34359738367;
        end
      end
      default: begin
        post_real = final_real;
        post_imag = 36'(final_imag);
      end
    endcase
  end

  // Register the result, which travels to the gain bank, the scaler and the
  // denominators
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= emit3;
    end
  end

  always_ff @(posedge clk) begin
    result_second <= second3_real;
    result_kind <= kind3;
    result_real <= post_real;
    result_imag <= post_imag;
  end

endmodule
