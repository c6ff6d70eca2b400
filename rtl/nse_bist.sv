// Memory BIST: March C- on every bank in turn through the macros' BIST ports.
module nse_bist #(
  parameter  int WB_DEPTH = 256,
  localparam int BANKS    = 12 + (2 << (10 - $clog2(WB_DEPTH))),
  localparam int WB_ADDR  = $clog2(WB_DEPTH)
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // START
  input  logic        bist_start,        // pin
  input  logic        command,           // accepted BIST command
  input  logic        update_busy,

  // RESULT
  output logic        busy,
  output logic        started,
  output logic        finished,
  output logic        done,
  output logic        fail,
  output logic [4:0]  fail_bank,

  // READ CHECK
  output logic [4:0]  bank,
  input  logic        read_all_zero,
  input  logic        read_all_one,

  // BIST PORTS OF ALL BANKS
  output logic [BANKS-1:0]   bist_en,
  output logic [BANKS-1:0]   bist_req,
  output logic               bist_write,
  output logic [WB_ADDR-1:0] bist_addr,
  output logic               bist_data
);

  localparam logic [4:0] LAST_BANK  = 5'(BANKS - 1);
  localparam logic [4:0] FIRST_WIDE = 5'd12;   // first weight bank, WB0

  typedef enum logic [2:0] {
    IDLE,
    SETUP,
    ENABLE,
    RUN,
    DRAIN,
    DISABLE
  } phase_t;

  phase_t      phase;
  logic        pin;
  logic        pin_before;
  logic        go;
  logic [2:0]  element;
  logic [WB_ADDR-1:0] count;        // steps through the bank, upwards in every element
  logic        second;
  logic [1:0]  drain_count;
  logic [3:0]  check_valid;         // one bit a cycle from the read to the check
  logic [3:0]  check_expect;
  logic        fail_seen;
  logic        state_clk;

  logic        single;
  logic        down;
  logic [WB_ADDR-1:0] last_address;
  logic        at_end;
  logic        op_read;
  logic        op_write;
  logic        mismatch;

  // START
  // The pin's history has no reset: it is sampled in every cycle, reset or not,
  // so that a pin held high through a core reset shows no rise after it. While
  // the state below is held in reset, a rise starts nothing.
  always_ff @(posedge clk) begin
    pin        <= bist_start;
    pin_before <= pin;
  end

  assign go       = (phase == IDLE) & (command | (pin & ~pin_before & ~update_busy));
  assign busy     = (phase != IDLE);
  assign started  = go;
  assign finished = (phase == DISABLE) & (bank == LAST_BANK);

  // MARCH ELEMENTS
  // 0 w0 up, 1 r0 w1 up, 2 r1 w0 up, 3 r0 w1 down, 4 r1 w0 down, 5 r0 up
  assign single       = (element == 3'd0) | (element == 3'd5);
  assign down         = (element == 3'd3) | (element == 3'd4);
  assign last_address = (bank >= FIRST_WIDE) ? WB_ADDR'(WB_DEPTH - 1) : WB_ADDR'(63);
  assign at_end       = (count == last_address);
  assign op_read      = (element == 3'd5) | (~single & ~second);
  assign op_write     = (element == 3'd0) | (~single & second);

  // READ CHECK
  assign mismatch = check_valid[3] & (check_expect[3] ? ~read_all_one : ~read_all_zero);

  // SEQUENCE
  nse_clock_gate u_state_gate (
    .clk       (clk),
    .enable    (busy | go),
    .scan_en   (scan_en),
    .gated_clk (state_clk)
  );

  always_ff @(posedge state_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase        <= IDLE;
      bank         <= 5'd0;
      element      <= 3'd0;
      count        <= '0;
      second       <= 1'b0;
      drain_count  <= 2'd0;
      check_valid  <= 4'd0;
      check_expect <= 4'd0;
      fail_seen    <= 1'b0;
      fail_bank    <= 5'd0;
      done         <= 1'b0;
      fail         <= 1'b0;
    end else begin
      check_valid  <= {check_valid[2:0], (phase == RUN) & op_read};
      check_expect <= {check_expect[2:0], ~element[0]};
      if (mismatch && !fail_seen) begin
        fail_bank <= bank;
      end
      if (mismatch) begin
        fail_seen <= 1'b1;
      end
      case (phase)
        IDLE: begin
          if (go) begin
            phase     <= SETUP;
            bank      <= 5'd0;
            fail_seen <= 1'b0;
            fail_bank <= 5'd0;
            done      <= 1'b0;
            fail      <= 1'b0;
          end
        end
        SETUP: begin
          phase <= ENABLE;
        end
        ENABLE: begin
          phase   <= RUN;
          element <= 3'd0;
          count   <= '0;
          second  <= 1'b0;
        end
        RUN: begin
          if (!single && !second) begin
            second <= 1'b1;
          end else begin
            second <= 1'b0;
            if (!at_end) begin
              count <= count + 1'b1;
            end else if (element == 3'd5) begin
              phase       <= DRAIN;
              drain_count <= 2'd3;
            end else begin
              element <= element + 3'd1;
              count   <= '0;
            end
          end
        end
        DRAIN: begin
          drain_count <= drain_count - 2'd1;
          if (drain_count == 2'd0) begin
            phase <= DISABLE;
          end
        end
        default: begin
          if (bank == LAST_BANK) begin
            phase <= IDLE;
            done  <= 1'b1;
            fail  <= fail_seen;
          end else begin
            phase <= ENABLE;
            bank  <= bank + 5'd1;
          end
        end
      endcase
    end
  end

  // PORT SIGNALS
  always_comb begin
    for (int i = 0; i < BANKS; i++) begin
      bist_en[i]  = (bank == 5'(i)) & ((phase == ENABLE) | (phase == RUN) | (phase == DRAIN));
      bist_req[i] = (bank == 5'(i)) & (phase == RUN);
    end
  end

  // A downward element walks the same count with the address bits inverted.
  assign bist_addr  = down ? (count ^ last_address) : count;
  assign bist_write = op_write;
  assign bist_data  = element[0];

endmodule
