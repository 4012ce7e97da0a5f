// Two-stage synchronizer

module abf_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] in_async,
  output logic [WIDTH-1:0] out_sync
);

  logic [WIDTH-1:0] stage1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= '0;
      out_sync <= '0;
    end else begin
      stage1 <= in_async;
      out_sync <= stage1;
    end
  end

endmodule
