// Reads of the update's real sum

module abf_update_sum_real_check (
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

  // Note the write enable of the last cycle
  logic written_last = 1'b0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written_last <= 1'b0;
    end else begin
      written_last <= original.write_real1;
    end
  end

  // A write that keeps the sum, gamma, each q product and the real part of t
  // must each follow an enabled write, so that a write in every cycle reads
  // the same value
  always_comb begin
    if (started && rst_n) begin
      if (original.write_real1 && original.keep_real1) assert (written_last);
      if (original.state == 3'd2 && original.cycle == 10'd3) assert (written_last);
      if (original.valid2 && original.kind2 == 2'd1) assert (written_last);
      if (original.valid2 && original.kind2 == 2'd2 && original.step2 == 3'd3) assert (written_last);
    end
  end

endmodule
