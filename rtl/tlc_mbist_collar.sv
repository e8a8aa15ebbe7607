module tlc_mbist_collar #(
  parameter int         WIDTH = 32,
  parameter int         DEPTH = 512,
  parameter logic [1:0] GROUP = 2'd0
) (
  input  logic               clk,
  input  logic               rst_n,

  input  tlc_pkg::bist_cmd_t bist_cmd,

  output logic               bist_en,
  output logic               bist_read,
  output logic               bist_write,
  output logic [8:0]         bist_addr,
  output logic [WIDTH-1:0]   bist_data,

  input  logic [WIDTH-1:0]   rd_data,
  output logic               fail
);

  logic             selected;
  logic             clear;
  logic             background;
  logic [1:0]       compare;
  logic [1:0]       expected;
  logic [WIDTH-1:0] pattern;

  // The 256-word macro skips the upper half of the march, because its
  // words would alias the lower half and fail the read of the next element.
  assign selected = bist_cmd.group == GROUP && 32'(bist_cmd.addr) < DEPTH;

  // macro pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en <= 1'b0;
      bist_read <= 1'b0;
      bist_write <= 1'b0;
      bist_addr <= '0;
      background <= 1'b0;
      clear <= 1'b0;
    end else begin
      bist_en <= bist_cmd.bist_en;
      bist_read <= bist_cmd.read & selected;
      bist_write <= bist_cmd.write & selected;
      bist_addr <= bist_cmd.addr;
      background <= bist_cmd.data;
      clear <= bist_cmd.clear;
    end
  end

  assign bist_data = background ? tlc_pkg::BACKGROUND_1[WIDTH-1:0] : tlc_pkg::BACKGROUND_0[WIDTH-1:0];

  // read data is in the capture flops two edges after the macro samples
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare <= '0;
      expected <= '0;
    end else begin
      compare <= {compare[0], bist_read};
      expected <= {expected[0], background};
    end
  end

  assign pattern = expected[1] ? tlc_pkg::BACKGROUND_1[WIDTH-1:0] : tlc_pkg::BACKGROUND_0[WIDTH-1:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= 1'b0;
    end else if (clear) begin
      fail <= 1'b0;
    end else if (compare[1] && rd_data != pattern) begin
      fail <= 1'b1;
    end
  end

endmodule
