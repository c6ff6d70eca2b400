// Matrix banks to the tiles and back: requests, read crossbar, scaling, write assembly.
module nse_matrix_feeder
  import nse_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // PASS COMMANDS
  input  logic                 cmd_row,
  input  logic                 cmd_column,
  input  logic                 cmd_vector,
  input  logic                 cmd_fetch,
  input  logic                 cmd_scale,        // copy word i of L into A, scaled
  input  logic [6:0]           cmd_index,
  input  logic                 cmd_identity,     // eigenvector rows from the identity
  input  logic                 cmd_source,       // eigenvector copy read
  input  logic                 cmd_final,        // the eigenvector pass writes V itself
  input  logic                 cmd_parity,
  input  logic [2:0]           shift,

  // TILES
  output logic [3:0]           tile_pair_valid,
  output logic [3:0]           tile_pair_select,
  output logic [3:0]           tile_pair_parity,
  output logic [3:0][31:0]     tile_pair_xp,
  output logic [3:0][31:0]     tile_pair_xq,
  input  logic [3:0]           tile_out_valid,
  input  logic [3:0][31:0]     tile_out_xp,
  input  logic [3:0][31:0]     tile_out_xq,

  // BANKS
  output logic [7:0]           mb_req,
  output logic [7:0]           mb_write,
  output logic [7:0][5:0]      mb_addr,
  output logic [7:0][63:0]     mb_wdata,
  input  logic [7:0][63:0]     mb_rdata,
  input  logic [3:0][63:0]     eb_rdata,

  // ROTATED EIGENVECTOR PAIRS
  output logic                 out_vector,
  output logic [3:0][31:0]     out_xp,
  output logic [3:0][31:0]     out_xq,

  // PIVOT SOURCES
  output logic                 fetch_valid,
  output logic [2:0]           fetch_pair,
  output logic [15:0]          fetch_app,
  output logic [15:0]          fetch_aqq,
  output logic [31:0]          fetch_apq,
  output logic                 diagonal_valid,
  output logic [3:0]           diagonal_row,
  output logic [15:0]          diagonal_real,
  output logic [31:0]          diagonal_high
);

  typedef enum logic [2:0] {
    KIND_NONE,
    KIND_ROW,
    KIND_COLUMN,
    KIND_VECTOR,
    KIND_FINAL,
    KIND_FETCH,
    KIND_SCALE
  } kind_t;

  typedef struct packed {
    kind_t      kind;
    logic [6:0] index;
    logic       identity;
    logic       source;
    logic       parity;
    logic [1:0] rotation;
  } slot_t;

  localparam int READ_STAGES = 4;        // request flop to read data
  localparam int OUT_STAGES  = ROTATE_LATENCY + 1;

  // ARITHMETIC
  function automatic logic [3:0] sigma_inverse(input logic [3:0] s);
    logic [3:0] table_value;
    case (s)
      4'd0:    table_value = 4'd0;
      4'd1:    table_value = 4'd3;
      4'd2:    table_value = 4'd1;
      4'd3:    table_value = 4'd5;
      4'd4:    table_value = 4'd2;
      4'd5:    table_value = 4'd7;
      4'd6:    table_value = 4'd4;
      4'd7:    table_value = 4'd9;
      4'd8:    table_value = 4'd6;
      4'd9:    table_value = 4'd11;
      4'd10:   table_value = 4'd8;
      4'd11:   table_value = 4'd13;
      4'd12:   table_value = 4'd10;
      4'd13:   table_value = 4'd15;
      4'd14:   table_value = 4'd12;
      default: table_value = 4'd14;
    endcase
    return table_value;
  endfunction

  // Pass 2 writes the new rows of pairs 0, 2, 4, 6, then 1, 3, 5, 7, so a tile's two
  // pivots come 16 cycles apart.
  function automatic logic [3:0] column_slot(input logic [3:0] position);
    return {position[2:1], position[3], position[0]};
  endfunction

  function automatic logic [15:0] scale_part(input logic [15:0] x, input logic [2:0] n);
    logic [15:0] low_mask;
    logic [15:0] quotient;
    logic        half;
    logic        sticky;
    low_mask = (16'd1 << n) - 16'd1;
    half = |(x & (low_mask ^ (low_mask >> 1)));
    sticky = |(x & (low_mask >> 1));
    quotient = $signed(x) >>> n;
    return quotient + {15'd0, half && (sticky || quotient[0])};
  endfunction

  function automatic logic [15:0] negate_part(input logic [15:0] x);
    return (x == 16'h8000) ? 16'h7FFF : 16'(~x + 16'd1);
  endfunction

  function automatic logic [63:0] scale_word(input logic [63:0] w, input logic [2:0] n);
    return {scale_part(w[63:48], n), scale_part(w[47:32], n), scale_part(w[31:16], n), scale_part(w[15:0], n)};
  endfunction

  // An element that is not negated is stored as conj(conj(y)), which turns an imaginary
  // part of -1.0 into -1 + 2^-15 and leaves all others as they are.
  function automatic logic [31:0] returned_element(input logic [31:0] e, input logic negate);
    logic [15:0] kept;
    kept = e[31:16] | {15'd0, e[31:16] == 16'h8000};
    return {negate ? negate_part(e[31:16]) : kept, e[15:0]};
  endfunction

  // COMMAND DECODE
  logic [4:0]      row_slot;
  logic [1:0]      row_rotation;
  logic [2:0]      fetch_k;
  logic [1:0]      fetch_bank;
  logic [3:0]      column_new;
  logic [3:0]      column_old;
  logic [3:0]      read_low;
  logic [3:0][5:0] read_low_addr;
  logic            read_high;
  logic [5:0]      read_high_addr;
  slot_t           command;

  assign row_slot = cmd_index[4:0];
  assign row_rotation = {row_slot[4], 1'b0} + {1'b0, row_slot[0]} + row_slot[3:2];
  assign fetch_k = {cmd_index[1:0], cmd_index[2]};
  assign fetch_bank = {fetch_k[0], 1'b0} + fetch_k[2:1];
  assign column_new = column_slot(cmd_index[4:1]);
  assign column_old = sigma_inverse(column_new);

  always_comb begin
    read_low = '0;
    read_low_addr = '0;
    for (int b = 0; b < 4; b++) begin
      if (cmd_row) begin
        read_low[b] = 1'b1;
        read_low_addr[b] = {1'b1, 2'(b) - row_rotation, row_slot[4], row_slot[0], row_slot[1]};
      end else if (cmd_fetch && 2'(b) == fetch_bank) begin
        read_low[b] = 1'b1;
        read_low_addr[b] = {1'b1, fetch_k, 1'b0, fetch_k[0]};
      end else if (cmd_fetch && 2'(b) == fetch_bank + 2'd1) begin
        read_low[b] = 1'b1;
        read_low_addr[b] = {1'b1, fetch_k, 1'b1, fetch_k[0]};
      end else if (cmd_scale && 2'(b) == cmd_index[1:0]) begin
        read_low[b] = 1'b1;
        read_low_addr[b] = {1'b0, cmd_index[6:2]};
      end
    end
  end

  assign read_high = cmd_column;
  assign read_high_addr = {1'b0, column_old, cmd_index[0]};

  always_comb begin
    command = '0;
    command.index = cmd_index;
    command.identity = cmd_identity;
    command.source = cmd_source;
    command.parity = cmd_parity;
    if (cmd_row) begin
      command.kind = KIND_ROW;
      command.rotation = row_rotation;
    end else if (cmd_column) begin
      command.kind = KIND_COLUMN;
      command.rotation = column_old[1:0];
    end else if (cmd_vector) begin
      command.kind = cmd_final ? KIND_FINAL : KIND_VECTOR;
    end else if (cmd_fetch) begin
      command.kind = KIND_FETCH;
      command.rotation = fetch_bank;
    end else if (cmd_scale) begin
      command.kind = KIND_SCALE;
      command.rotation = cmd_index[1:0];
    end
  end

  // READ PIPELINE TAGS
  slot_t [READ_STAGES:1] stage;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[READ_STAGES-1:1], command};
    end
  end

  typedef struct packed {
    kind_t      kind;
    logic [6:0] index;
    logic       parity;
  } feed_t;

  slot_t read_slot;
  feed_t feed_slot;
  logic  feed_pending;

  assign read_slot = stage[READ_STAGES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      feed_pending <= 1'b0;
    end else begin
      feed_pending <= read_slot.kind != KIND_NONE;
    end
  end

  logic feed_clock;

  nse_clock_gate u_feed_tag_gate (
    .clk       (clk),
    .enable    (read_slot.kind != KIND_NONE),
    .scan_en   (scan_en),
    .gated_clk (feed_clock)
  );

  always_ff @(posedge feed_clock) begin
    feed_slot.kind <= read_slot.kind;
    feed_slot.index <= read_slot.index;
    feed_slot.parity <= read_slot.parity;
  end

  // READ CROSSBAR
  // Each bank position first picks its group, then the lanes rotate in two steps. The
  // eigenvector pass keeps rotation 0, so lanes 0 and 1 take the first bank of the copy.
  logic [3:0][63:0] position;
  logic [3:0][63:0] half_turn;
  logic [3:0][63:0] lane;
  logic [3:0]       lane_vector;
  logic             read_vector;
  logic             read_identity;
  logic [1:0]       lane_rotation;

  assign read_vector = read_slot.kind == KIND_VECTOR || read_slot.kind == KIND_FINAL;
  assign read_identity = read_vector && read_slot.identity;
  assign lane_rotation = read_vector ? 2'd0 : read_slot.rotation;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      if (read_identity) begin
        position[b] = '0;
      end else if (read_vector) begin
        position[b] = eb_rdata[{read_slot.source, 1'(b / 2)}];
      end else begin
        position[b] = mb_rdata[{read_slot.kind == KIND_COLUMN, 2'(b)}];
      end
    end
    for (int t = 0; t < TILES; t++) begin
      half_turn[t] = lane_rotation[1] ? position[(t + 2) % 4] : position[t];
    end
    for (int t = 0; t < TILES; t++) begin
      lane[t] = lane_rotation[0] ? half_turn[(t + 1) % 4] : half_turn[t];
      lane_vector[t] = read_vector && (t % 2) == int'(read_slot.index[0]);
      if (read_identity && read_slot.index[5:3] == {2'(t), read_slot.index[1]}) begin
        if (read_slot.index[2]) begin
          lane[t][46:32] = '1;
        end else begin
          lane[t][14:0] = '1;
        end
      end
    end
  end

  // FEED REGISTERS
  // The first register holds row p in pass 1 and the whole pair in the other passes. The
  // second holds the high element of every word except row p.
  logic [3:0][63:0] first_word;
  logic [3:0][31:0] second_high;

  for (genvar t = 0; t < TILES; t++) begin : g_feed
    logic first_clock;
    logic second_clock;
    logic first_load;
    logic second_load;

    assign first_load = (read_slot.kind == KIND_ROW && !read_slot.index[0])
                     || read_slot.kind == KIND_COLUMN
                     || lane_vector[t]
                     || (t == 0 && read_slot.kind == KIND_SCALE);
    assign second_load = (read_slot.kind == KIND_ROW && read_slot.index[0])
                      || read_slot.kind == KIND_COLUMN
                      || lane_vector[t];

    nse_clock_gate u_first_gate (
      .clk       (clk),
      .enable    (first_load),
      .scan_en   (scan_en),
      .gated_clk (first_clock)
    );

    nse_clock_gate u_second_gate (
      .clk       (clk),
      .enable    (second_load),
      .scan_en   (scan_en),
      .gated_clk (second_clock)
    );

    logic [63:0] first_register;
    logic [31:0] second_register;

    always_ff @(posedge first_clock) begin
      first_register <= lane[t];
    end

    always_ff @(posedge second_clock) begin
      second_register <= lane[t][63:32];
    end

    assign first_word[t] = first_register;
    assign second_high[t] = second_register;
  end

  // TILE INPUTS
  logic [3:0] feed_valid;
  logic       feed_vector;

  assign feed_vector = feed_pending && (feed_slot.kind == KIND_VECTOR || feed_slot.kind == KIND_FINAL);

  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      feed_valid[t] = (feed_pending && (feed_slot.kind == KIND_ROW || feed_slot.kind == KIND_COLUMN))
                   || (feed_vector && (t % 2) == int'(feed_slot.index[0]));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_pair_valid <= '0;
    end else begin
      tile_pair_valid <= feed_valid;
    end
  end

  for (genvar t = 0; t < TILES; t++) begin : g_tile
    logic tile_clock;

    nse_clock_gate u_tile_gate (
      .clk       (clk),
      .enable    (feed_valid[t]),
      .scan_en   (scan_en),
      .gated_clk (tile_clock)
    );

    logic        select;
    logic        parity;
    logic [31:0] xp;
    logic [31:0] xq;

    always_ff @(posedge tile_clock) begin
      parity <= feed_slot.parity;
      xp <= first_word[t][31:0];
      xq <= second_high[t];
      case (feed_slot.kind)
        KIND_ROW: begin
          select <= feed_slot.index[4];
          if (!feed_slot.index[0]) begin
            xq <= lane[t][31:0];
          end else begin
            xp <= first_word[t][63:32];
          end
        end
        KIND_COLUMN: begin
          select <= feed_slot.index[0];
        end
        default: begin
          select <= feed_slot.index[1];
        end
      endcase
    end

    assign tile_pair_select[t] = select;
    assign tile_pair_parity[t] = parity;
    assign tile_pair_xp[t] = xp;
    assign tile_pair_xq[t] = xq;
  end

  // STEP 0 PIVOT READS
  assign fetch_valid = read_slot.kind == KIND_FETCH;  // copy A holds L scaled by now
  assign fetch_pair = {read_slot.index[1:0], read_slot.index[2]};
  assign fetch_app = lane[0][15:0];
  assign fetch_apq = lane[0][63:32];
  assign fetch_aqq = lane[1][47:32];

  // OUTPUT KIND LINE
  kind_t [OUT_STAGES-1:0] out_line;
  kind_t                  present_kind;
  kind_t                  out_kind;

  always_comb begin
    present_kind = KIND_NONE;
    if (feed_pending && feed_slot.kind != KIND_FETCH && feed_slot.kind != KIND_SCALE) begin
      present_kind = feed_slot.kind;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_line <= {OUT_STAGES{KIND_NONE}};
    end else begin
      out_line <= {out_line[OUT_STAGES-2:0], present_kind};
    end
  end

  assign out_kind = out_line[OUT_STAGES-1];

  // RETURNED ELEMENTS
  // Copy B is written conjugated, as pass 2 feeds it to the tiles. The eigenvector copies
  // between steps hold conj(V) for the same reason, and only the last step writes V.
  logic [3:0][31:0] returned_xp;
  logic [3:0][31:0] returned_xq;
  logic             returned_negate;

  assign returned_negate = out_kind != KIND_VECTOR;

  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      returned_xp[t] = returned_element(tile_out_xp[t], returned_negate);
      returned_xq[t] = returned_element(tile_out_xq[t], returned_negate);
    end
  end

  assign out_vector = out_kind == KIND_VECTOR || out_kind == KIND_FINAL;
  assign out_xp = returned_xp;
  assign out_xq = returned_xq;

  // WRITE EVENTS
  logic [4:0] row_count;
  logic [4:0] column_count;
  logic       row_first;
  logic       row_second;
  logic       row_pending;
  logic [3:0] row_pending_slot;
  logic       column_first;
  logic       column_even;
  logic       column_odd;
  logic [3:0] column_pending_new;
  logic [3:0] column_even_new;

  assign row_first = out_kind == KIND_ROW && !row_count[0];
  assign row_second = out_kind == KIND_ROW && row_count[0];
  assign column_first = out_kind == KIND_COLUMN && !column_count[0];
  assign column_even = out_kind == KIND_COLUMN && column_count[0];
  assign column_even_new = column_slot(column_count[4:1]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_count <= '0;
      column_count <= '0;
      row_pending <= 1'b0;
      column_odd <= 1'b0;
      row_pending_slot <= '0;
      column_pending_new <= '0;
    end else begin
      if (out_kind == KIND_ROW) begin
        row_count <= row_count + 5'd1;
      end
      if (out_kind == KIND_COLUMN) begin
        column_count <= column_count + 5'd1;
      end
      row_pending <= row_second;
      column_odd <= column_even;
      if (row_second) begin
        row_pending_slot <= row_count[4:1];
      end
      if (column_even) begin
        column_pending_new <= column_even_new;
      end
    end
  end

  // ASSEMBLY SLOTS
  // Pass 1 keeps tile t's pending elements in slots 2t and 2t+1. Pass 2 keeps the first
  // half of a row so that odd new word t sits in slots 2t and 2t+1 as well. The slots then
  // hold old columns 5, 1, 9, 4, 13, 8, 0 and 12, and column 14 replaces 0 in slot 6.
  logic [7:0][31:0] assembly;
  logic [7:0][31:0] assembly_next;
  logic [7:0]       assembly_load;

  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      assembly_next[2 * t] = row_second ? returned_xq[t] : returned_xp[t];
      assembly_next[2 * t + 1] = returned_xq[t];
      assembly_load[2 * t] = row_first || row_second || column_first;
      assembly_load[2 * t + 1] = row_first || column_first;
    end
    if (column_first) begin
      assembly_next[0] = returned_xq[1];
      assembly_next[2] = returned_xq[2];
      assembly_next[3] = returned_xp[1];
      assembly_next[4] = returned_xq[3];
      assembly_next[5] = returned_xp[2];
      assembly_next[6] = returned_xp[0];
      assembly_next[7] = returned_xp[3];
    end
    if (column_even) begin
      assembly_load[6] = 1'b1;
    end
  end

  for (genvar i = 0; i < 8; i++) begin : g_assembly
    logic        slot_clock;
    logic [31:0] slot_register;

    nse_clock_gate u_slot_gate (
      .clk       (clk),
      .enable    (assembly_load[i]),
      .scan_en   (scan_en),
      .gated_clk (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      slot_register <= assembly_next[i];
    end

    assign assembly[i] = slot_register;
  end

  // WRITE WORDS
  logic [3:0][63:0] unrotated;
  logic [1:0]       write_rotation;
  logic [3:0]       write_low;
  logic             write_high;
  logic [3:0][5:0]  write_addr;
  logic             scale_write;
  logic [3:0]       tap_row;
  logic [1:0]       row_write_rotation;
  logic [3:0]       row_write_slot;
  logic             row_write_q;

  assign scale_write = feed_pending && feed_slot.kind == KIND_SCALE;
  assign tap_row = column_even ? column_even_new : column_pending_new;
  assign row_write_slot = row_second ? row_count[4:1] : row_pending_slot;
  assign row_write_q = !row_second;
  assign row_write_rotation = {row_write_slot[3], 1'b0} + {1'b0, row_write_q} + row_write_slot[2:1];

  always_comb begin
    unrotated = '0;
    write_rotation = '0;
    write_low = '0;
    write_high = 1'b0;
    write_addr = '0;
    if (row_second || row_pending) begin
      write_high = 1'b1;
      write_rotation = row_write_rotation;
      for (int b = 0; b < 4; b++) begin
        write_addr[b] = {1'b0, 2'(b) - row_write_rotation, row_write_slot[3], row_write_q, row_write_slot[0]};
      end
    end else if (column_even || column_odd) begin
      write_low = '1;
      write_rotation = tap_row[1:0];
      for (int b = 0; b < 4; b++) begin
        write_addr[b] = {1'b1, tap_row, column_odd};
      end
    end else if (scale_write) begin
      write_rotation = feed_slot.index[1:0];
      for (int b = 0; b < 4; b++) begin
        write_low[b] = 2'(b) == feed_slot.index[1:0];
        write_addr[b] = {1'b1, feed_slot.index[6:2]};
      end
    end
    for (int t = 0; t < TILES; t++) begin
      if (row_second) begin
        unrotated[t] = {returned_xp[t], assembly[2 * t]};
      end else if (column_even) begin
        unrotated[t] = {returned_xq[t], t == 0 ? assembly[6] : returned_xp[(t + 3) % 4]};
      end else begin
        unrotated[t] = {assembly[2 * t], assembly[2 * t + 1]};
      end
    end
    if (scale_write) begin
      unrotated[0] = scale_word(first_word[0], shift);
    end
  end

  // DIAGONAL TAP
  // Word k of new rows 2k and 2k+1 holds the pivot of pair k, and the two rows come in turn.
  assign diagonal_valid = (column_even && !tap_row[1]) || (column_odd && tap_row[1]);
  assign diagonal_row = tap_row;
  assign diagonal_real = unrotated[tap_row[3:2]][15:0];
  assign diagonal_high = unrotated[tap_row[3:2]][63:32];

  // WRITE DATA
  logic [3:0][63:0] write_half_turn;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      write_half_turn[b] = write_rotation[1] ? unrotated[(b + 2) % 4] : unrotated[b];
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_write_data
    logic        data_clock;
    logic [63:0] data_register;

    nse_clock_gate u_data_gate (
      .clk       (clk),
      .enable    (|write_low || write_high),
      .scan_en   (scan_en),
      .gated_clk (data_clock)
    );

    always_ff @(posedge data_clock) begin
      data_register <= write_rotation[0] ? write_half_turn[(b + 3) % 4] : write_half_turn[b];
    end

    assign mb_wdata[b] = data_register;
    assign mb_wdata[b + 4] = data_register;
  end

  // BANK REQUESTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mb_req <= '0;
      mb_write <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        mb_req[b] <= read_low[b] || write_low[b];
        mb_write[b] <= write_low[b];
        mb_req[b + 4] <= read_high || write_high;
        mb_write[b + 4] <= write_high;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      mb_addr[b] <= write_low[b] ? write_addr[b] : read_low_addr[b];
      mb_addr[b + 4] <= write_high ? write_addr[b] : read_high_addr;
    end
  end

`ifndef SYNTHESIS
  // A bank has one port, so a read and a write never meet on it.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ((write_low & read_low) == '0)
        else $error("matrix feeder: read and write on one of MB0-MB3 in a cycle");
      assert (!(write_high && read_high))
        else $error("matrix feeder: read and write on MB4-MB7 in one cycle");
      assert (!(row_second && row_pending))
        else $error("matrix feeder: pass 1 write words overlap");
      assert (32'(row_second || row_pending) + 32'(column_even || column_odd) + 32'(scale_write) <= 1)
        else $error("matrix feeder: writes of two passes overlap");
      if (out_kind == KIND_ROW || out_kind == KIND_COLUMN) begin
        assert (&tile_out_valid)
          else $error("matrix feeder: a pass pair did not return");
      end
      if (out_kind == KIND_NONE) begin
        assert (tile_out_valid == '0)
          else $error("matrix feeder: a tile returned an unexpected pair");
      end
    end
  end
`endif

endmodule
