// Snapshot port

module abf_snap_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [127:0] snap_data,
  input  logic         snap_valid,
  input  logic         snap_first,
  input  logic         snap_ping_first,
  input  logic         snap_ping_last,
  output logic         snap_ready,
  output logic         word_valid,
  output logic [31:0]  word_data,
  output logic [1:0]   word_index,
  output logic         word_first,
  output logic         word_ping_first,
  output logic         word_ping_last,
  input  logic         store_open
);

  // store_open shows the last word of a beat two cycles after it leaves
  localparam logic [1:0] SETTLE_CYCLES = 2'd2;
  localparam logic [4:0] CLOSING_BEAT = 5'd24;
  localparam logic [4:0] NO_SNAPSHOT = 5'd25;

  logic [127:0] beat_data;
  logic         beat_first;
  logic         beat_ping_first;
  logic         beat_ping_last;
  logic         beat_closing;
  logic         beat_full;
  logic [1:0]   word_count;
  logic [3:0][3:0] word_select;
  logic [31:0]  word_next;
  logic [1:0]   settle;
  logic [4:0]   snapshot_beats;

  logic         accept;
  logic         begin_beat;
  logic         emit;
  logic         last_word;
  logic         full_next;
  logic [1:0]   count_next;
  logic [4:0]   beats_next;

  // Start a beat only when the store can take it. Its four words then leave
  // on consecutive cycles, which lets snap_ready be registered with no skid
  // register beside the beat.
  assign accept = snap_valid && snap_ready;
  assign begin_beat = beat_full && word_count == 2'd0 && settle == 2'd0 && store_open;
  assign emit = beat_full && (word_count != 2'd0 || begin_beat);
  assign last_word = emit && word_count == 2'd3;
  assign full_next = accept || (beat_full && !last_word);
  assign count_next = word_count + 2'(emit);

  // Count beats since the last snap_first. Only the 24th can fill a buffer,
  // and the next beat waits until store_open reflects it.
  always_comb begin
    if (snap_first) begin
      beats_next = 5'd1;
    end else if (snapshot_beats == NO_SNAPSHOT) begin
      beats_next = NO_SNAPSHOT;
    end else begin
      beats_next = snapshot_beats + 5'd1;
    end
  end

  // Hold the beat
  always_ff @(posedge clk) begin
    if (accept) begin
      beat_data <= snap_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_first <= 1'b0;
      beat_ping_first <= 1'b0;
      beat_ping_last <= 1'b0;
      beat_closing <= 1'b0;
      snapshot_beats <= NO_SNAPSHOT;
    end else if (accept) begin
      beat_first <= snap_first;
      beat_ping_first <= snap_ping_first;
      beat_ping_last <= snap_ping_last;
      beat_closing <= beats_next == CLOSING_BEAT;
      snapshot_beats <= beats_next;
    end
  end

  // Sequence the words and the ready
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_full <= 1'b0;
      word_count <= '0;
      settle <= '0;
      snap_ready <= 1'b0;
    end else begin
      beat_full <= full_next;
      word_count <= count_next;
      if (last_word && beat_closing) begin
        settle <= SETTLE_CYCLES;
      end else if (settle != 2'd0) begin
        settle <= settle - 2'd1;
      end
      snap_ready <= !full_next || count_next == 2'd3;
    end
  end

  // Keep four one-hot copies of the word count, each selecting eight bits
  // of the word, so that the select needs no buffer tree. Synthesis would
  // merge the equal copies.
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_select <= {4{4'b0001}};
    end else begin
      word_select <= {4{4'b0001 << count_next}};
    end
  end

  always_comb begin
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      word_next[bit_index] = 1'b0;
      for (int word = 0; word < 4; word++) begin
        word_next[bit_index] = word_next[bit_index] | (beat_data[32*word+bit_index] & word_select[bit_index/8][word]);
      end
    end
  end

  // Send one word a cycle across the channel. The store reads the word only
  // with word_valid, so the register needs no enable.
  always_ff @(posedge clk) begin
    word_data <= word_next;
  end

  // Reset only the valid among the registers that cross the channel, because
  // the store reads the rest with it alone
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= emit;
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      word_index <= word_count;
      word_first <= beat_first;
      word_ping_first <= beat_ping_first;
      word_ping_last <= beat_ping_last;
    end
  end

endmodule
