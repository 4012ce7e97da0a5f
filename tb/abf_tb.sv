// Top-level testbench

`timescale 1ns/1ps

module abf_tb;

  localparam real RING_PERIOD = 50.0;
  localparam real BUS_PERIOD = 10.0;
  localparam real RESET_LENGTH = 500.0;
  localparam int SNAPSHOT_LIMIT = 2400;

  // Snapshot schedule of the specification, in cycles, for two and three lanes
  localparam int SCHEDULE_STEADY [2] = '{1568, 1346};
  localparam int SCHEDULE_PING_FIRST [2] = '{1644, 1425};

  // Beam rounds start on one slot of the free-running steering count, so an
  // interval seen at the port can be up to seven cycles longer than the engine's
  localparam int SCHEDULE_SLACK = 7;

  localparam int BEATS_MAX = 8192;
  localparam int FRAMES_MAX = 2048;
  localparam int RECORDS_MAX = 4096;

  localparam int MUST = 0;
  localparam int MAY = 1;
  localparam int ABSENT = 2;

  localparam logic [31:0] TOP_ID = 32'h0ABF0001;
  localparam logic [31:0] ENGINE_ID = 32'h0ABE0000;

  // Clocks and resets
  `include "abf_core_clock.svh"

  logic clk_ring = 1'b0;
  logic clk_wc = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_ring_n = 1'b0;
  logic rst_wc_n = 1'b0;

  // Ports
  logic [127:0] snap_data = '0;
  logic snap_valid = 1'b0;
  logic snap_first = 1'b0;
  logic snap_ping_first = 1'b0;
  logic snap_ping_last = 1'b0;
  wire snap_ready;
  wire [63:0] snd_data;
  wire snd_valid;
  wire snd_last;
  logic snd_ready = 1'b0;
  logic [255:0] wc_in_data = '0;
  logic wc_in_valid = 1'b0;
  wire [255:0] wc_out_data;
  wire wc_out_valid;
  logic [7:0] ring_in_data = '0;
  logic ring_in_first = 1'b0;
  logic ring_in_valid = 1'b0;
  wire [7:0] ring_out_data;
  wire ring_out_first;
  wire ring_out_valid;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [21:0] scan_in = '0;
  wire [21:0] scan_out;

  abf dut (
    .clk_core(clk_core),
    .clk_ring(clk_ring),
    .clk_wc(clk_wc),
    .rst_core_n(rst_core_n),
    .rst_ring_n(rst_ring_n),
    .rst_wc_n(rst_wc_n),
    .snap_data(snap_data),
    .snap_valid(snap_valid),
    .snap_first(snap_first),
    .snap_ping_first(snap_ping_first),
    .snap_ping_last(snap_ping_last),
    .snap_ready(snap_ready),
    .snd_data(snd_data),
    .snd_valid(snd_valid),
    .snd_last(snd_last),
    .snd_ready(snd_ready),
    .wc_in_data(wc_in_data),
    .wc_in_valid(wc_in_valid),
    .wc_out_data(wc_out_data),
    .wc_out_valid(wc_out_valid),
    .ring_in_data(ring_in_data),
    .ring_in_first(ring_in_first),
    .ring_in_valid(ring_in_valid),
    .ring_out_data(ring_out_data),
    .ring_out_first(ring_out_first),
    .ring_out_valid(ring_out_valid),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Start the ring and bus clocks with phases unrelated to the core's
  initial begin
    #3.11;
    forever begin
      clk_ring = 1'b1;
      #(RING_PERIOD / 2.0);
      clk_ring = 1'b0;
      #(RING_PERIOD / 2.0);
    end
  end

  initial begin
    #0.73;
    forever begin
      clk_wc = 1'b1;
      #(BUS_PERIOD / 2.0);
      clk_wc = 1'b0;
      #(BUS_PERIOD / 2.0);
    end
  end

  // Reporting
  int error_count = 0;
  string test_name = "workload";

  function automatic void fail(string message);
    error_count++;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    if (error_count >= 5) begin
      $display("abf_tb: stopping after %0d errors", error_count);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("abf_tb %0.1f us: %s", $realtime / 1000.0, message);
  endfunction

  // Watchdog
  real watchdog_ns = 2.0e6;

  initial begin
    while ($realtime < watchdog_ns) #(10000.0);
    fail($sformatf("watchdog: test %s still running after %0.0f us", test_name, watchdog_ns / 1000.0));
    $finish;
  end

  // Cycle count and reset level at each core edge
  longint core_cycle = 0;
  logic core_high_at_edge = 1'b0;

  always @(posedge clk_core) begin
    core_cycle <= core_cycle + 1;
    core_high_at_edge <= rst_core_n;
  end

  function automatic logic [31:0] random_word();
    return $urandom;
  endfunction

  // Load the case files

  logic [31:0] case_meta [4];
  logic [31:0] case_snap_errors [1];
  logic [131:0] case_beats [BEATS_MAX];
  logic [95:0] case_frames [FRAMES_MAX];
  logic [63:0] case_records [RECORDS_MAX];
  int beat_count = 0;
  int frame_count = 0;
  int record_count = 0;
  int ping_count = 0;
  int ping_start [$];
  string case_name = "";

  task automatic load_case(string name);
    string folder;
    folder = {"tests/cases/", name, "/"};
    case_name = name;
    for (int i = 0; i < 4; i++) case_meta[i] = 32'hFFFFFFFF;
    case_snap_errors[0] = 32'hFFFFFFFF;
    $readmemh({folder, "meta.hex"}, case_meta);
    beat_count = int'(case_meta[0]);
    frame_count = int'(case_meta[1]);
    record_count = int'(case_meta[2]);
    ping_count = int'(case_meta[3]);
    if (case_meta[0] == 32'hFFFFFFFF || beat_count > BEATS_MAX || frame_count > FRAMES_MAX || record_count > RECORDS_MAX) begin
      fail($sformatf("case %s: meta.hex is missing or too large (%0d beats, %0d frames, %0d records)", name, beat_count, frame_count, record_count));
      $finish;
    end
    $readmemh({folder, "beats.hex"}, case_beats);
    $readmemh({folder, "config.hex"}, case_frames);
    $readmemh({folder, "soundings.hex"}, case_records);
    $readmemh({folder, "snap_errors.hex"}, case_snap_errors);

    // Find the pings and check the records against the sounding format
    ping_start.delete();
    for (int i = 0; i < beat_count; i++) begin
      if (case_beats[i][128] && case_beats[i][129]) ping_start.push_back(i);
    end
    for (int i = 0; i < record_count; i++) begin
      if (case_records[i][61:54] != 8'(i % 256)) fail($sformatf("case %s: record %0d holds beam %0d", name, i, case_records[i][61:54]));
      if (!case_records[i][63] && case_records[i] != {2'b00, 8'(i % 256), 54'd0}) fail($sformatf("case %s: invalid record %0d is %h, not the fixed form", name, i, case_records[i]));
    end
    note($sformatf("case %s: %0d beats, %0d frames, %0d soundings, %0d pings", name, beat_count, frame_count, record_count, ping_count));
  endtask

  // Model the registers and steering words

  logic [31:0] register_value [5][9];
  logic [31:0] register_options [5][9][4];
  int register_option_count [5][9];
  bit register_predicted [5][9];
  logic [63:0] steering [4][512];
  bit steering_known [4][512];
  logic [63:0] read_word [4];
  bit read_word_known [4];
  logic [63:0] norm_words [4][64];
  int lanes = -1;

  function automatic int register_index(int node, logic [15:0] address);
    if (address[1:0] != 2'b00) return -1;
    if (node == 0 && address <= 16'h0018) return int'(address >> 2);
    if (node >= 1 && node <= 4 && address <= 16'h0020) return int'(address >> 2);
    return -1;
  endfunction

  function automatic logic [31:0] register_store(int node, int index, logic [31:0] data, logic [31:0] old);
    logic [31:0] value;
    value = old;
    if (node == 0) begin
      case (index)
        1, 2: value = data & 32'h0000FFFF;
        3: value = data;
        4: value = data & 32'h00003FFF;
        default: value = old;
      endcase
    end else begin
      case (index)
        1: value = (data[15:0] < 16'h8000) ? 32'h00008000 : {16'd0, data[15:0]};
        2: value = data & 32'h0001FFFF;
        3: value = data & 32'h000000FF;
        4: value = (data[4:0] > 5'd22) ? 32'd22 : {27'd0, data[4:0]};
        default: value = old;
      endcase
    end
    return value;
  endfunction

  // A register that a lost frame may or may not have written keeps its other possible values
  function automatic void add_option(int node, int index, logic [31:0] value);
    if (value == register_value[node][index]) return;
    for (int k = 0; k < register_option_count[node][index]; k++) begin
      if (register_options[node][index][k] == value) return;
    end
    if (register_option_count[node][index] == 4) begin
      for (int k = 0; k < 3; k++) register_options[node][index][k] = register_options[node][index][k + 1];
      register_option_count[node][index] = 3;
    end
    register_options[node][index][register_option_count[node][index]] = value;
    register_option_count[node][index]++;
  endfunction

  function automatic void reset_register_model();
    for (int node = 0; node < 5; node++) begin
      for (int index = 0; index < 9; index++) begin
        register_value[node][index] = 32'd0;
        register_option_count[node][index] = 0;
        register_predicted[node][index] = 1'b1;
      end
    end
    register_value[0][0] = TOP_ID;
    register_value[0][1] = 32'h0000D555;
    register_value[0][2] = 32'h00000055;
    register_value[0][3] = 32'h00000100;
    register_value[0][4] = 32'h00000010;
    register_predicted[0][5] = 1'b0;
    register_predicted[0][6] = 1'b0;
    for (int node = 1; node < 5; node++) begin
      register_value[node][0] = ENGINE_ID + 32'(16 * lanes) + 32'(node - 1);
      register_predicted[node][0] = (lanes >= 0);
      register_value[node][1] = 32'd64881;
      register_value[node][2] = 32'd66198;
      register_value[node][3] = 32'd1;
      register_value[node][4] = 32'd16;
      register_predicted[node][6] = 1'b0;
      read_word[node - 1] = 64'd0;
      read_word_known[node - 1] = 1'b1;
    end
  endfunction

  function automatic void refresh_read_words();
    for (int engine = 0; engine < 4; engine++) begin
      register_value[engine + 1][7] = read_word[engine][63:32];
      register_value[engine + 1][8] = read_word[engine][31:0];
      register_predicted[engine + 1][7] = read_word_known[engine];
      register_predicted[engine + 1][8] = read_word_known[engine];
    end
  endfunction

  initial begin
    for (int engine = 0; engine < 4; engine++) begin
      for (int address = 0; address < 512; address++) begin
        steering[engine][address] = 64'd0;
        steering_known[engine][address] = 1'b0;
      end
    end
    reset_register_model();
    refresh_read_words();
  end

  // Drive the ring and check ring_out

  class RingFrame;
    logic [1:0] command;
    int node;
    logic [15:0] address;
    logic [63:0] data;
    int length;
    logic [7:0] bytes [11];
    logic [7:0] expected [11];
    bit capture;
    logic [31:0] options [4];
    int option_count;
    int fate;
    int taken;
    real first_time;
    real out_time;
    bit done;
    logic [31:0] captured;
    int write_node;
    int write_index;
    logic [31:0] write_old;
    logic [31:0] write_old_options [4];
    int write_old_option_count;
    int sram_engine;
    logic [63:0] sram_old;
    bit sram_old_known;

    function void build(logic [1:0] command_in, int node_in, logic [15:0] address_in, logic [63:0] data_in);
      command = command_in;
      node = node_in;
      address = address_in;
      data = data_in;
      length = (command == 2'd2) ? 11 : (command == 2'd3) ? 3 : 7;
      bytes[0] = {command, 3'(node), 3'b000};
      bytes[1] = address[15:8];
      bytes[2] = address[7:0];
      for (int k = 0; k < 8; k++) begin
        if (command == 2'd2) bytes[3 + k] = data[63 - 8 * k -: 8];
        else if (k < 4) bytes[3 + k] = data[31 - 8 * k -: 8];
      end
      for (int k = 0; k < 11; k++) expected[k] = bytes[k];
      fate = MUST;
      taken = 0;
      done = 1'b0;
      capture = 1'b0;
      option_count = 0;
      write_node = -1;
      write_index = -1;
      sram_engine = -1;
    endfunction

    function string text();
      string line;
      line = "";
      for (int k = 0; k < length; k++) line = {line, $sformatf("%02h", expected[k])};
      return line;
    endfunction
  endclass

  RingFrame ring_queue [$];
  RingFrame ring_outstanding [$];
  RingFrame ring_wire = null;
  int ring_wire_index = 0;
  bit ring_driving = 1'b0;
  int ring_gap_percent = 0;
  real ring_release_time = 0.0;
  int edges_after_ring_release = 0;
  int core_edges_after_release = 0;
  longint ring_frames_checked = 0;

  function automatic RingFrame make_frame(logic [1:0] command, int node, logic [15:0] address, logic [63:0] data);
    RingFrame frame;
    frame = new;
    frame.build(command, node, address, data);
    return frame;
  endfunction

  // Judge a frame as its first byte is taken, and apply its effect to the model
  function automatic void ring_first_taken(RingFrame frame);
    int index;
    int engine;
    frame.first_time = $realtime;
    if (edges_after_ring_release < 3 || core_edges_after_release < 2) frame.fate = ABSENT;
    else frame.fate = MUST;
    ring_outstanding.push_back(frame);
    if (frame.fate == ABSENT) return;

    index = register_index(frame.node, frame.address);
    engine = frame.node - 1;
    case (frame.command)
      2'd0: begin
        if (index >= 0) begin
          frame.write_node = frame.node;
          frame.write_index = index;
          frame.write_old = register_value[frame.node][index];
          frame.write_old_options = register_options[frame.node][index];
          frame.write_old_option_count = register_option_count[frame.node][index];
          register_value[frame.node][index] = register_store(frame.node, index, frame.data[31:0], frame.write_old);
          if (register_value[frame.node][index] != frame.write_old) register_option_count[frame.node][index] = 0;
        end
      end
      2'd1: begin
        if (index >= 0 && register_predicted[frame.node][index]) begin
          for (int k = 0; k < 4; k++) frame.expected[3 + k] = register_value[frame.node][index][31 - 8 * k -: 8];
          frame.options = register_options[frame.node][index];
          frame.option_count = register_option_count[frame.node][index];
        end else if (index >= 0) begin
          frame.capture = 1'b1;
        end
      end
      2'd2: begin
        if (engine >= 0 && engine < 4 && frame.address < 16'd512) begin
          frame.sram_engine = engine;
          frame.sram_old = steering[engine][frame.address];
          frame.sram_old_known = steering_known[engine][frame.address];
          steering[engine][frame.address] = frame.data;
          steering_known[engine][frame.address] = 1'b1;
        end
      end
      default: begin
        if (engine >= 0 && engine < 4 && frame.address < 16'd512) begin
          read_word[engine] = steering[engine][frame.address];
          read_word_known[engine] = steering_known[engine][frame.address];
          refresh_read_words();
        end
      end
    endcase
  endfunction

  // Mark frames in flight when a reset hits the ring path
  function automatic void ring_reset_event(bit core);
    for (int i = ring_outstanding.size() - 1; i >= 0; i--) begin
      RingFrame frame;
      bit partial;
      frame = ring_outstanding[i];
      if (frame.done || frame.fate == ABSENT) continue;
      partial = frame.taken < frame.length;
      frame.fate = MAY;
      if (frame.command == 2'd1) frame.capture = 1'b1;
      if (frame.write_node >= 0) begin
        if (partial) begin
          register_value[frame.write_node][frame.write_index] = frame.write_old;
          register_options[frame.write_node][frame.write_index] = frame.write_old_options;
          register_option_count[frame.write_node][frame.write_index] = frame.write_old_option_count;
        end else if (!core) begin
          add_option(frame.write_node, frame.write_index, frame.write_old);
          for (int k = 0; k < frame.write_old_option_count; k++) add_option(frame.write_node, frame.write_index, frame.write_old_options[k]);
        end
      end
      if (frame.sram_engine >= 0) begin
        if (partial) begin
          steering[frame.sram_engine][frame.address] = frame.sram_old;
          steering_known[frame.sram_engine][frame.address] = frame.sram_old_known;
        end else begin
          steering_known[frame.sram_engine][frame.address] = 1'b0;
        end
      end
      if (frame.command == 2'd3 && frame.node >= 1 && frame.node <= 4) read_word_known[frame.node - 1] = 1'b0;
    end
    if (core) reset_register_model();
    refresh_read_words();
  endfunction

  // Count edges since each release, and take the byte on ring_in
  always @(posedge clk_core) core_edges_after_release = rst_core_n ? core_edges_after_release + 1 : 0;

  always @(posedge clk_ring) begin
    edges_after_ring_release = rst_ring_n ? edges_after_ring_release + 1 : 0;
    if (ring_in_valid && ring_wire != null) begin
      if (ring_wire_index == 0) ring_first_taken(ring_wire);
      ring_wire.taken = ring_wire_index + 1;
    end
  end

  // Drive the next byte, with idle cycles inside frames when asked and noise on the idle lines
  always @(negedge clk_ring) begin
    if (ring_wire != null && ring_driving) begin
      if (ring_wire_index + 1 < ring_wire.length) ring_wire_index++;
      else ring_wire = null;
    end
    if (ring_wire == null && ring_queue.size() > 0) begin
      ring_wire = ring_queue.pop_front();
      ring_wire_index = 0;
    end
    ring_driving = ring_wire != null && !(ring_gap_percent > 0 && $urandom_range(0, 99) < ring_gap_percent);
    if (ring_driving) begin
      ring_in_valid = 1'b1;
      ring_in_first = (ring_wire_index == 0);
      ring_in_data = ring_wire.bytes[ring_wire_index];
    end else begin
      ring_in_valid = 1'b0;
      ring_in_first = 1'($urandom);
      ring_in_data = 8'($urandom);
    end
  end

  // Collect frames on ring_out and pair them with the frames sent
  logic [7:0] collect_bytes [11];
  int collect_count = 0;
  int collect_length = 0;
  bit collect_active = 1'b0;
  real collect_time = 0.0;
  int collect_idle = 0;
  int ring_reset_edges = 0;
  int ring_core_reset_edges = 0;

  function automatic void ring_resolve(bit cut);
    int match;
    string seen;
    match = -1;
    seen = "";
    for (int k = 0; k < collect_count; k++) seen = {seen, $sformatf("%02h", collect_bytes[k])};
    for (int i = 0; i < ring_outstanding.size() && match < 0; i++) begin
      RingFrame frame;
      bit same;
      frame = ring_outstanding[i];
      same = (frame.length == collect_length);
      for (int k = 0; k < collect_count && same; k++) begin
        if ((frame.command != 2'd1 || k < 3) && collect_bytes[k] != frame.expected[k]) same = 1'b0;
      end
      if (same) match = i;
    end
    if (match < 0) begin
      fail($sformatf("ring_out frame %s%s matches no frame in flight (next expected %s)", seen, cut ? " (cut)" : "",
                     ring_outstanding.size() > 0 ? ring_outstanding[0].text() : "none"));
      return;
    end
    for (int i = 0; i < match; i++) begin
      if (ring_outstanding[0].fate == MUST) fail($sformatf("ring frame %s was lost", ring_outstanding[0].text()));
      ring_outstanding[0].done = 1'b1;
      void'(ring_outstanding.pop_front());
    end
    begin
      RingFrame frame;
      logic [31:0] data;
      frame = ring_outstanding.pop_front();
      frame.out_time = collect_time;
      frame.done = 1'b1;
      ring_frames_checked++;
      if (frame.fate == ABSENT) begin
        fail($sformatf("ring frame %s, sent while in reset or before the ring port restarts, came out", frame.text()));
        return;
      end
      if (cut) begin
        if (frame.fate != MAY) fail($sformatf("ring frame %s came out cut: %s", frame.text(), seen));
        return;
      end
      data = {collect_bytes[3], collect_bytes[4], collect_bytes[5], collect_bytes[6]};
      if (frame.command == 2'd1) begin
        frame.captured = data;
        if (!frame.capture) begin
          logic [31:0] predicted;
          bit allowed;
          string others;
          predicted = {frame.expected[3], frame.expected[4], frame.expected[5], frame.expected[6]};
          allowed = (data == predicted);
          others = "";
          for (int k = 0; k < frame.option_count; k++) begin
            if (data == frame.options[k]) allowed = 1'b1;
            others = {others, $sformatf(" or %h", frame.options[k])};
          end
          if (!allowed) begin
            fail($sformatf("read of node %0d address %h: expected %h%s, seen %h", frame.node, frame.address, predicted, others, data));
          end else if (frame.option_count > 0) begin
            int index;
            index = register_index(frame.node, frame.address);
            if (register_value[frame.node][index] == predicted && register_option_count[frame.node][index] == frame.option_count) begin
              register_value[frame.node][index] = data;
              register_option_count[frame.node][index] = 0;
            end
          end
        end
      end
    end
  endfunction

  always @(negedge clk_ring) begin
    if (!rst_ring_n) begin
      ring_reset_edges++;
      if (ring_reset_edges > 1 && ring_out_valid !== 1'b0) fail("ring_out_valid is high during the ring reset");
      if (collect_active) ring_resolve(1'b1);
      collect_active = 1'b0;
    end else begin
      ring_reset_edges = 0;
      if (!rst_core_n) ring_core_reset_edges++;
      else ring_core_reset_edges = 0;
      if ($isunknown(ring_out_valid)) fail("ring_out_valid is unknown");
      if (ring_core_reset_edges > 8 && ring_out_valid) fail("ring_out_valid is high during the core reset");
      if (ring_out_valid === 1'b1) begin
        collect_idle = 0;
        if (ring_out_first) begin
          if (collect_active) ring_resolve(1'b1);
          collect_active = 1'b1;
          collect_count = 0;
          collect_time = $realtime;
          case (ring_out_data[7:6])
            2'd2: collect_length = 11;
            2'd3: collect_length = 3;
            default: collect_length = 7;
          endcase
        end
        if (!collect_active) begin
          fail($sformatf("ring_out byte %02h outside a frame", ring_out_data));
        end else begin
          collect_bytes[collect_count] = ring_out_data;
          collect_count++;
          if (collect_count == collect_length) begin
            ring_resolve(1'b0);
            collect_active = 1'b0;
          end
        end
      end else if (collect_active) begin
        collect_idle++;
        if (collect_idle > 40) begin
          ring_resolve(1'b1);
          collect_active = 1'b0;
        end
      end
    end
  end

  // Drop every frame taken before a release, so that any byte of one seen later fails as stale
  function automatic void ring_release_event();
    ring_release_time = $realtime;
    if (!rst_ring_n || !rst_core_n) return;
    if (collect_active) ring_resolve(1'b1);
    collect_active = 1'b0;
    while (ring_outstanding.size() > 0 && ring_outstanding[0].first_time < $realtime) begin
      if (ring_outstanding[0].fate == MUST) fail($sformatf("ring frame %s was lost", ring_outstanding[0].text()));
      ring_outstanding[0].done = 1'b1;
      void'(ring_outstanding.pop_front());
    end
  endfunction

  always @(negedge rst_ring_n) ring_reset_event(1'b0);
  always @(posedge rst_ring_n) ring_release_event();
  always @(posedge rst_core_n) ring_release_event();

  // Ring tasks
  task automatic ring_send(RingFrame frame);
    ring_queue.push_back(frame);
  endtask

  task automatic ring_write(int node, logic [15:0] address, logic [31:0] data);
    ring_send(make_frame(2'd0, node, address, {32'd0, data}));
  endtask

  task automatic ring_wait(RingFrame frame, string what);
    real limit;
    limit = $realtime + 40000.0 + RING_PERIOD * 11 * (ring_queue.size() + 2);
    while (!frame.done && $realtime < limit) @(negedge clk_ring);
    if (!frame.done && frame.fate == MUST) fail($sformatf("%s: frame %s did not come back on ring_out", what, frame.text()));
  endtask

  task automatic ring_read(int node, logic [15:0] address, output logic [31:0] value);
    RingFrame frame;
    frame = make_frame(2'd1, node, address, {32'd0, random_word()});
    ring_send(frame);
    ring_wait(frame, $sformatf("read of node %0d address %h", node, address));
    value = frame.captured;
  endtask

  task automatic sram_write(int engine, int address, logic [63:0] data);
    ring_send(make_frame(2'd2, engine + 1, 16'(address), data));
  endtask

  task automatic sram_read(int engine, int address, output logic [63:0] data);
    logic [31:0] high;
    logic [31:0] low;
    ring_send(make_frame(2'd3, engine + 1, 16'(address), 64'd0));
    ring_read(engine + 1, 16'h001C, high);
    ring_read(engine + 1, 16'h0020, low);
    data = {high, low};
  endtask

  // Wait until every frame sent has come back or was lost to a reset
  task automatic ring_wait_all(string what);
    real limit;
    bit busy;
    limit = $realtime + 40000.0 + RING_PERIOD * 11 * ring_queue.size();
    busy = 1'b1;
    while (busy && $realtime < limit) begin
      @(negedge clk_ring);
      busy = ring_queue.size() > 0 || ring_wire != null;
      foreach (ring_outstanding[i]) begin
        if (ring_outstanding[i].fate == MUST || $realtime - ring_outstanding[i].first_time < 4000.0) busy = 1'b1;
      end
    end
    if (busy) fail($sformatf("%s: %0d ring frames still in flight", what, ring_outstanding.size() + ring_queue.size()));
    while (ring_outstanding.size() > 0) begin
      ring_outstanding[0].done = 1'b1;
      void'(ring_outstanding.pop_front());
    end
  endtask

  task automatic ring_settle();
    while (edges_after_ring_release < 3 || core_edges_after_release < 2) @(negedge clk_ring);
  endtask

  // Offer snapshot beats

  logic [131:0] beat_queue [$];
  bit beat_random = 1'b0;
  int beat_gap_percent = 0;
  int beat_gap_longest = 0;
  bit beat_offering = 1'b0;
  logic [131:0] beat_offered = '0;
  bit beat_ready_seen = 1'b0;
  int beat_gap_left = 0;
  int snap_reset_edges = 0;
  longint beats_accepted = 0;
  longint last_beat_cycle = -100;
  longint last_first_cycle = -1;
  longint snapshot_cycles = 0;
  bit measuring = 1'b0;
  logic [3:0] recent_ping_first = '0;

  function automatic logic [131:0] random_beat();
    logic [131:0] beat;
    for (int k = 0; k < 4; k++) beat[32 * k +: 32] = $urandom;
    beat[128] = ($urandom_range(0, 5) == 0);
    beat[129] = ($urandom_range(0, 3) == 0);
    beat[130] = ($urandom_range(0, 3) == 0);
    beat[131] = 1'b0;
    return beat;
  endfunction

  function automatic void beat_accepted(logic [131:0] beat);
    if (core_cycle - last_beat_cycle < 4) fail($sformatf("beats accepted %0d cycles apart", core_cycle - last_beat_cycle));
    last_beat_cycle = core_cycle;
    beats_accepted++;
    if (beat[128] && measuring) begin
      if (last_first_cycle >= 0) check_schedule(core_cycle - last_first_cycle, |recent_ping_first);
      last_first_cycle = core_cycle;
      recent_ping_first = {recent_ping_first[2:0], beat[129]};
    end
  endfunction

  // Hold each interval between snapshots offered back to back to the specification's schedule.
  // The port runs four snapshots ahead of the engine (two store buffers, the capture
  // registers and the snapshot in work), so a ping's first snapshot is given the
  // longer limit for the next four intervals.
  function automatic void check_schedule(longint interval, bit near_ping_first);
    int limit;
    limit = near_ping_first ? SCHEDULE_PING_FIRST[lanes == 3] : SCHEDULE_STEADY[lanes == 3];
    limit += SCHEDULE_SLACK;
    if (interval > snapshot_cycles) snapshot_cycles = interval;
    if (interval > limit && near_ping_first) begin
      fail($sformatf("snapshot interval of %0d cycles near a ping's first snapshot, over the schedule's %0d with %0d lanes", interval, limit, lanes));
    end else if (interval > limit) begin
      fail($sformatf("snapshot interval of %0d cycles, over the schedule's %0d with %0d lanes", interval, limit, lanes));
    end
  endfunction

  always @(negedge clk_core) begin
    // Settle the offer made for the last edge
    if (beat_offering && beat_ready_seen && core_high_at_edge) begin
      beat_accepted(beat_offered);
      beat_offering = 1'b0;
      beat_gap_left = 0;
      if (beat_gap_percent > 0 && $urandom_range(0, 99) < beat_gap_percent) beat_gap_left = $urandom_range(1, beat_gap_longest);
    end

    // Sample snap_ready
    if (!rst_core_n) begin
      snap_reset_edges++;
      if (snap_reset_edges > 1 && snap_ready !== 1'b0) fail("snap_ready is high during the core reset");
      beat_ready_seen = 1'b0;
    end else begin
      snap_reset_edges = 0;
      if ($isunknown(snap_ready)) fail("snap_ready is unknown");
      beat_ready_seen = (snap_ready === 1'b1);
    end

    // Offer the next beat
    if (!beat_offering) begin
      if (beat_gap_left > 0) beat_gap_left--;
      else if (beat_queue.size() > 0) begin
        beat_offered = beat_queue.pop_front();
        beat_offering = 1'b1;
      end else if (beat_random) begin
        beat_offered = random_beat();
        beat_offering = 1'b1;
      end
    end
    if (beat_offering) begin
      snap_valid = 1'b1;
      snap_data = beat_offered[127:0];
      snap_first = beat_offered[128];
      snap_ping_first = beat_offered[129];
      snap_ping_last = beat_offered[130];
    end else begin
      snap_valid = 1'b0;
      snap_data = {$urandom, $urandom, $urandom, $urandom};
      snap_first = 1'($urandom);
      snap_ping_first = 1'($urandom);
      snap_ping_last = 1'($urandom);
    end
  end

  task automatic wait_beats(string what, longint cycles);
    longint limit;
    limit = core_cycle + cycles;
    while ((beat_queue.size() > 0 || beat_offering) && core_cycle < limit) @(negedge clk_core);
    if (beat_queue.size() > 0 || beat_offering) fail($sformatf("%s: %0d beats still not taken", what, beat_queue.size() + 1));
  endtask

  // Build a ping of all-zero snapshots, with noise on the flags that are not read
  task automatic queue_zero_ping(int snapshots);
    for (int beat_index = 0; beat_index < 24 * snapshots; beat_index++) begin
      logic [131:0] beat;
      bit first;
      first = (beat_index % 24 == 0);
      beat = '0;
      beat[128] = first;
      beat[129] = first ? (beat_index == 0) : 1'($urandom);
      beat[130] = first ? (beat_index == 24 * (snapshots - 1)) : 1'($urandom);
      beat_queue.push_back(beat);
    end
  endtask

  task automatic queue_case_beats(int first, int count);
    for (int i = first; i < first + count; i++) beat_queue.push_back(case_beats[i]);
  endtask

  // Take and compare soundings

  logic [63:0] expected_records [$];
  bit expected_lasts [$];
  bit sounding_check = 1'b1;
  int snd_ready_percent = 100;
  bit snd_ready_low = 1'b0;
  bit record_seen = 1'b0;
  logic [63:0] record_data = '0;
  bit record_last = 1'b0;
  bit record_ready = 1'b0;
  bit core_reset_pending = 1'b0;
  int snd_reset_edges = 0;
  longint records_taken = 0;
  longint records_checked = 0;
  longint invalid_records = 0;

  function automatic void record_taken(logic [63:0] data, bit last);
    records_taken++;
    if (!sounding_check) return;
    if (expected_records.size() == 0) begin
      fail($sformatf("unexpected sounding %h (last %0d)", data, last));
      return;
    end
    begin
      logic [63:0] expected;
      bit expected_last;
      expected = expected_records.pop_front();
      expected_last = expected_lasts.pop_front();
      if (data !== expected || last !== expected_last) begin
        fail($sformatf("sounding %0d (beam %0d): expected %h last %0d, seen %h last %0d", records_checked,
                       expected[61:54], expected, expected_last, data, last));
      end
      if (!expected[63]) invalid_records++;
      records_checked++;
    end
  endfunction

  always @(negedge rst_core_n) begin
    ring_reset_event(1'b1);
    core_reset_pending = 1'b1;
    last_beat_cycle = -100;
  end

  always @(negedge clk_core) begin
    bit taken;
    bit hold;

    // Settle the transfer of the last edge
    taken = record_seen && record_ready && core_high_at_edge;
    if (taken) record_taken(record_data, record_last);
    hold = record_seen && !taken && core_high_at_edge && rst_core_n;
    if (core_reset_pending) begin
      if (expected_records.size() > 0) note($sformatf("core reset drops %0d expected soundings", expected_records.size()));
      expected_records.delete();
      expected_lasts.delete();
      core_reset_pending = 1'b0;
      hold = 1'b0;
    end

    // Sample the sounding port
    if (!rst_core_n) begin
      snd_reset_edges++;
      if (snd_reset_edges > 1 && snd_valid !== 1'b0) fail("snd_valid is high during the core reset");
      record_seen = 1'b0;
    end else begin
      snd_reset_edges = 0;
      if ($isunknown(snd_valid) || (snd_valid && $isunknown({snd_last, snd_data}))) fail("sounding port is unknown");
      if (hold && (snd_valid !== 1'b1 || snd_data !== record_data || snd_last !== record_last)) begin
        fail($sformatf("sounding %h changed to %h (valid %0d) before it was taken", record_data, snd_data, snd_valid));
      end
      record_seen = (snd_valid === 1'b1);
      record_data = snd_data;
      record_last = snd_last;
    end

    // Drive snd_ready
    record_ready = !snd_ready_low && ($urandom_range(0, 99) < snd_ready_percent);
    snd_ready = record_ready;
  end

  task automatic expect_case_records(int first, int count);
    for (int i = first; i < first + count; i++) begin
      expected_records.push_back(case_records[i]);
      expected_lasts.push_back((i % 256) == 255);
    end
  endtask

  task automatic expect_invalid_ping();
    for (int beam = 0; beam < 256; beam++) begin
      expected_records.push_back({2'b00, 8'(beam), 54'd0});
      expected_lasts.push_back(beam == 255);
    end
  endtask

  task automatic wait_soundings(string what, longint cycles);
    longint limit;
    limit = core_cycle + cycles;
    while (expected_records.size() > 0 && core_cycle < limit) @(negedge clk_core);
    if (expected_records.size() > 0) fail($sformatf("%s: %0d soundings missing, next expected %h", what, expected_records.size(), expected_records[0]));
  endtask

  // Drive and check the pass-through bus

  int bus_mode = 1;
  int bus_pattern = 0;
  logic [256:0] bus_driven [3];
  int bus_reset_edges = 0;
  int bus_clean_edges = 0;
  bit bus_reset_seen = 1'b0;
  longint bus_words_checked = 0;

  initial begin
    for (int k = 0; k < 3; k++) bus_driven[k] = '0;
  end

  always @(negedge rst_wc_n) bus_reset_seen = 1'b1;

  always @(negedge clk_wc) begin
    logic [256:0] seen;
    logic [256:0] expected;
    seen = {wc_out_valid, wc_out_data};
    expected = bus_driven[1];

    // Check the word that entered two cycles ago
    if (!rst_wc_n) begin
      bus_reset_edges++;
      bus_clean_edges = 0;
      if (bus_reset_edges > 1 && seen !== '0) fail($sformatf("bus output is %h during the bus reset", seen));
    end else begin
      bus_reset_edges = 0;
      if (bus_reset_seen) bus_clean_edges = 0;
      if ($isunknown(wc_out_valid)) fail("wc_out_valid is unknown");
      if (bus_clean_edges >= 6) begin
        if (seen !== expected) fail($sformatf("bus output %h, expected %h", seen, expected));
        else bus_words_checked++;
      end else if (seen !== '0 && seen !== expected) begin
        fail($sformatf("bus output %h after the bus reset, expected zero or %h", seen, expected));
      end
      bus_clean_edges++;
    end
    bus_reset_seen = 1'b0;

    // Drive the next word
    bus_driven[1] = bus_driven[0];
    case (bus_mode)
      0: bus_driven[0] = {1'b0, 256'd0};
      1: begin
        for (int k = 0; k < 8; k++) bus_driven[0][32 * k +: 32] = $urandom;
        bus_driven[0][256] = 1'($urandom);
      end
      default: begin
        bus_driven[0] = '0;
        bus_driven[0][bus_pattern % 257] = 1'b1;
        if ((bus_pattern / 257) % 2 == 1) bus_driven[0] = ~bus_driven[0];
        bus_pattern++;
      end
    endcase
    wc_in_valid = bus_driven[0][256];
    wc_in_data = bus_driven[0][255:0];
  end

  // Check the reset ports just after each reset is asserted
  // Every port register is reset asynchronously, so its reset value must be
  // there 0.5 ns into the reset, long before the next edge of its clock. The
  // checks start once the power-on resets have been released.
  localparam real ASSERT_CHECK_NS = 0.5;
  bit assert_checks = 1'b0;
  int core_assert_checks = 0;
  int ring_assert_checks = 0;
  int bus_assert_checks = 0;

  always @(negedge rst_core_n) begin
    if (assert_checks) begin
      #(ASSERT_CHECK_NS);
      if ({snap_ready, snd_valid, snd_last} !== 3'b000) begin
        fail($sformatf("top ports still active %0.1f ns into the core reset (snap_ready %b, snd_valid %b, snd_last %b)",
                       ASSERT_CHECK_NS, snap_ready, snd_valid, snd_last));
      end
      core_assert_checks++;
    end
  end

  always @(negedge rst_ring_n) begin
    if (assert_checks) begin
      #(ASSERT_CHECK_NS);
      if ({ring_out_valid, ring_out_first, ring_out_data} !== 10'd0) begin
        fail($sformatf("ring_out still active %0.1f ns into the ring reset (valid %b, first %b, data %h)",
                       ASSERT_CHECK_NS, ring_out_valid, ring_out_first, ring_out_data));
      end
      ring_assert_checks++;
    end
  end

  always @(negedge rst_wc_n) begin
    if (assert_checks) begin
      #(ASSERT_CHECK_NS);
      if ({wc_out_valid, wc_out_data} !== 257'd0) begin
        fail($sformatf("bus output still active %0.1f ns into the bus reset (valid %b, data %h)", ASSERT_CHECK_NS, wc_out_valid, wc_out_data));
      end
      bus_assert_checks++;
    end
  end

  // Release the resets of the power-on sequence, one domain after another
  task automatic start_up();
    note($sformatf("test %s, clk_core period %0.3f ns", test_name, core_period));
    #(RESET_LENGTH + 113.7);
    rst_wc_n = 1'b1;
    #(37.1);
    rst_ring_n = 1'b1;
    #(41.9);
    rst_core_n = 1'b1;
    assert_checks = 1'b1;
    ring_settle();
  endtask

  // Read every identity register, and the lanes from engine 0
  task automatic check_identity();
    logic [31:0] value;
    ring_read(0, 16'h0000, value);
    for (int engine = 0; engine < 4; engine++) begin
      ring_read(engine + 1, 16'h0000, value);
      if (value[31:8] != ENGINE_ID[31:8] || value[3:0] != 4'(engine) || (value[7:4] != 4'd2 && value[7:4] != 4'd3)) begin
        fail($sformatf("engine %0d ID is %h", engine, value));
      end
      if (engine == 0) begin
        lanes = int'(value[7:4]);
        $display("FIGURE lanes %0d", lanes);
      end else if (int'(value[7:4]) != lanes) begin
        fail($sformatf("engine %0d has %0d lanes, engine 0 has %0d", engine, value[7:4], lanes));
      end
    end
    for (int node = 1; node < 5; node++) begin
      register_value[node][0] = ENGINE_ID + 32'(16 * lanes) + 32'(node - 1);
      register_predicted[node][0] = 1'b1;
    end
  endtask

  // Read every register of every node, and let the model check the ones it can predict
  task automatic read_all_registers(output logic [31:0] values [5][9]);
    for (int node = 0; node < 5; node++) begin
      for (int index = 0; index < ((node == 0) ? 7 : 9); index++) begin
        ring_read(node, 16'(4 * index), values[node][index]);
      end
    end
  endtask

  task automatic check_reset_values(bit snap_errors_too);
    logic [31:0] values [5][9];
    read_all_registers(values);
    if (values[0][5][16] !== 1'b0 || (snap_errors_too && values[0][5] !== 32'd0)) fail($sformatf("top STATUS is %h after reset", values[0][5]));
    if (values[0][6] !== 32'd0) fail($sformatf("PING_COUNT is %0d after reset", values[0][6]));
    for (int node = 1; node < 5; node++) begin
      if (values[node][6] !== 32'd0) fail($sformatf("engine %0d STATUS is %h after reset", node - 1, values[node][6]));
    end
  endtask

  task automatic wait_norm_done();
    logic [31:0] status;
    for (int engine = 0; engine < 4; engine++) begin
      int attempts;
      attempts = 0;
      do begin
        ring_read(engine + 1, 16'h0018, status);
        attempts++;
      end while (status[0] !== 1'b0 && attempts < 100);
      if (status[0] !== 1'b0) fail($sformatf("engine %0d NORM_BUSY still set", engine));
    end
  endtask

  // Send the case's frames, less the steering words already in place
  task automatic send_config(bit registers_only);
    int skipped;
    skipped = 0;
    for (int i = 0; i < frame_count; i++) begin
      logic [95:0] line;
      logic [1:0] command;
      int node;
      logic [15:0] address;
      line = case_frames[i];
      command = line[95:94];
      node = int'(line[93:91]);
      address = line[87:72];
      if (registers_only && (command != 2'd0 || (node != 0 && address == 16'h0014))) continue;
      if (command == 2'd2 && node >= 1 && node <= 4 && address < 16'd512
          && steering_known[node - 1][address] && steering[node - 1][address] == line[63:0]) begin
        skipped++;
        continue;
      end
      ring_send(make_frame(command, node, address, line[63:0]));
    end
    note($sformatf("sending %0d configuration frames of case %s (%0d steering words already in place)", ring_queue.size(), case_name, skipped));
    ring_wait_all("configuration");
    if (!registers_only) wait_norm_done();
    note("configuration done");
  endtask

  task automatic check_ping_count(int expected);
    logic [31:0] value;
    ring_read(0, 16'h0018, value);
    if (value !== 32'(expected)) fail($sformatf("PING_COUNT is %0d, expected %0d", value, expected));
  endtask

  task automatic check_top_status(int snap_errors);
    logic [31:0] value;
    ring_read(0, 16'h0014, value);
    if (value !== 32'(snap_errors)) fail($sformatf("top STATUS is %h, expected SNAP_ERRORS %0d and MERGE_BUSY 0", value, snap_errors));
  endtask

  task automatic assert_resets(bit core, bit ring, bit bus);
    if (core) rst_core_n = 1'b0;
    if (ring) rst_ring_n = 1'b0;
    if (bus) rst_wc_n = 1'b0;
  endtask

  task automatic release_resets();
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
    rst_wc_n = 1'b1;
  endtask

  // Pulse resets, and have a frame's first byte taken at a given ring edge after the release
  task automatic pulse_resets(bit core, bit ring, bit bus, real length, RingFrame frame, int ring_edge);
    real release_time;
    if (frame != null) ring_queue.delete();
    assert_resets(core, ring, bus);
    release_time = $realtime + length;
    fork
      begin
        #(length);
        release_resets();
      end
      if (frame != null) begin
        while ($realtime + RING_PERIOD <= release_time) @(posedge clk_ring);
        repeat (ring_edge - 1) @(posedge clk_ring);
        ring_send(frame);
      end
    join
  endtask

  // Let a clean period pass with nothing unexpected, then give the verdict
  task automatic finish_run();
    ring_wait_all("end of run");
    wait_soundings("end of run", 40000);
    repeat (3000) @(negedge clk_core);
    note($sformatf("%0d beats taken, %0d soundings checked (%0d invalid), %0d ring frames checked, %0d bus words checked",
                   beats_accepted, records_checked, invalid_records, ring_frames_checked, bus_words_checked));
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  endtask

  // Run the tests

  // Run one model case with snapshots offered back to back
  task automatic run_case(string name, bit measure);
    logic [31:0] status;
    load_case(name);
    send_config(0);
    expect_case_records(0, record_count);
    last_first_cycle = -1;
    recent_ping_first = '0;
    measuring = measure;
    queue_case_beats(0, beat_count);
    note($sformatf("offering %0d beats of case %s back to back", beat_count, name));
    wait_beats(name, 4000 * beat_count);

    // See MERGE_BUSY while the last ping's soundings go out
    while (expected_records.size() > 255) @(negedge clk_core);
    ring_read(0, 16'h0014, status);
    if (status[16] !== 1'b1) fail($sformatf("top STATUS is %h while the last soundings are sent", status));
    wait_soundings(name, 60000);
    measuring = 1'b0;
    check_ping_count(record_count / 256);
    check_top_status(int'(case_snap_errors[0]));
  endtask

  // Run model cases one after another, with a core reset between them
  task automatic test_cases(string names [3], int count, int measured);
    snapshot_cycles = 0;
    for (int i = 0; i < count; i++) begin
      if (i > 0) reset_core_between_cases();
      run_case(names[i], i < measured);
    end
    note($sformatf("longest snapshot interval %0d cycles", snapshot_cycles));
    $display("FIGURE snapshot_cycles %0d", snapshot_cycles);
  endtask

  // Reset the core between cases, keeping the steering words in the SRAMs
  task automatic reset_core_between_cases();
    wait_soundings("case change", 60000);
    assert_resets(1'b1, 1'b0, 1'b0);
    #(RESET_LENGTH + 21.3);
    release_resets();
    ring_settle();
  endtask

  // Hold snd_ready low across ping ends, with gaps in the snapshots
  task automatic test_backpressure();
    logic [31:0] status;
    longint start;
    longint beats_at_stop;
    longint beats_before;
    reset_core_between_cases();
    load_case("short_pings");
    send_config(0);

    // Run the norm pass of engine 0 alone again as the ping starts, so that the
    // broadcast must wait for that one engine
    note("norm pass of engine 0 alone as the ping starts");
    ring_write(1, 16'h0014, 32'h00000001);
    ring_wait_all("norm start of engine 0");
    ring_read(1, 16'h0018, status);
    if (status[0] !== 1'b1) fail($sformatf("engine 0 STATUS is %h just after NORM_START", status));
    expect_case_records(0, record_count);
    beat_gap_percent = 30;
    beat_gap_longest = 40;
    snd_ready_percent = 60;
    queue_case_beats(0, beat_count);

    // Stop the sounding port for 30,000 cycles once the first ping drains
    while (records_taken < 10) @(negedge clk_core);
    snd_ready_low = 1'b1;
    start = core_cycle;
    beats_at_stop = beats_accepted;
    note("snd_ready held low");
    while (core_cycle < start + 20000) @(negedge clk_core);
    beats_before = beats_accepted;
    while (core_cycle < start + 30000) @(negedge clk_core);
    if (beats_accepted != beats_before) fail($sformatf("%0d beats taken while every sounding was held", beats_accepted - beats_before));
    if (beat_queue.size() == 0) fail("every beat was taken while the soundings were held");
    note($sformatf("%0d beats taken and %0d still waiting while snd_ready was low", beats_accepted - beats_at_stop, beat_queue.size()));

    // Drain with random snd_ready and short stops
    snd_ready_low = 1'b0;
    snd_ready_percent = 50;
    while (beat_queue.size() > 0 || beat_offering || expected_records.size() > 0) begin
      repeat ($urandom_range(500, 3000)) @(negedge clk_core);
      snd_ready_low = 1'b1;
      repeat ($urandom_range(100, 2500)) @(negedge clk_core);
      snd_ready_low = 1'b0;
      if (core_cycle > start + 400000) begin
        fail($sformatf("soundings still missing: %0d", expected_records.size()));
        break;
      end
    end
    snd_ready_percent = 100;
    check_ping_count(record_count / 256);
    check_top_status(0);
  endtask

  // Check every register, the steering SRAM and the norm pass
  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] values [5][9];
    logic [63:0] word;
    bit busy_seen;
    int probes [$];

    check_reset_values(1'b1);
    ring_gap_percent = 20;

    // Write every field with ones, zeros and a pattern
    note("register write and read back");
    for (int round = 0; round < 3; round++) begin
      logic [31:0] data;
      data = (round == 0) ? 32'hFFFFFFFF : (round == 1) ? 32'h00000000 : 32'hA5C3_5A3C;
      for (int index = 1; index < 5; index++) ring_write(0, 16'(4 * index), data ^ 32'(index));
      for (int node = 1; node < 5; node++) begin
        for (int index = 1; index < 5; index++) ring_write(node, 16'(4 * index), data ^ 32'(node << index));
      end
      read_all_registers(values);
    end

    // Check the clamps of LAMBDA and INIT_SHIFT
    note("clamps");
    begin
      logic [31:0] lambdas [6];
      logic [31:0] shifts [7];
      lambdas = '{32'h00007FFF, 32'h00000000, 32'hFFFF7FFF, 32'h00018000, 32'h0000C001, 32'h00008000};
      shifts = '{32'd23, 32'd31, 32'd22, 32'd0, 32'hFFFFFFF5, 32'h000000E0, 32'd21};
      foreach (lambdas[i]) begin
        ring_write(1 + i % 4, 16'h0004, lambdas[i]);
        ring_read(1 + i % 4, 16'h0004, value);
      end
      foreach (shifts[i]) begin
        ring_write(1 + i % 4, 16'h0010, shifts[i]);
        ring_read(1 + i % 4, 16'h0010, value);
      end
    end

    // Try the read-only registers
    note("read-only registers and unknown addresses");
    ring_write(0, 16'h0000, 32'h12345678);
    ring_write(0, 16'h0014, 32'hFFFFFFFF);
    ring_write(0, 16'h0018, 32'hFFFFFFFF);
    for (int node = 1; node < 5; node++) begin
      ring_write(node, 16'h0000, 32'hFFFFFFFF);
      ring_write(node, 16'h0014, 32'hFFFFFFFE);
      ring_write(node, 16'h0018, 32'hFFFFFFFF);
      ring_write(node, 16'h001C, 32'hFFFFFFFF);
      ring_write(node, 16'h0020, 32'hFFFFFFFF);
    end

    // Send frames that no node owns
    probes = '{16'h001C, 16'h0020, 16'h0024, 16'h0001, 16'h0006, 16'h0104, 16'h4010, 16'hFFFC};
    foreach (probes[i]) begin
      ring_write(0, 16'(probes[i]), random_word());
      ring_read(0, 16'(probes[i]), value);
      if (probes[i] > 16'h20 || probes[i][1:0] != 0) begin
        ring_write(1 + i % 4, 16'(probes[i]), random_word());
        ring_read(1 + i % 4, 16'(probes[i]), value);
      end
    end
    for (int node = 5; node < 8; node++) begin
      ring_write(node, 16'h0004, random_word());
      ring_read(node, 16'h0004, value);
      ring_send(make_frame(2'd2, node, 16'h0010, {random_word(), random_word()}));
      ring_send(make_frame(2'd3, node, 16'h0010, 64'd0));
    end
    read_all_registers(values);
    for (int node = 1; node < 5; node++) begin
      if (values[node][6] !== 32'd0) fail($sformatf("engine %0d STATUS is %h after writes to read-only registers", node - 1, values[node][6]));
    end
    check_top_status(0);

    // Write every beam of engine 0 and every ninth beam of the others
    ring_gap_percent = 0;
    note("steering load");
    for (int index = 0; index < 256; index++) begin
      if (index < 64 || index % 64 % 9 == 0) begin
        for (int pair = 0; pair < 6; pair++) sram_write(index / 64, 6 * (index % 64) + pair, steering_pattern(index % 4));
      end
    end
    ring_wait_all("steering load");

    // Start the norm passes, and see NORM_BUSY of the last one started
    for (int node = 1; node < 5; node++) ring_write(node, 16'h0010, 32'd5);
    for (int node = 1; node < 5; node++) ring_write(node, 16'h0014, 32'h00000001);
    ring_read(4, 16'h0018, value);
    if (value[0] !== 1'b1) fail($sformatf("engine 3 STATUS is %h just after NORM_START", value));
    wait_norm_done();

    // Read steering words back
    note("steering and norm words");
    for (int round = 0; round < 24; round++) begin
      int beam;
      beam = (round < 6) ? $urandom_range(0, 63) : 9 * $urandom_range(0, 7);
      sram_read(round / 6, 6 * beam + $urandom_range(0, 5), word);
    end

    // Compare norm words with the reciprocal of each beam's norm
    for (int index = 0; index < 256; index++) begin
      if (index < 64 || index % 64 % 9 == 0) norm_words[index / 64][index % 64] = norm_word(index / 64, index % 64);
    end
    for (int engine = 0; engine < 4; engine++) begin
      for (int beam = 0; beam < 64; beam += (engine == 0) ? 1 : 9) begin
        logic [63:0] expected;
        expected = norm_words[engine][beam];
        sram_read(engine, 448 + beam, word);
        if (word !== expected) fail($sformatf("engine %0d norm word of beam %0d is %h, expected %h", engine, beam, word, expected));
      end
    end

    // Write and read steering words while a zero ping keeps the port busy
    note("steering access during a ping");
    queue_zero_ping(2);
    expect_invalid_ping();
    busy_seen = 1'b0;
    for (int round = 0; round < 12; round++) begin
      int engine;
      int address;
      engine = round % 4;
      address = $urandom_range(0, 383);
      ring_read(engine + 1, 16'h0018, value);
      if (value[2] === 1'b1) busy_seen = 1'b1;
      sram_write(engine, address, {random_word(), random_word()});
      sram_read(engine, address, word);
    end
    if (!busy_seen) fail("no engine showed STATUS.BUSY during the ping");
    wait_soundings("zero ping", 40000);

    // Compare denominators that only the ping initialisation wrote
    note("denominators after ping initialisation");
    for (int engine = 0; engine < 4; engine++) begin
      for (int beam = (engine == 0) ? 16 : 18; beam < 64; beam += (engine == 0) ? 1 : 9) begin
        logic [63:0] expected;
        expected = initial_denominator(engine, beam);
        sram_read(engine, 384 + beam, word);
        if (word !== expected) fail($sformatf("engine %0d denominator word of beam %0d is %h, expected %h", engine, beam, word, expected));
      end
    end
    check_ping_count(1);
    check_top_status(0);
    read_all_registers(values);

    // Let a ping of zero snapshots carry the diagonal from 2^21 into the hold range
    note("denominators of a zero ping through the hold threshold");
    for (int node = 1; node < 5; node++) ring_write(node, 16'h0010, 32'd21);
    ring_wait_all("initial shift");
    queue_zero_ping(8);
    expect_invalid_ping();
    wait_soundings("zero ping of eight snapshots", 60000);
    for (int engine = 0; engine < 4; engine++) begin
      ring_read(engine + 1, 16'h0018, value);
      if (value[1] !== 1'b1) fail($sformatf("engine %0d STATUS is %h, HOLD clear after the diagonal passed 2^22", engine, value));
      for (int beam = 0; beam < 64; beam += (engine == 0) ? 1 : 9) begin
        logic [63:0] expected;
        expected = zero_ping_denominator(engine, beam, 8);
        sram_read(engine, 384 + beam, word);
        if (word !== expected) fail($sformatf("engine %0d denominator word of beam %0d after the zero ping is %h, expected %h", engine, beam, word, expected));
      end
    end
    check_ping_count(2);
  endtask

  // Make steering words of zero, tiny, medium or full-scale coefficients
  function automatic logic [63:0] steering_pattern(int kind);
    logic [63:0] word;
    for (int part = 0; part < 4; part++) begin
      case (kind)
        0: word[16 * part +: 16] = 16'd0;
        1: word[16 * part +: 16] = 16'($urandom_range(0, 200) - 100);
        2: word[16 * part +: 16] = 16'($urandom_range(0, 8000) - 4000);
        default: word[16 * part +: 16] = 16'($urandom);
      endcase
    end
    return word;
  endfunction

  // Form a reciprocal word as the engine stores it
  function automatic logic [63:0] reciprocal_word(longint value);
    int msb;
    longint mantissa;
    longint reciprocal;
    msb = 0;
    while (msb < 62 && value >= (64'sd1 <<< (msb + 1))) msb++;
    mantissa = (msb >= 15) ? (value >>> (msb - 15)) : (value <<< (15 - msb));
    reciprocal = (64'sd1 <<< 31) / mantissa;
    return {34'd0, 6'(msb), 7'd0, 17'(reciprocal)};
  endfunction

  // Sum the rounded squares of a beam's coefficients, which both the norm and the diagonal of w use
  function automatic longint steering_norm(int engine, int beam);
    longint norm;
    int coefficient;
    bit known;
    norm = 0;
    known = 1'b1;
    coefficient = 0;
    while (coefficient < 12) begin
      logic [31:0] value;
      longint real_part;
      longint imaginary_part;
      value = steering[engine][6 * beam + coefficient / 2][32 * (coefficient % 2) +: 32];
      known &= steering_known[engine][6 * beam + coefficient / 2];
      real_part = longint'($signed(value[31:16]));
      imaginary_part = longint'($signed(value[15:0]));
      norm += (real_part * real_part + imaginary_part * imaginary_part + 16384) >>> 15;
      coefficient++;
    end
    if (!known) fail($sformatf("engine %0d beam %0d has steering words unknown to the bench", engine, beam));
    return norm;
  endfunction

  function automatic logic [63:0] norm_word(int engine, int beam);
    longint norm;
    norm = steering_norm(engine, beam);
    return reciprocal_word((norm < 1) ? 1 : norm);
  endfunction

  // With zero samples k, q and t are zero, so P stays diagonal and each snapshot
  // scales the diagonal by mu and adds delta, or leaves it while it holds
  function automatic logic [63:0] zero_ping_denominator(int engine, int beam, int snapshots);
    longint diagonal;
    longint mu;
    longint delta;
    longint product;
    int last;
    diagonal = 64'sd1 <<< int'(register_value[engine + 1][4]);
    mu = longint'(register_value[engine + 1][2]);
    delta = longint'(register_value[engine + 1][3]);

    // Follow the diagonal up to the last snapshot of the beam's group
    last = beam / 8 + 8 * ((snapshots - 1 - beam / 8) / 8);
    for (int snapshot = 0; snapshot <= last; snapshot++) begin
      if (diagonal < (64'sd1 <<< 22)) begin
        diagonal = ((diagonal * mu + 32768) >>> 16) + delta;
        if (diagonal < 1) diagonal = 1;
        if (diagonal > 64'sd8388607) diagonal = 64'sd8388607;
      end
    end
    product = diagonal * steering_norm(engine, beam);
    return reciprocal_word((product < (64'sd1 <<< 19)) ? (64'sd1 <<< 19) : product);
  endfunction

  function automatic logic [63:0] initial_denominator(int engine, int beam);
    logic [63:0] norm;
    int shift;
    norm = norm_words[engine][beam];
    shift = int'(register_value[engine + 1][4]);
    if (int'(norm[29:24]) + shift < 19) return {34'd0, 6'd19, 7'd0, 17'h10000};
    return {34'd0, 6'(int'(norm[29:24]) + shift), 7'd0, norm[16:0]};
  endfunction

  // Reset the core in mid-ping and while soundings go out
  task automatic test_reset_core();
    RingFrame in_flight;
    int pings;
    load_case("short_pings");
    pings = ping_start.size();
    if (pings < 4 || record_count != 256 * pings || ping_start[2] - ping_start[1] != 48) begin
      fail($sformatf("case short_pings does not have the pings this test needs (%0d pings, %0d soundings)", pings, record_count));
      return;
    end
    send_config(0);

    // Run ping 0 whole
    expect_case_records(0, 256);
    queue_case_beats(ping_start[0], ping_start[1] - ping_start[0]);
    wait_soundings("ping 0", 200000);
    check_ping_count(1);

    // Reset the core in the second snapshot of ping 1, with a beat and a ring frame waiting
    queue_case_beats(ping_start[1], 48);
    while (beat_queue.size() > 20) @(negedge clk_core);
    in_flight = make_frame(2'd1, 4, 16'h0004, 64'd0);
    ring_send(in_flight);
    while (in_flight.taken < 5) @(posedge clk_ring);
    #(3.1);
    note("core reset in mid-ping");
    pulse_resets(1'b1, 1'b0, 1'b0, RESET_LENGTH + 200.0, make_frame(2'd0, 0, 16'h0010, 32'h00000123), 1);
    ring_settle();

    // Check the reset values while the rest of ping 1 is offered and dropped
    check_reset_values(1'b1);
    ring_wait_all("after the core reset");
    wait_beats("rest of ping 1", 100000);
    repeat (3000) @(negedge clk_core);
    check_top_status(0);
    check_ping_count(0);

    // Load the registers again and run the later pings
    send_config(1);
    expect_case_records(512, record_count - 512);
    queue_case_beats(ping_start[2], beat_count - ping_start[2]);
    while (expected_records.size() > 128) @(negedge clk_core);

    // Reset the core while the last ping's soundings are being sent
    note("core reset while soundings are sent");
    beat_queue.delete();
    queue_zero_ping(1);
    pulse_resets(1'b1, 1'b0, 1'b0, RESET_LENGTH + 77.7, make_frame(2'd0, 0, 16'h0008, 32'h00000321), 2);
    repeat (2) @(negedge clk_core);
    expect_invalid_ping();
    wait_soundings("zero ping after the reset", 60000);
    check_ping_count(1);
    ring_read(0, 16'h0008, in_flight.captured);
  endtask

  // Reset the ring in mid-frame while zero pings run
  task automatic test_reset_ring();
    logic [31:0] values [5][9];
    logic [63:0] word;
    int cuts [3];
    cuts = '{3, 7, 9};
    for (int round = 0; round < 3; round++) begin
      RingFrame target;
      queue_zero_ping(3);
      expect_invalid_ping();

      // Keep frames flowing, and reset in the middle of one of them
      for (int i = 0; i < 6; i++) ring_write(1 + i % 4, 16'h0008, random_word());
      if (round == 2) begin
        sram_write(2, 100, {random_word(), random_word()});
        target = make_frame(2'd2, 3, 16'd100, {random_word(), random_word()});
      end else begin
        target = make_frame(2'd0, 0, 16'h0004, {32'd0, random_word()});
      end
      ring_send(target);
      ring_write(0, 16'h000C, random_word());
      while (target.taken < cuts[round]) @(posedge clk_ring);
      #(7.3);
      note($sformatf("ring reset after byte %0d of a frame, next frame at edge %0d after the release", cuts[round], round + 1));
      ring_queue.delete();
      if (round != 1) ring_send(make_frame(2'd3, 1 + round, 16'd7, 64'd0));
      pulse_resets(1'b0, 1'b1, 1'b0, RESET_LENGTH + 50.0 * round, make_frame(2'd0, 4, 16'h0004, {32'd0, random_word()}), round + 1);
      ring_settle();
      read_all_registers(values);
      if (round == 2) sram_read(2, 100, word);
      wait_soundings("zero ping during ring resets", 60000);
    end
    check_ping_count(3);
  endtask

  // Sweep the reset over every core cycle of a frame's trip through the ring
  task automatic test_reset_sweep();
    RingFrame probe;
    int trip;
    int point;
    int nodes [3];
    int indices [3];

    // Measure the trip of a frame
    probe = make_frame(2'd1, 0, 16'h0000, 64'd0);
    ring_send(probe);
    ring_wait(probe, "trip");
    trip = int'((probe.out_time - probe.first_time) / core_period) + int'(7 * RING_PERIOD / core_period) + 4;
    note($sformatf("ring trip %0.1f ns, sweeping %0d core cycles", probe.out_time - probe.first_time, trip));

    nodes = '{0, 1, 4};
    indices = '{1, 1, 2};
    point = 0;
    for (int kind = 0; kind < 3; kind++) begin
      if (kind == 0) note("sweeping the ring reset");
      else if (kind == 1) note("sweeping the core reset");
      else note("sweeping the ring, core and bus resets together");
      for (int step = 0; step < trip; step += (kind == 2) ? 3 : 1) begin
        RingFrame write;
        real start;
        int node;
        logic [15:0] address;
        logic [31:0] value;
        node = nodes[point % 3];
        address = 16'(4 * indices[point % 3]);
        write = make_frame(2'd0, node, address, {32'd0, random_word()});
        @(posedge clk_ring);
        ring_send(write);
        ring_send(make_frame(2'd1, node, address, 64'd0));
        start = $realtime + RING_PERIOD;
        #(start - $realtime + (step + 0.37) * core_period);
        pulse_resets(kind != 0, kind != 1, kind == 2, RESET_LENGTH, make_frame(2'd0, node, address, {32'd0, random_word()}), 1 + (point / 3) % 3);
        point++;
        ring_settle();
        ring_read(node, address, value);
        if (kind != 0) ring_read((node + 2) % 5, 16'h0008, value);
        ring_wait_all("sweep step");
      end
    end
    check_reset_values(1'b0);
  endtask

  // Apply minimum-length resets, alone and together, after random traffic
  task automatic test_reset_random();
    int kinds [7][3];
    kinds = '{'{1, 0, 0}, '{0, 1, 0}, '{0, 0, 1}, '{1, 1, 0}, '{1, 1, 1}, '{0, 1, 1}, '{1, 0, 1}};
    for (int episode = 0; episode < 14; episode++) begin
      int kind;
      real length;
      bit core;
      kind = episode % 7;
      core = kinds[kind][0] == 1;

      // Random traffic on every port
      sounding_check = 1'b0;
      beat_random = 1'b1;
      snd_ready_percent = 50;
      ring_gap_percent = 15;
      scan_in = 22'($urandom);
      repeat ($urandom_range(200, 800)) begin
        @(negedge clk_core);
        if (ring_queue.size() < 2) ring_send(random_frame());
      end

      // Reset at a random moment, traffic still running
      ring_gap_percent = 0;
      #($urandom_range(0, 9999) / 1000.0);
      length = (episode < 7) ? RESET_LENGTH : RESET_LENGTH + $urandom_range(0, 300);
      note($sformatf("reset core %0d ring %0d bus %0d for %0.1f ns", kinds[kind][0], kinds[kind][1], kinds[kind][2], length));
      if (core) begin
        beat_random = 1'b0;
        beat_offering = 1'b0;
        beat_queue.delete();
        queue_zero_ping(1);
      end
      pulse_resets(core, kinds[kind][1] == 1, kinds[kind][2] == 1, length, random_frame(), $urandom_range(1, 4));
      if (core) begin
        sounding_check = 1'b1;
        snd_ready_percent = 100;
        expect_invalid_ping();
      end
      ring_settle();
      ring_wait_all("after a reset");

      // Check what the reset must leave behind
      if (core) begin
        logic [31:0] values [5][9];
        read_all_registers(values);
        wait_soundings("zero ping after the reset", 60000);
        check_ping_count(1);
      end else begin
        logic [31:0] value;
        for (int node = 0; node < 5; node++) ring_read(node, 16'h0004, value);
      end
    end
    beat_random = 1'b0;
    sounding_check = 1'b0;
    scan_in = '0;
    wait_beats("random traffic", 20000);
  endtask

  function automatic RingFrame random_frame();
    int choice;
    int node;
    choice = $urandom_range(0, 9);
    node = $urandom_range(0, 4);
    if (choice < 4) begin
      int index;
      logic [31:0] data;
      index = $urandom_range(1, 4);
      data = random_word();
      if (node == 0 && index == 3 && data == 0) data = 1;
      return make_frame(2'd0, node, 16'(4 * index), {32'd0, data});
    end
    if (choice < 7) return make_frame(2'd1, node, 16'(4 * $urandom_range(0, (node == 0) ? 6 : 8)), {32'd0, random_word()});
    if (choice == 7) return make_frame(2'd2, $urandom_range(1, 4), 16'($urandom_range(0, 511)), {random_word(), random_word()});
    if (choice == 8) return make_frame(2'd3, $urandom_range(1, 4), 16'($urandom_range(0, 511)), 64'd0);
    return make_frame(2'd1, $urandom_range(5, 7), 16'($urandom), {32'd0, random_word()});
  endfunction

  // Wait for an edge after which a core port is high, then assert the core reset inside that cycle
  task automatic core_reset_mid_cycle(bit sounding, string label);
    longint limit;
    real offset;
    limit = core_cycle + 100000;
    do begin
      @(posedge clk_core);
      #(0.1);
    end while (!(sounding ? (snd_valid === 1'b1 && snd_last === 1'b1) : snap_ready === 1'b1) && core_cycle < limit);
    if (!(sounding ? (snd_valid === 1'b1 && snd_last === 1'b1) : snap_ready === 1'b1)) begin
      fail($sformatf("%s: the port was never high, so the core reset has nothing to clear", label));
      return;
    end

    // Hold the last sounding at the port, so that it is still there at the reset
    if (sounding) snd_ready_low = 1'b1;
    offset = core_period * $urandom_range(10, 60) / 100.0;
    #(offset - 0.1);
    note($sformatf("core reset %0.2f ns after the edge, %s", offset, label));
    pulse_resets(1'b1, 1'b0, 1'b0, RESET_LENGTH, null, 0);
    snd_ready_low = 1'b0;
    ring_settle();
  endtask

  // Assert each reset between two edges of its clock, with the ports that it clears high
  task automatic test_reset_edge();
    real offset;

    // Idle, with snap_ready high
    core_reset_mid_cycle(1'b0, "snap_ready high");

    // The last sounding of a zero ping, held at the port
    queue_zero_ping(1);
    expect_invalid_ping();
    core_reset_mid_cycle(1'b1, "last sounding waiting");

    // A frame's first byte on ring_out
    ring_send(make_frame(2'd1, 0, 16'h0000, 64'd0));
    do begin
      @(posedge clk_ring);
      #(0.1);
    end while (!(ring_out_valid === 1'b1 && ring_out_first === 1'b1) && (ring_queue.size() > 0 || ring_wire != null || ring_outstanding.size() > 0));
    if (ring_out_valid !== 1'b1 || ring_out_first !== 1'b1) fail("ring_out never carried a first byte, so the ring reset has nothing to clear");
    offset = RING_PERIOD * $urandom_range(10, 60) / 100.0;
    #(offset - 0.1);
    note($sformatf("ring reset %0.2f ns after the edge, first byte on ring_out", offset));
    pulse_resets(1'b0, 1'b1, 1'b0, RESET_LENGTH, null, 0);
    ring_settle();
    ring_wait_all("ring reset");

    // A valid bus word with data on wc_out
    bus_mode = 1;
    do begin
      @(posedge clk_wc);
      #(0.1);
    end while (!(wc_out_valid === 1'b1 && wc_out_data !== '0));
    offset = BUS_PERIOD * $urandom_range(10, 60) / 100.0;
    #(offset - 0.1);
    note($sformatf("bus reset %0.2f ns after the edge, valid word on wc_out", offset));
    pulse_resets(1'b0, 1'b0, 1'b1, RESET_LENGTH, null, 0);

    // Run a whole zero ping after the resets
    queue_zero_ping(1);
    expect_invalid_ping();
    wait_soundings("zero ping after the resets", 60000);
    note($sformatf("ports checked after %0d core, %0d ring and %0d bus resets", core_assert_checks, ring_assert_checks, bus_assert_checks));
    if (core_assert_checks != 2 || ring_assert_checks != 1 || bus_assert_checks != 1) fail("not every reset of the run was checked");
  endtask

  // Send walking ones and random words, and reset the bus in mid-traffic
  task automatic test_bus();
    bus_mode = 2;
    repeat (2 * 257 + 10) @(negedge clk_wc);
    bus_mode = 1;
    for (int round = 0; round < 4; round++) begin
      repeat ($urandom_range(50, 200)) @(negedge clk_wc);
      #($urandom_range(0, 9999) / 1000.0);
      note("bus reset");
      assert_resets(1'b0, 1'b0, 1'b1);
      #(RESET_LENGTH + 100.0 * round + $urandom_range(0, 999) / 1000.0);
      release_resets();
    end
    bus_mode = 2;
    repeat (300) @(negedge clk_wc);
    bus_mode = 1;
    repeat (300) @(negedge clk_wc);
  endtask

  // Queue a snapshot's beats, or its first few, with its ping flags on the first beat and noise on the flags that are not read
  task automatic queue_snapshot(int beats, bit first, bit ping_first, bit ping_last);
    for (int index = 0; index < beats; index++) begin
      logic [131:0] beat;
      beat = random_beat();
      beat[128] = first && index == 0;
      if (index == 0) begin
        beat[129] = ping_first;
        beat[130] = ping_last;
      end
      beat_queue.push_back(beat);
    end
  endtask

  // See that no engine processes the beats just offered and no sounding comes out, then read SNAP_ERRORS
  task automatic check_discarded(string what, int snap_errors);
    logic [31:0] status;
    longint start;
    longint records_before;
    int reads;
    int busy_reads;
    wait_beats(what, 20000);
    start = core_cycle;
    records_before = records_taken;
    reads = 0;
    busy_reads = 0;
    sounding_check = 1'b0;

    // Read every engine's STATUS for longer than a broadcast snapshot would keep it busy
    while (core_cycle < start + 2500) begin
      for (int engine = 0; engine < 4; engine++) begin
        ring_read(engine + 1, 16'h0018, status);
        reads++;
        if (status[2] === 1'b1) busy_reads++;
      end
    end

    // Leave time for the soundings of a snapshot that was processed
    while (core_cycle < start + 6000) @(negedge clk_core);
    sounding_check = 1'b1;
    if (busy_reads > 0 || records_taken != records_before) begin
      fail($sformatf("%s: a discarded snapshot was processed (engine STATUS.BUSY in %0d of %0d reads, %0d soundings)",
                     what, busy_reads, reads, records_taken - records_before));
    end
    check_top_status(snap_errors);
  endtask

  // Reset the core and send a one-snapshot ping of zeros, so that no ping is open
  task automatic send_zero_ping_after_reset();
    reset_core_between_cases();
    queue_zero_ping(1);
    expect_invalid_ping();
    wait_soundings("zero ping", 60000);
  endtask

  // Cut a ping's first snapshot short, then send a whole snapshot that no open ping takes
  task automatic test_cut_ping_start();
    // Send the cut snapshot after a core reset, then a snapshot with snap_ping_last alone
    reset_core_between_cases();
    note("snapshot with snap_ping_first cut after 5 beats, then a whole snapshot with snap_ping_last alone");
    queue_snapshot(5, 1'b1, 1'b1, 1'b0);
    queue_snapshot(24, 1'b1, 1'b0, 1'b1);
    check_discarded("ping end after a cut ping start", 2);
    check_ping_count(0);

    // Send them after a ping whose soundings have all gone out, the second with neither ping flag
    send_zero_ping_after_reset();
    note("snapshot with snap_ping_first cut after 5 beats, then a whole snapshot with neither ping flag");
    queue_snapshot(5, 1'b1, 1'b1, 1'b0);
    queue_snapshot(24, 1'b1, 1'b0, 1'b0);
    check_discarded("snapshot outside a ping after a cut ping start", 2);
    check_ping_count(1);
  endtask

  // Send a whole snapshot outside a ping after a one-snapshot ping, then beats without snap_first
  task automatic test_discarded_beats();
    send_zero_ping_after_reset();
    note("whole snapshot outside a ping, then 3 beats without snap_first");
    queue_snapshot(24, 1'b1, 1'b0, 1'b0);
    queue_snapshot(3, 1'b0, 1'b0, 1'b0);
    check_discarded("beats after a snapshot outside a ping", 4);
    check_ping_count(1);
  endtask

  // Start the norm pass as soon as a ping's last beat is taken, while the engines process that snapshot
  task automatic test_norm_start();
    logic [31:0] status;
    logic [63:0] word;
    int beams [6];
    string busy;
    int wrong;
    string first_wrong;
    beams = '{0, 1, 2, 3, 62, 63};
    reset_core_between_cases();
    load_case("short_pings");
    if (ping_start.size() < 4 || ping_start[1] - ping_start[0] != 24 || ping_start[3] - ping_start[2] != 24 || record_count < 768) begin
      fail($sformatf("case short_pings does not have the pings this test needs (%0d pings, %0d soundings)", ping_start.size(), record_count));
      return;
    end
    send_config(0);

    // Run ping 0 of one snapshot, and write NORM_START to every engine once its last beat is taken
    expect_case_records(0, 256);
    queue_case_beats(ping_start[0], 24);
    wait_beats("ping 0", 20000);
    note("NORM_START to every engine just after the last beat of ping 0");
    for (int node = 1; node < 5; node++) ring_write(node, 16'h0014, 32'h00000001);
    ring_read(4, 16'h0018, status);
    if (status[2] !== 1'b1 || status[0] !== 1'b1) begin
      fail($sformatf("engine 3 STATUS is %h after NORM_START, so the write did not land while ping 0 was processed", status));
    end
    wait_soundings("ping 0", 40000);

    // See the norm pass end and every engine go idle
    wait_norm_done();
    busy = "";
    for (int engine = 0; engine < 4; engine++) begin
      int attempts;
      attempts = 0;
      do begin
        ring_read(engine + 1, 16'h0018, status);
        attempts++;
      end while (status[2] !== 1'b0 && attempts < 20);
      if (status[2] !== 1'b0) busy = {busy, $sformatf(" %0d (STATUS %h)", engine, status)};
    end
    if (busy != "") fail($sformatf("STATUS.BUSY still set after the norm pass in engines%s", busy));

    // Compare norm words of the first and last beams with those of the unchanged steering vectors
    wrong = 0;
    for (int engine = 0; engine < 4; engine++) begin
      foreach (beams[i]) begin
        logic [63:0] expected;
        expected = norm_word(engine, beams[i]);
        sram_read(engine, 448 + beams[i], word);
        if (word !== expected) begin
          if (wrong == 0) first_wrong = $sformatf("engine %0d beam %0d is %h, expected %h", engine, beams[i], word, expected);
          wrong++;
        end
      end
    end
    if (wrong > 0) fail($sformatf("%0d of %0d norm words wrong after the norm pass: %s", wrong, 4 * $size(beams), first_wrong));

    // Run ping 2 of one snapshot, processed with the norm words of the pass
    note("ping 2 after the norm pass");
    expect_case_records(512, 256);
    queue_case_beats(ping_start[2], 24);
    wait_soundings("ping 2 after the norm pass", 40000);
    check_ping_count(2);
    check_top_status(0);
  endtask

  // Pick the test
  initial begin
    int seed;
    string names [3];
    int count;
    int measured;
    seed = 1;
    count = 0;
    measured = 0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    snd_ready_percent = 100;
    start_up();
    check_identity();
    case (test_name)
      "workload": begin
        watchdog_ns = 3.0e6;
        names[0] = "workload";
        count = 1;
        measured = 1;
      end
      "pings": begin
        watchdog_ns = 6.0e6;
        names = '{"short_pings", "zero_beams", "framing"};
        count = 3;
        measured = 2;
      end
      "long_ping": begin
        watchdog_ns = 5.0e6;
        names[0] = "long_ping";
        count = 1;
        measured = 1;
      end
      "registers", "reset_core": watchdog_ns = 4.0e6;
      "reset_ring", "reset_sweep", "reset_random": watchdog_ns = 3.0e6;
      "bus": watchdog_ns = 1.0e6;
      "reset_edge": watchdog_ns = 1.0e6;
      "cut_ping_start", "discarded_beats": watchdog_ns = 1.0e6;
      "norm_start": watchdog_ns = 2.0e6;
      "framing_norm": watchdog_ns = 3.0e6;
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    if (count > 0) test_cases(names, count, measured);
    if (test_name == "pings") begin
      if (snapshot_cycles > SNAPSHOT_LIMIT) fail($sformatf("snapshot interval %0d cycles across the short pings, over %0d", snapshot_cycles, SNAPSHOT_LIMIT));
      test_backpressure();
    end
    else if (test_name == "registers") test_registers();
    else if (test_name == "reset_core") test_reset_core();
    else if (test_name == "reset_ring") test_reset_ring();
    else if (test_name == "reset_sweep") test_reset_sweep();
    else if (test_name == "reset_random") test_reset_random();
    else if (test_name == "bus") test_bus();
    else if (test_name == "reset_edge") test_reset_edge();
    else if (test_name == "cut_ping_start") test_cut_ping_start();
    else if (test_name == "discarded_beats") test_discarded_beats();
    else if (test_name == "norm_start") test_norm_start();
    else if (test_name == "framing_norm") begin
      test_cut_ping_start();
      test_discarded_beats();
      test_norm_start();
    end
    finish_run();
  end

endmodule
