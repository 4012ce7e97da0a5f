// Ring FIFO between clocks

module abf_async_fifo #(
  parameter int WIDTH = 9
) (
  input  logic             write_clk,
  input  logic             write_rst_n,
  input  logic             write_valid,
  input  logic [WIDTH-1:0] write_data,
  input  logic             read_clk,
  input  logic             read_rst_n,
  output logic             read_valid,
  output logic [WIDTH-1:0] read_data,
  output logic             read_running
);

  // Clear every flop that a pointer depends on synchronously. An
  // asynchronous clear from either reset would move a pointer that the other
  // clock is still sampling, and a write enable that fell with the reset
  // could leave a pointer half incremented.

  logic [WIDTH-1:0] storage [8];

  logic             write_up;
  logic             write_request;
  logic [WIDTH-1:0] write_stage1;
  logic [WIDTH-1:0] write_stage2;
  logic             write_peer_up;
  logic             write_peer_run;
  logic             write_peer_clean;
  logic             write_peer_run_last;
  logic [3:0]       write_peer_gray;
  logic             write_run;
  logic             write_clean;
  logic             write_cleared;
  logic [3:0]       write_binary;
  logic [3:0]       write_gray;
  logic [3:0]       write_binary_next;
  logic             write_halt;
  logic             write_start;
  logic             write_clearing;
  logic             write_full;
  logic             write_enable;

  logic             read_up;
  logic             read_peer_up;
  logic             read_peer_run;
  logic             read_peer_clean;
  logic             read_peer_run_last;
  logic [3:0]       read_peer_gray;
  logic             read_run;
  logic             read_clean;
  logic             read_cleared;
  logic [3:0]       read_binary;
  logic [3:0]       read_gray;
  logic [3:0]       read_binary_next;
  logic             read_halt;
  logic             read_start;
  logic             read_clearing;
  logic             read_empty;
  logic             read_enable;

  // Write side: pass the reset and the input valid through two flops, so
  // that both stop at the same edge when the reset asserts
  abf_sync #(
    .WIDTH(2)
  ) u_write_local (
    .clk(write_clk),
    .rst_n(1'b1),
    .in_async({write_rst_n, write_valid}),
    .out_sync({write_up, write_request})
  );

  always_ff @(posedge write_clk) begin
    write_stage1 <= write_data;
    write_stage2 <= write_stage1;
  end

  // Write side: state of the read side
  abf_sync #(
    .WIDTH(3)
  ) u_write_peer (
    .clk(write_clk),
    .rst_n(1'b1),
    .in_async({read_rst_n, read_run, read_clean}),
    .out_sync({write_peer_up, write_peer_run, write_peer_clean})
  );

  abf_sync #(
    .WIDTH(4)
  ) u_write_peer_pointer (
    .clk(write_clk),
    .rst_n(1'b1),
    .in_async(read_gray),
    .out_sync(write_peer_gray)
  );

  // Write side: stop, clear and start
  assign write_halt = !write_up || !write_peer_up || (write_peer_run_last && !write_peer_run);
  assign write_start = write_clean && (write_peer_clean || write_peer_run);
  assign write_clearing = !write_run && !write_peer_run;

  always_ff @(posedge write_clk) begin
    write_peer_run_last <= write_peer_run;
    write_cleared <= write_clearing;
    if (write_halt) begin
      write_run <= 1'b0;
    end else if (write_start) begin
      write_run <= 1'b1;
    end
    if (write_run) begin
      write_clean <= 1'b0;
    end else if (write_clearing && write_cleared) begin
      write_clean <= 1'b1;
    end
  end

  // Write side: pointer and storage
  assign write_full = write_gray == {~write_peer_gray[3:2], write_peer_gray[1:0]};
  assign write_enable = write_request && write_up && write_run && !write_full;
  assign write_binary_next = write_binary + 4'd1;

  always_ff @(posedge write_clk) begin
    if (write_clearing) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (write_enable) begin
      write_binary <= write_binary_next;
      write_gray <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  always_ff @(posedge write_clk) begin
    if (write_enable) begin
      storage[write_binary[2:0]] <= write_stage2;
    end
  end

  // Read side: own reset and the state of the write side
  abf_sync #(
    .WIDTH(1)
  ) u_read_local (
    .clk(read_clk),
    .rst_n(1'b1),
    .in_async(read_rst_n),
    .out_sync(read_up)
  );

  abf_sync #(
    .WIDTH(3)
  ) u_read_peer (
    .clk(read_clk),
    .rst_n(1'b1),
    .in_async({write_rst_n, write_run, write_clean}),
    .out_sync({read_peer_up, read_peer_run, read_peer_clean})
  );

  abf_sync #(
    .WIDTH(4)
  ) u_read_peer_pointer (
    .clk(read_clk),
    .rst_n(1'b1),
    .in_async(write_gray),
    .out_sync(read_peer_gray)
  );

  // Read side: stop, clear and start
  assign read_halt = !read_up || !read_peer_up || (read_peer_run_last && !read_peer_run);
  assign read_start = read_clean && (read_peer_clean || read_peer_run);
  assign read_clearing = !read_run && !read_peer_run;

  always_ff @(posedge read_clk) begin
    read_peer_run_last <= read_peer_run;
    read_cleared <= read_clearing;
    if (read_halt) begin
      read_run <= 1'b0;
    end else if (read_start) begin
      read_run <= 1'b1;
    end
    if (read_run) begin
      read_clean <= 1'b0;
    end else if (read_clearing && read_cleared) begin
      read_clean <= 1'b1;
    end
  end

  assign read_running = read_run;

  // Read side: pointer
  assign read_empty = read_gray == read_peer_gray;
  assign read_enable = read_up && read_run && !read_empty;
  assign read_binary_next = read_binary + 4'd1;

  always_ff @(posedge read_clk) begin
    if (read_clearing) begin
      read_binary <= '0;
      read_gray <= '0;
    end else if (read_enable) begin
      read_binary <= read_binary_next;
      read_gray <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  // Read side: output register, cleared only by its own reset
  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_valid <= 1'b0;
      read_data <= '0;
    end else begin
      read_valid <= read_enable;
      if (read_enable) begin
        read_data <= storage[read_binary[2:0]];
      end
    end
  end

endmodule
