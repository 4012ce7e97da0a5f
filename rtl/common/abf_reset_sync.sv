// Reset synchronizer

module abf_reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  output logic rst_sync_n
);

  logic stage1;

  // Assert at once, release after two edges of clk. Keep every copy, because
  // synthesis would otherwise merge the copies that each region of the die
  // takes from one reset pin.
  (* keep *)
  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      stage1 <= 1'b0;
      rst_sync_n <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      rst_sync_n <= stage1;
    end
  end

endmodule
