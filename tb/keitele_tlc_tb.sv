`timescale 1ns/1ps
module keitele_tlc_tb;
  import keitele_tlc_model::*;

  localparam logic [31:0] IDCODE = 32'h14B5_4001;
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_SCAN = 4'b0010;
  localparam logic [3:0] IR_MBIST_RUN = 4'b0100;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b0101;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam int CREDITS = 12;
  localparam int LATENCY = 6;
  localparam int BINS = 512;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET, RUN_TEST_IDLE,
    SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPDATE_DR,
    SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
  } tap_state_t;

  typedef enum int {MODE_FUNCTIONAL, MODE_SCAN, MODE_BIST} mode_t;

  typedef enum int {DATA_LEAKAGE, DATA_RANDOM} data_mode_t;

  typedef struct {
    logic [127:0] data;
    bit           first;
    bit           is_config;
  } item_t;

  // ports
  logic          clk_core = 0;
  logic          rst_core_n = 1;
  logic          spec_in_valid = 0;
  wire           spec_in_ready;
  logic [127:0]  spec_in_data = 0;
  logic          spec_in_first = 0;
  logic          spec_in_config = 0;
  wire           res_out_valid;
  logic          res_out_ready = 0;
  wire  [63:0]   res_out_data;
  wire           res_out_first;
  logic          tck = 0;
  logic          trst_n = 1;
  logic          tms = 1;
  logic          tdi = 0;
  wire           tdo;
  logic          scan_en = 0;
  logic [15:0]   scan_in = 0;
  wire  [15:0]   scan_out;

  keitele_tlc dut (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .spec_in_valid  (spec_in_valid),
    .spec_in_ready  (spec_in_ready),
    .spec_in_data   (spec_in_data),
    .spec_in_first  (spec_in_first),
    .spec_in_config (spec_in_config),
    .res_out_valid  (res_out_valid),
    .res_out_ready  (res_out_ready),
    .res_out_data   (res_out_data),
    .res_out_first  (res_out_first),
    .tck            (tck),
    .trst_n         (trst_n),
    .tms            (tms),
    .tdi            (tdi),
    .tdo            (tdo),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  string test_name;
  real period_ns;
  real tck_ns;
  int seed;
  int errors = 0;
  tlc_model model = new();

  // bench state shared by the clock process and the tests
  item_t in_queue [$];
  int in_gap_pct = 0;
  int out_ready_pct = 100;
  int out_burst_pct = 0;
  int out_burst_max = 0;
  int out_burst_left = 0;
  bit out_hold = 0;
  bit scan_mode_bench = 0;
  bit armed = 0;
  bit expect_ready_low = 0;
  bit expect_ready_high = 0;
  bit check_latency_exact = 0;
  bit measure_latency = 0;
  int max_latency = 0;
  longint edge_index = 0;
  int post_reset_edges = 100;
  bit ready_after_reset = 0;
  longint residuals_checked = 0;
  longint beats_accepted = 0;
  longint beats_dropped = 0;
  longint configs_accepted = 0;
  realtime last_beat_ns = 0.0;
  bit out_was_stalled = 0;
  logic [63:0] out_prev_data;
  logic out_prev_first;
  longint last_beat_edge = 0;
  longint first_config_edge = 0;
  bit config_since_reset = 0;
  longint first_ready_edge = 0;

  // store checks through the macro models
  bit watch_writes = 0;
  int macro_slot [14];
  int watches_open = 0;

  // per-chirp records, indexed by the model's chirp number
  longint chirp_signal [int];
  longint chirp_residual [int];
  int chirp_angle [int];
  bit chirp_bypass [int];
  longint chirp_writes [int];
  longint chirp_first_edge [int];
  real chirp_first_ns [int];
  real chirp_last_ns [int];

  // tap
  tap_state_t tap_state = TEST_LOGIC_RESET;
  logic [3:0] bench_ir = IR_IDCODE;
  logic [3:0] ir_shift = 0;
  mode_t bench_mode = MODE_FUNCTIONAL;
  int mode_generation = 0;
  bit tap_armed = 0;
  realtime tck_fall_time = -1.0;
  realtime trst_fall_time = -1.0;
  logic [13:0] expected_fails = 0;
  bit tck_hold = 0;
  int scan_exit_edges = 0;

  // macro fault, read from the same plusargs as the macro models
  string fault_path = "";
  logic [13:0] fault_macros = 0;
  bit fault_ends = 0;
  real fault_until_ns = 0.0;

  // leakage scene
  data_mode_t data_mode = DATA_LEAKAGE;
  int scene_count = 12;
  int scene_chirp = 0;
  real scene_ci [ANGLES][BINS];
  real scene_cq [ANGLES][BINS];
  real reference_magnitude [BINS];
  real reference_phase [BINS];
  int noise_lsb = 6;

  function automatic int random_range(int low, int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  function automatic real random_unit();
    return real'($urandom) / 4294967296.0;
  endfunction

  function automatic bit chance(int percent);
    return random_range(0, 99) < percent;
  endfunction

  function automatic void finish_bench();
    $display("summary: %0d beats accepted, %0d dropped, %0d configuration packets, %0d residuals checked",
             beats_accepted, beats_dropped, configs_accepted, residuals_checked);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endfunction

  function automatic void fail(string text);
    errors++;
    $display("%0.3f ns ERROR %s", $realtime, text);
    if (errors >= 20)
      finish_bench();
  endfunction

  function automatic void note(string text);
    $display("%0.3f ns %s", $realtime, text);
  endfunction

  function automatic string lanes_text(logic [63:0] value);
    return $sformatf("lane0 (%0d, %0d) lane1 (%0d, %0d)",
                     $signed(value[15:0]), $signed(value[31:16]), $signed(value[47:32]), $signed(value[63:48]));
  endfunction

  function automatic longint residual_power(logic [63:0] value);
    longint sum = 0;
    for (int i = 0; i < 4; i++) begin
      longint component = longint'($signed(value[16 * i +: 16]));
      sum += component * component;
    end
    return sum;
  endfunction

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.51;
    if (!$value$plusargs("tck_ns=%f", tck_ns))
      tck_ns = 50.0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
      for (int i = 0; i < test_name.len(); i++)
        seed = seed * 31 + int'(test_name[i]);
    end
    void'($urandom(seed));
    fork
      forever #(period_ns / 2.0) clk_core = ~clk_core;
      begin
        #(tck_ns * random_unit());
        forever begin
          #(tck_ns / 2.0);
          if (!tck_hold || tck)
            tck = ~tck;
        end
      end
    join_none
  end

  // watchdog
  initial begin
    #1.0;
    #(350_000.0 * period_ns);
    fail("watchdog: run did not finish in 350,000 clk_core cycles");
    finish_bench();
  end

  // stream driver, monitor and checks
  always @(posedge clk_core) begin
    bit in_fire;
    bit out_fire;
    int queued_before;
    bit gives;
    int latency;
    residual_t last;
    residual_t expected;
    edge_index++;
    in_fire = spec_in_valid && spec_in_ready;
    out_fire = res_out_valid && res_out_ready;

    if (!rst_core_n && !scan_mode_bench) begin
      if (in_fire)
        fail("spectrum beat accepted while rst_core_n is low");
      if (out_fire)
        fail("residual beat transferred while rst_core_n is low");
    end
    if (armed && ($isunknown(spec_in_ready) || $isunknown(res_out_valid)))
      fail("spec_in_ready or res_out_valid unknown after reset");
    if (expect_ready_low && spec_in_ready)
      fail("spec_in_ready high in BIST mode");
    if (expect_ready_high && rst_core_n && !spec_in_ready)
      fail("spec_in_ready low with the detector always ready");

    if (rst_core_n && post_reset_edges < 8) begin
      post_reset_edges++;
      if (post_reset_edges <= 2 && spec_in_ready)
        fail($sformatf("spec_in_ready high at edge %0d after the rst_core_n release", post_reset_edges));
      if (spec_in_ready && !ready_after_reset)
        first_ready_edge = edge_index;
      if (spec_in_ready)
        ready_after_reset = 1;
    end

    // a stalled residual beat must stay unchanged until it is taken
    if (out_was_stalled && rst_core_n && !scan_mode_bench) begin
      if (!res_out_valid)
        fail("res_out_valid dropped before the beat was taken");
      else if (res_out_data !== out_prev_data || res_out_first !== out_prev_first)
        fail("residual beat changed before it was taken");
    end
    out_was_stalled = res_out_valid && !res_out_ready && rst_core_n;
    out_prev_data = res_out_data;
    out_prev_first = res_out_first;

    // accepted beat
    if (in_fire) begin
      void'(in_queue.pop_front());
      if (!spec_in_config)
        last_beat_ns = $realtime;
      if (!scan_mode_bench) begin
        queued_before = model.out.size();
        gives = model.accept(spec_in_data, spec_in_first, spec_in_config, edge_index);
        if (spec_in_config) begin
          configs_accepted++;
          if (!config_since_reset)
            first_config_edge = edge_index;
          config_since_reset = 1;
        end else if (gives) begin
          last = model.out[model.out.size() - 1];
          beats_accepted++;
          last_beat_edge = edge_index;
          if (last.first) begin
            chirp_first_edge[last.chirp] = edge_index;
            chirp_first_ns[last.chirp] = $realtime;
            chirp_angle[last.chirp] = last.angle;
            chirp_bypass[last.chirp] = last.bypass;
            chirp_signal[last.chirp] = 0;
            chirp_residual[last.chirp] = 0;
          end
          chirp_last_ns[last.chirp] = $realtime;
        end else
          beats_dropped++;
        if (model.out.size() != queued_before + int'(gives))
          fail("model queue out of step");
      end
      while (model.problems.size() > 0)
        fail($sformatf("model: %s", model.problems.pop_front()));
    end

    // residual beat on the port
    if (res_out_valid && rst_core_n && !scan_mode_bench) begin
      if (model.out.size() == 0)
        fail($sformatf("residual beat on the port with none expected (%s)", lanes_text(res_out_data)));
      else if (!model.out[0].seen) begin
        latency = int'(edge_index - 1 - model.out[0].cycle);
        model.out[0].seen = 1;
        model.out[0].seen_cycle = edge_index - 1;
        if (measure_latency && latency > max_latency)
          max_latency = latency;
        if (check_latency_exact && latency != LATENCY)
          fail($sformatf("chirp %0d pair %0d accepted at edge %0d reached the port after %0d edges, not %0d",
                         model.out[0].chirp, model.out[0].pair, model.out[0].cycle, latency, LATENCY));
      end
    end

    if (out_fire && rst_core_n && !scan_mode_bench && model.out.size() > 0) begin
      expected = model.out.pop_front();
      if (res_out_data !== expected.data || res_out_first !== expected.first)
        fail($sformatf("chirp %0d pair %0d angle %0d%s accepted at edge %0d: expected %s first %0d, got %s first %0d",
                       expected.chirp, expected.pair, expected.angle,
                       expected.bypass ? " bypass" : expected.frozen ? " frozen" : "",
                       expected.cycle, lanes_text(expected.data), expected.first,
                       lanes_text(res_out_data), res_out_first));
      residuals_checked++;
      if (chirp_signal.exists(expected.chirp)) begin
        chirp_signal[expected.chirp] += expected.signal_power;
        chirp_residual[expected.chirp] += residual_power(res_out_data);
      end
    end

    if (model.out.size() > CREDITS)
      fail($sformatf("%0d beats between acceptance and the port, more than the %0d credits", model.out.size(), CREDITS));

    // next input beat, holding an offered beat until it is taken
    if (in_fire || !spec_in_valid) begin
      if (in_queue.size() > 0 && !chance(in_gap_pct)) begin
        spec_in_valid <= 1;
        spec_in_data <= in_queue[0].data;
        spec_in_first <= in_queue[0].first;
        spec_in_config <= in_queue[0].is_config;
      end else begin
        spec_in_valid <= 0;
        spec_in_data <= {$urandom, $urandom, $urandom, $urandom};
        spec_in_first <= 1'($urandom);
        spec_in_config <= 1'($urandom);
      end
    end

    // detector ready
    // In scan mode the residuals are not checked. While the macros are
    // watched the detector takes them, so that the chirp reaches every
    // macro.
    if (tlc_macro_check::quiet)
      res_out_ready <= 1;
    else if (scan_mode_bench || out_hold)
      res_out_ready <= 0;
    else if (out_burst_left > 0) begin
      out_burst_left--;
      res_out_ready <= 0;
    end else if (out_burst_pct > 0 && chance(out_burst_pct)) begin
      out_burst_left = random_range(5, out_burst_max);
      res_out_ready <= 0;
    end else
      res_out_ready <= chance(out_ready_pct);
  end

  // tap state, tracked from the pins
  function automatic tap_state_t tap_next(tap_state_t state, bit select);
    case (state)
      TEST_LOGIC_RESET: return select ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    return select ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        return select ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       return select ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         return select ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         return select ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         return select ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         return select ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        return select ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        return select ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       return select ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         return select ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         return select ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         return select ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         return select ? UPDATE_IR : SHIFT_IR;
      default:          return select ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  endfunction

  // the bench follows the instruction register from the pins, so that any tms sequence keeps the model in step
  always @(posedge tck or negedge trst_n) begin
    tap_state_t next;
    if (!trst_n) begin
      tap_state <= TEST_LOGIC_RESET;
      load_instruction(IR_IDCODE);
    end else begin
      next = tap_next(tap_state, tms);
      if (tap_state == CAPTURE_IR)
        ir_shift = 4'b0101;
      else if (tap_state == SHIFT_IR)
        ir_shift = {tdi, ir_shift[3:1]};
      if (next == UPDATE_IR) begin
        if (bench_mode == MODE_SCAN && mode_of(ir_shift) != MODE_SCAN)
          check_scan_exit_ready();
        load_instruction(ir_shift);
      end
      else if (next == TEST_LOGIC_RESET && tap_state != TEST_LOGIC_RESET)
        load_instruction(IR_IDCODE);
      tap_state <= next;
    end
  end

  // tdo is low outside the shift states and changes only on a falling tck
  // edge. In scan mode its flop is a scan cell and follows its chain.
  always @(posedge tck) begin
    if (tap_armed && trst_n && !scan_mode_bench && tap_state != SHIFT_DR && tap_state != SHIFT_IR && tdo !== 1'b0)
      fail($sformatf("tdo high in tap state %s", tap_state.name()));
  end

  always @(negedge tck)
    tck_fall_time = $realtime;

  // Leaving scan mode by instruction resets the clk_core domain at the Update-IR, which acts at the tck
  // edge that leaves Update-IR, so the input takes no beat at the first two clk_core edges after it.
  task automatic check_scan_exit_ready();
    fork
      begin
        @(posedge tck);
        scan_exit_edges = 2;
      end
    join_none
  endtask

  always @(posedge clk_core) begin
    if (scan_exit_edges > 0) begin
      if (spec_in_ready !== 1'b0)
        fail($sformatf("spec_in_ready high at clk_core edge %0d after the Update-IR that leaves scan mode",
                       3 - scan_exit_edges));
      scan_exit_edges--;
    end
  end

  always @(tdo) begin
    if (tap_armed && trst_n && $realtime != tck_fall_time && $realtime != trst_fall_time)
      fail("tdo changed away from a falling tck edge");
  end

  function automatic mode_t mode_of(logic [3:0] instruction);
    case (instruction)
      IR_SCAN: return MODE_SCAN;
      IR_MBIST_RUN, IR_MBIST_STATUS: return MODE_BIST;
      default: return MODE_FUNCTIONAL;
    endcase
  endfunction

  // an Update-IR acts one tck after the edge that the bench follows, and reaches the core within three clk_core edges
  function automatic real mode_delay();
    real settle = tck_ns + 3.0 * period_ns + 0.1;
    return settle > 2.0 * tck_ns ? settle : 2.0 * tck_ns;
  endfunction

  // bench view of a mode change at Update-IR or trst_n
  task automatic set_mode(mode_t mode);
    mode_t previous = bench_mode;
    int generation;
    bench_mode = mode;
    mode_generation++;
    generation = mode_generation;
    if (previous == MODE_BIST && mode != MODE_BIST) begin
      expect_ready_low = 0;
      model.bist_exit();
    end
    if (mode == MODE_SCAN)
      scan_mode_bench = 1;
    if (mode == MODE_BIST && previous != MODE_BIST)
      fork
        begin
          #(mode_delay());
          if (mode_generation == generation)
            expect_ready_low = 1;
        end
      join_none
  endtask

  task automatic load_instruction(logic [3:0] instruction);
    mode_t mode = mode_of(instruction);
    if (bench_mode == MODE_SCAN && mode != MODE_SCAN)
      scan_exit();
    bench_ir = instruction;
    set_mode(mode);
  endtask

  // the tap and the bench's instruction copy reset at once, without waiting for a tck edge
  task automatic trst_assert();
    trst_n = 0;
    trst_fall_time = $realtime;
    load_instruction(IR_IDCODE);
  endtask

  task automatic tap_step(input bit select, input bit data_in, output bit data_out);
    @(negedge tck);
    tms = select;
    tdi = data_in;
    @(posedge tck);
    data_out = tdo;
    #1;
  endtask

  task automatic tap_to_idle();
    bit unused;
    if (tap_state == RUN_TEST_IDLE)
      return;
    if (tap_state != TEST_LOGIC_RESET)
      repeat (5) tap_step(1, 0, unused);
    tap_step(0, 0, unused);
  endtask

  task automatic tap_idle(int cycles);
    bit unused;
    tap_to_idle();
    repeat (cycles) tap_step(0, 0, unused);
  endtask

  task automatic tap_ir(logic [3:0] instruction);
    bit out;
    logic [3:0] captured;
    tap_to_idle();
    tap_step(1, 0, out);
    tap_step(1, 0, out);
    tap_step(0, 0, out);
    tap_step(0, 0, out);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, instruction[i], out);
      captured[i] = out;
    end
    tap_step(1, 0, out);
    tap_step(0, 0, out);
    if (captured !== 4'b0101)
      fail($sformatf("instruction register captured %b, not 0101", captured));
  endtask

  task automatic tap_dr(int length, logic [95:0] data_in, output logic [95:0] data_out);
    bit out;
    data_out = 0;
    tap_to_idle();
    tap_step(1, 0, out);
    tap_step(0, 0, out);
    tap_step(0, 0, out);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data_in[i], out);
      data_out[i] = out;
    end
    tap_step(1, 0, out);
    tap_step(0, 0, out);
  endtask

  task automatic tap_reset_pin(real length_ns);
    @(posedge tck);
    #(tck_ns * (0.1 + 0.8 * random_unit()));
    trst_assert();
    #0.5;
    if (tdo !== 1'b0)
      fail("tdo not low during trst_n");
    #(length_ns - 0.5);
    trst_n = 1;
  endtask

  task automatic check_idcode(string when);
    logic [95:0] out;
    tap_dr(32, 0, out);
    if (out[31:0] !== IDCODE)
      fail($sformatf("IDCODE %h %s, expected %h", out[31:0], when, IDCODE));
  endtask

  function automatic void check_status(logic [15:0] status, string when);
    bit known;
    bit align = model.align_expected(known);
    if (!status[0] && status[14:1] != 0)
      fail($sformatf("status %h %s: fail bits set while done is 0", status, when));
    if (known && status[15] !== align)
      fail($sformatf("status %h %s: alignment error %0d, expected %0d", status, when, status[15], align));
  endfunction

  task automatic read_status(output logic [15:0] status, input string when);
    logic [95:0] out;
    if (bench_ir != IR_MBIST_STATUS) begin
      tap_ir(IR_MBIST_STATUS);
      tap_idle(4);
    end
    tap_dr(16, 0, out);
    status = out[15:0];
    check_status(status, when);
  endtask

  function automatic void read_fault();
    if (!$value$plusargs("mbist_fault=%s", fault_path))
      return;
    for (int lane = 0; lane < 2; lane++) begin
      for (int m = 0; m < 6; m++)
        if (tlc_macro_check::contains($sformatf("keitele_tlc_tb.dut.u_lane%0d.u_coef%0d.u_macro", lane, m), fault_path))
          fault_macros[6 * lane + m] = 1;
      if (tlc_macro_check::contains($sformatf("keitele_tlc_tb.dut.u_power%0d.u_ram.u_macro", lane), fault_path))
        fault_macros[12 + lane] = 1;
    end
    if (fault_macros == 0)
      fail($sformatf("+mbist_fault=%s names no macro", fault_path));
    fault_ends = $value$plusargs("mbist_fault_until_ns=%f", fault_until_ns);
  endfunction

  function automatic bit fault_active();
    return fault_macros != 0 && (!fault_ends || $realtime < fault_until_ns);
  endfunction

  task automatic mbist_start();
    logic [95:0] out;
    if (bench_ir != IR_MBIST_RUN)
      tap_ir(IR_MBIST_RUN);
    tap_dr(1, 0, out);
    model.mbist_start();
    expected_fails = fault_active() ? fault_macros : 0;
  endtask

  task automatic mbist_wait_done(output logic [15:0] status, input string when);
    realtime started = $realtime;
    status = 0;
    while (!status[0]) begin
      tap_idle(150);
      read_status(status, when);
      if ($realtime - started > 47_000.0 * period_ns) begin
        fail($sformatf("MBIST done not seen within 47,000 clk_core cycles (%s)", when));
        return;
      end
    end
    note($sformatf("MBIST done after about %0.1f us, status %h", ($realtime - started) / 1000.0, status));
    if (expected_fails != 0 && !fault_active())
      fail($sformatf("macro fault ended before the run was read (%s)", when));
    if (status[14:1] !== expected_fails)
      fail($sformatf("MBIST fail bits %b %s, expected %b", status[14:1], when, expected_fails));
  endtask

  // bench actions on the clk_core side
  task automatic flush_input();
    in_queue.delete();
    spec_in_valid = 0;
  endtask

  task automatic core_reset_assert();
    rst_core_n = 0;
    check_writes();
    model.reset();
    config_since_reset = 0;
    out_was_stalled = 0;
    post_reset_edges = 0;
    ready_after_reset = 0;
    #0.5;
    if (spec_in_ready !== 1'b0 || res_out_valid !== 1'b0 || res_out_first !== 1'b0 || res_out_data !== 64'd0)
      fail("outputs not low during rst_core_n");
  endtask

  task automatic core_reset(int cycles, bit expect_rise = 1);
    @(posedge clk_core);
    #(period_ns * (0.1 + 0.8 * random_unit()));
    core_reset_assert();
    #(cycles * period_ns - 0.5);
    rst_core_n = 1;
    repeat (8) @(posedge clk_core);
    if (expect_rise && !ready_after_reset)
      fail("spec_in_ready not high within 8 edges of the rst_core_n release");
  endtask

  // leaving scan mode resets the core, so the bench starts its model again once that reset has passed
  task automatic scan_exit();
    fork
      begin
        #(mode_delay());
        model.reset();
        out_was_stalled = 0;
        scan_mode_bench = 0;
      end
    join_none
  endtask

  task automatic wait_idle(int timeout_cycles, string when);
    int waited = 0;
    while (in_queue.size() > 0 || spec_in_valid || model.out.size() > 0) begin
      @(posedge clk_core);
      waited++;
      if (waited > timeout_cycles) begin
        fail($sformatf("traffic did not drain in %0d cycles (%s): %0d beats queued, %0d residuals due, ready %0d",
                       timeout_cycles, when, in_queue.size(), model.out.size(), spec_in_ready));
        flush_input();
        return;
      end
    end
    repeat (4) @(posedge clk_core);
  endtask

  // every queued beat is offered, and the pipeline is given time to finish
  task automatic drain_input(int timeout_cycles);
    for (int i = 0; i < timeout_cycles && in_queue.size() > 0; i++)
      @(posedge clk_core);
    repeat (20) @(posedge clk_core);
  endtask

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  // stimulus
  function automatic void build_scene();
    for (int bin = 0; bin < BINS; bin++) begin
      if (bin < 24 || bin % 9 == 0)
        reference_magnitude[bin] = 9000.0 + 12000.0 * random_unit();
      else if (bin % 5 == 0)
        reference_magnitude[bin] = 2000.0 + 3000.0 * random_unit();
      else
        reference_magnitude[bin] = 40.0 + 300.0 * random_unit();
      reference_phase[bin] = 6.283185307 * random_unit();
      for (int a = 0; a < ANGLES; a++) begin
        real magnitude = 0.15 + 0.8 * random_unit();
        real phase = 6.283185307 * random_unit();
        scene_ci[a][bin] = magnitude * $cos(phase);
        scene_cq[a][bin] = magnitude * $sin(phase);
      end
    end
  endfunction

  function automatic logic [15:0] clamp16(real value);
    if (value > 32767.0)
      return 16'sd32767;
    if (value < -32768.0)
      return 16'h8000;
    return 16'($rtoi(value < 0.0 ? value - 0.5 : value + 0.5));
  endfunction

  function automatic logic [63:0] make_bin(int angle, int bin);
    logic [63:0] word;
    if (data_mode == DATA_RANDOM) begin
      word = {$urandom, $urandom};
      if (chance(5))
        word[47:32] = 16'h8000;
      if (chance(5))
        word[63:48] = 16'h8000;
      if (chance(5))
        word[15:0] = 16'h7fff;
    end else begin
      real magnitude = reference_magnitude[bin] * (1.0 + 0.02 * (random_unit() - 0.5));
      real phase = reference_phase[bin] + 0.02 * (random_unit() - 0.5);
      real ri = magnitude * $cos(phase);
      real rq = magnitude * $sin(phase);
      real ci = scene_ci[angle][bin];
      real cq = scene_cq[angle][bin];
      real xi = ci * ri - cq * rq + noise_lsb * 2.0 * (random_unit() - 0.5);
      real xq = ci * rq + cq * ri + noise_lsb * 2.0 * (random_unit() - 0.5);
      word = {clamp16(rq), clamp16(ri), clamp16(xq), clamp16(xi)};
    end
    return word;
  endfunction

  function automatic void push_beats(int beats, bit with_first);
    int angle = scene_chirp % scene_count;
    for (int pair = 0; pair < beats; pair++) begin
      item_t item;
      int bin = (2 * pair) % BINS;
      item.data = {make_bin(angle, bin + 1), make_bin(angle, bin)};
      item.first = with_first && pair == 0;
      item.is_config = 0;
      in_queue.push_back(item);
    end
    if (with_first)
      scene_chirp++;
  endfunction

  function automatic void push_chirp(int beats = 256);
    push_beats(beats, 1);
  endfunction

  function automatic void push_stray(int beats);
    push_beats(beats, 0);
  endfunction

  function automatic void push_config(int step, int angle_count, bit bypass, bit restart, bit first = 0, bit freeze = 0);
    item_t item;
    item.data = {$urandom, $urandom, $urandom, $urandom};
    item.data[3:0] = 4'(step);
    item.data[7:4] = 4'(angle_count);
    item.data[8] = bypass;
    item.data[9] = restart;
    item.data[10] = freeze;
    item.first = first;
    item.is_config = 1;
    in_queue.push_back(item);
    if (angle_count >= 1 && angle_count <= 12)
      scene_count = angle_count;
    else
      scene_count = 12;
  endfunction

  // puts a configuration packet after the given beat of the last queued chirp
  function automatic void insert_config(int after_beat, int step, int angle_count, bit bypass, bit restart, bit first = 0,
                                        bit freeze = 0, int length = 256);
    item_t packet;
    int position = in_queue.size() - length + after_beat + 1;
    push_config(step, angle_count, bypass, restart, first, freeze);
    packet = in_queue.pop_back();
    in_queue.insert(position, packet);
  endfunction

  function automatic real chirp_ratio(int chirp);
    if (!chirp_signal.exists(chirp) || chirp_signal[chirp] == 0)
      return 0.0;
    return real'(chirp_residual[chirp]) / real'(chirp_signal[chirp]);
  endfunction

  // residual power of each chirp must be no worse than bypass
  function automatic void check_no_worse_than_bypass(int first_chirp, int last_chirp, string when);
    for (int c = first_chirp; c <= last_chirp; c++) begin
      if (!chirp_signal.exists(c)) begin
        fail($sformatf("chirp %0d %s has no residuals", c, when));
        continue;
      end
      note($sformatf("chirp %0d angle %0d %s: residual power %0.4f of the signal", c, chirp_angle[c], when, chirp_ratio(c)));
      if (chirp_residual[c] > chirp_signal[c])
        fail($sformatf("chirp %0d %s: residual power %0d above the signal power %0d", c, when,
                       chirp_residual[c], chirp_signal[c]));
    end
  endfunction

  task automatic power_up();
    model.reset();
    #0.5;
    rst_core_n = 0;
    trst_assert();
    post_reset_edges = 0;
    fork
      begin
        #(4.0 * period_ns);
        rst_core_n = 1;
      end
      begin
        #(2.0 * tck_ns);
        trst_n = 1;
      end
    join
    armed = 1;
    tap_armed = 1;
    wait_cycles(8);
    if (!ready_after_reset)
      fail("spec_in_ready not high after power-up reset");
  endtask

  // runs

  task automatic run_workload();
    int base;
    longint pass_signal [3];
    longint pass_residual [3];
    int window_chirp = -1;
    real mean;

    check_latency_exact = 1;
    measure_latency = 1;
    push_config(2, 12, 0, 0);
    base = model.chirps_started;
    for (int c = 0; c < 36; c++)
      push_chirp();
    fork
      begin
        while (model.chirps_started <= base) @(posedge clk_core);
        wait_cycles(2);
        expect_ready_high = 1;
      end
    join_none
    wait_idle(12000, "workload");
    expect_ready_high = 0;

    mean = real'(chirp_first_edge[base + 35] - chirp_first_edge[base]) / 35.0;
    if (mean == real'($rtoi(mean)))
      $display("FIGURE chirp_cycles %0d", $rtoi(mean));
    else
      $display("FIGURE chirp_cycles %0.2f", mean);
    $display("FIGURE latency_cycles %0d", max_latency);
    if (mean > 256.0)
      fail($sformatf("mean chirp period %0.2f cycles, more than 256", mean));

    for (int c = base + 12; c < base + 24; c++)
      if (window_chirp < 0 && chirp_angle[c] >= 6 && !chirp_bypass[c])
        window_chirp = c;
    if (window_chirp < 0)
      fail("no chirp at an angle from 6 to 11 in the second pass");
    else begin
      $display("FIGURE window_start_ns %0.3f", chirp_first_ns[window_chirp]);
      $display("FIGURE window_end_ns %0.3f", chirp_last_ns[window_chirp] + period_ns);
      note($sformatf("power window: chirp %0d at angle %0d", window_chirp, chirp_angle[window_chirp]));
    end

    for (int p = 0; p < 3; p++) begin
      pass_signal[p] = 0;
      pass_residual[p] = 0;
      for (int c = base + 12 * p; c < base + 12 * p + 12; c++) begin
        pass_signal[p] += chirp_signal[c];
        pass_residual[p] += chirp_residual[c];
      end
      note($sformatf("pass %0d: residual power %0.4f of the signal", p + 1,
                     real'(pass_residual[p]) / real'(pass_signal[p])));
    end
    if (!(pass_residual[1] < pass_residual[0]))
      fail("residual power did not fall from the first pass to the second");
    if (!(real'(pass_residual[2]) < 0.5 * real'(pass_residual[0])))
      fail("residual power of the third pass is not below half of the first");
  endtask

  task automatic run_backpressure();
    logic [15:0] status;
    in_gap_pct = 25;
    out_ready_pct = 65;
    out_burst_pct = 2;
    out_burst_max = 40;
    push_config(3, 6, 0, 0);
    for (int c = 0; c < 12; c++) begin
      push_chirp();
      if (c == 4)
        insert_config(120, 1, 6, 0, 0);
      if (c == 8)
        insert_config(30, 3, 6, 0, 0);
    end
    wait_idle(20000, "back-pressure");
    in_gap_pct = 0;
    out_ready_pct = 100;
    out_burst_pct = 0;
    read_status(status, "after back-pressure traffic");
    tap_ir(IR_BYPASS);
  endtask

  task automatic run_config();
    logic [15:0] status;
    int restart_chirp;
    in_gap_pct = 10;
    out_ready_pct = 90;

    // settings take effect at the next chirp start
    push_config(3, 3, 0, 0);
    repeat (3) push_chirp();
    push_chirp();
    insert_config(100, 1, 5, 0, 0);
    push_chirp();
    insert_config(50, 2, 4, 0, 0, 1);
    push_chirp();

    // the second of two packets wins, including its clear restart bit
    push_config(5, 7, 0, 1);
    push_config(2, 2, 0, 0);
    repeat (2) push_chirp();
    wait_idle(6000, "first configuration changes");

    // angle counts outside 1 to 12 mean 12
    data_mode = DATA_RANDOM;
    push_config(2, 0, 0, 0);
    repeat (2) push_chirp();
    push_config(0, 13, 0, 0);
    push_chirp();
    push_config(15, 15, 0, 0);
    push_chirp();
    push_config(1, 1, 0, 0);
    repeat (2) push_chirp();
    data_mode = DATA_LEAKAGE;
    push_config(2, 5, 0, 0);
    repeat (4) push_chirp();
    push_config(2, 3, 0, 0);
    push_chirp();
    wait_idle(12000, "angle count and step changes");

    // restart
    restart_chirp = model.chirps_started;
    push_config(1, 3, 0, 1);
    repeat (5) push_chirp();
    wait_idle(8000, "restart");
    check_no_worse_than_bypass(restart_chirp, restart_chirp + 4, "after a restart");

    // a restart sent in mid-chirp waits for the next chirp start
    push_chirp();
    insert_config(60, 1, 3, 0, 1);
    repeat (2) push_chirp();
    wait_idle(3000, "restart sent in mid-chirp");

    read_status(status, "after configuration traffic");
    if (status[15])
      fail("alignment error set by well-formed traffic");
    tap_ir(IR_BYPASS);
  endtask

  task automatic run_bypass();
    int chirp;
    check_latency_exact = 1;

    // bypass from power-up, then the stores start empty
    chirp = model.chirps_started + 16;
    push_config(2, 12, 1, 0);
    repeat (12) push_chirp();
    push_config(2, 2, 0, 0);
    repeat (4) push_chirp();
    wait_idle(6000, "bypass from power-up");
    for (int c = chirp - 16; c < chirp - 4; c++)
      if (chirp_residual[c] != chirp_signal[c])
        fail($sformatf("bypass chirp %0d residual differs from the signal", c));
    for (int c = chirp - 4; c < chirp - 2; c++)
      if (chirp_residual[c] != chirp_signal[c])
        fail($sformatf("chirp %0d after bypass used a coefficient that was never written", c));

    // bypass after adaptation freezes the state
    push_config(2, 2, 1, 0);
    repeat (3) push_chirp();
    push_config(2, 2, 0, 0);
    repeat (3) push_chirp();
    wait_idle(6000, "bypass after adaptation");
    for (int c = chirp; c < chirp + 3; c++)
      if (chirp_residual[c] != chirp_signal[c])
        fail($sformatf("bypass chirp %0d residual differs from the signal", c));
    check_no_worse_than_bypass(chirp + 3, chirp + 5, "after bypass ends");
    if (!(chirp_ratio(chirp + 3) < 0.5))
      fail("adaptation did not resume from the state before bypass");
  endtask

  task automatic broken_chirps();
    int lengths [7] = '{1, 4, 9, 10, 5, 255, 300};
    foreach (lengths[i]) begin
      push_chirp(lengths[i]);
      push_chirp();
    end
    push_stray(3);
    push_chirp();
  endtask

  task automatic run_malformed();
    logic [15:0] status;
    read_status(status, "after reset");
    if (status[15])
      fail("alignment error set after reset");
    tap_ir(IR_BYPASS);

    push_config(2, 1, 0, 0);
    push_stray(10);
    wait_idle(200, "beats before the first chirp");
    read_status(status, "after beats outside a chirp");
    if (!status[15])
      fail("alignment error not set by beats outside a chirp");
    tap_ir(IR_BYPASS);

    check_latency_exact = 1;
    repeat (2) push_chirp();
    broken_chirps();
    wait_idle(12000, "broken chirps back to back");

    check_latency_exact = 0;
    in_gap_pct = 40;
    out_ready_pct = 70;
    broken_chirps();
    wait_idle(20000, "broken chirps with gaps");
    in_gap_pct = 0;
    out_ready_pct = 100;

    core_reset(4);
    read_status(status, "after rst_core_n");
    if (status[15])
      fail("alignment error not cleared by rst_core_n");
    tap_ir(IR_BYPASS);
    push_config(2, 1, 0, 0);
    repeat (2) push_chirp();
    wait_idle(1000, "after rst_core_n");
  endtask

  task automatic random_tap_walk(int cycles);
    bit unused;
    for (int i = 0; i < cycles; i++)
      tap_step(1'($urandom), 1'b1, unused);
  endtask

  task automatic sweep_reset(int kind, int offset);
    logic [15:0] status;
    logic [95:0] out;
    tap_ir(IR_MBIST_RUN);
    fork
      tap_dr(1, 0, out);
      begin
        wait (tap_state == UPDATE_DR);
        repeat (offset) @(posedge clk_core);
        #(period_ns * (0.1 + 0.8 * random_unit()));
        if (kind != 1)
          core_reset_assert();
        if (kind != 0) begin
          trst_assert();
          fork
            begin
              #(2.0 * tck_ns);
              trst_n = 1;
            end
          join_none
        end
        if (kind != 1) begin
          #(4.0 * period_ns - 0.5);
          rst_core_n = 1;
        end
        if (kind == 1)
          model.mbist_start();
      end
    join
    wait (trst_n);
    if (kind != 0) begin
      tap_to_idle();
      check_idcode($sformatf("after trst_n %0d cycles into a start", offset));
    end
    read_status(status, $sformatf("after reset kind %0d at %0d cycles into a start", kind, offset));
    if (status[0])
      fail($sformatf("done read after a reset %0d cycles into a start", offset));
    tap_idle(20);
    read_status(status, $sformatf("1 us after reset kind %0d at %0d cycles into a start", kind, offset));
    if (status[0])
      fail($sformatf("done read 1 us after a reset %0d cycles into a start", offset));
  endtask

  task automatic run_resets();
    logic [15:0] status;
    logic [95:0] out;
    logic [95:0] pattern;

    // rst_core_n alone in mid-traffic, with the tap shifting through it
    in_gap_pct = 20;
    out_ready_pct = 80;
    tap_ir(IR_BYPASS);
    push_config(2, 4, 0, 0);
    repeat (3) push_chirp();
    wait_cycles(300);
    fork
      begin
        pattern = {$urandom, $urandom, $urandom};
        tap_dr(40, pattern, out);
        if (out[39:1] !== pattern[38:0] || out[0] !== 1'b0)
          fail("BYPASS register disturbed by rst_core_n");
      end
      begin
        tap_idle(0);
        wait_cycles(30);
        @(posedge clk_core);
        #(period_ns * (0.1 + 0.8 * random_unit()));
        core_reset_assert();
        flush_input();
        push_chirp();
        push_chirp();
        #(4.0 * period_ns - 0.5);
        rst_core_n = 1;
        wait_cycles(8);
        if (!ready_after_reset)
          fail("spec_in_ready not high within 8 edges of the rst_core_n release");
      end
    join
    wait_idle(3000, "after rst_core_n alone");
    pattern = {$urandom, $urandom, $urandom};
    tap_dr(20, pattern, out);
    if (out[19:1] !== pattern[18:0] || out[0] !== 1'b0)
      fail("instruction register changed by rst_core_n alone");

    // trst_n alone in mid-traffic leaves the core running
    in_gap_pct = 0;
    out_ready_pct = 100;
    push_chirp();
    push_chirp();
    wait_cycles(100);
    expect_ready_high = 1;
    tap_reset_pin(2.0 * tck_ns);
    check_idcode("in the first tck cycle after trst_n");
    expect_ready_high = 0;
    wait_idle(1000, "after trst_n alone");

    // both resets at their minimum length from random states
    for (int i = 0; i < 3; i++) begin
      real core_delay = 200.0 * random_unit();
      real tap_delay = 200.0 * random_unit();
      in_gap_pct = random_range(0, 30);
      out_ready_pct = random_range(60, 100);
      push_config(random_range(1, 6), random_range(1, 12), 0, 0);
      repeat (2) push_chirp();
      wait_cycles(random_range(50, 400));
      random_tap_walk(random_range(5, 30));
      fork
        begin
          #(core_delay);
          core_reset_assert();
          flush_input();
          push_config(2, 3, 0, 0);
          push_chirp();
          push_chirp();
          #(4.0 * period_ns - 0.5);
          rst_core_n = 1;
        end
        begin
          #(tap_delay);
          trst_assert();
          #(2.0 * tck_ns);
          trst_n = 1;
        end
      join
      check_idcode("after both resets");
      wait_idle(3000, "after both resets");
    end
    in_gap_pct = 0;
    out_ready_pct = 100;

    // each reset in each cycle of an MBIST start crossing into clk_core
    for (int kind = 0; kind < 3; kind++)
      for (int offset = 0; offset < 28; offset++)
        sweep_reset(kind, offset);
    tap_ir(IR_BYPASS);
    push_config(2, 2, 0, 1);
    repeat (3) push_chirp();
    wait_idle(2000, "after the reset sweep");

    // the crossing still runs a complete MBIST
    mbist_start();
    mbist_wait_done(status, "after the reset sweep");
    tap_ir(IR_BYPASS);
    push_config(2, 2, 0, 0);
    repeat (3) push_chirp();
    wait_idle(2000, "after MBIST");
  endtask

  task automatic check_length(int expected, string register_name);
    logic [95:0] out;
    logic [95:0] pattern = {$urandom, $urandom, $urandom};
    bit match = 1;
    tap_dr(80, pattern, out);
    for (int i = expected; i < 80; i++)
      if (out[i] !== pattern[i - expected])
        match = 0;
    if (!match)
      fail($sformatf("%s register is not %0d bits long", register_name, expected));
  endtask

  task automatic check_bypass(string when);
    logic [95:0] out;
    logic [95:0] pattern = {$urandom, $urandom, $urandom};
    tap_dr(24, pattern, out);
    if (out[0] !== 1'b0 || out[23:1] !== pattern[22:0])
      fail($sformatf("no one-bit BYPASS delay %s: shifted in %b, out %b", when, pattern[23:0], out[23:0]));
  endtask

  task automatic run_tap();
    bit unused;
    logic [15:0] status;
    logic [3:0] unknown [11] = '{4'b0000, 4'b0011, 4'b0110, 4'b0111, 4'b1000, 4'b1001,
                                  4'b1010, 4'b1011, 4'b1100, 4'b1101, 4'b1110};

    // the first access after trst_n reads IDCODE
    check_idcode("after trst_n");
    check_length(32, "IDCODE");

    // traffic runs through functional instructions
    in_gap_pct = 60;
    push_config(2, 12, 0, 0);
    repeat (6) push_chirp();
    tap_ir(IR_BYPASS);
    check_bypass("in BYPASS");
    check_length(1, "BYPASS");
    foreach (unknown[i]) begin
      tap_ir(unknown[i]);
      check_bypass($sformatf("for opcode %b", unknown[i]));
    end

    // Test-Logic-Reset by tms from inside a scan, through pause states
    tap_to_idle();
    tap_step(1, 0, unused);
    tap_step(0, 0, unused);
    tap_step(0, 0, unused);
    tap_step(0, 1, unused);
    tap_step(1, 1, unused);
    tap_step(0, 0, unused);
    tap_step(0, 0, unused);
    repeat (5) tap_step(1, 0, unused);
    check_idcode("after Test-Logic-Reset from Pause-DR");
    tap_ir(IR_BYPASS);
    tap_step(1, 0, unused);
    tap_step(1, 0, unused);
    tap_step(0, 0, unused);
    tap_step(0, 0, unused);
    repeat (3) tap_step(0, 1, unused);
    repeat (5) tap_step(1, 1, unused);
    check_idcode("after Test-Logic-Reset from Shift-IR");

    // instruction loaded through Pause-IR
    tap_to_idle();
    tap_step(1, 0, unused);
    tap_step(1, 0, unused);
    tap_step(0, 0, unused);
    tap_step(0, 0, unused);
    tap_step(0, 1, unused);
    tap_step(1, 1, unused);
    tap_step(0, 0, unused);
    tap_step(0, 0, unused);
    tap_step(1, 0, unused);
    tap_step(0, 0, unused);
    tap_step(0, 1, unused);
    tap_step(1, 1, unused);
    tap_step(1, 0, unused);
    tap_step(0, 0, unused);
    check_bypass("after an instruction loaded through Pause-IR");

    // mode changes in mid-traffic
    wait_idle(6000, "before mode changes");
    in_gap_pct = 0;
    repeat (2) push_chirp();
    wait_cycles(100);
    tap_ir(IR_MBIST_STATUS);
    tap_idle(4);
    check_length(16, "status");
    read_status(status, "in mid-traffic");
    if (status[0])
      fail("done set with no MBIST run");
    tap_ir(IR_IDCODE);
    check_idcode("after BIST mode");
    if (beats_dropped == 0)
      fail("no beats dropped after BIST mode in mid-chirp");
    push_chirp();
    wait_cycles(100);
    tap_ir(IR_MBIST_STATUS);
    tap_idle(100);
    tap_ir(IR_BYPASS);
    push_chirp();
    wait_idle(6000, "after mode changes");

    // SCAN selects the one-bit register, and leaving it resets the core
    tap_ir(IR_SCAN);
    check_bypass("in SCAN");
    tap_ir(IR_BYPASS);
    wait_cycles(40);
    push_chirp();
    push_chirp();
    wait_idle(1000, "after SCAN");

    // Capture-IR straight to Exit1-IR keeps the captured 0101, which is MBIST_STATUS
    tap_to_idle();
    tap_step(1, 0, unused);
    tap_step(1, 0, unused);
    tap_step(0, 0, unused);
    tap_step(1, 0, unused);
    tap_step(1, 0, unused);
    tap_step(0, 0, unused);
    check_length(16, "status after an instruction scan without Shift-IR");
    tap_ir(IR_BYPASS);

    // trst_n while tdo drives a 1 in Shift-DR
    tap_ir(IR_IDCODE);
    tap_to_idle();
    tap_step(1, 0, unused);
    tap_step(0, 0, unused);
    tap_step(0, 0, unused);
    @(negedge tck);
    #(0.25 * tck_ns);
    if (tdo !== IDCODE[0])
      fail("tdo is not IDCODE bit 0 in the first cycle of Shift-DR");
    trst_assert();
    #0.5;
    if (tdo !== 1'b0)
      fail("tdo not taken low at once by trst_n in Shift-DR");
    #(2.0 * tck_ns);
    trst_n = 1;
    check_idcode("after trst_n in Shift-DR");

    // the same with tck held low from Shift-DR until after the release, as on a board that leaves tck
    // idle: the TAP is in Test-Logic-Reset, so tdo stays low
    tap_to_idle();
    tap_step(1, 0, unused);
    tap_step(0, 0, unused);
    tap_step(0, 0, unused);
    @(negedge tck);
    #(0.25 * tck_ns);
    tck_hold = 1;
    if (tdo !== IDCODE[0])
      fail("tdo is not IDCODE bit 0 in the first cycle of Shift-DR");
    trst_assert();
    #(2.0 * tck_ns);
    trst_n = 1;
    #(2.0 * tck_ns);
    if (tdo !== 1'b0)
      fail("tdo high after trst_n with tck held low");
    tck_hold = 0;
    check_idcode("after trst_n with tck held low");

    drain_sweep();
  endtask

  // Update-IR of MBIST_RUN and the earliest Update-DR after it
  task automatic tap_fast_start();
    bit unused;
    tap_to_idle();
    tap_step(1, 0, unused);
    tap_step(1, 0, unused);
    tap_step(0, 0, unused);
    tap_step(0, 0, unused);
    for (int i = 0; i < 4; i++)
      tap_step(i == 3, IR_MBIST_RUN[i], unused);
    tap_step(1, 0, unused);
    tap_step(1, 0, unused);
    tap_step(0, 0, unused);
    tap_step(1, 0, unused);
    tap_step(1, 0, unused);
    tap_step(0, 0, unused);
    model.mbist_start();
    if ($realtime - last_beat_ns > 4.0 * period_ns)
      fail($sformatf("Update-DR %0.1f ns after the last beat, too late to reach its writes without the drain",
                     $realtime - last_beat_ns));
  endtask

  // A start abandoned by trst_n in each cycle of its drain, then a start against a running input. The run
  // needs tck close to the clk_core period, so that the second Update-DR falls within the write lag of the
  // last beat and only the drain keeps the BIST_EN change clear of the last writes.
  task automatic drain_sweep();
    logic [95:0] out;
    for (int offset = 0; offset < 24; offset++) begin
      tap_ir(IR_MBIST_RUN);
      fork
        tap_dr(1, 0, out);
        begin
          wait (tap_state == UPDATE_DR);
          @(posedge tck);
          repeat (offset) @(posedge clk_core);
          #(0.5 * period_ns);
          trst_assert();
        end
      join
      model.mbist_start();
      #(2.0 * tck_ns);
      trst_n = 1;

      push_config(2, 3, 0, 1);
      push_chirp();
      wait_cycles(60);
      tap_fast_start();
      wait_cycles(80);
      flush_input();
      tap_ir(IR_BYPASS);
      wait_idle(200, $sformatf("start against the input, drain cut after %0d cycles", offset));
    end
    push_config(2, 3, 0, 1);
    repeat (2) push_chirp();
    wait_idle(1000, "after the starts against the input");
  endtask

  task automatic run_mbist();
    logic [15:0] status;
    logic [95:0] out;
    bit unused;

    // run with a fault in every macro that only background 1 shows, gone before the traffic starts
    if (fault_macros == 0 || !fault_ends) begin
      fail("no +mbist_fault and +mbist_fault_until_ns given");
      return;
    end
    mbist_start();
    mbist_wait_done(status, "with a fault in every macro");
    tap_ir(IR_BYPASS);
    if (fault_until_ns > $realtime)
      #(fault_until_ns - $realtime);

    // function before MBIST
    push_config(2, 3, 0, 0);
    repeat (4) push_chirp();
    wait_idle(2000, "before MBIST");

    // enter BIST mode in mid-chirp with traffic still offered
    repeat (2) push_chirp();
    wait_cycles(100);
    mbist_start();
    mbist_wait_done(status, "first run");
    if (in_queue.size() == 0)
      fail("no traffic left waiting during MBIST");
    tap_ir(IR_BYPASS);

    // function after MBIST starts from clear flags at angle 0
    repeat (4) push_chirp();
    wait_idle(3000, "after MBIST");

    // a second start clears the old done at once
    read_status(status, "before the second start");
    if (!status[0] || status[14:1] != 0)
      fail($sformatf("status %h before the second start, expected done and no fail", status));
    mbist_start();
    tap_ir(IR_MBIST_STATUS);
    for (int i = 0; i < 8; i++) begin
      tap_step(1, 0, unused);
      tap_step(0, 0, unused);
      tap_step(0, 0, unused);
      tap_step(1, 0, out[0]);
      tap_step(1, 0, unused);
      tap_step(0, 0, unused);
      if (out[0])
        fail($sformatf("done read in one-bit status read %0d after a new start", i));
      repeat (i % 3) tap_step(0, 0, unused);
    end
    read_status(status, "during the second run");

    // a start during a run is ignored
    tap_ir(IR_MBIST_RUN);
    tap_dr(1, 0, out);
    read_status(status, "after a start during a run");
    if (status[0])
      fail("done read after a start during a run");

    // rst_core_n stops the run and leaves the tap in MBIST_STATUS
    core_reset(5, 0);
    tap_idle(4);
    check_length(16, "status after rst_core_n");
    read_status(status, "after rst_core_n during a run");
    if (status[0])
      fail("done read after rst_core_n during a run");
    tap_idle(400);
    read_status(status, "20 us after rst_core_n during a run");
    if (status[0])
      fail("done read 20 us after rst_core_n during a run");
    tap_ir(IR_BYPASS);
    push_config(2, 3, 0, 0);
    repeat (4) push_chirp();
    wait_idle(3000, "after the stopped run");
  endtask

  task automatic status_read_near_reset(real lead_ns, output logic [15:0] status);
    bit unused;
    if (bench_ir != IR_MBIST_STATUS) begin
      tap_ir(IR_MBIST_STATUS);
      tap_idle(4);
    end
    tap_step(1, 0, unused);
    fork
      begin
        #(2.0 * tck_ns - lead_ns);
        core_reset_assert();
        #(4.0 * period_ns - 0.5);
        rst_core_n = 1;
      end
      begin
        logic [95:0] out = 0;
        tap_step(0, 0, unused);
        tap_step(0, 0, unused);
        for (int i = 0; i < 16; i++) begin
          tap_step(i == 15, 0, unused);
          out[i] = unused;
        end
        tap_step(1, 0, unused);
        tap_step(0, 0, unused);
        status = out[15:0];
      end
    join
  endtask

  task automatic run_mbist_fault();
    logic [15:0] status;

    if (fault_macros == 0) begin
      fail("no +mbist_fault given");
      return;
    end

    // stores stay untouched in bypass, so the fault cannot show in function
    push_config(2, 12, 1, 0);
    repeat (2) push_chirp();
    wait_idle(1000, "before MBIST");

    mbist_start();
    mbist_wait_done(status, "run with a fault");

    // rst_core_n just before Capture-DR must not show done with cleared flags
    status_read_near_reset(12.0, status);
    check_status(status, "read across rst_core_n");
    if (status[0])
      fail($sformatf("status %h read across rst_core_n shows done", status));
    read_status(status, "after rst_core_n");
    if (status[0] || status[14:1] != 0)
      fail($sformatf("status %h after rst_core_n, expected no done and no fail", status));

    // a new run flags the same macro again
    mbist_start();
    read_status(status, "early in the second run");
    if (status[0])
      fail("done read early in the second run");
    mbist_wait_done(status, "second run with a fault");
    status_read_near_reset(70.0, status);
    if (status[0])
      fail($sformatf("status %h read 70 ns after rst_core_n shows done", status));
    tap_ir(IR_BYPASS);
    push_config(2, 12, 1, 0);
    repeat (2) push_chirp();
    wait_idle(1000, "after MBIST");
  endtask

  task automatic scan_activity();
    scan_en = 0;
    for (int i = 0; i < 200; i++) begin
      @(negedge clk_core);
      scan_en = 1'($urandom);
      scan_in = 16'($urandom);
      if (i == 100) begin
        rst_core_n = 0;
        #(4.0 * period_ns);
        rst_core_n = 1;
      end
    end
    scan_en = 0;
    scan_in = 0;
  endtask

  task automatic run_scan();
    logic [15:0] status;

    push_config(2, 2, 0, 0);
    repeat (3) push_chirp();
    wait_idle(2000, "before SCAN");

    // leave scan mode by instruction
    // The macros must see no access once the mode has passed its
    // synchronizer, while a chirp is offered and scan_en toggles.
    tap_ir(IR_SCAN);
    wait_cycles(4);
    tlc_macro_check::quiet = 1;
    data_mode = DATA_RANDOM;
    push_config(2, 12, 0, 0);
    repeat (12) push_chirp();
    scan_activity();
    drain_input(4000);
    flush_input();
    tlc_macro_check::quiet = 0;
    tap_ir(IR_BYPASS);
    data_mode = DATA_LEAKAGE;
    wait_cycles(40);
    push_config(2, 2, 0, 0);
    repeat (3) push_chirp();
    wait_idle(2000, "after SCAN left by BYPASS");
    read_status(status, "after SCAN left by BYPASS");
    if (status[0])
      fail("done read after SCAN with no MBIST run");
    tap_ir(IR_BYPASS);

    // leave scan mode by trst_n
    tap_ir(IR_SCAN);
    wait_cycles(4);
    tlc_macro_check::quiet = 1;
    push_chirp();
    scan_activity();
    drain_input(1000);
    flush_input();
    tlc_macro_check::quiet = 0;
    tap_reset_pin(2.0 * tck_ns);
    wait_cycles(40);
    repeat (3) push_chirp();
    wait_idle(2000, "after SCAN left by trst_n");
    check_idcode("after SCAN left by trst_n");
    read_status(status, "after SCAN left by trst_n");
    if (status[0])
      fail("done read after SCAN with no MBIST run");
    tap_ir(IR_BYPASS);
    repeat (2) push_chirp();
    wait_idle(2000, "at the end");
  endtask

  task automatic run_first_chirps();
    int first_chirp;
    check_latency_exact = 1;

    // a few bins at full scale, where a step divided by delta alone would saturate
    for (int bin = 100; bin < 110; bin++)
      reference_magnitude[bin] = 44000.0;

    first_chirp = model.chirps_started;
    push_config(1, 1, 0, 0);
    repeat (4) push_chirp();
    wait_idle(2000, "first chirps after reset");
    check_no_worse_than_bypass(first_chirp, first_chirp + 3, "after reset");
    if (!(chirp_ratio(first_chirp + 2) < 0.5))
      fail("third chirp after reset at angle count 1 not adapted");

    push_config(1, 3, 0, 0);
    repeat (4) push_chirp();
    first_chirp = model.chirps_started + 4;
    push_config(1, 3, 0, 1);
    repeat (6) push_chirp();
    wait_idle(4000, "first chirps after a restart");
    check_no_worse_than_bypass(first_chirp, first_chirp + 5, "after a restart");

    core_reset(4);
    first_chirp = model.chirps_started;
    push_config(1, 1, 0, 0);
    repeat (3) push_chirp();
    wait_idle(2000, "second chirp after reset");
    check_no_worse_than_bypass(first_chirp, first_chirp + 2, "after a second reset");
  endtask

  task automatic run_credits();
    logic [15:0] status;
    int first_chirp;
    in_gap_pct = 10;
    out_ready_pct = 50;
    out_burst_pct = 2;
    out_burst_max = 100;
    push_config(3, 12, 0, 0);
    for (int c = 0; c < 10; c++) begin
      int length = (c % 4 == 3) ? 300 : 256;
      int angle = scene_chirp % scene_count;
      for (int pair = 0; pair < length; pair++) begin
        item_t item;
        int bin = (2 * pair) % BINS;
        item.data = {make_bin(angle, bin + 1), make_bin(angle, bin)};
        item.first = pair == 0;
        item.is_config = 0;
        in_queue.push_back(item);
        if (chance(10))
          repeat (random_range(1, 3)) push_config(random_range(2, 4), 12, 0, 0, chance(20));
      end
      scene_chirp++;
      if (c % 3 == 2)
        push_stray(random_range(1, 20));
    end
    wait_idle(40000, "credits under heavy back-pressure");

    // no credit may be lost: full rate again with the detector always ready
    in_gap_pct = 0;
    out_ready_pct = 100;
    out_burst_pct = 0;
    wait_cycles(20);
    first_chirp = model.chirps_started;
    repeat (3) push_chirp();
    fork
      begin
        while (model.chirps_started <= first_chirp) @(posedge clk_core);
        wait_cycles(2);
        expect_ready_high = 1;
      end
    join_none
    wait_idle(2000, "full rate after back-pressure");
    expect_ready_high = 0;
    if (chirp_first_edge[first_chirp + 2] - chirp_first_edge[first_chirp] != 512)
      fail($sformatf("chirps after back-pressure took %0d cycles for two, not 512",
                     chirp_first_edge[first_chirp + 2] - chirp_first_edge[first_chirp]));
    read_status(status, "after credit traffic");
    if (!status[15])
      fail("alignment error not set by extra beats");
    tap_ir(IR_BYPASS);
  endtask

  // store checks
  // The loops are class methods, so that Verilator does not copy them into every caller.
  class store_view;
    int          slot [14];
    logic [31:0] saved [14][512];

    static function string name(int macro);
      if (macro < 12)
        return $sformatf("lane %0d coefficient macro %0d", macro / 6, macro % 6);
      return $sformatf("lane %0d power macro", macro - 12);
    endfunction

    function logic [31:0] word(int macro, int address);
      return tlc_macro_check::contents[slot[macro]][address];
    endfunction

    function void save(bit power);
      for (int m = power ? 12 : 0; m < (power ? 14 : 12); m++)
        for (int w = 0; w < 512; w++)
          saved[m][w] = word(m, w);
    endfunction

    function int changed(bit power, ref string listed [$]);
      int count = 0;
      for (int m = power ? 12 : 0; m < (power ? 14 : 12); m++)
        for (int w = 0; w < 512; w++)
          if (word(m, w) !== saved[m][w]) begin
            count++;
            if (listed.size() < 4)
              listed.push_back($sformatf("%s word %0d changed from %h to %h", name(m), w, saved[m][w], word(m, w)));
          end
      return count;
    endfunction

    function int wrong(tlc_model model, ref string listed [$], output int checked);
      int count = 0;
      checked = 0;
      for (int lane = 0; lane < LANES; lane++)
        for (int n = 0; n < PAIRS; n++) begin
          for (int a = 0; a < ANGLES; a++)
            if (model.coef_known[lane][a][n]) begin
              logic [31:0] stored = word(6 * lane + a / 2, 256 * (a % 2) + n);
              checked++;
              if (stored !== model.coef[lane][a][n]) begin
                count++;
                if (listed.size() < 4)
                  listed.push_back($sformatf("lane %0d angle %0d pair %0d holds %h, expected %h", lane, a, n, stored,
                                             model.coef[lane][a][n]));
              end
            end
          if (model.power_known[lane][n]) begin
            logic [15:0] stored = 16'(word(12 + lane, n));
            checked++;
            if (stored !== model.power[lane][n]) begin
              count++;
              if (listed.size() < 4)
                listed.push_back($sformatf("lane %0d power word %0d holds %h, expected %h", lane, n, stored,
                                           model.power[lane][n]));
            end
          end
        end
      return count;
    endfunction
  endclass

  function automatic string macro_name(int macro);
    return store_view::name(macro);
  endfunction

  function automatic void map_macros();
    foreach (macro_slot[m])
      macro_slot[m] = -1;
    for (int i = 0; i < tlc_macro_check::names.size(); i++)
      for (int lane = 0; lane < 2; lane++) begin
        for (int m = 0; m < 6; m++)
          if (tlc_macro_check::contains(tlc_macro_check::names[i], $sformatf("u_lane%0d.u_coef%0d.u_macro", lane, m)))
            macro_slot[6 * lane + m] = i;
        if (tlc_macro_check::contains(tlc_macro_check::names[i], $sformatf("u_power%0d.u_ram.u_macro", lane)))
          macro_slot[12 + lane] = i;
      end
    foreach (macro_slot[m])
      if (macro_slot[m] < 0)
        fail($sformatf("no macro model found for %s", macro_name(m)));
  endfunction

  function automatic int macro_of_slot(int slot);
    foreach (macro_slot[m])
      if (macro_slot[m] == slot)
        return m;
    return -1;
  endfunction

  function automatic longint function_reads();
    longint sum = 0;
    foreach (macro_slot[m])
      sum += tlc_macro_check::reads[macro_slot[m]];
    return sum;
  endfunction

  function automatic longint function_writes();
    longint sum = 0;
    foreach (macro_slot[m])
      sum += tlc_macro_check::writes[macro_slot[m]];
    return sum;
  endfunction

  function automatic longint writes_of(int chirp);
    return chirp_writes.exists(chirp) ? chirp_writes[chirp] : 0;
  endfunction

  // every function write at the macros must be one that the model has due at this edge, with its data
  class write_monitor;
    static function void check();
      write_t due [$];
      bit matched [$];
      if (!watch_writes) begin
        tlc_macro_check::written.delete();
        return;
      end
      model.commit_until(edge_index + 1);
      due = model.performed;
      model.performed.delete();
      foreach (due[j])
        matched.push_back(0);
      foreach (tlc_macro_check::written[i]) begin
        tlc_macro_check::write_t seen = tlc_macro_check::written[i];
        int macro = macro_of_slot(seen.slot);
        int found = -1;
        foreach (due[j])
          if (found < 0 && !matched[j] && store_macro(due[j]) == macro && store_word(due[j]) == seen.word)
            found = j;
        if (found < 0)
          fail($sformatf("%s word %0d written with %h at edge %0d, where no write is due", macro_name(macro), seen.word,
                         seen.data, edge_index));
        else begin
          matched[found] = 1;
          if (!chirp_writes.exists(due[found].chirp))
            chirp_writes[due[found].chirp] = 0;
          chirp_writes[due[found].chirp]++;
          if (seen.data !== due[found].data)
            fail($sformatf("%s word %0d written with %h at edge %0d, expected %h (chirp %0d pair %0d)", macro_name(macro),
                           seen.word, seen.data, edge_index, due[found].data, due[found].chirp, due[found].pair));
        end
      end
      foreach (due[j])
        if (!matched[j])
          fail($sformatf("%s word %0d not written at edge %0d (chirp %0d pair %0d angle %0d)", macro_name(store_macro(due[j])),
                         store_word(due[j]), due[j].due, due[j].chirp, due[j].pair, due[j].angle));
      tlc_macro_check::written.delete();
    endfunction
  endclass

  function automatic void check_writes();
    write_monitor::check();
  endfunction

  always @(negedge clk_core)
    check_writes();

  function automatic void start_store_checks();
    map_macros();
    tlc_macro_check::written.delete();
    tlc_macro_check::log_writes = 1;
    model.keep_performed = 1;
    watch_writes = 1;
  endfunction

  // every word that the model knows, compared with the macro models once the writes have landed
  task automatic check_stores(string when);
    store_view view = new();
    string listed [$];
    int checked;
    int wrong;
    wait_cycles(12);
    @(negedge clk_core);
    if (model.pending.size() != 0)
      fail($sformatf("%0d writes still due when the stores are checked %s", model.pending.size(), when));
    view.slot = macro_slot;
    wrong = view.wrong(model, listed, checked);
    foreach (listed[i])
      fail($sformatf("%s %s", listed[i], when));
    note($sformatf("stores %s: %0d known words, %0d wrong", when, checked, wrong));
  endtask

  task automatic wait_edge(longint target, string when);
    if (edge_index > target)
      fail($sformatf("store check %s came late, at edge %0d for edge %0d", when, edge_index, target));
    while (edge_index < target)
      @(negedge clk_core);
  endtask

  // Contents are taken 4 (power) and 9 (coefficient) edges after the first beat of the frozen run, when the last
  // write of the chirp before it has landed, and compared at the same offsets from the next chirp's first beat,
  // just before that chirp can write.
  task automatic watch_frozen(int first_chirp, int last_chirp, bit no_reads, string when);
    store_view view = new();
    string listed [$];
    longint start;
    longint reads_before;
    longint reads_after;
    bit next_started;
    int changed = 0;
    watches_open++;
    view.slot = macro_slot;
    @(negedge clk_core);
    while (!chirp_first_edge.exists(first_chirp))
      @(negedge clk_core);
    start = chirp_first_edge[first_chirp];
    reads_before = function_reads();
    wait_edge(start + 4, when);
    view.save(1);
    wait_edge(start + 9, when);
    view.save(0);

    while (!chirp_first_edge.exists(last_chirp + 1)
           && !(in_queue.size() == 0 && !spec_in_valid && model.out.size() == 0 && edge_index > last_beat_edge + 12))
      @(negedge clk_core);
    next_started = chirp_first_edge.exists(last_chirp + 1);
    if (next_started)
      start = chirp_first_edge[last_chirp + 1];
    reads_after = function_reads();
    if (next_started)
      wait_edge(start + 4, when);
    changed += view.changed(1, listed);
    if (next_started)
      wait_edge(start + 9, when);
    changed += view.changed(0, listed);
    foreach (listed[i])
      fail($sformatf("%s over chirps %0d to %0d (%s)", listed[i], first_chirp, last_chirp, when));
    if (no_reads && reads_after != reads_before)
      fail($sformatf("%0d macro reads in chirps %0d to %0d (%s)", reads_after - reads_before, first_chirp, last_chirp, when));
    note($sformatf("chirps %0d to %0d (%s): %0d store words changed, %0d reads", first_chirp, last_chirp, when, changed,
                   reads_after - reads_before));
    watches_open--;
  endtask

  task automatic wait_watches();
    while (watches_open > 0)
      @(posedge clk_core);
  endtask

  // The freeze runs queue traffic and judge chirps through class methods, so that each body is built once
  // and not at every call.
  class traffic;
    static function void chirps(int count, int beats = 256);
      repeat (count)
        push_chirp(beats);
    endfunction

    static function void packet(int step, int angle_count, bit bypass, bit restart, bit first = 0, bit freeze = 0);
      push_config(step, angle_count, bypass, restart, first, freeze);
    endfunction

    static function void packet_in(int after_beat, int step, int angle_count, bit bypass, bit restart, bit first = 0,
                                   bit freeze = 0, int length = 256);
      insert_config(after_beat, step, angle_count, bypass, restart, first, freeze, length);
    endfunction
  endclass

  class verdict;
    // bypass, or zero coefficients, give the signal back exactly
    static function void signal(int first_chirp, int last_chirp, bit equal, string when);
      for (int c = first_chirp; c <= last_chirp; c++) begin
        if (!chirp_signal.exists(c) || chirp_signal[c] == 0) begin
          fail($sformatf("chirp %0d %s has no residuals", c, when));
          continue;
        end
        if (equal && chirp_residual[c] != chirp_signal[c])
          fail($sformatf("chirp %0d angle %0d %s: residual power %0.4f of the signal, expected the signal", c,
                         chirp_angle[c], when, chirp_ratio(c)));
        if (!equal && !(chirp_residual[c] < chirp_signal[c]))
          fail($sformatf("chirp %0d angle %0d %s: residual power %0.4f of the signal, expected cancellation", c,
                         chirp_angle[c], when, chirp_ratio(c)));
      end
    endfunction

    static function void writes(int first_chirp, int last_chirp, longint expected, string when);
      for (int c = first_chirp; c <= last_chirp; c++)
        if (writes_of(c) != expected)
          fail($sformatf("chirp %0d %s made %0d store writes, expected %0d", c, when, writes_of(c), expected));
    endfunction
  endclass

  function automatic real pass_ratio(int first_chirp, int chirps);
    longint signal = 0;
    longint residual = 0;
    for (int c = first_chirp; c < first_chirp + chirps; c++) begin
      signal += chirp_signal[c];
      residual += chirp_residual[c];
    end
    return real'(residual) / real'(signal);
  endfunction

  // freeze runs

  task automatic run_freeze();
    int base;
    real ratio [5];
    check_latency_exact = 1;
    start_store_checks();

    traffic::packet(2, 12, 0, 0);
    base = model.chirps_started;
    traffic::chirps(12);
    traffic::packet(2, 12, 0, 0, 0, 1);
    traffic::chirps(24);
    traffic::packet(2, 12, 0, 0);
    traffic::chirps(24);
    fork
      watch_frozen(base + 12, base + 35, 0, "two frozen passes");
      begin
        while (model.chirps_started <= base) @(posedge clk_core);
        wait_cycles(2);
        expect_ready_high = 1;
      end
    join_none
    wait_idle(20000, "freeze in steady traffic");
    expect_ready_high = 0;
    wait_watches();
    check_stores("after the freeze");

    for (int p = 0; p < 5; p++) begin
      string kind = (p == 1 || p == 2) ? "frozen" : "adapting";
      ratio[p] = pass_ratio(base + 12 * p, 12);
      note($sformatf("pass %0d, %s: residual power %0.4f of the signal", p + 1, kind, ratio[p]));
    end
    verdict::writes(base, base + 11, 1024, "adapting");
    verdict::writes(base + 12, base + 35, 0, "frozen");
    verdict::writes(base + 36, base + 59, 1024, "after the freeze");
    if (!(ratio[1] < 0.9 * ratio[0]))
      fail("frozen pass does not keep the state of the first pass");
    if (!(ratio[2] > 0.9 * ratio[1]) || !(ratio[3] > 0.9 * ratio[1]))
      fail("residual power fell during the freeze or in the chirps that read the frozen state");
    if (!(ratio[4] < 0.8 * ratio[3]))
      fail("adaptation did not go on after the freeze");
  endtask

  task automatic run_freeze_bypass();
    int base;
    in_gap_pct = 20;
    out_ready_pct = 80;
    start_store_checks();

    // bypass wins over freeze, and the frozen chirps after it read the state before it
    base = model.chirps_started;
    traffic::packet(2, 2, 0, 0);
    traffic::chirps(4);
    traffic::packet(2, 2, 1, 0, 0, 1);
    traffic::chirps(2);
    traffic::packet(2, 2, 0, 0, 0, 1);
    traffic::chirps(2);
    traffic::packet(2, 2, 1, 0);
    traffic::chirps(1);
    traffic::packet(2, 2, 0, 0);
    traffic::chirps(2);
    fork
      watch_frozen(base + 4, base + 5, 1, "bypass with freeze");
      watch_frozen(base + 6, base + 7, 0, "freeze after bypass");
      watch_frozen(base + 8, base + 8, 1, "bypass alone");
    join_none
    wait_idle(8000, "bypass with freeze");
    wait_watches();
    verdict::signal(base + 3, base + 3, 0, "adapting");
    verdict::signal(base + 4, base + 5, 1, "in bypass with freeze");
    verdict::signal(base + 6, base + 7, 0, "frozen after bypass");
    verdict::signal(base + 8, base + 8, 1, "in bypass");
    verdict::signal(base + 9, base + 10, 0, "after bypass");
    verdict::writes(base + 4, base + 8, 0, "in bypass or frozen");
    verdict::writes(base + 9, base + 10, 1024, "after bypass");

    // restart with bypass and freeze, then freeze alone with clear flags
    base = model.chirps_started;
    traffic::packet(2, 2, 1, 1, 0, 1);
    traffic::chirps(2);
    traffic::packet(2, 2, 0, 0, 0, 1);
    traffic::chirps(2);
    traffic::packet(2, 2, 0, 0);
    traffic::chirps(4);
    fork
      watch_frozen(base, base + 1, 1, "restart in bypass with freeze");
      watch_frozen(base + 2, base + 3, 0, "freeze after the restart");
    join_none
    wait_idle(8000, "restart in bypass with freeze");
    wait_watches();
    verdict::signal(base, base + 6, 1, "after a restart in bypass with freeze");
    verdict::signal(base + 7, base + 7, 0, "adapted after the restart");
    verdict::writes(base, base + 3, 0, "in bypass or frozen");
    verdict::writes(base + 4, base + 7, 1024, "adapting");
    in_gap_pct = 0;
    out_ready_pct = 100;
    check_stores("after bypass with freeze");
  endtask

  task automatic run_freeze_restart();
    logic [15:0] status;
    int base;
    int equal [$] = '{0, 1, 2, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 15};
    int below [$] = '{3, 14, 16, 17};
    start_store_checks();

    // restart with freeze, an adapting chirp ended early, then adaptation and freeze in turn
    base = model.chirps_started;
    traffic::packet(2, 2, 0, 0);
    traffic::chirps(4);
    traffic::packet(2, 2, 0, 1, 0, 1);
    traffic::chirps(2);
    traffic::packet(2, 2, 0, 0);
    traffic::chirps(1, 100);
    traffic::packet(2, 2, 0, 0, 0, 1);
    traffic::chirps(2);
    for (int i = 0; i < 9; i++) begin
      traffic::packet(2, 2, 0, 0, 0, i % 3 != 0);
      traffic::chirps(1);
    end
    fork
      watch_frozen(base + 4, base + 5, 0, "restart with freeze");
      watch_frozen(base + 7, base + 8, 0, "freeze after a chirp ended early");
      watch_frozen(base + 10, base + 11, 0, "freeze after the first complete chirp");
      watch_frozen(base + 13, base + 14, 0, "freeze after the second complete chirp");
      watch_frozen(base + 16, base + 17, 0, "freeze after the third complete chirp");
    join_none
    wait_idle(12000, "restart with freeze");
    wait_watches();
    foreach (equal[i])
      verdict::signal(base + equal[i], base + equal[i], 1, "after a restart with freeze");
    foreach (below[i])
      verdict::signal(base + below[i], base + below[i], 0, "after a restart with freeze");
    verdict::writes(base + 9, base + 9, 1024, "first complete chirp after the restart");
    for (int c = base + 9; c <= base + 17; c++)
      if (chirp_angle[c] != (c - base) % 2)
        fail($sformatf("chirp %0d at angle %0d after the restart", c, chirp_angle[c]));
    check_stores("after a restart with freeze");

    // an MBIST run with freeze set leaves the flags clear
    traffic::packet(2, 2, 0, 0, 0, 1);
    wait_idle(100, "freeze before MBIST");
    mbist_start();
    mbist_wait_done(status, "with freeze set");
    tap_ir(IR_BYPASS);
    base = model.chirps_started;
    traffic::chirps(2);
    traffic::packet(2, 2, 0, 0);
    traffic::chirps(4);
    fork
      watch_frozen(base, base + 1, 0, "freeze after MBIST");
    join_none
    wait_idle(4000, "after MBIST");
    wait_watches();
    verdict::signal(base, base + 4, 1, "after MBIST with freeze");
    verdict::signal(base + 5, base + 5, 0, "adapted after MBIST");
    verdict::writes(base, base + 1, 0, "frozen after MBIST");
    verdict::writes(base + 2, base + 5, 1024, "adapting after MBIST");
    check_stores("after MBIST");
  endtask

  task automatic freeze_after_broken(int first_chirp);
    int lengths [5] = '{1, 4, 9, 10, 300};
    foreach (lengths[i]) begin
      traffic::chirps(1, lengths[i]);
      if (lengths[i] == 1)
        traffic::packet(2, 1, 0, 0, 0, 1);
      else
        traffic::packet_in(0, 2, 1, 0, 0, 0, 1, lengths[i]);
      traffic::chirps(1);
      traffic::packet_in(100, 2, 1, 0, 0);
      fork
        automatic int frozen = first_chirp + 2 * i + 1;
        watch_frozen(frozen, frozen, 0, "freeze after a broken chirp");
      join_none
    end
    traffic::chirps(1);
  endtask

  task automatic run_freeze_malformed();
    logic [15:0] status;
    int base;
    start_store_checks();
    traffic::packet(2, 1, 0, 0);
    traffic::chirps(2);
    wait_idle(1000, "before the broken chirps");

    check_latency_exact = 1;
    base = model.chirps_started;
    freeze_after_broken(base);
    wait_idle(6000, "frozen chirps after broken chirps, back to back");
    for (int i = 0; i < 5; i++)
      verdict::signal(base + 2 * i + 1, base + 2 * i + 1, 0, "frozen after a broken chirp");
    verdict::writes(base + 9, base + 9, 0, "frozen after the 300-beat chirp");
    verdict::writes(base + 8, base + 8, 1024, "of 300 beats");

    check_latency_exact = 0;
    in_gap_pct = 40;
    out_ready_pct = 70;
    base = model.chirps_started;
    freeze_after_broken(base);
    wait_idle(12000, "frozen chirps after broken chirps, with gaps");
    in_gap_pct = 0;
    out_ready_pct = 100;
    wait_watches();
    check_stores("after the broken chirps");

    // a frozen chirp ended early steps the angle and sets no flag
    base = model.chirps_started;
    traffic::packet(2, 2, 0, 1, 0, 1);
    traffic::chirps(1, 5);
    traffic::packet(2, 2, 0, 0);
    traffic::chirps(1);
    traffic::packet(2, 2, 0, 0, 0, 1);
    traffic::chirps(2);
    wait_idle(2000, "a frozen chirp ended early");
    if (chirp_angle[base + 1] != 1)
      fail($sformatf("chirp after a frozen chirp ended early at angle %0d, not 1", chirp_angle[base + 1]));
    verdict::signal(base, base + 3, 1, "after a frozen chirp ended early");
    verdict::writes(base, base, 0, "frozen and ended early");
    verdict::writes(base + 2, base + 3, 0, "frozen");
    check_stores("after a frozen chirp ended early");

    read_status(status, "after the broken chirps");
    if (!status[15])
      fail("alignment error not set by the broken chirps");
    tap_ir(IR_BYPASS);
    foreach (macro_slot[m])
      if (tlc_macro_check::reads[macro_slot[m]] != 0 || tlc_macro_check::writes[macro_slot[m]] != 0)
        note($sformatf("%s: %0d function reads, %0d function writes", macro_name(m), tlc_macro_check::reads[macro_slot[m]],
                       tlc_macro_check::writes[macro_slot[m]]));
  endtask

  task automatic run_freeze_midchirp();
    int base;
    check_latency_exact = 1;
    start_store_checks();

    base = model.chirps_started;
    traffic::packet(2, 3, 0, 0);
    traffic::chirps(3);
    traffic::chirps(1);
    traffic::packet_in(120, 2, 3, 0, 0, 0, 1);
    traffic::chirps(1);
    traffic::chirps(1);
    traffic::packet_in(60, 2, 3, 0, 0);
    traffic::chirps(1);
    traffic::chirps(1);
    traffic::packet_in(200, 2, 3, 0, 0, 1, 1);
    traffic::chirps(1);
    traffic::packet(2, 3, 0, 0, 0, 1);
    traffic::packet(2, 3, 0, 0);
    traffic::chirps(1);
    traffic::chirps(1);
    traffic::packet_in(254, 2, 3, 0, 0, 0, 1);
    traffic::chirps(1);
    traffic::packet(2, 3, 0, 0);
    traffic::chirps(2);
    fork
      watch_frozen(base + 4, base + 5, 0, "frozen by a packet in mid-chirp");
      watch_frozen(base + 8, base + 8, 0, "frozen by a packet with spec_in_first high");
      watch_frozen(base + 11, base + 11, 0, "frozen by a packet before the last beat");
    join_none
    wait_idle(8000, "freeze in mid-chirp");
    wait_watches();
    verdict::writes(base, base + 3, 1024, "adapting");
    verdict::writes(base + 4, base + 5, 0, "frozen");
    verdict::writes(base + 6, base + 7, 1024, "adapting");
    verdict::writes(base + 8, base + 8, 0, "frozen");
    verdict::writes(base + 9, base + 10, 1024, "adapting");
    verdict::writes(base + 11, base + 11, 0, "frozen");
    verdict::writes(base + 12, base + 13, 1024, "adapting");
    check_no_worse_than_bypass(base + 3, base + 13, "around a freeze sent in mid-chirp");
    check_stores("after freeze in mid-chirp");
  endtask

  task automatic reset_begin();
    @(posedge clk_core);
    #(period_ns * (0.1 + 0.8 * random_unit()));
    core_reset_assert();
    flush_input();
  endtask

  task automatic reset_end();
    #(4.0 * period_ns - 0.5);
    rst_core_n = 1;
    wait_cycles(8);
    if (!ready_after_reset)
      fail("spec_in_ready not high within 8 edges of the rst_core_n release");
  endtask

  task automatic run_freeze_reset();
    int base;
    longint writes_before;
    start_store_checks();

    // idle, with the shadow and active freeze set
    base = model.chirps_started;
    traffic::packet(2, 1, 0, 0, 0, 1);
    traffic::chirps(2);
    wait_idle(1000, "frozen from reset");
    verdict::signal(base, base + 1, 1, "frozen from reset");
    verdict::writes(base, base + 1, 0, "frozen from reset");
    core_reset(4);
    base = model.chirps_started;
    writes_before = function_writes();
    traffic::chirps(14);
    wait_idle(5000, "after rst_core_n with freeze set");
    if (function_writes() - writes_before != 14 * 1024)
      fail($sformatf("%0d store writes in 14 chirps after rst_core_n with freeze set, expected %0d",
                     function_writes() - writes_before, 14 * 1024));
    verdict::signal(base, base + 12, 1, "after rst_core_n with freeze set");
    verdict::signal(base + 13, base + 13, 0, "adapted after rst_core_n with freeze set");
    check_stores("after rst_core_n with freeze set");

    // in a frozen chirp, and a first beat in the first cycle after the reset
    base = model.chirps_started;
    traffic::packet(2, 2, 0, 0);
    traffic::chirps(3);
    traffic::packet(2, 2, 0, 0, 0, 1);
    traffic::chirps(2);
    while (model.chirps_started <= base + 4)
      @(posedge clk_core);
    wait_cycles(100);
    reset_begin();
    base = model.chirps_started;
    writes_before = function_writes();
    traffic::chirps(2);
    reset_end();
    wait_idle(2000, "after rst_core_n in a frozen chirp");
    if (chirp_first_edge[base] != first_ready_edge)
      fail($sformatf("first beat after rst_core_n accepted at edge %0d, ready first at %0d", chirp_first_edge[base],
                     first_ready_edge));
    if (function_writes() - writes_before != 2 * 1024)
      fail($sformatf("%0d store writes in 2 chirps after rst_core_n in a frozen chirp, expected %0d",
                     function_writes() - writes_before, 2 * 1024));
    verdict::signal(base, base + 1, 1, "after rst_core_n in a frozen chirp");

    // shadow freeze set in mid-chirp, then rst_core_n before it takes effect
    base = model.chirps_started;
    traffic::packet(2, 2, 0, 0);
    traffic::chirps(1);
    traffic::chirps(1);
    traffic::packet_in(50, 2, 2, 0, 0, 0, 1);
    while (model.chirps_started <= base + 1)
      @(posedge clk_core);
    wait_cycles(150);
    reset_begin();
    base = model.chirps_started;
    writes_before = function_writes();
    traffic::chirps(2);
    reset_end();
    wait_idle(2000, "after rst_core_n with the shadow freeze set");
    if (function_writes() - writes_before != 2 * 1024)
      fail($sformatf("%0d store writes in 2 chirps after rst_core_n with the shadow freeze set, expected %0d",
                     function_writes() - writes_before, 2 * 1024));

    // a packet with freeze in the first cycle after the reset
    traffic::packet(2, 2, 0, 0);
    traffic::chirps(2);
    wait_cycles(300);
    reset_begin();
    base = model.chirps_started;
    traffic::packet(2, 1, 0, 0, 0, 1);
    traffic::chirps(2);
    traffic::packet(2, 1, 0, 0);
    traffic::chirps(3);
    fork
      watch_frozen(base, base + 1, 0, "frozen by a packet in the first cycle after rst_core_n");
    join_none
    reset_end();
    wait_idle(3000, "after a packet in the first cycle after rst_core_n");
    wait_watches();
    if (first_config_edge != first_ready_edge)
      fail($sformatf("packet after rst_core_n accepted at edge %0d, ready first at %0d", first_config_edge, first_ready_edge));
    verdict::signal(base, base + 3, 1, "after a freeze packet in the first cycle after rst_core_n");
    verdict::signal(base + 4, base + 4, 0, "adapted after rst_core_n");
    verdict::writes(base, base + 1, 0, "frozen after rst_core_n");
    verdict::writes(base + 2, base + 4, 1024, "adapting after rst_core_n");
    check_stores("after the resets");
  endtask

  task automatic run_test(string name);
    case (name)
      "workload":         run_workload();
      "backpressure":     run_backpressure();
      "config":           run_config();
      "bypass":           run_bypass();
      "malformed":        run_malformed();
      "resets":           run_resets();
      "tap":              run_tap();
      "mbist":            run_mbist();
      "mbist_fault":      run_mbist_fault();
      "scan":             run_scan();
      "first_chirps":     run_first_chirps();
      "credits":          run_credits();
      "freeze":           run_freeze();
      "freeze_bypass":    run_freeze_bypass();
      "freeze_restart":   run_freeze_restart();
      "freeze_malformed": run_freeze_malformed();
      "freeze_midchirp":  run_freeze_midchirp();
      "freeze_reset":     run_freeze_reset();
      default:            fail($sformatf("unknown test %s", name));
    endcase
    wait_cycles(20);
    if (model.out.size() != 0)
      fail($sformatf("%0d residuals never arrived (%s)", model.out.size(), name));
  endtask

  // A run may go on with further tests (+then=a,b), because the bench is limited to twelve runs. Each starts
  // from both resets and a fresh bench, as after power-up, with its own seed.
  task automatic restart_bench(string name);
    int next_seed = 1;
    flush_input();
    wait_idle(2000, $sformatf("before %s", name));
    watch_writes = 0;
    tlc_macro_check::log_writes = 0;
    model.keep_performed = 0;
    in_gap_pct = 0;
    out_ready_pct = 100;
    out_burst_pct = 0;
    out_burst_max = 0;
    out_burst_left = 0;
    out_hold = 0;
    expect_ready_low = 0;
    expect_ready_high = 0;
    check_latency_exact = 0;
    measure_latency = 0;
    data_mode = DATA_LEAKAGE;
    scene_count = 12;
    scene_chirp = 0;
    noise_lsb = 6;
    expected_fails = 0;
    config_since_reset = 0;
    for (int i = 0; i < name.len(); i++)
      next_seed = next_seed * 31 + int'(name[i]);
    void'($urandom(next_seed));
    build_scene();
    $display("run %s, seed %0d, after the tests before it", name, next_seed);
    power_up();
  endtask

  // run_test has a single call, because Verilator copies every test into each caller and the build time
  // doubles with a second one.
  initial begin
    string names [$];
    string more;
    string name = "";
    names.push_back(test_name);
    if ($value$plusargs("then=%s", more))
      for (int i = 0; i <= more.len(); i++)
        if (i == more.len() || more[i] == ",") begin
          if (name.len() > 0)
            names.push_back(name);
          name = "";
        end else
          name = {name, string'(more[i])};
    build_scene();
    #0;
    $display("run %s, seed %0d, clk_core %0.3f ns, tck %0.1f ns", test_name, seed, period_ns, tck_ns);
    read_fault();
    power_up();
    foreach (names[i]) begin
      if (i > 0)
        restart_bench(names[i]);
      run_test(names[i]);
    end
    finish_bench();
  end

endmodule
