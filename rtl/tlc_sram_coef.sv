module tlc_sram_coef (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        rd_en,
  input  logic [8:0]  rd_addr,
  output logic [31:0] rd_data,

  input  logic        wr_en,
  input  logic [8:0]  wr_addr,
  input  logic [31:0] wr_data,

  input  logic        bist_en,
  input  logic        bist_read,
  input  logic        bist_write,
  input  logic [8:0]  bist_addr,
  input  logic [31:0] bist_data
);

  logic        read_clk;
  logic        write_clk;
  logic        capture_clk;
  logic        read_pending;
  logic [31:0] read_word;
  logic [31:0] port_b_unused;

  // port clocks, bist clocks share them
  tlc_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (rd_en | bist_read),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  tlc_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (wr_en | bist_write),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK       (read_clk),
    .A_MEN       (rd_en),
    .A_WEN       (1'b0),
    .A_REN       (rd_en),
    .A_ADDR      (rd_addr),
    .A_DIN       (32'd0),
    .A_DLY       (1'b1),
    .A_DOUT      (read_word),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (read_clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_read),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (bist_read),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   ({32{1'b1}}),
    .B_CLK       (write_clk),
    .B_MEN       (wr_en),
    .B_WEN       (wr_en),
    .B_REN       (1'b0),
    .B_ADDR      (wr_addr),
    .B_DIN       (wr_data),
    .B_DLY       (1'b1),
    .B_DOUT      (port_b_unused),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (write_clk),
    .B_BIST_EN   (bist_en),
    .B_BIST_MEN  (bist_write),
    .B_BIST_WEN  (bist_write),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (bist_addr),
    .B_BIST_DIN  (bist_data),
    .B_BIST_BM   ({32{1'b1}})
  );

  // capture flops
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= rd_en | bist_read;
    end
  end

  // The capture bank is clocked only in the cycle after a read. This keeps
  // A_DOUT straight into the flops, with no hold mux, and stops the clock of
  // 32 flops in every cycle without a read.
  tlc_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    rd_data <= read_word;
  end

endmodule
