package tlc_pkg;

  localparam int PAIRS = 256;
  localparam int ANGLES = 12;
  localparam int COEF_MACROS = 6;
  localparam int MACROS = 14;
  localparam int FIFO_DEPTH = 12;

  localparam logic [3:0] STEP_RESET = 4'd4;
  localparam logic [3:0] ANGLE_COUNT_RESET = 4'd12;

  // tap instructions
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_SCAN = 4'b0010;
  localparam logic [3:0] IR_MBIST_RUN = 4'b0100;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b0101;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [31:0] IDCODE = 32'h14B5_4001;

  // mbist data backgrounds
  localparam logic [31:0] BACKGROUND_0 = 32'h5555_5555;
  localparam logic [31:0] BACKGROUND_1 = 32'hAAAA_AAAA;

  // command broadcast by the mbist controller, registered again in each collar
  typedef struct packed {
    logic       bist_en;
    logic       clear;
    logic [1:0] group;
    logic       read;
    logic       write;
    logic [8:0] addr;
    logic       data;
  } bist_cmd_t;

endpackage
