// Engine reset testbench

`timescale 1ns/1ps

module abf_engine_reset_tb;

  localparam real RESET_LENGTH = 500.0;
  localparam int EPISODES = 16;

  `include "abf_engine_dut.svh"

  int error_count = 0;
  bit released = 1'b0;
  bit streaming = 1'b0;
  longint bytes_out = 0;

  function automatic void fail(string message);
    error_count++;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic void note(string message);
    $display("abf_engine_reset_tb %0.1f us: %s", $realtime / 1000.0, message);
  endfunction

  function automatic bit outputs_quiet();
    return sample_ready === 1'b0 && det_valid === 1'b0 && cfg_out_valid === 1'b0;
  endfunction

  // Watchdog
  initial begin
    #(2.0e6);
    fail("watchdog: still running after 2 ms");
    $finish;
  end

  // Stream read frames for node 7, which no engine owns, so that every byte is passed on
  int frame_byte = 0;

  always @(negedge clk_core) begin
    if (streaming) begin
      cfg_in_valid = 1'b1;
      cfg_in_first = (frame_byte == 0);
      cfg_in_data = (frame_byte == 0) ? {2'd1, 3'd7, 3'b000} : 8'($urandom);
      frame_byte = (frame_byte + 1) % 7;
    end else begin
      cfg_in_valid = 1'b0;
      cfg_in_first = 1'($urandom);
      cfg_in_data = 8'($urandom);
      frame_byte = 0;
    end
  end

  // Check the ports at every edge of the reset, once the first release has been seen
  always @(posedge clk_core) begin
    if (rst_core_n) begin
      released <= 1'b1;
      if (cfg_out_valid === 1'b1) bytes_out++;
    end else if (released) begin
      if (!outputs_quiet()) begin
        fail($sformatf("engine ports active at an edge in reset (sample_ready %b, det_valid %b, cfg_out_valid %b)",
                       sample_ready, det_valid, cfg_out_valid));
      end
    end
  end

  // Assert the reset between edges while an output is high, and see the ports fall before the next edge
  task automatic reset_episode(int episode);
    bit ring;
    string busy;
    real phase;
    longint waited;
    ring = episode % 2 == 1;
    busy = ring ? "cfg_out_valid" : "sample_ready";
    streaming = ring;
    waited = 0;
    repeat ($urandom_range(20, 200)) @(negedge clk_core);
    while (!(ring ? cfg_out_valid === 1'b1 : sample_ready === 1'b1) && waited < 2000) begin
      @(negedge clk_core);
      waited++;
    end
    if (waited >= 2000) begin
      fail($sformatf("episode %0d: %s never rose", episode, busy));
      return;
    end
    phase = $urandom_range(0, 2000) / 1000.0;
    #(phase);
    note($sformatf("episode %0d: core reset with %s high, %0.3f ns after the falling edge", episode, busy, phase));
    rst_core_n = 1'b0;
    #(0.5);
    if (!outputs_quiet()) begin
      fail($sformatf("episode %0d: engine ports still active 0.5 ns into the reset (sample_ready %b, det_valid %b, cfg_out_valid %b)",
                     episode, sample_ready, det_valid, cfg_out_valid));
    end
    streaming = 1'b0;
    #(RESET_LENGTH + $urandom_range(0, 9999) / 1000.0);
    rst_core_n = 1'b1;

    // The engine must come back and offer to take a snapshot
    waited = 0;
    while (sample_ready !== 1'b1 && waited < 2000) begin
      @(negedge clk_core);
      waited++;
    end
    if (sample_ready !== 1'b1) fail($sformatf("episode %0d: sample_ready did not rise after the release", episode));
  endtask

  initial begin
    sector_id = 2'd1;
    note($sformatf("clk_core period %0.3f ns", core_period));
    #(RESET_LENGTH + 41.9);
    rst_core_n = 1'b1;
    for (int episode = 0; episode < EPISODES; episode++) reset_episode(episode);
    repeat (100) @(negedge clk_core);
    note($sformatf("%0d resets, %0d ring bytes passed on", EPISODES, bytes_out));
    if (bytes_out == 0) fail("no ring byte was passed on, so the ring episodes checked nothing");
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  end

endmodule
