module tlc_csa_tree #(
  parameter int ROWS = 19,
  parameter int WIDTH = 34
) (
  input  logic [WIDTH-1:0] rows [ROWS],
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  function automatic int level_rows(int level);
    int count;
    count = ROWS;
    for (int l = 0; l < level; l++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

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

  function automatic int level_offset(int level);
    int offset;
    offset = 0;
    for (int l = 0; l < level; l++) begin
      offset += level_rows(l);
    end
    return offset;
  endfunction

  localparam int LEVELS = level_count();
  localparam int NODES = level_offset(LEVELS + 1);

  // every level of the tree in one array, level 0 being the input rows
  logic [WIDTH-1:0] node [NODES];

  for (genvar i = 0; i < ROWS; i++) begin : input_row
    assign node[i] = rows[i];
  end

  for (genvar l = 0; l < LEVELS; l++) begin : level
    localparam int BASE = level_offset(l);
    localparam int NEXT = level_offset(l + 1);
    localparam int GROUPS = level_rows(l) / 3;
    localparam int PASS = level_rows(l) % 3;

    // 3:2 compressors
    for (genvar g = 0; g < GROUPS; g++) begin : compressor
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;
      logic [WIDTH-2:0] majority;
      assign a = node[BASE + 3 * g];
      assign b = node[BASE + 3 * g + 1];
      assign c = node[BASE + 3 * g + 2];
      assign majority = (a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0]) | (b[WIDTH-2:0] & c[WIDTH-2:0]);
      assign node[NEXT + 2 * g] = a ^ b ^ c;
      assign node[NEXT + 2 * g + 1] = {majority, 1'b0};
    end

    for (genvar p = 0; p < PASS; p++) begin : pass
      assign node[NEXT + 2 * GROUPS + p] = node[BASE + 3 * GROUPS + p];
    end
  end

  assign sum = node[level_offset(LEVELS)];
  assign carry = node[level_offset(LEVELS) + 1];

endmodule
