module tlc_input_aligner (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         spec_in_valid,
  output logic         spec_in_ready,
  input  logic [127:0] spec_in_data,
  input  logic         spec_in_first,
  input  logic         spec_in_config,

  input  logic         bist_mode,
  input  logic         bist_busy,
  input  logic         credit_return,

  output logic         chirp_start,
  output logic         chirp_break,
  output logic         chirp_last,
  output logic         beat_take,
  output logic         beat_drop,
  output logic [7:0]   beat_pair,

  output logic [3:0]   shadow_step,
  output logic [3:0]   shadow_angle_count,
  output logic         shadow_bypass,
  output logic         shadow_restart,
  output logic         shadow_freeze,

  output logic         beat_valid,
  output logic         beat_first,
  output logic [127:0] beat_data
);

  logic         ready_q;
  logic         chirp_open_q;
  logic [7:0]   pair_q;
  logic         accept;
  logic         accept_config;
  logic         accept_spectrum;
  logic         beat_next;
  logic         pair_last;
  logic [3:0]   config_angle_count;
  logic [3:0]   credits_q;
  logic         credit_return_q;
  logic [3:0]   credits_available;
  logic         ready_next;
  logic         data_clk;
  logic         beat_valid_q;
  logic         beat_first_q;
  logic [127:0] beat_data_q;
  logic [3:0]   shadow_step_q;
  logic [3:0]   shadow_angle_count_q;
  logic         shadow_bypass_q;
  logic         shadow_restart_q;
  logic         shadow_freeze_q;

  // beat classification
  assign accept = spec_in_valid & ready_q;
  assign accept_config = accept & spec_in_config;
  assign accept_spectrum = accept & ~spec_in_config;
  assign beat_next = accept_spectrum & ~spec_in_first;
  assign pair_last = pair_q == 8'(tlc_pkg::PAIRS - 1);

  assign chirp_start = accept_spectrum & spec_in_first;
  assign chirp_break = chirp_start & chirp_open_q;
  assign beat_take = chirp_start | (beat_next & chirp_open_q);
  assign beat_drop = beat_next & ~chirp_open_q;
  assign chirp_last = beat_next & chirp_open_q & pair_last;
  assign beat_pair = spec_in_first ? 8'd0 : pair_q;

  // chirp alignment
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chirp_open_q <= 1'b0;
      pair_q <= 8'd0;
    end else begin
      if (bist_mode) begin
        chirp_open_q <= 1'b0;
      end else if (chirp_start) begin
        chirp_open_q <= 1'b1;
      end else if (chirp_last) begin
        chirp_open_q <= 1'b0;
      end
      if (chirp_start) begin
        pair_q <= 8'd1;
      end else if (beat_take) begin
        pair_q <= pair_q + 8'd1;
      end
    end
  end

  // configuration packet
  assign config_angle_count = (spec_in_data[7:4] == 4'd0 || spec_in_data[7:4] > tlc_pkg::ANGLE_COUNT_RESET) ? tlc_pkg::ANGLE_COUNT_RESET : spec_in_data[7:4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_step_q <= tlc_pkg::STEP_RESET;
      shadow_angle_count_q <= tlc_pkg::ANGLE_COUNT_RESET;
      shadow_bypass_q <= 1'b0;
      shadow_restart_q <= 1'b0;
      shadow_freeze_q <= 1'b0;
    end else if (accept_config) begin
      shadow_step_q <= spec_in_data[3:0];
      shadow_angle_count_q <= config_angle_count;
      shadow_bypass_q <= spec_in_data[8];
      shadow_restart_q <= spec_in_data[9];
      shadow_freeze_q <= spec_in_data[10];
    end else if (chirp_start) begin
      shadow_restart_q <= 1'b0;
    end
  end

  assign shadow_step = shadow_step_q;
  assign shadow_angle_count = shadow_angle_count_q;
  assign shadow_bypass = shadow_bypass_q;
  assign shadow_restart = shadow_restart_q;
  assign shadow_freeze = shadow_freeze_q;

  // credits and ready
  // ready also waits for the mbist controller to drop BIST_EN, because a read
  // issued next to that change would break the macros' idle cycle
  assign credits_available = credits_q + {3'd0, credit_return_q};
  assign ready_next = ~bist_mode & ~bist_busy & ((credits_available > 4'd1) | ((credits_available == 4'd1) & ~beat_take));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits_q <= 4'(tlc_pkg::FIFO_DEPTH);
      credit_return_q <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      credits_q <= credits_available - {3'd0, beat_take};
      credit_return_q <= credit_return;
      ready_q <= ready_next;
    end
  end

  assign spec_in_ready = ready_q;

  // input register
  tlc_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (beat_take),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    beat_data_q <= spec_in_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid_q <= 1'b0;
      beat_first_q <= 1'b0;
    end else begin
      beat_valid_q <= beat_take;
      beat_first_q <= chirp_start;
    end
  end

  assign beat_valid = beat_valid_q;
  assign beat_first = beat_first_q;
  assign beat_data = beat_data_q;

endmodule
