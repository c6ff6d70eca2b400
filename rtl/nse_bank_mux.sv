// Request selection for one bank among the engine, the window, the ports and BIST.
module nse_bank_mux #(
  parameter int   ADDR_WIDTH   = 6,
  parameter logic WINDOW_WRITE = 1'b0,   // the matrix window writes this bank
  parameter logic WEIGHT_BANK  = 1'b0    // the upload and the east port reach this bank
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // SOURCES
  input  logic                  engine_req,
  input  logic                  engine_write,
  input  logic [ADDR_WIDTH-1:0] engine_addr,
  input  logic [63:0]           data_in,          // engine or upload data, chosen outside
  input  logic                  window_req,
  input  logic                  window_select,
  input  logic                  window_write,
  input  logic [ADDR_WIDTH-1:0] window_addr,
  input  logic [63:0]           window_wdata,
  input  logic [1:0]            window_mask,
  input  logic                  upload_req,
  input  logic [ADDR_WIDTH-1:0] upload_addr,
  input  logic                  east_req,
  input  logic [ADDR_WIDTH-1:0] east_addr,
  input  logic                  bist_req,

  // BANK
  output logic                  req,
  output logic                  write,
  output logic [ADDR_WIDTH-1:0] addr,
  output logic [63:0]           wdata,
  output logic [1:0]            mask
);

  logic window_writes;
  logic upload_writes;
  logic east_reads;

  // Constant parameters let synthesis drop the sources that never reach a bank.
  assign window_writes = WINDOW_WRITE & window_select & window_write;
  assign upload_writes = WEIGHT_BANK & upload_req;
  assign east_reads    = WEIGHT_BANK & east_req;

  assign req   = engine_req | window_req | upload_writes | east_reads;
  assign write = (engine_req & engine_write) | (window_req & window_writes) | upload_writes;
  assign wdata = window_writes ? window_wdata : data_in;
  assign mask  = window_writes ? window_mask : 2'b11;

  always_comb begin
    addr = engine_addr;
    if (window_select) begin
      addr = window_addr;
    end
    if (east_reads) begin
      addr = east_addr;
    end
    if (upload_writes) begin
      addr = upload_addr;
    end
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (!rst_n) $onehot0({engine_req, window_req, upload_writes, east_reads, bist_req}))
    else $error("two requests to one bank in one cycle");

endmodule
