// Wrapper of one 512x64 SRAM macro with its request and read data registers.
module nse_sram_512x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // FUNCTIONAL PORT
  input  logic        req,
  input  logic        write,
  input  logic [8:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata,

  // BIST PORT
  input  logic        bist_en,
  input  logic        bist_req,
  input  logic        bist_write,
  input  logic [8:0]  bist_addr,
  input  logic        bist_data
);

  logic        men;
  logic        wen;
  logic        ren;
  logic [8:0]  addr_q;
  logic [63:0] wdata_q;
  logic        bist_en_q;
  logic        bist_men;
  logic        bist_wen;
  logic        bist_ren;
  logic [8:0]  bist_addr_q;
  logic        bist_data_q;
  logic [63:0] dout;
  logic        request_clk;
  logic        bist_clk;
  logic        read_pending;                // the macro reads at this cycle's start
  logic        read_clk;

  // REQUEST REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      men       <= 1'b0;
      wen       <= 1'b0;
      ren       <= 1'b0;
      bist_en_q <= 1'b0;
      bist_men  <= 1'b0;
      bist_wen  <= 1'b0;
      bist_ren  <= 1'b0;
      read_pending <= 1'b0;
    end else begin
      men       <= req;
      wen       <= req & write;
      ren       <= req & ~write;
      bist_en_q <= bist_en;
      bist_men  <= bist_req;
      bist_wen  <= bist_req & bist_write;
      bist_ren  <= bist_req & ~bist_write;
      read_pending <= ren | bist_ren;
    end
  end

  nse_clock_gate u_request_gate (
    .clk       (clk),
    .enable    (req),
    .scan_en   (scan_en),
    .gated_clk (request_clk)
  );

  always_ff @(posedge request_clk) begin
    addr_q  <= addr;
    wdata_q <= wdata;
  end

  nse_clock_gate u_bist_gate (
    .clk       (clk),
    .enable    (bist_req),
    .scan_en   (scan_en),
    .gated_clk (bist_clk)
  );

  always_ff @(posedge bist_clk) begin
    bist_addr_q <= bist_addr;
    bist_data_q <= bist_data;
  end

  // MACRO
  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (men),
    .A_WEN       (wen),
    .A_REN       (ren),
    .A_ADDR      (addr_q),
    .A_DIN       (wdata_q),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en_q),
    .A_BIST_MEN  (bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr_q),
    .A_BIST_DIN  ({64{bist_data_q}}),
    .A_BIST_BM   ({64{1'b1}})
  );

  // READ DATA
  // The macro's output changes only on a read, so these flops are clocked
  // only in the cycle after one and hold the same value otherwise. The
  // macro's slow-corner clock-to-output leaves them about half a nanosecond
  // at 7.5 ns, so they must stand at the pins on the macro's clock branch.
  nse_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read_pending),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    rdata <= dout;
  end

endmodule
