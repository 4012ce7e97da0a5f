// Engine detection record testbench

`timescale 1ns/1ps

module abf_engine_records_tb;

  localparam int BEATS_MAX = 4096;
  localparam int FRAMES_MAX = 2048;
  localparam int RECORDS_MAX = 8192;
  localparam int BEATS_PER_SNAPSHOT = 24;
  localparam int WORDS_PER_PING = 192;
  localparam int BYTE_SPACING = 6;
  localparam int BUFFER_PLACES = 16;
  localparam int READY_PLACES = 8;
  localparam int READY_WAIT = 20000;
  localparam logic [15:0] CONTROL = 16'h0014;
  localparam logic [15:0] STATUS = 16'h0018;

  // Bits 63:62 of a record word give its number, 0 to 2, so no word reads all ones
  localparam logic [63:0] UNSET = '1;

  string test_name = "records";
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

  longint cycle = 0;

  always @(posedge clk_core) cycle++;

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
  longint byte_cycle = 0;

  task automatic send_byte(logic [7:0] data, bit first);
    @(negedge clk_core);
    cfg_in_valid = 1'b1;
    cfg_in_first = first;
    cfg_in_data = data;
    byte_cycle = cycle;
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

  // Register frames for this engine's node
  task automatic send_register_frame(logic [1:0] command, logic [15:0] address, logic [31:0] data);
    send_byte({command, 3'(1 + engine), 3'b000}, 1'b1);
    send_byte(address[15:8], 1'b0);
    send_byte(address[7:0], 1'b0);
    for (int b = 0; b < 4; b++) send_byte(data[31 - 8 * b -: 8], 1'b0);
  endtask

  // Collect the data bytes of read frames as they leave the engine
  int reply_byte = 0;
  logic [7:0] reply_head = '0;
  logic [31:0] reply_shift = '0;
  logic [31:0] reply_data = '0;
  int reply_count = 0;

  always @(posedge clk_core) begin
    if (rst_core_n && cfg_out_valid === 1'b1) begin
      if (cfg_out_first) begin
        reply_byte = 0;
        reply_head = cfg_out_data;
      end else begin
        reply_byte++;
      end
      if (reply_head == {2'd1, 3'(1 + engine), 3'b000} && reply_byte >= 3 && reply_byte <= 6) begin
        reply_shift = {reply_shift[23:0], cfg_out_data};
        if (reply_byte == 6) begin
          reply_data = reply_shift;
          reply_count++;
        end
      end
    end
  end

  task automatic read_register(logic [15:0] address, output logic [31:0] data);
    int count;
    int waited;
    count = reply_count;
    send_register_frame(2'd1, address, '0);
    waited = 0;
    while (reply_count == count && waited < 100) begin
      @(negedge clk_core);
      waited++;
    end
    if (reply_count == count) begin
      fail($sformatf("no reply to a read of register 0x%02h", address));
      finish_run();
    end
    data = reply_data;
  endtask

  // Registered copy of sample_ready, as the top keeps it
  logic ready_seen = 1'b0;

  always @(posedge clk_core) ready_seen <= sample_ready === 1'b1;

  // Broadcast one snapshot from 24 beats, words 0 to 95 without a gap
  longint broadcast_cycle = -1;

  task automatic broadcast(int first_beat);
    logic [130:0] head;
    int waited;
    head = case_beats[first_beat];
    @(negedge clk_core);
    waited = 0;
    while (!ready_seen && waited < READY_WAIT) begin
      @(negedge clk_core);
      waited++;
    end
    if (!ready_seen) begin
      fail($sformatf("sample_ready low for %0d cycles with the snapshot at beat %0d waiting", READY_WAIT, first_beat));
      finish_run();
    end
    broadcast_cycle = cycle;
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

  // Pings of the case whose records are expected, in order
  int expected_pings[$];
  int records_checked = 0;
  int records_wrong = 0;

  // Receiver buffer of the top, with det_ready low while eight or fewer places are free
  int buffered = 0;
  logic buffer_ready = 1'b1;
  int drain_period = 1;
  int stall_at = -1;
  int stall_cycles = 0;
  int stall_left = 0;

  // Record port registers of the top, on det_valid in and det_ready out
  logic word_valid = 1'b0;
  logic word_last = 1'b0;
  logic [63:0] word_data = '0;

  // Take, compare and free every record word
  // A word is freed only from the places taken before this edge, and det_ready
  // leaves through a second register, as in the merge buffer and the engine
  // link. With either cycle left out, the stall range that blocks an engine
  // moves by one word.
  always @(posedge clk_core) begin
    int occupied;
    occupied = buffered;
    if (word_valid) begin
      logic [63:0] expected;
      logic expected_last;
      int ping;
      int word;
      if (buffered == BUFFER_PLACES) fail("record word arrived with all sixteen places of the buffer taken");
      else buffered++;
      if (records_checked >= WORDS_PER_PING * expected_pings.size()) begin
        fail($sformatf("record word %h beyond the %0d expected", word_data, WORDS_PER_PING * expected_pings.size()));
      end else begin
        ping = expected_pings[records_checked / WORDS_PER_PING];
        word = records_checked % WORDS_PER_PING;
        expected = case_records[WORDS_PER_PING * ping + word];
        expected_last = word == WORDS_PER_PING - 1;
        if (word_data !== expected || word_last !== expected_last) begin
          records_wrong++;
          if (records_wrong <= 10) begin
            fail($sformatf("ping %0d beam %0d word %0d: expected %h last %0d, seen %h last %0d",
                           ping, word / 3, word % 3, expected, expected_last, word_data, word_last));
          end
        end
        if (records_checked == stall_at) begin
          stall_left = stall_cycles;
          note($sformatf("receiver stops freeing places for %0d cycles at word %0d of ping %0d", stall_cycles, word, ping));
        end
        records_checked++;
        if (word == WORDS_PER_PING - 1) begin
          note($sformatf("ping %0d: %0d record words checked, %0d wrong so far", ping, WORDS_PER_PING, records_wrong));
        end
      end
    end
    if (stall_left > 0) stall_left--;
    else if (occupied > 0 && cycle % drain_period == 0) buffered--;
    det_ready <= buffer_ready;
    buffer_ready = BUFFER_PLACES - buffered > READY_PLACES;
    word_valid = rst_core_n && det_valid === 1'b1;
    word_last = det_last;
    word_data = det_data;
  end

  task automatic finish_run();
    repeat (100) @(negedge clk_core);
    note($sformatf("%0d of %0d record words seen, %0d wrong", records_checked, WORDS_PER_PING * expected_pings.size(), records_wrong));
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  endtask

  // Wait for every expected record word, for at most the given cycles
  task automatic wait_records(int limit);
    int target;
    int waited;
    target = WORDS_PER_PING * expected_pings.size();
    waited = 0;
    while (records_checked < target && waited < limit) begin
      @(negedge clk_core);
      waited++;
    end
    if (records_checked < target) begin
      fail($sformatf("%0d of %0d record words after %0d cycles", records_checked, target, limit));
      finish_run();
    end
  endtask

  // Read STATUS until NORM_BUSY and BUSY are both clear, for at most the given cycles
  task automatic wait_idle(int limit, bit norm_expected);
    logic [31:0] status;
    bit norm_seen;
    longint start;
    norm_seen = 1'b0;
    start = cycle;
    do begin
      read_register(STATUS, status);
      if (status[0]) norm_seen = 1'b1;
    end while ((status[0] || status[2]) && cycle - start < limit);
    if (norm_expected && !norm_seen) fail("STATUS.NORM_BUSY never read as set after the NORM_START write");
    if (status[0] || status[2]) begin
      fail($sformatf("STATUS still reads 0x%08h after %0d cycles", status, cycle - start));
    end else begin
      note($sformatf("STATUS reads 0x%08h, engine idle after %0d cycles", status, cycle - start));
    end
  endtask

  // Find the case's one-snapshot pings
  int single_beats[$];
  int single_pings[$];

  task automatic find_single_pings();
    int ping;
    ping = 0;
    for (int beat = 0; beat + BEATS_PER_SNAPSHOT <= beat_count; beat += BEATS_PER_SNAPSHOT) begin
      if (case_beats[beat][129] && case_beats[beat][130]) begin
        single_beats.push_back(beat);
        single_pings.push_back(ping);
      end
      if (case_beats[beat][130]) ping++;
    end
    if (single_beats.size() < 2) begin
      fail($sformatf("case %s has %0d one-snapshot pings, and this test needs two", case_name, single_beats.size()));
      $finish;
    end
  endtask

  // Send the snapshots back to back
  task automatic run_records();
    int snapshots;
    for (int ping = 0; ping < int'(case_meta[3]); ping++) expected_pings.push_back(ping);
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
    wait_records(200000);
  endtask

  // Write CONTROL.NORM_START so that its last byte reaches the engine a given number of cycles into a broadcast
  task automatic land_norm_start(int landing);
    while (broadcast_cycle < 0) @(negedge clk_core);
    while (cycle < broadcast_cycle + landing - 6 * BYTE_SPACING - 1) @(negedge clk_core);
    send_register_frame(2'd0, CONTROL, 32'd1);
    note($sformatf("NORM_START lands %0d cycles after the broadcast started", byte_cycle - broadcast_cycle));
  endtask

  // Start the norm pass while a one-snapshot ping is processed, then send another
  task automatic run_norm_start();
    int landing;
    if (!$value$plusargs("landing=%d", landing)) begin
      fail("test norm_start needs +landing, the cycle of the broadcast at which NORM_START lands");
      $finish;
    end
    note($sformatf("ping %0d with NORM_START %0d cycles into its broadcast", single_pings[0], landing));
    expected_pings.push_back(single_pings[0]);
    fork
      broadcast(single_beats[0]);
      land_norm_start(landing);
    join
    wait_idle(10000, 1'b1);
    wait_records(1000);

    note($sformatf("ping %0d after the norm pass", single_pings[1]));
    expected_pings.push_back(single_pings[1]);
    broadcast(single_beats[1]);
    wait_records(6000);
    wait_idle(4000, 1'b0);
  endtask

  // Send two one-snapshot pings back to back, the second waiting in the capture registers
  task automatic run_det_stall(bit slow);
    if (slow) begin
      drain_period = 50;
      note("receiver frees one place every 50 cycles");
    end else begin
      int stall_word;
      if (!$value$plusargs("stall_word=%d", stall_word)) begin
        fail("test det_stall needs +stall_word, the record word of the first ping at which the receiver stops");
        $finish;
      end
      stall_at = stall_word;
      stall_cycles = 1200;
      void'($value$plusargs("stall_cycles=%d", stall_cycles));
    end
    note($sformatf("pings %0d and %0d back to back", single_pings[0], single_pings[1]));
    expected_pings.push_back(single_pings[0]);
    expected_pings.push_back(single_pings[1]);
    broadcast(single_beats[0]);
    broadcast(single_beats[1]);
    wait_records(slow ? 30000 : 10000);
    wait_idle(4000, 1'b0);
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("engine=%d", engine));
    sector_id = 2'(engine);
    note($sformatf("test %s, clk_core period %0.3f ns", test_name, core_period));
    load_case();

    #(500.0);
    rst_core_n = 1'b1;
    repeat (10) @(negedge clk_core);

    // Configure the engine and wait for its norm pass
    send_config();
    repeat (50) @(negedge clk_core);
    while (sample_ready !== 1'b1) @(negedge clk_core);
    note("norm pass done");

    // Run the chosen test
    if (test_name == "records") begin
      run_records();
    end else if (test_name == "norm_start") begin
      find_single_pings();
      run_norm_start();
    end else if (test_name == "det_stall") begin
      find_single_pings();
      run_det_stall(1'b0);
    end else if (test_name == "det_slow") begin
      find_single_pings();
      run_det_stall(1'b1);
    end else begin
      fail($sformatf("unknown test %s", test_name));
    end
    finish_run();
  end

endmodule
