// Two restoring division steps

module abf_merge_divider_stage (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic        in_detected,
  input  logic        in_phase,
  input  logic        in_overflow,
  input  logic [23:0] in_den,
  input  logic [23:0] in_rem,
  input  logic [17:0] in_bits,
  output logic        out_valid,
  output logic        out_detected,
  output logic        out_phase,
  output logic        out_overflow,
  output logic [23:0] out_den,
  output logic [23:0] out_rem,
  output logic [17:0] out_bits
);

  logic        second;
  logic [1:0]  second_select;
  logic [23:0] rem;
  logic [17:0] bits;
  logic [24:0] shifted;
  logic [25:0] trial;

  // Take a new record, or run the second step on the held one. Records
  // come two cycles apart and every stage passes its divisor on only after
  // its second step, so in_den holds through both steps and needs no
  // multiplexer.
  assign rem = second_select[0] ? out_rem : in_rem;
  assign bits = second_select[1] ? out_bits : in_bits;

  assign shifted = {rem, bits[17]};
  assign trial = {1'b0, shifted} - {2'b00, in_den};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      second <= in_valid;
      out_valid <= second;
    end
  end

  // Copy the step flag for the remainder and the quotient bits, so that no
  // copy drives more than a few dozen multiplexers. The copies are equal,
  // and synthesis would otherwise merge them.
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_select <= '0;
    end else begin
      second_select <= {2{in_valid}};
    end
  end

  always_ff @(posedge clk) begin
    if (!second) begin
      out_detected <= in_detected;
      out_phase <= in_phase;
      out_overflow <= in_overflow;
    end else begin
      out_den <= in_den;
    end
    out_rem <= trial[25] ? shifted[23:0] : trial[23:0];
    out_bits <= {bits[16:0], !trial[25]};
  end

endmodule
