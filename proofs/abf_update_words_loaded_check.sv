// Word count of the update and its mutant

module abf_update_words_loaded_check (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [15:0] lambda,
  input  logic [16:0] mu,
  input  logic [7:0]  delta,
  input  logic        hold,
  input  logic [63:0] gain_value,
  input  logic [31:0] sample_head,
  input  logic        recip_done,
  input  logic [16:0] recip_reciprocal,
  input  logic [5:0]  recip_exponent,
  input  logic [47:0] port_read_data
);

  abf_engine_update original (
    .*,
    .gain_index(),
    .sample_rotate(),
    .samples_done(),
    .recip_request(),
    .recip_value(),
    .port_request(),
    .port_write(),
    .port_address(),
    .port_write_data(),
    .done()
  );

  // Start in reset
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) assume (!rst_n);
  end

  // Follow the mutant's word count, which the drain clears while fewer than
  // twelve words are pushed instead of when all twelve are. The mutant loads
  // as the design does for as long as the counts agree in the update state,
  // so the design's load_finish stands in for the mutant's.
  logic [6:0] mutant_words = '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mutant_words <= '0;
    end else if (original.state == 3'd5 && original.pushed != 7'd12) begin
      mutant_words <= '0;
    end else if (original.state == 3'd6 && original.load_finish) begin
      mutant_words <= mutant_words + 7'd1;
    end
  end

  // The count is read only in the update state
  always_comb begin
    if (started && rst_n && original.state == 3'd6) assert (mutant_words == original.words_loaded);
  end

endmodule
