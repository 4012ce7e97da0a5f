// Gain, scaled gain and covariance update

module abf_engine_update (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [15:0] lambda,
  input  logic [16:0] mu,
  input  logic [7:0]  delta,
  input  logic        hold,

  // Gain vector k_A and the samples x_A
  output logic [3:0]  gain_index,
  input  logic [63:0] gain_value,
  input  logic [31:0] sample_head,
  output logic        sample_rotate,
  output logic        samples_done,

  // Reciprocal of gamma
  output logic        recip_request,
  output logic [53:0] recip_value,
  input  logic        recip_done,
  input  logic [16:0] recip_reciprocal,
  input  logic [5:0]  recip_exponent,

  // Covariance port
  output logic        port_request,
  output logic        port_write,
  output logic [7:0]  port_address,
  output logic [47:0] port_write_data,
  input  logic [47:0] port_read_data,

  output logic        done
);

  typedef enum logic [2:0] {
    IDLE,
    GAIN,
    GAIN_DRAIN,
    RECIP,
    QUOTIENT,
    QUOTIENT_DRAIN,
    UPDATE
  } state_t;

  localparam logic [1:0] KIND_GAIN = 2'd0;
  localparam logic [1:0] KIND_Q = 2'd1;
  localparam logic [1:0] KIND_T = 2'd2;

  state_t      state;
  logic [9:0]  cycle;
  logic [2:0]  slot_cycle;
  logic [3:0]  row;
  logic [3:0]  column;
  logic [6:0]  words_loaded;
  logic [6:0]  pushed;
  logic [6:0]  written;
  logic [7:0]  read_address;
  logic [16:0] gain_reciprocal;
  logic [5:0]  gain_exponent;
  logic [63:0] q_round;

  // Step flags of their own select the multiplier operands
  logic        quotienting;
  logic        updating;

  logic        load;
  logic        load_first;
  logic [1:0]  load_kind;
  logic [2:0]  load_step;
  logic        load_finish;
  logic        read_now;
  logic        load_u_real;
  logic        load_u_imag;
  logic        last_write;

  logic [63:0] q_head;
  logic        q_push;

  logic signed [31:0] gain_real;
  logic signed [31:0] gain_imag;
  logic signed [31:0] q_real;
  logic signed [31:0] q_imag;

  assign gain_real = gain_value[63:32];
  assign gain_imag = gain_value[31:0];
  assign q_real = q_head[63:32];
  assign q_imag = q_head[31:0];

  // Sequence the steps
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      cycle <= '0;
      row <= '0;
      column <= '0;
      words_loaded <= '0;
      quotienting <= 1'b0;
      updating <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      cycle <= cycle + 10'd1;
      case (state)
        IDLE: begin
          if (start) begin
            state <= GAIN;
            cycle <= '0;
          end
        end
        GAIN: begin
          if (cycle == 10'd23) begin
            state <= GAIN_DRAIN;
            cycle <= '0;
          end
        end
        GAIN_DRAIN: begin
          if (cycle == 10'd3) begin
            state <= RECIP;
          end
        end
        RECIP: begin
          if (recip_done) begin
            state <= QUOTIENT;
            quotienting <= 1'b1;
            cycle <= '0;
          end
        end
        QUOTIENT: begin
          if (cycle == 10'd23) begin
            state <= QUOTIENT_DRAIN;
            quotienting <= 1'b0;
          end
        end
        QUOTIENT_DRAIN: begin
          if (pushed == 7'd12) begin
            state <= UPDATE;
            updating <= 1'b1;
            cycle <= '0;
            row <= '0;
            column <= '0;
            words_loaded <= '0;
          end
        end
        UPDATE: begin
          if (load_finish) begin
            words_loaded <= words_loaded + 7'd1;
            if (column == 4'd11) begin
              row <= row + 4'd1;
              column <= row + 4'd1;
            end else begin
              column <= column + 4'd1;
            end
          end
          if (last_write) begin
            state <= IDLE;
            updating <= 1'b0;
            done <= 1'b1;
          end
        end
        default: begin
          state <= IDLE;
          quotienting <= 1'b0;
          updating <= 1'b0;
        end
      endcase
    end
  end

  assign slot_cycle = cycle[2:0];

  // The gain bank answers a read two cycles later, so the element of the load
  // after next is asked for. In a slot of pass 2 the column holds from the
  // slot's last two cycles on, so asking for the current column is early enough.
  logic [3:0] next_element;

  assign next_element = (cycle[4:1] == 4'd11) ? 4'd11 : cycle[4:1] + 4'd1;

  // Operand loads. Pass 2 runs one word per eight-cycle slot: six loads for
  // the three products of t = q conj(k), then two multiplier cycles for u mu.
  always_comb begin
    load = 1'b0;
    load_first = 1'b0;
    load_kind = KIND_GAIN;
    load_step = '0;
    load_finish = 1'b0;
    gain_index = '0;
    case (state)
      GAIN: begin
        load = 1'b1;
        load_first = cycle == 10'd0;
        load_step = {2'b00, cycle[0]};
        gain_index = next_element;
      end
      QUOTIENT: begin
        load = 1'b1;
        load_kind = KIND_Q;
        load_step = {2'b00, cycle[0]};
        gain_index = next_element;
      end
      UPDATE: begin
        load = slot_cycle < 3'd6 && words_loaded != 7'd78;
        load_kind = KIND_T;
        load_first = slot_cycle == 3'd0;
        load_step = slot_cycle;
        load_finish = load && slot_cycle == 3'd5;
        gain_index = column;
      end
      default: begin
      end
    endcase
  end

  assign samples_done = state == GAIN && cycle == 10'd23;

  // Rotate the samples behind each odd load, from a flop of its own
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_rotate <= 1'b0;
    end else begin
      sample_rotate <= state == GAIN && cycle != 10'd23 && !cycle[0];
    end
  end

  // Stage 0: operands
  // t = q conj(k) takes three products: qr kr, qi ki and (qr + qi)(kr - ki),
  // each with q's factor split into a signed high and an unsigned low half.
  logic signed [32:0] q_sum;
  logic signed [32:0] k_difference;
  logic signed [32:0] q_factor;
  logic signed [32:0] k_factor;

  assign q_sum = 33'(q_real) + 33'(q_imag);
  assign k_difference = 33'(gain_real) - 33'(gain_imag);

  always_comb begin
    case (cycle[2:1])
      2'd0: begin
        q_factor = 33'(q_real);
        k_factor = 33'(gain_real);
      end
      2'd1: begin
        q_factor = 33'(q_imag);
        k_factor = 33'(gain_imag);
      end
      default: begin
        q_factor = q_sum;
        k_factor = k_difference;
      end
    endcase
  end

  logic               valid0;
  logic               first0;
  logic [1:0]         kind0;
  logic [2:0]         step0;
  logic signed [17:0] narrow_next;
  logic signed [17:0] narrow_high0;
  logic signed [17:0] narrow_low0;
  logic signed [32:0] wide0;
  logic               u_real0;
  logic               u_imag0;
  logic signed [26:0] u_real;
  logic signed [26:0] u_imag;
  logic signed [26:0] u_real_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid0 <= 1'b0;
      u_real0 <= 1'b0;
      u_imag0 <= 1'b0;
    end else begin
      valid0 <= load;
      u_real0 <= load_u_real;
      u_imag0 <= load_u_imag;
    end
  end

  always_comb begin
    if (load_u_real || load_u_imag) begin
      narrow_next = {1'b0, mu};
    end else if (updating) begin
      narrow_next = cycle[0] ? {2'b00, q_factor[15:0]} : 18'(signed'(q_factor[32:16]));
    end else if (quotienting) begin
      narrow_next = {1'b0, gain_reciprocal};
    end else begin
      narrow_next = cycle[0] ? 18'(signed'(sample_head[15:0])) : 18'(signed'(sample_head[31:16]));
    end
  end

  always_ff @(posedge clk) begin
    first0 <= load_first;
    kind0 <= load_kind;
    step0 <= load_step;
    if (load_u_real || load_u_imag) begin
      wide0 <= load_u_real ? 33'(u_real_next) : 33'(u_imag);
    end else if (updating) begin
      wide0 <= k_factor;
    end else begin
      wide0 <= cycle[0] ? 33'(gain_imag) : 33'(gain_real);
    end
  end

  // Give each half of the multiplier its own copy of the narrow operand
  // Keep the copies apart, because synthesis would merge the equal flops.
  (* keep *)
  always_ff @(posedge clk) begin
    narrow_high0 <= narrow_next;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    narrow_low0 <= narrow_next;
  end

  // Stage 1: the multiplier in two halves, split at bit 16 of the wide operand,
  // which takes mu and u in the slot's last two cycles. The narrow operand
  // stands second, where Yosys Booth-codes it, so that its flops drive only
  // the encoders of both halves.
  //
  // Each half takes two cycles. The first forms two partial products, split at
  // bit 9 of the narrow operand, and the second adds them, because a whole
  // 17 x 18 product does not fit in one cycle at the slow corner. The rounding
  // of u mu adds the partial products itself, so that the covariance word is
  // still written back seven cycles after its read.

  logic               valid_partial;
  logic               first_partial;
  logic [1:0]         kind_partial;
  logic [2:0]         step_partial;
  logic               u_real_partial;
  logic               u_imag_partial;
  logic signed [25:0] partial_high_upper;
  logic signed [25:0] partial_high_lower;
  logic signed [25:0] partial_low_upper;
  logic signed [25:0] partial_low_lower;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_partial <= 1'b0;
      u_real_partial <= 1'b0;
      u_imag_partial <= 1'b0;
    end else begin
      valid_partial <= valid0;
      u_real_partial <= u_real0;
      u_imag_partial <= u_imag0;
    end
  end

  always_ff @(posedge clk) begin
    first_partial <= first0;
    kind_partial <= kind0;
    step_partial <= step0;
    partial_high_upper <= signed'(wide0[32:16]) * signed'(narrow_high0[17:9]);
    partial_high_lower <= signed'(wide0[32:16]) * signed'({1'b0, narrow_high0[8:0]});
    partial_low_upper <= signed'({1'b0, wide0[15:0]}) * signed'(narrow_low0[17:9]);
    partial_low_lower <= signed'({1'b0, wide0[15:0]}) * signed'({1'b0, narrow_low0[8:0]});
  end

  logic               valid1;
  logic [1:0]         kind1;
  logic [2:0]         step1;
  logic signed [34:0] product_high;
  logic signed [34:0] product_low;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid1 <= 1'b0;
    end else begin
      valid1 <= valid_partial;
    end
  end

  always_ff @(posedge clk) begin
    kind1 <= kind_partial;
    step1 <= step_partial;
    product_high <= (35'(partial_high_upper) <<< 9) + 35'(partial_high_lower);
    product_low <= (35'(partial_low_upper) <<< 9) + 35'(partial_low_lower);
  end

  // Decode the controls of stage 2 a stage early, one set for each sum
  // Each set drives a 66-bit adder. Keep the sets apart, because synthesis
  // would otherwise merge their equal flops.
  logic high_real1;
  logic keep_real1;
  logic seed_real1;
  logic round_real1;
  logic write_real1;
  logic high_imag1;
  logic keep_imag1;
  logic negative_high1;
  logic negative_low1;
  logic write_imag1;

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_real1 <= 1'b0;
    end else begin
      write_real1 <= valid_partial && (kind_partial != KIND_T || step_partial < 3'd4);
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    high_real1 <= kind_partial == KIND_T && !step_partial[0];
    keep_real1 <= !first_partial && kind_partial != KIND_Q;
    seed_real1 <= kind_partial == KIND_T;
    round_real1 <= kind_partial == KIND_Q;
  end

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_imag1 <= 1'b0;
    end else begin
      write_imag1 <= valid_partial && kind_partial == KIND_T;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    high_imag1 <= kind_partial == KIND_T && !step_partial[0];
    keep_imag1 <= !first_partial;
    negative_high1 <= step_partial < 3'd2;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    negative_low1 <= step_partial < 3'd2;
  end

  // Stage 2: accumulate g or both parts of t, or join the halves of a q product
  logic signed [65:0] sum_real;
  logic signed [65:0] sum_imag;
  logic signed [65:0] high_real;
  logic signed [65:0] low_real;
  logic signed [65:0] high_imag;
  logic signed [65:0] low_imag;
  logic signed [65:0] base_real;
  logic signed [65:0] base_imag;

  assign high_real = high_real1 ? (66'(product_high) <<< 32) : (66'(product_high) <<< 16);
  assign low_real = high_real1 ? (66'(product_low) <<< 16) : 66'(product_low);
  assign high_imag = high_imag1 ? (66'(product_high) <<< 32) : (66'(product_high) <<< 16);
  assign low_imag = high_imag1 ? (66'(product_low) <<< 16) : 66'(product_low);
  // Add the rounding half of a q product beside the selection, not behind it,
  // because a q product never keeps or seeds the sum
  assign base_real = (keep_real1 ? sum_real : seed_real1 ? 66'sd524288 : 66'sd0)
                   | (round_real1 ? 66'(q_round) : 66'sd0);
  assign base_imag = keep_imag1 ? sum_imag : 66'sd524288;

  logic               valid2;
  logic [1:0]         kind2;
  logic [2:0]         step2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid2 <= 1'b0;
    end else begin
      valid2 <= valid1;
    end
  end

  always_ff @(posedge clk) begin
    kind2 <= kind1;
    step2 <= step1;
    if (write_real1) begin
      sum_real <= base_real + high_real + low_real;
    end
    if (write_imag1) begin
      sum_imag <= base_imag + (high_imag ^ {66{negative_high1}}) + (low_imag ^ {66{negative_low1}})
                + {64'd0, negative_high1, 1'b0};
    end
  end

  // Stages 3 and 4: finish t and q
  logic signed [65:0] t_real_shifted;
  logic signed [65:0] t_imag_shifted;
  logic signed [25:0] t_real;
  logic signed [25:0] t_imag;
  logic signed [65:0] q_shifted;
  logic               q_high;
  logic               q_low;
  logic signed [31:0] q_saturated;
  logic signed [31:0] q_real_hold;
  logic [5:0]         q_shift;
  logic               q_valid3;
  logic               q_imaginary3;

  function automatic logic signed [25:0] saturate26(logic signed [65:0] value);
    if (value > 66'sd33554431) begin
      saturate26 = 26'sd33554431;
    end else if (value < -66'sd33554432) begin
      saturate26 = -26'sd33554432;
    end else begin
      saturate26 = 26'(value);
    end
  endfunction

  assign t_real_shifted = sum_real >>> 20;
  assign t_imag_shifted = sum_imag >>> 20;
  // rnd(v, s) equals ((v + 2^(s - 1)) >> (s - 1)) >> 1. Stage 2 seeds a q
  // product with 2^(s - 1), so stage 4 only drops bit 0 and has no increment
  // ahead of the covariance port.
  assign q_shift = gain_exponent - 6'd15;
  assign q_high = q_shifted >= 66'sd4294967296;
  assign q_low = q_shifted < -66'sd4294967296;
  assign q_saturated = q_high ? 32'sh7FFFFFFF
                     : q_low ? 32'sh80000000
                     : q_shifted[32:1];

  always_ff @(posedge clk) begin
    if (valid2 && kind2 == KIND_T && step2 == 3'd3) begin
      t_real <= saturate26(t_real_shifted);
    end
    if (valid2 && kind2 == KIND_T && step2 == 3'd5) begin
      t_imag <= saturate26(t_imag_shifted);
    end
    q_imaginary3 <= step2[0];
    if (valid2 && kind2 == KIND_Q) begin
      q_shifted <= sum_real >>> q_shift;
    end
    if (q_valid3 && !q_imaginary3) begin
      q_real_hold <= q_saturated;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      q_valid3 <= 1'b0;
    end else begin
      q_valid3 <= valid2 && kind2 == KIND_Q;
    end
  end

  assign q_push = q_valid3 && q_imaginary3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pushed <= '0;
    end else if (state == GAIN) begin
      pushed <= '0;
    end else if (q_push) begin
      pushed <= pushed + 7'd1;
    end
  end

  // Gamma and its reciprocal
  logic signed [53:0] gamma_floor;
  logic signed [53:0] gamma_sum;

  assign gamma_floor = 54'(lambda) <<< 14;
  assign gamma_sum = gamma_floor + 54'(sum_real);

  always_ff @(posedge clk) begin
    if (state == GAIN_DRAIN && cycle == 10'd3) begin
      recip_value <= sum_real[65] ? gamma_floor : gamma_sum;
    end
    if (state == RECIP && recip_done) begin
      gain_reciprocal <= recip_reciprocal;
      gain_exponent <= recip_exponent;
      q_round <= 64'd1 << (recip_exponent - 6'd15);
    end
  end

  assign recip_request = state == RECIP && !recip_done;

  // Scaled gain: each q(i) goes to words 128 + 2 i and 129 + 2 i of the covariance
  // SRAM, and the next row's q is read back in the last slot of each row
  logic [63:0] q_register;
  logic [3:0]  q_index;
  logic        q_write;
  logic [7:0]  q_write_address;
  logic [31:0] q_write_data;
  logic        q_read;
  logic [7:0]  q_read_address;
  logic        q_read1;
  logic        q_read2;
  logic        q_read3;
  logic        q_part1;
  logic        q_part2;
  logic        q_part3;

  assign q_write = q_valid3;
  assign q_write_address = 8'd128 + {3'd0, q_index, q_imaginary3};
  assign q_write_data = q_saturated;
  assign q_read = state == UPDATE && column == 4'd11 && row != 4'd11 && words_loaded != 7'd78
               && (slot_cycle == 3'd4 || slot_cycle == 3'd5);
  assign q_read_address = 8'd128 + {3'd0, row + 4'd1, slot_cycle[0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      q_index <= '0;
      q_read1 <= 1'b0;
      q_read2 <= 1'b0;
      q_read3 <= 1'b0;
    end else begin
      if (state == GAIN) begin
        q_index <= '0;
      end else if (q_push) begin
        q_index <= q_index + 4'd1;
      end
      q_read1 <= q_read;
      q_read2 <= q_read1;
      q_read3 <= q_read2;
    end
  end

  always_ff @(posedge clk) begin
    q_part1 <= slot_cycle[0];
    q_part2 <= q_part1;
    q_part3 <= q_part2;
    if (q_push && q_index == 4'd0) begin
      q_register <= {q_real_hold, q_saturated};
    end
    if (q_read3 && !q_part3) begin
      q_register[63:32] <= port_read_data[31:0];
    end
    if (q_read3 && q_part3) begin
      q_register[31:0] <= port_read_data[31:0];
    end
  end

  assign q_head = q_register;

  // Word m is read at 8 m + 11, multiplied by mu at 8 m + 15 and 16, and written at 8 m + 18.
  // The real part of u goes straight from the read register into the operands.
  assign read_now = state == UPDATE && slot_cycle == 3'd3 && cycle >= 10'd11 && read_address != 8'd78;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_address <= '0;
    end else if (state != UPDATE) begin
      read_address <= '0;
    end else if (read_now) begin
      read_address <= read_address + 8'd1;
    end
  end

  // Diagonal flags follow the reads
  logic       diagonal_read;
  logic [3:0] read_row;
  logic [3:0] read_column;

  assign diagonal_read = read_row == read_column;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_row <= '0;
      read_column <= '0;
    end else if (state != UPDATE) begin
      read_row <= '0;
      read_column <= '0;
    end else if (read_now) begin
      if (read_column == 4'd11) begin
        read_row <= read_row + 4'd1;
        read_column <= read_row + 4'd1;
      end else begin
        read_column <= read_column + 4'd1;
      end
    end
  end

  // Read-modify-write
  logic               read1;
  logic               read2;
  logic               read3;
  logic               diagonal1;
  logic               diagonal2;
  logic               diagonal3;
  logic               diagonal_u;
  logic signed [23:0] p_real;
  logic signed [23:0] p_imag;

  assign p_real = port_read_data[47:24];
  assign u_real_next = 27'(p_real) - 27'(t_real);
  assign load_u_real = read3;
  assign load_u_imag = u_real0;
  assign p_imag = port_read_data[23:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read1 <= 1'b0;
      read2 <= 1'b0;
      read3 <= 1'b0;
    end else begin
      read1 <= read_now;
      read2 <= read1;
      read3 <= read2;
    end
  end

  always_ff @(posedge clk) begin
    diagonal1 <= diagonal_read;
    diagonal2 <= diagonal1;
    diagonal3 <= diagonal2;
    if (read3) begin
      diagonal_u <= diagonal3;
      u_real <= u_real_next;
      u_imag <= 27'(p_imag) - 27'(t_imag);
    end
  end

  // v = rnd(u mu, 16), or u while holding, real part first
  logic               valid_real;
  logic               valid_imag;
  logic               diagonal_v;
  logic signed [27:0] rounded;
  logic signed [27:0] v_real;
  logic signed [27:0] v_imag;

  assign rounded = 28'(((51'(partial_high_upper) <<< 25) + (51'(partial_high_lower) <<< 16)
                       + (51'(partial_low_upper) <<< 9) + 51'(partial_low_lower) + 51'sd32768) >>> 16);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_real <= 1'b0;
      valid_imag <= 1'b0;
    end else begin
      valid_real <= u_real_partial;
      valid_imag <= valid_real;
    end
  end

  always_ff @(posedge clk) begin
    if (u_real_partial) begin
      diagonal_v <= diagonal_u;
      v_real <= hold ? 28'(u_real) : rounded;
    end
    if (u_imag_partial) begin
      v_imag <= hold ? 28'(u_imag) : rounded;
    end
  end

  // Diagonal load on the real part
  logic signed [28:0] loaded_real;

  always_ff @(posedge clk) begin
    if (valid_real) begin
      if (diagonal_v && !hold) begin
        loaded_real <= 29'(v_real) + 29'(delta);
      end else begin
        loaded_real <= 29'(v_real);
      end
    end
  end

  // Clamp into the port register
  logic signed [23:0] clamped_real;
  logic signed [23:0] clamped_imag;

  always_comb begin
    if (diagonal_v) begin
      if (loaded_real < 29'sd1) begin
        clamped_real = 24'sd1;
      end else if (loaded_real > 29'sd8388607) begin
        clamped_real = 24'sd8388607;
      end else begin
        clamped_real = 24'(loaded_real);
      end
      clamped_imag = '0;
    end else begin
      if (loaded_real > 29'sd8388607) begin
        clamped_real = 24'sd8388607;
      end else if (loaded_real < -29'sd8388608) begin
        clamped_real = -24'sd8388608;
      end else begin
        clamped_real = 24'(loaded_real);
      end
      if (v_imag > 28'sd8388607) begin
        clamped_imag = 24'sd8388607;
      end else if (v_imag < -28'sd8388608) begin
        clamped_imag = -24'sd8388608;
      end else begin
        clamped_imag = 24'(v_imag);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written <= '0;
    end else if (state != UPDATE) begin
      written <= '0;
    end else if (valid_imag) begin
      written <= written + 7'd1;
    end
  end

  assign last_write = valid_imag && written == 7'd77;
  assign port_request = read_now || valid_imag || q_write || q_read;
  assign port_write = valid_imag || q_write;

  always_comb begin
    if (valid_imag) begin
      port_address = 8'(written);
      port_write_data = {clamped_real, clamped_imag};
    end else if (q_write) begin
      port_address = q_write_address;
      port_write_data = {16'd0, q_write_data};
    end else if (q_read) begin
      port_address = q_read_address;
      port_write_data = '0;
    end else begin
      port_address = read_address;
      port_write_data = '0;
    end
  end

endmodule
