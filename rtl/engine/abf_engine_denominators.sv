// Denominator and norm reciprocal words

module abf_engine_denominators #(
  parameter int LANES = 2
) (
  input  logic             clk,
  input  logic             rst_n,

  // Sums from the lanes
  input  logic             start_results,
  input  logic             norms,
  input  logic [2:0]       group,
  input  logic [LANES-1:0] result_valid,
  input  logic [1:0]       result_kind [LANES],
  input  logic [53:0]      result_real [LANES],
  output logic             holding,
  output logic             busy,

  // Denominator words from the norm words at a ping start
  input  logic             start_copy,
  input  logic [4:0]       init_shift,
  output logic             words_ready,

  // Reciprocal unit
  output logic             recip_request,
  output logic [53:0]      recip_value,
  input  logic             recip_done,
  input  logic [16:0]      recip_reciprocal,
  input  logic [5:0]       recip_exponent,

  // Steering port
  output logic             port_request,
  output logic             port_write,
  output logic [8:0]       port_address,
  output logic [63:0]      port_write_data,
  output logic [7:0]       port_tag,
  input  logic             port_grant,
  input  logic             norm_word_valid,
  input  logic [22:0]      norm_word
);

  localparam logic [1:0] KIND_SUM = 2'd2;
  localparam int DENOMINATOR_ROUNDS = (8 + LANES - 1) / LANES;
  localparam int NORM_ROUNDS = (64 + LANES - 1) / LANES;
  localparam int LANE_BITS = (LANES > 2) ? 2 : 1;
  localparam logic [2:0] TAG_NORM = 3'd3;

  typedef enum logic [1:0] {
    IDLE,
    DIVIDE,
    WRITE
  } state_t;

  // Sums waiting for their reciprocal
  logic               copying;
  logic signed [53:0] held_value [LANES];
  logic [5:0]         held_beam [LANES];
  logic [LANES-1:0]   held;
  logic               norm_results;
  logic [2:0]         result_group;
  logic [4:0]         result_round;
  logic [5:0]         expected;
  logic               arrived;
  logic [LANES-1:0]   arriving;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_arrive
    assign arriving[lane] = result_valid[lane] && result_kind[lane] == KIND_SUM;
  end

  assign arrived = arriving != '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      norm_results <= 1'b0;
      result_group <= '0;
      result_round <= '0;
      expected <= '0;
    end else if (start_results) begin
      norm_results <= norms;
      result_group <= group;
      result_round <= '0;
      expected <= norms ? 6'(NORM_ROUNDS) : 6'(DENOMINATOR_ROUNDS);
    end else if (arrived) begin
      result_round <= result_round + 5'd1;
      expected <= expected - 6'd1;
    end
  end

  state_t      state;
  logic [LANE_BITS-1:0] lane_now;
  logic                 any_held;
  logic [16:0] word_reciprocal;
  logic [5:0]  word_exponent;

  always_comb begin
    lane_now = '0;
    any_held = 1'b0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (held[lane]) begin
        lane_now = LANE_BITS'(lane);
        any_held = 1'b1;
      end
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_hold
    logic [5:0] index;

    assign index = 6'(result_round) * 6'(LANES) + 6'(lane);

    always_ff @(posedge clk) begin
      if (arriving[lane]) begin
        held_value[lane] <= result_real[lane];
        held_beam[lane] <= norm_results ? 6'(index) : {result_group, 3'd0} + 6'(index);
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        held[lane] <= 1'b0;
      end else if (arriving[lane]) begin
        held[lane] <= 1'b1;
      end else if (state == WRITE && port_grant && !copying && lane_now == LANE_BITS'(lane)) begin
        held[lane] <= 1'b0;
      end
    end
  end

  // Floor a denominator at 2^19 and a norm at 1
  logic signed [53:0] value_now;

  assign value_now = held_value[lane_now];

  always_comb begin
    if (norm_results) begin
      recip_value = (value_now < 54'sd1) ? 54'd1 : value_now;
    end else begin
      recip_value = (value_now < 54'sd524288) ? 54'd524288 : value_now;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (any_held) begin
            state <= DIVIDE;
          end
        end
        DIVIDE: begin
          if (recip_done) begin
            state <= WRITE;
          end
        end
        WRITE: begin
          if (port_grant && !copying) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (recip_done) begin
      word_reciprocal <= recip_reciprocal;
      word_exponent <= recip_exponent;
    end
  end

  assign recip_request = state == DIVIDE && !recip_done;
  // Count the rounds still in the lanes, so that busy covers them too
  assign holding = any_held || state != IDLE;
  assign busy = expected != '0 || holding;

  // Copy the norm words into the denominator words
  logic        copy_pending;
  logic [6:0]  reads_issued;
  logic [6:0]  writes_issued;
  logic [22:0] copy_words [3];
  logic [1:0]  copy_count;
  logic [4:0]  copy_shift;
  logic [6:0]  exponent_sum;
  logic [22:0] copy_word;
  logic        copy_arrived;
  logic        copy_read;
  logic        copy_write;

  assign exponent_sum = 7'(norm_word[22:17]) + 7'(copy_shift);
  assign copy_word = (exponent_sum < 7'd19) ? {6'd19, 17'h10000} : {exponent_sum[5:0], norm_word[16:0]};
  assign copy_arrived = norm_word_valid;
  assign copy_write = copying && copy_count != 2'd0;
  assign copy_read = copying && !copy_write && reads_issued != 7'd64
                  && 7'(reads_issued - writes_issued) < 7'd3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_pending <= 1'b0;
      copying <= 1'b0;
      reads_issued <= '0;
      writes_issued <= '0;
      copy_count <= '0;
      copy_shift <= '0;
    end else begin
      if (start_copy) begin
        copy_pending <= 1'b1;
        copy_shift <= init_shift;
      end
      // Wait for the last snapshot's denominators so that none lands after the copy
      if (copy_pending && !busy) begin
        copy_pending <= 1'b0;
        copying <= 1'b1;
        reads_issued <= '0;
        writes_issued <= '0;
      end
      if (copy_read && port_grant) begin
        reads_issued <= reads_issued + 7'd1;
      end
      if (copy_write && port_grant) begin
        writes_issued <= writes_issued + 7'd1;
        if (writes_issued == 7'd63) begin
          copying <= 1'b0;
        end
      end
      copy_count <= copy_count + 2'(copy_arrived) - 2'(copy_write && port_grant);
    end
  end

  // Returned words queue up in order
  always_ff @(posedge clk) begin
    if (copy_write && port_grant) begin
      copy_words[0] <= copy_words[1];
      copy_words[1] <= copy_words[2];
    end
    if (copy_arrived) begin
      copy_words[2'(copy_count - 2'(copy_write && port_grant))] <= copy_word;
    end
  end

  assign words_ready = !busy && !copying && !copy_pending;

  // One port user at a time: the copy, else the reciprocal words
  always_comb begin
    port_request = 1'b0;
    port_write = 1'b0;
    port_address = '0;
    port_write_data = '0;
    port_tag = '0;
    if (copy_write) begin
      port_request = 1'b1;
      port_write = 1'b1;
      port_address = 9'd384 + 9'(writes_issued);
      port_write_data = {34'd0, copy_words[0][22:17], 7'd0, copy_words[0][16:0]};
    end else if (copy_read) begin
      port_request = 1'b1;
      port_address = 9'd448 + 9'(reads_issued);
      port_tag = {TAG_NORM, 5'd0};
    end else if (state == WRITE) begin
      port_request = 1'b1;
      port_write = 1'b1;
      port_address = (norm_results ? 9'd448 : 9'd384) + 9'(held_beam[lane_now]);
      port_write_data = {34'd0, word_exponent, 7'd0, word_reciprocal};
    end
  end

endmodule
