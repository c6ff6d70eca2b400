// East port: reads one beam of the active weight set as a burst of eight words.
module nse_weight_port #(
  parameter  int WB_DEPTH  = 256,
  localparam int BANK_BITS = 10 - $clog2(WB_DEPTH),
  localparam int WB_BANKS  = 2 << BANK_BITS,   // both sets
  localparam int WB_ADDR   = $clog2(WB_DEPTH)
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // EAST PORT
  input  logic                bf_req_valid,
  input  logic [6:0]          bf_req_beam,
  output logic                bf_wt_valid,
  output logic [63:0]         bf_wt_data,

  // WEIGHT SETS
  input  logic                active_set,
  input  logic [1:0]          set_valid,
  output logic [1:0]          set_reading,

  // WEIGHT BANKS
  output logic [WB_BANKS-1:0]        bank_req,
  output logic [WB_ADDR-1:0]         bank_addr,
  input  logic [WB_BANKS-1:0][63:0]  bank_rdata
);

  logic        req;
  logic [6:0]  req_beam;
  logic        burst;
  logic        burst_set;
  logic [6:0]  burst_beam;
  logic [2:0]  burst_word;
  logic        issue;
  logic        issue_set;
  logic [6:0]  issue_beam;
  logic [2:0]  issue_word;
  logic [2:0]  read_valid;        // read pipeline, one bit a cycle of latency
  logic [2:0][BANK_BITS:0] read_bank;
  logic        burst_clk;
  logic        data_clk;

  // PORT REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req <= 1'b0;
    end else begin
      req <= bf_req_valid;
    end
  end

  always_ff @(posedge clk) begin
    req_beam <= bf_req_beam;
  end

  // ISSUE
  // A new request takes over the read slot in its own cycle 0, which ends the
  // running burst. A set that is not valid starts no burst.
  always_comb begin
    if (req) begin
      issue      = set_valid[active_set];
      issue_set  = active_set;
      issue_beam = req_beam;
      issue_word = 3'd0;
    end else begin
      issue      = burst;
      issue_set  = burst_set;
      issue_beam = burst_beam;
      issue_word = burst_word;
    end
  end

  assign set_reading[0] = issue & ~issue_set;
  assign set_reading[1] = issue & issue_set;

  always_comb begin
    bank_req = '0;
    bank_req[{issue_set, issue_word[BANK_BITS-1:0]}] = issue;
  end

  assign bank_addr = {issue_beam, issue_word[2:BANK_BITS]};

  nse_clock_gate u_burst_gate (
    .clk       (clk),
    .enable    (req | burst),
    .scan_en   (scan_en),
    .gated_clk (burst_clk)
  );

  always_ff @(posedge burst_clk or negedge rst_n) begin
    if (!rst_n) begin
      burst      <= 1'b0;
      burst_set  <= 1'b0;
      burst_beam <= 7'd0;
      burst_word <= 3'd0;
    end else begin
      burst      <= issue & (issue_word != 3'd7);
      burst_set  <= issue_set;
      burst_beam <= issue_beam;
      burst_word <= issue_word + 3'd1;
    end
  end

  // READ PIPELINE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 3'd0;
    end else begin
      read_valid <= {read_valid[1:0], issue};
    end
  end

  always_ff @(posedge clk) begin
    read_bank <= {read_bank[1:0], {issue_set, issue_word[BANK_BITS-1:0]}};
  end

  // OUTPUT REGISTER
  nse_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (read_valid[2] | bf_wt_valid),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      bf_wt_valid <= 1'b0;
      bf_wt_data  <= 64'd0;
    end else begin
      bf_wt_valid <= read_valid[2];
      bf_wt_data  <= read_valid[2] ? bank_rdata[read_bank[2]] : 64'd0;
    end
  end

endmodule
