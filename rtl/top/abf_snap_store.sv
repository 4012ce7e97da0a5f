// Snapshot store and broadcast

module abf_snap_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        word_valid,
  input  logic [31:0] word_data,
  input  logic [1:0]  word_index,
  input  logic        word_first,
  input  logic        word_ping_first,
  input  logic        word_ping_last,
  output logic        store_open,
  input  logic [3:0]  sample_ready,
  output logic        sample_valid,
  output logic [6:0]  sample_index,
  output logic [31:0] sample_data,
  output logic        sample_ping_first,
  output logic        sample_ping_last,
  output logic [15:0] snap_errors
);

  typedef enum logic [1:0] {
    MODE_UNSYNCED,
    MODE_FILLING,
    MODE_COMPLETE,
    MODE_DISCARDING
  } mode_t;

  localparam logic [4:0] LAST_BEAT = 5'd23;
  localparam logic [6:0] LAST_WORD = 7'd95;

  logic        in_valid;
  logic [31:0] in_data;
  logic [1:0]  in_index;
  logic        in_first;
  logic        in_ping_first;
  logic        in_ping_last;

  mode_t       mode;
  mode_t       mode_next;
  logic        ping_open;
  logic [4:0]  beat_count;
  logic        beat_taken;
  logic        fill_ping_first;
  logic        fill_ping_last;

  logic        beat_start;
  logic        opens;
  logic        take_beat;
  logic        cut;
  logic        outside;
  logic        overrun;
  logic [16:0] error_sum;
  logic [4:0]  beat_number;
  logic        take_word;
  logic        completing;

  logic        fill_select;
  logic        complete;
  logic        pending;
  logic        pending_ping_first;
  logic        pending_ping_last;
  logic        fill_done;
  logic        swap;

  logic        broadcast_active;
  logic [6:0]  broadcast_address;
  logic        broadcast_start;
  logic        broadcast_last;

  logic [1:0]  sram_enable;
  logic [1:0]  sram_write;
  logic [7:0]  sram_address [2];
  logic [31:0] sram_write_data;
  logic [31:0] sram_read_data [2];
  logic [31:0] read_word;

  logic        stage1_valid;
  logic [6:0]  stage1_index;
  logic        stage1_select;
  logic        stage1_ping_first;
  logic        stage1_ping_last;
  logic        stage2_valid;
  logic [6:0]  stage2_index;
  logic        stage2_select;
  logic        stage2_ping_first;
  logic        stage2_ping_last;

  // Register the words from the west edge
  always_ff @(posedge clk) begin
    in_data <= word_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_index <= '0;
      in_first <= 1'b0;
      in_ping_first <= 1'b0;
      in_ping_last <= 1'b0;
    end else begin
      in_valid <= word_valid;
      in_index <= word_index;
      in_first <= word_first;
      in_ping_first <= word_ping_first;
      in_ping_last <= word_ping_last;
    end
  end

  // Decide on each beat at its first word
  assign beat_start = in_valid && in_index == 2'd0;
  assign opens = in_ping_first || ping_open;

  // A snap_first can both cut a partial snapshot and start one outside a
  // ping, and each counts once. A beat without snap_first counts once after
  // the 24th beat of a complete or discarded snapshot.
  always_comb begin
    take_beat = beat_taken;
    cut = 1'b0;
    outside = 1'b0;
    overrun = 1'b0;
    mode_next = mode;
    if (beat_start && in_first) begin
      take_beat = opens;
      cut = mode == MODE_FILLING;
      outside = !opens && mode != MODE_UNSYNCED;
      if (opens) begin
        mode_next = MODE_FILLING;
      end else if (mode != MODE_UNSYNCED) begin
        mode_next = MODE_DISCARDING;
      end
    end else if (beat_start) begin
      take_beat = mode == MODE_FILLING;
      overrun = mode == MODE_COMPLETE || (mode == MODE_DISCARDING && beat_count == 5'd24);
    end
  end

  assign beat_number = (beat_start && in_first) ? 5'd0 : beat_count;
  assign take_word = in_valid && take_beat;
  assign completing = take_word && in_index == 2'd3 && beat_number == LAST_BEAT;

  // Framing state. A ping opens and closes only when a snapshot completes.
  // While a snapshot is discarded, beat_count counts its beats up to 24.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode <= MODE_UNSYNCED;
      ping_open <= 1'b0;
      beat_count <= '0;
      beat_taken <= 1'b0;
      fill_ping_first <= 1'b0;
      fill_ping_last <= 1'b0;
    end else if (beat_start) begin
      mode <= mode_next;
      beat_taken <= take_beat;
      if (in_first && opens) begin
        beat_count <= '0;
        fill_ping_first <= in_ping_first;
        fill_ping_last <= in_ping_last;
      end else if (in_first) begin
        beat_count <= 5'd1;
      end else if (mode == MODE_DISCARDING && beat_count != 5'd24) begin
        beat_count <= beat_count + 5'd1;
      end
    end else if (completing) begin
      mode <= MODE_COMPLETE;
      ping_open <= !fill_ping_last;
    end else if (take_word && in_index == 2'd3) begin
      beat_count <= beat_number + 5'd1;
    end
  end

  // Count framing errors, saturating
  assign error_sum = 17'(snap_errors) + 17'(cut) + 17'(outside) + 17'(overrun);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snap_errors <= '0;
    end else if (error_sum[16]) begin
      snap_errors <= 16'hFFFF;
    end else begin
      snap_errors <= error_sum[15:0];
    end
  end

  // Swap when the filled buffer is complete and the other one is broadcast
  assign fill_done = completing || complete;
  assign swap = fill_done && !pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_select <= 1'b0;
      complete <= 1'b0;
      store_open <= 1'b1;
      pending <= 1'b0;
      pending_ping_first <= 1'b0;
      pending_ping_last <= 1'b0;
    end else begin
      complete <= fill_done && pending;
      store_open <= !(fill_done && pending);
      if (swap) begin
        fill_select <= !fill_select;
        pending <= 1'b1;
        pending_ping_first <= fill_ping_first;
        pending_ping_last <= fill_ping_last;
      end else if (broadcast_last) begin
        pending <= 1'b0;
      end
    end
  end

  // Broadcast once every engine has given its permission
  assign broadcast_start = pending && !broadcast_active && sample_ready == 4'hF;
  assign broadcast_last = broadcast_active && broadcast_address == LAST_WORD;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      broadcast_active <= 1'b0;
      broadcast_address <= '0;
    end else if (broadcast_start) begin
      broadcast_active <= 1'b1;
      broadcast_address <= '0;
    end else if (broadcast_active) begin
      broadcast_active <= !broadcast_last;
      broadcast_address <= broadcast_address + 7'd1;
    end
  end

  // Drive both SRAMs from registers. Writes go to the filling SRAM and reads
  // to the other one, so they never meet on one macro.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_enable <= '0;
      sram_write <= '0;
      sram_address[0] <= '0;
      sram_address[1] <= '0;
    end else begin
      for (int index = 0; index < 2; index++) begin
        sram_enable[index] <= (take_word && fill_select == 1'(index)) || (broadcast_active && fill_select != 1'(index));
        sram_write[index] <= take_word && fill_select == 1'(index);
        if (take_word && fill_select == 1'(index)) begin
          sram_address[index] <= {1'b0, beat_number, in_index};
        end else begin
          sram_address[index] <= {1'b0, broadcast_address};
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    sram_write_data <= in_data;
  end

  abf_sram_256x32 u_sram0 (
    .clk(clk),
    .enable(sram_enable[0]),
    .write(sram_write[0]),
    .address(sram_address[0]),
    .write_data(sram_write_data),
    .read_data(sram_read_data[0])
  );

  abf_sram_256x32 u_sram1 (
    .clk(clk),
    .enable(sram_enable[1]),
    .write(sram_write[1]),
    .address(sram_address[1]),
    .write_data(sram_write_data),
    .read_data(sram_read_data[1])
  );

  // Follow each read to the registers at the macro pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage1_index <= '0;
      stage1_select <= 1'b0;
      stage1_ping_first <= 1'b0;
      stage1_ping_last <= 1'b0;
      stage2_valid <= 1'b0;
      stage2_index <= '0;
      stage2_select <= 1'b0;
      stage2_ping_first <= 1'b0;
      stage2_ping_last <= 1'b0;
      sample_valid <= 1'b0;
      sample_index <= '0;
      sample_ping_first <= 1'b0;
      sample_ping_last <= 1'b0;
    end else begin
      stage1_valid <= broadcast_active;
      stage1_index <= broadcast_address;
      stage1_select <= !fill_select;
      stage1_ping_first <= pending_ping_first;
      stage1_ping_last <= pending_ping_last;
      stage2_valid <= stage1_valid;
      stage2_index <= stage1_index;
      stage2_select <= stage1_select;
      stage2_ping_first <= stage1_ping_first;
      stage2_ping_last <= stage1_ping_last;
      sample_valid <= stage2_valid;
      sample_index <= stage2_index;
      sample_ping_first <= stage2_ping_first;
      sample_ping_last <= stage2_ping_last;
    end
  end

  // Choose the read SRAM ahead of the register between the two macros, so
  // that the broadcast leaves the store from a register
  always_ff @(posedge clk) begin
    read_word <= stage2_select ? sram_read_data[1] : sram_read_data[0];
  end

  assign sample_data = read_word;

endmodule
