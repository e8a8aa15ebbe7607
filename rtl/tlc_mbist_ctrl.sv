module tlc_mbist_ctrl (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               bist_mode,
  input  logic               start_request,
  output logic               start_acknowledge,
  output logic               done,
  output logic               busy,
  output logic               flags_clear,

  output tlc_pkg::bist_cmd_t bist_cmd
);

  typedef enum logic [2:0] {
    IDLE,
    DRAIN,
    LEAD,
    MARCH,
    TRAIL,
    OFF
  } state_t;

  localparam logic [3:0] DRAIN_LAST = 4'd15;
  localparam logic [2:0] ELEMENT_LAST = 3'd5;
  localparam logic [8:0] ADDRESS_LAST = 9'd511;

  state_t             state_q;
  logic [3:0]         drain_count_q;
  logic [1:0]         group_q;
  logic [2:0]         element_q;
  logic [8:0]         address_q;
  logic               phase_q;
  logic               abandon_q;
  logic               acknowledge_q;
  logic               done_q;
  logic               flags_clear_q;
  tlc_pkg::bist_cmd_t cmd_q;
  tlc_pkg::bist_cmd_t cmd_next;
  logic               start;
  logic               paired;
  logic               descending;
  logic               next_descending;
  logic               address_end;
  logic               element_end;
  logic               run_end;

  assign start = (state_q == IDLE) & start_request & ~acknowledge_q & bist_mode;

  // march c- elements: w0, r0 w1, r1 w0, down r0 w1, down r1 w0, r0
  assign paired = (element_q != 3'd0) & (element_q != ELEMENT_LAST);
  assign descending = (element_q == 3'd3) | (element_q == 3'd4);
  assign next_descending = (element_q == 3'd2) | (element_q == 3'd3);
  assign address_end = descending ? (address_q == 9'd0) : (address_q == ADDRESS_LAST);
  assign element_end = address_end & (~paired | phase_q);
  assign run_end = element_end & (element_q == ELEMENT_LAST) & (group_q == 2'd3);

  // sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= IDLE;
      drain_count_q <= 4'd0;
      group_q <= 2'd0;
      element_q <= 3'd0;
      address_q <= 9'd0;
      phase_q <= 1'b0;
      abandon_q <= 1'b0;
    end else begin
      case (state_q)
        IDLE: begin
          if (start) begin
            state_q <= DRAIN;
            drain_count_q <= 4'd0;
            abandon_q <= 1'b0;
          end
        end
        DRAIN: begin
          drain_count_q <= drain_count_q + 4'd1;
          if (!bist_mode) begin
            state_q <= IDLE;
          end else if (drain_count_q == DRAIN_LAST) begin
            state_q <= LEAD;
          end
        end
        LEAD: begin
          group_q <= 2'd0;
          element_q <= 3'd0;
          address_q <= 9'd0;
          phase_q <= 1'b0;
          if (!bist_mode) begin
            state_q <= TRAIL;
            abandon_q <= 1'b1;
          end else begin
            state_q <= MARCH;
          end
        end
        MARCH: begin
          if (!bist_mode) begin
            state_q <= TRAIL;
            abandon_q <= 1'b1;
          end else if (paired && !phase_q) begin
            phase_q <= 1'b1;
          end else begin
            phase_q <= 1'b0;
            if (run_end) begin
              state_q <= TRAIL;
            end else if (element_end) begin
              if (element_q == ELEMENT_LAST) begin
                element_q <= 3'd0;
                group_q <= group_q + 2'd1;
              end else begin
                element_q <= element_q + 3'd1;
              end
              address_q <= next_descending ? ADDRESS_LAST : 9'd0;
            end else if (descending) begin
              address_q <= address_q - 9'd1;
            end else begin
              address_q <= address_q + 9'd1;
            end
          end
        end
        TRAIL: begin
          state_q <= OFF;
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // command broadcast
  // the first and last cycles with bist_en high carry no operation, so that
  // every MEN and BIST_MEN is low on both sides of a BIST_EN change
  always_comb begin
    cmd_next = '0;
    cmd_next.group = group_q;
    cmd_next.clear = start;
    case (state_q)
      LEAD: begin
        cmd_next.bist_en = 1'b1;
      end
      MARCH: begin
        cmd_next.bist_en = 1'b1;
        cmd_next.read = (element_q != 3'd0) & ~phase_q;
        cmd_next.write = (element_q == 3'd0) | phase_q;
        cmd_next.addr = address_q;
        cmd_next.data = (element_q == 3'd1 || element_q == 3'd3) ? phase_q : (element_q == 3'd2 || element_q == 3'd4) ? ~phase_q : 1'b0;
      end
      TRAIL: begin
        cmd_next.bist_en = 1'b1;
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_q <= '0;
    end else begin
      cmd_q <= cmd_next;
    end
  end

  // handshake
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acknowledge_q <= 1'b0;
      done_q <= 1'b0;
      flags_clear_q <= 1'b0;
    end else begin
      acknowledge_q <= start_request & (acknowledge_q | start);
      flags_clear_q <= start;
      if (start) begin
        done_q <= 1'b0;
      end else if (state_q == OFF && !abandon_q) begin
        done_q <= 1'b1;
      end
    end
  end

  assign start_acknowledge = acknowledge_q;
  assign done = done_q;
  assign busy = state_q != IDLE;
  assign flags_clear = flags_clear_q;
  assign bist_cmd = cmd_q;

endmodule
