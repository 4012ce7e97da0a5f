// Register ring node

module abf_ring_node #(
  // Registers sit at 0, 4, 8 and on. A read of any other address passes unchanged.
  parameter int REGISTERS = 7
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [2:0]  node_id,
  input  logic [7:0]  in_data,
  input  logic        in_first,
  input  logic        in_valid,
  output logic [7:0]  out_data,
  output logic        out_first,
  output logic        out_valid,
  output logic        reg_write,
  output logic        reg_read,
  output logic [15:0] reg_address,
  output logic [31:0] reg_write_data,
  input  logic [31:0] reg_read_data,
  output logic        sram_write,
  output logic        sram_read,
  output logic [15:0] sram_address,
  output logic [63:0] sram_write_data
);

  localparam logic [1:0] COMMAND_REGISTER_WRITE = 2'd0;
  localparam logic [1:0] COMMAND_REGISTER_READ = 2'd1;
  localparam logic [1:0] COMMAND_SRAM_WRITE = 2'd2;
  localparam logic [1:0] COMMAND_SRAM_READ = 2'd3;

  // Stop counting past the longest frame
  localparam logic [3:0] INDEX_PAST_END = 4'd11;

  logic        framed;
  logic [3:0]  byte_index;
  logic [1:0]  command;
  logic        addressed;
  logic [7:0]  address_high;
  logic [7:0]  address_low;
  logic [55:0] data_bytes;
  logic        replacing;
  logic [31:0] read_value;

  logic        start_byte;
  logic        frame_byte;
  logic        known_register;
  logic        replace_byte;

  // Classify the incoming byte
  assign start_byte = in_valid && in_first;
  assign frame_byte = in_valid && !in_first && framed;

  // Decode commands on their action byte
  assign reg_write = frame_byte && addressed && command == COMMAND_REGISTER_WRITE && byte_index == 4'd6;
  assign reg_read = frame_byte && addressed && command == COMMAND_REGISTER_READ && byte_index == 4'd2;
  assign sram_write = frame_byte && addressed && command == COMMAND_SRAM_WRITE && byte_index == 4'd10;
  assign sram_read = frame_byte && addressed && command == COMMAND_SRAM_READ && byte_index == 4'd2;

  // Take the low address byte straight from the input while it arrives
  assign reg_address = {address_high, (byte_index == 4'd2) ? in_data : address_low};
  assign sram_address = reg_address;
  assign reg_write_data = {data_bytes[23:0], in_data};
  assign sram_write_data = {data_bytes, in_data};

  assign known_register = reg_address[1:0] == 2'b00 && 32'(reg_address[15:2]) < REGISTERS;
  assign replace_byte = frame_byte && replacing && byte_index >= 4'd3 && byte_index <= 4'd6;

  // Track the frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      framed <= 1'b0;
      byte_index <= '0;
      command <= '0;
      addressed <= 1'b0;
    end else if (start_byte) begin
      framed <= 1'b1;
      byte_index <= 4'd1;
      command <= in_data[7:6];
      addressed <= in_data[5:3] == node_id;
    end else if (frame_byte && byte_index != INDEX_PAST_END) begin
      byte_index <= byte_index + 4'd1;
    end
  end

  // Collect address and data bytes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      address_high <= '0;
      address_low <= '0;
      data_bytes <= '0;
    end else if (frame_byte) begin
      if (byte_index == 4'd1) begin
        address_high <= in_data;
      end
      if (byte_index == 4'd2) begin
        address_low <= in_data;
      end
      data_bytes <= {data_bytes[47:0], in_data};
    end
  end

  // Sample the read value when byte 2 arrives
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      replacing <= 1'b0;
      read_value <= '0;
    end else if (start_byte) begin
      replacing <= 1'b0;
    end else if (reg_read) begin
      replacing <= known_register;
      read_value <= reg_read_data;
    end else if (replace_byte) begin
      read_value <= {read_value[23:0], 8'h00};
    end
  end

  // Forward every byte one cycle later
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
      out_data <= '0;
    end else begin
      out_valid <= start_byte || frame_byte;
      out_first <= start_byte;
      if (in_valid) begin
        out_data <= replace_byte ? read_value[31:24] : in_data;
      end
    end
  end

endmodule
