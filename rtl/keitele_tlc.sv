module keitele_tlc #(
  parameter int LANES = 2
) (
  input  logic         clk_core,
  input  logic         rst_core_n,

  input  logic         spec_in_valid,
  output logic         spec_in_ready,
  input  logic [127:0] spec_in_data,
  input  logic         spec_in_first,
  input  logic         spec_in_config,

  output logic         res_out_valid,
  input  logic         res_out_ready,
  output logic [63:0]  res_out_data,
  output logic         res_out_first,

  input  logic         tck,
  input  logic         trst_n,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  logic               rst_n;
  logic               scan_core;
  logic               bist_core;
  logic               mode_scan;
  logic               mode_bist;
  logic               core_reset_test;
  logic               handshake_rst_n_in;
  logic               handshake_rst_n;

  logic               chirp_start;
  logic               chirp_break;
  logic               chirp_last;
  logic               beat_take;
  logic               beat_drop;
  logic [7:0]         beat_pair;
  logic [3:0]         shadow_step;
  logic [3:0]         shadow_angle_count;
  logic               shadow_bypass;
  logic               shadow_restart;
  logic               shadow_freeze;
  logic               active_freeze;
  logic               beat_valid;
  logic               beat_first;
  logic [127:0]       beat_data;
  logic               beat_angle_flag;
  logic               beat_p_flag;
  logic               beat_bypass;
  logic [3:0]         beat_step;
  logic               coef_rd_en;
  logic [5:0]         coef_rd_sel;
  logic [8:0]         coef_rd_addr;
  logic               power_rd_en;
  logic [7:0]         power_rd_addr;
  logic               coef_wr_ok;
  logic               power_wr_ok;
  logic               alignment_error;
  logic [4:0]         norm_shift0;
  logic [4:0]         norm_shift1;
  logic               res_valid0;
  logic               res_first0;
  logic [31:0]        res_data0;
  logic [31:0]        res_data1;
  logic               credit_return;

  logic               start_request;
  logic               start_request_core;
  logic               start_acknowledge;
  logic               start_acknowledge_tap;
  logic               bist_done;
  logic               bist_done_tap;
  logic               bist_busy;
  logic               flags_clear;
  tlc_pkg::bist_cmd_t bist_cmd;
  logic [5:0]         fail_lane0;
  logic [5:0]         fail_lane1;
  logic               fail_power0;
  logic               fail_power1;
  logic               alignment_error_tap;

  // resets
  // The core reset's test mode starts with the synchronized scan mode and
  // ends with the TAP's mode register, so that leaving scan mode, by an
  // instruction, Test-Logic-Reset or trst_n, asserts the core reset at
  // once and the input takes no beat until it has released.
  assign core_reset_test = scan_core & mode_scan;

  tlc_reset_sync u_reset_core (
    .clk       (clk_core),
    .rst_n_in  (rst_core_n),
    .test_mode (core_reset_test),
    .rst_n_out (rst_n)
  );

  assign handshake_rst_n_in = rst_core_n & trst_n;

  tlc_reset_sync u_reset_handshake (
    .clk       (tck),
    .rst_n_in  (handshake_rst_n_in),
    .test_mode (mode_scan),
    .rst_n_out (handshake_rst_n)
  );

  // tck to clk_core
  tlc_sync2 u_sync_scan (
    .clk   (clk_core),
    .rst_n (trst_n),
    .d     (mode_scan),
    .q     (scan_core)
  );

  tlc_sync2 u_sync_bist (
    .clk   (clk_core),
    .rst_n (trst_n),
    .d     (mode_bist),
    .q     (bist_core)
  );

  tlc_sync2 u_sync_request (
    .clk   (clk_core),
    .rst_n (rst_n),
    .d     (start_request),
    .q     (start_request_core)
  );

  // clk_core to tck
  tlc_sync2 u_sync_acknowledge (
    .clk   (tck),
    .rst_n (handshake_rst_n),
    .d     (start_acknowledge),
    .q     (start_acknowledge_tap)
  );

  tlc_sync2 u_sync_done (
    .clk   (tck),
    .rst_n (handshake_rst_n),
    .d     (bist_done),
    .q     (bist_done_tap)
  );

  tlc_sync2 u_sync_error (
    .clk   (tck),
    .rst_n (handshake_rst_n),
    .d     (alignment_error),
    .q     (alignment_error_tap)
  );

  // west
  tlc_input_aligner u_aligner (
    .clk                (clk_core),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .spec_in_valid      (spec_in_valid),
    .spec_in_ready      (spec_in_ready),
    .spec_in_data       (spec_in_data),
    .spec_in_first      (spec_in_first),
    .spec_in_config     (spec_in_config),
    .bist_mode          (bist_core),
    .bist_busy          (bist_busy),
    .credit_return      (credit_return),
    .chirp_start        (chirp_start),
    .chirp_break        (chirp_break),
    .chirp_last         (chirp_last),
    .beat_take          (beat_take),
    .beat_drop          (beat_drop),
    .beat_pair          (beat_pair),
    .shadow_step        (shadow_step),
    .shadow_angle_count (shadow_angle_count),
    .shadow_bypass      (shadow_bypass),
    .shadow_restart     (shadow_restart),
    .shadow_freeze      (shadow_freeze),
    .beat_valid         (beat_valid),
    .beat_first         (beat_first),
    .beat_data          (beat_data)
  );

  tlc_sequencer u_sequencer (
    .clk                (clk_core),
    .rst_n              (rst_n),
    .chirp_start        (chirp_start),
    .chirp_break        (chirp_break),
    .chirp_last         (chirp_last),
    .beat_take          (beat_take),
    .beat_drop          (beat_drop),
    .beat_pair          (beat_pair),
    .shadow_step        (shadow_step),
    .shadow_angle_count (shadow_angle_count),
    .shadow_bypass      (shadow_bypass),
    .shadow_restart     (shadow_restart),
    .shadow_freeze      (shadow_freeze),
    .bist_mode          (bist_core),
    .flags_clear        (flags_clear),
    .beat_angle_flag    (beat_angle_flag),
    .beat_p_flag        (beat_p_flag),
    .beat_bypass        (beat_bypass),
    .beat_step          (beat_step),
    .active_freeze      (active_freeze),
    .coef_rd_en         (coef_rd_en),
    .coef_rd_sel        (coef_rd_sel),
    .coef_rd_addr       (coef_rd_addr),
    .power_rd_en        (power_rd_en),
    .power_rd_addr      (power_rd_addr),
    .coef_wr_ok         (coef_wr_ok),
    .power_wr_ok        (power_wr_ok),
    .alignment_error    (alignment_error)
  );

  tlc_power_update #(
    .LANE (0)
  ) u_power0 (
    .clk            (clk_core),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .test_mode      (scan_core),
    .beat_valid     (beat_valid),
    .beat_reference (beat_data[63:32]),
    .beat_p_flag    (beat_p_flag),
    .beat_bypass    (beat_bypass),
    .active_freeze  (active_freeze),
    .power_rd_en    (power_rd_en),
    .power_rd_addr  (power_rd_addr),
    .power_wr_ok    (power_wr_ok),
    .norm_shift     (norm_shift0),
    .bist_cmd       (bist_cmd),
    .bist_fail      (fail_power0)
  );

  tlc_power_update #(
    .LANE (1)
  ) u_power1 (
    .clk            (clk_core),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .test_mode      (scan_core),
    .beat_valid     (beat_valid),
    .beat_reference (beat_data[127:96]),
    .beat_p_flag    (beat_p_flag),
    .beat_bypass    (beat_bypass),
    .active_freeze  (active_freeze),
    .power_rd_en    (power_rd_en),
    .power_rd_addr  (power_rd_addr),
    .power_wr_ok    (power_wr_ok),
    .norm_shift     (norm_shift1),
    .bist_cmd       (bist_cmd),
    .bist_fail      (fail_power1)
  );

  // channels
  tlc_lane #(
    .LANE (0)
  ) u_lane0 (
    .clk             (clk_core),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .test_mode       (scan_core),
    .beat_valid      (beat_valid),
    .beat_first      (beat_first),
    .beat_data       (beat_data[63:0]),
    .beat_angle_flag (beat_angle_flag),
    .beat_p_flag     (beat_p_flag),
    .beat_bypass     (beat_bypass),
    .active_freeze   (active_freeze),
    .beat_step       (beat_step),
    .coef_rd_en      (coef_rd_en),
    .coef_rd_sel     (coef_rd_sel),
    .coef_rd_addr    (coef_rd_addr),
    .coef_wr_ok      (coef_wr_ok),
    .norm_shift      (norm_shift0),
    .res_valid       (res_valid0),
    .res_first       (res_first0),
    .res_data        (res_data0),
    .bist_cmd        (bist_cmd),
    .bist_fail       (fail_lane0)
  );

  tlc_lane #(
    .LANE (1)
  ) u_lane1 (
    .clk             (clk_core),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .test_mode       (scan_core),
    .beat_valid      (beat_valid),
    .beat_first      (beat_first),
    .beat_data       (beat_data[127:64]),
    .beat_angle_flag (beat_angle_flag),
    .beat_p_flag     (beat_p_flag),
    .beat_bypass     (beat_bypass),
    .active_freeze   (active_freeze),
    .beat_step       (beat_step),
    .coef_rd_en      (coef_rd_en),
    .coef_rd_sel     (coef_rd_sel),
    .coef_rd_addr    (coef_rd_addr),
    .coef_wr_ok      (coef_wr_ok),
    .norm_shift      (norm_shift1),
    .res_valid       (),
    .res_first       (),
    .res_data        (res_data1),
    .bist_cmd        (bist_cmd),
    .bist_fail       (fail_lane1)
  );

  // east
  tlc_output_stage u_output (
    .clk            (clk_core),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .residual_valid (res_valid0),
    .residual_first (res_first0),
    .residual_data  ({res_data1, res_data0}),
    .res_out_valid  (res_out_valid),
    .res_out_ready  (res_out_ready),
    .res_out_data   (res_out_data),
    .res_out_first  (res_out_first),
    .credit_return  (credit_return)
  );

  // test
  tlc_mbist_ctrl u_mbist (
    .clk               (clk_core),
    .rst_n             (rst_n),
    .bist_mode         (bist_core),
    .start_request     (start_request_core),
    .start_acknowledge (start_acknowledge),
    .done              (bist_done),
    .busy              (bist_busy),
    .flags_clear       (flags_clear),
    .bist_cmd          (bist_cmd)
  );

  tlc_tap u_tap (
    .tck               (tck),
    .trst_n            (trst_n),
    .tms               (tms),
    .tdi               (tdi),
    .tdo               (tdo),
    .handshake_rst_n   (handshake_rst_n),
    .start_acknowledge (start_acknowledge_tap),
    .done              (bist_done_tap),
    .alignment_error   (alignment_error_tap),
    .fail              ({fail_power1, fail_power0, fail_lane1, fail_lane0}),
    .mode_scan         (mode_scan),
    .mode_bist         (mode_bist),
    .start_request     (start_request)
  );

  // chains are stitched after placement
  assign scan_out = '0;

  // only the two-lane build exists
  initial lanes_built: assert (LANES == 2);

endmodule
