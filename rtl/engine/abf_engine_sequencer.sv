// Engine sequencer

module abf_engine_sequencer (
  input  logic        clk,
  input  logic        rst_n,

  // Configuration from the ring
  input  logic [15:0] lambda_register,
  input  logic [16:0] mu_register,
  input  logic [7:0]  delta_register,
  input  logic        norm_start,

  // Snapshot in the capture registers
  input  logic        pending,
  input  logic        pending_ping_first,
  input  logic        pending_ping_last,
  input  logic        beams_drained,
  output logic        take,

  // Step control
  input  logic        walk_done,
  input  logic        gain_loaded,
  input  logic        beams_done,
  input  logic        update_done,
  input  logic        walk_hold,
  input  logic        results_busy,
  output logic        start_init,
  output logic        start_pass1,
  output logic        start_denominators,
  output logic        start_norms,
  output logic        start_results,
  output logic        start_copy,
  output logic        start_update,
  output logic        clear_start,
  output logic        prepare_beams,
  output logic        run_beams,

  // Values of this snapshot and ping
  output logic [15:0] lambda,
  output logic [16:0] mu,
  output logic [7:0]  delta,
  output logic [13:0] snapshot,
  output logic        ping_last,
  output logic [2:0]  group,

  output logic        status_busy,
  output logic        status_norm_busy,
  output logic        status_hold
);

  typedef enum logic [2:0] {
    IDLE,
    INIT,
    PASS1,
    BEAMS,
    DENOMINATORS,
    NORMS
  } state_t;

  state_t     state;
  logic       norm_pending;
  logic [3:0] gain_count;
  logic       beams_finished;
  logic       update_finished;
  logic       begin_snapshot;
  logic       ready_to_begin;
  logic       norms_walked;

  // A snapshot starts once the last one's beams have left for the detection
  // unit, which keeps their snapshot number and clears the tracking state.
  // The start waits a cycle in a flop, because its conditions come from far
  // away and the start fans out to every unit. A pending snapshot and the
  // drained beams both hold until the start.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_to_begin <= 1'b0;
    end else begin
      ready_to_begin <= state == IDLE && !norm_pending && pending && beams_drained && !begin_snapshot;
    end
  end

  assign begin_snapshot = ready_to_begin && state == IDLE && !norm_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      norm_pending <= 1'b0;
      gain_count <= '0;
      beams_finished <= 1'b0;
      update_finished <= 1'b0;
      lambda <= '0;
      mu <= '0;
      delta <= '0;
      snapshot <= '0;
      ping_last <= 1'b0;
      status_hold <= 1'b0;
      norms_walked <= 1'b0;
    end else begin
      if (norm_start) begin
        norm_pending <= 1'b1;
      end
      if (gain_loaded) begin
        gain_count <= gain_count + 4'd1;
      end
      if (beams_done) begin
        beams_finished <= 1'b1;
      end
      if (update_done) begin
        update_finished <= 1'b1;
      end
      case (state)
        IDLE: begin
          if (start_norms) begin
            state <= NORMS;
            norm_pending <= 1'b0;
            norms_walked <= 1'b0;
          end else if (begin_snapshot) begin
            lambda <= lambda_register;
            mu <= mu_register;
            delta <= delta_register;
            ping_last <= pending_ping_last;
            gain_count <= '0;
            beams_finished <= 1'b0;
            update_finished <= 1'b0;
            if (pending_ping_first) begin
              state <= INIT;
              snapshot <= '0;
            end else begin
              state <= PASS1;
              snapshot <= (snapshot == 14'd16383) ? snapshot : snapshot + 14'd1;
            end
          end
        end
        INIT: begin
          if (walk_done) begin
            state <= PASS1;
          end
        end
        PASS1: begin
          if (gain_count == 4'd12) begin
            state <= BEAMS;
            status_hold <= walk_hold;
          end
        end
        BEAMS: begin
          if (start_denominators) begin
            state <= DENOMINATORS;
          end
        end
        DENOMINATORS: begin
          if (walk_done) begin
            state <= IDLE;
          end
        end
        NORMS: begin
          if (walk_done) begin
            norms_walked <= 1'b1;
          end
          if (norms_walked && !results_busy) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Pass 1 follows the initialisation, or starts at once in a later snapshot
  assign take = begin_snapshot;
  assign start_init = begin_snapshot && pending_ping_first;
  assign start_copy = start_init;
  assign clear_start = start_init;
  assign prepare_beams = begin_snapshot;
  assign start_pass1 = (begin_snapshot && !pending_ping_first) || (state == INIT && walk_done);
  assign start_update = state == PASS1 && gain_count == 4'd12;
  assign run_beams = state == BEAMS;
  // The results unit takes a new job only once the last one's sums have all
  // arrived and been written: a denominator sum of the last snapshot still
  // in flight when the norm pass starts would be taken as a norm sum.
  assign start_denominators = state == BEAMS && beams_finished && update_finished && !results_busy;
  assign start_norms = state == IDLE && norm_pending && !results_busy;
  assign start_results = start_denominators || start_norms;
  assign group = snapshot[2:0];

  assign status_busy = (state != IDLE && state != NORMS) || (state == IDLE && results_busy);
  assign status_norm_busy = norm_pending || state == NORMS;

endmodule
