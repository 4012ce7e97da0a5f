// Steering SRAM and its port

module abf_engine_steer (
  input  logic        clk,
  input  logic        rst_n,
  output logic [2:0]  slot,

  // Beam schedule, granted in every cycle it asks
  input  logic        beam_request,
  input  logic [8:0]  beam_address,
  input  logic [7:0]  beam_tag,
  output logic        beam_grant,

  // Coefficient loads of the denominator and norm passes
  input  logic        walk_request,
  input  logic [8:0]  walk_address,
  input  logic [7:0]  walk_tag,
  output logic        walk_grant,

  // Reciprocal words
  input  logic        word_request,
  input  logic        word_write,
  input  logic [8:0]  word_address,
  input  logic [63:0] word_write_data,
  input  logic [7:0]  word_tag,
  output logic        word_grant,

  // Ring accesses take any cycle left free
  input  logic        ring_request,
  input  logic        ring_write,
  input  logic [8:0]  ring_address,
  input  logic [63:0] ring_write_data,
  output logic        ring_grant,
  output logic        ring_read_valid,
  output logic [63:0] ring_read_data,

  output logic [7:0]  read_tag,
  output logic [63:0] read_data
);

  localparam logic [2:0] TAG_RING = 3'd4;

  logic        port_enable;
  logic        port_write;
  logic [8:0]  port_address;
  logic [63:0] port_write_data;
  logic [7:0]  port_tag;
  logic [7:0]  macro_tag;
  logic [63:0] macro_read_data;
  logic        reserved;

  // Slot 7 of a free-running count belongs to the ring
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= '0;
    end else begin
      slot <= slot + 3'd1;
    end
  end

  assign reserved = slot == 3'd7;

  // Fixed priority: beams, loads, reciprocal words, ring
  assign beam_grant = beam_request && !reserved;
  assign walk_grant = walk_request && !reserved && !beam_request;
  assign word_grant = word_request && !reserved && !beam_request && !walk_request;
  assign ring_grant = ring_request && !beam_grant && !walk_grant && !word_grant;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_enable <= 1'b0;
      port_write <= 1'b0;
      port_tag <= '0;
      macro_tag <= '0;
      read_tag <= '0;
    end else begin
      port_enable <= beam_grant || walk_grant || word_grant || ring_grant;
      port_write <= (word_grant && word_write) || (ring_grant && ring_write);
      if (beam_grant) begin
        port_tag <= beam_tag;
      end else if (walk_grant) begin
        port_tag <= walk_tag;
      end else if (word_grant && !word_write) begin
        port_tag <= word_tag;
      end else if (ring_grant && !ring_write) begin
        port_tag <= {TAG_RING, 5'd0};
      end else begin
        port_tag <= '0;
      end
      macro_tag <= port_tag;
      read_tag <= macro_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (beam_grant) begin
      port_address <= beam_address;
    end else if (walk_grant) begin
      port_address <= walk_address;
    end else if (word_grant) begin
      port_address <= word_address;
    end else begin
      port_address <= ring_address;
    end
    port_write_data <= word_grant ? word_write_data : ring_write_data;
  end

  abf_sram_512x64 u_sram (
    .clk(clk),
    .enable(port_enable),
    .write(port_write),
    .address(port_address),
    .write_data(port_write_data),
    .read_data(macro_read_data)
  );

  // Register every read at the macro pins
  always_ff @(posedge clk) begin
    read_data <= macro_read_data;
  end

  assign ring_read_valid = read_tag[7:5] == TAG_RING;
  assign ring_read_data = read_data;

endmodule
