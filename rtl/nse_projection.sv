// Beam projection onto the complement of the selected eigenvectors, and the sweep energy.
module nse_projection
  import nse_pkg::*;
#(
  parameter  int WB_DEPTH  = 256,
  localparam int BANK_BITS = 10 - $clog2(WB_DEPTH),
  localparam int SET_BANKS = 1 << BANK_BITS,
  localparam int WB_ADDR   = $clog2(WB_DEPTH)
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // CONTROL
  input  logic                 start,
  input  logic [2:0]           rank,
  input  logic [3:0][3:0]      slot,             // slots of sorted entries 0-3
  input  logic                 copy,             // eigenvector copy with the result
  output logic                 done,

  // ENERGY
  input  logic                 energy_clear,
  input  logic                 energy_valid,
  input  logic [31:0]          energy_element,
  input  logic [31:0]          energy_threshold,
  output logic                 energy_below,
  output logic [31:0]          energy_sum,       // units of 2^-24, truncated

  // EIGENVECTOR READS
  output logic                 eb_read,
  output logic [1:0]           eb_bank,
  output logic [5:0]           eb_addr,
  input  logic [3:0][63:0]     eb_rdata,

  // STAGING WEIGHTS
  output logic [SET_BANKS-1:0]              wb_req,
  output logic [SET_BANKS-1:0]              wb_write,
  output logic [SET_BANKS-1:0][WB_ADDR-1:0] wb_addr,
  output logic [SET_BANKS-1:0][63:0]        wb_wdata,
  input  logic [SET_BANKS-1:0][63:0]        wb_rdata
);

  // A beam takes 32r MACs: first alpha_j = sum_k conj(V[k][s_j]) w_k with j outer, then
  // w'_k = w_k - sum_j V[k][s_j] alpha_j with k outer. A MAC issued in cycle t has its
  // operands registered at the end of t+5, is multiplied in t+6 and accumulated in t+7.
  //
  // Relative to the multiply cycle, weight reads reach the bank 5 cycles ahead in the
  // alpha phase and 3 ahead in the update phase, and writes 5 cycles after. Reads and
  // writes that overlap then fall on cycles of opposite parity and never share a bank.
  // The two read streams meet only at rank 1, where they ask for different banks.
  localparam int DEPTH = 10;

  typedef struct packed {
    logic       valid;
    logic       update;     // second phase
    logic       first;      // first term of an accumulation
    logic       last;       // last term of an accumulation
    logic [1:0] j;
    logic [3:0] k;
  } op_t;

  typedef enum logic [1:0] {
    SEQ_IDLE,
    SEQ_ALPHA,
    SEQ_GAP,
    SEQ_UPDATE
  } seq_t;

  // SEQUENCER
  seq_t        seq;
  logic [6:0]  beam;
  logic [6:0]  update_beam;
  logic [1:0]  j;
  logic [3:0]  k;
  logic [1:0]  gap;
  logic [1:0]  j_last;
  op_t         issue;

  assign j_last = 2'(rank - 3'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seq <= SEQ_IDLE;
      beam <= '0;
      update_beam <= '0;
      j <= '0;
      k <= '0;
      gap <= '0;
    end else begin
      case (seq)
        SEQ_IDLE: begin
          if (start) begin
            seq <= SEQ_ALPHA;
            beam <= '0;
            j <= '0;
            k <= '0;
          end
        end

        SEQ_ALPHA: begin
          k <= k + 4'd1;
          if (k == 4'd15) begin
            j <= j + 2'd1;
            if (j == j_last) begin
              j <= '0;
              if (rank >= 3'd4) begin
                seq <= SEQ_UPDATE;
                update_beam <= beam;
              end else begin
                seq <= SEQ_GAP;
                gap <= 2'(3'd3 - rank);
              end
            end
          end
        end

        // The last alpha is ready 4 cycles after its last term, and the update phase
        // asks for alpha_j in its cycle j.
        SEQ_GAP: begin
          gap <= gap - 2'd1;
          if (gap == 2'd0) begin
            seq <= SEQ_UPDATE;
            update_beam <= beam;
          end
        end

        SEQ_UPDATE: begin
          j <= j + 2'd1;
          if (j == j_last) begin
            j <= '0;
            k <= k + 4'd1;
            if (k == 4'd15) begin
              beam <= beam + 7'd1;
              seq <= beam == 7'(BEAMS - 1) ? SEQ_IDLE : SEQ_ALPHA;
            end
          end
        end
      endcase
    end
  end

  always_comb begin
    issue = '0;
    issue.j = j;
    issue.k = k;
    if (seq == SEQ_ALPHA) begin
      issue.valid = 1'b1;
      issue.first = k == 4'd0;
      issue.last = k == 4'd15;
    end else if (seq == SEQ_UPDATE) begin
      issue.valid = 1'b1;
      issue.update = 1'b1;
      issue.first = j == 2'd0;
      issue.last = j == j_last;
    end
  end

  // OPERATION PIPELINE
  op_t [DEPTH:1] op;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op <= '0;
    end else begin
      op <= {op[DEPTH-1:1], issue};
    end
  end

  assign done = seq == SEQ_IDLE && op[DEPTH].valid && op[DEPTH-1:1] == '0;

  // WEIGHT REQUESTS
  logic            alpha_read;
  logic            update_read;
  logic            weight_write;
  logic [BANK_BITS-1:0] alpha_bank;
  logic [BANK_BITS-1:0] update_bank;
  logic [BANK_BITS-1:0] write_bank;

  assign alpha_read = issue.valid && !issue.update && !issue.k[0];
  assign alpha_bank = issue.k[BANK_BITS:1];
  assign update_read = op[2].valid && op[2].update && op[2].first && !op[2].k[0];
  assign update_bank = op[2].k[BANK_BITS:1];
  assign weight_write = op[DEPTH].valid && op[DEPTH].update && op[DEPTH].last && op[DEPTH].k[0];
  assign write_bank = op[DEPTH].k[BANK_BITS:1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_req <= '0;
      wb_write <= '0;
    end else begin
      for (int b = 0; b < SET_BANKS; b++) begin
        wb_req[b] <= (alpha_read && alpha_bank == BANK_BITS'(b))
                  || (update_read && update_bank == BANK_BITS'(b))
                  || (weight_write && write_bank == BANK_BITS'(b));
        wb_write[b] <= weight_write && write_bank == BANK_BITS'(b);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < SET_BANKS; b++) begin
      if (weight_write && write_bank == BANK_BITS'(b)) begin
        wb_addr[b] <= {update_beam, op[DEPTH].k[3:BANK_BITS+1]};
      end else if (update_read && update_bank == BANK_BITS'(b)) begin
        wb_addr[b] <= {update_beam, op[2].k[3:BANK_BITS+1]};
      end else begin
        wb_addr[b] <= {beam, issue.k[3:BANK_BITS+1]};
      end
    end
  end

  // EIGENVECTOR REQUESTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eb_read <= 1'b0;
    end else begin
      eb_read <= op[1].valid;
    end
  end

  always_ff @(posedge clk) begin
    eb_bank <= {copy, slot[op[1].j][3]};
    eb_addr <= {op[1].k, slot[op[1].j][2:1]};
  end

  // WEIGHT WORDS
  logic [63:0] alpha_word;
  logic [63:0] update_word;
  logic        alpha_word_clock;
  logic        update_word_clock;
  logic        alpha_word_load;
  logic        update_word_load;

  assign alpha_word_load = op[4].valid && !op[4].update && !op[4].k[0];
  assign update_word_load = op[6].valid && op[6].update && op[6].first && !op[6].k[0];

  nse_clock_gate u_alpha_word_gate (
    .clk       (clk),
    .enable    (alpha_word_load),
    .scan_en   (scan_en),
    .gated_clk (alpha_word_clock)
  );

  nse_clock_gate u_update_word_gate (
    .clk       (clk),
    .enable    (update_word_load),
    .scan_en   (scan_en),
    .gated_clk (update_word_clock)
  );

  always_ff @(posedge alpha_word_clock) begin
    alpha_word <= wb_rdata[op[4].k[BANK_BITS:1]];
  end

  always_ff @(posedge update_word_clock) begin
    update_word <= wb_rdata[op[6].k[BANK_BITS:1]];
  end

  // ALPHA BUFFER
  logic [3:0][31:0] alpha;

  // OPERANDS
  // The complex product (a + ib)(c + id) takes three multipliers, as c(a+b) - b(c+d) and
  // c(a+b) + a(d-c). For the energy, c - d in place of c + d gives ar^2 + ai^2.
  logic               operand_clock;
  logic               operand_load;
  logic               energy_operand;
  logic [31:0]        vector_element;
  logic [63:0]        vector_word;
  logic signed [15:0] next_a;
  logic signed [15:0] next_b;
  logic signed [15:0] next_c;
  logic signed [15:0] next_d;
  logic signed [15:0] operand_a;
  logic signed [15:0] operand_b;
  logic signed [15:0] operand_c;
  logic signed [16:0] sum_ab;
  logic signed [16:0] difference_dc;
  logic signed [16:0] sum_cd;

  assign vector_word = eb_rdata[{copy, slot[op[5].j][3]}];
  assign vector_element = slot[op[5].j][0] ? vector_word[63:32] : vector_word[31:0];
  assign operand_load = op[5].valid || energy_valid;

  always_comb begin
    if (energy_valid) begin
      next_a = energy_element[15:0];
      next_b = energy_element[31:16];
      next_c = energy_element[15:0];
      next_d = energy_element[31:16];
    end else if (op[5].update) begin
      next_a = vector_element[15:0];
      next_b = vector_element[31:16];
      next_c = alpha[op[5].j][15:0];
      next_d = alpha[op[5].j][31:16];
    end else begin
      next_a = vector_element[15:0];
      next_b = (vector_element[31:16] == 16'h8000) ? 16'sh7FFF : -$signed(vector_element[31:16]);
      next_c = op[5].k[0] ? alpha_word[47:32] : alpha_word[15:0];
      next_d = op[5].k[0] ? alpha_word[63:48] : alpha_word[31:16];
    end
  end

  nse_clock_gate u_operand_gate (
    .clk       (clk),
    .enable    (operand_load),
    .scan_en   (scan_en),
    .gated_clk (operand_clock)
  );

  always_ff @(posedge operand_clock) begin
    operand_a <= next_a;
    operand_b <= next_b;
    operand_c <= next_c;
    sum_ab <= 17'(next_a) + 17'(next_b);
    difference_dc <= 17'(next_d) - 17'(next_c);
    sum_cd <= energy_valid ? 17'(next_c) - 17'(next_d) : 17'(next_c) + 17'(next_d);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      energy_operand <= 1'b0;
    end else begin
      energy_operand <= energy_valid;
    end
  end

  // PRODUCTS
  // Each product is registered as two halves, split at bit 8 of its 16-bit factor, so
  // that the multiply stage holds no full-width carry chain.
  logic               product_clock;
  logic               energy_product;
  logic signed [24:0] k1_high;
  logic signed [24:0] k1_low;
  logic signed [24:0] k2_high;
  logic signed [24:0] k2_low;
  logic signed [24:0] k3_high;
  logic signed [24:0] k3_low;

  nse_clock_gate u_product_gate (
    .clk       (clk),
    .enable    (op[6].valid || energy_operand),
    .scan_en   (scan_en),
    .gated_clk (product_clock)
  );

  always_ff @(posedge product_clock) begin
    k1_high <= sum_ab * $signed(operand_c[15:8]);
    k1_low <= 25'(sum_ab * $signed({1'b0, operand_c[7:0]}));
    k2_high <= difference_dc * $signed(operand_a[15:8]);
    k2_low <= 25'(difference_dc * $signed({1'b0, operand_a[7:0]}));
    k3_high <= sum_cd * $signed(operand_b[15:8]);
    k3_low <= 25'(sum_cd * $signed({1'b0, operand_b[7:0]}));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      energy_product <= 1'b0;
    end else begin
      energy_product <= energy_operand;
    end
  end

  // ACCUMULATOR
  // The real part is wide enough for a sweep's energy, the sum of 120 squared pivots.
  // The update phase subtracts, by inverting every term and adding the ones back.
  logic signed [38:0] accumulator_re;
  logic signed [36:0] accumulator_im;
  logic signed [38:0] base_re;
  logic signed [36:0] base_im;
  logic signed [38:0] invert_re;
  logic signed [36:0] invert_im;
  logic signed [38:0] next_re;
  logic signed [36:0] next_im;
  logic signed [31:0] addend;
  logic               accumulate;
  logic               subtract;

  assign addend = op[7].k[0] ? update_word[63:32] : update_word[31:0];
  assign accumulate = op[7].valid || energy_product || energy_clear;
  assign subtract = op[7].update && !energy_product;
  assign invert_re = {39{subtract}};
  assign invert_im = {37{subtract}};

  always_comb begin
    base_re = accumulator_re;
    base_im = accumulator_im;
    if (!energy_product && op[7].first) begin
      if (op[7].update) begin
        base_re = 39'($signed(addend[15:0])) <<< 12;
        base_im = 37'($signed(addend[31:16])) <<< 12;
      end else begin
        base_re = '0;
        base_im = '0;
      end
    end
    next_re = base_re
            + ((39'(k1_high) <<< 8) ^ invert_re) + (39'(k1_low) ^ invert_re)
            + ((39'(k3_high) <<< 8) ^ ~invert_re) + (39'(k3_low) ^ ~invert_re)
            + 39'd2;
    next_im = base_im
            + ((37'(k1_high) <<< 8) ^ invert_im) + (37'(k1_low) ^ invert_im)
            + ((37'(k2_high) <<< 8) ^ invert_im) + (37'(k2_low) ^ invert_im)
            + (subtract ? 37'd4 : 37'd0);
  end

  logic accumulator_clock;

  nse_clock_gate u_accumulator_gate (
    .clk       (clk),
    .enable    (accumulate),
    .scan_en   (scan_en),
    .gated_clk (accumulator_clock)
  );

  always_ff @(posedge accumulator_clock) begin
    if (energy_clear) begin
      accumulator_re <= '0;
      accumulator_im <= '0;
    end else begin
      accumulator_re <= next_re;
      accumulator_im <= next_im;
    end
  end

  assign energy_below = $unsigned(accumulator_re) < {1'b0, energy_threshold, 6'd0};

  // A sweep's energy is below 2^38, so bit 38 is clear whenever it is compared.
  assign energy_sum = accumulator_re[37:6];

  // ROUNDING
  function automatic logic [15:0] round_part(input logic signed [38:0] value, input logic alpha_scale);
    logic signed [26:0] quotient;
    logic               half;
    logic               sticky;
    logic signed [27:0] rounded;
    if (alpha_scale) begin
      quotient = 27'(value >>> 18);
      half = value[17];
      sticky = |value[16:0];
    end else begin
      quotient = 27'(value >>> 12);
      half = value[11];
      sticky = |value[10:0];
    end
    rounded = 28'(quotient) + 28'(half && (sticky || quotient[0]));
    return (rounded > 28'sd32767) ? 16'h7FFF : (rounded < -28'sd32768) ? 16'h8000 : rounded[15:0];
  endfunction

  logic [31:0] rounded;

  assign rounded = {round_part(39'(accumulator_im), !op[8].update),
                    round_part(accumulator_re, !op[8].update)};

  for (genvar i = 0; i < MAX_RANK; i++) begin : g_alpha
    logic alpha_clock;

    nse_clock_gate u_alpha_gate (
      .clk       (clk),
      .enable    (op[8].valid && !op[8].update && op[8].last && op[8].j == 2'(i)),
      .scan_en   (scan_en),
      .gated_clk (alpha_clock)
    );

    logic [31:0] alpha_register;

    always_ff @(posedge alpha_clock) begin
      alpha_register <= rounded;
    end

    assign alpha[i] = alpha_register;
  end

  // WRITE DATA
  logic        result_clock;
  logic [31:0] result;
  logic        low_clock;
  logic [31:0] low;
  logic        data_clock;
  logic [63:0] data;

  nse_clock_gate u_result_gate (
    .clk       (clk),
    .enable    (op[8].valid && op[8].update && op[8].last),
    .scan_en   (scan_en),
    .gated_clk (result_clock)
  );

  nse_clock_gate u_low_gate (
    .clk       (clk),
    .enable    (op[9].valid && op[9].update && op[9].last && !op[9].k[0]),
    .scan_en   (scan_en),
    .gated_clk (low_clock)
  );

  nse_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (op[9].valid && op[9].update && op[9].last && op[9].k[0]),
    .scan_en   (scan_en),
    .gated_clk (data_clock)
  );

  always_ff @(posedge result_clock) begin
    result <= rounded;
  end

  always_ff @(posedge low_clock) begin
    low <= result;
  end

  always_ff @(posedge data_clock) begin
    data <= {result, low};
  end

  assign wb_wdata = {SET_BANKS{data}};

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(alpha_read && update_read && alpha_bank == update_bank)
              && !(alpha_read && weight_write && alpha_bank == write_bank)
              && !(update_read && weight_write && update_bank == write_bank))
        else $error("projection: two requests to one weight bank in a cycle");
      assert (!(energy_valid && op[5].valid))
        else $error("projection: energy term during a projection");
    end
  end
`endif

endmodule
