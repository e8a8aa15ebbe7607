module tlc_sram_power (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,

  input  logic        rd_en,
  input  logic [7:0]  rd_addr,
  output logic [15:0] rd_data,

  input  logic        wr_en,
  input  logic [7:0]  wr_addr,
  input  logic [15:0] wr_data,

  input  logic        bist_en,
  input  logic        bist_read,
  input  logic        bist_write,
  input  logic [8:0]  bist_addr,
  input  logic [15:0] bist_data
);

  logic        read_clk;
  logic        access_ok;
  logic        port_a_read;
  logic        port_b_write;
  logic        bist_a_read;
  logic        bist_b_write;
  logic        write_clk;
  logic        capture_clk;
  logic        read_pending;
  logic [15:0] read_word;
  logic [15:0] port_b_unused;
  logic        address_unused;

  // the 256-word macro takes the low address bits of the march
  assign address_unused = bist_addr[8];

  // In scan mode the macro is neither read nor written: shifting the chains
  // would otherwise write arbitrary words and draw every macro's access
  // current at once. Leaving scan mode resets the core in the same instant
  // (tlc_reset_sync), so no enable from a shifted register reaches a macro.
  assign access_ok    = ~test_mode;
  assign port_a_read  = rd_en & access_ok;
  assign port_b_write = wr_en & access_ok;
  assign bist_a_read  = bist_read & access_ok;
  assign bist_b_write = bist_write & access_ok;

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

  RM_IHPSG13_2P_256x16_c2_bm_bist u_macro (
    .A_CLK       (read_clk),
    .A_MEN       (port_a_read),
    .A_WEN       (1'b0),
    .A_REN       (port_a_read),
    .A_ADDR      (rd_addr),
    .A_DIN       (16'd0),
    .A_DLY       (1'b1),
    .A_DOUT      (read_word),
    .A_BM        ({16{1'b1}}),
    .A_BIST_CLK  (read_clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_a_read),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (bist_a_read),
    .A_BIST_ADDR (bist_addr[7:0]),
    .A_BIST_DIN  (16'd0),
    .A_BIST_BM   ({16{1'b1}}),
    .B_CLK       (write_clk),
    .B_MEN       (port_b_write),
    .B_WEN       (port_b_write),
    .B_REN       (1'b0),
    .B_ADDR      (wr_addr),
    .B_DIN       (wr_data),
    .B_DLY       (1'b1),
    .B_DOUT      (port_b_unused),
    .B_BM        ({16{1'b1}}),
    .B_BIST_CLK  (write_clk),
    .B_BIST_EN   (bist_en),
    .B_BIST_MEN  (bist_b_write),
    .B_BIST_WEN  (bist_b_write),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (bist_addr[7:0]),
    .B_BIST_DIN  (bist_data),
    .B_BIST_BM   ({16{1'b1}})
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
  // 16 flops in every cycle without a read.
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
