// Detection word buffer

module abf_merge_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic [55:0] push_data,
  input  logic        push_last,
  input  logic        push,
  input  logic        pop,
  input  logic        pop_final,
  output logic [55:0] popped_data,
  output logic        third_last,
  output logic        waiting_held,
  output logic        waiting_pushed,
  output logic        ready
);

  logic [3:0]  write_pointer;
  logic [3:0]  read_pointer;
  logic [111:0] read_select;
  logic [4:0]  count;
  logic [4:0]  count_kept;
  logic [4:0]  count_popped;
  logic [4:0]  count_next;
  logic        holds_two;
  logic        holds_three;
  logic        holds_more;
  logic        pop_known;
  logic        last_held;
  logic [3:0]  last_pointer;
  logic [55:0] entry [16];
  logic [15:0] entry_clk;
  logic [55:0] head_data;
  logic        popped_clk;

  // Store each word under its own clock gate
  for (genvar index = 0; index < 16; index++) begin : g_entry
    logic entry_enable;

    assign entry_enable = push && write_pointer == 4'(index);

    abf_clock_gate u_gate (
      .clk(clk),
      .enable(entry_enable),
      .test_mode(test_mode),
      .gated_clk(entry_clk[index])
    );

    logic [55:0] stored;

    always_ff @(posedge entry_clk[index]) begin
      stored <= push_data;
    end

    assign entry[index] = stored;
  end

  // Rotate the select copies on each pop, each copy under a clock gate of
  // its own. The pop arrives late from the filing across the die; as a
  // register enable it fanned out to all 112 select registers through a
  // buffer tree, and as a gate enable it reaches seven cells. The gate also
  // opens while the reset is held: a reset held from power-up has no falling
  // edge in a two-state simulator, so these registers take their reset value
  // there only on a clock edge. Synthesis would merge the equal copies.
  for (genvar group = 0; group < 7; group++) begin : g_select
    logic select_clk;

    abf_clock_gate u_gate (
      .clk(clk),
      .enable(pop || !rst_n),
      .test_mode(test_mode),
      .gated_clk(select_clk)
    );

    logic [15:0] select;

    (* keep *)
    always_ff @(posedge select_clk or negedge rst_n) begin
      if (!rst_n) begin
        select <= 16'd1;
      end else begin
        select <= {select[14:0], select[15]};
      end
    end

    assign read_select[16*group +: 16] = select;
  end

  // Select the head byte by byte. Each byte has its own one-hot copy of the
  // read pointer, so a select bit drives eight gates and needs no buffer
  // tree across the spread entries.
  always_comb begin
    head_data = '0;
    for (int index = 0; index < 16; index++) begin
      for (int bit_index = 0; bit_index < 56; bit_index++) begin
        head_data[bit_index] = head_data[bit_index] | (entry[index][bit_index] & read_select[16*(bit_index/8)+index]);
      end
    end
  end

  // Hold each popped word at the buffer's edge. The filing sits far from
  // the buffers, so its word crosses from a register and never from the
  // entry multiplexer.
  abf_clock_gate u_popped_gate (
    .clk(clk),
    .enable(pop),
    .test_mode(test_mode),
    .gated_clk(popped_clk)
  );

  always_ff @(posedge popped_clk) begin
    popped_data <= head_data;
  end

  // Keep the place of the last word of a ping. The buffer holds 16 words and
  // a ping sends 192, so it never holds two such words.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_held <= 1'b0;
      last_pointer <= '0;
    end else if (push && push_last) begin
      last_held <= 1'b1;
      last_pointer <= write_pointer;
    end else if (pop && read_pointer == last_pointer) begin
      last_held <= 1'b0;
    end
  end

  // Register whether the third word from the head closes the ping. A record
  // starts only when its three words are here, so the filing reads the flag
  // of its last word one cycle after the start.
  always_ff @(posedge clk) begin
    third_last <= last_held && read_pointer + 4'd2 == last_pointer;
  end

  // Track occupancy. Both outcomes of the pop are formed first, because the
  // pop arrives late from the filing.
  assign count_kept = push ? count + 5'd1 : count;
  assign count_popped = push ? count : count - 5'd1;
  assign count_next = pop ? count_popped : count_kept;

  // Show whether a whole record will wait here next cycle, without and with
  // a word pushed now. The first and second pops of a record are followed by
  // another pop, which is counted here in advance, and the filing starts a
  // record only when no other pop is due, so the flags are exact wherever
  // they are used. The filing picks one with the push, which reaches it
  // straight from the engine's link.
  assign waiting_held = holds_more || (holds_three && !pop_known);
  assign waiting_pushed = holds_more || holds_three || (holds_two && !pop_known);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      holds_two <= 1'b0;
      holds_three <= 1'b0;
      holds_more <= 1'b0;
      ready <= 1'b0;
      pop_known <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 4'd1;
      end
      count <= count_next;
      holds_two <= pop ? count_popped == 5'd2 : count_kept == 5'd2;
      holds_three <= pop ? count_popped == 5'd3 : count_kept == 5'd3;
      holds_more <= pop ? count_popped >= 5'd4 : count_kept >= 5'd4;
      pop_known <= pop && !pop_final;

      // Keep eight places free for the words of the six-cycle round trip
      ready <= pop ? count_popped < 5'd8 : count_kept < 5'd8;
    end
  end

endmodule
