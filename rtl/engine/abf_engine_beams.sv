// Beam rounds and their steering reads

module abf_engine_beams #(
  parameter int LANES = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             prepare,
  input  logic             run,
  input  logic             words_ready,
  input  logic [2:0]       group,
  input  logic [2:0]       slot,
  input  logic [3:0]       credits,
  output logic             reserve,
  output logic [1:0]       reserve_count,
  output logic             beams_start,
  output logic             beams_done,

  // Lane operations, and the valid lanes, half and channel of the next cycle
  output logic [LANES-1:0] operand_valid,
  output logic [LANES-1:0] valid_next,
  output logic             second_next,
  output logic [3:0]       tap_next,
  output logic             operand_first,
  output logic             operand_last,
  output logic             operand_second,
  output logic             gain_rotate,

  // Steering reads
  output logic             read_request,
  output logic [8:0]       read_address,
  output logic [7:0]       read_tag,
  input  logic             read_grant
);

  typedef enum logic [2:0] {
    IDLE,
    PRELOAD,
    READY,
    WAIT_ROUND,
    ROUND
  } state_t;

  localparam int ROUNDS = (64 + LANES - 1) / LANES;
  localparam logic [2:0] TAG_PAIR = 3'd1;
  localparam logic [2:0] TAG_WORD = 3'd2;

  state_t     state;
  logic [4:0] round;
  logic [4:0] cycle;
  logic       started;
  logic [2:0] preload_pair;
  logic [1:0] preload_lane;

  logic [1:0] beams_in_round;
  logic [1:0] beams_in_next;
  logic       round_fits;
  logic       next_fits;
  logic       last_round;
  logic       active;
  logic       round_start;
  logic       round_end;
  logic       round_next;

  // Beams of a round: all lanes but in the last round with three lanes
  function automatic logic [1:0] beams_of(logic [4:0] index);
    logic [6:0] first_beam;
    first_beam = 7'(index) * 7'(LANES);
    if (first_beam + 7'(LANES) > 7'd64) begin
      beams_of = 2'(7'd64 - first_beam);
    end else begin
      beams_of = 2'(LANES);
    end
  endfunction

  assign beams_in_round = beams_of(round);
  assign beams_in_next = beams_of(round + 5'd1);
  assign round_fits = credits >= 4'(beams_in_round);
  assign next_fits = credits >= 4'(beams_in_next);
  assign last_round = round == 5'(ROUNDS - 1);
  assign round_start = state == WAIT_ROUND && words_ready && round_fits && slot == 3'd7;
  assign round_end = active && cycle == 5'd23;
  assign round_next = round_end && !last_round && next_fits;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      round <= '0;
      cycle <= '0;
      started <= 1'b0;
      preload_pair <= '0;
      preload_lane <= '0;
      beams_done <= 1'b0;
    end else begin
      beams_done <= 1'b0;
      case (state)
        IDLE: begin
          round <= '0;
          cycle <= '0;
          started <= 1'b0;
          preload_pair <= '0;
          preload_lane <= '0;
          if (prepare) begin
            state <= PRELOAD;
          end
        end
        PRELOAD: begin
          if (read_grant) begin
            if (preload_lane == 2'(LANES - 1)) begin
              preload_lane <= '0;
              preload_pair <= preload_pair + 3'd1;
              if (preload_pair == 3'd5) begin
                state <= READY;
              end
            end else begin
              preload_lane <= preload_lane + 2'd1;
            end
          end
        end
        READY: begin
          if (run) begin
            state <= WAIT_ROUND;
          end
        end
        WAIT_ROUND: begin
          // Rounds start on slot 0 so that their reads miss the ring's slot
          if (round_start) begin
            state <= ROUND;
            cycle <= '0;
            started <= 1'b1;
          end
        end
        ROUND: begin
          cycle <= cycle + 5'd1;
          if (cycle == 5'd23) begin
            cycle <= '0;
            round <= round + 5'd1;
            if (last_round) begin
              state <= IDLE;
              beams_done <= 1'b1;
            end else if (!next_fits) begin
              state <= WAIT_ROUND;
            end
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign reserve = round_start || round_next;
  assign reserve_count = active ? beams_in_next : beams_in_round;
  assign beams_start = round_start && !started;

  // Decode the round state into flops of its own
  // The lane operands and their controls switch on these, and a state decode
  // there would fan out to every operand bit of every lane in one cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else if (round_start || round_next) begin
      active <= 1'b1;
    end else if (round_end) begin
      active <= 1'b0;
    end
  end

  // Give each lane its own copy, set where the lane has a beam in the round
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [6:0] round_index;
    logic [6:0] following_index;

    assign round_index = 7'(round) * 7'(LANES) + 7'(lane);
    assign following_index = 7'(round + 5'd1) * 7'(LANES) + 7'(lane);

    always_comb begin
      if (round_start) begin
        valid_next[lane] = round_index < 7'd64;
      end else if (round_next) begin
        valid_next[lane] = following_index < 7'd64;
      end else if (round_end) begin
        valid_next[lane] = 1'b0;
      end else begin
        valid_next[lane] = operand_valid[lane];
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        operand_valid[lane] <= 1'b0;
      end else begin
        operand_valid[lane] <= valid_next[lane];
      end
    end
  end

  // A round's cycle count starts at zero, so these hold wherever a lane is valid next
  assign second_next = !(round_start || round_end) && !cycle[0];
  assign tap_next = (round_start || round_end) ? 4'd0 : 4'((cycle + 5'd1) >> 1);

  // Lane operations: cycle 2i takes half A of channel i, cycle 2i + 1 half B
  assign operand_first = cycle[4:1] == 4'd0;
  assign operand_last = cycle[4:1] == 4'd11;
  assign operand_second = cycle[0];
  assign gain_rotate = active && cycle[0];

  // Slot t of a round reads pair t / 4 of lane t mod 4 for the next round,
  // and slot 8 l + 3 the denominator word of lane l for this round
  logic [1:0] slot_lane;
  logic [2:0] slot_pair;
  logic [6:0] next_index;
  logic [5:0] next_beam;
  logic       next_valid;
  logic [1:0] word_lane;
  logic [6:0] word_index;
  logic       pair_slot;
  logic       word_slot;

  assign slot_lane = cycle[1:0];
  assign slot_pair = 3'(cycle[4:2]);
  assign next_index = last_round ? 7'(slot_lane) : (7'(round) + 7'd1) * 7'(LANES) + 7'(slot_lane);
  assign next_beam = last_round ? {group, 3'd0} + 6'(next_index) : 6'(next_index);
  assign next_valid = next_index < 7'd64;
  assign word_lane = cycle[4:3];
  assign word_index = 7'(round) * 7'(LANES) + 7'(word_lane);
  assign pair_slot = cycle[2:0] != 3'd7 && 32'(slot_lane) < LANES && slot_lane != 2'd3;
  assign word_slot = cycle[2:0] == 3'd3 && 32'(word_lane) < LANES && word_index < 7'd64;

  always_comb begin
    read_request = 1'b0;
    read_address = '0;
    read_tag = '0;
    if (state == PRELOAD) begin
      read_request = 1'b1;
      read_address = 9'(7'(preload_lane) * 7'd6) + 9'(preload_pair);
      read_tag = {TAG_PAIR, preload_lane, preload_pair};
    end else if (active && pair_slot) begin
      read_request = next_valid;
      read_address = {next_beam, 3'd0} - {2'd0, next_beam, 1'b0} + 9'(slot_pair);
      read_tag = {TAG_PAIR, slot_lane, slot_pair};
    end else if (active && word_slot) begin
      read_request = 1'b1;
      read_address = 9'd384 + 9'(word_index);
      read_tag = {TAG_WORD, word_lane, 3'd0};
    end
  end

endmodule
