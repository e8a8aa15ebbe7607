module tlc_lane #(
  parameter int LANE = 0
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               test_mode,

  input  logic               beat_valid,
  input  logic               beat_first,
  input  logic [63:0]        beat_data,
  input  logic               beat_angle_flag,
  input  logic               beat_p_flag,
  input  logic               beat_bypass,
  input  logic               active_freeze,
  input  logic [3:0]         beat_step,

  input  logic               coef_rd_en,
  input  logic [5:0]         coef_rd_sel,
  input  logic [8:0]         coef_rd_addr,
  input  logic               coef_wr_ok,

  input  logic [4:0]         norm_shift,

  output logic               res_valid,
  output logic               res_first,
  output logic [31:0]        res_data,

  input  tlc_pkg::bist_cmd_t bist_cmd,
  output logic [5:0]         bist_fail
);

  localparam logic [1:0] GROUP_LOW = LANE == 0 ? 2'd0 : 2'd3;
  localparam logic [1:0] GROUP_HIGH = LANE == 0 ? 2'd1 : 2'd2;

  // beat control, index is the load edge
  logic [4:1] valid;
  logic [4:1] first;
  logic [8:1] update;
  logic [8:1] p_flag;
  logic [5:0] read_select_1;
  logic [5:0] read_select_2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
      first <= '0;
      update <= '0;
      p_flag <= '0;
      read_select_1 <= '0;
      read_select_2 <= '0;
    end else begin
      valid <= {valid[3:1], beat_valid};
      first <= {first[3:1], beat_first};
      update <= {update[7:1], beat_valid & ~beat_bypass & ~active_freeze};
      p_flag <= {p_flag[7:1], beat_p_flag};
      read_select_1 <= coef_rd_sel & {6{coef_rd_en & beat_angle_flag}};
      read_select_2 <= read_select_1;
    end
  end

  // beat data
  logic [31:0] x_1;
  logic [31:0] x_2;
  logic [31:0] x_3;
  logic [31:0] r_1;
  logic [31:0] r_2;
  logic [31:0] r_3;
  logic [31:0] r_4;
  logic [31:0] r_5;
  logic [3:0]  step_1;
  logic [3:0]  step_2;
  logic [3:0]  step_3;
  logic [3:0]  step_4;
  logic [3:0]  step_5;
  logic [4:0]  norm_shift_5;

  always_ff @(posedge clk) begin
    x_1 <= beat_data[31:0];
    x_2 <= x_1;
    x_3 <= x_2;
    r_1 <= beat_data[63:32];
    r_2 <= r_1;
    r_3 <= r_2;
    r_4 <= r_3;
    r_5 <= r_4;
    step_1 <= beat_step;
    step_2 <= step_1;
    step_3 <= step_2;
    step_4 <= step_3;
    step_5 <= step_4;
    norm_shift_5 <= norm_shift;
  end

  // write address and macro index, carried from the read
  logic [8:0] address [1:8];
  logic [2:0] macro [1:8];
  logic [2:0] read_macro;

  assign read_macro[0] = coef_rd_sel[1] | coef_rd_sel[3] | coef_rd_sel[5];
  assign read_macro[1] = coef_rd_sel[2] | coef_rd_sel[3];
  assign read_macro[2] = coef_rd_sel[4] | coef_rd_sel[5];

  always_ff @(posedge clk) begin
    address[1] <= coef_rd_addr;
    macro[1] <= read_macro;
    for (int k = 2; k <= 8; k++) begin
      address[k] <= address[k-1];
      macro[k] <= macro[k-1];
    end
  end

  // coefficient macros and collars
  logic [31:0] capture [6];
  logic [5:0]  write_enable;
  logic [8:0]  write_addr;
  logic [31:0] write_data;
  logic [5:0]  bist_en;
  logic [5:0]  bist_read;
  logic [5:0]  bist_write;
  logic [8:0]  bist_addr [6];
  logic [31:0] bist_data [6];

  tlc_sram_coef u_coef0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .rd_en      (coef_rd_en & coef_rd_sel[0]),
    .rd_addr    (coef_rd_addr),
    .rd_data    (capture[0]),
    .wr_en      (write_enable[0]),
    .wr_addr    (write_addr),
    .wr_data    (write_data),
    .bist_en    (bist_en[0]),
    .bist_read  (bist_read[0]),
    .bist_write (bist_write[0]),
    .bist_addr  (bist_addr[0]),
    .bist_data  (bist_data[0])
  );

  tlc_mbist_collar #(.WIDTH(32), .GROUP(GROUP_LOW)) u_collar0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .bist_cmd   (bist_cmd),
    .bist_en    (bist_en[0]),
    .bist_read  (bist_read[0]),
    .bist_write (bist_write[0]),
    .bist_addr  (bist_addr[0]),
    .bist_data  (bist_data[0]),
    .rd_data    (capture[0]),
    .fail       (bist_fail[0])
  );

  tlc_sram_coef u_coef1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .rd_en      (coef_rd_en & coef_rd_sel[1]),
    .rd_addr    (coef_rd_addr),
    .rd_data    (capture[1]),
    .wr_en      (write_enable[1]),
    .wr_addr    (write_addr),
    .wr_data    (write_data),
    .bist_en    (bist_en[1]),
    .bist_read  (bist_read[1]),
    .bist_write (bist_write[1]),
    .bist_addr  (bist_addr[1]),
    .bist_data  (bist_data[1])
  );

  tlc_mbist_collar #(.WIDTH(32), .GROUP(GROUP_LOW)) u_collar1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .bist_cmd   (bist_cmd),
    .bist_en    (bist_en[1]),
    .bist_read  (bist_read[1]),
    .bist_write (bist_write[1]),
    .bist_addr  (bist_addr[1]),
    .bist_data  (bist_data[1]),
    .rd_data    (capture[1]),
    .fail       (bist_fail[1])
  );

  tlc_sram_coef u_coef2 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .rd_en      (coef_rd_en & coef_rd_sel[2]),
    .rd_addr    (coef_rd_addr),
    .rd_data    (capture[2]),
    .wr_en      (write_enable[2]),
    .wr_addr    (write_addr),
    .wr_data    (write_data),
    .bist_en    (bist_en[2]),
    .bist_read  (bist_read[2]),
    .bist_write (bist_write[2]),
    .bist_addr  (bist_addr[2]),
    .bist_data  (bist_data[2])
  );

  tlc_mbist_collar #(.WIDTH(32), .GROUP(GROUP_LOW)) u_collar2 (
    .clk        (clk),
    .rst_n      (rst_n),
    .bist_cmd   (bist_cmd),
    .bist_en    (bist_en[2]),
    .bist_read  (bist_read[2]),
    .bist_write (bist_write[2]),
    .bist_addr  (bist_addr[2]),
    .bist_data  (bist_data[2]),
    .rd_data    (capture[2]),
    .fail       (bist_fail[2])
  );

  tlc_sram_coef u_coef3 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .rd_en      (coef_rd_en & coef_rd_sel[3]),
    .rd_addr    (coef_rd_addr),
    .rd_data    (capture[3]),
    .wr_en      (write_enable[3]),
    .wr_addr    (write_addr),
    .wr_data    (write_data),
    .bist_en    (bist_en[3]),
    .bist_read  (bist_read[3]),
    .bist_write (bist_write[3]),
    .bist_addr  (bist_addr[3]),
    .bist_data  (bist_data[3])
  );

  tlc_mbist_collar #(.WIDTH(32), .GROUP(GROUP_HIGH)) u_collar3 (
    .clk        (clk),
    .rst_n      (rst_n),
    .bist_cmd   (bist_cmd),
    .bist_en    (bist_en[3]),
    .bist_read  (bist_read[3]),
    .bist_write (bist_write[3]),
    .bist_addr  (bist_addr[3]),
    .bist_data  (bist_data[3]),
    .rd_data    (capture[3]),
    .fail       (bist_fail[3])
  );

  tlc_sram_coef u_coef4 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .rd_en      (coef_rd_en & coef_rd_sel[4]),
    .rd_addr    (coef_rd_addr),
    .rd_data    (capture[4]),
    .wr_en      (write_enable[4]),
    .wr_addr    (write_addr),
    .wr_data    (write_data),
    .bist_en    (bist_en[4]),
    .bist_read  (bist_read[4]),
    .bist_write (bist_write[4]),
    .bist_addr  (bist_addr[4]),
    .bist_data  (bist_data[4])
  );

  tlc_mbist_collar #(.WIDTH(32), .GROUP(GROUP_HIGH)) u_collar4 (
    .clk        (clk),
    .rst_n      (rst_n),
    .bist_cmd   (bist_cmd),
    .bist_en    (bist_en[4]),
    .bist_read  (bist_read[4]),
    .bist_write (bist_write[4]),
    .bist_addr  (bist_addr[4]),
    .bist_data  (bist_data[4]),
    .rd_data    (capture[4]),
    .fail       (bist_fail[4])
  );

  tlc_sram_coef u_coef5 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .rd_en      (coef_rd_en & coef_rd_sel[5]),
    .rd_addr    (coef_rd_addr),
    .rd_data    (capture[5]),
    .wr_en      (write_enable[5]),
    .wr_addr    (write_addr),
    .wr_data    (write_data),
    .bist_en    (bist_en[5]),
    .bist_read  (bist_read[5]),
    .bist_write (bist_write[5]),
    .bist_addr  (bist_addr[5]),
    .bist_data  (bist_data[5])
  );

  tlc_mbist_collar #(.WIDTH(32), .GROUP(GROUP_HIGH)) u_collar5 (
    .clk        (clk),
    .rst_n      (rst_n),
    .bist_cmd   (bist_cmd),
    .bist_en    (bist_en[5]),
    .bist_read  (bist_read[5]),
    .bist_write (bist_write[5]),
    .bist_addr  (bist_addr[5]),
    .bist_data  (bist_data[5]),
    .rd_data    (capture[5]),
    .fail       (bist_fail[5])
  );

  // bank select, angle flag and bypass are in the select
  logic [31:0] bank;

  always_comb begin
    bank = '0;
    for (int m = 0; m < 6; m++) begin
      bank = bank | (capture[m] & {32{read_select_2[m]}});
    end
  end

  logic [31:0] c_3;
  logic [31:0] c_4;
  logic [31:0] c_5;

  always_ff @(posedge clk) begin
    c_3 <= bank;
    c_4 <= c_3;
    c_5 <= c_4;
  end

  // residual
  logic [31:0] e;

  tlc_cmul_sub u_residual (
    .clk (clk),
    .c   (c_3),
    .r   (r_3),
    .x   (x_3),
    .e   (e)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_first <= 1'b0;
      res_data <= '0;
    end else begin
      res_valid <= valid[4];
      res_first <= first[4] & valid[4];
      res_data <= e & {32{valid[4]}};
    end
  end

  // coefficient update
  logic [31:0] c_new;

  tlc_nlms_update u_update (
    .clk        (clk),
    .e          (res_data),
    .r          (r_5),
    .c          (c_5),
    .norm_shift (norm_shift_5),
    .step       (step_5),
    .c_new      (c_new)
  );

  // port b registers, the macro writes at edge 10
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= '0;
    end else begin
      for (int m = 0; m < 6; m++) begin
        write_enable[m] <= update[8] & coef_wr_ok & (macro[8] == 3'(m));
      end
    end
  end

  always_ff @(posedge clk) begin
    write_addr <= address[8];
    write_data <= c_new & {32{p_flag[8]}};
  end

  // every write lands on the word that port a read for the same beat
  assert property (@(posedge clk) write_enable == '0 || write_addr == $past(coef_rd_addr, 9) && (write_enable & ~$past(coef_rd_sel & {6{coef_rd_en}}, 9)) == '0);

endmodule
