// Gain vector bank

module abf_engine_gain_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        load,
  input  logic [63:0] load_a,
  input  logic [63:0] load_b,
  input  logic        rotate,
  output logic [63:0] head_a,
  output logic [63:0] head_b,
  input  logic [3:0]  read_index,
  output logic [63:0] read_a
);

  // Each word holds the real part in bits 63:32 and the imaginary part in 31:0
  logic [63:0] bank_a [12];
  logic [63:0] bank_b [12];
  logic [3:0]  position;
  logic [3:0]  physical;
  logic [3:0]  physical_next;
  logic [11:0] pick_high;
  logic [11:0] pick_low;
  logic [31:0] picked_high;
  logic [31:0] picked_low;
  logic        gated_clk;

  abf_clock_gate u_gate (
    .clk(clk),
    .enable(load || rotate),
    .test_mode(test_mode),
    .gated_clk(gated_clk)
  );

  // Shift in at the tail while loading, else wrap the head around
  always_ff @(posedge gated_clk) begin
    for (int index = 0; index < 11; index++) begin
      bank_a[index] <= bank_a[index + 1];
      bank_b[index] <= bank_b[index + 1];
    end
    if (load) begin
      bank_a[11] <= load_a;
      bank_b[11] <= load_b;
    end else begin
      bank_a[11] <= bank_a[0];
      bank_b[11] <= bank_b[0];
    end
  end

  // Track which element sits at the head
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= '0;
    end else if (load) begin
      position <= '0;
    end else if (rotate) begin
      position <= (position == 4'd11) ? 4'd0 : position + 4'd1;
    end
  end

  assign physical = (read_index >= position) ? read_index - position : read_index + 4'd12 - position;

  assign head_a = bank_a[0];
  assign head_b = bank_b[0];

  // Read in two cycles: find the element's place, then take it
  // A rotation at the end of the first cycle moves the element down by one
  // place. A load leaves the loaded elements in the places that the reset
  // position gives them.
  assign physical_next = (rotate && !load) ? ((physical == 4'd0) ? 4'd11 : physical - 4'd1) : physical;

  // Decode the place into flops, one set for each half of the word
  // Each set selects 32 bits. Keep the sets apart, because synthesis would
  // otherwise merge their equal flops.
  (* keep *)
  always_ff @(posedge clk) begin
    for (int index = 0; index < 12; index++) begin
      pick_high[index] <= physical_next == 4'(index);
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    for (int index = 0; index < 12; index++) begin
      pick_low[index] <= physical_next == 4'(index);
    end
  end

  always_comb begin
    picked_high = '0;
    picked_low = '0;
    for (int index = 0; index < 12; index++) begin
      picked_high = picked_high | ({32{pick_high[index]}} & bank_a[index][63:32]);
      picked_low = picked_low | ({32{pick_low[index]}} & bank_a[index][31:0]);
    end
  end

  always_ff @(posedge clk) begin
    read_a <= {picked_high, picked_low};
  end

endmodule
