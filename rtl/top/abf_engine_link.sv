// Registers toward one engine

module abf_engine_link (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        broadcast_valid,
  input  logic [6:0]  broadcast_index,
  input  logic [31:0] broadcast_data,
  input  logic        broadcast_ping_first,
  input  logic        broadcast_ping_last,
  output logic        sample_valid,
  output logic [6:0]  sample_index,
  output logic [31:0] sample_data,
  output logic        sample_ping_first,
  output logic        sample_ping_last,
  input  logic        engine_sample_ready,
  output logic        sample_ready,
  input  logic [63:0] engine_det_data,
  input  logic        engine_det_valid,
  input  logic        engine_det_last,
  output logic [63:0] det_data,
  output logic        det_valid,
  output logic        det_last,
  input  logic        merge_det_ready,
  output logic        det_ready,
  input  logic [7:0]  previous_data,
  input  logic        previous_first,
  input  logic        previous_valid,
  output logic [7:0]  cfg_data,
  output logic        cfg_first,
  output logic        cfg_valid
);

  // Copy the broadcast for this engine alone. The copies of all four links
  // are equal, and without the keep synthesis merges them into one register
  // that drives engines on both sides of the die.
  (* keep *)
  always_ff @(posedge clk) begin
    sample_index <= broadcast_index;
    sample_data <= broadcast_data;
  end

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      sample_ping_first <= 1'b0;
      sample_ping_last <= 1'b0;
    end else begin
      sample_valid <= broadcast_valid;
      sample_ping_first <= broadcast_ping_first;
      sample_ping_last <= broadcast_ping_last;
    end
  end

  // Register the wide fields, which need no reset
  always_ff @(posedge clk) begin
    det_data <= engine_det_data;
    cfg_data <= previous_data;
  end

  // Register the controls
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_ready <= 1'b0;
      det_valid <= 1'b0;
      det_last <= 1'b0;
      det_ready <= 1'b0;
      cfg_first <= 1'b0;
      cfg_valid <= 1'b0;
    end else begin
      sample_ready <= engine_sample_ready;
      det_valid <= engine_det_valid;
      det_last <= engine_det_last;
      det_ready <= merge_det_ready;
      cfg_first <= previous_first;
      cfg_valid <= previous_valid;
    end
  end

endmodule
