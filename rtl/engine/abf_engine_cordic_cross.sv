// Cross product of the half-aperture beams

module abf_engine_cordic_cross (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,
  input  logic               hold,
  input  logic               beam_valid,
  output logic               beam_ready,
  input  logic [5:0]         beam_index,
  input  logic signed [19:0] beam_a_re,
  input  logic signed [19:0] beam_a_im,
  input  logic signed [19:0] beam_b_re,
  input  logic signed [19:0] beam_b_im,
  input  logic [13:0]        beam_snapshot,
  input  logic               beam_ping_last,
  output logic               vector_valid,
  input  logic               vector_take,
  output logic signed [33:0] vector_x,
  output logic signed [33:0] vector_y,
  output logic               vector_negative,
  output logic [5:0]         vector_beam,
  output logic [13:0]        vector_snapshot,
  output logic               vector_last,
  output logic               busy
);

  localparam logic signed [40:0] ROUND_HALF = 41'sd128;
  localparam logic signed [40:0] MIRROR_BASE = 41'sd127;

  logic                stall;
  logic                accept;
  logic                operand_clk;
  logic signed [19:0]  a_re;
  logic signed [19:0]  a_im;
  logic signed [19:0]  b_re;
  logic signed [19:0]  b_im;
  logic [5:0]          operand_beam;
  logic [13:0]         operand_snapshot;
  logic                operand_last;

  logic                issuing;
  logic [2:0]          step;
  logic signed [19:0]  multiplicand;
  logic signed [19:0]  half_source;
  logic signed [10:0]  multiplier;

  logic                factor_valid;
  logic [2:0]          factor_step;
  logic signed [19:0]  factor_multiplicand;
  logic signed [10:0]  factor_multiplier;

  logic                product_valid;
  logic [2:0]          product_step;
  logic signed [30:0]  product;

  logic                sum_valid;
  logic [2:0]          sum_step;
  logic signed [40:0]  sum;
  logic signed [40:0]  mirror;
  logic signed [40:0]  mirror_base;
  logic signed [32:0]  mirror_shifted;
  logic                mirror_clamp;
  logic signed [33:0]  mirror_extended;
  logic signed [40:0]  addend;
  logic signed [40:0]  base;
  logic                subtract;
  logic signed [31:0]  sum_saturated;
  logic signed [33:0]  sum_extended;
  logic                real_done;

  // Freeze the whole stage while a finished beam waits for a CORDIC unit
  assign stall = vector_valid && !vector_take;
  assign busy = issuing || factor_valid || product_valid || sum_valid;

  // Accept a beam when the multiplier is free
  // A freeze starts by step 2 of the next beam, so a beam accepted during one
  // finds every product of the previous beam issued.
  assign beam_ready = !hold && (!issuing || step == 3'd7);
  assign accept = beam_valid && beam_ready;

  abf_clock_gate u_operand_gate (
    .clk(clk),
    .enable(accept),
    .test_mode(test_mode),
    .gated_clk(operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    a_re <= beam_a_re;
    a_im <= beam_a_im;
    b_re <= beam_b_re;
    b_im <= beam_b_im;
    operand_beam <= beam_index;
    operand_snapshot <= beam_snapshot;
    operand_last <= beam_ping_last;
  end

  // Step through the eight half products
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issuing <= 1'b0;
      step <= '0;
    end else if (accept) begin
      issuing <= 1'b1;
      step <= '0;
    end else if (issuing && !stall) begin
      issuing <= step != 3'd7;
      step <= step + 3'd1;
    end
  end

  // Select the operands of this step
  // Steps 0 to 3 form Re(a) Re(b) + Im(a) Im(b), steps 4 to 7 Im(a) Re(b) - Re(a) Im(b),
  // each factor of b split into an unsigned low and a signed high half.
  assign multiplicand = (step[2] == step[1]) ? a_re : a_im;
  assign half_source = step[1] ? b_im : b_re;
  assign multiplier = step[0] ? {half_source[19], half_source[19:10]} : {1'b0, half_source[9:0]};

  // Register the factors ahead of the multiplier
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      factor_valid <= 1'b0;
      factor_step <= '0;
    end else if (!stall) begin
      factor_valid <= issuing;
      factor_step <= step;
    end
  end

  always_ff @(posedge clk) begin
    if (issuing && !stall) begin
      factor_multiplicand <= multiplicand;
      factor_multiplier <= multiplier;
    end
  end

  // Multiply
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_step <= '0;
    end else if (!stall) begin
      product_valid <= factor_valid;
      product_step <= factor_step;
    end
  end

  always_ff @(posedge clk) begin
    if (factor_valid && !stall) begin
      product <= factor_multiplicand * factor_multiplier;
    end
  end

  // Accumulate, starting each part from the rounding constant
  assign addend = product_step[0] ? {product, 10'b0} : {{10{product[30]}}, product};
  assign base = (product_step[1:0] == 2'd0) ? ROUND_HALF : sum;
  assign subtract = product_step[2] && product_step[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      sum_step <= '0;
    end else if (!stall) begin
      sum_valid <= product_valid;
      sum_step <= product_step;
    end
  end

  // Keep 255 - sum beside the sum, so that the folded value needs no negation.
  // For any w, -(w >>> 8) equals (255 - w) >>> 8.
  assign mirror_base = (product_step[1:0] == 2'd0) ? MIRROR_BASE : mirror;

  always_ff @(posedge clk) begin
    if (product_valid && !stall) begin
      sum <= base + (addend ^ {41{subtract}}) + 41'(subtract);
      mirror <= mirror_base + (addend ^ {41{!subtract}}) + 41'(!subtract);
    end
  end

  // Shift by eight and saturate to 32 bits
  // Only the top needs a clamp. Re z reaches 2^31 when all four inputs are
  // -2^19, and no part can fall below -2^31.
  assign sum_saturated = (!sum[40] && sum[39]) ? 32'sh7FFF_FFFF : sum[39:8];
  assign sum_extended = {{2{sum_saturated[31]}}, sum_saturated};
  assign real_done = sum_valid && sum_step == 3'd3;

  // Negate the saturated value through the mirror, whose clamp is at 1 - 2^31
  assign mirror_shifted = mirror[40:8];
  assign mirror_clamp = mirror_shifted[32] && (!mirror_shifted[31] || mirror_shifted[30:0] == '0);
  assign mirror_extended = mirror_clamp ? -34'sd2147483647 : 34'(mirror_shifted);

  // Fold the left half-plane over, x = |Re z|
  always_ff @(posedge clk) begin
    if (real_done) begin
      vector_negative <= sum[40];
      vector_x <= sum[40] ? mirror_extended : sum_extended;
      vector_beam <= operand_beam;
      vector_snapshot <= operand_snapshot;
      vector_last <= operand_last;
    end
  end

  // Offer the start vector once the imaginary part is summed
  assign vector_valid = sum_valid && sum_step == 3'd7;
  assign vector_y = vector_negative ? mirror_extended : sum_extended;

endmodule
