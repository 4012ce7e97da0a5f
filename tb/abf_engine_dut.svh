// Engine under test

  `include "abf_core_clock.svh"

  logic rst_core_n = 1'b0;
  logic [1:0] sector_id = '0;

  logic [31:0] sample_data = '0;
  logic [6:0] sample_index = '0;
  logic sample_valid = 1'b0;
  logic sample_ping_first = 1'b0;
  logic sample_ping_last = 1'b0;
  wire sample_ready;
  wire [63:0] det_data;
  wire det_valid;
  wire det_last;
  logic det_ready = 1'b1;
  logic [7:0] cfg_in_data = '0;
  logic cfg_in_first = 1'b0;
  logic cfg_in_valid = 1'b0;
  wire [7:0] cfg_out_data;
  wire cfg_out_first;
  wire cfg_out_valid;
  wire [3:0] scan_out;

  abf_engine dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .sector_id(sector_id),
    .sample_data(sample_data),
    .sample_index(sample_index),
    .sample_valid(sample_valid),
    .sample_ping_first(sample_ping_first),
    .sample_ping_last(sample_ping_last),
    .sample_ready(sample_ready),
    .det_data(det_data),
    .det_valid(det_valid),
    .det_last(det_last),
    .det_ready(det_ready),
    .cfg_in_data(cfg_in_data),
    .cfg_in_first(cfg_in_first),
    .cfg_in_valid(cfg_in_valid),
    .cfg_out_data(cfg_out_data),
    .cfg_out_first(cfg_out_first),
    .cfg_out_valid(cfg_out_valid),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(4'd0),
    .scan_out(scan_out)
  );
