// Top ring node and registers

module abf_top_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [7:0]  in_data,
  input  logic        in_first,
  input  logic        in_valid,
  output logic [7:0]  out_data,
  output logic        out_first,
  output logic        out_valid,
  input  logic [15:0] snap_errors,
  input  logic        merge_busy,
  input  logic        ping_sent,
  output logic [15:0] theta_start,
  output logic [15:0] theta_step,
  output logic [31:0] s0_min,
  output logic [13:0] window
);

  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_THETA_START = 16'h0004;
  localparam logic [15:0] ADDRESS_THETA_STEP = 16'h0008;
  localparam logic [15:0] ADDRESS_S0_MIN = 16'h000C;
  localparam logic [15:0] ADDRESS_WINDOW = 16'h0010;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0014;
  localparam logic [15:0] ADDRESS_PING_COUNT = 16'h0018;

  localparam logic [31:0] ID_VALUE = 32'h0ABF_0001;

  logic        reg_write;
  logic [15:0] reg_address;
  logic [31:0] reg_write_data;
  logic [31:0] reg_read_data;

  logic [15:0] status_errors;
  logic        status_busy;
  logic        ping_seen;
  logic [31:0] ping_count;

  // The top ignores SRAM commands
  abf_ring_node #(
    .REGISTERS(7)
  ) u_node (
    .clk(clk),
    .rst_n(rst_n),
    .node_id(3'd0),
    .in_data(in_data),
    .in_first(in_first),
    .in_valid(in_valid),
    .out_data(out_data),
    .out_first(out_first),
    .out_valid(out_valid),
    .reg_write(reg_write),
    .reg_read(),
    .reg_address(reg_address),
    .reg_write_data(reg_write_data),
    .reg_read_data(reg_read_data),
    .sram_write(),
    .sram_read(),
    .sram_address(),
    .sram_write_data()
  );

  // Read multiplexer
  always_comb begin
    case (reg_address)
      ADDRESS_ID: reg_read_data = ID_VALUE;
      ADDRESS_THETA_START: reg_read_data = {16'b0, theta_start};
      ADDRESS_THETA_STEP: reg_read_data = {16'b0, theta_step};
      ADDRESS_S0_MIN: reg_read_data = s0_min;
      ADDRESS_WINDOW: reg_read_data = {18'b0, window};
      ADDRESS_STATUS: reg_read_data = {15'b0, status_busy, status_errors};
      ADDRESS_PING_COUNT: reg_read_data = ping_count;
      default: reg_read_data = '0;
    endcase
  end

  // Configuration registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      theta_start <= 16'hD555;
      theta_step <= 16'h0055;
      s0_min <= 32'h0000_0100;
      window <= 14'h0010;
    end else if (reg_write) begin
      case (reg_address)
        ADDRESS_THETA_START: theta_start <= reg_write_data[15:0];
        ADDRESS_THETA_STEP: theta_step <= reg_write_data[15:0];
        ADDRESS_S0_MIN: s0_min <= reg_write_data;
        ADDRESS_WINDOW: window <= reg_write_data[13:0];
        default: ;
      endcase
    end
  end

  // Register the status inputs, because the store and the merge sit far
  // from the north end. A read sees them one cycle late.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_errors <= '0;
      status_busy <= 1'b0;
      ping_seen <= 1'b0;
      ping_count <= '0;
    end else begin
      status_errors <= snap_errors;
      status_busy <= merge_busy;
      ping_seen <= ping_sent;
      ping_count <= ping_count + 32'(ping_seen);
    end
  end

endmodule
