module tlc_booth_product #(
  parameter int WIDTH = 34
) (
  input  logic [15:0]      multiplicand,
  input  logic [15:0]      multiplier,
  input  logic             negate,
  output logic [WIDTH-1:0] rows [9]
);

  function automatic logic [WIDTH-1:0] sign_constant();
    logic [WIDTH-1:0] sum;
    sum = '0;
    for (int j = 0; j < 8; j++) begin
      sum = sum - (WIDTH'(1) << (16 + 2 * j));
    end
    return sum;
  endfunction

  localparam logic [WIDTH-1:0] SIGN_CONSTANT = sign_constant();

  logic [16:0] single;
  logic [16:0] double;
  logic [15:0] negative_bits;

  assign single = {multiplicand[15], multiplicand};
  assign double = {multiplicand, 1'b0};

  // radix-4 recoding and selection
  for (genvar j = 0; j < 8; j++) begin : digit
    logic high;
    logic middle;
    logic low;
    logic negative;
    logic one;
    logic two;
    logic [16:0] selected;
    logic [16:0] partial;

    assign high = multiplier[2*j+1];
    assign middle = multiplier[2*j];
    if (j == 0) begin : first
      assign low = 1'b0;
    end else begin : other
      assign low = multiplier[2*j-1];
    end

    assign negative = high ^ negate;
    assign one = middle ^ low;
    assign two = (high & ~middle & ~low) | (~high & middle & low);
    assign selected = ({17{one}} & single) | ({17{two}} & double);
    assign partial = selected ^ {17{negative}};

    // sign bit inverted here, its weight is taken out in SIGN_CONSTANT
    assign rows[j] = WIDTH'({~partial[16], partial[15:0]}) << (2 * j);
    assign negative_bits[2*j] = negative;
    assign negative_bits[2*j+1] = 1'b0;
  end

  assign rows[8] = SIGN_CONSTANT | WIDTH'(negative_bits);

endmodule
