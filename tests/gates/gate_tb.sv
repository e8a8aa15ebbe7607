`timescale 1ns/1ps
module gate_tb;

  localparam real TCK_PERIOD_NS = 50.0;
  localparam int MBIST_TIMEOUT_CYCLES = 117_500;
  localparam int TIMEOUT_CYCLES = 235_000;
  localparam logic [3:0] IR_MBIST_RUN = 4'b0100;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b0101;

  logic         clk_core = 0;
  logic         tck = 0;
  logic         rst_core_n = 0;
  logic         trst_n = 0;
  logic         tms = 1;
  logic         tdi = 0;
  wire          tdo;
  wire          spec_in_ready;
  wire          res_out_valid;
  wire  [63:0]  res_out_data;
  wire          res_out_first;
  wire  [15:0]  scan_out;

  keitele_tlc dut (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .spec_in_valid  (1'b0),
    .spec_in_ready  (spec_in_ready),
    .spec_in_data   (128'b0),
    .spec_in_first  (1'b0),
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
    .scan_en        (1'b0),
    .scan_in        (16'b0),
    .scan_out       (scan_out)
  );

  // clk_core period from +period_ns, which the macro models read too
  real core_period_ns = 0.0;

  initial begin
    wait (core_period_ns > 0.0);
    forever #(core_period_ns / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #3.3;
    forever #(TCK_PERIOD_NS / 2.0) tck = ~tck;
  end

  int errors = 0;
  int reported = 0;
  int edges_checked = 0;
  bit checking = 0;
  string test_name;

  task automatic fail(string text);
    errors++;
    if (reported < 10)
      $display("gate_sim: FAIL at %0t ps: %s", $time, text);
    reported++;
  endtask

  // control outputs must be known from the moment the resets have acted;
  // scan_out carries the last cell of each chain, a data register for most
  // chains, so it is not a control output
  wire [3:0] controls = {spec_in_ready, res_out_valid, res_out_first, tdo};

  always @(negedge clk_core)
    if (checking) begin
      edges_checked++;
      if ($isunknown(controls))
        fail($sformatf("unknown control output: spec_in_ready %b res_out_valid %b res_out_first %b tdo %b",
                       spec_in_ready, res_out_valid, res_out_first, tdo));
    end

  function automatic int unknown_bits(logic [63:0] value);
    int count = 0;
    for (int i = 0; i < 64; i++)
      if ($isunknown(value[i]))
        count++;
    return count;
  endfunction

  task automatic tap_step(input logic select, input logic data_in, output logic data_out);
    @(negedge tck);
    tms = select;
    tdi = data_in;
    @(posedge tck);
    data_out = tdo;
  endtask

  task automatic tap_ir(input logic [3:0] instruction);
    logic out;
    tap_step(1, 0, out);
    tap_step(1, 0, out);
    tap_step(0, 0, out);
    tap_step(0, 0, out);
    for (int i = 0; i < 4; i++)
      tap_step(i == 3, instruction[i], out);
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

  task automatic run_mbist();
    logic [31:0] status;
    logic [13:0] expected;
    real started;
    int reads;
    if (!$value$plusargs("expect_fail=%h", expected))
      expected = 0;
    tap_ir(IR_MBIST_RUN);
    tap_dr(1, status);
    started = $realtime;
    tap_ir(IR_MBIST_STATUS);
    status = 0;
    reads = 0;
    while (!status[0]) begin
      repeat (100) tap_step(0, 0, status[31]);
      tap_dr(16, status);
      reads++;
      if (!status[0] && status[15:1] !== '0)
        fail($sformatf("status %h read while done is 0", status[15:0]));
      if ($realtime - started > MBIST_TIMEOUT_CYCLES * core_period_ns) begin
        fail($sformatf("MBIST done not seen within %0d clk_core cycles", MBIST_TIMEOUT_CYCLES));
        return;
      end
    end
    $display("gate_sim: MBIST done after %0.1f us and %0d status reads, status %h, fail bits %b, expected %b",
             ($realtime - started) / 1000.0, reads, status[15:0], status[14:1], expected);
    if (status[14:1] !== expected)
      fail($sformatf("MBIST fail bits %b, expected %b", status[14:1], expected));
  endtask

  initial begin
    logic out;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "reset";
    if (!$value$plusargs("period_ns=%f", core_period_ns) || core_period_ns <= 0.0)
      $fatal(1, "gate_sim: no clk_core period given (+period_ns)");
    $display("gate_sim: clk_core period %0.3f ns", core_period_ns);

    // both resets, longer than their minimum of 4 clk_core and 2 tck periods
    repeat (2) @(posedge clk_core);
    checking = 1;
    repeat (10) @(posedge clk_core);
    @(negedge tck);
    trst_n = 1;
    @(negedge clk_core);
    rst_core_n = 1;
    repeat (200) @(posedge clk_core);
    $display("gate_sim: after reset, data outputs not checked: scan_out %b, %0d of 64 res_out_data bits unknown",
             scan_out, unknown_bits(res_out_data));

    if (test_name == "mbist") begin
      repeat (5) tap_step(1, 0, out);
      tap_step(0, 0, out);
      run_mbist();
    end else if (test_name != "reset") begin
      fail($sformatf("unknown test %s", test_name));
    end

    $display("gate_sim: %s: control outputs checked at %0d clk_core edges from the second edge in reset, %0d errors",
             test_name, edges_checked, errors);
    if (errors != 0)
      $fatal(1, "gate_sim: FAIL");
    $display("gate_sim: PASS");
    $finish;
  end

  initial begin
    wait (core_period_ns > 0.0);
    #(TIMEOUT_CYCLES * core_period_ns);
    $fatal(1, "gate_sim: time-out");
  end

endmodule
