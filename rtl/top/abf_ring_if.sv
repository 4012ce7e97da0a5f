// Ring ports and crossings

module abf_ring_if (
  input  logic       clk_ring,
  input  logic       rst_ring_n,
  input  logic       clk_core,
  input  logic       rst_core_n,
  input  logic [7:0] ring_in_data,
  input  logic       ring_in_first,
  input  logic       ring_in_valid,
  output logic [7:0] ring_out_data,
  output logic       ring_out_first,
  output logic       ring_out_valid,
  output logic [7:0] node_data,
  output logic       node_first,
  output logic       node_valid,
  input  logic [7:0] return_data,
  input  logic       return_first,
  input  logic       return_valid
);

  logic [7:0] in_data;
  logic       in_first;
  logic       in_valid;
  logic [7:0] back_data;
  logic       back_first;
  logic       back_valid;
  logic [8:0] outbound_data;
  logic       outbound_valid;
  logic       out_framed;
  logic       inbound_valid;
  logic       inbound_first;
  logic       inbound_running;
  logic       in_framed;

  // Register the input port. Only the valid has a reset, because a byte
  // caught by the reset edge must reach the FIFO whole or not at all.
  always_ff @(posedge clk_ring) begin
    in_data <= ring_in_data;
    in_first <= ring_in_first;
  end

  always_ff @(posedge clk_ring or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= ring_in_valid;
    end
  end

  // Cross into the core clock
  abf_async_fifo #(
    .WIDTH(9)
  ) u_inbound (
    .write_clk(clk_ring),
    .write_rst_n(rst_ring_n),
    .write_valid(in_valid),
    .write_data({in_first, in_data}),
    .read_clk(clk_core),
    .read_rst_n(rst_core_n),
    .read_valid(inbound_valid),
    .read_data({inbound_first, node_data}),
    .read_running(inbound_running)
  );

  // Drop bytes after a FIFO clear until the next frame start. A node that
  // holds the head of a frame cut by a ring reset would otherwise complete it
  // with the tail of the next frame, whose first byte the port dropped.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      in_framed <= 1'b0;
    end else if (!inbound_running) begin
      in_framed <= 1'b0;
    end else if (inbound_valid && inbound_first) begin
      in_framed <= 1'b1;
    end
  end

  assign node_valid = inbound_valid && (in_framed || inbound_first);
  assign node_first = inbound_first;

  // Register the byte returning from the last engine
  always_ff @(posedge clk_core) begin
    back_data <= return_data;
    back_first <= return_first;
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      back_valid <= 1'b0;
    end else begin
      back_valid <= return_valid;
    end
  end

  // Cross back into the ring clock
  abf_async_fifo #(
    .WIDTH(9)
  ) u_outbound (
    .write_clk(clk_core),
    .write_rst_n(rst_core_n),
    .write_valid(back_valid),
    .write_data({back_first, back_data}),
    .read_clk(clk_ring),
    .read_rst_n(rst_ring_n),
    .read_valid(outbound_valid),
    .read_data(outbound_data),
    .read_running()
  );

  // Drop the tail of a frame that a ring reset cut, because the core nodes
  // keep forwarding it into the cleared FIFO
  always_ff @(posedge clk_ring or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      out_framed <= 1'b0;
    end else if (outbound_valid && outbound_data[8]) begin
      out_framed <= 1'b1;
    end
  end

  // Register the output port
  always_ff @(posedge clk_ring or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      ring_out_data <= '0;
      ring_out_first <= 1'b0;
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_data <= outbound_data[7:0];
      ring_out_first <= outbound_valid && outbound_data[8];
      ring_out_valid <= outbound_valid && (out_framed || outbound_data[8]);
    end
  end

endmodule
