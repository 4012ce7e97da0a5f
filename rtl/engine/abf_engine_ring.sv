// Engine ring node and registers

module abf_engine_ring #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  sector_id,
  input  logic [7:0]  cfg_in_data,
  input  logic        cfg_in_first,
  input  logic        cfg_in_valid,
  output logic [7:0]  cfg_out_data,
  output logic        cfg_out_first,
  output logic        cfg_out_valid,
  output logic [15:0] lambda,
  output logic [16:0] mu,
  output logic [7:0]  delta,
  output logic [4:0]  init_shift,
  output logic        norm_start,
  input  logic        status_norm_busy,
  input  logic        status_hold,
  input  logic        status_busy,
  output logic        steer_request,
  output logic        steer_write,
  output logic [8:0]  steer_address,
  output logic [63:0] steer_write_data,
  input  logic        steer_grant,
  input  logic [63:0] steer_read_data,
  input  logic        steer_read_valid
);

  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_LAMBDA = 16'h0004;
  localparam logic [15:0] ADDRESS_MU = 16'h0008;
  localparam logic [15:0] ADDRESS_DELTA = 16'h000C;
  localparam logic [15:0] ADDRESS_INIT_SHIFT = 16'h0010;
  localparam logic [15:0] ADDRESS_CONTROL = 16'h0014;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0018;
  localparam logic [15:0] ADDRESS_SRAM_RDATA_HI = 16'h001C;
  localparam logic [15:0] ADDRESS_SRAM_RDATA_LO = 16'h0020;

  localparam logic [31:0] ID_BASE = 32'h0ABE_0000 + 32'(16 * LANES);
  localparam logic [15:0] LAMBDA_MIN = 16'h8000;
  localparam logic [4:0]  INIT_SHIFT_MAX = 5'd22;
  localparam int          STEERING_WORDS = 512;

  logic [7:0]  port_data;
  logic        port_first;
  logic        port_valid;

  logic        reg_write;
  logic [15:0] reg_address;
  logic [31:0] reg_read_data;

  // Reads need no pulse here, and no register is wider than 17 bits
  /* verilator lint_off UNUSEDSIGNAL */
  logic        reg_read;
  logic [31:0] reg_write_data;
  /* verilator lint_on UNUSEDSIGNAL */

  logic        sram_write;
  logic        sram_read;
  logic [15:0] sram_address;
  logic [63:0] sram_write_data;

  logic        sram_in_range;
  logic [63:0] sram_read_word;

  // Register the input port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_data <= '0;
      port_first <= 1'b0;
      port_valid <= 1'b0;
    end else begin
      port_data <= cfg_in_data;
      port_first <= cfg_in_first;
      port_valid <= cfg_in_valid;
    end
  end

  abf_ring_node #(
    .REGISTERS(9)
  ) u_node (
    .clk(clk),
    .rst_n(rst_n),
    .node_id(3'd1 + {1'b0, sector_id}),
    .in_data(port_data),
    .in_first(port_first),
    .in_valid(port_valid),
    .out_data(cfg_out_data),
    .out_first(cfg_out_first),
    .out_valid(cfg_out_valid),
    .reg_write(reg_write),
    .reg_read(reg_read),
    .reg_address(reg_address),
    .reg_write_data(reg_write_data),
    .reg_read_data(reg_read_data),
    .sram_write(sram_write),
    .sram_read(sram_read),
    .sram_address(sram_address),
    .sram_write_data(sram_write_data)
  );

  // Multiplex the register reads from the port register while byte 2 is in it
  // Decode the registered byte, never the input pins, because the input delay
  // leaves too little of the cycle for the decode.
  logic [15:0] read_address;

  assign read_address = {reg_address[15:8], port_data};

  always_comb begin
    case (read_address)
      ADDRESS_ID: reg_read_data = ID_BASE | {30'b0, sector_id};
      ADDRESS_LAMBDA: reg_read_data = {16'b0, lambda};
      ADDRESS_MU: reg_read_data = {15'b0, mu};
      ADDRESS_DELTA: reg_read_data = {24'b0, delta};
      ADDRESS_INIT_SHIFT: reg_read_data = {27'b0, init_shift};
      ADDRESS_STATUS: reg_read_data = {29'b0, status_busy, status_hold, status_norm_busy};
      ADDRESS_SRAM_RDATA_HI: reg_read_data = sram_read_word[63:32];
      ADDRESS_SRAM_RDATA_LO: reg_read_data = sram_read_word[31:0];
      default: reg_read_data = '0;
    endcase
  end

  // Decode register writes into flops, and apply them a cycle later
  // The node decodes a write straight from the port registers at the pins.
  logic        write_lambda;
  logic        write_mu;
  logic        write_delta;
  logic        write_init_shift;
  logic        write_control;
  logic [16:0] write_value;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_lambda <= 1'b0;
      write_mu <= 1'b0;
      write_delta <= 1'b0;
      write_init_shift <= 1'b0;
      write_control <= 1'b0;
    end else begin
      write_lambda <= reg_write && reg_address == ADDRESS_LAMBDA;
      write_mu <= reg_write && reg_address == ADDRESS_MU;
      write_delta <= reg_write && reg_address == ADDRESS_DELTA;
      write_init_shift <= reg_write && reg_address == ADDRESS_INIT_SHIFT;
      write_control <= reg_write && reg_address == ADDRESS_CONTROL;
    end
  end

  always_ff @(posedge clk) begin
    write_value <= reg_write_data[16:0];
  end

  // Write the configuration registers, with their clamps
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lambda <= 16'd64881;
      mu <= 17'd66198;
      delta <= 8'd1;
      init_shift <= 5'd16;
    end else begin
      if (write_lambda) begin
        lambda <= (write_value[15:0] < LAMBDA_MIN) ? LAMBDA_MIN : write_value[15:0];
      end
      if (write_mu) begin
        mu <= write_value;
      end
      if (write_delta) begin
        delta <= write_value[7:0];
      end
      if (write_init_shift) begin
        init_shift <= (write_value[4:0] > INIT_SHIFT_MAX) ? INIT_SHIFT_MAX : write_value[4:0];
      end
    end
  end

  // Start the norm pass
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      norm_start <= 1'b0;
    end else begin
      norm_start <= write_control && write_value[0];
    end
  end

  // Queue a steering access until the sequencer grants the port
  assign sram_in_range = 32'(sram_address) < STEERING_WORDS;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      steer_request <= 1'b0;
      steer_write <= 1'b0;
      steer_address <= '0;
      steer_write_data <= '0;
    end else if ((sram_write || sram_read) && sram_in_range) begin
      steer_request <= 1'b1;
      steer_write <= sram_write;
      steer_address <= sram_address[8:0];
    end else if (steer_grant) begin
      steer_request <= 1'b0;
    end
  end

  // Follow the node's data while no access waits, so that the write data
  // needs no decode. A second access never comes before the first is done.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      steer_write_data <= '0;
    end else if (!steer_request) begin
      steer_write_data <= sram_write_data;
    end
  end

  // Keep the word of the last ring read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_read_word <= '0;
    end else if (steer_read_valid) begin
      sram_read_word <= steer_read_data;
    end
  end

endmodule
