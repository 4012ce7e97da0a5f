// Read column of the update and its mutant

module abf_update_read_column_check (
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

  // Follow the mutant's column, whose bit 0 is inverted at the register's
  // output, so that it flips in every cycle of the update without a read.
  // The mutant's row equals the design's for as long as the columns agree
  // at every read, so the design's row stands in for it.
  logic [3:0] mutant_stored = '0;
  logic [3:0] mutant_column;

  assign mutant_column = mutant_stored ^ 4'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mutant_stored <= '0;
    end else if (original.state != 3'd6) begin
      mutant_stored <= '0;
    end else if (!original.read_now) begin
      mutant_stored <= mutant_column;
    end else if (mutant_column == 4'd11) begin
      mutant_stored <= original.read_row + 4'd1;
    end else begin
      mutant_stored <= mutant_column + 4'd1;
    end
  end

  // The column is taken only in a cycle that reads a word, through the
  // diagonal flag and the row's update
  always_comb begin
    if (started && rst_n && original.read_now) assert (mutant_column == original.read_column);
  end

endmodule
