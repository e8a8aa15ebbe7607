`timescale 1ns/1ps
module scan_shift_tb;

  `include "scan_chains.svh"

  localparam real PERIOD_NS = 20.0;
  localparam int EXTRA_CYCLES = 256;
  localparam int CELL_CHECKS = 32;
  localparam logic [3:0] IR_SCAN = 4'b0010;

  logic         clk_core = 0;
  logic         tck = 0;
  logic         rst_core_n = 0;
  logic         trst_n = 0;
  logic         tms = 1;
  logic         tdi = 0;
  logic         scan_en = 0;
  logic [15:0]  scan_in = 0;
  wire  [15:0]  scan_out;
  wire          tdo;
  wire          spec_in_ready;
  wire          res_out_valid;
  wire  [63:0]  res_out_data;
  wire          res_out_first;

  keitele_tlc dut (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .spec_in_valid  (1'b0),
    .spec_in_ready  (spec_in_ready),
    .spec_in_data   (128'b0),
    .spec_in_first  (1'b0),
    .spec_in_config (1'b0),
    .res_out_valid  (res_out_valid),
    .res_out_ready  (1'b0),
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

  // both clocks in phase, as the tester drives them in shift
  always #(PERIOD_NS / 2.0) begin
    clk_core = ~clk_core;
    tck = ~tck;
  end

  initial begin
    #(PERIOD_NS * (MAX_FLUSH + EXTRA_CYCLES + 200));
    $fatal(1, "scan_shift: time-out");
  end

  task automatic tap_step(input logic select, input logic data_in, output logic data_out);
    @(negedge tck);
    tms = select;
    tdi = data_in;
    @(posedge tck);
    data_out = tdo;
  endtask

  // bit t of chain c's pattern, from a 32-bit Galois LFSR seeded per chain
  function automatic logic [31:0] lfsr_next(logic [31:0] state);
    return {1'b0, state[31:1]} ^ (state[0] ? 32'hA3000000 : 32'h0);
  endfunction

  localparam int CYCLES = MAX_FLUSH + EXTRA_CYCLES;

  logic [31:0] state [CHAINS];
  logic [CHAINS-1:0] sent [CYCLES];
  logic [CHAINS-1:0] observed;
  int compared [CHAINS];
  int mismatches [CHAINS];
  int unknown [CHAINS];
  int cells_checked [CHAINS];
  int cells_wrong [CHAINS];
  int cells_reported = 0;

  // every listed cell must hold the bit that entered its chain depth cycles ago
  task automatic check_cell(input int chain, input int position, input int depth, input logic value,
                            input string name, input int t);
    cells_checked[chain]++;
    if (value !== sent[t - depth][chain]) begin
      cells_wrong[chain]++;
      if (cells_reported < 10)
        $display("scan_shift: chain %0d position %0d (%s) holds %b after shift cycle %0d, expected %b",
                 chain, position, name, value, t, sent[t - depth][chain]);
      cells_reported++;
    end
  endtask

  `include "scan_cells_shift.svh"
  `include "scan_macro_watch.svh"

  initial begin
    logic out;
    logic [3:0] captured;
    int failed;

    // reset, then SCAN through the TAP
    repeat (4) @(posedge tck);
    @(negedge tck);
    trst_n = 1;
    rst_core_n = 1;
    repeat (5) tap_step(1, 0, out);
    tap_step(0, 0, out);
    tap_step(1, 0, out);
    tap_step(1, 0, out);
    tap_step(0, 0, out);
    tap_step(0, 0, out);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, IR_SCAN[i], out);
      captured[i] = out;
    end
    tap_step(1, 0, out);
    tap_step(0, 0, out);
    if (captured !== 4'b0101)
      $fatal(1, "scan_shift: instruction register captured %b, not 0101", captured);

    $display("scan_shift: SCAN %b loaded through the TAP, instruction register captured %b", IR_SCAN, captured);

    // tms stays low, so the TAP holds Run-Test/Idle while the mode reaches clk_core
    repeat (4) tap_step(0, 0, out);
    watch_macros("scan_shift");

    // rst_core_n is held low through the shift, so the chains shift only if
    // scan mode holds the resets off
    rst_core_n = 0;
    $display("scan_shift: rst_core_n low from here to the end of the shift");
    @(posedge clk_core);
    #2;
    scan_en = 1;

    for (int c = 0; c < CHAINS; c++) begin
      state[c] = 32'h1 + 32'h9E3779B9 * (c + 1);
      compared[c] = 0;
      mismatches[c] = 0;
      unknown[c] = 0;
      cells_checked[c] = 0;
      cells_wrong[c] = 0;
    end

    // shift: drive after each rising edge, compare what left the chain, and
    // in the last cycles look at every cell once the clocks are low
    observed = scan_out;
    for (int t = 0; t < CYCLES; t++) begin
      for (int c = 0; c < CHAINS; c++) begin
        if (t >= flush_cycles(c)) begin
          compared[c]++;
          if (observed[c] !== 1'b0 && observed[c] !== 1'b1)
            unknown[c]++;
          else if (observed[c] !== sent[t - flush_cycles(c)][c])
            mismatches[c]++;
        end
        state[c] = lfsr_next(state[c]);
        sent[t][c] = state[c][0];
      end
      scan_in = sent[t];
      @(posedge clk_core);
      #2;
      observed = scan_out;
      if (t >= CYCLES - CELL_CHECKS) begin
        @(negedge clk_core);
        #2;
        check_cells(t);
      end
    end
    release_macros("scan_shift");

    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      $write("scan_shift: chain %0d, %0d flops, %0d lockup latches, flush %0d cycles, ", c, chain_length(c),
             chain_cells(c) - chain_length(c), flush_cycles(c));
      $display("%0d bits compared, %0d wrong, %0d unknown, %0d cell states checked, %0d wrong", compared[c],
               mismatches[c], unknown[c], cells_checked[c], cells_wrong[c]);
      if (mismatches[c] != 0 || unknown[c] != 0 || compared[c] < EXTRA_CYCLES || cells_wrong[c] != 0
          || cells_checked[c] != CELL_CHECKS * chain_cells(c))
        failed++;
    end
    $display("scan_shift: %0d passed, %0d failed", CHAINS - failed, failed);
    if (macro_unknown != 0) begin
      $display("scan_shift: macro enable unknown at %0d clock edges in scan mode", macro_unknown);
      failed++;
    end
    if (failed != 0)
      $fatal(1, "scan_shift: FAIL");
    $display("scan_shift: PASS");
    $finish;
  end

endmodule
