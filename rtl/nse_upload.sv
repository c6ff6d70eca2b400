// West port: takes the 1,024 words of an upload and writes them into the target set.
module nse_upload
  import nse_pkg::*;
#(
  parameter  int WB_DEPTH  = 256,
  localparam int BANK_BITS = 10 - $clog2(WB_DEPTH),
  localparam int WB_BANKS  = 2 << BANK_BITS,   // both sets
  localparam int WB_ADDR   = $clog2(WB_DEPTH)
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // WEST PORT
  input  logic        up_valid,
  input  logic [63:0] up_data,
  output logic        up_ready,

  // CONTROL
  input  logic        arm,
  input  logic        disarm,             // BIST has started
  input  logic        staging_set,
  input  logic        hold,               // update or BIST running
  input  logic [1:0]  set_reading,        // a burst of that set is being read
  output logic        armed,
  output logic        finished,

  // WEIGHT BANKS
  output logic [WB_BANKS-1:0] bank_req,
  output logic [WB_ADDR-1:0]  bank_addr,
  output logic [63:0]         bank_wdata
);

  localparam int UPLOAD_WORDS = BEAMS * WORDS_PER_BEAM;

  logic        take;
  logic        in_valid;
  logic [63:0] in_data;
  logic        write_valid;
  logic [63:0] write_data;
  logic [9:0]  write_index;
  logic [10:0] accepted;
  logic [10:0] committed;
  logic        target;
  logic        room_kept;
  logic        room_taken;
  logic        ready_next;
  logic        port_clk;
  logic        write_clk;

  // PORT REGISTER
  assign take = up_valid & up_ready;

  nse_clock_gate u_port_gate (
    .clk       (clk),
    .enable    (take),
    .scan_en   (scan_en),
    .gated_clk (port_clk)
  );

  always_ff @(posedge port_clk) begin
    in_data <= up_data;
  end

  // WRITE REGISTER
  // Words taken after up_ready falls ride through this stage and the port
  // register. No bank conflict can stop them, so two stages are enough.
  nse_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (in_valid),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_data  <= in_data;
    write_index <= accepted[9:0];
  end

  // COUNT AND READY
  // up_ready is decided a cycle ahead from the words taken up to the next
  // edge: those counted, the one in the port register and the one that edge
  // takes, if it takes one. Both outcomes of the take are compared ahead, so
  // up_valid only selects between them.
  assign committed  = accepted + 11'(in_valid);
  assign room_kept  = committed < 11'(UPLOAD_WORDS);
  assign room_taken = committed < 11'(UPLOAD_WORDS - 1);
  assign ready_next = armed & ~arm & ~disarm & ~hold & ~set_reading[target] & (take ? room_taken : room_kept);
  assign finished   = write_valid & (write_index == 10'(UPLOAD_WORDS - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid    <= 1'b0;
      write_valid <= 1'b0;
      accepted    <= 11'd0;
      armed       <= 1'b0;
      target      <= 1'b0;
      up_ready    <= 1'b0;
    end else begin
      in_valid    <= take & ~arm & ~disarm;
      write_valid <= in_valid & ~arm & ~disarm;
      up_ready    <= ready_next;
      if (disarm) begin
        armed <= 1'b0;
      end else if (arm) begin
        accepted <= 11'd0;
        armed    <= 1'b1;
        target   <= staging_set;
      end else begin
        accepted <= accepted + 11'(in_valid);
        if (finished) begin
          armed <= 1'b0;
        end
      end
    end
  end

  // BANK REQUEST
  always_comb begin
    bank_req = '0;
    bank_req[{target, write_index[BANK_BITS-1:0]}] = write_valid;
  end

  assign bank_addr  = {write_index[9:3], write_index[2:BANK_BITS]};
  assign bank_wdata = write_data;

endmodule
