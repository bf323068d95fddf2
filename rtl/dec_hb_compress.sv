// ----------------------------------------------------------------
// dec_hb_compress.sv  Carry-save tree of halfband rows
// ----------------------------------------------------------------
module dec_hb_compress #(
  parameter int COUNT = 12,
  parameter int WIDTH = 39
) (
  input  logic [COUNT-1:0][WIDTH-1:0] operand,
  output logic [WIDTH-1:0]            sum,
  output logic [WIDTH-1:0]            carry
);

  // Rows left after a number of 3:2 levels
  function automatic int rows_after(input int levels);
    int rows;
    rows = COUNT;
    for (int level = 0; level < levels; level++) begin
      rows = (rows / 3) * 2 + rows % 3;
    end
    return rows;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    while (rows_after(levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  // Carry of a 3:2 row, top bit dropped
  function automatic logic [WIDTH-2:0] majority(
    input logic [WIDTH-2:0] first,
    input logic [WIDTH-2:0] second,
    input logic [WIDTH-2:0] third
  );
    return (first & second) | (first & third) | (second & third);
  endfunction

  localparam int LEVELS = level_count();

  // Rows of each level, packed from index 0
  logic [WIDTH-1:0] row [LEVELS+1][COUNT] /* verilator split_var */;

  for (genvar index = 0; index < COUNT; index++) begin : g_operand
    assign row[0][index] = operand[index];
  end

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int ROWS   = rows_after(level);
    localparam int GROUPS = ROWS / 3;

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic [WIDTH-1:0] first;
      logic [WIDTH-1:0] second;
      logic [WIDTH-1:0] third;

      assign first                         = row[level][3 * group];
      assign second                        = row[level][3 * group + 1];
      assign third                         = row[level][3 * group + 2];
      assign row[level + 1][2 * group]     = first ^ second ^ third;
      assign row[level + 1][2 * group + 1] = {majority(first[WIDTH-2:0], second[WIDTH-2:0], third[WIDTH-2:0]),
                                              1'b0};
    end

    for (genvar rest = 0; rest < ROWS % 3; rest++) begin : g_rest
      assign row[level + 1][2 * GROUPS + rest] = row[level][3 * GROUPS + rest];
    end
  end

  assign sum   = row[LEVELS][0];
  assign carry = row[LEVELS][1];

endmodule
