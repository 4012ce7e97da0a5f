// Soundings port with skid buffer

module abf_merge_output (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        request,
  output logic        credit,
  input  logic        push,
  input  logic [57:0] push_data,
  output logic [63:0] snd_data,
  output logic        snd_valid,
  output logic        snd_last,
  input  logic        snd_ready,
  output logic        ping_sent
);

  // Five places cover the six-cycle loop from a taken record to its
  // replacement at the port, so soundings leave one a cycle.
  localparam int DEPTH = 5;
  localparam int CREDITS = DEPTH + 1;

  logic [2:0]  write_pointer;
  logic [DEPTH-1:0] read_select;
  logic [2:0]  count;
  logic [2:0]  outstanding;
  logic        ready_sampled;
  logic        offered;
  logic        taken;
  logic        port_load;
  logic        pop;
  logic [57:0] head;
  logic [57:0] entry [DEPTH];
  logic [DEPTH-1:0] entry_clk;

  // Count records between the read request and the taken record
  assign taken = ready_sampled && offered;
  assign credit = outstanding < 3'(CREDITS) || taken;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_sampled <= 1'b0;
      offered <= 1'b0;
      outstanding <= '0;
    end else begin
      ready_sampled <= snd_ready;
      offered <= snd_valid;
      outstanding <= outstanding + 3'(request) - 3'(taken);
    end
  end

  // Store returning records
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic entry_enable;

    assign entry_enable = push && write_pointer == 3'(index);

    abf_clock_gate u_gate (
      .clk(clk),
      .enable(entry_enable),
      .test_mode(test_mode),
      .gated_clk(entry_clk[index])
    );

    logic [57:0] stored;

    always_ff @(posedge entry_clk[index]) begin
      stored <= push_data;
    end

    assign entry[index] = stored;
  end

  // Select the head with a one-hot pointer, which needs no decoder between
  // its register and the spread entries
  always_comb begin
    head = '0;
    for (int index = 0; index < DEPTH; index++) begin
      head = head | (entry[index] & {58{read_select[index]}});
    end
  end

  // Load the port when it is empty or its record is taken. Only this load and
  // the pop use snd_ready directly, so the port keeps exact valid/ready while
  // the read requests work from the registered copy.
  assign port_load = !snd_valid || snd_ready;
  assign pop = port_load && count != 3'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_select <= DEPTH'(1);
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer == 3'(DEPTH - 1) ? 3'd0 : write_pointer + 3'd1;
      end
      if (pop) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      count <= count + 3'(push) - 3'(pop);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snd_valid <= 1'b0;
      snd_last <= 1'b0;
      snd_data <= '0;
      ping_sent <= 1'b0;
    end else begin
      if (port_load) begin
        snd_valid <= pop;
        snd_last <= pop && &head[55:48];
      end
      if (pop) begin
        snd_data <= {head[57:48], 6'd0, head[47:0]};
      end
      ping_sent <= snd_valid && snd_ready && snd_last;
    end
  end

endmodule
