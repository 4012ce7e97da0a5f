// Engine detection record testbench

`timescale 1ns/1ps

module abf_engine_records_tb;

  localparam int BEATS_MAX = 4096;
  localparam int FRAMES_MAX = 2048;
  localparam int RECORDS_MAX = 8192;
  localparam int BEATS_PER_SNAPSHOT = 24;
  localparam int WORDS_PER_PING = 192;
  localparam int BYTE_SPACING = 6;

  // Bits 63:62 of a record word give its number, 0 to 2, so no word reads all ones
  localparam logic [63:0] UNSET = '1;

  string case_name = "workload";
  int engine = 0;

  `include "abf_engine_dut.svh"

  int error_count = 0;

  function automatic void fail(string message);
    error_count++;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic void note(string message);
    $display("abf_engine_records_tb %0.1f us: %s", $realtime / 1000.0, message);
  endfunction

  // Watchdog
  initial begin
    #(3.0e6);
    fail("watchdog: still running after 3 ms");
    $finish;
  end

  // Case files
  logic [31:0] case_meta [4];
  logic [130:0] case_beats [BEATS_MAX];
  logic [95:0] case_frames [FRAMES_MAX];
  logic [63:0] case_records [RECORDS_MAX];
  int beat_count;
  int frame_count;
  int record_count;

  task automatic load_case();
    string folder;
    folder = {"tests/cases/", case_name, "/"};
    for (int i = 0; i < 4; i++) case_meta[i] = 32'hFFFFFFFF;
    for (int i = 0; i < RECORDS_MAX; i++) case_records[i] = UNSET;
    $readmemh({folder, "meta.hex"}, case_meta);
    beat_count = int'(case_meta[0]);
    frame_count = int'(case_meta[1]);
    record_count = WORDS_PER_PING * int'(case_meta[3]);
    if (case_meta[0] == 32'hFFFFFFFF || beat_count > BEATS_MAX || frame_count > FRAMES_MAX || record_count > RECORDS_MAX) begin
      fail($sformatf("case %s: meta.hex is missing or too large", case_name));
      $finish;
    end
    $readmemh({folder, "beats.hex"}, case_beats);
    $readmemh({folder, "config.hex"}, case_frames);
    $readmemh({folder, $sformatf("records_e%0d.hex", engine)}, case_records);

    // Hold the record file to the ping count of meta.hex
    if (record_count == 0 || case_records[record_count - 1] === UNSET || case_records[record_count] !== UNSET) begin
      fail($sformatf("case %s: records_e%0d.hex does not hold %0d words", case_name, engine, record_count));
      $finish;
    end
    note($sformatf("case %s, engine %0d: %0d beats, %0d frames, %0d record words", case_name, engine, beat_count, frame_count, record_count));
  endtask

  // Ring bytes, one every few cycles as the ring rate allows
  task automatic send_byte(logic [7:0] data, bit first);
    @(negedge clk_core);
    cfg_in_valid = 1'b1;
    cfg_in_first = first;
    cfg_in_data = data;
    @(negedge clk_core);
    cfg_in_valid = 1'b0;
    cfg_in_first = 1'b0;
    repeat (BYTE_SPACING - 2) @(negedge clk_core);
  endtask

  // Send the frames for this engine's node and skip the others
  task automatic send_config();
    int sent;
    sent = 0;
    for (int i = 0; i < frame_count; i++) begin
      logic [95:0] frame;
      logic [1:0] command;
      int length;
      frame = case_frames[i];
      command = frame[95:94];
      if (int'(frame[93:91]) != 1 + engine) continue;
      length = command == 2'd2 ? 11 : command == 2'd3 ? 3 : 7;
      send_byte(frame[95:88], 1'b1);
      send_byte(frame[87:80], 1'b0);
      send_byte(frame[79:72], 1'b0);
      for (int b = 3; b < length; b++) begin
        if (command == 2'd2) send_byte(frame[63 - 8 * (b - 3) -: 8], 1'b0);
        else send_byte(frame[31 - 8 * (b - 3) -: 8], 1'b0);
      end
      sent++;
    end
    note($sformatf("%0d frames sent to node %0d", sent, 1 + engine));
  endtask

  // Registered copy of sample_ready, as the top keeps it
  logic ready_seen = 1'b0;

  always @(posedge clk_core) ready_seen <= sample_ready === 1'b1;

  // Broadcast one snapshot from 24 beats, words 0 to 95 without a gap
  task automatic broadcast(int first_beat);
    logic [130:0] head;
    head = case_beats[first_beat];
    @(negedge clk_core);
    while (!ready_seen) @(negedge clk_core);
    for (int word = 0; word < 4 * BEATS_PER_SNAPSHOT; word++) begin
      sample_valid = 1'b1;
      sample_index = 7'(word);
      sample_data = case_beats[first_beat + word / 4][32 * (word % 4) +: 32];
      sample_ping_first = head[129];
      sample_ping_last = head[130];
      @(negedge clk_core);
    end
    sample_valid = 1'b0;
    sample_data = '0;
    sample_ping_first = 1'b0;
    sample_ping_last = 1'b0;
  endtask

  // Compare every record word with the model's
  int records_checked = 0;
  int records_wrong = 0;

  always @(posedge clk_core) begin
    if (rst_core_n && det_valid === 1'b1) begin
      logic expected_last;
      if (records_checked >= record_count) begin
        fail($sformatf("record word %h beyond the %0d expected", det_data, record_count));
      end else begin
        expected_last = (records_checked % WORDS_PER_PING) == WORDS_PER_PING - 1;
        if (det_data !== case_records[records_checked] || det_last !== expected_last) begin
          records_wrong++;
          if (records_wrong <= 10) begin
            fail($sformatf("ping %0d beam %0d word %0d: expected %h last %0d, seen %h last %0d",
                           records_checked / WORDS_PER_PING, (records_checked % WORDS_PER_PING) / 3, records_checked % 3,
                           case_records[records_checked], expected_last, det_data, det_last));
          end
        end
        records_checked++;
        if (records_checked % WORDS_PER_PING == 0) begin
          note($sformatf("ping %0d: %0d record words checked, %0d wrong so far", records_checked / WORDS_PER_PING - 1,
                         WORDS_PER_PING, records_wrong));
        end
      end
    end
  end

  initial begin
    int snapshots;
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("engine=%d", engine));
    sector_id = 2'(engine);
    note($sformatf("clk_core period %0.3f ns", core_period));
    load_case();

    #(500.0);
    rst_core_n = 1'b1;
    repeat (10) @(negedge clk_core);

    // Configure the engine and wait for its norm pass
    send_config();
    repeat (50) @(negedge clk_core);
    while (sample_ready !== 1'b1) @(negedge clk_core);
    note("norm pass done");

    // Send the snapshots back to back
    snapshots = 0;
    for (int beat = 0; beat < beat_count; beat += BEATS_PER_SNAPSHOT) begin
      if (!case_beats[beat][128] || beat + BEATS_PER_SNAPSHOT > beat_count) begin
        fail($sformatf("case %s: beat %0d does not start a whole snapshot, which this bench does not frame", case_name, beat));
        $finish;
      end
      for (int other = beat + 1; other < beat + BEATS_PER_SNAPSHOT; other++) begin
        if (case_beats[other][128]) begin
          fail($sformatf("case %s: snapshot at beat %0d is cut short", case_name, beat));
          $finish;
        end
      end
      broadcast(beat);
      snapshots++;
    end
    note($sformatf("%0d snapshots sent", snapshots));

    // Wait for the last ping's records
    for (int cycle = 0; cycle < 200000 && records_checked < record_count; cycle++) @(negedge clk_core);
    repeat (100) @(negedge clk_core);
    note($sformatf("%0d of %0d record words seen, %0d wrong", records_checked, record_count, records_wrong));
    if (records_checked != record_count) fail($sformatf("%0d record words seen, %0d expected", records_checked, record_count));
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  end

endmodule
