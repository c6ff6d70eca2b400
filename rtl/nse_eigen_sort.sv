// Eigenvalue sort, descending with ties to the lower slot, and the rank.
module nse_eigen_sort
  import nse_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               clear,

  // EIGENVALUES IN SLOT ORDER OF ARRIVAL
  input  logic               value_valid,
  input  logic [15:0]        value,
  input  logic [3:0]         slot,
  input  logic [15:0]        threshold,
  input  logic [2:0]         max_rank,
  input  logic               result_load,   // the update's results are loaded at the next edge

  // RESULT
  output logic               sorted,
  output logic [2:0]         rank,
  output logic [15:0][15:0]  eigenvalue,
  output logic [15:0][3:0]   eigen_slot
);

  typedef struct packed {
    logic [15:0] value;
    logic [3:0]  slot;
  } entry_t;

  // The entries rotate through a carry register, which keeps the smaller of itself and
  // the head. The carry is a seventeenth place holding a hole, so a rotation of 17 cycles
  // is one bubble pass, and the hole passes the carry at positions 0 and 16.
  localparam int PASSES = ORDER - 1;
  localparam int RING   = ORDER + 1;

  entry_t [ORDER-1:0] list;
  entry_t             carry;
  logic [4:0]         arrivals;
  logic [4:0]         above;
  logic               sorting;
  logic [3:0]         pass;
  logic [4:0]         position;

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrivals <= '0;
      above <= '0;
      sorting <= 1'b0;
      sorted <= 1'b0;
      pass <= '0;
      position <= '0;
    end else if (clear) begin
      arrivals <= '0;
      above <= '0;
      sorting <= 1'b0;
      sorted <= 1'b0;
      pass <= '0;
      position <= '0;
    end else begin
      if (value_valid) begin
        arrivals <= arrivals + 5'd1;
        if ($signed(value) >= $signed(threshold)) begin
          above <= above + 5'd1;
        end
        if (arrivals == 5'(ORDER - 1)) begin
          sorting <= 1'b1;
        end
      end
      if (sorting) begin
        if (position == 5'(RING - 1)) begin
          position <= '0;
          pass <= pass + 4'd1;
          if (pass == 4'(PASSES - 1)) begin
            sorting <= 1'b0;
            sorted <= 1'b1;
          end
        end else begin
          position <= position + 5'd1;
        end
      end
    end
  end

  // COMPARE AND EXCHANGE
  entry_t head;
  entry_t emit;
  entry_t keep;
  logic   head_better;
  logic   through;

  assign head = list[0];
  assign through = position == 5'd0 || position == 5'(RING - 1);
  assign head_better = $signed(head.value) > $signed(carry.value)
                    || (head.value == carry.value && head.slot < carry.slot);

  always_comb begin
    if (through || !head_better) begin
      emit = carry;
      keep = head;
    end else begin
      emit = head;
      keep = carry;
    end
  end

  // LIST
  logic list_clock;

  nse_clock_gate u_list_gate (
    .clk       (clk),
    .enable    (value_valid || sorting),
    .scan_en   (scan_en),
    .gated_clk (list_clock)
  );

  always_ff @(posedge list_clock) begin
    list <= {(sorting ? emit : entry_t'({value, slot})), list[ORDER-1:1]};
    carry <= keep;
  end

  for (genvar i = 0; i < ORDER; i++) begin : g_result
    assign eigenvalue[i] = list[i].value;
    assign eigen_slot[i] = list[i].slot;
  end

  // RANK
  // Loaded with RESULT's other fields and the energies, in the last step's
  // last cycle, when every eigenvalue has been counted.
  logic rank_clock;

  nse_clock_gate u_rank_gate (
    .clk       (clk),
    .enable    (result_load || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (rank_clock)
  );

  always_ff @(posedge rank_clock) begin
    if (!rst_n) begin
      rank <= '0;
    end else begin
      rank <= (above < {2'd0, max_rank}) ? above[2:0] : max_rank;
    end
  end

endmodule
