// Tree of 3:2 compressors that reduces ROWS rows to one sum and one carry
// vector.  Each level takes its operands three at a time from row 0 up and
// passes the one or two left over to the end of the next level.  Carries move
// up one place and drop out at the top bit.
module tsc_carry_save_tree #(
  parameter int ROWS = 3,
  parameter int WIDTH = 16
) (
  input  logic [ROWS-1:0][WIDTH-1:0]  rows,
  output logic [WIDTH-1:0]            sum,
  output logic [WIDTH-1:0]            carry
);

  // operands left after `level` levels
  function automatic int tree_count(int operands, int level);
    int count;
    count = operands;
    for (int l = 0; l < level; l++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int tree_levels(int operands);
    int levels;
    levels = 0;
    while (tree_count(operands, levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = tree_levels(ROWS);

  // Every level holds its own arrays, so the simulator sees no level feeding
  // back into the array it came from.
  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    localparam int COUNT = tree_count(ROWS, l);
    localparam int GROUPS = COUNT / 3;

    logic [WIDTH-1:0] operands [COUNT];
    logic [WIDTH-1:0] results [tree_count(ROWS, l + 1)];

    for (genvar r = 0; r < COUNT; r++) begin : g_operand
      if (l == 0) begin : g_leaf
        assign operands[r] = rows[r];
      end else begin : g_inner
        assign operands[r] = g_level[l-1].results[r];
      end
    end

    for (genvar g = 0; g < GROUPS; g++) begin : g_compress
      assign results[2*g] = operands[3*g] ^ operands[3*g+1] ^ operands[3*g+2];
      assign results[2*g+1] = ((operands[3*g] & operands[3*g+1])
                             | (operands[3*g] & operands[3*g+2])
                             | (operands[3*g+1] & operands[3*g+2])) << 1;
    end

    for (genvar r = 3 * GROUPS; r < COUNT; r++) begin : g_pass
      assign results[2*GROUPS+r-3*GROUPS] = operands[r];
    end
  end

  if (ROWS == 1) begin : g_single
    assign sum = rows[0];
    assign carry = '0;
  end else if (LEVELS == 0) begin : g_direct
    assign sum = rows[0];
    assign carry = rows[1];
  end else begin : g_reduced
    assign sum = g_level[LEVELS-1].results[0];
    assign carry = g_level[LEVELS-1].results[1];
  end

endmodule
