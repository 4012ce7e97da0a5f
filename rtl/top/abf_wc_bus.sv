// Pass-through bus stages

module abf_wc_bus (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [255:0] in_data,
  input  logic         in_valid,
  output logic [255:0] out_data,
  output logic         out_valid
);

  logic [255:0] south_data;
  logic         south_valid;
  logic [255:0] north_data;
  logic         north_valid;

  // Stage at the south end of the spine
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      south_data <= '0;
      south_valid <= 1'b0;
    end else begin
      south_data <= in_data;
      south_valid <= in_valid;
    end
  end

  // Stage at the north end
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      north_data <= '0;
      north_valid <= 1'b0;
    end else begin
      north_data <= south_data;
      north_valid <= south_valid;
    end
  end

  assign out_data = north_data;
  assign out_valid = north_valid;

endmodule
