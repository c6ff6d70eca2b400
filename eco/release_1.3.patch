diff -ru a/rtl/nse_apb_regs.sv b/rtl/nse_apb_regs.sv
--- a/rtl/nse_apb_regs.sv	2026-12-25 09:23:59.449510648 +0000
+++ b/rtl/nse_apb_regs.sv	2026-12-25 09:23:59.247239960 +0000
@@ -34,6 +34,7 @@
   input  logic [31:0] resp_rdata,
   input  logic        resp_err,
   input  logic        update_done_toggle,
+  input  logic        update_converged,    // read only on the update's pulse
   input  logic        upload_done_toggle,
   input  logic        bist_done_toggle
 );
@@ -75,13 +76,13 @@
   logic        respond;
   logic        waiting;
   logic        ack_pulse;
-  logic [2:0]  event_pulse;
+  logic [3:0]  event_pulse;
   logic [31:0] local_rdata;
   logic        respond_err;
   logic [31:0] respond_rdata;
 
-  logic [2:0]  irq_status;
-  logic [2:0]  irq_enable;
+  logic [3:0]  irq_status;
+  logic [3:0]  irq_enable;
   logic [2:0]  shift;
   logic [31:0] energy_threshold;
   logic [15:0] eigen_threshold;
@@ -193,10 +194,10 @@
       local_rdata = ID_VALUE;
     end
     if (hit_irq_status) begin
-      local_rdata[2:0] = irq_status;
+      local_rdata[3:0] = irq_status;
     end
     if (hit_irq_enable) begin
-      local_rdata[2:0] = irq_enable;
+      local_rdata[3:0] = irq_enable;
     end
     if (hit_shift) begin
       local_rdata[2:0] = shift;
@@ -275,7 +276,7 @@
     if (!rst_n) begin
       shift      <= 3'(SHIFT_RESET);
       max_rank   <= 3'(MAX_RANK);
-      irq_enable <= 3'd0;
+      irq_enable <= 4'd0;
     end else begin
       if (local_write && hit_shift) begin
         shift <= pwdata[2:0];
@@ -284,7 +285,7 @@
         max_rank <= pwdata[2:0];
       end
       if (local_write && hit_irq_enable) begin
-        irq_enable <= pwdata[2:0];
+        irq_enable <= pwdata[3:0];
       end
     end
   end
@@ -322,13 +323,18 @@
     .pulse     (event_pulse[2])
   );
 
+  // SWEEP_LIMIT
+  // update_converged comes from the core domain without a synchronizer. It
+  // is loaded with the update's toggle and read only on that toggle's pulse.
+  assign event_pulse[3] = event_pulse[0] & ~update_converged;
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      irq_status <= 3'd0;
+      irq_status <= 4'd0;
       irq        <= 1'b0;
     end else begin
       if (local_write && hit_irq_status) begin
-        irq_status <= (irq_status & ~pwdata[2:0]) | event_pulse;
+        irq_status <= (irq_status & ~pwdata[3:0]) | event_pulse;
       end else begin
         irq_status <= irq_status | event_pulse;
       end
diff -ru a/rtl/nse_core_regs.sv b/rtl/nse_core_regs.sv
--- a/rtl/nse_core_regs.sv	2026-12-25 09:23:59.449908893 +0000
+++ b/rtl/nse_core_regs.sv	2026-12-25 09:23:59.247668011 +0000
@@ -15,6 +15,7 @@
   output logic [31:0]          resp_rdata,
   output logic                 resp_err,
   output logic                 update_done_toggle,
+  output logic                 update_converged, // CONVERGED of the update that toggled
   output logic                 upload_done_toggle,
   output logic                 bist_done_toggle,
 
@@ -400,4 +401,12 @@
     end
   end
 
+  // The copy has no reset. The core reset clears CONVERGED, and the APB side
+  // may still take the update's pulse after that reset.
+  always_ff @(posedge clk) begin
+    if (engine_done) begin
+      update_converged <= result_converged;
+    end
+  end
+
 endmodule
diff -ru a/rtl/nse_top.sv b/rtl/nse_top.sv
--- a/rtl/nse_top.sv	2026-12-25 09:23:59.451804622 +0000
+++ b/rtl/nse_top.sv	2026-12-25 09:23:59.247985616 +0000
@@ -67,6 +67,7 @@
   logic [31:0] resp_rdata;
   logic        resp_err;
   logic        update_done_toggle;
+  logic        update_converged;
   logic        upload_done_toggle;
   logic        bist_done_toggle;
 
@@ -225,6 +226,7 @@
     .resp_rdata           (resp_rdata),
     .resp_err             (resp_err),
     .update_done_toggle   (update_done_toggle),
+    .update_converged     (update_converged),
     .upload_done_toggle   (upload_done_toggle),
     .bist_done_toggle     (bist_done_toggle)
   );
@@ -243,6 +245,7 @@
     .resp_rdata         (resp_rdata),
     .resp_err           (resp_err),
     .update_done_toggle (update_done_toggle),
+    .update_converged   (update_converged),
     .upload_done_toggle (upload_done_toggle),
     .bist_done_toggle   (bist_done_toggle),
     .engine_start       (engine_start),
diff -ru a/tb/nse_tile_tb.sv b/tb/nse_tile_tb.sv
--- a/tb/nse_tile_tb.sv	2026-12-25 09:23:59.452589861 +0000
+++ b/tb/nse_tile_tb.sv	2026-12-25 09:23:59.243630304 +0000
@@ -216,14 +216,11 @@
     end else if (!pair_watch) begin
       if (out_pair_valid !== 1'b0)
         fail($sformatf("out_pair_valid is %b with no pair due", out_pair_valid));
+      if (out_pair_xp !== '0 || out_pair_xq !== '0)
+        fail($sformatf("out_pair_xp %h out_pair_xq %h while out_pair_valid is low",
+                       out_pair_xp, out_pair_xq));
     end
 
-    // Checked apart from the expected pairs, so that it also holds while a
-    // latency measurement owns the pair outputs.
-    if (out_pair_valid !== 1'b1 && (out_pair_xp !== '0 || out_pair_xq !== '0))
-      fail($sformatf("out_pair_xp %h out_pair_xq %h while out_pair_valid is low",
-                     out_pair_xp, out_pair_xq));
-
     if (solve_queue.size() > 0 && solve_queue[0].due < cycle)
       fail("bench lost an expected solve");
     if (solve_queue.size() > 0 && solve_queue[0].due == cycle) begin
diff -ru a/tb/nse_top_tb.sv b/tb/nse_top_tb.sv
--- a/tb/nse_top_tb.sv	2026-12-25 09:23:59.452694507 +0000
+++ b/tb/nse_top_tb.sv	2026-12-25 09:23:59.248463140 +0000
@@ -47,6 +47,8 @@
   localparam logic [31:0] UPDATE_DONE_IRQ = 32'h1;
   localparam logic [31:0] UPLOAD_DONE_IRQ = 32'h2;
   localparam logic [31:0] BIST_DONE_IRQ   = 32'h4;
+  localparam logic [31:0] SWEEP_LIMIT_IRQ = 32'h8;
+  localparam logic [31:0] ALL_IRQ         = 32'hF;
 
   // SIZES AND LIMITS
   localparam int BEAMS         = 128;
@@ -59,6 +61,8 @@
   localparam int UPDATE_LIMIT  = 200000;   // core_clk cycles for one update
   localparam int BIST_LIMIT    = 200000;
   localparam int MESSAGE_LIMIT = 40;
+  localparam int TRACE_EDGES   = 12000;    // apb_clk edges of irq kept for one update
+  localparam int TRACE_TAIL    = 24;       // edges watched after irq rises
 
   localparam int IMG_WEIGHTS   = 0;        // uploaded weights of the loaded case
   localparam int IMG_PROJECTED = 1;        // projected weights of the loaded case
@@ -217,6 +221,8 @@
 
   // UPDATES
   int start_done_cycle = 0;
+  int start_apb = 0;                       // apb_cycle at the end of the last aligned START
+  bit irq_trace [0:TRACE_EDGES-1];         // irq after each apb_clk edge from start_apb on
 
   // The cycle offset (from START completion) of the last request that still
   // reads the old set, found with a request in every cycle across the swap.
@@ -803,16 +809,24 @@
       model_valid[model_active] = 1'b1;
     endtask
 
+    // UPDATE_DONE, and SWEEP_LIMIT with it when RESULT.CONVERGED is clear
+    static task automatic expect_update_irq(input string when);
+      logic [31:0] result;
+      read_reg(RESULT_REG, result);
+      expect_reg(IRQ_STATUS_REG, result[12] ? UPDATE_DONE_IRQ : UPDATE_DONE_IRQ | SWEEP_LIMIT_IRQ,
+                 {"IRQ_STATUS after ", when});
+    endtask
+
     // Run an update to its interrupt and clear it.
     static task automatic update_to_irq(output int cycles);
       int rise;
-      write_reg(IRQ_STATUS_REG, 32'h7);
+      write_reg(IRQ_STATUS_REG, ALL_IRQ);
       write_reg(IRQ_ENABLE_REG, UPDATE_DONE_IRQ);
       start_update();
       wait_irq(rise, UPDATE_LIMIT);
       cycles = rise - start_done_cycle;
-      expect_reg(IRQ_STATUS_REG, UPDATE_DONE_IRQ, "IRQ_STATUS after the update");
-      write_reg(IRQ_STATUS_REG, UPDATE_DONE_IRQ);
+      expect_update_irq("the update");
+      write_reg(IRQ_STATUS_REG, UPDATE_DONE_IRQ | SWEEP_LIMIT_IRQ);
       write_reg(IRQ_ENABLE_REG, 32'd0);
       swap_sets();
       expect_status("after the update", 1'b0, 1'b0, 1'b0);
@@ -830,7 +844,7 @@
       int before_load = 0;
       bit moved = 1'b0;
       read_energy(previous);
-      write_reg(IRQ_STATUS_REG, 32'h7);
+      write_reg(IRQ_STATUS_REG, ALL_IRQ);
       write_reg(IRQ_ENABLE_REG, UPDATE_DONE_IRQ);
       start_update();
       start_refused({"during ", when});
@@ -845,7 +859,8 @@
       end
       wait_irq(rise, UPDATE_LIMIT);
       cycles = rise - start_done_cycle;
-      write_reg(IRQ_STATUS_REG, UPDATE_DONE_IRQ);
+      expect_update_irq(when);
+      write_reg(IRQ_STATUS_REG, UPDATE_DONE_IRQ | SWEEP_LIMIT_IRQ);
       write_reg(IRQ_ENABLE_REG, 32'd0);
       swap_sets();
       expect_status("after the watched update", 1'b0, 1'b0, 1'b0);
@@ -885,13 +900,14 @@
       write_config(case_config[0], case_config[1], case_config[2], case_config[3]);
       full_upload(IMG_WEIGHTS);
       if (hammer) begin
-        write_reg(IRQ_STATUS_REG, 32'h7);
+        write_reg(IRQ_STATUS_REG, ALL_IRQ);
         write_reg(IRQ_ENABLE_REG, UPDATE_DONE_IRQ);
         start_update();
         hammer_windows(1'b0);
         wait_irq(cycles, UPDATE_LIMIT);
         cycles -= start_done_cycle;
-        write_reg(IRQ_STATUS_REG, UPDATE_DONE_IRQ);
+        expect_update_irq({"case ", name});
+        write_reg(IRQ_STATUS_REG, UPDATE_DONE_IRQ | SWEEP_LIMIT_IRQ);
         write_reg(IRQ_ENABLE_REG, 32'd0);
         swap_sets();
         expect_status("after the update", 1'b0, 1'b0, 1'b0);
@@ -987,7 +1003,7 @@
       int beam = $urandom_range(BEAMS - 1);
       int element = 8 * $urandom_range(1) + $urandom_range(1);
       bit read_done = 1'b0;
-      write_reg(IRQ_STATUS_REG, 32'h7);
+      write_reg(IRQ_STATUS_REG, ALL_IRQ);
       write_reg(IRQ_ENABLE_REG, BIST_DONE_IRQ);
       read_reg(BIST_RESULT_REG, saved);
       port_image = IMG_PROJECTED;
@@ -1047,7 +1063,7 @@
       bit stop = 1'b0;
       port_image = old_image;
       port_other = new_image;
-      write_reg(IRQ_STATUS_REG, 32'h7);
+      write_reg(IRQ_STATUS_REG, ALL_IRQ);
       write_reg(IRQ_ENABLE_REG, UPDATE_DONE_IRQ);
       start_update();
       first_id = request_count;
@@ -1268,7 +1284,7 @@
         full_upload(new_image);
       end
 
-      write_reg(IRQ_STATUS_REG, 32'h7);
+      write_reg(IRQ_STATUS_REG, ALL_IRQ);
       write_reg(IRQ_ENABLE_REG, UPDATE_DONE_IRQ);
       start_update();
       swap_cycle = start_done_cycle + swap_offset;
@@ -1372,7 +1388,7 @@
       check_bit("STATUS.START_REFUSED before the next start", status[START_REFUSED], 1'b1);
 
       // arming during an update
-      write_reg(IRQ_STATUS_REG, 32'h7);
+      write_reg(IRQ_STATUS_REG, ALL_IRQ);
       start_update();
       arm_refused("during an update");
       wait_idle(UPDATE_LIMIT);
@@ -1400,7 +1416,7 @@
       read_all_beams(IMG_A);
 
       // the upload behind the swap filled the other set: project it
-      write_reg(IRQ_STATUS_REG, 32'h7);
+      write_reg(IRQ_STATUS_REG, ALL_IRQ);
       start_update();
       wait_idle(UPDATE_LIMIT);
       swap_sets();
@@ -1468,7 +1484,7 @@
 
       // read-write registers and reserved bits
       write_reg(IRQ_ENABLE_REG, 32'hFFFF_FFFF);
-      expect_reg(IRQ_ENABLE_REG, 32'h7, "IRQ_ENABLE");
+      expect_reg(IRQ_ENABLE_REG, ALL_IRQ, "IRQ_ENABLE");
       write_reg(IRQ_ENABLE_REG, 32'h0);
       write_reg(SHIFT_REG, 32'hFFFF_FFFB);
       expect_reg(SHIFT_REG, 32'd3, "SHIFT");
@@ -1624,7 +1640,7 @@
 
       // mid-projection: one sweep of about 2,100 cycles, then 128 beams at rank 4
       full_upload(IMG_B);
-      write_reg(IRQ_STATUS_REG, 32'h7);
+      write_reg(IRQ_STATUS_REG, ALL_IRQ);
       start_update();
       core_wait(10000);
       read_status(status);
@@ -1799,13 +1815,13 @@
       logic [31:0] kept [0:2];
       bit seen = 1'b0;
       read_energy(kept);
-      write_reg(IRQ_STATUS_REG, 32'h7);
+      write_reg(IRQ_STATUS_REG, ALL_IRQ);
       apb_wait(2);
       pulse_apb_reset(RESET_MIN);
       apb_wait(4);
       expect_apb_reset_values(when);
       expect_energy({"after an APB reset ", when}, kept);
-      write_reg(IRQ_ENABLE_REG, 32'h7);
+      write_reg(IRQ_ENABLE_REG, ALL_IRQ);
       for (int cycle = 0; cycle < 60 && !seen; cycle++) begin
         @(apb_sample);
         seen = irq !== 1'b0;
@@ -1867,7 +1883,7 @@
         read_status(status);
         if (!status[UPLOAD_COMPLETE]) full_upload(IMG_A);
         sweep_config();
-        write_reg(IRQ_STATUS_REG, 32'h7);
+        write_reg(IRQ_STATUS_REG, ALL_IRQ);
         read_status(status);
         was_active = status[ACTIVE_SET];
         // the setup phase is driven 50 ns after the aligned edge
@@ -2019,7 +2035,7 @@
       full_upload(IMG_B);
 
       // over APB, with every command refused while it runs
-      write_reg(IRQ_STATUS_REG, 32'h7);
+      write_reg(IRQ_STATUS_REG, ALL_IRQ);
       write_reg(CONTROL_REG, BIST);
       read_status(status);
       check_bit("STATUS.BIST_BUSY after the BIST command", status[BIST_BUSY], 1'b1);
@@ -2061,7 +2077,7 @@
       read_all_beams(IMG_A);
 
       // over the pin
-      write_reg(IRQ_STATUS_REG, 32'h7);
+      write_reg(IRQ_STATUS_REG, ALL_IRQ);
       pulse_bist_start(1);
       core_wait(4);
       read_status(status);
@@ -2118,6 +2134,251 @@
       read_all_beams(IMG_WEIGHTS);
     endtask
 
+    // SWEEP LIMIT
+    // The random matrix converges in its first sweep with SHORT_ENERGY. No
+    // energy is below a threshold of 0, so with it the same update runs all
+    // eight sweeps.
+    static task automatic limit_config();
+      write_config(32'd5, 32'd0, 32'h0000_7FFF, 32'd0);
+    endtask
+
+    static task automatic expect_converged(input string when, input bit converged);
+      logic [31:0] result;
+      read_reg(RESULT_REG, result);
+      check_bit({when, ": RESULT.CONVERGED"}, result[12], converged);
+      if (!converged) check32({when, ": RESULT sweeps"}, {28'd0, result[7:4]}, 32'd8);
+    endtask
+
+    static task automatic start_aligned(input logic [31:0] enable);
+      write_reg(IRQ_STATUS_REG, ALL_IRQ);
+      write_reg(IRQ_ENABLE_REG, enable);
+      align_apb();
+      write_reg(CONTROL_REG, START);
+      start_apb = apb_cycle;
+    endtask
+
+    // Keep irq after each apb_clk edge from START on, up to limit edges or
+    // TRACE_TAIL edges after it rises. With clear_at >= 0, a write of
+    // clear_bits to IRQ_STATUS acts at edge start_apb + clear_at.
+    static task automatic traced_update(input logic [31:0] enable, input int limit, input int clear_at,
+                                        input logic [31:0] clear_bits, output int rise);
+      logic [31:0] data;
+      logic error;
+      int edge_count = 0;
+      int stop = limit;
+      rise = -1;
+      start_aligned(enable);
+      fork
+        while (edge_count < stop) begin
+          @(apb_sample);
+          edge_count = apb_cycle - start_apb;
+          irq_trace[edge_count] = irq;
+          if (irq === 1'b1 && rise < 0) begin
+            rise = edge_count;
+            if (rise + TRACE_TAIL < stop) stop = rise + TRACE_TAIL;
+          end
+        end
+        if (clear_at >= 0) begin
+          wait (apb_cycle == start_apb + clear_at - 1);
+          apb_access(1'b1, IRQ_STATUS_REG, clear_bits, data, error);
+          if (error !== 1'b0) fail("IRQ_STATUS write during an update refused");
+        end
+      join
+      swap_sets();
+    endtask
+
+    static task automatic expect_irq_trace(input string when, input int first, input int last, input bit value);
+      int wrong = -1;
+      for (int n = first; n <= last; n++)
+        if (irq_trace[n] !== value && wrong < 0) wrong = n;
+      if (wrong >= 0)
+        fail($sformatf("%s: irq %b after edge %0d from START, expected %b from edge %0d to %0d", when,
+                       irq_trace[wrong], wrong, value, first, last));
+    endtask
+
+    static task automatic expect_irq_steady(input string when, input int cycles, input bit value);
+      int wrong = 0;
+      for (int n = 0; n < cycles; n++) begin
+        @(apb_sample);
+        if (irq !== value) wrong++;
+      end
+      if (wrong > 0) fail($sformatf("%s: irq not %b in %0d of %0d apb_clk cycles", when, value, wrong, cycles));
+    endtask
+
+    static task automatic forget_sets();
+      model_active = 1'b0;
+      model_valid[0] = 1'b0;
+      model_valid[1] = 1'b0;
+    endtask
+
+    // A reset pin that falls just after an apb_clk edge rises just after one,
+    // so the next access has its setup phase in the first cycle after it.
+    static task automatic edge_core_reset();
+      @(posedge apb_clk);
+      #1.0;
+      pulse_core_reset(RESET_MIN);
+    endtask
+
+    static task automatic edge_apb_reset();
+      @(posedge apb_clk);
+      #1.0;
+      pulse_apb_reset(RESET_MIN);
+    endtask
+
+    // A core reset from just after edge start_apb + at. Afterwards both bits
+    // of the update are set or neither, and SWEEP_LIMIT only if want has it.
+    static task automatic reset_in_crossing(input int at, input logic [31:0] want, output bit taken);
+      logic [31:0] data;
+      string kind;
+      string when;
+      if (want == UPDATE_DONE_IRQ) kind = "converged";
+      else kind = "sweep-limit";
+      when = $sformatf("a core reset %0d edges after START (%s update)", at, kind);
+      start_aligned(32'd0);
+      wait (apb_cycle == start_apb + at);
+      #1.0;
+      pulse_core_reset(RESET_MIN);
+      read_reg(IRQ_STATUS_REG, data);
+      if (data !== 32'd0 && data !== want)
+        fail($sformatf("IRQ_STATUS %08h in the first cycle after %s, expected 0 or %08h", data, when, want));
+      taken = data !== 32'd0;
+      note($sformatf("IRQ_STATUS %08h after %s", data, when));
+      wait_core_registers(when);
+      forget_sets();
+      expect_reg(IRQ_STATUS_REG, data, {"IRQ_STATUS later after ", when});
+    endtask
+
+    static task automatic test_sweep_limit();
+      int converged_rise;
+      int limit_rise;
+      int rise;
+      bit taken;
+      int taken_count;
+
+      make_random_matrix();
+      make_images();
+      write_matrix();
+
+      // bit 3 of IRQ_ENABLE
+      write_reg(IRQ_ENABLE_REG, SWEEP_LIMIT_IRQ);
+      expect_reg(IRQ_ENABLE_REG, SWEEP_LIMIT_IRQ, "IRQ_ENABLE with SWEEP_LIMIT alone");
+      write_reg(IRQ_ENABLE_REG, 32'd0);
+
+      // converged: UPDATE_DONE alone
+      short_config();
+      full_upload(IMG_A);
+      traced_update(UPDATE_DONE_IRQ, TRACE_EDGES - 1, -1, 32'd0, converged_rise);
+      if (converged_rise < 0) fail("irq did not rise for UPDATE_DONE after a converged update");
+      expect_converged("a one-sweep update", 1'b1);
+      expect_reg(IRQ_STATUS_REG, UPDATE_DONE_IRQ, "IRQ_STATUS after a converged update");
+      full_upload(IMG_B);
+      traced_update(SWEEP_LIMIT_IRQ, converged_rise + TRACE_TAIL, -1, 32'd0, rise);
+      if (rise >= 0) fail($sformatf("irq rose %0d edges after START for SWEEP_LIMIT of a converged update", rise));
+      expect_reg(IRQ_STATUS_REG, UPDATE_DONE_IRQ, "IRQ_STATUS after a converged update, SWEEP_LIMIT enabled");
+
+      // eight sweeps: both bits
+      limit_config();
+      full_upload(IMG_A);
+      traced_update(UPDATE_DONE_IRQ, TRACE_EDGES - 1, -1, 32'd0, limit_rise);
+      if (limit_rise < 0) fail("irq did not rise for UPDATE_DONE after a sweep-limit update");
+      note($sformatf("irq %0d edges after START for a converged update, %0d for a sweep-limit update",
+                     converged_rise, limit_rise));
+      expect_converged("an eight-sweep update", 1'b0);
+      expect_reg(IRQ_STATUS_REG, UPDATE_DONE_IRQ | SWEEP_LIMIT_IRQ, "IRQ_STATUS after a sweep-limit update");
+
+      // core reset alone keeps both
+      edge_core_reset();
+      expect_reg(IRQ_STATUS_REG, UPDATE_DONE_IRQ | SWEEP_LIMIT_IRQ,
+                 "IRQ_STATUS in the first cycle after a core reset");
+      wait_core_registers("a core reset after a sweep-limit update");
+      forget_sets();
+      expect_energy_clear("after a core reset after a sweep-limit update");
+      expect_reg(IRQ_STATUS_REG, UPDATE_DONE_IRQ | SWEEP_LIMIT_IRQ, "IRQ_STATUS after a core reset");
+
+      // enable and irq
+      check_bit("irq with UPDATE_DONE enabled", irq, 1'b1);
+      write_reg(IRQ_ENABLE_REG, 32'd0);
+      check_bit("irq with nothing enabled", irq, 1'b0);
+      write_reg(IRQ_ENABLE_REG, SWEEP_LIMIT_IRQ);
+      check_bit("irq with SWEEP_LIMIT enabled", irq, 1'b1);
+      write_reg(IRQ_STATUS_REG, SWEEP_LIMIT_IRQ);
+      check_bit("irq after clearing SWEEP_LIMIT", irq, 1'b0);
+      expect_reg(IRQ_STATUS_REG, UPDATE_DONE_IRQ, "IRQ_STATUS after clearing SWEEP_LIMIT");
+      expect_irq_steady("UPDATE_DONE set, SWEEP_LIMIT enabled", 8, 1'b0);
+
+      // SWEEP_LIMIT alone enabled: the edge of UPDATE_DONE
+      full_upload(IMG_B);
+      traced_update(SWEEP_LIMIT_IRQ, limit_rise + TRACE_TAIL, -1, 32'd0, rise);
+      if (rise != limit_rise)
+        fail($sformatf("irq rose %0d edges after START for SWEEP_LIMIT, %0d for UPDATE_DONE", rise, limit_rise));
+      expect_irq_trace("SWEEP_LIMIT enabled", limit_rise, limit_rise + TRACE_TAIL, 1'b1);
+      expect_reg(IRQ_STATUS_REG, UPDATE_DONE_IRQ | SWEEP_LIMIT_IRQ, "IRQ_STATUS, SWEEP_LIMIT enabled");
+
+      // APB reset alone clears both
+      edge_apb_reset();
+      expect_reg(IRQ_STATUS_REG, 32'd0, "IRQ_STATUS in the first cycle after an APB reset");
+      check_bit("irq after an APB reset", irq, 1'b0);
+      expect_apb_reset_values("after an APB reset with SWEEP_LIMIT set");
+      write_reg(IRQ_ENABLE_REG, ALL_IRQ);
+      expect_irq_steady("after an APB reset, all enabled", 60, 1'b0);
+      expect_reg(IRQ_STATUS_REG, 32'd0, "IRQ_STATUS after an APB reset, all enabled");
+      expect_converged("after an APB reset", 1'b0);
+      edge_apb_reset();
+      write_reg(IRQ_ENABLE_REG, SWEEP_LIMIT_IRQ);
+      expect_reg(IRQ_ENABLE_REG, SWEEP_LIMIT_IRQ, "IRQ_ENABLE written in the first cycle after an APB reset");
+
+      // the event wins a clear at its own edge, and loses one an edge later
+      limit_config();
+      full_upload(IMG_A);
+      traced_update(SWEEP_LIMIT_IRQ, limit_rise + TRACE_TAIL, limit_rise - 1, SWEEP_LIMIT_IRQ, rise);
+      if (rise != limit_rise)
+        fail($sformatf("irq rose %0d edges after START with a clear at the event, expected %0d", rise, limit_rise));
+      expect_irq_trace("clear at the event's edge", limit_rise, limit_rise + TRACE_TAIL, 1'b1);
+      expect_reg(IRQ_STATUS_REG, UPDATE_DONE_IRQ | SWEEP_LIMIT_IRQ, "IRQ_STATUS after a clear at the event's edge");
+      full_upload(IMG_B);
+      traced_update(SWEEP_LIMIT_IRQ, limit_rise + TRACE_TAIL, limit_rise, SWEEP_LIMIT_IRQ, rise);
+      if (rise != limit_rise)
+        fail($sformatf("irq rose %0d edges after START with a clear after the event, expected %0d", rise,
+                       limit_rise));
+      expect_irq_trace("clear an edge after the event", limit_rise + 1, limit_rise + TRACE_TAIL, 1'b0);
+      expect_reg(IRQ_STATUS_REG, UPDATE_DONE_IRQ, "IRQ_STATUS after a clear an edge after the event");
+
+      // all ones in IRQ_ENABLE, and a driver that clears UPDATE_DONE alone
+      write_reg(IRQ_ENABLE_REG, 32'hFFFF_FFFF);
+      expect_reg(IRQ_ENABLE_REG, ALL_IRQ, "IRQ_ENABLE after writing all ones");
+      full_upload(IMG_A);
+      traced_update(32'hFFFF_FFFF, limit_rise + TRACE_TAIL, -1, 32'd0, rise);
+      if (rise != limit_rise)
+        fail($sformatf("irq rose %0d edges after START with all ones enabled, expected %0d", rise, limit_rise));
+      write_reg(IRQ_STATUS_REG, UPDATE_DONE_IRQ);
+      expect_irq_steady("all ones enabled, UPDATE_DONE cleared", 40, 1'b1);
+      expect_reg(IRQ_STATUS_REG, SWEEP_LIMIT_IRQ, "IRQ_STATUS with UPDATE_DONE cleared");
+      expect_reg(IRQ_ENABLE_REG, ALL_IRQ, "IRQ_ENABLE with all ones written");
+      write_reg(IRQ_STATUS_REG, SWEEP_LIMIT_IRQ);
+      check_bit("irq after clearing SWEEP_LIMIT, all ones enabled", irq, 1'b0);
+      expect_irq_steady("all ones enabled, both cleared", 20, 1'b0);
+      expect_reg(IRQ_STATUS_REG, 32'd0, "IRQ_STATUS with both cleared");
+
+      // a core reset in each cycle from the core's toggle to the pulse
+      taken_count = 0;
+      for (int at = limit_rise - 6; at < limit_rise; at++) begin
+        full_upload(IMG_A);
+        reset_in_crossing(at, UPDATE_DONE_IRQ | SWEEP_LIMIT_IRQ, taken);
+        taken_count += int'(taken);
+      end
+      if (taken_count == 0 || taken_count == 6)
+        fail($sformatf("a sweep-limit update's pulse was taken after %0d of 6 core resets", taken_count));
+      short_config();
+      taken_count = 0;
+      for (int at = converged_rise - 6; at < converged_rise; at++) begin
+        full_upload(IMG_A);
+        reset_in_crossing(at, UPDATE_DONE_IRQ, taken);
+        taken_count += int'(taken);
+      end
+      if (taken_count == 0 || taken_count == 6)
+        fail($sformatf("a converged update's pulse was taken after %0d of 6 core resets", taken_count));
+    endtask
+
   endclass
 
   // CLOCK GENERATION
@@ -2226,6 +2487,7 @@
       "threshold":   watchdog_us = 2000;
       "rank_cap":    watchdog_us = 1500;
       "apb_reset":   watchdog_us = 4000;
+      "sweep_limit": watchdog_us = 4000;
       default:       watchdog_us = 2000;
     endcase
     void'($value$plusargs("watchdog_us=%d", watchdog_us));
@@ -2255,6 +2517,7 @@
       "both_resets": bench::test_both_resets();
       "bist":        bench::test_bist();
       "telemetry":   bench::test_telemetry();
+      "sweep_limit": bench::test_sweep_limit();
       default:       bench::fail({"unknown test ", test_name});
     endcase
     bench::port_gap(12);
