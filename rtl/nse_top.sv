// Null-steering engine: four rotation tiles, 20 SRAMs, control and projection.
module nse_top
  import nse_pkg::*;
#(
  parameter int WB_DEPTH = 256   // words of a weight bank, 256 or 512
) (
  // CLOCKS AND RESETS
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        apb_clk,
  input  logic        apb_rst_n,

  // APB
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [15:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        irq,

  // UPLOAD
  input  logic        up_valid,
  input  logic [63:0] up_data,
  output logic        up_ready,

  // WEIGHT PORT
  input  logic        bf_req_valid,
  input  logic [6:0]  bf_req_beam,
  output logic        bf_wt_valid,
  output logic [63:0] bf_wt_data,

  // BIST
  input  logic        bist_start,
  output logic        bist_done,
  output logic        bist_fail,

  // SCAN
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out
);

  // WEIGHT BANKS
  // A set holds 1,024 words, so 512-word banks halve the banks of each set.
  // The ID tells software which arrangement it has.
  localparam int BANK_BITS = 10 - $clog2(WB_DEPTH);
  localparam int SET_BANKS = 1 << BANK_BITS;
  localparam int WB_BANKS  = 2 * SET_BANKS;
  localparam int BANKS     = 12 + WB_BANKS;
  localparam int WB_ADDR   = $clog2(WB_DEPTH);
  localparam logic [31:0] ID_VALUE = (WB_DEPTH == 512) ? 32'h4E53_4502 : 32'h4E53_4501;

  // RESET NETS
  // The SRAM wrappers take core_reset_n synchronously and the rest of the
  // domain asynchronously; the net is synchronized, so both are safe.
  /* verilator lint_off SYNCASYNCNET */
  logic core_reset_n;
  /* verilator lint_on SYNCASYNCNET */
  logic core_link_n;
  logic apb_reset_seen_n;
  logic apb_reset_n;
  logic apb_link_n;
  logic core_reset_seen_n;

  // CROSSING
  logic        req_toggle;
  logic [12:0] hold_addr;
  logic [31:0] hold_wdata;
  logic        hold_write;
  logic [2:0]  cfg_shift;
  logic [31:0] cfg_energy_threshold;
  logic [15:0] cfg_eigen_threshold;
  logic [2:0]  cfg_max_rank;
  logic        ack_toggle;
  logic [31:0] resp_rdata;
  logic        resp_err;
  logic        update_done_toggle;
  logic        update_converged;
  logic        upload_done_toggle;
  logic        bist_done_toggle;

  // ENGINE
  logic              engine_start;
  logic              staging_set;
  logic              engine_busy;
  logic              engine_done;
  logic [2:0]        result_rank;
  logic [3:0]        result_sweeps;
  logic [15:0]       result_steps;
  logic [15:0][15:0] result_eigenvalue;
  logic [15:0][3:0]  result_slot;
  logic              result_copy;
  logic [31:0]       result_last_energy;
  logic [31:0]       result_min_energy;
  logic [3:0]        result_min_sweep;
  logic              result_converged;

  logic [3:0]        tile_pivot_valid;
  logic [3:0]        tile_pivot_pair;
  logic [3:0]        tile_pivot_parity;
  logic [3:0][15:0]  tile_pivot_app;
  logic [3:0][15:0]  tile_pivot_aqq;
  logic [3:0][31:0]  tile_pivot_apq;
  logic [3:0]        tile_pair_valid;
  logic [3:0]        tile_pair_select;
  logic [3:0]        tile_pair_parity;
  logic [3:0][31:0]  tile_pair_xp;
  logic [3:0][31:0]  tile_pair_xq;
  logic [3:0]        tile_out_valid;
  logic [3:0][31:0]  tile_out_xp;
  logic [3:0][31:0]  tile_out_xq;
  logic [3:0]        tile_solve_done;
  logic [3:0]        tile_solve_pair;

  logic [7:0]        mb_req;
  logic [7:0]        mb_write;
  logic [7:0][5:0]   mb_addr;
  logic [7:0][63:0]  mb_wdata;
  logic [7:0][63:0]  mb_rdata;
  logic [3:0]        eb_req;
  logic [3:0]        eb_write;
  logic [3:0][5:0]   eb_addr;
  logic [3:0][63:0]  eb_wdata;
  logic [3:0][63:0]  eb_rdata;
  logic [SET_BANKS-1:0]              wb_req;
  logic [SET_BANKS-1:0]              wb_write;
  logic [SET_BANKS-1:0][WB_ADDR-1:0] wb_addr;
  logic [SET_BANKS-1:0][63:0]        wb_wdata;
  logic [SET_BANKS-1:0][63:0]        wb_rdata;

  // CONTROL
  logic        arm;
  logic        armed;
  logic        upload_finished;
  logic        update_running;
  logic        engine_owns;
  logic        active_set;
  logic [1:0]  set_valid;
  logic [1:0]  set_reading;
  logic        bist_command;
  logic        bist_busy;
  logic        bist_started;
  logic        bist_finished;
  logic [4:0]  bist_fail_bank;
  logic [4:0]  bist_bank;
  logic        read_all_zero;
  logic        read_all_one;

  // BANK SOURCES
  logic [BANKS-1:0]              engine_req;
  logic [BANKS-1:0]              engine_write;
  logic [BANKS-1:0][WB_ADDR-1:0] engine_addr;
  logic [11:0][63:0]             engine_wdata;
  logic [SET_BANKS-1:0][63:0]    weight_wdata;
  logic [BANKS-1:0]              window_req;
  logic [BANKS-1:0]              window_select;
  logic              window_write;
  logic [WB_ADDR-1:0] window_addr;
  logic [63:0]       window_wdata;
  logic [1:0]        window_mask;
  logic              window_reading;
  logic [4:0]        window_bank;
  logic              window_half;
  logic [31:0]       window_element;
  logic [WB_BANKS-1:0] upload_req;
  logic [WB_ADDR-1:0]  upload_addr;
  logic [63:0]         upload_wdata;
  logic [WB_BANKS-1:0] east_req;
  logic [WB_ADDR-1:0]  east_addr;
  logic [BANKS-1:0]    bist_en;
  logic [BANKS-1:0]    bist_req;
  logic                bist_write;
  logic [WB_ADDR-1:0]  bist_addr;
  logic                bist_data;

  // BANKS
  logic [BANKS-1:0]              bank_req;
  logic [BANKS-1:0]              bank_write;
  logic [BANKS-1:0][WB_ADDR-1:0] bank_addr;
  logic [BANKS-1:0][63:0]        bank_wdata;
  logic [BANKS-1:0][1:0]         bank_mask;
  logic [BANKS-1:0][63:0]        bank_rdata;

  logic [3:0]                  unused_scan_in;
  logic [WB_BANKS-1:0][1:0]    unused_mask;
  logic [11:0][WB_ADDR-7:0]    unused_addr;

  // RESETS
  nse_reset_sync u_core_reset (
    .clk               (core_clk),
    .test_mode         (test_mode),
    .local_rst_n       (core_rst_n),
    .remote_rst_n      (apb_rst_n),
    .rst_n             (core_reset_n),
    .link_rst_n        (core_link_n),
    .remote_sync_rst_n (apb_reset_seen_n)
  );

  nse_reset_sync u_apb_reset (
    .clk               (apb_clk),
    .test_mode         (test_mode),
    .local_rst_n       (apb_rst_n),
    .remote_rst_n      (core_rst_n),
    .rst_n             (apb_reset_n),
    .link_rst_n        (apb_link_n),
    .remote_sync_rst_n (core_reset_seen_n)
  );

  // REGISTERS
  nse_apb_regs #(
    .ID_VALUE (ID_VALUE)
  ) u_apb_regs (
    .clk                  (apb_clk),
    .rst_n                (apb_reset_n),
    .link_rst_n           (apb_link_n),
    .core_sync_rst_n      (core_reset_seen_n),
    .scan_en              (scan_en),
    .psel                 (apb_psel),
    .penable              (apb_penable),
    .pwrite               (apb_pwrite),
    .paddr                (apb_paddr),
    .pwdata               (apb_pwdata),
    .prdata               (apb_prdata),
    .pready               (apb_pready),
    .pslverr              (apb_pslverr),
    .irq                  (irq),
    .req_toggle           (req_toggle),
    .hold_addr            (hold_addr),
    .hold_wdata           (hold_wdata),
    .hold_write           (hold_write),
    .cfg_shift            (cfg_shift),
    .cfg_energy_threshold (cfg_energy_threshold),
    .cfg_eigen_threshold  (cfg_eigen_threshold),
    .cfg_max_rank         (cfg_max_rank),
    .ack_toggle           (ack_toggle),
    .resp_rdata           (resp_rdata),
    .resp_err             (resp_err),
    .update_done_toggle   (update_done_toggle),
    .update_converged     (update_converged),
    .upload_done_toggle   (upload_done_toggle),
    .bist_done_toggle     (bist_done_toggle)
  );

  nse_core_regs #(
    .WB_DEPTH (WB_DEPTH)
  ) u_core_regs (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .link_rst_n         (core_link_n),
    .apb_sync_rst_n     (apb_reset_seen_n),
    .scan_en            (scan_en),
    .req_toggle         (req_toggle),
    .hold_addr          (hold_addr),
    .hold_wdata         (hold_wdata),
    .hold_write         (hold_write),
    .ack_toggle         (ack_toggle),
    .resp_rdata         (resp_rdata),
    .resp_err           (resp_err),
    .update_done_toggle (update_done_toggle),
    .update_converged   (update_converged),
    .upload_done_toggle (upload_done_toggle),
    .bist_done_toggle   (bist_done_toggle),
    .engine_start       (engine_start),
    .staging_set        (staging_set),
    .engine_busy        (engine_busy),
    .engine_done        (engine_done),
    .result_rank        (result_rank),
    .result_sweeps      (result_sweeps),
    .result_steps       (result_steps),
    .result_eigenvalue  (result_eigenvalue),
    .result_slot        (result_slot),
    .result_copy        (result_copy),
    .result_last_energy (result_last_energy),
    .result_min_energy  (result_min_energy),
    .result_min_sweep   (result_min_sweep),
    .result_converged   (result_converged),
    .arm                (arm),
    .armed              (armed),
    .upload_finished    (upload_finished),
    .bist_command       (bist_command),
    .update_running     (update_running),
    .engine_owns        (engine_owns),
    .bist_started       (bist_started),
    .bist_busy          (bist_busy),
    .bist_finished      (bist_finished),
    .bist_done          (bist_done),
    .bist_fail          (bist_fail),
    .bist_fail_bank     (bist_fail_bank),
    .active_set         (active_set),
    .set_valid          (set_valid),
    .window_req         (window_req),
    .window_select      (window_select),
    .window_write       (window_write),
    .window_addr        (window_addr),
    .window_wdata       (window_wdata),
    .window_mask        (window_mask),
    .window_reading     (window_reading),
    .window_bank        (window_bank),
    .window_half        (window_half),
    .window_element     (window_element),
    .east_req           (east_req),
    .upload_req         (upload_req)
  );

  // PORTS
  nse_upload #(
    .WB_DEPTH (WB_DEPTH)
  ) u_upload (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .scan_en     (scan_en),
    .up_valid    (up_valid),
    .up_data     (up_data),
    .up_ready    (up_ready),
    .arm         (arm),
    .disarm      (bist_started),
    .staging_set (staging_set),
    .hold        (update_running | bist_busy),
    .set_reading (set_reading),
    .armed       (armed),
    .finished    (upload_finished),
    .bank_req    (upload_req),
    .bank_addr   (upload_addr),
    .bank_wdata  (upload_wdata)
  );

  nse_weight_port #(
    .WB_DEPTH (WB_DEPTH)
  ) u_weight_port (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .bf_req_valid (bf_req_valid),
    .bf_req_beam  (bf_req_beam),
    .bf_wt_valid  (bf_wt_valid),
    .bf_wt_data   (bf_wt_data),
    .active_set   (active_set),
    .set_valid    (set_valid),
    .set_reading  (set_reading),
    .bank_req     (east_req),
    .bank_addr    (east_addr),
    .bank_rdata   (bank_rdata[BANKS-1:12])
  );

  // BIST
  nse_bist #(
    .WB_DEPTH (WB_DEPTH)
  ) u_bist (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .bist_start    (bist_start),
    .command       (bist_command),
    .update_busy   (update_running | window_reading),   // the pin is also ignored during a window read
    .busy          (bist_busy),
    .started       (bist_started),
    .finished      (bist_finished),
    .done          (bist_done),
    .fail          (bist_fail),
    .fail_bank     (bist_fail_bank),
    .bank          (bist_bank),
    .read_all_zero (read_all_zero),
    .read_all_one  (read_all_one),
    .bist_en       (bist_en),
    .bist_req      (bist_req),
    .bist_write    (bist_write),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data)
  );

  nse_read_select #(
    .BANKS (BANKS)
  ) u_read_select (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .bank_rdata     (bank_rdata),
    .window_reading (window_reading),
    .window_bank    (window_bank),
    .window_half    (window_half),
    .bist_bank      (bist_bank),
    .element        (window_element),
    .all_zero       (read_all_zero),
    .all_one        (read_all_one)
  );

  // ENGINE
  nse_engine #(
    .WB_DEPTH (WB_DEPTH)
  ) u_engine (
    .clk                  (core_clk),
    .rst_n                (core_reset_n),
    .scan_en              (scan_en),
    .start                (engine_start),
    .cfg_shift            (cfg_shift),
    .cfg_energy_threshold (cfg_energy_threshold),
    .cfg_eigen_threshold  (cfg_eigen_threshold),
    .cfg_max_rank         (cfg_max_rank),
    .staging_set          (staging_set),
    .busy                 (engine_busy),
    .done                 (engine_done),
    .result_rank          (result_rank),
    .result_sweeps        (result_sweeps),
    .result_steps         (result_steps),
    .result_eigenvalue    (result_eigenvalue),
    .result_slot          (result_slot),
    .result_copy          (result_copy),
    .result_last_energy   (result_last_energy),
    .result_min_energy    (result_min_energy),
    .result_min_sweep     (result_min_sweep),
    .result_converged     (result_converged),
    .tile_pivot_valid     (tile_pivot_valid),
    .tile_pivot_pair      (tile_pivot_pair),
    .tile_pivot_parity    (tile_pivot_parity),
    .tile_pivot_app       (tile_pivot_app),
    .tile_pivot_aqq       (tile_pivot_aqq),
    .tile_pivot_apq       (tile_pivot_apq),
    .tile_pair_valid      (tile_pair_valid),
    .tile_pair_select     (tile_pair_select),
    .tile_pair_parity     (tile_pair_parity),
    .tile_pair_xp         (tile_pair_xp),
    .tile_pair_xq         (tile_pair_xq),
    .tile_out_valid       (tile_out_valid),
    .tile_out_xp          (tile_out_xp),
    .tile_out_xq          (tile_out_xq),
    .tile_solve_done      (tile_solve_done),
    .tile_solve_pair      (tile_solve_pair),
    .mb_req               (mb_req),
    .mb_write             (mb_write),
    .mb_addr              (mb_addr),
    .mb_wdata             (mb_wdata),
    .mb_rdata             (mb_rdata),
    .eb_req               (eb_req),
    .eb_write             (eb_write),
    .eb_addr              (eb_addr),
    .eb_wdata             (eb_wdata),
    .eb_rdata             (eb_rdata),
    .wb_req               (wb_req),
    .wb_write             (wb_write),
    .wb_addr              (wb_addr),
    .wb_wdata             (wb_wdata),
    .wb_rdata             (wb_rdata)
  );

  // TILES

  nse_tile u_tile0 (
    .core_clk        (core_clk),
    .core_rst_n      (core_reset_n),
    .in_pivot_valid  (tile_pivot_valid[0]),
    .in_pivot_pair   (tile_pivot_pair[0]),
    .in_pivot_parity (tile_pivot_parity[0]),
    .in_pivot_app    (tile_pivot_app[0]),
    .in_pivot_aqq    (tile_pivot_aqq[0]),
    .in_pivot_apq    (tile_pivot_apq[0]),
    .in_pair_valid   (tile_pair_valid[0]),
    .in_pair_select  (tile_pair_select[0]),
    .in_pair_parity  (tile_pair_parity[0]),
    .in_pair_xp      (tile_pair_xp[0]),
    .in_pair_xq      (tile_pair_xq[0]),
    .out_pair_valid  (tile_out_valid[0]),
    .out_pair_xp     (tile_out_xp[0]),
    .out_pair_xq     (tile_out_xq[0]),
    .out_solve_done  (tile_solve_done[0]),
    .out_solve_pair  (tile_solve_pair[0]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[3:0]),
    .scan_out        (scan_out[3:0])
  );

  nse_tile u_tile1 (
    .core_clk        (core_clk),
    .core_rst_n      (core_reset_n),
    .in_pivot_valid  (tile_pivot_valid[1]),
    .in_pivot_pair   (tile_pivot_pair[1]),
    .in_pivot_parity (tile_pivot_parity[1]),
    .in_pivot_app    (tile_pivot_app[1]),
    .in_pivot_aqq    (tile_pivot_aqq[1]),
    .in_pivot_apq    (tile_pivot_apq[1]),
    .in_pair_valid   (tile_pair_valid[1]),
    .in_pair_select  (tile_pair_select[1]),
    .in_pair_parity  (tile_pair_parity[1]),
    .in_pair_xp      (tile_pair_xp[1]),
    .in_pair_xq      (tile_pair_xq[1]),
    .out_pair_valid  (tile_out_valid[1]),
    .out_pair_xp     (tile_out_xp[1]),
    .out_pair_xq     (tile_out_xq[1]),
    .out_solve_done  (tile_solve_done[1]),
    .out_solve_pair  (tile_solve_pair[1]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[7:4]),
    .scan_out        (scan_out[7:4])
  );

  nse_tile u_tile2 (
    .core_clk        (core_clk),
    .core_rst_n      (core_reset_n),
    .in_pivot_valid  (tile_pivot_valid[2]),
    .in_pivot_pair   (tile_pivot_pair[2]),
    .in_pivot_parity (tile_pivot_parity[2]),
    .in_pivot_app    (tile_pivot_app[2]),
    .in_pivot_aqq    (tile_pivot_aqq[2]),
    .in_pivot_apq    (tile_pivot_apq[2]),
    .in_pair_valid   (tile_pair_valid[2]),
    .in_pair_select  (tile_pair_select[2]),
    .in_pair_parity  (tile_pair_parity[2]),
    .in_pair_xp      (tile_pair_xp[2]),
    .in_pair_xq      (tile_pair_xq[2]),
    .out_pair_valid  (tile_out_valid[2]),
    .out_pair_xp     (tile_out_xp[2]),
    .out_pair_xq     (tile_out_xq[2]),
    .out_solve_done  (tile_solve_done[2]),
    .out_solve_pair  (tile_solve_pair[2]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[11:8]),
    .scan_out        (scan_out[11:8])
  );

  nse_tile u_tile3 (
    .core_clk        (core_clk),
    .core_rst_n      (core_reset_n),
    .in_pivot_valid  (tile_pivot_valid[3]),
    .in_pivot_pair   (tile_pivot_pair[3]),
    .in_pivot_parity (tile_pivot_parity[3]),
    .in_pivot_app    (tile_pivot_app[3]),
    .in_pivot_aqq    (tile_pivot_aqq[3]),
    .in_pivot_apq    (tile_pivot_apq[3]),
    .in_pair_valid   (tile_pair_valid[3]),
    .in_pair_select  (tile_pair_select[3]),
    .in_pair_parity  (tile_pair_parity[3]),
    .in_pair_xp      (tile_pair_xp[3]),
    .in_pair_xq      (tile_pair_xq[3]),
    .out_pair_valid  (tile_out_valid[3]),
    .out_pair_xp     (tile_out_xp[3]),
    .out_pair_xq     (tile_out_xq[3]),
    .out_solve_done  (tile_solve_done[3]),
    .out_solve_pair  (tile_solve_pair[3]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[15:12]),
    .scan_out        (scan_out[15:12])
  );

  // The top's own chains are stitched after placement.
  assign scan_out[19:16] = 4'd0;
  assign unused_scan_in  = scan_in[19:16];

  // ENGINE BANK MAPPING
  // The engine sees the staging set as its weight banks 0 to 3.
  always_comb begin
    engine_req   = '0;
    engine_write = '0;
    engine_addr  = '0;
    engine_wdata = '0;
    for (int i = 0; i < 8; i++) begin
      engine_req[i]   = mb_req[i];
      engine_write[i] = mb_write[i];
      engine_addr[i]  = WB_ADDR'(mb_addr[i]);
      engine_wdata[i] = mb_wdata[i];
    end
    for (int i = 0; i < 4; i++) begin
      engine_req[8 + i]   = eb_req[i];
      engine_write[8 + i] = eb_write[i];
      engine_addr[8 + i]  = WB_ADDR'(eb_addr[i]);
      engine_wdata[8 + i] = eb_wdata[i];
    end
    for (int i = 0; i < WB_BANKS; i++) begin
      engine_req[12 + i]   = wb_req[i % SET_BANKS] & (staging_set == 1'(i / SET_BANKS));
      engine_write[12 + i] = wb_write[i % SET_BANKS];
      engine_addr[12 + i]  = wb_addr[i % SET_BANKS];
    end
  end

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      mb_rdata[i] = bank_rdata[i];
    end
    for (int i = 0; i < 4; i++) begin
      eb_rdata[i] = bank_rdata[8 + i];
    end
    for (int i = 0; i < SET_BANKS; i++) begin
      wb_rdata[i] = staging_set ? bank_rdata[12 + SET_BANKS + i] : bank_rdata[12 + i];
    end
  end

  // The upload and the engine never write a weight bank in the same period,
  // so both share one data path for each bank position of a set.
  always_comb begin
    for (int i = 0; i < SET_BANKS; i++) begin
      weight_wdata[i] = engine_owns ? wb_wdata[i] : upload_wdata;
    end
  end

  // BANK REQUESTS
  for (genvar i = 0; i < BANKS; i++) begin : g_bank
    if (i < 12) begin : g_narrow
      nse_bank_mux #(
        .ADDR_WIDTH   (6),
        .WINDOW_WRITE (i < 4),
        .WEIGHT_BANK  (1'b0)
      ) u_mux (
        .clk           (core_clk),
        .rst_n         (core_reset_n),
        .engine_req    (engine_req[i]),
        .engine_write  (engine_write[i]),
        .engine_addr   (engine_addr[i][5:0]),
        .data_in       (engine_wdata[i]),
        .window_req    (window_req[i]),
        .window_select (window_select[i]),
        .window_write  (window_write),
        .window_addr   (window_addr[5:0]),
        .window_wdata  (window_wdata),
        .window_mask   (window_mask),
        .upload_req    (1'b0),
        .upload_addr   (6'd0),
        .east_req      (1'b0),
        .east_addr     (6'd0),
        .bist_req      (bist_req[i]),
        .req           (bank_req[i]),
        .write         (bank_write[i]),
        .addr          (bank_addr[i][5:0]),
        .wdata         (bank_wdata[i]),
        .mask          (bank_mask[i])
      );

      assign bank_addr[i][WB_ADDR-1:6] = '0;
    end else begin : g_wide
      nse_bank_mux #(
        .ADDR_WIDTH   (WB_ADDR),
        .WINDOW_WRITE (1'b0),
        .WEIGHT_BANK  (1'b1)
      ) u_mux (
        .clk           (core_clk),
        .rst_n         (core_reset_n),
        .engine_req    (engine_req[i]),
        .engine_write  (engine_write[i]),
        .engine_addr   (engine_addr[i]),
        .data_in       (weight_wdata[(i - 12) % SET_BANKS]),
        .window_req    (window_req[i]),
        .window_select (window_select[i]),
        .window_write  (window_write),
        .window_addr   (window_addr),
        .window_wdata  (window_wdata),
        .window_mask   (window_mask),
        .upload_req    (upload_req[i - 12]),
        .upload_addr   (upload_addr),
        .east_req      (east_req[i - 12]),
        .east_addr     (east_addr),
        .bist_req      (bist_req[i]),
        .req           (bank_req[i]),
        .write         (bank_write[i]),
        .addr          (bank_addr[i]),
        .wdata         (bank_wdata[i]),
        .mask          (bank_mask[i])
      );
    end
  end

  for (genvar i = 12; i < BANKS; i++) begin : g_unused_mask
    assign unused_mask[i - 12] = bank_mask[i];
  end

  for (genvar i = 0; i < 12; i++) begin : g_unused_addr
    assign unused_addr[i] = bank_addr[i][WB_ADDR-1:6];
  end

  // MATRIX BANKS MB0-MB7

  nse_sram_64x64 #(
    .MASKED (1'b1)
  ) u_mb0 (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .scan_en    (scan_en),
    .req        (bank_req[0]),
    .write      (bank_write[0]),
    .addr       (bank_addr[0][5:0]),
    .wdata      (bank_wdata[0]),
    .mask       (bank_mask[0]),
    .rdata      (bank_rdata[0]),
    .bist_en    (bist_en[0]),
    .bist_req   (bist_req[0]),
    .bist_write (bist_write),
    .bist_addr  (bist_addr[5:0]),
    .bist_data  (bist_data)
  );

  nse_sram_64x64 #(
    .MASKED (1'b1)
  ) u_mb1 (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .scan_en    (scan_en),
    .req        (bank_req[1]),
    .write      (bank_write[1]),
    .addr       (bank_addr[1][5:0]),
    .wdata      (bank_wdata[1]),
    .mask       (bank_mask[1]),
    .rdata      (bank_rdata[1]),
    .bist_en    (bist_en[1]),
    .bist_req   (bist_req[1]),
    .bist_write (bist_write),
    .bist_addr  (bist_addr[5:0]),
    .bist_data  (bist_data)
  );

  nse_sram_64x64 #(
    .MASKED (1'b1)
  ) u_mb2 (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .scan_en    (scan_en),
    .req        (bank_req[2]),
    .write      (bank_write[2]),
    .addr       (bank_addr[2][5:0]),
    .wdata      (bank_wdata[2]),
    .mask       (bank_mask[2]),
    .rdata      (bank_rdata[2]),
    .bist_en    (bist_en[2]),
    .bist_req   (bist_req[2]),
    .bist_write (bist_write),
    .bist_addr  (bist_addr[5:0]),
    .bist_data  (bist_data)
  );

  nse_sram_64x64 #(
    .MASKED (1'b1)
  ) u_mb3 (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .scan_en    (scan_en),
    .req        (bank_req[3]),
    .write      (bank_write[3]),
    .addr       (bank_addr[3][5:0]),
    .wdata      (bank_wdata[3]),
    .mask       (bank_mask[3]),
    .rdata      (bank_rdata[3]),
    .bist_en    (bist_en[3]),
    .bist_req   (bist_req[3]),
    .bist_write (bist_write),
    .bist_addr  (bist_addr[5:0]),
    .bist_data  (bist_data)
  );

  nse_sram_64x64 u_mb4 (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .scan_en    (scan_en),
    .req        (bank_req[4]),
    .write      (bank_write[4]),
    .addr       (bank_addr[4][5:0]),
    .wdata      (bank_wdata[4]),
    .mask       (bank_mask[4]),
    .rdata      (bank_rdata[4]),
    .bist_en    (bist_en[4]),
    .bist_req   (bist_req[4]),
    .bist_write (bist_write),
    .bist_addr  (bist_addr[5:0]),
    .bist_data  (bist_data)
  );

  nse_sram_64x64 u_mb5 (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .scan_en    (scan_en),
    .req        (bank_req[5]),
    .write      (bank_write[5]),
    .addr       (bank_addr[5][5:0]),
    .wdata      (bank_wdata[5]),
    .mask       (bank_mask[5]),
    .rdata      (bank_rdata[5]),
    .bist_en    (bist_en[5]),
    .bist_req   (bist_req[5]),
    .bist_write (bist_write),
    .bist_addr  (bist_addr[5:0]),
    .bist_data  (bist_data)
  );

  nse_sram_64x64 u_mb6 (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .scan_en    (scan_en),
    .req        (bank_req[6]),
    .write      (bank_write[6]),
    .addr       (bank_addr[6][5:0]),
    .wdata      (bank_wdata[6]),
    .mask       (bank_mask[6]),
    .rdata      (bank_rdata[6]),
    .bist_en    (bist_en[6]),
    .bist_req   (bist_req[6]),
    .bist_write (bist_write),
    .bist_addr  (bist_addr[5:0]),
    .bist_data  (bist_data)
  );

  nse_sram_64x64 u_mb7 (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .scan_en    (scan_en),
    .req        (bank_req[7]),
    .write      (bank_write[7]),
    .addr       (bank_addr[7][5:0]),
    .wdata      (bank_wdata[7]),
    .mask       (bank_mask[7]),
    .rdata      (bank_rdata[7]),
    .bist_en    (bist_en[7]),
    .bist_req   (bist_req[7]),
    .bist_write (bist_write),
    .bist_addr  (bist_addr[5:0]),
    .bist_data  (bist_data)
  );

  // EIGENVECTOR BANKS EB0-EB3

  nse_sram_64x64 u_eb0 (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .scan_en    (scan_en),
    .req        (bank_req[8]),
    .write      (bank_write[8]),
    .addr       (bank_addr[8][5:0]),
    .wdata      (bank_wdata[8]),
    .mask       (bank_mask[8]),
    .rdata      (bank_rdata[8]),
    .bist_en    (bist_en[8]),
    .bist_req   (bist_req[8]),
    .bist_write (bist_write),
    .bist_addr  (bist_addr[5:0]),
    .bist_data  (bist_data)
  );

  nse_sram_64x64 u_eb1 (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .scan_en    (scan_en),
    .req        (bank_req[9]),
    .write      (bank_write[9]),
    .addr       (bank_addr[9][5:0]),
    .wdata      (bank_wdata[9]),
    .mask       (bank_mask[9]),
    .rdata      (bank_rdata[9]),
    .bist_en    (bist_en[9]),
    .bist_req   (bist_req[9]),
    .bist_write (bist_write),
    .bist_addr  (bist_addr[5:0]),
    .bist_data  (bist_data)
  );

  nse_sram_64x64 u_eb2 (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .scan_en    (scan_en),
    .req        (bank_req[10]),
    .write      (bank_write[10]),
    .addr       (bank_addr[10][5:0]),
    .wdata      (bank_wdata[10]),
    .mask       (bank_mask[10]),
    .rdata      (bank_rdata[10]),
    .bist_en    (bist_en[10]),
    .bist_req   (bist_req[10]),
    .bist_write (bist_write),
    .bist_addr  (bist_addr[5:0]),
    .bist_data  (bist_data)
  );

  nse_sram_64x64 u_eb3 (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .scan_en    (scan_en),
    .req        (bank_req[11]),
    .write      (bank_write[11]),
    .addr       (bank_addr[11][5:0]),
    .wdata      (bank_wdata[11]),
    .mask       (bank_mask[11]),
    .rdata      (bank_rdata[11]),
    .bist_en    (bist_en[11]),
    .bist_req   (bist_req[11]),
    .bist_write (bist_write),
    .bist_addr  (bist_addr[5:0]),
    .bist_data  (bist_data)
  );

  // WEIGHT BANKS
  // WB0-WB7 of 256 words, or WB0-WB3 of 512 words, two banks a set.
  if (WB_DEPTH == 512) begin : g_wb512

    nse_sram_512x64 u_wb0 (
      .clk        (core_clk),
      .rst_n      (core_reset_n),
      .scan_en    (scan_en),
      .req        (bank_req[12]),
      .write      (bank_write[12]),
      .addr       (bank_addr[12]),
      .wdata      (bank_wdata[12]),
      .rdata      (bank_rdata[12]),
      .bist_en    (bist_en[12]),
      .bist_req   (bist_req[12]),
      .bist_write (bist_write),
      .bist_addr  (bist_addr),
      .bist_data  (bist_data)
    );

    nse_sram_512x64 u_wb1 (
      .clk        (core_clk),
      .rst_n      (core_reset_n),
      .scan_en    (scan_en),
      .req        (bank_req[13]),
      .write      (bank_write[13]),
      .addr       (bank_addr[13]),
      .wdata      (bank_wdata[13]),
      .rdata      (bank_rdata[13]),
      .bist_en    (bist_en[13]),
      .bist_req   (bist_req[13]),
      .bist_write (bist_write),
      .bist_addr  (bist_addr),
      .bist_data  (bist_data)
    );

    nse_sram_512x64 u_wb2 (
      .clk        (core_clk),
      .rst_n      (core_reset_n),
      .scan_en    (scan_en),
      .req        (bank_req[14]),
      .write      (bank_write[14]),
      .addr       (bank_addr[14]),
      .wdata      (bank_wdata[14]),
      .rdata      (bank_rdata[14]),
      .bist_en    (bist_en[14]),
      .bist_req   (bist_req[14]),
      .bist_write (bist_write),
      .bist_addr  (bist_addr),
      .bist_data  (bist_data)
    );

    nse_sram_512x64 u_wb3 (
      .clk        (core_clk),
      .rst_n      (core_reset_n),
      .scan_en    (scan_en),
      .req        (bank_req[15]),
      .write      (bank_write[15]),
      .addr       (bank_addr[15]),
      .wdata      (bank_wdata[15]),
      .rdata      (bank_rdata[15]),
      .bist_en    (bist_en[15]),
      .bist_req   (bist_req[15]),
      .bist_write (bist_write),
      .bist_addr  (bist_addr),
      .bist_data  (bist_data)
    );

  end else begin : g_wb256

    nse_sram_256x64 u_wb0 (
      .clk        (core_clk),
      .rst_n      (core_reset_n),
      .scan_en    (scan_en),
      .req        (bank_req[12]),
      .write      (bank_write[12]),
      .addr       (bank_addr[12]),
      .wdata      (bank_wdata[12]),
      .rdata      (bank_rdata[12]),
      .bist_en    (bist_en[12]),
      .bist_req   (bist_req[12]),
      .bist_write (bist_write),
      .bist_addr  (bist_addr),
      .bist_data  (bist_data)
    );

    nse_sram_256x64 u_wb1 (
      .clk        (core_clk),
      .rst_n      (core_reset_n),
      .scan_en    (scan_en),
      .req        (bank_req[13]),
      .write      (bank_write[13]),
      .addr       (bank_addr[13]),
      .wdata      (bank_wdata[13]),
      .rdata      (bank_rdata[13]),
      .bist_en    (bist_en[13]),
      .bist_req   (bist_req[13]),
      .bist_write (bist_write),
      .bist_addr  (bist_addr),
      .bist_data  (bist_data)
    );

    nse_sram_256x64 u_wb2 (
      .clk        (core_clk),
      .rst_n      (core_reset_n),
      .scan_en    (scan_en),
      .req        (bank_req[14]),
      .write      (bank_write[14]),
      .addr       (bank_addr[14]),
      .wdata      (bank_wdata[14]),
      .rdata      (bank_rdata[14]),
      .bist_en    (bist_en[14]),
      .bist_req   (bist_req[14]),
      .bist_write (bist_write),
      .bist_addr  (bist_addr),
      .bist_data  (bist_data)
    );

    nse_sram_256x64 u_wb3 (
      .clk        (core_clk),
      .rst_n      (core_reset_n),
      .scan_en    (scan_en),
      .req        (bank_req[15]),
      .write      (bank_write[15]),
      .addr       (bank_addr[15]),
      .wdata      (bank_wdata[15]),
      .rdata      (bank_rdata[15]),
      .bist_en    (bist_en[15]),
      .bist_req   (bist_req[15]),
      .bist_write (bist_write),
      .bist_addr  (bist_addr),
      .bist_data  (bist_data)
    );

    nse_sram_256x64 u_wb4 (
      .clk        (core_clk),
      .rst_n      (core_reset_n),
      .scan_en    (scan_en),
      .req        (bank_req[16]),
      .write      (bank_write[16]),
      .addr       (bank_addr[16]),
      .wdata      (bank_wdata[16]),
      .rdata      (bank_rdata[16]),
      .bist_en    (bist_en[16]),
      .bist_req   (bist_req[16]),
      .bist_write (bist_write),
      .bist_addr  (bist_addr),
      .bist_data  (bist_data)
    );

    nse_sram_256x64 u_wb5 (
      .clk        (core_clk),
      .rst_n      (core_reset_n),
      .scan_en    (scan_en),
      .req        (bank_req[17]),
      .write      (bank_write[17]),
      .addr       (bank_addr[17]),
      .wdata      (bank_wdata[17]),
      .rdata      (bank_rdata[17]),
      .bist_en    (bist_en[17]),
      .bist_req   (bist_req[17]),
      .bist_write (bist_write),
      .bist_addr  (bist_addr),
      .bist_data  (bist_data)
    );

    nse_sram_256x64 u_wb6 (
      .clk        (core_clk),
      .rst_n      (core_reset_n),
      .scan_en    (scan_en),
      .req        (bank_req[18]),
      .write      (bank_write[18]),
      .addr       (bank_addr[18]),
      .wdata      (bank_wdata[18]),
      .rdata      (bank_rdata[18]),
      .bist_en    (bist_en[18]),
      .bist_req   (bist_req[18]),
      .bist_write (bist_write),
      .bist_addr  (bist_addr),
      .bist_data  (bist_data)
    );

    nse_sram_256x64 u_wb7 (
      .clk        (core_clk),
      .rst_n      (core_reset_n),
      .scan_en    (scan_en),
      .req        (bank_req[19]),
      .write      (bank_write[19]),
      .addr       (bank_addr[19]),
      .wdata      (bank_wdata[19]),
      .rdata      (bank_rdata[19]),
      .bist_en    (bist_en[19]),
      .bist_req   (bist_req[19]),
      .bist_write (bist_write),
      .bist_addr  (bist_addr),
      .bist_data  (bist_data)
    );

  end

endmodule
