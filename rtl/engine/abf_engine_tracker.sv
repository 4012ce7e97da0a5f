// Beam tracker and tracking SRAM

module abf_engine_tracker (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,
  input  logic               clear_start,
  output logic               clear_busy,
  input  logic               upstream_empty,
  input  logic               in_valid,
  output logic               in_ready,
  input  logic [19:0]        in_amplitude,
  input  logic signed [15:0] in_phase,
  input  logic [5:0]         in_beam,
  input  logic [13:0]        in_snapshot,
  input  logic               in_last,
  output logic               record_valid,
  input  logic               record_ready,
  output logic [49:0]        record_s1,
  output logic [5:0]         record_beam,
  output logic [35:0]        record_s0,
  output logic [13:0]        record_n_zc,
  output logic               record_zc_valid,
  output logic [15:0]        record_phi_before,
  output logic [15:0]        record_phi_after,
  output logic               busy
);

  localparam logic [35:0] S0_MAX = '1;
  localparam logic [49:0] S1_MAX = '1;

  logic               take;
  logic               finish;
  logic               active;
  logic [2:0]         step;

  logic               beam_clk;
  logic [19:0]        amplitude;
  logic signed [15:0] phase;
  logic [5:0]         beam;
  logic [13:0]        snapshot;
  logic               last;

  logic               clear_pending;
  logic               clear_running;
  logic               clear_starting;

  logic               port_enable;
  logic               port_write;
  logic [7:0]         port_address;
  logic [63:0]        port_write_data;
  logic               read_returning;
  logic [52:0]        read_word;

  // Bits 63:53 of every word are written as zero
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]        sram_read_data;
  /* verilator lint_on UNUSEDSIGNAL */

  logic               next_enable;
  logic               next_write;
  logic [7:0]         next_address;

  logic [23:0]        weight_low;
  logic [23:0]        weight_high;
  logic [36:0]        s0_sum;
  logic [50:0]        s1_sum;
  logic [35:0]        s0;
  logic [49:0]        s1;
  logic signed [15:0] phase_prev;
  logic signed [16:0] phase_change;
  logic               crossing;
  logic               update_now;
  logic               update;
  logic [13:0]        n_zc;
  logic [15:0]        phi_before;
  logic [15:0]        phi_after;
  logic               zc_valid;

  // Take a beam when the previous one is done
  assign finish = active && step == 3'd7 && (!last || record_ready);
  assign in_ready = !active || finish;
  assign take = in_valid && in_ready;
  assign busy = active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      step <= '0;
    end else if (take) begin
      active <= 1'b1;
      step <= '0;
    end else if (finish) begin
      active <= 1'b0;
    end else if (active && step != 3'd7) begin
      step <= step + 3'd1;
    end
  end

  abf_clock_gate u_beam_gate (
    .clk(clk),
    .enable(take),
    .test_mode(test_mode),
    .gated_clk(beam_clk)
  );

  always_ff @(posedge beam_clk) begin
    amplitude <= in_amplitude;
    phase <= in_phase;
    beam <= in_beam;
    snapshot <= in_snapshot;
    last <= in_last;
  end

  // Clear all words once no beam is left ahead of the clear
  assign clear_starting = clear_pending && !active && upstream_empty;
  assign clear_busy = clear_pending || clear_running;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_pending <= 1'b0;
      clear_running <= 1'b0;
    end else begin
      if (clear_start) begin
        clear_pending <= 1'b1;
      end else if (clear_starting) begin
        clear_pending <= 1'b0;
      end
      clear_running <= clear_starting || (clear_running && port_address != 8'hFF);
    end
  end

  // Read words 0 to 3, then write them back
  always_comb begin
    next_enable = 1'b0;
    next_write = 1'b0;
    next_address = {beam, step[1:0] + 2'd1};
    if (clear_starting) begin
      next_enable = 1'b1;
      next_write = 1'b1;
      next_address = 8'h00;
    end else if (clear_running && port_address != 8'hFF) begin
      next_enable = 1'b1;
      next_write = 1'b1;
      next_address = port_address + 8'h01;
    end else if (take) begin
      next_enable = 1'b1;
      next_address = {in_beam, 2'd0};
    end else if (active) begin
      case (step)
        3'd0, 3'd1, 3'd2: begin
          next_enable = 1'b1;
        end
        3'd3, 3'd4: begin
          next_enable = !last;
          next_write = 1'b1;
        end
        3'd5: begin
          next_enable = !last && update_now;
          next_write = 1'b1;
        end
        3'd6: begin
          next_enable = !last && update;
          next_write = 1'b1;
        end
        default: ;
      endcase
    end
  end

  // Drive the SRAM from registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_enable <= 1'b0;
      port_write <= 1'b0;
      port_address <= '0;
    end else begin
      port_enable <= next_enable;
      port_write <= next_write;
      if (next_enable) begin
        port_address <= next_address;
      end
    end
  end

  // Select the write data from registers that hold still through the write
  always_comb begin
    case ({clear_running, step})
      4'd4: port_write_data = {11'b0, 1'b1, phase, s0};
      4'd5: port_write_data = {14'b0, s1};
      4'd6: port_write_data = {17'b0, zc_valid, phi_after, phi_before, n_zc};
      4'd7: port_write_data = {44'b0, amplitude};
      default: port_write_data = '0;
    endcase
  end

  abf_sram_256x64 u_sram (
    .clk(clk),
    .enable(port_enable),
    .write(port_write),
    .address(port_address),
    .write_data(port_write_data),
    .read_data(sram_read_data)
  );

  // Register the read data at the macro pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_returning <= 1'b0;
    end else begin
      read_returning <= port_enable && !port_write;
    end
  end

  always_ff @(posedge clk) begin
    if (read_returning) begin
      read_word <= sram_read_data[52:0];
    end
  end

  // Form s A as two half products, one a cycle on one multiplier
  logic [9:0]  weight_factor;
  logic [23:0] weight;

  assign weight_factor = step[0] ? amplitude[19:10] : amplitude[9:0];
  assign weight = snapshot * weight_factor;

  always_ff @(posedge clk) begin
    if (active && step == 3'd0) begin
      weight_low <= weight;
    end
    if (active && step == 3'd1) begin
      weight_high <= weight;
    end
  end

  // Add the amplitude and look for a sign change of the phase
  assign s0_sum = {1'b0, read_word[35:0]} + {17'b0, amplitude};
  assign phase_change = {phase[15], phase} - {read_word[51], read_word[51:36]};

  always_ff @(posedge clk) begin
    if (active && step == 3'd2) begin
      s0 <= s0_sum[36] ? S0_MAX : s0_sum[35:0];
      phase_prev <= read_word[51:36];
      crossing <= read_word[52] && read_word[51] != phase[15]
                  && phase_change > -17'sd16384 && phase_change < 17'sd16384;
    end
  end

  // Add s A to the weighted sum
  assign s1_sum = {1'b0, read_word[49:0]} + {27'b0, weight_low} + {17'b0, weight_high, 10'b0};

  always_ff @(posedge clk) begin
    if (active && step == 3'd3) begin
      s1 <= s1_sum[50] ? S1_MAX : s1_sum[49:0];
    end
  end

  // Keep the strongest crossing
  assign update_now = crossing && (!zc_valid || amplitude > read_word[19:0]);

  always_ff @(posedge clk) begin
    if (active && step == 3'd4) begin
      n_zc <= read_word[13:0];
      phi_before <= read_word[29:14];
      phi_after <= read_word[45:30];
      zc_valid <= read_word[46];
    end
    if (active && step == 3'd5) begin
      update <= update_now;
      if (update_now) begin
        n_zc <= snapshot;
        phi_before <= phase_prev;
        phi_after <= phase;
        zc_valid <= 1'b1;
      end
    end
  end

  // Offer the record in the ping's last snapshot
  assign record_valid = active && step == 3'd7 && last;
  assign record_s1 = s1;
  assign record_beam = beam;
  assign record_s0 = s0;
  assign record_n_zc = n_zc;
  assign record_zc_valid = zc_valid;
  assign record_phi_before = phi_before;
  assign record_phi_after = phi_after;

endmodule
