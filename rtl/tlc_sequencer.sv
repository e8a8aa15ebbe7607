module tlc_sequencer (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       chirp_start,
  input  logic       chirp_break,
  input  logic       chirp_last,
  input  logic       beat_take,
  input  logic       beat_drop,
  input  logic [7:0] beat_pair,

  input  logic [3:0] shadow_step,
  input  logic [3:0] shadow_angle_count,
  input  logic       shadow_bypass,
  input  logic       shadow_restart,
  input  logic       shadow_freeze,

  input  logic       bist_mode,
  input  logic       flags_clear,

  output logic       beat_angle_flag,
  output logic       beat_p_flag,
  output logic       beat_bypass,
  output logic [3:0] beat_step,
  output logic       active_freeze,

  output logic       coef_rd_en,
  output logic [5:0] coef_rd_sel,
  output logic [8:0] coef_rd_addr,
  output logic       power_rd_en,
  output logic [7:0] power_rd_addr,

  output logic       coef_wr_ok,
  output logic       power_wr_ok,

  output logic       alignment_error
);

  localparam int POWER_SLOT = 3;
  localparam int COEF_SLOT = 8;

  logic                       fresh_q;
  logic [3:0]                 angle_q;
  logic [3:0]                 active_step_q;
  logic                       active_bypass_q;
  logic                       active_freeze_q;
  logic [tlc_pkg::ANGLES-1:0] angle_flags_q;
  logic                       p_flag_q;
  logic                       alignment_error_q;
  logic [3:0]                 angle_step;
  logic [3:0]                 start_angle;
  logic [3:0]                 angle;
  logic                       start_angle_flag;
  logic                       start_p_flag;
  logic                       angle_flag;
  logic                       p_flag;
  logic                       bypass;
  logic                       flags_reset;
  logic [5:0]                 select;
  logic                       beat_angle_flag_q;
  logic                       beat_p_flag_q;
  logic                       beat_bypass_q;
  logic [3:0]                 beat_step_q;
  logic                       read_enable_q;
  logic [5:0]                 read_select_q;
  logic [8:0]                 read_address_q;
  logic [COEF_SLOT:0]         live_q;
  logic [COEF_SLOT:1]         cancel_q;

  // angle of the next chirp
  assign angle_step = angle_q + 4'd1;

  always_comb begin
    start_angle = angle_step;
    if (fresh_q || shadow_restart || angle_step >= shadow_angle_count) begin
      start_angle = 4'd0;
    end
  end

  // a restart clears the flags at the edge that accepts the first beat, so
  // that beat is given them clear
  assign start_angle_flag = angle_flags_q[start_angle] & ~shadow_restart;
  assign start_p_flag = p_flag_q & ~shadow_restart;

  assign angle = chirp_start ? start_angle : angle_q;
  assign angle_flag = chirp_start ? start_angle_flag : angle_flags_q[angle_q];
  assign p_flag = chirp_start ? start_p_flag : p_flag_q;
  assign bypass = chirp_start ? shadow_bypass : active_bypass_q;

  assign select = 6'd1 << angle[3:1];

  // chirp settings
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fresh_q <= 1'b1;
      angle_q <= 4'd0;
      active_step_q <= tlc_pkg::STEP_RESET;
      active_bypass_q <= 1'b0;
      active_freeze_q <= 1'b0;
    end else begin
      if (flags_clear) begin
        fresh_q <= 1'b1;
      end else if (chirp_start) begin
        fresh_q <= 1'b0;
      end
      if (chirp_start) begin
        angle_q <= start_angle;
        active_step_q <= shadow_step;
        active_bypass_q <= shadow_bypass;
        active_freeze_q <= shadow_freeze;
      end
    end
  end

  // angle and p flags
  assign flags_reset = flags_clear | (chirp_start & shadow_restart);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      angle_flags_q <= '0;
      p_flag_q <= 1'b0;
    end else if (flags_reset) begin
      angle_flags_q <= '0;
      p_flag_q <= 1'b0;
    end else if (chirp_last && !active_bypass_q && !active_freeze_q) begin
      angle_flags_q[angle_q] <= 1'b1;
      p_flag_q <= 1'b1;
    end
  end

  // beat tag and port a
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_angle_flag_q <= 1'b0;
      beat_p_flag_q <= 1'b0;
      beat_bypass_q <= 1'b0;
      beat_step_q <= tlc_pkg::STEP_RESET;
      read_enable_q <= 1'b0;
      read_select_q <= 6'd0;
      read_address_q <= 9'd0;
    end else begin
      read_enable_q <= beat_take & ~bypass;
      if (beat_take) begin
        beat_angle_flag_q <= angle_flag;
        beat_p_flag_q <= p_flag;
        beat_bypass_q <= bypass;
        beat_step_q <= chirp_start ? shadow_step : active_step_q;
        read_select_q <= select;
        read_address_q <= {angle[0], beat_pair};
      end
    end
  end

  assign beat_angle_flag = beat_angle_flag_q;
  assign beat_p_flag = beat_p_flag_q;
  assign beat_bypass = beat_bypass_q;
  assign beat_step = beat_step_q;

  // The active freeze loads at the edge that accepts a first beat, so in
  // the cycle after any accepting edge it holds that beat's chirp, as the
  // beat tag does.
  assign active_freeze = active_freeze_q;
  assign coef_rd_en = read_enable_q;
  assign coef_rd_sel = read_select_q;
  assign coef_rd_addr = read_address_q;
  assign power_rd_en = read_enable_q;
  assign power_rd_addr = read_address_q[7:0];

  // write cancellation history
  // slot j holds the beat accepted j+1 edges ago. live marks a beat that a
  // first beat can still break, cancel one whose chirp was broken.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      live_q <= '0;
      cancel_q <= '0;
    end else begin
      live_q[0] <= beat_take & ~chirp_last & ~bist_mode;
      cancel_q[1] <= live_q[0] & chirp_break;
      for (int slot = 1; slot <= COEF_SLOT; slot++) begin
        live_q[slot] <= live_q[slot-1] & ~chirp_last & ~chirp_break & ~bist_mode;
      end
      for (int slot = 2; slot <= COEF_SLOT; slot++) begin
        cancel_q[slot] <= cancel_q[slot-1] | (live_q[slot-1] & chirp_break);
      end
    end
  end

  assign power_wr_ok = ~cancel_q[POWER_SLOT] & ~(live_q[POWER_SLOT] & chirp_break);
  assign coef_wr_ok = ~cancel_q[COEF_SLOT] & ~(live_q[COEF_SLOT] & chirp_break);

  // alignment error
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alignment_error_q <= 1'b0;
    end else if (chirp_break || beat_drop) begin
      alignment_error_q <= 1'b1;
    end
  end

  assign alignment_error = alignment_error_q;

endmodule
