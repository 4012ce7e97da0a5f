// vela-ABF top level

module abf (
  input  logic         clk_core,
  input  logic         clk_ring,
  input  logic         clk_wc,
  input  logic         rst_core_n,
  input  logic         rst_ring_n,
  input  logic         rst_wc_n,
  input  logic [127:0] snap_data,
  input  logic         snap_valid,
  input  logic         snap_first,
  input  logic         snap_ping_first,
  input  logic         snap_ping_last,
  output logic         snap_ready,
  output logic [63:0]  snd_data,
  output logic         snd_valid,
  output logic         snd_last,
  input  logic         snd_ready,
  input  logic [255:0] wc_in_data,
  input  logic         wc_in_valid,
  output logic [255:0] wc_out_data,
  output logic         wc_out_valid,
  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_first,
  input  logic         ring_in_valid,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_first,
  output logic         ring_out_valid,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [21:0]  scan_in,
  output logic [21:0]  scan_out
);

  logic             port_sync_n;
  logic             store_sync_n;
  logic             crossing_sync_n;
  logic             node_sync_n;
  logic             merge_sync_n;
  logic             sounding_sync_n;
  logic [3:0]       link_sync_n;
  logic             ring_sync_n;
  logic             wc_sync_n;
  logic             port_reset_n;
  logic             store_reset_n;
  logic             crossing_reset_n;
  logic             node_reset_n;
  logic             merge_reset_n;
  logic             sounding_reset_n;
  logic [3:0]       link_reset_n;
  logic             ring_reset_n;
  logic             wc_reset_n;

  logic             word_valid;
  logic [31:0]      word_data;
  logic [1:0]       word_index;
  logic             word_first;
  logic             word_ping_first;
  logic             word_ping_last;
  logic             store_open;

  logic             broadcast_valid;
  logic [6:0]       broadcast_index;
  logic [31:0]      broadcast_data;
  logic             broadcast_ping_first;
  logic             broadcast_ping_last;
  logic [15:0]      snap_errors;

  logic [3:0]       sample_valid;
  logic [3:0][6:0]  sample_index;
  logic [3:0][31:0] sample_data;
  logic [3:0]       sample_ping_first;
  logic [3:0]       sample_ping_last;
  logic [3:0]       engine_sample_ready;
  logic [3:0]       sample_ready;

  logic [3:0][63:0] engine_det_data;
  logic [3:0]       engine_det_valid;
  logic [3:0]       engine_det_last;
  logic [3:0][63:0] det_data;
  logic [3:0]       det_valid;
  logic [3:0]       det_last;
  logic [3:0]       merge_det_ready;
  logic [3:0]       det_ready;

  logic [7:0]       node_in_data;
  logic             node_in_first;
  logic             node_in_valid;
  logic [4:0][7:0]  hop_data;
  logic [4:0]       hop_first;
  logic [4:0]       hop_valid;
  logic [3:0][7:0]  cfg_data;
  logic [3:0]       cfg_first;
  logic [3:0]       cfg_valid;

  logic [15:0]      theta_start;
  logic [15:0]      theta_step;
  logic [31:0]      s0_min;
  logic [13:0]      window;
  logic             merge_busy;
  logic             ping_sent;

  // Synchronize the core reset in each region
  // Every region takes the pin through a synchronizer of its own, placed
  // among its flops, because one synchronizer cannot release the whole die
  // within a cycle. Copies may release one cycle apart. Every region leaves
  // reset idle and sends nothing to another within two cycles, so the spread
  // is never seen.
  abf_reset_sync u_reset_port (
    .clk(clk_core),
    .rst_async_n(rst_core_n),
    .rst_sync_n(port_sync_n)
  );

  abf_reset_sync u_reset_store (
    .clk(clk_core),
    .rst_async_n(rst_core_n),
    .rst_sync_n(store_sync_n)
  );

  abf_reset_sync u_reset_crossing (
    .clk(clk_core),
    .rst_async_n(rst_core_n),
    .rst_sync_n(crossing_sync_n)
  );

  abf_reset_sync u_reset_node (
    .clk(clk_core),
    .rst_async_n(rst_core_n),
    .rst_sync_n(node_sync_n)
  );

  abf_reset_sync u_reset_merge (
    .clk(clk_core),
    .rst_async_n(rst_core_n),
    .rst_sync_n(merge_sync_n)
  );

  abf_reset_sync u_reset_sounding (
    .clk(clk_core),
    .rst_async_n(rst_core_n),
    .rst_sync_n(sounding_sync_n)
  );

  for (genvar engine = 0; engine < 4; engine++) begin : g_link_reset
    abf_reset_sync u_reset (
      .clk(clk_core),
      .rst_async_n(rst_core_n),
      .rst_sync_n(link_sync_n[engine])
    );
  end

  // Synchronize the ring and bus resets
  abf_reset_sync u_reset_ring (
    .clk(clk_ring),
    .rst_async_n(rst_ring_n),
    .rst_sync_n(ring_sync_n)
  );

  abf_reset_sync u_reset_wc (
    .clk(clk_wc),
    .rst_async_n(rst_wc_n),
    .rst_sync_n(wc_sync_n)
  );

  // Take the resets straight from the pins in test mode, so that shifting
  // through a synchronizer never resets the chains
  assign port_reset_n = test_mode ? rst_core_n : port_sync_n;
  assign store_reset_n = test_mode ? rst_core_n : store_sync_n;
  assign crossing_reset_n = test_mode ? rst_core_n : crossing_sync_n;
  assign node_reset_n = test_mode ? rst_core_n : node_sync_n;
  assign merge_reset_n = test_mode ? rst_core_n : merge_sync_n;
  assign sounding_reset_n = test_mode ? rst_core_n : sounding_sync_n;
  assign link_reset_n = test_mode ? {4{rst_core_n}} : link_sync_n;
  assign ring_reset_n = test_mode ? rst_ring_n : ring_sync_n;
  assign wc_reset_n = test_mode ? rst_wc_n : wc_sync_n;

  // Scan chains are stitched by the flow
  // Each engine's chains enter from four of the scan inputs here, so that
  // synthesis keeps the connection. The flow brings their outputs out and
  // stitches the top's own chains.
  assign scan_out = '0;

  // Snapshots
  abf_snap_port u_snap_port (
    .clk(clk_core),
    .rst_n(port_reset_n),
    .snap_data(snap_data),
    .snap_valid(snap_valid),
    .snap_first(snap_first),
    .snap_ping_first(snap_ping_first),
    .snap_ping_last(snap_ping_last),
    .snap_ready(snap_ready),
    .word_valid(word_valid),
    .word_data(word_data),
    .word_index(word_index),
    .word_first(word_first),
    .word_ping_first(word_ping_first),
    .word_ping_last(word_ping_last),
    .store_open(store_open)
  );

  abf_snap_store u_snap_store (
    .clk(clk_core),
    .rst_n(store_reset_n),
    .word_valid(word_valid),
    .word_data(word_data),
    .word_index(word_index),
    .word_first(word_first),
    .word_ping_first(word_ping_first),
    .word_ping_last(word_ping_last),
    .store_open(store_open),
    .sample_ready(sample_ready),
    .sample_valid(broadcast_valid),
    .sample_index(broadcast_index),
    .sample_data(broadcast_data),
    .sample_ping_first(broadcast_ping_first),
    .sample_ping_last(broadcast_ping_last),
    .snap_errors(snap_errors)
  );

  // Ring ports, crossings and the top node
  abf_ring_if u_ring_if (
    .clk_ring(clk_ring),
    .rst_ring_n(ring_reset_n),
    .clk_core(clk_core),
    .rst_core_n(crossing_reset_n),
    .ring_in_data(ring_in_data),
    .ring_in_first(ring_in_first),
    .ring_in_valid(ring_in_valid),
    .ring_out_data(ring_out_data),
    .ring_out_first(ring_out_first),
    .ring_out_valid(ring_out_valid),
    .node_data(node_in_data),
    .node_first(node_in_first),
    .node_valid(node_in_valid),
    .return_data(hop_data[4]),
    .return_first(hop_first[4]),
    .return_valid(hop_valid[4])
  );

  abf_top_regs u_top_regs (
    .clk(clk_core),
    .rst_n(node_reset_n),
    .in_data(node_in_data),
    .in_first(node_in_first),
    .in_valid(node_in_valid),
    .out_data(hop_data[0]),
    .out_first(hop_first[0]),
    .out_valid(hop_valid[0]),
    .snap_errors(snap_errors),
    .merge_busy(merge_busy),
    .ping_sent(ping_sent),
    .theta_start(theta_start),
    .theta_step(theta_step),
    .s0_min(s0_min),
    .window(window)
  );

  // Registers between the top and each engine
  abf_engine_link u_link0 (
    .clk(clk_core),
    .rst_n(link_reset_n[0]),
    .broadcast_valid(broadcast_valid),
    .broadcast_index(broadcast_index),
    .broadcast_data(broadcast_data),
    .broadcast_ping_first(broadcast_ping_first),
    .broadcast_ping_last(broadcast_ping_last),
    .sample_valid(sample_valid[0]),
    .sample_index(sample_index[0]),
    .sample_data(sample_data[0]),
    .sample_ping_first(sample_ping_first[0]),
    .sample_ping_last(sample_ping_last[0]),
    .engine_sample_ready(engine_sample_ready[0]),
    .sample_ready(sample_ready[0]),
    .engine_det_data(engine_det_data[0]),
    .engine_det_valid(engine_det_valid[0]),
    .engine_det_last(engine_det_last[0]),
    .det_data(det_data[0]),
    .det_valid(det_valid[0]),
    .det_last(det_last[0]),
    .merge_det_ready(merge_det_ready[0]),
    .det_ready(det_ready[0]),
    .previous_data(hop_data[0]),
    .previous_first(hop_first[0]),
    .previous_valid(hop_valid[0]),
    .cfg_data(cfg_data[0]),
    .cfg_first(cfg_first[0]),
    .cfg_valid(cfg_valid[0])
  );

  abf_engine_link u_link1 (
    .clk(clk_core),
    .rst_n(link_reset_n[1]),
    .broadcast_valid(broadcast_valid),
    .broadcast_index(broadcast_index),
    .broadcast_data(broadcast_data),
    .broadcast_ping_first(broadcast_ping_first),
    .broadcast_ping_last(broadcast_ping_last),
    .sample_valid(sample_valid[1]),
    .sample_index(sample_index[1]),
    .sample_data(sample_data[1]),
    .sample_ping_first(sample_ping_first[1]),
    .sample_ping_last(sample_ping_last[1]),
    .engine_sample_ready(engine_sample_ready[1]),
    .sample_ready(sample_ready[1]),
    .engine_det_data(engine_det_data[1]),
    .engine_det_valid(engine_det_valid[1]),
    .engine_det_last(engine_det_last[1]),
    .det_data(det_data[1]),
    .det_valid(det_valid[1]),
    .det_last(det_last[1]),
    .merge_det_ready(merge_det_ready[1]),
    .det_ready(det_ready[1]),
    .previous_data(hop_data[1]),
    .previous_first(hop_first[1]),
    .previous_valid(hop_valid[1]),
    .cfg_data(cfg_data[1]),
    .cfg_first(cfg_first[1]),
    .cfg_valid(cfg_valid[1])
  );

  abf_engine_link u_link2 (
    .clk(clk_core),
    .rst_n(link_reset_n[2]),
    .broadcast_valid(broadcast_valid),
    .broadcast_index(broadcast_index),
    .broadcast_data(broadcast_data),
    .broadcast_ping_first(broadcast_ping_first),
    .broadcast_ping_last(broadcast_ping_last),
    .sample_valid(sample_valid[2]),
    .sample_index(sample_index[2]),
    .sample_data(sample_data[2]),
    .sample_ping_first(sample_ping_first[2]),
    .sample_ping_last(sample_ping_last[2]),
    .engine_sample_ready(engine_sample_ready[2]),
    .sample_ready(sample_ready[2]),
    .engine_det_data(engine_det_data[2]),
    .engine_det_valid(engine_det_valid[2]),
    .engine_det_last(engine_det_last[2]),
    .det_data(det_data[2]),
    .det_valid(det_valid[2]),
    .det_last(det_last[2]),
    .merge_det_ready(merge_det_ready[2]),
    .det_ready(det_ready[2]),
    .previous_data(hop_data[2]),
    .previous_first(hop_first[2]),
    .previous_valid(hop_valid[2]),
    .cfg_data(cfg_data[2]),
    .cfg_first(cfg_first[2]),
    .cfg_valid(cfg_valid[2])
  );

  abf_engine_link u_link3 (
    .clk(clk_core),
    .rst_n(link_reset_n[3]),
    .broadcast_valid(broadcast_valid),
    .broadcast_index(broadcast_index),
    .broadcast_data(broadcast_data),
    .broadcast_ping_first(broadcast_ping_first),
    .broadcast_ping_last(broadcast_ping_last),
    .sample_valid(sample_valid[3]),
    .sample_index(sample_index[3]),
    .sample_data(sample_data[3]),
    .sample_ping_first(sample_ping_first[3]),
    .sample_ping_last(sample_ping_last[3]),
    .engine_sample_ready(engine_sample_ready[3]),
    .sample_ready(sample_ready[3]),
    .engine_det_data(engine_det_data[3]),
    .engine_det_valid(engine_det_valid[3]),
    .engine_det_last(engine_det_last[3]),
    .det_data(det_data[3]),
    .det_valid(det_valid[3]),
    .det_last(det_last[3]),
    .merge_det_ready(merge_det_ready[3]),
    .det_ready(det_ready[3]),
    .previous_data(hop_data[3]),
    .previous_first(hop_first[3]),
    .previous_valid(hop_valid[3]),
    .cfg_data(cfg_data[3]),
    .cfg_first(cfg_first[3]),
    .cfg_valid(cfg_valid[3])
  );

  // Sector engines
  abf_engine u_engine0 (
    .clk_core(clk_core),
    .rst_core_n(link_reset_n[0]),
    .sector_id(2'd0),
    .sample_data(sample_data[0]),
    .sample_index(sample_index[0]),
    .sample_valid(sample_valid[0]),
    .sample_ping_first(sample_ping_first[0]),
    .sample_ping_last(sample_ping_last[0]),
    .sample_ready(engine_sample_ready[0]),
    .det_data(engine_det_data[0]),
    .det_valid(engine_det_valid[0]),
    .det_last(engine_det_last[0]),
    .det_ready(det_ready[0]),
    .cfg_in_data(cfg_data[0]),
    .cfg_in_first(cfg_first[0]),
    .cfg_in_valid(cfg_valid[0]),
    .cfg_out_data(hop_data[1]),
    .cfg_out_first(hop_first[1]),
    .cfg_out_valid(hop_valid[1]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[3:0]),
    .scan_out()
  );

  abf_engine u_engine1 (
    .clk_core(clk_core),
    .rst_core_n(link_reset_n[1]),
    .sector_id(2'd1),
    .sample_data(sample_data[1]),
    .sample_index(sample_index[1]),
    .sample_valid(sample_valid[1]),
    .sample_ping_first(sample_ping_first[1]),
    .sample_ping_last(sample_ping_last[1]),
    .sample_ready(engine_sample_ready[1]),
    .det_data(engine_det_data[1]),
    .det_valid(engine_det_valid[1]),
    .det_last(engine_det_last[1]),
    .det_ready(det_ready[1]),
    .cfg_in_data(cfg_data[1]),
    .cfg_in_first(cfg_first[1]),
    .cfg_in_valid(cfg_valid[1]),
    .cfg_out_data(hop_data[2]),
    .cfg_out_first(hop_first[2]),
    .cfg_out_valid(hop_valid[2]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[7:4]),
    .scan_out()
  );

  abf_engine u_engine2 (
    .clk_core(clk_core),
    .rst_core_n(link_reset_n[2]),
    .sector_id(2'd2),
    .sample_data(sample_data[2]),
    .sample_index(sample_index[2]),
    .sample_valid(sample_valid[2]),
    .sample_ping_first(sample_ping_first[2]),
    .sample_ping_last(sample_ping_last[2]),
    .sample_ready(engine_sample_ready[2]),
    .det_data(engine_det_data[2]),
    .det_valid(engine_det_valid[2]),
    .det_last(engine_det_last[2]),
    .det_ready(det_ready[2]),
    .cfg_in_data(cfg_data[2]),
    .cfg_in_first(cfg_first[2]),
    .cfg_in_valid(cfg_valid[2]),
    .cfg_out_data(hop_data[3]),
    .cfg_out_first(hop_first[3]),
    .cfg_out_valid(hop_valid[3]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[11:8]),
    .scan_out()
  );

  abf_engine u_engine3 (
    .clk_core(clk_core),
    .rst_core_n(link_reset_n[3]),
    .sector_id(2'd3),
    .sample_data(sample_data[3]),
    .sample_index(sample_index[3]),
    .sample_valid(sample_valid[3]),
    .sample_ping_first(sample_ping_first[3]),
    .sample_ping_last(sample_ping_last[3]),
    .sample_ready(engine_sample_ready[3]),
    .det_data(engine_det_data[3]),
    .det_valid(engine_det_valid[3]),
    .det_last(engine_det_last[3]),
    .det_ready(det_ready[3]),
    .cfg_in_data(cfg_data[3]),
    .cfg_in_first(cfg_first[3]),
    .cfg_in_valid(cfg_valid[3]),
    .cfg_out_data(hop_data[4]),
    .cfg_out_first(hop_first[4]),
    .cfg_out_valid(hop_valid[4]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[15:12]),
    .scan_out()
  );

  // Merge unit and soundings port
  abf_merge u_merge (
    .clk(clk_core),
    .rst_n(merge_reset_n),
    .buffer_rst_n(link_reset_n),
    .output_rst_n(sounding_reset_n),
    .test_mode(test_mode),
    .det_data(det_data),
    .det_valid(det_valid),
    .det_last(det_last),
    .det_ready(merge_det_ready),
    .snd_data(snd_data),
    .snd_valid(snd_valid),
    .snd_last(snd_last),
    .snd_ready(snd_ready),
    .theta_start(theta_start),
    .theta_step(theta_step),
    .s0_min(s0_min),
    .window(window),
    .busy(merge_busy),
    .ping_sent(ping_sent)
  );

  // Pass-through bus
  abf_wc_bus u_wc_bus (
    .clk(clk_wc),
    .rst_n(wc_reset_n),
    .in_data(wc_in_data),
    .in_valid(wc_in_valid),
    .out_data(wc_out_data),
    .out_valid(wc_out_valid)
  );

endmodule
