// Detection record filing

module abf_merge_filing (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,
  input  logic [3:0][55:0] popped_data,
  input  logic [3:0]       third_last,
  input  logic [3:0]       waiting_held,
  input  logic [3:0]       waiting_pushed,
  input  logic [3:0]       push,
  output logic [3:0]       pop,
  output logic             pop_final,
  input  logic [31:0]      s0_min,
  input  logic [13:0]      window,
  output logic             started,
  output logic             finished,
  output logic             write_valid,
  output logic [7:0]       write_address,
  output logic [63:0]      write_data
);

  logic [1:0] rotation;
  logic [1:0] engine;
  logic [3:0] done;
  logic [3:0] done_next;
  logic [3:0] eligible;
  logic       eligible_valid;
  logic [1:0] eligible_first;
  logic       grant_valid;
  logic [1:0] grant;
  logic [1:0] pop_engine;
  logic       choosing;
  logic       popping;
  logic [7:0] token;
  logic [1:0] step;
  logic       step_final;
  logic       record_last;
  logic [3:0] popped;

  logic [55:0] word;

  logic [49:0] s1;
  logic [7:0]  beam;
  logic [13:0] n_zc;
  logic        zc_valid;

  logic [15:0] factor;
  logic [35:0] multiplicand;
  logic [49:0] addend;
  logic        negate;
  logic [16:0] digits;
  logic [7:0]  negative;
  logic [7:0][37:0] booth;
  logic [9:0][52:0] rows;
  logic [52:0] partial_sum;
  logic [52:0] partial_carry;
  logic [52:0] sum_row;
  logic [52:0] carry_row;
  logic [52:0] total;

  logic [3:0]  shift;
  logic [16:0] difference_forward;
  logic [15:0] difference_backward;
  logic [15:0] phi_before;
  logic [15:0] phi_after;

  logic        below_min;
  logic [23:0] amplitude_den;
  logic [37:0] amplitude_num;
  logic [15:0] phi_difference;
  logic [15:0] phi_before_magnitude;
  logic        zc_valid_late;
  logic [7:0]  beam_late;
  logic        upper_fits;
  logic        lower_fits;

  // Choose the next record one cycle ahead. A record starts only in a cycle
  // that follows the last pop of a record or an idle cycle, so each buffer's
  // waiting flags are exact wherever the choice is used.
  assign choosing = !step[0] && !step[1];

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      done_next[index] = !clear && (done[index] || (step[1] && engine == 2'(index) && record_last));
      eligible[index] = (push[index] ? waiting_pushed[index] : waiting_held[index]) && !done_next[index];
    end
  end

  always_comb begin
    eligible_valid = 1'b0;
    eligible_first = rotation;
    for (int offset = 3; offset >= 0; offset--) begin
      if (eligible[rotation+2'(offset)]) begin
        eligible_valid = 1'b1;
        eligible_first = rotation + 2'(offset);
      end
    end
  end

  // Pop the three words of one record on consecutive cycles
  assign started = choosing && grant_valid;
  assign popping = started || !choosing;
  assign pop_final = step_final;
  assign pop_engine = choosing ? grant : engine;

  always_comb begin
    pop = '0;
    pop[pop_engine] = popping;
  end

  // Count the pops of a record on a copy of the token's first two places,
  // with one more copy of the second place for the far buffers. Synthesis
  // would merge equal registers, so each is kept.
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
    end else begin
      step <= {step[0], started};
    end
  end

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_final <= 1'b0;
    end else begin
      step_final <= step[0];
    end
  end

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      token <= '0;
    end else begin
      token <= {token[6:0], started};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rotation <= '0;
      engine <= '0;
      done <= '0;
      grant_valid <= 1'b0;
      grant <= '0;
      finished <= 1'b0;
      popped <= '0;
    end else begin
      if (started) begin
        engine <= grant;
        rotation <= grant + 2'd1;
      end
      done <= done_next;
      grant_valid <= eligible_valid;
      grant <= eligible_first;
      finished <= &done_next && token[6:0] == '0 && !started;
      popped <= pop;
    end
  end

  // Register the word that the last pop removed from its buffer, one cycle
  // after it left the buffer, so that each word crosses between registers
  always_ff @(posedge clk) begin
    word <= (popped_data[0] & {56{popped[0]}}) | (popped_data[1] & {56{popped[1]}}) | (popped_data[2] & {56{popped[2]}}) | (popped_data[3] & {56{popped[3]}});
  end

  // Take the last flag of the third word while the second is popped
  always_ff @(posedge clk) begin
    if (step[0]) begin
      record_last <= third_last[engine];
    end
  end

  // Split the phase word
  assign phi_before = word[15:0];
  assign phi_after = word[31:16];
  assign difference_forward = {phi_before[15], phi_before} - {phi_after[15], phi_after};
  assign difference_backward = phi_after - phi_before;

  // Find the amplitude shift from the top bits of S0
  always_comb begin
    shift = '0;
    for (int index = 24; index < 36; index++) begin
      if (multiplicand[index]) begin
        shift = 4'(index - 23);
      end
    end
  end

  // Capture the record fields and the multiplier operands. The window test
  // |n_zc S0 - S1| <= WINDOW S0 is run as two signs, (n_zc + WINDOW) S0 - S1 and
  // (WINDOW - n_zc) S0 + S1, and the phase numerator reuses the multiplier.
  always_ff @(posedge clk) begin
    if (token[1]) begin
      s1 <= word[49:0];
      beam <= {engine, word[55:50]};
    end

    if (token[2]) begin
      n_zc <= word[49:36];
      zc_valid <= word[50];
      factor <= 16'(word[49:36]) + 16'(window);
      multiplicand <= word[35:0];
      addend <= s1;
      negate <= 1'b1;
    end else if (token[3]) begin
      factor <= 16'(window) - 16'(n_zc);
      addend <= s1;
      negate <= 1'b0;
    end else if (token[4]) begin
      factor <= 16'(n_zc) - 16'd1;
      multiplicand <= 36'(phi_difference);
      addend <= 50'(phi_before_magnitude);
      negate <= 1'b0;
    end

    if (token[3]) begin
      below_min <= multiplicand == '0 || {4'd0, s0_min} > multiplicand;
      amplitude_den <= 24'(multiplicand >> shift);
      amplitude_num <= 38'(s1 >> shift);
      phi_difference <= difference_forward[16] ? difference_backward : difference_forward[15:0];
      phi_before_magnitude <= phi_before[15] ? 16'(-phi_before) : phi_before;
      zc_valid_late <= zc_valid;
      beam_late <= beam;
    end

    if (token[4]) begin
      upper_fits <= !total[52];
    end

    if (token[5]) begin
      lower_fits <= !total[52];
    end
  end

  // Form factor times multiplicand plus or minus addend as radix-4 Booth rows.
  // Each row has its sign bit inverted, and the constant 0xAAAB << 37 takes
  // back the 2^37 that this adds per row. Negation carries sit in free low bits.
  assign digits = {factor, 1'b0};

  for (genvar index = 0; index < 8; index++) begin : g_booth
    logic        one;
    logic        two;
    logic [37:0] selected;
    logic [37:0] product;

    assign one = digits[2*index+1] ^ digits[2*index];
    assign two = digits[2*index+2] ? !digits[2*index+1] && !digits[2*index] : digits[2*index+1] && digits[2*index];
    assign negative[index] = digits[2*index+2];
    assign selected = one ? 38'(multiplicand) : two ? {1'b0, multiplicand, 1'b0} : '0;
    assign product = negative[index] ? ~selected : selected;
    assign booth[index] = {!product[37], product[36:0]};
  end

  always_comb begin
    for (int index = 0; index < 8; index++) begin
      rows[index] = 53'(booth[index]) << (2 * index);
    end
    for (int index = 1; index < 8; index++) begin
      rows[index][2*index-2] = negative[index-1];
    end
    rows[8] = negate ? ~53'(addend) : 53'(addend);
    rows[9] = {16'hAAAB, 37'd0};
    rows[9][14] = negative[7];
    rows[9][0] = negate;
  end

  abf_merge_csa #(
    .WIDTH(53),
    .ROWS(10)
  ) u_csa (
    .rows(rows),
    .sum(partial_sum),
    .carry(partial_carry)
  );

  always_ff @(posedge clk) begin
    sum_row <= partial_sum;
    carry_row <= partial_carry;
  end

  assign total = sum_row + carry_row;

  // Choose the phase or the amplitude detection
  assign write_valid = token[7];

  always_ff @(posedge clk) begin
    if (token[6]) begin
      write_address <= beam_late;
      if (below_min) begin
        write_data <= '0;
      end else if (zc_valid_late && upper_fits && lower_fits) begin
        write_data <= {2'b11, 8'd0, phi_difference, total[37:0]};
      end else begin
        write_data <= {2'b10, amplitude_den, amplitude_num};
      end
    end
  end

endmodule
