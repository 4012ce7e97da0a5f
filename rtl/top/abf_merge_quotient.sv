// Quotient and rotation pipeline

module abf_merge_quotient (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        filing,
  input  logic [15:0] theta_start,
  input  logic [15:0] theta_step,
  input  logic        read_valid,
  input  logic [63:0] read_data,
  output logic        write_valid,
  output logic [7:0]  write_address,
  output logic [63:0] write_data
);

  localparam int DIVIDER_STAGES = 9;
  localparam int ROTATION_STAGES = 8;

  logic        divider_valid [DIVIDER_STAGES+1];
  logic        divider_detected [DIVIDER_STAGES+1];
  logic        divider_phase [DIVIDER_STAGES+1];
  logic        divider_overflow [DIVIDER_STAGES+1];
  logic [23:0] divider_den [DIVIDER_STAGES+1];
  logic [23:0] divider_rem [DIVIDER_STAGES+1];
  logic [17:0] divider_bits [DIVIDER_STAGES+1];

  logic        rotation_valid [ROTATION_STAGES+1];
  logic        rotation_detected [ROTATION_STAGES+1];
  logic        rotation_phase [ROTATION_STAGES+1];
  logic [19:0] rotation_x [ROTATION_STAGES+1];
  logic [19:0] rotation_y [ROTATION_STAGES+1];
  logic [15:0] rotation_angle [ROTATION_STAGES+1];

  logic [17:0]       range;
  logic [7:0][33:0]  scale_rows;
  logic [33:0]       scale_partial_sum;
  logic [33:0]       scale_partial_carry;
  logic [15:0]       theta;
  logic [15:0]       step;
  logic [15:0]       theta_clamped;

  logic        scale_valid;
  logic        scale_detected;
  logic        scale_phase;
  logic [33:0] scale_sum;
  logic [33:0] scale_carry;
  logic [15:0] scale_angle;
  logic [33:0] scale_total;

  logic        start_valid;
  logic        start_detected;
  logic        start_phase;
  logic [17:0] start_x;
  logic [15:0] start_angle;

  logic        entry_valid;
  logic [63:0] entry_data;

  logic [7:0]  beam;
  logic        last_valid;
  logic        last_detected;
  logic        last_phase;
  logic [23:0] depth;
  logic [23:0] across;

  // Register the filed word beside the divider, because the read registers
  // stand at the SRAM's pins. The word holds until the next read, two cycles
  // later, which the first divider stage relies on.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      entry_data <= read_data;
    end
  end

  // Enter the divider, with overflow tested beside the first step. The range
  // 16 num / den reaches 2^18 exactly when num[37:14] >= den, and a zero den
  // also lands there.
  assign divider_valid[0] = entry_valid;
  assign divider_detected[0] = entry_data[63];
  assign divider_phase[0] = entry_data[62];
  assign divider_overflow[0] = entry_data[37:14] >= entry_data[61:38];
  assign divider_den[0] = entry_data[61:38];
  assign divider_rem[0] = entry_data[37:14];
  assign divider_bits[0] = {entry_data[13:0], 4'd0};

  for (genvar index = 0; index < DIVIDER_STAGES; index++) begin : g_divider
    abf_merge_divider_stage u_stage (
      .clk(clk),
      .rst_n(rst_n),
      .in_valid(divider_valid[index]),
      .in_detected(divider_detected[index]),
      .in_phase(divider_phase[index]),
      .in_overflow(divider_overflow[index]),
      .in_den(divider_den[index]),
      .in_rem(divider_rem[index]),
      .in_bits(divider_bits[index]),
      .out_valid(divider_valid[index+1]),
      .out_detected(divider_detected[index+1]),
      .out_phase(divider_phase[index+1]),
      .out_overflow(divider_overflow[index+1]),
      .out_den(divider_den[index+1]),
      .out_rem(divider_rem[index+1]),
      .out_bits(divider_bits[index+1])
    );
  end

  // Clamp the range and scale it by the inverse CORDIC gain, 39797 / 2^16
  assign range = divider_overflow[DIVIDER_STAGES] ? '1 : divider_bits[DIVIDER_STAGES];

  // Use 39797 = 2^15 + 2^13 - 2^10 - 2^7 - 2^4 + 2^2 + 2^0, with the rounding
  // half and the three inversion corrections in the constant row
  always_comb begin
    scale_rows[0] = 34'(range) << 15;
    scale_rows[1] = 34'(range) << 13;
    scale_rows[2] = ~(34'(range) << 10);
    scale_rows[3] = ~(34'(range) << 7);
    scale_rows[4] = ~(34'(range) << 4);
    scale_rows[5] = 34'(range) << 2;
    scale_rows[6] = 34'(range);
    scale_rows[7] = 34'd32771;
  end

  abf_merge_csa #(
    .WIDTH(34),
    .ROWS(8)
  ) u_scale (
    .rows(scale_rows),
    .sum(scale_partial_sum),
    .carry(scale_partial_carry)
  );

  // Step the beam angle and clamp it to plus or minus pi/2. THETA_START and
  // THETA_STEP follow the registers while the merge files, so the pass
  // keeps the values of its first cycle.
  always_comb begin
    if (!theta[15] && theta > 16'd16384) begin
      theta_clamped = 16'd16384;
    end else if (theta[15] && theta < 16'hC000) begin
      theta_clamped = 16'hC000;
    end else begin
      theta_clamped = theta;
    end
  end

  always_ff @(posedge clk) begin
    if (filing) begin
      theta <= theta_start;
      step <= theta_step;
    end else if (divider_valid[DIVIDER_STAGES]) begin
      theta <= theta + step;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scale_valid <= 1'b0;
      start_valid <= 1'b0;
    end else begin
      scale_valid <= divider_valid[DIVIDER_STAGES];
      start_valid <= scale_valid;
    end
  end

  always_ff @(posedge clk) begin
    scale_detected <= divider_detected[DIVIDER_STAGES];
    scale_phase <= divider_phase[DIVIDER_STAGES];
    scale_sum <= scale_partial_sum;
    scale_carry <= scale_partial_carry;
    scale_angle <= theta_clamped;
  end

  assign scale_total = scale_sum + scale_carry;

  always_ff @(posedge clk) begin
    start_detected <= scale_detected;
    start_phase <= scale_phase;
    start_x <= scale_total[33:16];
    start_angle <= scale_angle;
  end

  // Rotate the range by the beam angle. The range is below 2^18 and the CORDIC
  // gain below 1.65, so x and y stay within 20 bits and are sign-extended to 24.
  assign rotation_valid[0] = start_valid;
  assign rotation_detected[0] = start_detected;
  assign rotation_phase[0] = start_phase;
  assign rotation_x[0] = 20'(start_x);
  assign rotation_y[0] = '0;
  assign rotation_angle[0] = start_angle;

  for (genvar index = 0; index < ROTATION_STAGES; index++) begin : g_rotation
    abf_merge_rotation_stage #(
      .ITERATION(2 * index)
    ) u_stage (
      .clk(clk),
      .rst_n(rst_n),
      .in_valid(rotation_valid[index]),
      .in_detected(rotation_detected[index]),
      .in_phase(rotation_phase[index]),
      .in_x(rotation_x[index]),
      .in_y(rotation_y[index]),
      .in_angle(rotation_angle[index]),
      .out_valid(rotation_valid[index+1]),
      .out_detected(rotation_detected[index+1]),
      .out_phase(rotation_phase[index+1]),
      .out_x(rotation_x[index+1]),
      .out_y(rotation_y[index+1]),
      .out_angle(rotation_angle[index+1])
    );
  end

  // Format the sounding at its beam address
  assign last_detected = rotation_detected[ROTATION_STAGES];
  assign last_phase = rotation_phase[ROTATION_STAGES];
  assign depth = {{4{rotation_x[ROTATION_STAGES][19]}}, rotation_x[ROTATION_STAGES]};
  assign across = {{4{rotation_y[ROTATION_STAGES][19]}}, rotation_y[ROTATION_STAGES]};

  assign last_valid = rotation_valid[ROTATION_STAGES];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beam <= '0;
    end else if (filing) begin
      beam <= '0;
    end else if (last_valid) begin
      beam <= beam + 8'd1;
    end
  end

  // Register the write, which travels back to the SRAM's pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= last_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_address <= beam;
    write_data <= last_detected ? {1'b1, last_phase, beam, 6'd0, depth, across} : {2'b00, beam, 54'd0};
  end

endmodule
