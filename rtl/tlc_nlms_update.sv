module tlc_nlms_update (
  input  logic        clk,
  input  logic [31:0] e,
  input  logic [31:0] r,
  input  logic [31:0] c,
  input  logic [4:0]  norm_shift,
  input  logic [3:0]  step,
  output logic [31:0] c_new
);

  logic [15:0] ei;
  logic [15:0] eq;
  logic [15:0] ri;
  logic [15:0] rq;

  assign {eq, ei} = e;
  assign {rq, ri} = r;

  // g = e * conj(r) partial products
  logic [32:0] ei_ri [9];
  logic [32:0] eq_rq [9];
  logic [32:0] eq_ri [9];
  logic [32:0] ei_rq [9];
  logic [32:0] rows_i [18];
  logic [32:0] rows_q [18];

  tlc_booth_product #(.WIDTH(33)) u_ei_ri (
    .multiplicand (ei),
    .multiplier   (ri),
    .negate       (1'b0),
    .rows         (ei_ri)
  );

  tlc_booth_product #(.WIDTH(33)) u_eq_rq (
    .multiplicand (eq),
    .multiplier   (rq),
    .negate       (1'b0),
    .rows         (eq_rq)
  );

  tlc_booth_product #(.WIDTH(33)) u_eq_ri (
    .multiplicand (eq),
    .multiplier   (ri),
    .negate       (1'b0),
    .rows         (eq_ri)
  );

  tlc_booth_product #(.WIDTH(33)) u_ei_rq (
    .multiplicand (ei),
    .multiplier   (rq),
    .negate       (1'b1),
    .rows         (ei_rq)
  );

  for (genvar k = 0; k < 9; k++) begin : row
    assign rows_i[k] = ei_ri[k];
    assign rows_i[9+k] = eq_rq[k];
    assign rows_q[k] = eq_ri[k];
    assign rows_q[9+k] = ei_rq[k];
  end

  logic [32:0] sum_i;
  logic [32:0] carry_i;
  logic [32:0] sum_q;
  logic [32:0] carry_q;

  tlc_csa_tree #(.ROWS(18), .WIDTH(33)) u_tree_i (
    .rows  (rows_i),
    .sum   (sum_i),
    .carry (carry_i)
  );

  tlc_csa_tree #(.ROWS(18), .WIDTH(33)) u_tree_q (
    .rows  (rows_q),
    .sum   (sum_q),
    .carry (carry_q)
  );

  // edge 6
  logic [32:0] sum_i_6;
  logic [32:0] carry_i_6;
  logic [32:0] sum_q_6;
  logic [32:0] carry_q_6;
  logic [5:0]  shift_6;
  logic [31:0] c_6;

  always_ff @(posedge clk) begin
    sum_i_6 <= sum_i;
    carry_i_6 <= carry_i;
    sum_q_6 <= sum_q;
    carry_q_6 <= carry_q;
    shift_6 <= {1'b0, norm_shift} + {2'd0, step};
    c_6 <= c;
  end

  // edge 7
  // The high half of g is added for both carries from the low half, and
  // the registered carry selects one at the start of the next stage.
  logic [16:0] gi_low_7;
  logic [16:0] gq_low_7;
  logic        gi_carry_7;
  logic        gq_carry_7;
  logic [15:0] gi_high_7 [2];
  logic [15:0] gq_high_7 [2];
  logic [5:0]  shift_7;
  logic [31:0] c_7;

  logic [17:0] gi_low;
  logic [17:0] gq_low;
  logic [15:0] gi_high [2];
  logic [15:0] gq_high [2];

  tlc_prefix_adder #(.WIDTH(18)) u_adder_i (
    .a        ({1'b0, sum_i_6[16:0]}),
    .b        ({1'b0, carry_i_6[16:0]}),
    .carry_in (1'b0),
    .sum      (gi_low)
  );

  tlc_prefix_adder #(.WIDTH(18)) u_adder_q (
    .a        ({1'b0, sum_q_6[16:0]}),
    .b        ({1'b0, carry_q_6[16:0]}),
    .carry_in (1'b0),
    .sum      (gq_low)
  );

  for (genvar carry = 0; carry < 2; carry++) begin : high
    tlc_prefix_adder #(.WIDTH(16)) u_adder_i (
      .a        (sum_i_6[32:17]),
      .b        (carry_i_6[32:17]),
      .carry_in (1'(carry)),
      .sum      (gi_high[carry])
    );

    tlc_prefix_adder #(.WIDTH(16)) u_adder_q (
      .a        (sum_q_6[32:17]),
      .b        (carry_q_6[32:17]),
      .carry_in (1'(carry)),
      .sum      (gq_high[carry])
    );
  end

  always_ff @(posedge clk) begin
    {gi_carry_7, gi_low_7} <= gi_low;
    {gq_carry_7, gq_low_7} <= gq_low;
    gi_high_7 <= gi_high;
    gq_high_7 <= gq_high;
    shift_7 <= shift_6;
    c_7 <= c_6;
  end

  logic [32:0] gi;
  logic [32:0] gq;

  assign gi = {gi_high_7[gi_carry_7], gi_low_7};
  assign gq = {gq_high_7[gq_carry_7], gq_low_7};

  // Shifting {g, 0} right by s gives floor(g / 2^(s-1)), or 2g for s = 0,
  // so adding its low bit while halving in the next stage equals
  // (g + h) >>> s. Values beyond 18 bits saturate c + t either way and are
  // clamped here.
  function automatic logic [17:0] clamp(logic [33:0] value);
    if (value[33:17] == {17{value[33]}}) begin
      return value[17:0];
    end
    return value[33] ? 18'h20000 : 18'h1ffff;
  endfunction

  logic [33:0] shifted_i;
  logic [33:0] shifted_q;

  assign shifted_i = $signed({gi, 1'b0}) >>> shift_7;
  assign shifted_q = $signed({gq, 1'b0}) >>> shift_7;

  // edge 8
  logic [17:0] ti_8;
  logic [17:0] tq_8;
  logic [31:0] c_8;

  always_ff @(posedge clk) begin
    ti_8 <= clamp(shifted_i);
    tq_8 <= clamp(shifted_q);
    c_8 <= c_7;
  end

  // c + t with saturation
  logic [17:0] total_i;
  logic [17:0] total_q;

  tlc_prefix_adder #(.WIDTH(18)) u_update_i (
    .a        ({{2{c_8[15]}}, c_8[15:0]}),
    .b        ({ti_8[17], ti_8[17:1]}),
    .carry_in (ti_8[0]),
    .sum      (total_i)
  );

  tlc_prefix_adder #(.WIDTH(18)) u_update_q (
    .a        ({{2{c_8[31]}}, c_8[31:16]}),
    .b        ({tq_8[17], tq_8[17:1]}),
    .carry_in (tq_8[0]),
    .sum      (total_q)
  );

  function automatic logic [15:0] saturate(logic [17:0] value);
    if (value[17:15] == {3{value[17]}}) begin
      return value[15:0];
    end
    return value[17] ? 16'h8000 : 16'h7fff;
  endfunction

  assign c_new = {saturate(total_q), saturate(total_i)};

endmodule
