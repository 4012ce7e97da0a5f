// Detection word buffer

module abf_merge_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic [55:0] push_data,
  input  logic        push_last,
  input  logic        push,
  input  logic        pop,
  output logic [55:0] head_data,
  output logic        head_last,
  output logic        record_ready,
  output logic        ready
);

  logic [3:0] write_pointer;
  logic [3:0] read_pointer;
  logic [4:0] count;
  logic [4:0] count_next;
  logic [56:0] entry [16];
  logic [15:0] entry_clk;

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

    logic [56:0] stored;

    always_ff @(posedge entry_clk[index]) begin
      stored <= {push_last, push_data};
    end

    assign entry[index] = stored;
  end

  assign head_data = entry[read_pointer][55:0];
  assign head_last = entry[read_pointer][56];

  // Track occupancy
  always_comb begin
    count_next = count;
    if (push && !pop) begin
      count_next = count + 5'd1;
    end else if (pop && !push) begin
      count_next = count - 5'd1;
    end
  end

  assign record_ready = count >= 5'd3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      ready <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 4'd1;
      end
      count <= count_next;

      // Keep eight places free for the words of the six-cycle round trip
      ready <= count_next < 5'd8;
    end
  end

endmodule
