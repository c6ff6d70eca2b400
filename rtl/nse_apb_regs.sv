// APB register file, configuration and the requesting end of the core handshake.
module nse_apb_regs
  import nse_pkg::*;
#(
  parameter logic [31:0] ID_VALUE = 32'h4E53_4501
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        link_rst_n,
  input  logic        core_sync_rst_n,     // core reset seen here, ahead of link_rst_n
  input  logic        scan_en,

  // APB
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [15:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        irq,

  // REQUEST TO THE CORE
  output logic        req_toggle,
  output logic [12:0] hold_addr,           // word address, map below 0x8000
  output logic [31:0] hold_wdata,
  output logic        hold_write,
  output logic [2:0]  cfg_shift,
  output logic [31:0] cfg_energy_threshold,
  output logic [15:0] cfg_eigen_threshold,
  output logic [2:0]  cfg_max_rank,

  // ANSWER AND EVENTS FROM THE CORE
  input  logic        ack_toggle,
  input  logic [31:0] resp_rdata,
  input  logic        resp_err,
  input  logic        update_done_toggle,
  input  logic        update_converged,    // read only on the update's pulse
  input  logic        upload_done_toggle,
  input  logic        bist_done_toggle
);


  logic [13:0] word;
  logic        hit_id;
  logic        hit_control;
  logic        hit_status;
  logic        hit_irq_status;
  logic        hit_irq_enable;
  logic        hit_shift;
  logic        hit_energy;
  logic        hit_eigen;
  logic        hit_max_rank;
  logic        hit_result;
  logic        hit_bist_result;
  logic        hit_last_energy;
  logic        hit_min_energy;
  logic        hit_energy_result;
  logic        launch_energy;
  logic        hit_eigenvalue;
  logic        hit_matrix;
  logic        hit_vector;
  logic        hit_weight;
  logic        hit_local;
  logic        hit_core;
  logic        read_only;
  logic        several_commands;
  logic        bad_value;
  logic        core_down;
  logic        decode_error;
  logic        access;
  logic        launch;
  logic        answer_now;
  logic        local_write;
  logic        finish;
  logic        respond;
  logic        waiting;
  logic        ack_pulse;
  logic [3:0]  event_pulse;
  logic [31:0] local_rdata;
  logic        respond_err;
  logic [31:0] respond_rdata;

  logic [3:0]  irq_status;
  logic [3:0]  irq_enable;
  logic [2:0]  shift;
  logic [31:0] energy_threshold;
  logic [15:0] eigen_threshold;
  logic [2:0]  max_rank;

  logic        energy_clk;
  logic        eigen_clk;
  logic        hold_clk;
  logic        config_clk;
  logic        rdata_clk;
  logic [2:0]  unused_inputs;

  // DECODE
  assign word            = paddr[15:2];
  assign hit_id          = (word == 14'h000);
  assign hit_control     = (word == 14'h001);
  assign hit_status      = (word == 14'h002);
  assign hit_irq_status  = (word == 14'h003);
  assign hit_irq_enable  = (word == 14'h004);
  assign hit_shift       = (word == 14'h005);
  assign hit_energy      = (word == 14'h006);
  assign hit_eigen       = (word == 14'h007);
  assign hit_max_rank    = (word == 14'h008);
  assign hit_result      = (word == 14'h009);
  assign hit_bist_result = (word == 14'h00A);
  assign hit_last_energy = (word == 14'h00B);
  assign hit_min_energy  = (word == 14'h00C);
  assign hit_eigenvalue  = (word[13:4] == 10'h001);
  assign hit_matrix      = (paddr[15:10] == 6'b000100);
  assign hit_vector      = (paddr[15:10] == 6'b001000);
  assign hit_weight      = (paddr[15:14] == 2'b01);

  assign hit_local = hit_id | hit_irq_status | hit_irq_enable | hit_shift
                   | hit_energy | hit_eigen | hit_max_rank;
  assign hit_core  = hit_control | hit_status | hit_result | hit_bist_result
                   | hit_eigenvalue | hit_matrix | hit_vector | hit_weight;
  assign read_only = hit_id | hit_status | hit_result | hit_bist_result
                   | hit_eigenvalue | hit_vector | hit_weight;
  assign hit_energy_result = hit_last_energy | hit_min_energy;

  assign several_commands = (pwdata[0] & pwdata[1]) | (pwdata[0] & pwdata[2]) | (pwdata[1] & pwdata[2]);

  assign bad_value = (hit_shift & (pwdata[2:0] > 3'd5)) | (hit_max_rank & (pwdata[2:0] > 3'd4));

  // ERRORS ANSWERED HERE
  assign core_down = ~core_sync_rst_n | ~link_rst_n;

  always_comb begin
    decode_error = 1'b0;
    if (!hit_local && !hit_core) begin
      decode_error = 1'b1;
    end
    if (pwrite && (read_only || bad_value || (hit_control && several_commands))) begin
      decode_error = 1'b1;
    end
    if (!pwrite && hit_control) begin
      decode_error = 1'b1;
    end
    if (hit_core && core_down) begin
      decode_error = 1'b1;
    end
  end

  assign unused_inputs = {penable, paddr[1:0]};

  // TRANSFER CONTROL
  // A transfer starts on psel alone, so a setup phase that falls in the last
  // cycle of a reset is still answered.
  assign access      = psel & ~pready & ~waiting;

  // LAST_ENERGY and MIN_ENERGY are outside the decode of the core's own
  // window, which would answer them with an error. A read of them while the
  // core is up goes to the core instead.
  assign launch_energy = access & hit_energy_result & ~pwrite & ~core_down;
  assign launch        = (access & hit_core & ~decode_error) | launch_energy;
  assign answer_now    = access & ~launch;
  assign local_write = answer_now & pwrite & ~decode_error;
  assign finish      = waiting & (core_down | ack_pulse);
  assign respond     = answer_now | finish;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting <= 1'b0;
      pready  <= 1'b0;
      pslverr <= 1'b0;
    end else begin
      if (launch) begin
        waiting <= 1'b1;
      end else if (finish) begin
        waiting <= 1'b0;
      end
      pready  <= respond;
      pslverr <= respond & respond_err;
    end
  end

  always_ff @(posedge clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      req_toggle <= 1'b0;
    end else if (launch) begin
      req_toggle <= ~req_toggle;
    end
  end

  // READ DATA
  always_comb begin
    local_rdata = 32'd0;
    if (hit_id) begin
      local_rdata = ID_VALUE;
    end
    if (hit_irq_status) begin
      local_rdata[3:0] = irq_status;
    end
    if (hit_irq_enable) begin
      local_rdata[3:0] = irq_enable;
    end
    if (hit_shift) begin
      local_rdata[2:0] = shift;
    end
    if (hit_energy) begin
      local_rdata = energy_threshold;
    end
    if (hit_eigen) begin
      local_rdata[15:0] = eigen_threshold;
    end
    if (hit_max_rank) begin
      local_rdata[2:0] = max_rank;
    end
  end

  always_comb begin
    if (finish) begin
      respond_err   = core_down | resp_err;
      respond_rdata = resp_rdata;
    end else begin
      respond_err   = decode_error;
      respond_rdata = pwrite ? 32'd0 : local_rdata;
    end
    if (respond_err) begin
      respond_rdata = 32'd0;
    end
  end

  nse_clock_gate u_rdata_gate (
    .clk       (clk),
    .enable    (respond),
    .scan_en   (scan_en),
    .gated_clk (rdata_clk)
  );

  always_ff @(posedge rdata_clk or negedge rst_n) begin
    if (!rst_n) begin
      prdata <= 32'd0;
    end else begin
      prdata <= respond_rdata;
    end
  end

  // CONFIGURATION REGISTERS
  nse_clock_gate u_energy_gate (
    .clk       (clk),
    .enable    (local_write & hit_energy),
    .scan_en   (scan_en),
    .gated_clk (energy_clk)
  );

  nse_clock_gate u_eigen_gate (
    .clk       (clk),
    .enable    (local_write & hit_eigen),
    .scan_en   (scan_en),
    .gated_clk (eigen_clk)
  );

  always_ff @(posedge energy_clk or negedge rst_n) begin
    if (!rst_n) begin
      energy_threshold <= 32'd0;
    end else begin
      energy_threshold <= pwdata;
    end
  end

  always_ff @(posedge eigen_clk or negedge rst_n) begin
    if (!rst_n) begin
      eigen_threshold <= 16'd0;
    end else begin
      eigen_threshold <= pwdata[15:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift      <= 3'(SHIFT_RESET);
      max_rank   <= 3'(MAX_RANK);
      irq_enable <= 4'd0;
    end else begin
      if (local_write && hit_shift) begin
        shift <= pwdata[2:0];
      end
      if (local_write && hit_max_rank) begin
        max_rank <= pwdata[2:0];
      end
      if (local_write && hit_irq_enable) begin
        irq_enable <= pwdata[3:0];
      end
    end
  end

  // INTERRUPTS
  nse_toggle_sync u_ack_sync (
    .clk       (clk),
    .rst_n     (link_rst_n),
    .block     (~core_sync_rst_n),
    .toggle_in (ack_toggle),
    .pulse     (ack_pulse)
  );

  nse_toggle_sync u_update_sync (
    .clk       (clk),
    .rst_n     (link_rst_n),
    .block     (~core_sync_rst_n),
    .toggle_in (update_done_toggle),
    .pulse     (event_pulse[0])
  );

  nse_toggle_sync u_upload_sync (
    .clk       (clk),
    .rst_n     (link_rst_n),
    .block     (~core_sync_rst_n),
    .toggle_in (upload_done_toggle),
    .pulse     (event_pulse[1])
  );

  nse_toggle_sync u_bist_sync (
    .clk       (clk),
    .rst_n     (link_rst_n),
    .block     (~core_sync_rst_n),
    .toggle_in (bist_done_toggle),
    .pulse     (event_pulse[2])
  );

  // SWEEP_LIMIT
  // update_converged comes from the core domain without a synchronizer. It
  // is loaded with the update's toggle and read only on that toggle's pulse.
  assign event_pulse[3] = event_pulse[0] & ~update_converged;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= 4'd0;
      irq        <= 1'b0;
    end else begin
      if (local_write && hit_irq_status) begin
        irq_status <= (irq_status & ~pwdata[3:0]) | event_pulse;
      end else begin
        irq_status <= irq_status | event_pulse;
      end
      irq <= |(irq_status & irq_enable);
    end
  end

  // HOLDING REGISTERS
  // No reset clears them: the core reads them only between a request toggle and
  // its acknowledge, and a command that reached the core must see them whole.
  nse_clock_gate u_hold_gate (
    .clk       (clk),
    .enable    (launch),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  nse_clock_gate u_config_gate (
    .clk       (clk),
    .enable    (launch & hit_control & pwdata[0]),
    .scan_en   (scan_en),
    .gated_clk (config_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_addr  <= word[12:0];
    hold_wdata <= pwdata;
    hold_write <= pwrite;
  end

  always_ff @(posedge config_clk) begin
    cfg_shift            <= shift;
    cfg_energy_threshold <= energy_threshold;
    cfg_eigen_threshold  <= eigen_threshold;
    cfg_max_rank         <= max_rank;
  end

endmodule
