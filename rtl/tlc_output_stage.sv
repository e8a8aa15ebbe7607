module tlc_output_stage (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        residual_valid,
  input  logic        residual_first,
  input  logic [63:0] residual_data,

  output logic        res_out_valid,
  input  logic        res_out_ready,
  output logic [63:0] res_out_data,
  output logic        res_out_first,

  output logic        credit_return
);

  // the head register is the twelfth entry
  localparam int ENTRIES = tlc_pkg::FIFO_DEPTH - 1;
  localparam int WIDTH = 65;
  localparam logic [3:0] LAST_INDEX = 4'(ENTRIES - 1);

  logic [WIDTH-1:0] store_word [ENTRIES];
  logic [3:0]       write_index_q;
  logic             write_phase_q;
  logic [3:0]       read_index_q;
  logic             read_phase_q;
  logic             store_empty;
  logic [WIDTH-1:0] incoming;
  logic             candidate_valid;
  logic [WIDTH-1:0] candidate;
  logic             head_load;
  logic             head_valid_q;
  logic [WIDTH-1:0] head_q;
  logic             credit_return_q;

  assign incoming = residual_valid ? {residual_data, residual_first} : '0;
  assign store_empty = (write_index_q == read_index_q) & (write_phase_q == read_phase_q);

  // write side
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index_q <= 4'd0;
      write_phase_q <= 1'b0;
    end else if (residual_valid) begin
      if (write_index_q == LAST_INDEX) begin
        write_index_q <= 4'd0;
        write_phase_q <= ~write_phase_q;
      end else begin
        write_index_q <= write_index_q + 4'd1;
      end
    end
  end

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_store
    logic             entry_clk;
    logic [WIDTH-1:0] entry_q;

    tlc_clock_gate u_gate (
      .clk         (clk),
      .enable      (residual_valid & (write_index_q == 4'(entry))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= incoming;
    end

    assign store_word[entry] = entry_q;
  end

  // read side
  // an empty store passes the incoming word straight to the head register.
  // the word is written into the store as well, so the read index steps past it.
  assign candidate_valid = ~store_empty | residual_valid;
  assign candidate = store_empty ? incoming : store_word[read_index_q];
  assign head_load = ~head_valid_q | res_out_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_index_q <= 4'd0;
      read_phase_q <= 1'b0;
    end else if (head_load && candidate_valid) begin
      if (read_index_q == LAST_INDEX) begin
        read_index_q <= 4'd0;
        read_phase_q <= ~read_phase_q;
      end else begin
        read_index_q <= read_index_q + 4'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
      head_q <= '0;
    end else if (head_load) begin
      head_valid_q <= candidate_valid;
      head_q <= candidate;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_return_q <= 1'b0;
    end else begin
      credit_return_q <= head_valid_q & res_out_ready;
    end
  end

  assign res_out_valid = head_valid_q;
  assign res_out_first = head_q[0];
  assign res_out_data = head_q[WIDTH-1:1];
  assign credit_return = credit_return_q;

endmodule
