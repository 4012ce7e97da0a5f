// Covariance loop check

// Every word of P that pass 2 reads must be written back at most seven cycles
// later, counting the registered read data. Both accesses are timed at the
// update's side of the covariance port, whose one register stage delays them
// equally on the way to the macro. This file reaches inside the engine, so it
// is compiled only by tb/loop_check.py and never by the sign-off bench.
module abf_loop_check (
  input logic       clk,
  input logic       rst_n,
  input logic       update_request,
  input logic       update_write,
  input logic [7:0] update_address
);

  localparam int LOOP_LIMIT = 7;
  localparam int WORDS = 78;

  longint cycle = 0;
  longint read_cycle [WORDS];
  bit open [WORDS];
  longint words_written = 0;
  int longest = 0;
  int errors = 0;
  string where;

  initial where = $sformatf("%m");

  function automatic void loop_fail(string message);
    errors++;
    $display("BENCH FAIL at %0.3f ns: %s: %s", $realtime, where, message);
    $error("covariance loop");
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int word = 0; word < WORDS; word++) open[word] = 1'b0;
    end else begin
      cycle++;

      // Follow the reads and write-backs of pass 2
      if (update_request && update_address < 8'(WORDS)) begin
        if (!update_write) begin
          if (open[update_address]) loop_fail($sformatf("covariance word %0d read again before its write-back", update_address));
          open[update_address] = 1'b1;
          read_cycle[update_address] = cycle;
        end else if (!open[update_address]) begin
          loop_fail($sformatf("covariance word %0d written back with no read before it", update_address));
        end else begin
          int loop;
          loop = int'(cycle - read_cycle[update_address]);
          if (loop > longest) longest = loop;
          if (loop > LOOP_LIMIT) loop_fail($sformatf("covariance word %0d written back %0d cycles after its read", update_address, loop));
          words_written++;
          open[update_address] = 1'b0;
        end
      end

      // Give up on a word still open one slot past the limit, so that a late
      // write-back is still reported with its length
      for (int word = 0; word < WORDS; word++) begin
        if (open[word] && cycle - read_cycle[word] > LOOP_LIMIT + 8) begin
          loop_fail($sformatf("covariance word %0d read %0d cycles ago and never written back", word, cycle - read_cycle[word]));
          open[word] = 1'b0;
        end
      end
    end
  end

  final begin
    $display("LOOP %m words %0d longest %0d limit %0d errors %0d", words_written, longest, LOOP_LIMIT, errors);
  end

endmodule

bind abf_engine_covariance abf_loop_check u_loop_check (
  .clk(clk),
  .rst_n(rst_n),
  .update_request(update_request),
  .update_write(update_write),
  .update_address(update_address)
);
