// Beam scaler

module abf_engine_scaler #(
  parameter int LANES = 2,
  parameter int DEPTH = 6
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,
  input  logic               beams_start,

  // Beam sums from the lanes
  input  logic [LANES-1:0]   result_valid,
  input  logic [LANES-1:0]   result_second,
  input  logic [1:0]         result_kind [LANES],
  input  logic [53:0]        result_real [LANES],
  input  logic [35:0]        result_imag [LANES],

  // Denominator words as they are read
  input  logic               word_valid,
  input  logic [1:0]         word_lane,
  input  logic [22:0]        word_data,

  // Places kept for the beams in flight
  input  logic               reserve,
  input  logic [1:0]         reserve_count,
  output logic [3:0]         credits,
  output logic               empty,

  output logic               beam_valid,
  output logic [5:0]         beam_index,
  output logic [19:0]        beam_a_real,
  output logic [19:0]        beam_a_imag,
  output logic [19:0]        beam_b_real,
  output logic [19:0]        beam_b_imag,
  input  logic               beam_ready
);

  function automatic int width_for(int depth);
    int width;
    width = 1;
    while ((1 << width) < depth) begin
      width++;
    end
    return width;
  endfunction

  localparam logic [1:0] KIND_BEAM = 2'd1;
  localparam int POINTER = width_for(DEPTH);
  localparam int LANE_BITS = width_for(LANES);

  // Sums and denominator of each lane's last beam
  logic [35:0] sum_a_real [LANES];
  logic [35:0] sum_a_imag [LANES];
  logic [35:0] sum_b_real [LANES];
  logic [35:0] sum_b_imag [LANES];
  logic [22:0] next_word [LANES];
  logic [22:0] slot_word [LANES];
  logic [LANES-1:0] full;
  logic [LANES-1:0] taking;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_slot
    logic beam_result;

    assign beam_result = result_valid[lane] && result_kind[lane] == KIND_BEAM;

    always_ff @(posedge clk) begin
      if (word_valid && word_lane == 2'(lane)) begin
        next_word[lane] <= word_data;
      end
      if (beam_result && !result_second[lane]) begin
        sum_a_real[lane] <= result_real[lane][35:0];
        sum_a_imag[lane] <= result_imag[lane];
      end
      if (beam_result && result_second[lane]) begin
        sum_b_real[lane] <= result_real[lane][35:0];
        sum_b_imag[lane] <= result_imag[lane];
        slot_word[lane] <= next_word[lane];
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        full[lane] <= 1'b0;
      end else if (beam_result && result_second[lane]) begin
        full[lane] <= 1'b1;
      end else if (taking[lane]) begin
        full[lane] <= 1'b0;
      end
    end
  end

  // Serve the lowest full lane, which keeps the beams in order
  logic [LANE_BITS-1:0] lane_now;
  logic                 any_full;
  logic [1:0] component;

  always_comb begin
    lane_now = '0;
    any_full = 1'b0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (full[lane]) begin
        lane_now = LANE_BITS'(lane);
        any_full = 1'b1;
      end
    end
  end

  always_comb begin
    taking = '0;
    if (any_full && component == 2'd3) begin
      taking[lane_now] = 1'b1;
    end
  end

  logic [5:0] beam_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      component <= '0;
      beam_count <= '0;
    end else begin
      if (any_full) begin
        component <= component + 2'd1;
      end
      if (beams_start) begin
        beam_count <= '0;
      end else if (any_full && component == 2'd3) begin
        beam_count <= beam_count + 6'd1;
      end
    end
  end

  // Stage 0: one component a cycle
  logic        valid0;
  logic [1:0]  component0;
  logic [5:0]  beam0;
  logic [35:0] sum0;
  logic [16:0] reciprocal0;
  logic [5:0]  shift0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid0 <= 1'b0;
    end else begin
      valid0 <= any_full;
    end
  end

  always_ff @(posedge clk) begin
    component0 <= component;
    beam0 <= beam_count;
    case (component)
      2'd0: sum0 <= sum_a_real[lane_now];
      2'd1: sum0 <= sum_a_imag[lane_now];
      2'd2: sum0 <= sum_b_real[lane_now];
      default: sum0 <= sum_b_imag[lane_now];
    endcase
    reciprocal0 <= slot_word[lane_now][16:0];
    shift0 <= slot_word[lane_now][22:17] - 6'd10;
  end

  // Stage 1: the product in two halves, split at bit 18 of the sum
  logic               valid1;
  logic [1:0]         component1;
  logic [5:0]         beam1;
  logic [5:0]         shift1;
  logic signed [35:0] high1;
  logic signed [36:0] low1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid1 <= 1'b0;
    end else begin
      valid1 <= valid0;
    end
  end

  always_ff @(posedge clk) begin
    component1 <= component0;
    beam1 <= beam0;
    shift1 <= shift0;
    high1 <= signed'(sum0[35:18]) * signed'({1'b0, reciprocal0});
    low1 <= signed'({1'b0, sum0[17:0]}) * signed'({1'b0, reciprocal0});
  end

  // Stage 2: whole product
  logic               valid2;
  logic [1:0]         component2;
  logic [5:0]         beam2;
  logic [5:0]         shift2;
  logic signed [53:0] product2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid2 <= 1'b0;
    end else begin
      valid2 <= valid1;
    end
  end

  always_ff @(posedge clk) begin
    component2 <= component1;
    beam2 <= beam1;
    shift2 <= shift1;
    product2 <= (54'(high1) <<< 18) + 54'(low1);
  end

  // Stage 3: shift by nD - 10, one short of the rounding shift
  logic               valid3;
  logic [1:0]         component3;
  logic [5:0]         beam3;
  logic signed [53:0] shifted3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid3 <= 1'b0;
    end else begin
      valid3 <= valid2;
    end
  end

  always_ff @(posedge clk) begin
    component3 <= component2;
    beam3 <= beam2;
    shifted3 <= product2 >>> shift2;
  end

  // Stage 4: round and saturate
  logic [19:0]        rounded;
  logic               too_high;
  logic               too_low;
  logic signed [19:0] saturated;
  logic [19:0]        y_a_real;
  logic [19:0]        y_a_imag;
  logic [19:0]        y_b_real;
  logic               push;

  // Compare the shifted value against the limits, so that only the low bits
  // pass through the rounding increment
  assign rounded = shifted3[20:1] + 20'(shifted3[0]);
  assign too_high = shifted3 >= 54'sd1048575;
  assign too_low = shifted3 < -54'sd1048577;
  assign saturated = too_high ? 20'sd524287
                   : too_low ? -20'sd524288
                   : rounded;

  always_ff @(posedge clk) begin
    if (valid3 && component3 == 2'd0) begin
      y_a_real <= saturated;
    end
    if (valid3 && component3 == 2'd1) begin
      y_a_imag <= saturated;
    end
    if (valid3 && component3 == 2'd2) begin
      y_b_real <= saturated;
    end
  end

  assign push = valid3 && component3 == 2'd3;

  // Output queue to the detection unit
  logic [85:0]        entries [DEPTH];
  logic [POINTER-1:0] write_pointer;
  logic [POINTER-1:0] read_pointer;
  logic [POINTER:0]   count;
  logic               pop;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic        gated_clk;
    logic [85:0] entry_value;

    abf_clock_gate u_gate (
      .clk(clk),
      .enable(push && write_pointer == POINTER'(entry)),
      .test_mode(test_mode),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      entry_value <= {beam3, y_a_real, y_a_imag, y_b_real, saturated};
    end

    assign entries[entry] = entry_value;
  end

  assign pop = beam_valid && beam_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      credits <= 4'(DEPTH);
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == POINTER'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == POINTER'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      count <= count + (POINTER + 1)'(push) - (POINTER + 1)'(pop);
      credits <= credits - (reserve ? 4'(reserve_count) : 4'd0) + 4'(pop);
    end
  end

  assign beam_valid = count != '0;

  // Register the drained flag, which only starts the next snapshot, one cycle late
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      empty <= 1'b1;
    end else begin
      empty <= count == '0 && full == '0 && !valid0 && !valid1 && !valid2 && !valid3;
    end
  end
  assign {beam_index, beam_a_real, beam_a_imag, beam_b_real, beam_b_imag} = entries[read_pointer];

endmodule
