module tlc_tap (
  input  logic                       tck,
  input  logic                       trst_n,
  input  logic                       tms,
  input  logic                       tdi,
  output logic                       tdo,

  input  logic                       handshake_rst_n,
  input  logic                       start_acknowledge,
  input  logic                       done,
  input  logic                       alignment_error,
  input  logic [tlc_pkg::MACROS-1:0] fail,

  output logic                       mode_scan,
  output logic                       mode_bist,
  output logic                       start_request
);

  // state encoding of the standard
  localparam logic [3:0] TEST_LOGIC_RESET = 4'hF;
  localparam logic [3:0] RUN_TEST_IDLE = 4'hC;
  localparam logic [3:0] SELECT_DR = 4'h7;
  localparam logic [3:0] CAPTURE_DR = 4'h6;
  localparam logic [3:0] SHIFT_DR = 4'h2;
  localparam logic [3:0] EXIT1_DR = 4'h1;
  localparam logic [3:0] PAUSE_DR = 4'h3;
  localparam logic [3:0] EXIT2_DR = 4'h0;
  localparam logic [3:0] UPDATE_DR = 4'h5;
  localparam logic [3:0] SELECT_IR = 4'h4;
  localparam logic [3:0] CAPTURE_IR = 4'hE;
  localparam logic [3:0] SHIFT_IR = 4'hA;
  localparam logic [3:0] EXIT1_IR = 4'h9;
  localparam logic [3:0] PAUSE_IR = 4'hB;
  localparam logic [3:0] EXIT2_IR = 4'h8;
  localparam logic [3:0] UPDATE_IR = 4'hD;

  localparam logic [3:0] IR_CAPTURE = 4'b0101;

  // kept in the standard encoding, so that the scan flow finds it by name
  (* fsm_encoding = "none" *)
  logic [3:0]  state_q;
  logic [3:0]  state_next;
  logic [3:0]  instruction_shift_q;
  logic [3:0]  instruction_q;
  logic        mode_scan_q;
  logic        mode_bist_q;
  logic        mode_scan_next;
  logic        mode_bist_next;
  logic        select_idcode;
  logic        select_status;
  logic        select_run;
  logic [15:0] status;
  logic [31:0] data_shift_q;
  logic        tdo_q;
  logic        request_q;
  logic        run_pending_q;
  logic        done_copy_q;
  logic        run_update;
  logic        bist_exit;

  // controller
  always_comb begin
    case (state_q)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state_q <= TEST_LOGIC_RESET;
    end else begin
      state_q <= state_next;
    end
  end

  // instruction and mode registers
  always_comb begin
    mode_scan_next = mode_scan_q;
    mode_bist_next = mode_bist_q;
    if (state_q == TEST_LOGIC_RESET) begin
      mode_scan_next = 1'b0;
      mode_bist_next = 1'b0;
    end else if (state_q == UPDATE_IR) begin
      mode_scan_next = instruction_shift_q == tlc_pkg::IR_SCAN;
      mode_bist_next = (instruction_shift_q == tlc_pkg::IR_MBIST_RUN) | (instruction_shift_q == tlc_pkg::IR_MBIST_STATUS);
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction_shift_q <= IR_CAPTURE;
      instruction_q <= tlc_pkg::IR_IDCODE;
      mode_scan_q <= 1'b0;
      mode_bist_q <= 1'b0;
    end else begin
      if (state_q == CAPTURE_IR) begin
        instruction_shift_q <= IR_CAPTURE;
      end else if (state_q == SHIFT_IR) begin
        instruction_shift_q <= {tdi, instruction_shift_q[3:1]};
      end
      if (state_q == TEST_LOGIC_RESET) begin
        instruction_q <= tlc_pkg::IR_IDCODE;
      end else if (state_q == UPDATE_IR) begin
        instruction_q <= instruction_shift_q;
      end
      mode_scan_q <= mode_scan_next;
      mode_bist_q <= mode_bist_next;
    end
  end

  assign mode_scan = mode_scan_q;
  assign mode_bist = mode_bist_q;

  assign select_idcode = instruction_q == tlc_pkg::IR_IDCODE;
  assign select_status = instruction_q == tlc_pkg::IR_MBIST_STATUS;
  assign select_run = instruction_q == tlc_pkg::IR_MBIST_RUN;

  // data registers
  // the fail bits are clk_core flops. they are taken only while the
  // synchronized done and its copy are high, when they no longer change.
  assign status = {alignment_error, fail & {tlc_pkg::MACROS{done & done_copy_q}}, done_copy_q};

  always_ff @(posedge tck) begin
    if (state_q == CAPTURE_DR) begin
      if (select_idcode) begin
        data_shift_q <= tlc_pkg::IDCODE;
      end else if (select_status) begin
        data_shift_q[15:0] <= status;
      end else begin
        data_shift_q[0] <= 1'b0;
      end
    end else if (state_q == SHIFT_DR) begin
      if (select_idcode) begin
        data_shift_q <= {tdi, data_shift_q[31:1]};
      end else if (select_status) begin
        data_shift_q[15:0] <= {tdi, data_shift_q[15:1]};
      end else begin
        data_shift_q[0] <= tdi;
      end
    end
  end

  // tdo launches on the falling edge of tck. trst_n clears the flop, and
  // the output gate holds tdo low while trst_n is low.
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo_q <= 1'b0;
    end else if (state_q == SHIFT_IR) begin
      tdo_q <= instruction_shift_q[0];
    end else if (state_q == SHIFT_DR) begin
      tdo_q <= data_shift_q[0];
    end else begin
      tdo_q <= 1'b0;
    end
  end

  assign tdo = tdo_q & trst_n;

  // mbist start and done
  assign run_update = (state_q == UPDATE_DR) & select_run;
  assign bist_exit = mode_bist_q & ~mode_bist_next;

  always_ff @(posedge tck or negedge handshake_rst_n) begin
    if (!handshake_rst_n) begin
      request_q <= 1'b0;
      run_pending_q <= 1'b0;
      done_copy_q <= 1'b0;
    end else if (bist_exit) begin
      request_q <= 1'b0;
      run_pending_q <= 1'b0;
    end else if (run_update && !request_q && !run_pending_q && !start_acknowledge) begin
      request_q <= 1'b1;
      done_copy_q <= 1'b0;
    end else if (request_q && start_acknowledge) begin
      request_q <= 1'b0;
      run_pending_q <= 1'b1;
    end else if (run_pending_q && !start_acknowledge && done) begin
      run_pending_q <= 1'b0;
      done_copy_q <= 1'b1;
    end
  end

  assign start_request = request_q;

endmodule
