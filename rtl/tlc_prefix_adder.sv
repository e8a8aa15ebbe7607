module tlc_prefix_adder #(
  parameter int WIDTH = 34
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  function automatic int level_count();
    int levels;
    levels = 0;
    while ((1 << levels) < WIDTH) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  // sklansky prefix tree over bit generate and propagate
  logic [WIDTH-1:0] half_sum;
  logic [WIDTH-1:0] carry_generate [LEVELS+1];
  logic [WIDTH-1:0] carry_propagate [LEVELS+1];

  assign half_sum = a ^ b;
  assign carry_generate[0] = (a & b) | {{(WIDTH-1){1'b0}}, half_sum[0] & carry_in};
  assign carry_propagate[0] = half_sum;

  for (genvar l = 0; l < LEVELS; l++) begin : level
    for (genvar i = 0; i < WIDTH; i++) begin : node
      if (((i >> l) & 1) == 1) begin : merge
        localparam int J = ((i >> l) << l) - 1;
        assign carry_generate[l+1][i] = carry_generate[l][i] | (carry_propagate[l][i] & carry_generate[l][J]);
        assign carry_propagate[l+1][i] = carry_propagate[l][i] & carry_propagate[l][J];
      end else begin : pass
        assign carry_generate[l+1][i] = carry_generate[l][i];
        assign carry_propagate[l+1][i] = carry_propagate[l][i];
      end
    end
  end

  assign sum = half_sum ^ {carry_generate[LEVELS][WIDTH-2:0], carry_in};

endmodule
