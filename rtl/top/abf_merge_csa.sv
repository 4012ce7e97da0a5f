// Carry-save row reducer

module abf_merge_csa #(
  parameter int WIDTH = 8,
  parameter int ROWS = 3
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  // Count the rows left after a number of 3:2 levels
  function automatic int rows_after(input int levels);
    int count;
    count = ROWS;
    for (int level = 0; level < levels; level++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  // Count the levels that leave two rows
  function automatic int level_count();
    int count;
    int levels;
    count = ROWS;
    levels = 0;
    while (count > 2) begin
      count = 2 * (count / 3) + count % 3;
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  // Reduce each group of three rows to a sum row and a carry row
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int COUNT = rows_after(level);

    logic [WIDTH-1:0] row [COUNT];

    if (level == 0) begin : g_input
      for (genvar index = 0; index < ROWS; index++) begin : g_row
        assign row[index] = rows[index];
      end
    end else begin : g_reduce
      localparam int PREVIOUS = rows_after(level - 1);
      localparam int PREVIOUS_GROUPS = PREVIOUS / 3;

      for (genvar group = 0; group < PREVIOUS_GROUPS; group++) begin : g_adder
        logic [WIDTH-1:0] a;
        logic [WIDTH-1:0] b;
        logic [WIDTH-1:0] c;
        logic [WIDTH-2:0] majority;

        assign a = g_level[level-1].row[3*group];
        assign b = g_level[level-1].row[3*group+1];
        assign c = g_level[level-1].row[3*group+2];
        assign majority = (a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0]) | (b[WIDTH-2:0] & c[WIDTH-2:0]);
        assign row[2*group] = a ^ b ^ c;
        assign row[2*group+1] = {majority, 1'b0};
      end

      for (genvar index = 3 * PREVIOUS_GROUPS; index < PREVIOUS; index++) begin : g_pass
        assign row[2*PREVIOUS_GROUPS+index-3*PREVIOUS_GROUPS] = g_level[level-1].row[index];
      end
    end
  end

  assign sum = g_level[LEVELS].row[0];
  assign carry = g_level[LEVELS].row[1];

endmodule
