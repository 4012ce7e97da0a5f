// Inverse covariance SRAM and its port

module abf_engine_covariance (
  input  logic        clk,
  input  logic        rst_n,

  // Initialisation, pass 1 and the denominators
  input  logic        walk_request,
  input  logic        walk_write,
  input  logic [7:0]  walk_address,
  input  logic [47:0] walk_write_data,

  // Pass 2
  input  logic        update_request,
  input  logic        update_write,
  input  logic [7:0]  update_address,
  input  logic [47:0] update_write_data,

  output logic [47:0] read_data
);

  logic        port_enable;
  logic        port_write;
  logic [7:0]  port_address;
  logic [47:0] port_write_data;
  logic [47:0] macro_read_data;

  // The sequencer never gives both users the port at once
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_enable <= 1'b0;
      port_write <= 1'b0;
    end else begin
      port_enable <= walk_request || update_request;
      port_write <= (walk_request && walk_write) || (update_request && update_write);
    end
  end

  always_ff @(posedge clk) begin
    if (update_request) begin
      port_address <= update_address;
      port_write_data <= update_write_data;
    end else begin
      port_address <= walk_address;
      port_write_data <= walk_write_data;
    end
  end

  abf_sram_256x48 u_sram (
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

endmodule
