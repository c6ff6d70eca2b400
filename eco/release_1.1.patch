diff -ruN a/rtl/nse_apb_regs.sv b/rtl/nse_apb_regs.sv
--- a/rtl/nse_apb_regs.sv	2026-12-24 09:35:14.604086817 +0000
+++ b/rtl/nse_apb_regs.sv	2026-12-24 10:50:20.587435865 +0000
@@ -52,6 +52,12 @@
   logic        hit_max_rank;
   logic        hit_result;
   logic        hit_bist_result;
+  logic        hit_last_energy;
+  logic        hit_min_energy;
+  logic        hit_energy_result;
+  logic        launch_energy;
+  (* keep *) logic release_launch;
+  (* keep *) logic release_answer_now;
   logic        hit_eigenvalue;
   logic        hit_matrix;
   logic        hit_vector;
@@ -103,6 +109,8 @@
   assign hit_max_rank    = (word == 14'h008);
   assign hit_result      = (word == 14'h009);
   assign hit_bist_result = (word == 14'h00A);
+  assign hit_last_energy = (word == 14'h00B);
+  assign hit_min_energy  = (word == 14'h00C);
   assign hit_eigenvalue  = (word[13:4] == 10'h001);
   assign hit_matrix      = (paddr[15:10] == 6'b000100);
   assign hit_vector      = (paddr[15:10] == 6'b001000);
@@ -114,6 +122,7 @@
                    | hit_eigenvalue | hit_matrix | hit_vector | hit_weight;
   assign read_only = hit_id | hit_status | hit_result | hit_bist_result
                    | hit_eigenvalue | hit_vector | hit_weight;
+  assign hit_energy_result = hit_last_energy | hit_min_energy;
 
   assign several_commands = (pwdata[0] & pwdata[1]) | (pwdata[0] & pwdata[2]) | (pwdata[1] & pwdata[2]);
 
@@ -144,8 +153,16 @@
   // A transfer starts on psel alone, so a setup phase that falls in the last
   // cycle of a reset is still answered.
   assign access      = psel & ~pready & ~waiting;
-  assign launch      = access & hit_core & ~decode_error;
-  assign answer_now  = access & ~launch;
+
+  // LAST_ENERGY and MIN_ENERGY lie outside release 1.0's map, so its decode
+  // answers them with an error. A read of them while the core is up goes to
+  // the core instead. The release 1.0 terms are kept as nets, so that their
+  // routed logic is reused as it stands.
+  assign release_launch     = access & hit_core & ~decode_error;
+  assign release_answer_now = access & ~release_launch;
+  assign launch_energy      = access & hit_energy_result & ~pwrite & ~core_down;
+  assign launch             = release_launch | launch_energy;
+  assign answer_now         = release_answer_now & ~launch_energy;
   assign local_write = answer_now & pwrite & ~decode_error;
   assign finish      = waiting & (core_down | ack_pulse);
   assign respond     = answer_now | finish;
diff -ruN a/rtl/nse_core_regs.sv b/rtl/nse_core_regs.sv
--- a/rtl/nse_core_regs.sv	2026-12-24 09:35:14.604626516 +0000
+++ b/rtl/nse_core_regs.sv	2026-12-24 10:50:02.344354103 +0000
@@ -31,6 +31,10 @@
   input  logic [15:0][15:0]    result_eigenvalue,
   input  logic [15:0][3:0]     result_slot,
   input  logic                 result_copy,
+  input  logic [31:0]          result_last_energy,
+  input  logic [31:0]          result_min_energy,
+  input  logic [3:0]           result_min_sweep,
+  input  logic                 result_converged,
 
   // UPLOAD
   output logic                 arm,
@@ -106,6 +110,8 @@
   logic        answer_err;
   logic [31:0] answer_rdata;
   logic [31:0] register_rdata;
+  logic [31:0] energy_rdata;
+  (* keep *) logic [31:0] release_rdata;
   logic [31:0] status_word;
 
   // REQUEST
@@ -235,6 +241,22 @@
     end
   end
 
+  // The energy registers and the new RESULT fields read as words of their
+  // own, ORed into the response, where every other read gives 0 in their place.
+  always_comb begin
+    energy_rdata = 32'd0;
+    if (state == DECODE && !is_window && !is_control && !addr[4]) begin
+      if (addr[3:0] == 4'd9) begin
+        energy_rdata[11:8] = result_min_sweep;
+        energy_rdata[12]   = result_converged;
+      end else if (addr[3:0] == 4'd11) begin
+        energy_rdata = result_last_energy;
+      end else if (addr[3:0] == 4'd12) begin
+        energy_rdata = result_min_energy;
+      end
+    end
+  end
+
   // REQUEST SEQUENCE
   always_comb begin
     answer       = 1'b0;
@@ -316,8 +338,12 @@
     .gated_clk (answer_clk)
   );
 
+  // The release 1.0 response word is kept as a net, so that its routed
+  // logic is reused as it stands.
+  assign release_rdata = answer_err ? 32'd0 : answer_rdata;
+
   always_ff @(posedge answer_clk) begin
-    resp_rdata <= answer_err ? 32'd0 : answer_rdata;
+    resp_rdata <= release_rdata | energy_rdata;
     resp_err   <= answer_err;
   end
 
diff -ruN a/rtl/nse_energy_record.sv b/rtl/nse_energy_record.sv
--- a/rtl/nse_energy_record.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/nse_energy_record.sv	2026-12-24 09:35:14.795680268 +0000
@@ -0,0 +1,82 @@
+// Sweep energies of an update, recorded at each stop compare and published with the results.
+module nse_energy_record (
+  input  logic        clk,
+  input  logic        rst_n,
+  input  logic        scan_en,
+
+  // UPDATE
+  input  logic        start,
+  input  logic        compare,         // a sweep's stop compare
+  input  logic [2:0]  compare_sweep,   // that sweep, 0 to 7
+  input  logic [31:0] energy,          // its energy, units of 2^-24
+  input  logic        below,           // its energy is below the threshold
+  input  logic        result_load,
+
+  // PUBLISHED
+  output logic [31:0] last_energy,
+  output logic [31:0] min_energy,
+  output logic [3:0]  min_sweep,       // 1 to 8, 0 before the first update
+  output logic        converged
+);
+
+  logic        record_clk;
+  logic        publish_clk;
+  logic [31:0] sweep_energy;
+  logic [31:0] lowest_energy;
+  logic [3:0]  lowest_sweep;
+  logic        sweep_below;
+  logic        new_lowest;
+
+  // RUNNING RECORD
+  // Kept beside the accumulator. The first sweep always loads the minimum,
+  // and a later one only when strictly lower, so the earlier sweep wins a tie.
+  nse_clock_gate u_record_gate (
+    .clk       (clk),
+    .enable    (compare || start),
+    .scan_en   (scan_en),
+    .gated_clk (record_clk)
+  );
+
+  assign new_lowest = (compare_sweep == 3'd0) || (energy < lowest_energy);
+
+  always_ff @(posedge record_clk) begin
+    if (start) begin
+      sweep_energy  <= '0;
+      sweep_below   <= 1'b0;
+      lowest_energy <= '0;
+      lowest_sweep  <= '0;
+    end else begin
+      sweep_energy <= energy;
+      sweep_below  <= below;
+      if (new_lowest) begin
+        lowest_energy <= energy;
+        lowest_sweep  <= {1'b0, compare_sweep} + 4'd1;
+      end
+    end
+  end
+
+  // PUBLISHED VALUES
+  // Kept beside the register file's read data, and cleared by the core reset
+  // through the gate's enable, as the other results are.
+  nse_clock_gate u_publish_gate (
+    .clk       (clk),
+    .enable    (result_load || !rst_n),
+    .scan_en   (scan_en),
+    .gated_clk (publish_clk)
+  );
+
+  always_ff @(posedge publish_clk) begin
+    if (!rst_n) begin
+      last_energy <= '0;
+      min_energy  <= '0;
+      min_sweep   <= '0;
+      converged   <= 1'b0;
+    end else begin
+      last_energy <= sweep_energy;
+      min_energy  <= lowest_energy;
+      min_sweep   <= lowest_sweep;
+      converged   <= sweep_below;
+    end
+  end
+
+endmodule
diff -ruN a/rtl/nse_engine.sv b/rtl/nse_engine.sv
--- a/rtl/nse_engine.sv	2026-12-24 09:35:14.604803053 +0000
+++ b/rtl/nse_engine.sv	2026-12-24 09:35:14.780492443 +0000
@@ -21,6 +21,10 @@
   output logic [15:0][15:0]    result_eigenvalue, // sorted, entry 0 largest
   output logic [15:0][3:0]     result_slot,
   output logic                 result_copy,      // V copy that holds the result (0 = X)
+  output logic [31:0]          result_last_energy,
+  output logic [31:0]          result_min_energy,
+  output logic [3:0]           result_min_sweep,
+  output logic                 result_converged,
 
   // TILES
   output logic [3:0]           tile_pivot_valid,
@@ -82,6 +86,10 @@
   logic                eigen_enable;
   logic                energy_clear;
   logic                energy_below;
+  logic [31:0]         energy_sum;
+  logic                energy_compare;
+  logic [2:0]          compare_sweep;
+  logic                result_load;
   logic                vector_idle;
   logic                sort_done;
   logic                projection_start;
@@ -126,6 +134,9 @@
     .result_sweeps        (result_sweeps),
     .result_steps         (result_steps),
     .result_copy          (result_copy),
+    .result_load          (result_load),
+    .energy_compare       (energy_compare),
+    .compare_sweep        (compare_sweep),
     .shift                (shift),
     .energy_threshold     (energy_threshold),
     .eigen_threshold      (eigen_threshold),
@@ -154,6 +165,23 @@
     .projection_done      (projection_done)
   );
 
+  // SWEEP ENERGY RECORD
+  nse_energy_record u_energy_record (
+    .clk           (clk),
+    .rst_n         (rst_n),
+    .scan_en       (scan_en),
+    .start         (start),
+    .compare       (energy_compare),
+    .compare_sweep (compare_sweep),
+    .energy        (energy_sum),
+    .below         (energy_below),
+    .result_load   (result_load),
+    .last_energy   (result_last_energy),
+    .min_energy    (result_min_energy),
+    .min_sweep     (result_min_sweep),
+    .converged     (result_converged)
+  );
+
   // MATRIX FEEDER
   nse_matrix_feeder u_matrix_feeder (
     .clk              (clk),
@@ -280,6 +308,7 @@
     .energy_element   (energy_element),
     .energy_threshold (energy_threshold),
     .energy_below     (energy_below),
+    .energy_sum       (energy_sum),
     .eb_read          (projection_read),
     .eb_bank          (projection_bank),
     .eb_addr          (projection_addr),
diff -ruN a/rtl/nse_projection.sv b/rtl/nse_projection.sv
--- a/rtl/nse_projection.sv	2026-12-24 09:35:14.605321654 +0000
+++ b/rtl/nse_projection.sv	2026-12-24 09:35:14.778479197 +0000
@@ -19,6 +19,7 @@
   input  logic [31:0]          energy_element,
   input  logic [31:0]          energy_threshold,
   output logic                 energy_below,
+  output logic [31:0]          energy_sum,       // units of 2^-24, truncated
 
   // EIGENVECTOR READS
   output logic                 eb_read,
@@ -419,6 +420,9 @@
 
   assign energy_below = $unsigned(accumulator_re) < {1'b0, energy_threshold, 6'd0};
 
+  // A sweep's energy is below 2^38, so bit 38 is clear whenever it is compared.
+  assign energy_sum = accumulator_re[37:6];
+
   // ROUNDING
   function automatic logic [15:0] round_part(input logic signed [38:0] value, input logic alpha_scale);
     logic signed [26:0] quotient;
diff -ruN a/rtl/nse_sweep_scheduler.sv b/rtl/nse_sweep_scheduler.sv
--- a/rtl/nse_sweep_scheduler.sv	2026-12-24 09:35:14.605881182 +0000
+++ b/rtl/nse_sweep_scheduler.sv	2026-12-24 09:35:14.779217262 +0000
@@ -17,6 +17,9 @@
   output logic [3:0]  result_sweeps,
   output logic [15:0] result_steps,
   output logic        result_copy,
+  output logic        result_load,      // results are loaded at the next edge
+  output logic        energy_compare,   // the stop compare of a sweep
+  output logic [2:0]  compare_sweep,    // that sweep, 0 to 7
 
   // CONFIGURATION OF THE RUNNING UPDATE
   output logic [2:0]  shift,
@@ -117,6 +120,9 @@
 
   assign new_sweep_step_last = new_sweep_step == 4'(STEPS_PER_SWEEP - 1);
 
+  assign energy_compare = begin_step && new_sweep_step_last;
+  assign compare_sweep  = new_sweep;
+
   // STATE MACHINE
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -274,7 +280,6 @@
 
   // RESULTS
   logic result_clock;
-  logic result_load;
 
   assign result_load = state == STEP && cycle == 8'(STEP_LAST) && last_step;
 
diff -ruN a/rtl/nse_top.sv b/rtl/nse_top.sv
--- a/rtl/nse_top.sv	2026-12-24 09:35:14.606231509 +0000
+++ b/rtl/nse_top.sv	2026-12-24 09:35:14.781332543 +0000
@@ -81,6 +81,10 @@
   logic [15:0][15:0] result_eigenvalue;
   logic [15:0][3:0]  result_slot;
   logic              result_copy;
+  logic [31:0]       result_last_energy;
+  logic [31:0]       result_min_energy;
+  logic [3:0]        result_min_sweep;
+  logic              result_converged;
 
   logic [3:0]        tile_pivot_valid;
   logic [3:0]        tile_pivot_pair;
@@ -251,6 +255,10 @@
     .result_eigenvalue  (result_eigenvalue),
     .result_slot        (result_slot),
     .result_copy        (result_copy),
+    .result_last_energy (result_last_energy),
+    .result_min_energy  (result_min_energy),
+    .result_min_sweep   (result_min_sweep),
+    .result_converged   (result_converged),
     .arm                (arm),
     .armed              (armed),
     .upload_finished    (upload_finished),
@@ -371,6 +379,10 @@
     .result_eigenvalue    (result_eigenvalue),
     .result_slot          (result_slot),
     .result_copy          (result_copy),
+    .result_last_energy   (result_last_energy),
+    .result_min_energy    (result_min_energy),
+    .result_min_sweep     (result_min_sweep),
+    .result_converged     (result_converged),
     .tile_pivot_valid     (tile_pivot_valid),
     .tile_pivot_pair      (tile_pivot_pair),
     .tile_pivot_parity    (tile_pivot_parity),
diff -ruN a/tb/nse_top_tb.sv b/tb/nse_top_tb.sv
--- a/tb/nse_top_tb.sv	2026-12-24 11:23:55.906784013 +0000
+++ b/tb/nse_top_tb.sv	2026-12-24 11:23:55.910270399 +0000
@@ -14,6 +14,9 @@
   localparam logic [15:0] MAX_RANK_REG     = 16'h0020;
   localparam logic [15:0] RESULT_REG       = 16'h0024;
   localparam logic [15:0] BIST_RESULT_REG  = 16'h0028;
+  localparam logic [15:0] LAST_ENERGY_REG  = 16'h002C;
+  localparam logic [15:0] MIN_ENERGY_REG   = 16'h0030;
+  localparam logic [15:0] MAP_END          = 16'h0034;   // first word past the registers
   localparam logic [15:0] EIGENVALUE_REG   = 16'h0040;
   localparam logic [15:0] MATRIX_WINDOW    = 16'h1000;
   localparam logic [15:0] VECTOR_WINDOW    = 16'h2000;
@@ -37,6 +40,10 @@
   localparam int START_REFUSED   = 9;
   localparam int ARM_REFUSED     = 10;
 
+  localparam int LAST_ENTRY   = 0;         // LAST_ENERGY, MIN_ENERGY and RESULT as the bench keeps them
+  localparam int MIN_ENTRY    = 1;
+  localparam int RESULT_ENTRY = 2;
+
   localparam logic [31:0] UPDATE_DONE_IRQ = 32'h1;
   localparam logic [31:0] UPLOAD_DONE_IRQ = 32'h2;
   localparam logic [31:0] BIST_DONE_IRQ   = 32'h4;
@@ -66,9 +73,12 @@
   localparam real APB_PHASE  = 1.371;      // keeps apb_clk edges off the core_clk grid
   localparam real RESET_MIN  = 100.0;
 
-  // One sweep and rank 0: the short update that the port and reset runs use.
+  // One converged sweep and rank 0: the short update that the port and reset
+  // runs use.
   localparam logic [31:0] SHORT_ENERGY = 32'hFFFF_FFFF;
-  localparam logic [31:0] SHORT_RESULT = 32'h000F_0010;
+  localparam logic [31:0] SHORT_RESULT = 32'h000F_1110;
+
+  localparam logic [31:0] WORKLOAD_FIRST_SWEEP = 32'd624_252;   // 39,952,164 >> 6
 
   // CLOCKS AND RESETS
   real core_period = 7.5;
@@ -158,6 +168,7 @@
   logic [31:0] matrix_word [0:ELEMENTS-1];
   logic [31:0] case_config [0:3];
   logic [31:0] case_result [0:16];
+  logic [31:0] case_energy [0:2];          // LAST_ENERGY, MIN_ENERGY and RESULT
   logic [31:0] case_vectors [0:ELEMENTS-1];
   logic [64:0] load_buffer [0:LOAD_DEPTH-1];
 
@@ -217,7 +228,8 @@
   localparam logic [31:0] SWEEP_SHIFT  = 32'd2;
   localparam logic [31:0] SWEEP_EIGEN  = 32'h0000_FC80;   // -0x380
   localparam logic [31:0] SWEEP_RANK   = 32'd1;
-  localparam logic [31:0] RESET_RESULT = 32'h0078_0080;   // eight sweeps, rank 0
+  localparam logic [31:0] RESET_RESULT = 32'h0078_0180;   // eight sweeps, the first lowest, rank 0
+  localparam logic [31:0] SWEEP_RESULT = 32'h000F_1111;   // one converged sweep, rank 1
 
   logic [31:0] sweep_result [0:16];        // RESULT and EIGENVALUE0..15, programmed configuration
   logic [31:0] reset_result [0:16];        // the same with the reset configuration
@@ -401,6 +413,69 @@
       expect_reg(MAX_RANK_REG, 32'd4, {when, ": MAX_RANK"});
     endtask
 
+    // ENERGY RECORD
+    static task automatic read_energy(output logic [31:0] value [0:2]);
+      read_reg(LAST_ENERGY_REG, value[LAST_ENTRY]);
+      read_reg(MIN_ENERGY_REG, value[MIN_ENTRY]);
+      read_reg(RESULT_REG, value[RESULT_ENTRY]);
+    endtask
+
+    // A converged update found its lowest energy in its last sweep, and any
+    // other update ran all eight.
+    static task automatic check_energy_rules(input string when, input logic [31:0] value [0:2]);
+      logic [3:0] sweeps;
+      logic [3:0] min_sweep;
+      logic converged;
+      sweeps = value[RESULT_ENTRY][7:4];
+      min_sweep = value[RESULT_ENTRY][11:8];
+      converged = value[RESULT_ENTRY][12];
+      if (value[RESULT_ENTRY][15:13] !== 3'd0 || value[RESULT_ENTRY][3] !== 1'b0)
+        fail($sformatf("%s: RESULT %08h has reserved bits set", when, value[RESULT_ENTRY]));
+      if (sweeps == 4'd0) begin
+        if (value[LAST_ENTRY] !== 32'd0 || value[MIN_ENTRY] !== 32'd0 || min_sweep !== 4'd0 || converged !== 1'b0)
+          fail($sformatf("%s: energies %0d and %0d, MIN_SWEEP %0d, CONVERGED %b with no update", when,
+                         value[LAST_ENTRY], value[MIN_ENTRY], min_sweep, converged));
+      end else begin
+        if (min_sweep == 4'd0 || min_sweep > sweeps)
+          fail($sformatf("%s: MIN_SWEEP %0d of %0d sweeps", when, min_sweep, sweeps));
+        if (value[MIN_ENTRY] > value[LAST_ENTRY])
+          fail($sformatf("%s: MIN_ENERGY %0d above LAST_ENERGY %0d", when, value[MIN_ENTRY], value[LAST_ENTRY]));
+        if (converged && (min_sweep != sweeps || value[MIN_ENTRY] != value[LAST_ENTRY]))
+          fail($sformatf("%s: converged after %0d sweeps, with the lowest energy %0d in sweep %0d and the last %0d",
+                         when, sweeps, value[MIN_ENTRY], min_sweep, value[LAST_ENTRY]));
+        if (!converged && sweeps != 4'd8)
+          fail($sformatf("%s: stopped after %0d sweeps without converging", when, sweeps));
+      end
+    endtask
+
+    static task automatic expect_energy(input string when, input logic [31:0] want [0:2]);
+      logic [31:0] value [0:2];
+      read_energy(value);
+      check32({when, ": LAST_ENERGY"}, value[LAST_ENTRY], want[LAST_ENTRY]);
+      check32({when, ": MIN_ENERGY"}, value[MIN_ENTRY], want[MIN_ENTRY]);
+      check32({when, ": RESULT"}, value[RESULT_ENTRY], want[RESULT_ENTRY]);
+      check_energy_rules(when, value);
+    endtask
+
+    // before the first update and after a core reset
+    static task automatic expect_energy_clear(input string when);
+      logic [31:0] value [0:2];
+      read_energy(value);
+      check32({when, ": LAST_ENERGY"}, value[LAST_ENTRY], 32'd0);
+      check32({when, ": MIN_ENERGY"}, value[MIN_ENTRY], 32'd0);
+      check32({when, ": RESULT bits 15:8"}, {24'd0, value[RESULT_ENTRY][15:8]}, 32'd0);
+    endtask
+
+    // the short update's one sweep, also its lowest
+    static task automatic expect_short_energy(input string when);
+      logic [31:0] value [0:2];
+      read_energy(value);
+      check32({when, ": RESULT"}, value[RESULT_ENTRY], SHORT_RESULT);
+      check32({when, ": MIN_ENERGY"}, value[MIN_ENTRY], value[LAST_ENTRY]);
+      if (value[LAST_ENTRY] == 32'd0) fail({when, ": LAST_ENERGY is 0"});
+      check_energy_rules(when, value);
+    endtask
+
     static task automatic write_config(input logic [31:0] shift, input logic [31:0] energy,
                                        input logic [31:0] eigen, input logic [31:0] rank);
       write_reg(SHIFT_REG, shift);
@@ -454,8 +529,18 @@
       foreach (case_result[i]) case_result[i] = load_buffer[i][31:0];
       read_hex(name, "vectors", ELEMENTS);
       foreach (case_vectors[i]) case_vectors[i] = load_buffer[i][31:0];
-      note($sformatf("case %s: config %0h %0h %0h %0h, RESULT %08h", name,
-                     case_config[0], case_config[1], case_config[2], case_config[3], case_result[0]));
+
+      // The result file holds release 1.0's RESULT, and the energy file the
+      // same word with MIN_SWEEP and CONVERGED.
+      read_hex(name, "energy", 3);
+      foreach (case_energy[i]) case_energy[i] = load_buffer[i][31:0];
+      if ((case_energy[RESULT_ENTRY] & ~32'h0000_1F00) !== case_result[0])
+        fail($sformatf("case %s: RESULT %08h in the energy file, %08h in the result file", name,
+                       case_energy[RESULT_ENTRY], case_result[0]));
+      case_result[0] = case_energy[RESULT_ENTRY];
+      note($sformatf("case %s: config %0h %0h %0h %0h, RESULT %08h, LAST_ENERGY %0d, MIN_ENERGY %0d", name,
+                     case_config[0], case_config[1], case_config[2], case_config[3], case_result[0],
+                     case_energy[LAST_ENTRY], case_energy[MIN_ENTRY]));
     endtask
 
     static function automatic logic [15:0] random_part(input int limit);
@@ -506,7 +591,7 @@
     static task automatic check_results(input string name);
       logic [31:0] data;
       int wrong = 0;
-      expect_reg(RESULT_REG, case_result[0], {name, ": RESULT"});
+      expect_energy(name, case_energy);
       for (int j = 0; j < 16; j++)
         expect_reg(EIGENVALUE_REG + 16'(4 * j), case_result[1 + j], $sformatf("%s: EIGENVALUE%0d", name, j));
       for (int n = 0; n < ELEMENTS; n++) begin
@@ -670,9 +755,12 @@
 
     static task automatic start_refused(input string why);
       logic [31:0] status;
+      logic [31:0] kept [0:2];
+      read_energy(kept);
       write_reg(CONTROL_REG, START, 1'b1);
       read_status(status);
       check_bit({"STATUS.START_REFUSED after START ", why}, status[START_REFUSED], 1'b1);
+      expect_energy({"after START refused ", why}, kept);
     endtask
 
     static task automatic arm_refused(input string why);
@@ -730,15 +818,67 @@
       expect_status("after the update", 1'b0, 1'b0, 1'b0);
     endtask
 
+    // Reads while an update runs give the previous update's values until its
+    // results load, before the projection, and its own from then on. A START
+    // early in the update is refused and changes neither.
+    static task automatic update_watched(input string when, output int cycles);
+      logic [31:0] previous [0:2];
+      logic [31:0] loaded [0:2];
+      logic [31:0] seen [$];
+      logic [31:0] data;
+      int rise;
+      int before_load = 0;
+      bit moved = 1'b0;
+      read_energy(previous);
+      write_reg(IRQ_STATUS_REG, 32'h7);
+      write_reg(IRQ_ENABLE_REG, UPDATE_DONE_IRQ);
+      start_update();
+      start_refused({"during ", when});
+      while (irq !== 1'b1) begin
+        read_reg(LAST_ENERGY_REG, data);
+        seen.push_back(data);
+        read_reg(MIN_ENERGY_REG, data);
+        seen.push_back(data);
+        read_reg(RESULT_REG, data);
+        seen.push_back(data);
+        core_wait(250);
+      end
+      wait_irq(rise, UPDATE_LIMIT);
+      cycles = rise - start_done_cycle;
+      write_reg(IRQ_STATUS_REG, UPDATE_DONE_IRQ);
+      write_reg(IRQ_ENABLE_REG, 32'd0);
+      swap_sets();
+      expect_status("after the watched update", 1'b0, 1'b0, 1'b0);
+
+      read_energy(loaded);
+      foreach (seen[i]) begin
+        bit old_value;
+        bit new_value;
+        old_value = seen[i] === previous[i % 3];
+        new_value = seen[i] === loaded[i % 3];
+        if (new_value && !old_value) moved = 1'b1;
+        if (old_value && !moved) before_load++;
+        if (!old_value && !new_value)
+          fail($sformatf("%s: energy record read %0d gave %08h during the update (before %08h, after %08h)",
+                         when, i, seen[i], previous[i % 3], loaded[i % 3]));
+        else if (old_value && !new_value && moved)
+          fail($sformatf("%s: read %0d of the energy record went back to %08h after %08h had loaded", when, i,
+                         seen[i], loaded[i % 3]));
+      end
+      if (before_load < 3) fail($sformatf("%s: the update was not read before its results loaded", when));
+      note($sformatf("%s: %0d of %0d reads during the update gave the previous values", when, before_load,
+                     seen.size()));
+    endtask
+
     static task automatic short_update(input int image);
       int cycles;
       short_config();
       full_upload(image);
       update_to_irq(cycles);
-      expect_reg(RESULT_REG, SHORT_RESULT, "RESULT of a one-sweep, rank-0 update");
+      expect_short_energy("a one-sweep, rank-0 update");
     endtask
 
-    static task automatic run_case(input string name, input bit hammer = 1'b0);
+    static task automatic run_case(input string name, input bit hammer = 1'b0, input bit watch = 1'b0);
       int cycles;
       load_case(name);
       write_matrix();
@@ -755,6 +895,8 @@
         write_reg(IRQ_ENABLE_REG, 32'd0);
         swap_sets();
         expect_status("after the update", 1'b0, 1'b0, 1'b0);
+      end else if (watch) begin
+        update_watched({"case ", name}, cycles);
       end else begin
         update_to_irq(cycles);
       end
@@ -1020,14 +1162,26 @@
       read_all_beams(IMG_PROJECTED);
       $display("FIGURE sustained_from_ns %0d", int'(sustained_from));
       $display("FIGURE sustained_to_ns %0d", int'(sustained_to));
+
+      // One sweep of the same matrix records that sweep alone. A record that
+      // carried over would keep sweep 5's lower energy.
+      short_update(IMG_WEIGHTS);
+      expect_reg(LAST_ENERGY_REG, WORKLOAD_FIRST_SWEEP, "LAST_ENERGY of the workload's first sweep");
     endtask
 
     static task automatic test_threshold();
       logic [31:0] data;
       int wrong = 0;
       run_case("thresh_above");
+      run_case("early_stop", 1'b0, 1'b1);
       run_case("thresh_below");
 
+      // an APB reset alone keeps the published values
+      pulse_apb_reset(RESET_MIN);
+      apb_wait(4);
+      wait_core_registers("an APB reset");
+      expect_energy("thresh_below after an APB reset", case_energy);
+
       // thresh_below stops after an odd number of sweeps, so its eigenvectors
       // are in copy X, which the window shows after a core reset; the reset
       // must leave every SRAM as it is
@@ -1035,6 +1189,7 @@
       if (data[4] !== 1'b1) fail("thresh_below: the sweep count is not odd");
       pulse_core_reset(RESET_MIN);
       wait_core_registers("a core reset after the update");
+      expect_energy_clear("after a core reset");
       for (int n = 0; n < ELEMENTS; n++) begin
         read_reg(VECTOR_WINDOW + 16'(4 * n), data);
         if (data !== case_vectors[n]) begin
@@ -1225,7 +1380,7 @@
       expect_status("after the update", 1'b0, 1'b0, 1'b0);
       read_status(status);
       check_bit("STATUS.ARM_REFUSED after the update", status[ARM_REFUSED], 1'b1);
-      expect_reg(RESULT_REG, SHORT_RESULT, "RESULT");
+      expect_short_energy("an update with a refused arm");
       expect_reg(IRQ_STATUS_REG, UPDATE_DONE_IRQ, "IRQ_STATUS after the update");
       read_all_beams(IMG_A);
 
@@ -1302,13 +1457,14 @@
       logic [31:0] data;
       logic [31:0] saved;
       logic [15:0] unmapped [0:13];
-      unmapped = '{16'h002C, 16'h0030, 16'h003C, 16'h0080, 16'h00FC, 16'h0100, 16'h0800, 16'h0FFC,
+      unmapped = '{MAP_END, 16'h0038, 16'h003C, 16'h0080, 16'h00FC, 16'h0100, 16'h0800, 16'h0FFC,
                    16'h1400, 16'h1FFC, 16'h2400, 16'h3FFC, 16'h8000, 16'hFFFC};
 
       // reset values, the ID and byte addressing
       expect_apb_reset_values("after reset");
       expect_reg(STATUS_REG, 32'd0, "STATUS after reset");
       expect_reg(ID_REG | 16'h3, ID_VALUE, "ID with address bits 1:0 set");
+      expect_energy_clear("before the first update");
 
       // read-write registers and reserved bits
       write_reg(IRQ_ENABLE_REG, 32'hFFFF_FFFF);
@@ -1354,6 +1510,9 @@
       // writes to the other read-only registers and windows
       write_reg(RESULT_REG, ~case_result[0], 1'b1);
       expect_reg(RESULT_REG, case_result[0], "RESULT after a write");
+      write_reg(LAST_ENERGY_REG, ~case_energy[LAST_ENTRY], 1'b1);
+      write_reg(MIN_ENERGY_REG, ~case_energy[MIN_ENTRY], 1'b1);
+      expect_energy("after writes to LAST_ENERGY and MIN_ENERGY", case_energy);
       for (int j = 0; j < 16; j += 5) begin
         write_reg(EIGENVALUE_REG + 16'(4 * j), ~case_result[1 + j], 1'b1);
         expect_reg(EIGENVALUE_REG + 16'(4 * j), case_result[1 + j], $sformatf("EIGENVALUE%0d after a write", j));
@@ -1454,6 +1613,7 @@
       model_valid[0] = 1'b0;
       model_valid[1] = 1'b0;
       expect_status("after a core reset in step 0", 1'b0, 1'b0, 1'b0);
+      expect_energy_clear("after a core reset in step 0");
       for (int slot = 0; slot < 16; slot++)
         expect_reg(VECTOR_WINDOW + 16'(64 * 15 + 4 * slot), last_row[slot],
                    $sformatf("eigenvector row 15 slot %0d after a core reset in step 0", slot));
@@ -1512,6 +1672,7 @@
       port_gap(12);
       core_wait(12000);
       expect_reg(IRQ_STATUS_REG, 32'd0, "IRQ_STATUS after an aborted update");
+      expect_energy_clear("after an update cut in its projection");
       expect_reg(SHIFT_REG, 32'd4, "SHIFT after a core reset");
       expect_reg(ENERGY_REG, SHORT_ENERGY, "ENERGY_THRESHOLD after a core reset");
       expect_reg(EIGEN_REG, 32'h0000_8000, "EIGEN_THRESHOLD after a core reset");
@@ -1533,6 +1694,7 @@
         expect_status("after a core reset in pass 2", 1'b0, 1'b0, 1'b0);
       end
       check_matrix("loaded matrix after core resets in pass 2");
+      expect_energy_clear("after core resets in pass 2");
 
       // mid-upload
       arm_upload();
@@ -1561,6 +1723,9 @@
       read_reg(RESULT_REG, data, 1'b1);
       read_reg(EIGENVALUE_REG, data, 1'b1);
       read_reg(BIST_RESULT_REG, data, 1'b1);
+      read_reg(LAST_ENERGY_REG, data, 1'b1);
+      read_reg(MIN_ENERGY_REG, data, 1'b1);
+      read_reg(MAP_END, data, 1'b1);
       write_reg(CONTROL_REG, ARM_UPLOAD, 1'b1);
       read_reg(MATRIX_WINDOW + 16'h0044, data, 1'b1);
       write_reg(MATRIX_WINDOW + 16'h0044, 32'h0, 1'b1);
@@ -1578,6 +1743,7 @@
       model_valid[0] = 1'b0;
       model_valid[1] = 1'b0;
       expect_status("after a long core reset", 1'b0, 1'b0, 1'b0);
+      expect_energy_clear("after a long core reset");
       expect_reg(SHIFT_REG, 32'd2, "SHIFT after a long core reset");
 
       // a core access waiting for its acknowledge when the reset arrives
@@ -1630,12 +1796,15 @@
 
     // No interrupt may follow an APB reset once its events have been taken.
     static task automatic check_no_false_irq(input string when);
+      logic [31:0] kept [0:2];
       bit seen = 1'b0;
+      read_energy(kept);
       write_reg(IRQ_STATUS_REG, 32'h7);
       apb_wait(2);
       pulse_apb_reset(RESET_MIN);
       apb_wait(4);
       expect_apb_reset_values(when);
+      expect_energy({"after an APB reset ", when}, kept);
       write_reg(IRQ_ENABLE_REG, 32'h7);
       for (int cycle = 0; cycle < 60 && !seen; cycle++) begin
         @(apb_sample);
@@ -1670,7 +1839,7 @@
       wait_idle(UPDATE_LIMIT);
       swap_sets();
       read_outcome(sweep_result);
-      check32("RESULT with the programmed configuration", sweep_result[0], 32'h000F_0011);
+      check32("RESULT with the programmed configuration", sweep_result[0], SWEEP_RESULT);
 
       // capture the projected set once, then keep the port busy throughout
       port_check = 1'b0;
@@ -1909,6 +2078,43 @@
       read_all_beams(IMG_C);
     endtask
 
+    static task automatic test_telemetry();
+      logic [31:0] data;
+      int cycles;
+
+      // nothing published yet, and nothing to write
+      expect_energy_clear("before the first update");
+      write_reg(LAST_ENERGY_REG, 32'hFFFF_FFFF, 1'b1);
+      write_reg(MIN_ENERGY_REG, 32'hFFFF_FFFF, 1'b1);
+      read_reg(MAP_END, data, 1'b1);
+      write_reg(MAP_END, 32'hFFFF_FFFF, 1'b1);
+      expect_energy_clear("after refused writes");
+
+      // eight sweeps, each lower than the one before
+      run_case("late_minimum");
+
+      // The same matrix with a threshold that only the eighth sweep meets. The
+      // matrix window still holds it, so it is not written again.
+      load_case("late_converged");
+      write_config(case_config[0], case_config[1], case_config[2], case_config[3]);
+      full_upload(IMG_WEIGHTS);
+      update_to_irq(cycles);
+      note($sformatf("case late_converged: update took %0d core cycles", cycles));
+      check_results("late_converged");
+      read_all_beams(IMG_PROJECTED);
+
+      // a tie in shifted energy, which goes to the earlier sweep
+      run_case("shifted_tie");
+
+      // one sweep of the tie's matrix, whose record starts again
+      short_config();
+      full_upload(IMG_WEIGHTS);
+      update_watched("a one-sweep update after eight sweeps", cycles);
+      expect_short_energy("a one-sweep update after eight sweeps");
+      start_refused("after the one-sweep update");
+      read_all_beams(IMG_WEIGHTS);
+    endtask
+
   endclass
 
   // CLOCK GENERATION
@@ -2045,6 +2251,7 @@
       "apb_reset":   bench::test_apb_reset();
       "both_resets": bench::test_both_resets();
       "bist":        bench::test_bist();
+      "telemetry":   bench::test_telemetry();
       default:       bench::fail({"unknown test ", test_name});
     endcase
     bench::port_gap(12);
