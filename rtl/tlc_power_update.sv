module tlc_power_update #(
  parameter int LANE = 0
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               test_mode,

  input  logic               beat_valid,
  input  logic [31:0]        beat_reference,
  input  logic               beat_p_flag,
  input  logic               beat_bypass,
  input  logic               active_freeze,

  input  logic               power_rd_en,
  input  logic [7:0]         power_rd_addr,
  input  logic               power_wr_ok,

  output logic [4:0]         norm_shift,

  input  tlc_pkg::bist_cmd_t bist_cmd,
  output logic               bist_fail
);

  localparam logic [1:0] GROUP = LANE == 0 ? 2'd0 : 2'd3;

  // beat control, index is the load edge
  logic [3:1] update;
  logic [2:1] p_flag;
  logic [7:0] address [1:3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update <= '0;
      p_flag <= '0;
    end else begin
      update <= {update[2:1], beat_valid & ~beat_bypass & ~active_freeze};
      p_flag <= {p_flag[1], beat_p_flag};
    end
  end

  always_ff @(posedge clk) begin
    address[1] <= power_rd_addr;
    address[2] <= address[1];
    address[3] <= address[2];
  end

  // power macro and collar
  logic [15:0] p_word;
  logic        write_enable;
  logic [7:0]  write_addr;
  logic [15:0] write_data;
  logic        bist_en;
  logic        bist_read;
  logic        bist_write;
  logic [8:0]  bist_addr;
  logic [15:0] bist_data;

  tlc_sram_power u_ram (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .rd_en      (power_rd_en),
    .rd_addr    (power_rd_addr),
    .rd_data    (p_word),
    .wr_en      (write_enable),
    .wr_addr    (write_addr),
    .wr_data    (write_data),
    .bist_en    (bist_en),
    .bist_read  (bist_read),
    .bist_write (bist_write),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data)
  );

  tlc_mbist_collar #(.WIDTH(16), .DEPTH(256), .GROUP(GROUP)) u_collar (
    .clk        (clk),
    .rst_n      (rst_n),
    .bist_cmd   (bist_cmd),
    .bist_en    (bist_en),
    .bist_read  (bist_read),
    .bist_write (bist_write),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .rd_data    (p_word),
    .fail       (bist_fail)
  );

  // squares in carry-save form at edge 1, w at edge 2
  logic [15:0] ri;
  logic [15:0] rq;
  logic [31:0] ri_ri [9];
  logic [31:0] rq_rq [9];
  logic [31:0] rows [18];
  logic [31:0] sum;
  logic [31:0] carry;

  assign {rq, ri} = beat_reference;

  tlc_booth_product #(.WIDTH(32)) u_ri_ri (
    .multiplicand (ri),
    .multiplier   (ri),
    .negate       (1'b0),
    .rows         (ri_ri)
  );

  tlc_booth_product #(.WIDTH(32)) u_rq_rq (
    .multiplicand (rq),
    .multiplier   (rq),
    .negate       (1'b0),
    .rows         (rq_rq)
  );

  for (genvar k = 0; k < 9; k++) begin : row
    assign rows[k] = ri_ri[k];
    assign rows[9+k] = rq_rq[k];
  end

  tlc_csa_tree #(.ROWS(18), .WIDTH(32)) u_tree (
    .rows  (rows),
    .sum   (sum),
    .carry (carry)
  );

  logic [31:0] sum_1;
  logic [31:0] carry_1;
  logic [31:0] w;
  logic [31:0] w_2;

  always_ff @(posedge clk) begin
    sum_1 <= sum;
    carry_1 <= carry;
  end

  tlc_prefix_adder #(.WIDTH(32)) u_adder_w (
    .a        (sum_1),
    .b        (carry_1),
    .carry_in (1'b0),
    .sum      (w)
  );

  always_ff @(posedge clk) begin
    w_2 <= w;
  end

  // smoothing, p_old + ((w - p_old) >>> 4) = (15 * p_old + w) >> 4
  logic [31:0] p_old;
  logic [35:0] terms [3];
  logic [35:0] scaled_sum;
  logic [35:0] scaled_carry;
  logic [35:0] scaled;
  logic [31:0] p_new;
  logic [31:0] p_new_3;

  assign p_old = 32'(p_word[10:0]) << p_word[15:11];
  assign terms[0] = {p_old, 4'd0};
  assign terms[1] = ~{4'd0, p_old};
  assign terms[2] = {4'd0, w_2};

  tlc_csa_tree #(.ROWS(3), .WIDTH(36)) u_smooth_tree (
    .rows  (terms),
    .sum   (scaled_sum),
    .carry (scaled_carry)
  );

  tlc_prefix_adder #(.WIDTH(36)) u_smooth_adder (
    .a        (scaled_sum),
    .b        (scaled_carry),
    .carry_in (1'b1),
    .sum      (scaled)
  );

  assign p_new = p_flag[2] ? 32'(scaled >> 4) : w_2;

  always_ff @(posedge clk) begin
    p_new_3 <= p_new;
  end

  // encode, k = floor(log2 v) - 10 above 2047
  logic [4:0]  msb;
  logic [4:0]  exponent;
  logic [10:0] mantissa;

  always_comb begin
    msb = '0;
    for (int b = 0; b < 32; b++) begin
      if (p_new_3[b]) begin
        msb = 5'(b);
      end
    end
  end

  assign exponent = msb > 5'd10 ? msb - 5'd10 : 5'd0;
  assign mantissa = 11'(p_new_3 >> exponent);

  // port b registers at edge 4, the macro writes at edge 5
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
      norm_shift <= '0;
    end else begin
      write_enable <= update[3] & power_wr_ok;
      norm_shift <= (update[3] && msb > 5'd13) ? msb - 5'd13 : 5'd0;
    end
  end

  always_ff @(posedge clk) begin
    write_addr <= address[3];
    write_data <= {exponent, mantissa};
  end

endmodule
