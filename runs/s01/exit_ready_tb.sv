// Run record s01: spec_in_ready in the clk_core cycles after each of the
// three ways out of scan mode, on the RTL. Cycle 1 starts at the exit's
// event and ends at the first rising clk_core edge after it; each cycle's
// value is sampled 1 ns before the edge that ends it. Written for this
// record only.
`timescale 1ns/1ps
module exit_ready_tb;
  localparam real CORE_NS = 8.51;
  localparam real TCK_NS = 50.0;
  localparam int CYCLES = 14;

  logic clk_core = 0, rst_core_n = 0;
  logic tck = 0, trst_n = 0, tms = 1, tdi = 0;
  logic spec_in_valid = 0, spec_in_first = 0, spec_in_config = 0;
  logic [127:0] spec_in_data = '0;
  logic res_out_ready = 1;
  logic scan_en = 0;
  logic [15:0] scan_in = '0;
  wire spec_in_ready, res_out_valid, res_out_first, tdo;
  wire [63:0] res_out_data;
  wire [15:0] scan_out;

  keitele_tlc dut (.*);

  always #(CORE_NS / 2.0) clk_core = ~clk_core;
  always #(TCK_NS / 2.0) tck = ~tck;

  logic sampled;
  initial begin
    forever begin
      @(posedge clk_core);
      #(CORE_NS - 1.0);
      sampled = spec_in_ready;
    end
  end

  event exit_event;
  string exit_name;

  // prints the cycles after each exit event
  initial begin
    forever begin
      string line;
      @(exit_event);
      line = "";
      for (int k = 1; k <= CYCLES; k++) begin
        @(posedge clk_core);
        line = {line, $sformatf(" %b", sampled)};
      end
      $display("s01: %s: spec_in_ready in cycles 1 to %0d:%s", exit_name, CYCLES, line);
    end
  end

  // one TAP step: tms and tdi change at the falling edge, act at the rising
  task automatic step(input logic select, input logic data);
    @(negedge tck);
    tms = select;
    tdi = data;
    @(posedge tck);
  endtask

  // from Run-Test/Idle through Update-IR to Run-Test/Idle; with a name,
  // the rising edge that leaves Update-IR is an exit event
  task automatic load_ir(input logic [3:0] opcode, input string name);
    step(1, 0);
    step(1, 0);
    step(0, 0);
    step(0, 0);
    for (int i = 0; i < 4; i++)
      step(i == 3, opcode[i]);
    step(1, 0);
    step(0, 0);
    if (name != "") begin
      exit_name = name;
      -> exit_event;
    end
  endtask

  task automatic enter_scan();
    load_ir(4'b0010, "");
    repeat (10) @(posedge clk_core);
    #1;
    $display("s01: spec_in_ready %b after ten clk_core cycles in scan mode with scan_en low", spec_in_ready);
  endtask

  initial begin
    #(2.5 * TCK_NS);
    trst_n = 1;
    repeat (10) @(posedge clk_core);
    rst_core_n = 1;
    step(1, 0);
    step(0, 0);
    repeat (10) @(posedge clk_core);

    // by instruction
    enter_scan();
    load_ir(4'b1111, "instruction exit, from the tck edge that leaves Update-IR");
    #(CYCLES * CORE_NS + 20);

    // through Test-Logic-Reset: from Run-Test/Idle, the third rising edge
    // with tms high enters it, and the mode register clears at the next
    enter_scan();
    repeat (3) step(1, 0);
    step(1, 0);
    exit_name = "Test-Logic-Reset exit, from the tck edge after the one that enters Test-Logic-Reset";
    -> exit_event;
    #(CYCLES * CORE_NS + 20);
    step(0, 0);

    // by trst_n, low for two tck periods
    repeat (20) @(posedge clk_core);
    enter_scan();
    #3.1;
    trst_n = 0;
    exit_name = "trst_n exit, from the fall of trst_n";
    -> exit_event;
    #(2.0 * TCK_NS);
    trst_n = 1;
    #(CYCLES * CORE_NS);
    $finish;
  end
endmodule
