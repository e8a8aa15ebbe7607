`timescale 1ns/1ps
module scan_mode_tb;

  `include "scan_chains.svh"

  localparam real SHIFT_PERIOD_NS = 20.0;
  localparam real TCK_PERIOD_NS = 50.0;
  localparam int MBIST_CYCLES = 20499;
  localparam int BEATS = 256;
  localparam int READY_CYCLES = 8;
  localparam logic [3:0] IR_SCAN = 4'b0010;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b0101;
  localparam logic [3:0] IR_BYPASS = 4'b1111;

  logic         rst_core_n = 0;
  logic         trst_n = 0;
  logic         tms = 1;
  logic         tdi = 0;
  logic         scan_en = 0;
  logic [15:0]  scan_in = 0;
  logic         spec_in_valid = 0;
  logic [127:0] spec_in_data = 0;
  logic         spec_in_first = 0;
  wire  [15:0]  scan_out;
  wire          tdo;
  wire          spec_in_ready;
  wire          res_out_valid;
  wire  [63:0]  res_out_data;
  wire          res_out_first;

  // clocks: in phase for shift, free running at their own rates otherwise
  logic shift_clock = 0;
  logic core_clock = 0;
  logic test_clock = 0;
  bit   shift_clocks = 1;

  always #(SHIFT_PERIOD_NS / 2.0) shift_clock = ~shift_clock;
  // clk_core period from +period_ns, which the macro models read too
  real core_period_ns = 0.0;

  initial begin
    wait (core_period_ns > 0.0);
    forever #(core_period_ns / 2.0) core_clock = ~core_clock;
  end

  initial begin
    #3.3;
    forever #(TCK_PERIOD_NS / 2.0) test_clock = ~test_clock;
  end

  wire clk_core = shift_clocks ? shift_clock : core_clock;
  wire tck = shift_clocks ? shift_clock : test_clock;

  keitele_tlc dut (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .spec_in_valid  (spec_in_valid),
    .spec_in_ready  (spec_in_ready),
    .spec_in_data   (spec_in_data),
    .spec_in_first  (spec_in_first),
    .spec_in_config (1'b0),
    .res_out_valid  (res_out_valid),
    .res_out_ready  (1'b1),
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

  `include "scan_cells.svh"
  `include "scan_macro_watch.svh"

  string test_name;
  string prefix;
  int passed = 0;
  int failed = 0;

  task automatic check(input bit ok, input string text);
    if (ok) begin
      passed++;
      $display("%s: %s: ok", prefix, text);
    end else begin
      failed++;
      $display("%s: %s: FAIL", prefix, text);
    end
  endtask

  // unknown outputs once the chains or the resets have set the core's state
  bit output_watch = 0;
  int output_edges = 0;
  int output_unknown = 0;

  always @(negedge clk_core)
    if (output_watch) begin
      output_edges++;
      // Icarus can report a known concatenation as unknown to $isunknown, so
      // the unknowns are found by reduction instead
      if ((^{spec_in_ready, res_out_valid}) === 1'bx
          || res_out_valid === 1'b1 && (^{res_out_data, res_out_first}) === 1'bx) begin
        if (output_unknown < 4)
          $display("%s: unknown output at %0d ps: spec_in_ready %b, res_out_valid %b, res_out_first %b, res_out_data %h",
                   prefix, longint'($realtime * 1000.0), spec_in_ready, res_out_valid, res_out_first, res_out_data);
        output_unknown++;
      end
    end

  task automatic check_unknowns();
    check(output_unknown == 0 && output_edges > 0,
          $sformatf("outputs unknown at %0d of %0d clk_core edges", output_unknown, output_edges));
    check(macro_late_unknown == 0 && macro_late_edges > 0,
          $sformatf("macro enables unknown at %0d of %0d clock edges after scan mode", macro_late_unknown,
                    macro_late_edges));
  endtask

  task automatic use_functional_clocks();
    // switch while all three clocks are low, so that neither output gets a short pulse
    wait (!shift_clock && !core_clock && !test_clock);
    shift_clocks = 0;
  endtask

  // tap
  task automatic tap_step(input logic select, input logic data_in, output logic data_out);
    @(negedge tck);
    tms = select;
    tdi = data_in;
    @(posedge tck);
    data_out = tdo;
  endtask

  // ends on the rising edge of tck that leaves Update-IR
  task automatic tap_ir(input logic [3:0] instruction, output logic [3:0] captured);
    logic out;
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
  endtask

  task automatic tap_dr(input int length, output logic [31:0] data_out);
    logic out;
    data_out = 0;
    tap_step(1, 0, out);
    tap_step(0, 0, out);
    tap_step(0, 0, out);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, 1'b0, out);
      data_out[i] = out;
    end
    tap_step(1, 0, out);
    tap_step(0, 0, out);
  endtask

  task automatic enter_scan();
    logic out;
    logic [3:0] captured;
    repeat (4) @(posedge tck);
    @(negedge tck);
    trst_n = 1;
    rst_core_n = 1;
    repeat (5) tap_step(1, 0, out);
    tap_step(0, 0, out);
    tap_ir(IR_SCAN, captured);
    if (captured !== 4'b0101)
      $fatal(1, "%s: instruction register captured %b, not 0101", prefix, captured);

    // tms stays low, so the TAP holds Run-Test/Idle while the mode reaches clk_core
    repeat (4) tap_step(0, 0, out);
    watch_macros(prefix);
    @(posedge clk_core);
    #2;
    scan_en = 1;
  endtask

  task automatic mark_macro_checks();
    $display("%s: macro checks from %0d ps", prefix, longint'($realtime * 1000.0));
  endtask

  // scan exit by instruction
  function automatic logic exit_pattern(int chain, int depth);
    for (int i = 0; i < LOW_CELLS; i++)
      if (low_chain(i) == chain && low_depth(i) == depth)
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic scan_exit();
    logic [3:0] captured;
    logic [31:0] status;
    int rise_cycle;
    string rise_text;
    bit seen_low;

    // all ones but the acknowledge path, which would otherwise drop the
    // request in the capture cycles before the exit
    enter_scan();
    for (int t = 0; t < MAX_FLUSH; t++) begin
      for (int c = 0; c < CHAINS; c++)
        scan_in[c] = exit_pattern(c, MAX_FLUSH - 1 - t);
      @(posedge clk_core);
      #2;
    end
    scan_en = 0;
    scan_in = 0;
    output_watch = 1;
    check(request_cell === 1'b1 && done_copy_cell === 1'b1 && low_cells === '0,
          $sformatf("last pattern loaded (start request %b, copy of done %b, acknowledge path %b)",
                    request_cell, done_copy_cell, low_cells));

    use_functional_clocks();
    release_macros(prefix);
    watch_enables();
    check(macro_unknown == 0, $sformatf("macro enables known at %0d clock edges in scan mode", macro_edges));
    tap_ir(IR_BYPASS, captured);
    check(captured === 4'b0101, $sformatf("BYPASS loaded, instruction register captured %b", captured));

    // the core reset on leaving scan mode drops spec_in_ready for a few cycles
    seen_low = 0;
    rise_cycle = -1;
    for (int cycle = 0; cycle < 4 * READY_CYCLES && rise_cycle < 0; cycle++) begin
      @(negedge clk_core);
      if (spec_in_ready === 1'b0)
        seen_low = 1;
      else if (seen_low)
        rise_cycle = cycle;
    end
    // if and else, because Icarus returns an empty string from a conditional operator on strings
    if (rise_cycle >= 0)
      rise_text = $sformatf("rose in cycle %0d", rise_cycle);
    else
      rise_text = "did not fall and rise";
    check(rise_cycle >= 0 && res_out_valid === 1'b0,
          $sformatf("spec_in_ready %s after the exit, res_out_valid %b", rise_text, res_out_valid));
    $display("%s: after the exit start request %b, copy of done %b", prefix, request_cell, done_copy_cell);
    mark_macro_checks();

    tap_ir(IR_MBIST_STATUS, captured);
    #(1.15 * MBIST_CYCLES * core_period_ns);
    tap_dr(16, status);
    check(status[0] === 1'b0, $sformatf("done reads %b after %0.1f us in BIST mode", status[0],
                                       1.15 * MBIST_CYCLES * core_period_ns / 1000.0));
    check(status[15:1] === '0, $sformatf("fail bits and alignment error read %b", status[15:1]));
  endtask

  // trst_n in mid-shift, then a chirp
  function automatic logic [31:0] lfsr_next(logic [31:0] state);
    return {1'b0, state[31:1]} ^ (state[0] ? 32'hA3000000 : 32'h0);
  endfunction

  logic [127:0] beat_data [BEATS];
  logic [63:0] residual_seen [BEATS];
  logic first_seen [BEATS];
  int residuals = 0;
  bit reset_watch = 0;
  bit ready_low_seen = 0;
  bit residual_watch = 0;

  always @(negedge clk_core)
    if (reset_watch && spec_in_ready === 1'b0)
      ready_low_seen = 1;

  // res_out_ready is tied high, so a beat valid at a falling edge leaves at the next rising edge
  always @(negedge clk_core)
    if (residual_watch && res_out_valid !== 1'b0) begin
      if (residuals < BEATS) begin
        residual_seen[residuals] = res_out_data;
        first_seen[residuals] = res_out_first;
      end
      residuals++;
    end

  task automatic trst_shift();
    logic [31:0] state [CHAINS];
    int ready_cycle;
    string ready_text;
    int accepted;
    bit taken;
    int wrong;
    int wrong_first;
    logic [63:0] expected;

    for (int c = 0; c < CHAINS; c++)
      state[c] = 32'h1 + 32'h9E3779B9 * (c + 1);
    enter_scan();
    for (int t = 0; t < MAX_FLUSH / 2; t++) begin
      for (int c = 0; c < CHAINS; c++) begin
        state[c] = lfsr_next(state[c]);
        scan_in[c] = state[c][0];
      end
      @(posedge clk_core);
      #2;
    end

    // the shift goes on through the pulse. scan_en falls with the release,
    // because the core reset from leaving scan mode ends at the second
    // clk_core edge after trst_n falls and a later shift edge reloads the core
    @(negedge tck);
    release_macros(prefix);
    watch_enables();
    check(macro_unknown == 0, $sformatf("macro enables known at %0d clock edges in scan mode", macro_edges));
    trst_n = 0;
    reset_watch = 1;
    for (int t = 0; t < 2; t++) begin
      @(posedge clk_core);
      #2;
      for (int c = 0; c < CHAINS; c++) begin
        state[c] = lfsr_next(state[c]);
        scan_in[c] = state[c][0];
      end
    end
    @(negedge tck);
    trst_n = 1;
    scan_en = 0;
    scan_in = 0;
    residual_watch = 1;
    output_watch = 1;

    ready_cycle = -1;
    for (int cycle = 0; cycle <= READY_CYCLES && ready_cycle < 0; cycle++) begin
      if (spec_in_ready === 1'b1)
        ready_cycle = cycle;
      else
        @(negedge clk_core);
    end
    reset_watch = 0;
    check(ready_low_seen, "spec_in_ready low after trst_n");
    if (ready_cycle >= 0)
      ready_text = $sformatf("spec_in_ready high in cycle %0d after the release of trst_n", ready_cycle);
    else
      ready_text = $sformatf("spec_in_ready high within %0d cycles after the release of trst_n", READY_CYCLES);
    check(ready_cycle >= 0, ready_text);
    check(residuals == 0, $sformatf("%0d residual beats before the chirp", residuals));
    residuals = 0;

    // one chirp at full rate
    use_functional_clocks();
    for (int beat = 0; beat < BEATS; beat++)
      beat_data[beat] = {$urandom, $urandom, $urandom, $urandom};
    @(negedge clk_core);
    mark_macro_checks();
    accepted = 0;
    while (accepted < BEATS) begin
      spec_in_valid = 1;
      spec_in_first = accepted == 0;
      spec_in_data = beat_data[accepted];
      taken = spec_in_ready === 1'b1;
      @(negedge clk_core);
      if (taken)
        accepted++;
    end
    spec_in_valid = 0;
    spec_in_first = 0;
    spec_in_data = 0;
    repeat (64) @(negedge clk_core);

    wrong = 0;
    wrong_first = 0;
    for (int beat = 0; beat < BEATS && beat < residuals; beat++) begin
      expected = {beat_data[beat][95:64], beat_data[beat][31:0]};
      if (residual_seen[beat] !== expected) begin
        if (wrong < 4)
          $display("%s: beat %0d residual %h, signal %h", prefix, beat, residual_seen[beat], expected);
        wrong++;
      end
      if (first_seen[beat] !== (beat == 0))
        wrong_first++;
    end
    check(residuals == BEATS, $sformatf("%0d residual beats for %0d spectrum beats", residuals, BEATS));
    check(wrong == 0 && residuals > 0, $sformatf("%0d residuals differ from the signal", wrong));
    check(wrong_first == 0 && residuals > 0, $sformatf("%0d residual beats with res_out_first wrong", wrong_first));
  endtask

  initial begin
    wait (core_period_ns > 0.0);
    #(2.0 * MBIST_CYCLES * core_period_ns);
    $fatal(1, "%s: time-out", prefix);
  end

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "none";
    prefix = {"scan_", test_name};
    if (!$value$plusargs("period_ns=%f", core_period_ns) || core_period_ns <= 0.0)
      $fatal(1, "%s: no clk_core period given (+period_ns)", prefix);
    $display("%s: clk_core period %0.3f ns", prefix, core_period_ns);
    if (test_name == "exit")
      scan_exit();
    else if (test_name == "trst")
      trst_shift();
    else
      $fatal(1, "scan_mode: unknown test %s", test_name);

    check_unknowns();
    $display("%s: %0d passed, %0d failed", prefix, passed, failed);
    if (failed != 0)
      $fatal(1, "%s: FAIL", prefix);
    $display("%s: PASS", prefix);
    $finish;
  end

endmodule
