// Sample capture

module abf_engine_capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic [1:0]  sector,
  input  logic [31:0] sample_data,
  input  logic [6:0]  sample_index,
  input  logic        sample_valid,
  input  logic        sample_ping_first,
  input  logic        sample_ping_last,
  output logic        sample_ready,
  input  logic        hold_off,
  output logic        pending,
  output logic        ping_first,
  output logic        ping_last,
  input  logic        take,
  input  logic        release_bank,
  input  logic        rotate_a,
  input  logic        rotate_b,
  output logic [31:0] head_a,
  output logic [31:0] head_b
);

  logic [31:0] bank_a [12];
  logic [31:0] bank_b [12];
  logic        stored;
  logic        taken;
  logic        receiving;
  logic [6:0]  base;
  logic [6:0]  local_index;
  logic        own;
  logic        own_first;
  logic        own_last;
  logic        shift_a;
  logic        shift_b;
  logic        gated_clk_a;
  logic        gated_clk_b;

  // Keep words 24 k to 24 k + 23
  // The first word's number is held next to the compare, because the strapped
  // sector comes from a port register at the pins.
  always_ff @(posedge clk) begin
    base <= 7'(24 * sector);
  end

  assign local_index = sample_index - base;
  assign own = sample_valid && sample_index >= base && local_index < 7'd24;
  assign own_first = own && local_index == 7'd0;
  assign own_last = own && local_index == 7'd23;

  // Even words are half A, odd words half B
  assign shift_a = (own && !local_index[0]) || rotate_a;
  assign shift_b = (own && local_index[0]) || rotate_b;

  abf_clock_gate u_gate_a (
    .clk(clk),
    .enable(shift_a),
    .test_mode(test_mode),
    .gated_clk(gated_clk_a)
  );

  abf_clock_gate u_gate_b (
    .clk(clk),
    .enable(shift_b),
    .test_mode(test_mode),
    .gated_clk(gated_clk_b)
  );

  always_ff @(posedge gated_clk_a) begin
    for (int index = 0; index < 11; index++) begin
      bank_a[index] <= bank_a[index + 1];
    end
    bank_a[11] <= rotate_a ? bank_a[0] : sample_data;
  end

  always_ff @(posedge gated_clk_b) begin
    for (int index = 0; index < 11; index++) begin
      bank_b[index] <= bank_b[index + 1];
    end
    bank_b[11] <= rotate_b ? bank_b[0] : sample_data;
  end

  // Track the snapshot held in the bank
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stored <= 1'b0;
      taken <= 1'b0;
      receiving <= 1'b0;
      ping_first <= 1'b0;
      ping_last <= 1'b0;
      sample_ready <= 1'b0;
    end else begin
      if (own_first) begin
        receiving <= 1'b1;
        ping_first <= sample_ping_first;
        ping_last <= sample_ping_last;
      end
      if (own_last) begin
        receiving <= 1'b0;
        stored <= 1'b1;
      end
      if (take) begin
        taken <= 1'b1;
      end
      if (release_bank) begin
        stored <= 1'b0;
        taken <= 1'b0;
      end
      sample_ready <= !stored && !receiving && !own && !hold_off && !release_bank;
    end
  end

  assign pending = stored && !taken;
  assign head_a = bank_a[0];
  assign head_b = bank_b[0];

endmodule
