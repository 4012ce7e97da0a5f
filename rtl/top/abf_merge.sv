// Merge unit

module abf_merge (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0]       buffer_rst_n,
  input  logic             output_rst_n,
  input  logic             test_mode,
  input  logic [3:0][63:0] det_data,
  input  logic [3:0]       det_valid,
  input  logic [3:0]       det_last,
  output logic [3:0]       det_ready,
  output logic [63:0]      snd_data,
  output logic             snd_valid,
  output logic             snd_last,
  input  logic             snd_ready,
  input  logic [15:0]      theta_start,
  input  logic [15:0]      theta_step,
  input  logic [31:0]      s0_min,
  input  logic [13:0]      window,
  output logic             busy,
  output logic             ping_sent
);

  localparam logic [1:0] FILING = 2'd0;
  localparam logic [1:0] PASS = 2'd1;
  localparam logic [1:0] SENDING = 2'd2;

  logic [1:0] state;

  logic [3:0][55:0] popped_data;
  logic [3:0]       third_last;
  logic [3:0]       waiting_held;
  logic [3:0]       waiting_pushed;
  logic [3:0]       pop;
  logic             pop_final;

  logic        filing;
  logic        filing_started;
  logic        filing_finished;
  logic        filing_write;
  logic [7:0]  filing_address;
  logic [63:0] filing_data;

  logic        pass_start;
  logic [8:0]  pass_index;
  logic        pass_gap;
  logic        pass_read;
  logic        quotient_write;
  logic [7:0]  quotient_address;
  logic [63:0] quotient_data;

  logic [8:0]  send_index;
  logic        send_read;
  logic        credit;

  logic        request_enable;
  logic        request_write;
  logic [7:0]  request_address;

  logic        sram_enable;
  logic        sram_write;
  logic [7:0]  sram_address;
  logic [63:0] sram_write_data;
  logic [63:0] sram_read_data;
  logic        sram_pass_read;
  logic        sram_send_read;
  logic        macro_pass_read;
  logic        macro_send_read;
  logic        read_pass;
  logic        read_send;
  logic [63:0] read_data;

  // Buffer each engine's detection words
  for (genvar engine = 0; engine < 4; engine++) begin : g_buffer
    abf_merge_buffer u_buffer (
      .clk(clk),
      .rst_n(buffer_rst_n[engine]),
      .test_mode(test_mode),
      .push_data(det_data[engine][55:0]),
      .push_last(det_last[engine]),
      .push(det_valid[engine]),
      .pop(pop[engine]),
      .pop_final(pop_final),
      .popped_data(popped_data[engine]),
      .third_last(third_last[engine]),
      .waiting_held(waiting_held[engine]),
      .waiting_pushed(waiting_pushed[engine]),
      .ready(det_ready[engine])
    );
  end

  // File each record at its beam address
  abf_merge_filing u_filing (
    .clk(clk),
    .rst_n(rst_n),
    .clear(ping_sent),
    .popped_data(popped_data),
    .third_last(third_last),
    .waiting_held(waiting_held),
    .waiting_pushed(waiting_pushed),
    .push(det_valid),
    .pop(pop),
    .pop_final(pop_final),
    .s0_min(s0_min),
    .window(window),
    .started(filing_started),
    .finished(filing_finished),
    .write_valid(filing_write),
    .write_address(filing_address),
    .write_data(filing_data)
  );

  // Sequence filing, the quotient pass and sending
  assign filing = state == FILING;
  assign pass_start = filing && filing_finished;
  assign pass_read = state == PASS && !pass_gap && !pass_index[8];
  assign send_read = state == SENDING && !send_index[8] && credit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= FILING;
      pass_index <= '0;
      pass_gap <= 1'b0;
      send_index <= '0;
      busy <= 1'b0;
    end else begin
      case (state)
        FILING: begin
          if (pass_start) begin
            state <= PASS;
          end
        end
        PASS: begin
          if (quotient_write && quotient_address == 8'd255) begin
            state <= SENDING;
          end
        end
        default: begin
          if (ping_sent) begin
            state <= FILING;
          end
        end
      endcase

      // Clear the pass and send counts while filing, so that the start of the
      // pass drives only the state
      if (filing) begin
        pass_index <= '0;
        pass_gap <= 1'b0;
      end else if (pass_read) begin
        pass_index <= pass_index + 9'd1;
        pass_gap <= 1'b1;
      end else begin
        pass_gap <= 1'b0;
      end

      if (filing) begin
        send_index <= '0;
      end else if (send_read) begin
        send_index <= send_index + 9'd1;
      end

      if (filing_started) begin
        busy <= 1'b1;
      end else if (ping_sent) begin
        busy <= 1'b0;
      end
    end
  end

  // Register every SRAM request at the macro pins. A pass read leads to its
  // write 41 cycles later, so every write falls between two reads.
  always_comb begin
    request_enable = 1'b1;
    request_write = 1'b1;
    request_address = pass_index[7:0];
    if (filing_write) begin
      request_address = filing_address;
    end else if (quotient_write) begin
      request_address = quotient_address;
    end else if (pass_read) begin
      request_write = 1'b0;
    end else if (send_read) begin
      request_write = 1'b0;
      request_address = send_index[7:0];
    end else begin
      request_enable = 1'b0;
      request_write = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_enable <= 1'b0;
      sram_write <= 1'b0;
      sram_pass_read <= 1'b0;
      sram_send_read <= 1'b0;
      macro_pass_read <= 1'b0;
      macro_send_read <= 1'b0;
      read_pass <= 1'b0;
      read_send <= 1'b0;
    end else begin
      sram_enable <= request_enable;
      sram_write <= request_write;
      sram_pass_read <= pass_read;
      sram_send_read <= send_read;
      macro_pass_read <= sram_pass_read;
      macro_send_read <= sram_send_read;
      read_pass <= macro_pass_read;
      read_send <= macro_send_read;
    end
  end

  always_ff @(posedge clk) begin
    sram_address <= request_address;
    sram_write_data <= filing ? filing_data : quotient_data;
  end

  abf_sram_256x64 u_sram (
    .clk(clk),
    .enable(sram_enable),
    .write(sram_write),
    .address(sram_address),
    .write_data(sram_write_data),
    .read_data(sram_read_data)
  );

  // Register the macro output at its pins
  always_ff @(posedge clk) begin
    read_data <= sram_read_data;
  end

  // Divide and rotate each filed word in place
  abf_merge_quotient u_quotient (
    .clk(clk),
    .rst_n(rst_n),
    .filing(filing),
    .theta_start(theta_start),
    .theta_step(theta_step),
    .read_valid(read_pass),
    .read_data(read_data),
    .write_valid(quotient_write),
    .write_address(quotient_address),
    .write_data(quotient_data)
  );

  // Send the soundings in beam order
  abf_merge_output u_output (
    .clk(clk),
    .rst_n(output_rst_n),
    .test_mode(test_mode),
    .request(send_read),
    .credit(credit),
    .push(read_send),
    .push_data({read_data[63:54], read_data[47:0]}),
    .snd_data(snd_data),
    .snd_valid(snd_valid),
    .snd_last(snd_last),
    .snd_ready(snd_ready),
    .ping_sent(ping_sent)
  );

endmodule
