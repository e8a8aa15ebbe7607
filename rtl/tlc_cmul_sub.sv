module tlc_cmul_sub (
  input  logic        clk,
  input  logic [31:0] c,
  input  logic [31:0] r,
  input  logic [31:0] x,
  output logic [31:0] e
);

  logic [15:0] ci;
  logic [15:0] cq;
  logic [15:0] ri;
  logic [15:0] rq;
  logic [15:0] xi;
  logic [15:0] xq;

  assign {cq, ci} = c;
  assign {rq, ri} = r;
  assign {xq, xi} = x;

  // partial products, x*2^13 + 2^12 as one more row
  logic [33:0] ci_ri [9];
  logic [33:0] cq_rq [9];
  logic [33:0] ci_rq [9];
  logic [33:0] cq_ri [9];
  logic [33:0] rows_i [19];
  logic [33:0] rows_q [19];

  tlc_booth_product #(.WIDTH(34)) u_ci_ri (
    .multiplicand (ci),
    .multiplier   (ri),
    .negate       (1'b1),
    .rows         (ci_ri)
  );

  tlc_booth_product #(.WIDTH(34)) u_cq_rq (
    .multiplicand (cq),
    .multiplier   (rq),
    .negate       (1'b0),
    .rows         (cq_rq)
  );

  tlc_booth_product #(.WIDTH(34)) u_ci_rq (
    .multiplicand (ci),
    .multiplier   (rq),
    .negate       (1'b1),
    .rows         (ci_rq)
  );

  tlc_booth_product #(.WIDTH(34)) u_cq_ri (
    .multiplicand (cq),
    .multiplier   (ri),
    .negate       (1'b1),
    .rows         (cq_ri)
  );

  for (genvar k = 0; k < 9; k++) begin : row
    assign rows_i[k] = ci_ri[k];
    assign rows_i[9+k] = cq_rq[k];
    assign rows_q[k] = ci_rq[k];
    assign rows_q[9+k] = cq_ri[k];
  end

  assign rows_i[18] = {{5{xi[15]}}, xi, 1'b1, 12'd0};
  assign rows_q[18] = {{5{xq[15]}}, xq, 1'b1, 12'd0};

  // carry-save form at edge 4
  logic [33:0] sum_i;
  logic [33:0] carry_i;
  logic [33:0] sum_q;
  logic [33:0] carry_q;

  tlc_csa_tree #(.ROWS(19), .WIDTH(34)) u_tree_i (
    .rows  (rows_i),
    .sum   (sum_i),
    .carry (carry_i)
  );

  tlc_csa_tree #(.ROWS(19), .WIDTH(34)) u_tree_q (
    .rows  (rows_q),
    .sum   (sum_q),
    .carry (carry_q)
  );

  logic [33:0] sum_i_q;
  logic [33:0] carry_i_q;
  logic [33:0] sum_q_q;
  logic [33:0] carry_q_q;

  always_ff @(posedge clk) begin
    sum_i_q <= sum_i;
    carry_i_q <= carry_i;
    sum_q_q <= sum_q;
    carry_q_q <= carry_q;
  end

  // final adder, rounding and saturation
  logic [33:0] total_i;
  logic [33:0] total_q;
  logic [20:0] rounded_i;
  logic [20:0] rounded_q;

  tlc_prefix_adder #(.WIDTH(34)) u_adder_i (
    .a        (sum_i_q),
    .b        (carry_i_q),
    .carry_in (1'b0),
    .sum      (total_i)
  );

  tlc_prefix_adder #(.WIDTH(34)) u_adder_q (
    .a        (sum_q_q),
    .b        (carry_q_q),
    .carry_in (1'b0),
    .sum      (total_q)
  );

  assign rounded_i = 21'(total_i >> 13);
  assign rounded_q = 21'(total_q >> 13);

  function automatic logic [15:0] saturate(logic [20:0] value);
    if (value[20:15] == {6{value[20]}}) begin
      return value[15:0];
    end
    return value[20] ? 16'h8000 : 16'h7fff;
  endfunction

  assign e = {saturate(rounded_q), saturate(rounded_i)};

endmodule
