// Carry-save reduction of a stack of rows to a sum and a carry vector.
module vid_csa_tree #(
  parameter int ROWS  = 3,
  parameter int WIDTH = 16
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  // LEVEL SIZES
  function automatic int reduced(input int count);
    return count / 3 * 2 + count % 3;
  endfunction

  function automatic int count_at(input int level);
    int count;
    count = ROWS;
    for (int step = 0; step < level; step++) begin
      count = reduced(count);
    end
    return count;
  endfunction

  function automatic int level_count(input int count);
    int remaining;
    int levels;
    remaining = count;
    levels = 0;
    while (remaining > 2) begin
      remaining = reduced(remaining);
      levels++;
    end
    return levels;
  endfunction

  function automatic int base_of(input int level);
    int base;
    base = 0;
    for (int step = 0; step < level; step++) begin
      base += count_at(step);
    end
    return base;
  endfunction

  localparam int LEVELS = level_count(ROWS);
  localparam int NODES = base_of(LEVELS + 1);
  localparam int LAST = base_of(LEVELS);

  logic [WIDTH-1:0] node [NODES];

  for (genvar index = 0; index < ROWS; index++) begin : g_input
    assign node[index] = rows[index];
  end

  // FULL-ADDER LEVELS
  for (genvar level = 1; level <= LEVELS; level++) begin : g_level
    localparam int SOURCE = base_of(level - 1);
    localparam int TARGET = base_of(level);
    localparam int GROUPS = count_at(level - 1) / 3;
    localparam int REST = count_at(level - 1) % 3;

    for (genvar group = 0; group < GROUPS; group++) begin : g_adder
      logic [WIDTH-1:0] first;
      logic [WIDTH-1:0] second;
      logic [WIDTH-1:0] third;
      logic [WIDTH-1:0] majority;

      assign first = node[SOURCE + 3 * group];
      assign second = node[SOURCE + 3 * group + 1];
      assign third = node[SOURCE + 3 * group + 2];
      assign majority = (first & second) | (first & third) | (second & third);
      assign node[TARGET + 2 * group] = first ^ second ^ third;
      assign node[TARGET + 2 * group + 1] = majority << 1;
    end

    for (genvar index = 0; index < REST; index++) begin : g_pass
      assign node[TARGET + 2 * GROUPS + index] = node[SOURCE + 3 * GROUPS + index];
    end
  end

  // RESULT VECTORS
  assign sum = node[LAST];

  if (count_at(LEVELS) == 2) begin : g_carry
    assign carry = node[LAST + 1];
  end else begin : g_single
    assign carry = '0;
  end

endmodule
