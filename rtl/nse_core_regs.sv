// Core-domain registers: commands, status, memory windows and the weight-set state.
module nse_core_regs #(
  parameter  int WB_DEPTH  = 256,
  localparam int BANK_BITS = 10 - $clog2(WB_DEPTH),
  localparam int WB_BANKS  = 2 << BANK_BITS,   // both sets
  localparam int BANKS     = 12 + WB_BANKS,
  localparam int WB_ADDR   = $clog2(WB_DEPTH)
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 link_rst_n,
  input  logic                 apb_sync_rst_n,   // APB reset seen here, ahead of link_rst_n
  input  logic                 scan_en,

  // REQUEST FROM THE APB DOMAIN
  input  logic                 req_toggle,
  input  logic [12:0]          hold_addr,
  input  logic [31:0]          hold_wdata,
  input  logic                 hold_write,
  output logic                 ack_toggle,
  output logic [31:0]          resp_rdata,
  output logic                 resp_err,
  output logic                 update_done_toggle,
  output logic                 update_converged, // CONVERGED of the update that toggled
  output logic                 upload_done_toggle,
  output logic                 bist_done_toggle,

  // ENGINE
  output logic                 engine_start,
  output logic                 staging_set,
  output logic                 update_running,   // also in the cycle of the start
  output logic                 engine_owns,      // the engine may use the banks
  input  logic                 engine_busy,
  input  logic                 engine_done,
  input  logic [2:0]           result_rank,
  input  logic [3:0]           result_sweeps,
  input  logic [15:0]          result_steps,
  input  logic [15:0][15:0]    result_eigenvalue,
  input  logic [15:0][3:0]     result_slot,
  input  logic                 result_copy,
  input  logic [31:0]          result_last_energy,
  input  logic [31:0]          result_min_energy,
  input  logic [3:0]           result_min_sweep,
  input  logic                 result_converged,

  // UPLOAD
  output logic                 arm,
  input  logic                 armed,
  input  logic                 upload_finished,

  // BIST
  output logic                 bist_command,
  input  logic                 bist_started,
  input  logic                 bist_busy,
  input  logic                 bist_finished,
  input  logic                 bist_done,
  input  logic                 bist_fail,
  input  logic [4:0]           bist_fail_bank,

  // WEIGHT SETS
  output logic                 active_set,
  output logic [1:0]           set_valid,

  // WINDOWS
  output logic [BANKS-1:0]     window_req,
  output logic [BANKS-1:0]     window_select,    // bank of the access, granted or not
  output logic                 window_write,
  output logic [WB_ADDR-1:0]   window_addr,
  output logic [63:0]          window_wdata,
  output logic [1:0]           window_mask,
  output logic                 window_reading,   // holds the read select on window_bank
  output logic [4:0]           window_bank,
  output logic                 window_half,
  input  logic [31:0]          window_element,
  input  logic [WB_BANKS-1:0]  east_req,
  input  logic [WB_BANKS-1:0]  upload_req
);

  typedef enum logic [1:0] {
    IDLE,
    DECODE,
    ACCESS,
    WAIT
  } state_t;

  state_t      state;
  logic        req_pulse;
  logic        capture_clk;
  logic        answer_clk;
  logic [12:0] addr;
  logic [31:0] wdata;
  logic        write;
  logic [1:0]  wait_count;

  logic        is_vector;
  logic        is_weight;
  logic        is_window;
  logic        is_control;
  logic        update_busy;
  logic        running;
  logic        complete_flag;
  logic        start_refused;
  logic        arm_refused;

  logic        command_start;
  logic        command_arm;
  logic        start_ok;
  logic        arm_ok;
  logic        bist_ok;
  logic        start_accept;
  logic        arm_accept;

  logic [BANKS-1:0] window_onehot;
  logic        bank_taken;
  logic        granted;
  logic        answer;
  logic        answer_err;
  logic [31:0] answer_rdata;
  logic [31:0] register_rdata;
  logic [31:0] energy_rdata;
  logic [31:0] status_word;

  // REQUEST
  nse_toggle_sync u_req_sync (
    .clk       (clk),
    .rst_n     (link_rst_n),
    .block     (~apb_sync_rst_n),
    .toggle_in (req_toggle),
    .pulse     (req_pulse)
  );

  // The holding registers are sampled only here, on the pulse, when they have
  // been stable since the toggle was sent.
  nse_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (req_pulse),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    addr  <= hold_addr;
    wdata <= hold_wdata;
    write <= hold_write;
  end

  // DECODE
  // The APB side has refused every address outside the map, so only the bits
  // that tell the remaining targets apart are looked at.
  assign is_weight  = addr[12];
  assign is_vector  = ~addr[12] & addr[11];
  assign is_window  = addr[12] | addr[11] | addr[10];
  assign is_control = ~is_window & ~addr[4] & (addr[3:0] == 4'd1);

  assign command_start = is_control & write & wdata[0];
  assign command_arm   = is_control & write & wdata[1];
  assign bist_command  = (state == DECODE) & is_control & write & wdata[2] & bist_ok;

  // COMMAND RULES
  assign update_busy = running | engine_busy;
  assign start_ok    = ~update_busy & ~bist_busy & complete_flag & ~armed;
  assign arm_ok      = ~update_busy & ~bist_busy;
  assign bist_ok     = ~update_busy & ~bist_busy;

  assign start_accept = (state == DECODE) & command_start & start_ok;
  assign arm_accept   = (state == DECODE) & command_arm & arm_ok;

  assign arm            = arm_accept;
  assign update_running = update_busy | start_accept;
  assign engine_owns    = running;

  // WINDOW ADDRESSES
  always_comb begin
    window_bank = 5'd0;
    window_addr = '0;
    if (is_weight) begin
      window_bank = 5'd12 + 5'({addr[11], addr[BANK_BITS:1]});
      window_addr = {addr[10:4], addr[3:BANK_BITS+1]};
    end else if (is_vector) begin
      window_bank = 5'd8 + {3'b000, result_copy, addr[3]};
      window_addr = WB_ADDR'({addr[7:4], addr[2:1]});
    end else begin
      window_bank = {3'b000, addr[5:4] + addr[3:2]};
      window_addr = WB_ADDR'({addr[7:4], addr[1]});
    end
  end

  assign window_half    = addr[0];
  assign window_write   = write;
  assign window_wdata   = {wdata, wdata};
  assign window_mask    = addr[0] ? 2'b10 : 2'b01;
  assign window_reading = (state == ACCESS) | (state == WAIT);

  // The bank is decoded once, in DECODE, and the data and address selects use
  // window_select, so the grant reaches only the request bits.
  always_ff @(posedge clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      window_onehot <= '0;
    end else if (state == DECODE) begin
      for (int i = 0; i < BANKS; i++) begin
        window_onehot[i] <= (window_bank == 5'(i));
      end
    end
  end

  // A weight bank is free in a cycle when neither port uses it.
  assign bank_taken = |(window_onehot[BANKS-1:12] & (east_req | upload_req));
  assign granted    = (state == ACCESS) & ~bank_taken;

  always_comb begin
    for (int i = 0; i < BANKS; i++) begin
      window_select[i] = (state == ACCESS) & window_onehot[i];
      window_req[i]    = window_select[i];
    end
    for (int i = 12; i < BANKS; i++) begin
      window_req[i] = window_select[i] & ~east_req[i - 12] & ~upload_req[i - 12];
    end
  end

  // REGISTER READS
  assign status_word = {21'd0,
                        arm_refused,
                        start_refused,
                        bist_fail,
                        bist_done,
                        bist_busy,
                        set_valid,
                        active_set,
                        complete_flag,
                        armed,
                        update_busy};

  always_comb begin
    register_rdata = 32'd0;
    if (addr[4]) begin
      register_rdata[15:0]  = result_eigenvalue[addr[3:0]];
      register_rdata[19:16] = result_slot[addr[3:0]];
    end else if (addr[3:0] == 4'd2) begin
      register_rdata = status_word;
    end else if (addr[3:0] == 4'd9) begin
      register_rdata[2:0]   = result_rank;
      register_rdata[7:4]   = result_sweeps;
      register_rdata[31:16] = result_steps;
    end else if (addr[3:0] == 4'd10) begin
      register_rdata[4:0] = bist_fail_bank;
      register_rdata[8]   = bist_fail;
    end
  end

  // The energy registers and the new RESULT fields read as words of their
  // own, ORed into the response, where every other read gives 0 in their place.
  always_comb begin
    energy_rdata = 32'd0;
    if (state == DECODE && !is_window && !is_control && !addr[4]) begin
      if (addr[3:0] == 4'd9) begin
        energy_rdata[11:8] = result_min_sweep;
        energy_rdata[12]   = result_converged;
      end else if (addr[3:0] == 4'd11) begin
        energy_rdata = result_last_energy;
      end else if (addr[3:0] == 4'd12) begin
        energy_rdata = result_min_energy;
      end
    end
  end

  // REQUEST SEQUENCE
  always_comb begin
    answer       = 1'b0;
    answer_err   = 1'b0;
    answer_rdata = 32'd0;
    case (state)
      DECODE: begin
        if (is_window) begin
          answer     = update_busy | bist_busy;
          answer_err = 1'b1;
        end else if (is_control) begin
          answer     = 1'b1;
          answer_err = (command_start & ~start_ok) | (command_arm & ~arm_ok) | (wdata[2] & ~bist_ok);
        end else begin
          answer       = 1'b1;
          answer_rdata = register_rdata;
        end
      end
      ACCESS: begin
        answer = granted & write;
      end
      WAIT: begin
        answer       = (wait_count == 2'd0);
        answer_rdata = window_element;
      end
      default: begin
        answer = 1'b0;
      end
    endcase
  end

  always_ff @(posedge clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      state      <= IDLE;
      wait_count <= 2'd0;
      ack_toggle <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (req_pulse) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          if (answer) begin
            state <= IDLE;
          end else begin
            state <= ACCESS;
          end
        end
        ACCESS: begin
          if (answer) begin
            state <= IDLE;
          end else if (granted) begin
            state <= WAIT;
          end
        end
        default: begin
          if (answer) begin
            state <= IDLE;
          end
        end
      endcase
      if (granted) begin
        wait_count <= 2'd2;
      end else if (wait_count != 2'd0) begin
        wait_count <= wait_count - 2'd1;
      end
      if (answer) begin
        ack_toggle <= ~ack_toggle;
      end
    end
  end

  nse_clock_gate u_answer_gate (
    .clk       (clk),
    .enable    (answer),
    .scan_en   (scan_en),
    .gated_clk (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    resp_rdata <= (answer_err ? 32'd0 : answer_rdata) | energy_rdata;
    resp_err   <= answer_err;
  end

  // UPDATE AND WEIGHT SETS
  assign staging_set = ~active_set;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running           <= 1'b0;
      engine_start      <= 1'b0;
      active_set        <= 1'b0;
      set_valid         <= 2'b00;
      complete_flag     <= 1'b0;
      start_refused     <= 1'b0;
      arm_refused       <= 1'b0;
    end else begin
      engine_start <= start_accept;
      if (start_accept) begin
        running                <= 1'b1;
        set_valid[staging_set] <= 1'b0;
      end else if (engine_done) begin
        running                <= 1'b0;
        active_set             <= staging_set;
        set_valid[staging_set] <= 1'b1;
      end
      if (bist_started) begin
        set_valid <= 2'b00;
      end
      if (start_accept || arm_accept || bist_started) begin
        complete_flag <= 1'b0;
      end else if (upload_finished && !bist_busy) begin
        complete_flag <= 1'b1;
      end
      if (state == DECODE && command_start) begin
        start_refused <= ~start_ok;
      end
      if (state == DECODE && command_arm) begin
        arm_refused <= ~arm_ok;
      end
    end
  end

  // EVENTS
  always_ff @(posedge clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      update_done_toggle <= 1'b0;
      upload_done_toggle <= 1'b0;
      bist_done_toggle   <= 1'b0;
    end else begin
      if (engine_done) begin
        update_done_toggle <= ~update_done_toggle;
      end
      if (upload_finished) begin
        upload_done_toggle <= ~upload_done_toggle;
      end
      if (bist_finished) begin
        bist_done_toggle <= ~bist_done_toggle;
      end
    end
  end

  // The copy has no reset. The core reset clears CONVERGED, and the APB side
  // may still take the update's pulse after that reset.
  always_ff @(posedge clk) begin
    if (engine_done) begin
      update_converged <= result_converged;
    end
  end

endmodule
