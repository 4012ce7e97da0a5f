// Detection record port

module abf_engine_det_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        record_valid,
  output logic        record_ready,
  input  logic [49:0] record_s1,
  input  logic [5:0]  record_beam,
  input  logic [35:0] record_s0,
  input  logic [13:0] record_n_zc,
  input  logic        record_zc_valid,
  input  logic [15:0] record_phi_before,
  input  logic [15:0] record_phi_after,
  output logic [63:0] det_data,
  output logic        det_valid,
  output logic        det_last,
  input  logic        det_ready,
  output logic        busy
);

  localparam logic [5:0] LAST_BEAM = 6'd63;

  logic        permitted;
  logic        full;
  logic [1:0]  word_number;
  logic        load;
  logic        send;
  logic        record_clk;
  logic        data_clk;
  logic [63:0] word;

  logic [49:0] s1;
  logic [5:0]  beam;
  logic [35:0] s0;
  logic [13:0] n_zc;
  logic        zc_valid;
  logic [15:0] phi_before;
  logic [15:0] phi_after;

  // Register the permission
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      permitted <= 1'b0;
    end else begin
      permitted <= det_ready;
    end
  end

  // Hold one record
  assign record_ready = !full;
  assign load = record_valid && !full;
  assign send = full && permitted;
  assign busy = full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      full <= 1'b0;
      word_number <= '0;
    end else if (load) begin
      full <= 1'b1;
      word_number <= '0;
    end else if (send) begin
      full <= word_number != 2'd2;
      word_number <= word_number + 2'd1;
    end
  end

  abf_clock_gate u_record_gate (
    .clk(clk),
    .enable(load),
    .test_mode(test_mode),
    .gated_clk(record_clk)
  );

  always_ff @(posedge record_clk) begin
    s1 <= record_s1;
    beam <= record_beam;
    s0 <= record_s0;
    n_zc <= record_n_zc;
    zc_valid <= record_zc_valid;
    phi_before <= record_phi_before;
    phi_after <= record_phi_after;
  end

  // Format the words, with the word number in bits 63:62
  always_comb begin
    case (word_number)
      2'd0: word = {2'd0, 6'b0, beam, s1};
      2'd1: word = {2'd1, 11'b0, zc_valid, n_zc, s0};
      default: word = {2'd2, 30'b0, phi_after, phi_before};
    endcase
  end

  // Send a word only while the registered permission is high
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      det_valid <= 1'b0;
      det_last <= 1'b0;
    end else begin
      det_valid <= send;
      det_last <= send && word_number == 2'd2 && beam == LAST_BEAM;
    end
  end

  abf_clock_gate u_data_gate (
    .clk(clk),
    .enable(send),
    .test_mode(test_mode),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      det_data <= '0;
    end else begin
      det_data <= word;
    end
  end

endmodule
