// Eigenvector pass: copy reads and the permuted write of the new rows.
module nse_vector_feeder
  import nse_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 clear,

  // PASS COMMANDS
  input  logic                 cmd_vector,
  input  logic [5:0]           cmd_index,        // row and read order
  input  logic                 cmd_identity,
  input  logic                 cmd_source,

  // ROTATED PAIRS
  input  logic                 out_vector,
  input  logic [3:0][31:0]     out_xp,
  input  logic [3:0][31:0]     out_xq,

  // BANKS
  output logic [3:0]           eb_req,
  output logic [3:0]           eb_write,
  output logic [3:0][5:0]      eb_addr,
  output logic [3:0][63:0]     eb_wdata,
  output logic                 idle
);

  // A row is read as words (0,4), (2,6), (1,5), (3,7), one pair per cycle. Each arrival
  // writes one new word to each bank of the target copy, of this row or, from six element
  // slots, of the row before. Two flush cycles write the last three words of row 15.
  typedef enum logic [1:0] {
    FLUSH_NONE,
    FLUSH_FIRST,
    FLUSH_THIRD
  } flush_t;

  logic [5:0]  count;
  flush_t      flush;
  logic        target;
  logic [3:0]  row;
  logic [1:0]  arrival;
  logic        has_previous;
  logic [31:0] low_xp;
  logic [31:0] low_xq;
  logic [31:0] high_xp;
  logic [31:0] high_xq;

  assign row = count[5:2];
  assign arrival = count[1:0];
  assign has_previous = row != 4'd0;
  assign low_xp = out_xp[arrival[0]];
  assign low_xq = out_xq[arrival[0]];
  assign high_xp = out_xp[2 + int'(arrival[0])];
  assign high_xq = out_xq[2 + int'(arrival[0])];

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      flush <= FLUSH_NONE;
      target <= 1'b0;
    end else if (clear) begin
      count <= '0;
      flush <= FLUSH_NONE;
      target <= 1'b0;
    end else begin
      if (out_vector) begin
        count <= count + 6'd1;
      end
      case (flush)
        FLUSH_FIRST: flush <= FLUSH_THIRD;
        FLUSH_THIRD: begin
          flush <= FLUSH_NONE;
          target <= !target;
        end
        default: begin
          if (out_vector && count == 6'd63) begin
            flush <= FLUSH_FIRST;
          end
        end
      endcase
    end
  end

  // ELEMENT SLOTS
  // Slot a keeps old column 0, b 11, c 2 then 6, d 1 then 12, e 9 then 3, and
  // f 8, 4, 10 and 14 in turn.
  logic [31:0] slot_a;
  logic [31:0] slot_b;
  logic [31:0] slot_c;
  logic [31:0] slot_d;
  logic [31:0] slot_e;
  logic [31:0] slot_f;
  logic        first_arrival;
  logic        second_arrival;
  logic        third_arrival;
  logic        fourth_arrival;

  assign first_arrival = out_vector && arrival == 2'd0;
  assign second_arrival = out_vector && arrival == 2'd1;
  assign third_arrival = out_vector && arrival == 2'd2;
  assign fourth_arrival = out_vector && arrival == 2'd3;

  logic slot_a_clock;
  logic slot_b_clock;
  logic slot_c_clock;
  logic slot_d_clock;
  logic slot_e_clock;
  logic slot_f_clock;

  nse_clock_gate u_slot_a_gate (
    .clk       (clk),
    .enable    (first_arrival),
    .scan_en   (scan_en),
    .gated_clk (slot_a_clock)
  );

  nse_clock_gate u_slot_b_gate (
    .clk       (clk),
    .enable    (third_arrival),
    .scan_en   (scan_en),
    .gated_clk (slot_b_clock)
  );

  nse_clock_gate u_slot_c_gate (
    .clk       (clk),
    .enable    (third_arrival || fourth_arrival),
    .scan_en   (scan_en),
    .gated_clk (slot_c_clock)
  );

  nse_clock_gate u_slot_d_gate (
    .clk       (clk),
    .enable    (first_arrival || second_arrival),
    .scan_en   (scan_en),
    .gated_clk (slot_d_clock)
  );

  nse_clock_gate u_slot_e_gate (
    .clk       (clk),
    .enable    (first_arrival || third_arrival),
    .scan_en   (scan_en),
    .gated_clk (slot_e_clock)
  );

  nse_clock_gate u_slot_f_gate (
    .clk       (clk),
    .enable    (out_vector),
    .scan_en   (scan_en),
    .gated_clk (slot_f_clock)
  );

  always_ff @(posedge slot_a_clock) begin
    slot_a <= low_xp;
  end

  always_ff @(posedge slot_b_clock) begin
    slot_b <= high_xq;
  end

  always_ff @(posedge slot_c_clock) begin
    slot_c <= low_xp;
  end

  always_ff @(posedge slot_d_clock) begin
    slot_d <= first_arrival ? low_xq : high_xp;
  end

  always_ff @(posedge slot_e_clock) begin
    slot_e <= first_arrival ? high_xq : low_xq;
  end

  always_ff @(posedge slot_f_clock) begin
    slot_f <= arrival == 2'd1 ? low_xp : high_xp;
  end

  // NEW WORDS
  logic        write_low;
  logic        write_high;
  logic [5:0]  low_addr;
  logic [5:0]  high_addr;
  logic [63:0] low_word;
  logic [63:0] high_word;
  logic [3:0]  previous;

  assign previous = row - 4'd1;

  always_comb begin
    write_low = 1'b0;
    write_high = 1'b0;
    low_addr = '0;
    high_addr = '0;
    low_word = '0;
    high_word = '0;
    if (flush == FLUSH_FIRST) begin
      write_low = 1'b1;
      write_high = 1'b1;
      low_addr = 6'd60;
      high_addr = 6'd63;
      low_word = {slot_e, slot_a};
      high_word = {slot_f, slot_d};
    end else if (flush == FLUSH_THIRD) begin
      write_high = 1'b1;
      high_addr = 6'd60;
      high_word = {slot_b, slot_c};
    end else if (out_vector) begin
      case (arrival)
        2'd0: begin
          write_low = has_previous;
          write_high = has_previous;
          low_addr = {previous, 2'd0};
          high_addr = {previous, 2'd3};
          low_word = {slot_e, slot_a};
          high_word = {slot_f, slot_d};
        end
        2'd1: begin
          write_low = 1'b1;
          write_high = 1'b1;
          low_addr = {row, 2'd1};
          high_addr = {row, 2'd1};
          low_word = {low_xq, slot_d};
          high_word = {high_xq, slot_f};
        end
        2'd2: begin
          write_low = 1'b1;
          write_high = has_previous;
          low_addr = {row, 2'd3};
          high_addr = {previous, 2'd0};
          low_word = {slot_e, slot_f};
          high_word = {slot_b, slot_c};
        end
        default: begin
          write_low = 1'b1;
          write_high = 1'b1;
          low_addr = {row, 2'd2};
          high_addr = {row, 2'd2};
          low_word = {low_xq, slot_c};
          high_word = {high_xq, slot_f};
        end
      endcase
    end
  end

  // WRITE DATA
  logic        low_clock;
  logic        high_clock;
  logic [63:0] low_data;
  logic [63:0] high_data;

  nse_clock_gate u_low_gate (
    .clk       (clk),
    .enable    (write_low),
    .scan_en   (scan_en),
    .gated_clk (low_clock)
  );

  nse_clock_gate u_high_gate (
    .clk       (clk),
    .enable    (write_high),
    .scan_en   (scan_en),
    .gated_clk (high_clock)
  );

  always_ff @(posedge low_clock) begin
    low_data <= low_word;
  end

  always_ff @(posedge high_clock) begin
    high_data <= high_word;
  end

  assign eb_wdata[0] = low_data;
  assign eb_wdata[1] = high_data;
  assign eb_wdata[2] = low_data;
  assign eb_wdata[3] = high_data;

  // BANK REQUESTS
  logic [3:0]      read;
  logic [3:0]      write;
  logic [3:0][5:0] addr;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      read[b] = cmd_vector && !cmd_identity && (b / 2) == int'(cmd_source);
      write[b] = (b / 2) == int'(target) && ((b % 2) == 0 ? write_low : write_high);
      if (write[b]) begin
        addr[b] = (b % 2) == 0 ? low_addr : high_addr;
      end else begin
        addr[b] = {cmd_index[5:2], cmd_index[0], cmd_index[1]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eb_req <= '0;
      eb_write <= '0;
    end else begin
      eb_req <= read | write;
      eb_write <= write;
    end
  end

  always_ff @(posedge clk) begin
    eb_addr <= addr;
  end

  assign idle = count == 6'd0 && flush == FLUSH_NONE && eb_req == '0;

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ((read & write) == '0)
        else $error("vector feeder: read and write on one bank in a cycle");
    end
  end
`endif

endmodule
