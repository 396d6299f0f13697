// Carry-save reduction tree
module msu_csa_tree #(
  parameter int ROWS = 3,
  parameter int WIDTH = 8
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  // count the rows left after a number of 3:2 levels
  function automatic int rows_after(input int levels);
    int count;
    count = ROWS;
    for (int level = 0; level < levels; level++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  // count the levels down to two rows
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

  for (genvar level = 0; level <= LEVELS; level++) begin : stage
    localparam int COUNT = rows_after(level);
    logic [COUNT-1:0][WIDTH-1:0] heap;

    if (level == 0) begin : inputs
      assign heap = rows;
    end else begin : compress
      localparam int GROUPS = rows_after(level - 1) / 3;
      localparam int REST = rows_after(level - 1) % 3;

      // add each group of three rows, carries one column up
      for (genvar group = 0; group < GROUPS; group++) begin : adder
        logic [WIDTH-1:0] a;
        logic [WIDTH-1:0] b;
        logic [WIDTH-1:0] c;
        logic [WIDTH-2:0] majority;
        assign a = stage[level - 1].heap[3 * group];
        assign b = stage[level - 1].heap[3 * group + 1];
        assign c = stage[level - 1].heap[3 * group + 2];
        assign majority = (a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0]) | (b[WIDTH-2:0] & c[WIDTH-2:0]);
        assign heap[2 * group] = a ^ b ^ c;
        assign heap[2 * group + 1] = {majority, 1'b0};
      end

      // pass the leftover rows to the next level
      for (genvar row = 0; row < REST; row++) begin : pass
        assign heap[2 * GROUPS + row] = stage[level - 1].heap[3 * GROUPS + row];
      end
    end
  end

  // take the last two rows
  if (rows_after(LEVELS) == 1) begin : single
    assign sum = stage[LEVELS].heap[0];
    assign carry = '0;
  end else begin : pair
    assign sum = stage[LEVELS].heap[0];
    assign carry = stage[LEVELS].heap[1];
  end

endmodule
