// Covariance walks

module abf_engine_walk #(
  parameter int LANES = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             start_init,
  input  logic             start_pass1,
  input  logic             start_denominators,
  input  logic             start_norms,
  input  logic [4:0]       init_shift,
  input  logic [2:0]       group,
  input  logic             results_holding,
  output logic             walk_done,
  output logic             hold,

  // Covariance port
  output logic             port_request,
  output logic             port_write,
  output logic [7:0]       port_address,
  output logic [47:0]      port_write_data,
  input  logic [1:0]       read_sign_high,

  // Lane operations
  output logic [LANES-1:0] operand_valid,
  output logic             operand_first,
  output logic             operand_last,
  output logic             operand_conj_x,
  output logic             operand_double,
  output logic             operand_weighted,
  output logic             operand_external,
  output logic [1:0]       operand_kind,
  output logic             operand_one,
  output logic [LANES-1:0] product_valid,
  output logic [3:0]       tap_row,
  output logic [3:0]       tap_index_j,
  output logic             sample_rotate,

  // Coefficient loads
  output logic             load_request,
  output logic [8:0]       load_address,
  output logic [7:0]       load_tag,
  input  logic             load_grant
);

  typedef enum logic [2:0] {
    IDLE,
    INIT,
    PASS1,
    DENOMINATOR_WALK,
    DENOMINATOR_WAIT,
    NORM_LOAD,
    NORM_WAIT,
    NORM_WALK
  } state_t;

  localparam logic [1:0] KIND_GAIN = 2'd0;
  localparam logic [1:0] KIND_SUM = 2'd2;
  localparam logic [2:0] TAG_PAIR = 3'd1;
  localparam int DENOMINATOR_ROUNDS = (8 + LANES - 1) / LANES;
  localparam int NORM_ROUNDS = (64 + LANES - 1) / LANES;

  // Address of the first stored word of each row
  function automatic logic [6:0] row_base(logic [3:0] row);
    case (row)
      4'd0: row_base = 7'd0;
      4'd1: row_base = 7'd12;
      4'd2: row_base = 7'd23;
      4'd3: row_base = 7'd33;
      4'd4: row_base = 7'd42;
      4'd5: row_base = 7'd50;
      4'd6: row_base = 7'd57;
      4'd7: row_base = 7'd63;
      4'd8: row_base = 7'd68;
      4'd9: row_base = 7'd72;
      4'd10: row_base = 7'd75;
      default: row_base = 7'd77;
    endcase
  endfunction

  // Last word of a round that still reads each coefficient pair
  function automatic logic [6:0] pair_last_use(logic [2:0] pair);
    case (pair)
      3'd0: pair_last_use = 7'd22;
      3'd1: pair_last_use = 7'd41;
      3'd2: pair_last_use = 7'd56;
      3'd3: pair_last_use = 7'd67;
      3'd4: pair_last_use = 7'd74;
      default: pair_last_use = 7'd77;
    endcase
  endfunction

  state_t      state;
  logic [3:0]  row;
  logic [3:0]  column;
  logic [6:0]  word;
  logic [4:0]  round;
  logic [4:0]  shift;
  logic [2:0]  denominator_group;

  logic [4:0]  load_round;
  logic [2:0]  load_pair;
  logic [1:0]  load_lane;
  logic        loading;
  logic [2:0]  load_wait;

  logic        step;
  logic        half;
  logic        settled;
  logic        last_word;
  logic [3:0]  low;
  logic [3:0]  high;
  logic [LANES-1:0] round_lanes;

  // Lower and upper index of the stored word
  assign low = (column < row) ? column : row;
  assign high = (column < row) ? row : column;

  // Lanes that have a beam in this round
  for (genvar lane = 0; lane < LANES; lane++) begin : g_round_lane
    logic [6:0] index;

    assign index = 7'(round) * 7'(LANES) + 7'(lane);
    assign round_lanes[lane] = (state == NORM_LOAD || state == NORM_WAIT || state == NORM_WALK)
                             ? index < 7'd64 : index < 7'd8;
  end

  always_comb begin
    step = 1'b0;
    last_word = 1'b0;
    case (state)
      INIT: begin
        step = 1'b1;
        last_word = word == 7'd77;
      end
      PASS1: begin
        step = 1'b1;
        last_word = row == 4'd11 && column == 4'd11;
      end
      DENOMINATOR_WALK: begin
        step = half;
        last_word = word == 7'd77;
      end
      NORM_WALK: begin
        step = half;
        last_word = row == 4'd11;
      end
      default: begin
      end
    endcase
  end

  // Walk the words
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      row <= '0;
      column <= '0;
      word <= '0;
      round <= '0;
      shift <= '0;
      denominator_group <= '0;
      walk_done <= 1'b0;
      half <= 1'b0;
      settled <= 1'b0;
    end else begin
      walk_done <= 1'b0;
      half <= (state == DENOMINATOR_WALK || state == NORM_WALK) && !half;
      case (state)
        IDLE: begin
          row <= '0;
          column <= '0;
          word <= '0;
          round <= '0;
          if (start_init) begin
            state <= INIT;
            shift <= init_shift;
          end else if (start_pass1) begin
            state <= PASS1;
          end else if (start_denominators) begin
            state <= DENOMINATOR_WAIT;
            settled <= 1'b0;
            denominator_group <= group;
          end else if (start_norms) begin
            state <= NORM_LOAD;
          end
        end
        INIT: begin
          word <= word + 7'd1;
          if (column == 4'd11) begin
            row <= row + 4'd1;
            column <= row + 4'd1;
          end else begin
            column <= column + 4'd1;
          end
          if (last_word) begin
            state <= IDLE;
            walk_done <= 1'b1;
          end
        end
        PASS1: begin
          if (column == 4'd11) begin
            row <= row + 4'd1;
            column <= '0;
          end else begin
            column <= column + 4'd1;
          end
          if (last_word) begin
            state <= IDLE;
            walk_done <= 1'b1;
          end
        end
        DENOMINATOR_WAIT: begin
          // Start a round once the last one's results are taken and its pairs are in.
          // Wait at least two cycles, so that the first steering product of the round
          // does not meet the last weighted operation of the previous round in the lanes.
          settled <= 1'b1;
          if (settled && !results_holding && (!loading || load_round != round || load_pair == 3'd5)) begin
            state <= DENOMINATOR_WALK;
            row <= '0;
            column <= '0;
            word <= '0;
          end
        end
        DENOMINATOR_WALK: begin
          if (half) begin
            word <= word + 7'd1;
            if (column == 4'd11) begin
              row <= row + 4'd1;
              column <= row + 4'd1;
            end else begin
              column <= column + 4'd1;
            end
          end
          if (step && last_word) begin
            round <= round + 5'd1;
            if (round == 5'(DENOMINATOR_ROUNDS - 1)) begin
              state <= IDLE;
              walk_done <= 1'b1;
            end else begin
              state <= DENOMINATOR_WAIT;
              settled <= 1'b0;
            end
          end
        end
        NORM_LOAD: begin
          if (!loading && load_wait == 3'd0) begin
            state <= NORM_WAIT;
          end
        end
        NORM_WAIT: begin
          if (!results_holding) begin
            state <= NORM_WALK;
            row <= '0;
          end
        end
        NORM_WALK: begin
          if (half) begin
            row <= row + 4'd1;
          end
          if (step && last_word) begin
            round <= round + 5'd1;
            if (round == 5'(NORM_ROUNDS - 1)) begin
              state <= IDLE;
              walk_done <= 1'b1;
            end else begin
              state <= NORM_LOAD;
            end
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Covariance port requests
  assign port_request = step && state != NORM_WALK;
  assign port_write = state == INIT;
  assign port_address = 8'(row_base(low)) + 8'(high - low);
  assign port_write_data = (row == column) ? {24'(1 << shift), 24'd0} : 48'd0;

  // Weighted operations follow their read by three cycles
  logic [2:0]       delay_valid;
  logic [2:0]       delay_first;
  logic [2:0]       delay_last;
  logic [2:0]       delay_conj;
  logic [2:0]       delay_diagonal;
  logic [2:0]       delay_weighted;
  logic [2:0]       delay_one;
  logic [LANES-1:0] delay_lanes [3];
  logic             pass1_step;
  logic             sum_step;
  logic [LANES-1:0] step_lanes;

  assign pass1_step = state == PASS1;
  assign sum_step = (state == DENOMINATOR_WALK || state == NORM_WALK) && half;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_step_lane
    assign step_lanes[lane] = pass1_step ? lane < 2 : round_lanes[lane];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_valid <= '0;
      product_valid <= '0;
      for (int stage = 0; stage < 3; stage++) begin
        delay_lanes[stage] <= '0;
      end
    end else begin
      delay_valid <= {delay_valid[1:0], pass1_step || sum_step};
      delay_lanes[0] <= step_lanes;
      delay_lanes[1] <= delay_lanes[0];
      delay_lanes[2] <= delay_lanes[1];
      product_valid <= ((state == DENOMINATOR_WALK || state == NORM_WALK) && !half) ? round_lanes : '0;
    end
  end

  always_ff @(posedge clk) begin
    delay_first <= {delay_first[1:0], pass1_step ? column == 4'd0 : (sum_step && row == 4'd0 && column == 4'd0) || (state == NORM_WALK && row == 4'd0)};
    delay_last <= {delay_last[1:0], pass1_step ? column == 4'd11 : last_word};
    delay_conj <= {delay_conj[1:0], pass1_step && column < row};
    delay_diagonal <= {delay_diagonal[1:0], row == column || state == NORM_WALK};
    delay_weighted <= {delay_weighted[1:0], sum_step};
    delay_one <= {delay_one[1:0], state == NORM_WALK};
    tap_index_j <= (state == NORM_WALK) ? row : column;
  end

  assign operand_valid = delay_valid[2] ? delay_lanes[2] : '0;
  assign tap_row = row;
  assign operand_first = delay_first[2];
  assign operand_last = delay_last[2];
  assign operand_conj_x = delay_conj[2];
  assign operand_double = delay_weighted[2] && !delay_diagonal[2];
  assign operand_weighted = delay_weighted[2];
  assign operand_external = !delay_weighted[2];
  assign operand_kind = delay_weighted[2] ? KIND_SUM : KIND_GAIN;
  assign operand_one = delay_one[2];

  // Rotate the samples from a flop of its own, because the rotation fans out
  // to every word of both sample banks
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_rotate <= 1'b0;
    end else begin
      sample_rotate <= delay_valid[1] && !delay_weighted[1];
    end
  end

  // Hold while any diagonal real part read in pass 1 is at least 2^22
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold <= 1'b0;
    end else if (start_pass1 && state == IDLE) begin
      hold <= 1'b0;
    end else if (sample_rotate && delay_diagonal[2] && read_sign_high == 2'b01) begin
      hold <= 1'b1;
    end
  end

  // Load the next round's coefficient pairs behind the words that last read them
  logic             load_allowed;
  logic [6:0]       load_index;
  logic [5:0]       load_beam;
  logic             load_lane_valid;

  assign load_index = 7'(load_round) * 7'(LANES) + 7'(load_lane);
  assign load_beam = (state == NORM_LOAD) ? 6'(load_index) : {denominator_group, 3'd0} + 6'(load_index);
  assign load_lane_valid = (state == NORM_LOAD) ? load_index < 7'd64 : load_index < 7'd8;

  always_comb begin
    load_allowed = 1'b0;
    if (state == NORM_LOAD) begin
      load_allowed = 1'b1;
    end else if (state == DENOMINATOR_WALK || state == DENOMINATOR_WAIT) begin
      if (round > load_round - 5'd1) begin
        load_allowed = 1'b1;
      end else if (round == load_round - 5'd1 && state == DENOMINATOR_WALK && word > pair_last_use(load_pair)) begin
        load_allowed = 1'b1;
      end
    end
  end

  assign load_request = loading && load_allowed && load_lane_valid;
  assign load_address = {load_beam, 3'd0} - {2'd0, load_beam, 1'b0} + 9'(load_pair);
  assign load_tag = {TAG_PAIR, load_lane, load_pair};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loading <= 1'b0;
      load_round <= '0;
      load_pair <= '0;
      load_lane <= '0;
      load_wait <= '0;
    end else begin
      load_wait <= (load_wait != 3'd0) ? load_wait - 3'd1 : 3'd0;
      if (state == IDLE && start_denominators) begin
        loading <= DENOMINATOR_ROUNDS > 1;
        load_round <= 5'd1;
        load_pair <= '0;
        load_lane <= '0;
      end else if (state == IDLE && start_norms) begin
        loading <= 1'b1;
        load_round <= '0;
        load_pair <= '0;
        load_lane <= '0;
      end else if (state == NORM_WALK && last_word) begin
        loading <= 1'b1;
        load_round <= round + 5'd1;
        load_pair <= '0;
        load_lane <= '0;
      end else if (loading && load_allowed && (load_grant || !load_lane_valid)) begin
        if (load_grant) begin
          load_wait <= 3'd4;
        end
        if (load_lane == 2'(LANES - 1)) begin
          load_lane <= '0;
          if (load_pair == 3'd5) begin
            load_pair <= '0;
            if (state == NORM_LOAD || load_round == 5'(DENOMINATOR_ROUNDS - 1)) begin
              loading <= 1'b0;
            end else begin
              load_round <= load_round + 5'd1;
            end
          end else begin
            load_pair <= load_pair + 3'd1;
          end
        end else begin
          load_lane <= load_lane + 2'd1;
        end
      end
    end
  end

endmodule
