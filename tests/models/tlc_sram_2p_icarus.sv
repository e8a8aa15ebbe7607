// Release 1.0's model of the macro core (commit 43f0615), kept for the Icarus runs
`ifndef TLC_SRAM_2P_MODEL
`define TLC_SRAM_2P_MODEL
`timescale 1ns/1ps

package tlc_macro_check;
  // set by the testbench while the block is in scan mode, where no macro
  // may be accessed
  bit quiet = 0;

  // macro instances are picked by a part of their path, as +mbist_fault gives it
  function automatic bit contains(string text, string part);
    if (part.len() == 0 || part.len() > text.len())
      return 0;
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return 1;
    return 0;
  endfunction
endpackage

module tlc_sram_2p_model #(
  parameter int WORDS = 512,
  parameter int WIDTH = 32,
  parameter int ADDR_BITS = 9,
  parameter int WRITE_LAG = 9
) (
  input                  A_CLK,
  input                  A_MEN,
  input                  A_WEN,
  input                  A_REN,
  input  [ADDR_BITS-1:0] A_ADDR,
  input  [WIDTH-1:0]     A_DIN,
  input                  A_DLY,
  output [WIDTH-1:0]     A_DOUT,
  input  [WIDTH-1:0]     A_BM,
  input                  A_BIST_CLK,
  input                  A_BIST_EN,
  input                  A_BIST_MEN,
  input                  A_BIST_WEN,
  input                  A_BIST_REN,
  input  [ADDR_BITS-1:0] A_BIST_ADDR,
  input  [WIDTH-1:0]     A_BIST_DIN,
  input  [WIDTH-1:0]     A_BIST_BM,
  input                  B_CLK,
  input                  B_MEN,
  input                  B_WEN,
  input                  B_REN,
  input  [ADDR_BITS-1:0] B_ADDR,
  input  [WIDTH-1:0]     B_DIN,
  input                  B_DLY,
  output [WIDTH-1:0]     B_DOUT,
  input  [WIDTH-1:0]     B_BM,
  input                  B_BIST_CLK,
  input                  B_BIST_EN,
  input                  B_BIST_MEN,
  input                  B_BIST_WEN,
  input                  B_BIST_REN,
  input  [ADDR_BITS-1:0] B_BIST_ADDR,
  input  [WIDTH-1:0]     B_BIST_DIN,
  input  [WIDTH-1:0]     B_BIST_BM
);

  localparam int HISTORY = 16;
  localparam int FAULT_WORD = 165;
  localparam int FAULT_BIT = 5;

  logic [WIDTH-1:0] memory [WORDS];
  logic [WIDTH-1:0] a_read;
  logic [WIDTH-1:0] b_read;

  real period_ns;
  bit fault_here;
  int fault_value;
  realtime fault_until;
  string instance_path;
  string fault_path;

  realtime a_time;
  realtime b_time;
  logic [ADDR_BITS-1:0] a_word;
  logic [ADDR_BITS-1:0] b_word;
  realtime a_enable_time;
  realtime b_enable_time;
  realtime a_bist_change;
  realtime b_bist_change;

  realtime read_time [HISTORY];
  logic [ADDR_BITS-1:0] read_word [HISTORY];
  int read_next;

  // port multiplexers
  wire                 a_clk  = A_BIST_EN ? A_BIST_CLK  : A_CLK;
  wire                 a_men  = A_BIST_EN ? A_BIST_MEN  : A_MEN;
  wire                 a_wen  = A_BIST_EN ? A_BIST_WEN  : A_WEN;
  wire                 a_ren  = A_BIST_EN ? A_BIST_REN  : A_REN;
  wire [ADDR_BITS-1:0] a_addr = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [WIDTH-1:0]     a_din  = A_BIST_EN ? A_BIST_DIN  : A_DIN;
  wire [WIDTH-1:0]     a_bm   = A_BIST_EN ? A_BIST_BM   : A_BM;
  wire                 b_clk  = B_BIST_EN ? B_BIST_CLK  : B_CLK;
  wire                 b_men  = B_BIST_EN ? B_BIST_MEN  : B_MEN;
  wire                 b_wen  = B_BIST_EN ? B_BIST_WEN  : B_WEN;
  wire                 b_ren  = B_BIST_EN ? B_BIST_REN  : B_REN;
  wire [ADDR_BITS-1:0] b_addr = B_BIST_EN ? B_BIST_ADDR : B_ADDR;
  wire [WIDTH-1:0]     b_din  = B_BIST_EN ? B_BIST_DIN  : B_DIN;
  wire [WIDTH-1:0]     b_bm   = B_BIST_EN ? B_BIST_BM   : B_BM;

  function automatic logic [WIDTH-1:0] stored(logic [ADDR_BITS-1:0] word);
    logic [WIDTH-1:0] value = memory[word];
    if (fault_here && word == FAULT_WORD && $realtime < fault_until)
      value[FAULT_BIT] = fault_value[0];
    return value;
  endfunction

  // random contents and fault selection
  initial begin
    instance_path = $sformatf("%m");
    instance_path = instance_path.substr(0, instance_path.len() - 9);
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.51;
    fault_here = 0;
    if ($value$plusargs("mbist_fault=%s", fault_path))
      fault_here = tlc_macro_check::contains(instance_path, fault_path);
    if (!$value$plusargs("mbist_fault_value=%d", fault_value))
      fault_value = 1;
    if (!$value$plusargs("mbist_fault_until_ns=%f", fault_until))
      fault_until = 1.0e18;
    if (fault_here)
      $display("%s: bit %0d of word %0d reads stuck at %0d%s", instance_path, FAULT_BIT, FAULT_WORD, fault_value[0],
               fault_until < 1.0e18 ? $sformatf(" before %0.0f ns", fault_until) : "");
    for (int i = 0; i < WORDS; i++)
      memory[i] = WIDTH'($urandom);
    a_read = WIDTH'($urandom);
    b_read = WIDTH'($urandom);
    a_time = -1000.0;
    b_time = -1000.0;
    a_enable_time = -1000.0;
    b_enable_time = -1000.0;
    a_bist_change = -1000.0;
    b_bist_change = -1000.0;
    read_next = 0;
    for (int i = 0; i < HISTORY; i++)
      read_time[i] = -1000.0;
  end

  // port A
  always @(posedge a_clk) begin
    if (A_MEN || A_BIST_MEN) begin
      a_enable_time = $realtime;
      if (tlc_macro_check::quiet)
        $error("%s: port A enabled in scan mode", instance_path);
      if ($realtime - a_bist_change < 1.5 * period_ns)
        $error("%s: port A enabled within one cycle of an A_BIST_EN change", instance_path);
      if (A_MEN && A_BIST_EN)
        $error("%s: A_MEN high while A_BIST_EN selects the BIST pins", instance_path);
    end
    if (a_men && (a_wen || a_ren)) begin
      if (b_time == $realtime && b_word == a_addr)
        $error("%s: ports A and B address word %0d in one cycle", instance_path, a_addr);
      a_time = $realtime;
      a_word = a_addr;
      if (!A_BIST_EN && a_ren && !a_wen) begin
        read_time[read_next] = $realtime;
        read_word[read_next] = a_addr;
        read_next = (read_next + 1) % HISTORY;
      end
      if (a_wen) begin
        memory[a_addr] <= (memory[a_addr] & ~a_bm) | (a_din & a_bm);
        if (a_ren)
          a_read <= (memory[a_addr] & ~a_bm) | (a_din & a_bm);
      end else if (a_ren)
        a_read <= stored(a_addr);
    end
  end

  // port B
  always @(posedge b_clk) begin
    bit found;
    if (B_MEN || B_BIST_MEN) begin
      b_enable_time = $realtime;
      if (tlc_macro_check::quiet)
        $error("%s: port B enabled in scan mode", instance_path);
      if ($realtime - b_bist_change < 1.5 * period_ns)
        $error("%s: port B enabled within one cycle of a B_BIST_EN change", instance_path);
      if (B_MEN && B_BIST_EN)
        $error("%s: B_MEN high while B_BIST_EN selects the BIST pins", instance_path);
    end
    if (b_men && (b_wen || b_ren)) begin
      if (a_time == $realtime && a_word == b_addr)
        $error("%s: ports A and B address word %0d in one cycle", instance_path, b_addr);
      b_time = $realtime;
      b_word = b_addr;
      // a function write must land on the word that port A read for the same beat
      if (!B_BIST_EN && b_wen) begin
        found = 0;
        for (int i = 0; i < HISTORY; i++)
          if (read_word[i] == b_addr && read_time[i] > $realtime - (WRITE_LAG + 0.25) * period_ns
              && read_time[i] < $realtime - (WRITE_LAG - 0.25) * period_ns)
            found = 1;
        if (!found)
          $error("%s: write of word %0d without a port A read of that word %0d cycles earlier", instance_path, b_addr, WRITE_LAG);
      end
      if (b_wen) begin
        memory[b_addr] <= (memory[b_addr] & ~b_bm) | (b_din & b_bm);
        if (b_ren)
          b_read <= (memory[b_addr] & ~b_bm) | (b_din & b_bm);
      end else if (b_ren)
        b_read <= stored(b_addr);
    end
  end

  // MEN and BIST_MEN low in the cycle of a BIST_EN change, the one after it and, for a rise, the one before it.
  // A fall away from a clock edge comes from rst_core_n, which clears every flag, so the cycle before a fall
  // is not checked.
  always @(A_BIST_EN) begin
    a_bist_change = $realtime;
    if (a_enable_time == $realtime)
      $error("%s: port A enabled in the cycle of an A_BIST_EN change", instance_path);
    else if (A_BIST_EN === 1'b1 && $realtime - a_enable_time < 1.5 * period_ns)
      $error("%s: port A enabled in the cycle before A_BIST_EN rises", instance_path);
  end

  always @(B_BIST_EN) begin
    b_bist_change = $realtime;
    if (b_enable_time == $realtime)
      $error("%s: port B enabled in the cycle of a B_BIST_EN change", instance_path);
    else if (B_BIST_EN === 1'b1 && $realtime - b_enable_time < 1.5 * period_ns)
      $error("%s: port B enabled in the cycle before B_BIST_EN rises", instance_path);
  end

  assign A_DOUT = a_read;
  assign B_DOUT = b_read;

endmodule

`endif
