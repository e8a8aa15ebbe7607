module tlc_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic clear_n;
  logic stage1_q;
  logic stage2_q;

  // the stages are held in reset during test mode, so that leaving test
  // mode asserts the reset and releases it two edges later
  assign clear_n = rst_n_in & ~test_mode;

  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
    end else begin
      stage1_q <= 1'b1;
      stage2_q <= stage1_q;
    end
  end

  assign rst_n_out = stage2_q | test_mode;

endmodule
