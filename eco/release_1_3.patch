diff -ruN base/rtl/common/tseq_pkg.sv new/rtl/common/tseq_pkg.sv
--- a/rtl/common/tseq_pkg.sv
+++ b/rtl/common/tseq_pkg.sv
@@ -11,7 +11,7 @@
   localparam logic [7:0] REG_SCRATCH       = 8'h04;
   localparam logic [7:0] REG_IRQ_ENABLE    = 8'h08;
   localparam logic [7:0] REG_BRIDGE_STATUS = 8'h0C;
-  localparam logic [31:0] ID_VALUE         = 32'h7E51_0102;
+  localparam logic [31:0] ID_VALUE         = 32'h7E51_0103;
 
   // top core registers
   localparam logic [15:0] REG_CTRL         = 16'h0100;
@@ -66,7 +66,7 @@
   localparam logic [3:0] IR_SCAN   = 4'b1001;
   localparam logic [3:0] IR_BYPASS = 4'b1111;
   // the manufacturer field is set at chip integration, by a metal-only change of its revision cells
-  localparam logic [3:0]  IDCODE_VERSION      = 4'h3;
+  localparam logic [3:0]  IDCODE_VERSION      = 4'h4;
   localparam logic [15:0] IDCODE_PART         = 16'h7E51;
   localparam logic [10:0] IDCODE_MANUFACTURER = 11'h000;
   localparam logic [31:0] IDCODE_VALUE        = {IDCODE_VERSION, IDCODE_PART, IDCODE_MANUFACTURER, 1'b1};
diff -ruN base/rtl/slice/tseq_vec_pointer.sv new/rtl/slice/tseq_vec_pointer.sv
--- a/rtl/slice/tseq_vec_pointer.sv
+++ b/rtl/slice/tseq_vec_pointer.sv
@@ -119,12 +119,16 @@
       end else if (last_hit) begin
         done_o <= 1'b1;
       end
-      if (underrun) begin
+      if (arm_i && !disarm_i) begin
+        underrun_o <= 1'b0;
+      end else if (underrun) begin
         underrun_o <= 1'b1;
       end else if (clear_underrun_i) begin
         underrun_o <= 1'b0;
       end
-      if (lock_fail) begin
+      if (arm_i && !disarm_i) begin
+        lock_lost_o <= 1'b0;
+      end else if (lock_fail) begin
         lock_lost_o <= 1'b1;
       end else if (clear_lock_lost_i) begin
         lock_lost_o <= 1'b0;
diff -ruN base/rtl/top/tseq_axi_regs.sv new/rtl/top/tseq_axi_regs.sv
--- a/rtl/top/tseq_axi_regs.sv
+++ b/rtl/top/tseq_axi_regs.sv
@@ -5,7 +5,7 @@
   input  logic [5:0]  offset_i,
   input  logic [31:0] wdata_i,
   output logic [31:0] rdata_o,
-  input  logic [3:0]  irq_status_i,
+  input  logic [4:0]  irq_status_i,
   output logic        irq_o,
   input  logic        core_rst_n,
   input  logic        outstanding_i,
@@ -20,7 +20,7 @@
   import tseq_pkg::ID_VALUE;
 
   logic [31:0] scratch;
-  logic [3:0]  irq_enable;
+  logic [4:0]  irq_enable;
   logic [31:0] id_word;
 
   // the revision half of ID comes from revision cells, not from a constant, so that a metal-only
@@ -47,7 +47,7 @@
         scratch <= wdata_i;
       end
       if (write_i && (offset_i == REG_IRQ_ENABLE[7:2])) begin
-        irq_enable <= wdata_i[3:0];
+        irq_enable <= wdata_i[4:0];
       end
       irq_o           <= |(irq_status_i & irq_enable);
       core_in_reset_o <= !core_rst_n;
@@ -59,7 +59,7 @@
     case (offset_i)
       REG_ID[7:2]:            rdata_o = id_word;
       REG_SCRATCH[7:2]:       rdata_o = scratch;
-      REG_IRQ_ENABLE[7:2]:    rdata_o = {28'h0000000, irq_enable};
+      REG_IRQ_ENABLE[7:2]:    rdata_o = {27'h0000000, irq_enable};
       REG_BRIDGE_STATUS[7:2]: rdata_o = {30'h00000000, bridge_busy_o, core_in_reset_o};
       default:                rdata_o = '0;
     endcase
diff -ruN base/rtl/top/tseq_axi_slave.sv new/rtl/top/tseq_axi_slave.sv
--- a/rtl/top/tseq_axi_slave.sv
+++ b/rtl/top/tseq_axi_slave.sv
@@ -28,7 +28,7 @@
   input  logic         axi_rready_i,
   output logic         axi_irq_o,
 
-  input  logic [3:0]   irq_status_i,
+  input  logic [4:0]   irq_status_i,
 
   output logic         creq_valid_o,
   output logic         creq_write_o,
diff -ruN base/rtl/top/tseq_bist_ctrl.sv new/rtl/top/tseq_bist_ctrl.sv
--- a/rtl/top/tseq_bist_ctrl.sv
+++ b/rtl/top/tseq_bist_ctrl.sv
@@ -10,6 +10,7 @@
   output logic        run_o,
   output logic        engine_start_o,
   output logic        refused_o,
+  output logic        finished_o,
 
   input  logic [5:0]  unit_done_i,
   input  logic [11:0] unit_fail_i,
@@ -55,6 +56,7 @@
   end
 
   assign hold_o = start_i | request_q | run_o;
+  assign finished_o = run_o & (&done_q);
 
   // a unit's done counts only after it has been seen low, since each holds done from its last run
   for (genvar unit = 0; unit < 6; unit++) begin : g_unit
diff -ruN base/rtl/top/tseq_top.sv new/rtl/top/tseq_top.sv
--- a/rtl/top/tseq_top.sv
+++ b/rtl/top/tseq_top.sv
@@ -72,7 +72,7 @@
   logic         cresp_valid;
   logic [31:0]  cresp_rdata;
   logic         cresp_err;
-  logic [3:0]   irq_status;
+  logic [4:0]   irq_status;
   logic [3:0]   enable;
   logic         log_release;
 
@@ -165,6 +165,7 @@
   logic         bist_run;
   logic         engine_start;
   logic         bist_refused;
+  logic         bist_finished;
   logic [26:0]  bist_status;
   logic         stage_engine_done;
   logic [1:0]   stage_engine_fail;
@@ -279,6 +280,7 @@
     .log_read_addr_o(log_read_addr),
     .log_read_data_i(log_read_data),
     .bist_refused_i (bist_refused),
+    .bist_finished_i(bist_finished),
     .bist_status_i  (bist_status[25:0])
   );
 
@@ -465,6 +467,7 @@
     .run_o         (bist_run),
     .engine_start_o(engine_start),
     .refused_o     (bist_refused),
+    .finished_o    (bist_finished),
     .unit_done_i   ({mbist_done, log_engine_done, stage_engine_done}),
     .unit_fail_i   ({mbist_fail, log_engine_fail, stage_engine_fail}),
     .status_o      (bist_status)
diff -ruN base/rtl/top/tseq_top_regs.sv new/rtl/top/tseq_top_regs.sv
--- a/rtl/top/tseq_top_regs.sv
+++ b/rtl/top/tseq_top_regs.sv
@@ -15,7 +15,7 @@
 
   output logic [3:0]   enable_o,
   output logic         release_o,
-  output logic [3:0]   irq_status_o,
+  output logic [4:0]   irq_status_o,
 
   input  logic [3:0]   slice_done_i,
   input  logic [3:0]   slice_lock_i,
@@ -36,6 +36,7 @@
   input  logic [63:0]  log_read_data_i,
 
   input  logic         bist_refused_i,
+  input  logic         bist_finished_i,
   input  logic [25:0]  bist_status_i
 );
 
@@ -56,7 +57,7 @@
   logic        log_q;
   logic        defined_q;
   logic [13:0] addr_q;
-  logic [3:0]  wdata_q;
+  logic [4:0]  wdata_q;
 
   logic        defined;
   logic        log_window;
@@ -67,8 +68,8 @@
 
   logic [3:0]  error_prev_q;
   logic [3:0]  error_rise;
-  logic [3:0]  irq_set;
-  logic [3:0]  irq_clear;
+  logic [4:0]  irq_set;
+  logic [4:0]  irq_clear;
 
   // decode
   assign log_window = creq_addr_i[13:9] == LOG_WIN_BASE[15:11];
@@ -96,7 +97,7 @@
     log_q     <= log_window;
     defined_q <= defined;
     addr_q    <= creq_addr_i;
-    wdata_q   <= creq_wdata_i[3:0];
+    wdata_q   <= creq_wdata_i[4:0];
   end
 
   // writes
@@ -104,7 +105,7 @@
     if (!rst_n) begin
       enable_o <= 4'hF;
     end else if (req_q && write_q && addr_q == WORD_CTRL) begin
-      enable_o <= wdata_q;
+      enable_o <= wdata_q[3:0];
     end
   end
 
@@ -112,13 +113,13 @@
 
   // interrupt status: a new event wins over a clear in the same cycle
   assign error_rise = slice_error_i & ~error_prev_q & enable_o;
-  assign irq_set    = {drop_event_i, bist_refused_i, |error_rise, publish_i};
-  assign irq_clear  = {4{req_q & write_q & (addr_q == WORD_IRQ_STATUS)}} & wdata_q;
+  assign irq_set    = {bist_finished_i, drop_event_i, bist_refused_i, |error_rise, publish_i};
+  assign irq_clear  = {5{req_q & write_q & (addr_q == WORD_IRQ_STATUS)}} & wdata_q;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       error_prev_q <= 4'h0;
-      irq_status_o <= 4'h0;
+      irq_status_o <= 5'h00;
     end else begin
       error_prev_q <= slice_error_i;
       irq_status_o <= irq_set | (irq_status_o & ~irq_clear);
@@ -131,7 +132,7 @@
       WORD_CTRL:                  read_value = {28'd0, enable_o};
       WORD_STATUS:                read_value = {16'd0, ~released_i, staging_empty_i, bist_status_i[24],
                                                 pending_i, slice_busy_i, slice_lock_i, slice_done_i};
-      WORD_IRQ_STATUS:            read_value = {28'd0, irq_status_o};
+      WORD_IRQ_STATUS:            read_value = {27'd0, irq_status_o};
       WORD_LOG_COUNT:             read_value = {23'd0, log_count_i};
       WORD_LOG_DROP0:             read_value = log_drop_i[31:0];
       WORD_LOG_DROP0 + 14'd1:     read_value = log_drop_i[63:32];
diff -ruN base/tb/tseq_tap_driver.sv new/tb/tseq_tap_driver.sv
--- a/tb/tseq_tap_driver.sv
+++ b/tb/tseq_tap_driver.sv
@@ -18,6 +18,9 @@
   // time of the rising edge of tck that leaves Capture-DR, where the data register took its value
   realtime capture_time;
 
+  // extra low time of tck before its next rising edge, used once
+  real stretch;
+
   // the scans set the next values, which the pins take at the falling edge of tck
   logic tms_next;
   logic tdi_next;
@@ -36,13 +39,24 @@
     enable_errors = 0;
     tdo_edge_errors = 0;
     capture_time = 0.0;
+    stretch = 0.0;
     #(START_OFFSET);
     forever begin
       #(HALF_PERIOD) tck = 1'b1;
       #(HALF_PERIOD) tck = 1'b0;
+      if (stretch > 0.0) begin
+        #(stretch);
+        stretch = 0.0;
+      end
     end
   end
 
+  // moves every later edge of tck by the given time, with tck held low
+  task automatic delay_clock(input real ns);
+    stretch = ns;
+    wait (stretch == 0.0);
+  endtask
+
   // tdo may change only on the falling edge
   always @(tap_tdo) begin
     if (tck && tap_tdo_oe && $time > 0) begin
diff -ruN base/tb/tseq_tb.sv new/tb/tseq_tb.sv
--- a/tb/tseq_tb.sv
+++ b/tb/tseq_tb.sv
@@ -597,6 +597,7 @@
       u_axi.abandon();
       wait_cycles(8);
       model.reset();
+      model.axi_reset();
       model.hold = MODEL_RESET_WINDOWS;
       for (int k = 0; k < SLICES; k++) begin
         lock_rise_cycle[k] = -1;
@@ -969,11 +970,12 @@
       // 7.06 samples in 4.8 format, a DUT clock of 1.02 GHz
     localparam logic [31:0] LOOP_RATE_FAST = 32'h0000_070F;
 
-    // identification of release 1.2
+    // identification of release 1.3, as the specification gives it
     localparam logic [15:0] ID_PART = 16'h7E51;
     localparam logic [7:0]  ID_MAJOR = 8'h01;
-    localparam logic [7:0]  ID_MINOR = 8'h02;
-    localparam logic [3:0]  IDCODE_VERSION = 4'h3;
+    localparam logic [7:0]  ID_MINOR = 8'h03;
+    localparam logic [3:0]  IDCODE_VERSION = 4'h4;
+    localparam logic [15:0] IDCODE_PART = 16'h7E51;
     localparam logic [10:0] IDCODE_MANUFACTURER = 11'h000;
 
     // LOCK_STATS fields
@@ -994,8 +996,8 @@
     function automatic void check_idcode(logic [31:0] value, string label);
       check(value[31:28] == IDCODE_VERSION, $sformatf("%s 0x%08h: version %0d, expected %0d", label, value, value[31:28],
                                                       IDCODE_VERSION));
-      check(value[27:12] == ID_PART, $sformatf("%s 0x%08h: part number 0x%04h, expected 0x%04h", label, value,
-                                               value[27:12], ID_PART));
+      check(value[27:12] == IDCODE_PART, $sformatf("%s 0x%08h: part number 0x%04h, expected 0x%04h", label, value,
+                                                   value[27:12], IDCODE_PART));
       check(value[11:1] == IDCODE_MANUFACTURER, $sformatf("%s 0x%08h: manufacturer 0x%03h, expected 0x%03h", label, value,
                                                           value[11:1], IDCODE_MANUFACTURER));
       check(value[0] == 1'b1, $sformatf("%s 0x%08h: bit 0 clear", label, value));
@@ -1399,7 +1401,7 @@
       logic [31:0] value;
       note("finish_pattern");
       wait_done_irq(limit);
-      expect_reg(16'h0108, {28'h0, model.irq_status}, 32'h1, "IRQ_STATUS pattern done");
+      expect_reg(16'h0108, {27'h0, model.irq_status}, 32'h1, "IRQ_STATUS pattern done");
       for (int k = 0; k < SLICES; k++) begin
         if (which[k]) begin
           check_model_records(k);
@@ -1534,7 +1536,7 @@
       bist_observe(captured, u_tap.capture_time);
       wait_cycles(40);
       expect_reg(16'h0140, 32'h0300_0000, 32'h0300_0000, "BIST_STATUS refused while running");
-      expect_reg(16'h0108, 32'h4, 32'h4, "IRQ_STATUS BIST refused");
+      expect_reg(16'h0108, 32'h4, 32'h14, "IRQ_STATUS BIST refused, not finished");
       check(axi_irq === 1'b1, "no interrupt for a refused start");
       reg_write(16'h0108, 32'h4);
 
@@ -1565,6 +1567,9 @@
       check(captured[25] == 1'b0, "MBIST refused bit not cleared through the TAP");
 
       expect_reg(16'h0140, 32'h00FF_F000, 32'h03FF_FFFF, "BIST_STATUS after the test");
+      expect_reg(16'h0108, 32'h10, '1, "IRQ_STATUS after the test");
+      reg_write(16'h0108, 32'h10);
+      expect_reg(16'h0108, 32'h0, '1, "IRQ_STATUS after its W1C");
       check(vs_ready === 1'b1, "vs_ready_o low after BIST");
       check(ready_fall_cycle > 0 && ready_rise_cycle > ready_fall_cycle, "vs_ready_o did not mark the BIST run");
       figure("mbist_cycles", $sformatf("%0d", ready_rise_cycle - ready_fall_cycle));
@@ -2329,6 +2334,7 @@
       set_resets(1'b1, 1'b0, 1'b1);
       note("AXI reset");
       u_axi.abandon();
+      model.axi_reset();
       model.write('h1000 + 'h200 + 'h10, 32'd200);
       wait_cycles(10);
       check(axi_irq === 1'b0, "axi_irq_o high during the AXI reset");
@@ -2371,7 +2377,7 @@
       tap_mbist(32'h1, captured);
       wait_cycles(40);
       expect_reg(16'h0140, 32'h0200_0000, 32'h03FF_FFFF, $sformatf("BIST_STATUS after a start %s", when));
-      expect_reg(16'h0108, 32'h4, 32'h4, $sformatf("IRQ_STATUS after a start %s", when));
+      expect_reg(16'h0108, 32'h4, 32'h14, $sformatf("IRQ_STATUS after a start %s", when));
       check(vs_ready === 1'b1 || stream_queue.size() > 0, $sformatf("vs_ready_o low after a start %s", when));
       tap_mbist(32'h2, captured);
       check(captured[25] == 1'b1, $sformatf("TAP shows no refused start %s", when));
@@ -2455,6 +2461,8 @@
         polls++;
       end while (value[24] && polls < 30);
       check(value[23:0] == 24'hFFF_000, $sformatf("BIST_STATUS after the accepted start: 0x%08h", value));
+      wait_cycles(4);
+      expect_reg(16'h0108, 32'h10, 32'h14, "IRQ_STATUS after the accepted start");
     endtask
 
     // register map, responses and the TAP's registers
@@ -2519,6 +2527,8 @@
       reg_write(16'h0100, 32'h5);
       expect_reg(16'h0100, 32'h5, '1, "CTRL");
       reg_write(16'h0100, 32'hF);
+      reg_write(16'h0008, 32'h1F);
+      expect_reg(16'h0008, 32'h1F, '1, "IRQ_ENABLE");
       reg_write(16'h0008, 32'hF);
       expect_reg(16'h0008, 32'hF, '1, "IRQ_ENABLE");
       reg_write(16'h0124, 32'hFF);
@@ -2854,6 +2864,9 @@
         ready_fall_cycle = -1;
         tap_mbist(32'h1, captured);
         watch_bist(failing);
+        expect_reg(16'h0108, 32'h10, '1, $sformatf("IRQ_STATUS after failing test %0d", pass));
+        reg_write(16'h0108, 32'h10);
+        expect_reg(16'h0108, 32'h0, '1, $sformatf("IRQ_STATUS after the W1C of test %0d", pass));
       end
       check(vs_ready === 1'b1, "vs_ready_o low after BIST");
     endtask
@@ -3147,7 +3160,7 @@
         present_match(k);
       end
       wait_done_irq(pattern_length + 4000);
-      expect_reg(16'h0108, {28'h0, model.irq_status}, 32'h1, "IRQ_STATUS pattern done");
+      expect_reg(16'h0108, {27'h0, model.irq_status}, 32'h1, "IRQ_STATUS pattern done");
     endtask
 
     task automatic release_log();
@@ -3320,6 +3333,643 @@
                COMPARE_PRELOAD, cycle);
     endtask
 
+    // ARM clears the underrun and lock-lost flags with done. The runs use slice 0 alone, on a steady clock whose
+    // edges fall early in their windows, so that a missing edge is found in the window that was to carry it.
+
+    task automatic steady_clock(int k);
+      source[k].set_period(8.0);
+      source[k].wander_cycles = 0.0;
+      source[k].phase = 0.92;
+      source[k].idle_word = ~MATCH_VALUE[k];
+      source[k].start();
+    endtask
+
+    task automatic slice0_setup();
+      configure_slices(STROBE_MID);
+      reg_write(16'h0100, 32'h1);
+      reg_write(16'h0008, 32'h1);
+      reg_write(slice_reg(0, 'h10), 32'd16);
+      wait_lock(4'h1, 400);
+    endtask
+
+    // rst_n alone, with the model following
+    task automatic core_reset();
+      note("core reset");
+      set_resets(1'b0, 1'b1, 1'b1);
+      wait_cycles(8);
+      model.reset();
+      model.hold = MODEL_RESET_WINDOWS;
+      for (int k = 0; k < SLICES; k++) begin
+        lock_rise_cycle[k] = -1;
+      end
+      @(posedge axi_aclk);
+      set_resets(1'b1, 1'b1, 1'b1);
+      wait_cycles(8);
+    endtask
+
+    // state, done and both flags of SLICE_STATUS, and the model's where it follows the slice
+    task automatic expect_flags(int k, logic [31:0] value, string label, bit with_model = 1);
+      expect_reg(slice_reg(k, 'h04), value, 32'h0000_003B, $sformatf("slice %0d SLICE_STATUS %s", k, label));
+      if (with_model) begin
+        check((model.slice[k].status() & 32'h3B) == value, $sformatf("model slice %0d status 0x%08h %s, expected 0x%08h",
+                                                                      k, model.slice[k].status(), label, value));
+      end
+    endtask
+
+    task automatic expect_irq(logic [4:0] value, string label);
+      expect_reg(16'h0108, 32'(value), '1, $sformatf("IRQ_STATUS %s", label));
+      check(model.irq_status == value, $sformatf("model IRQ_STATUS 0x%02h %s, expected 0x%02h", model.irq_status, label,
+                                                 value));
+    endtask
+
+    // the vectors pushed so far run out, and the slice waits in ARMED
+    task automatic run_out(int k);
+      int waited;
+      waited = 0;
+      while (!model.slice[k].underrun && waited < 2000) begin
+        @(posedge clk);
+        waited++;
+      end
+      check(model.slice[k].underrun, $sformatf("model slice %0d did not underrun", k));
+      wait_cycles(20);
+    endtask
+
+    // the rest of the pattern from vector from, and a new match for it
+    task automatic resume_stream(int k, int from);
+      drive_idle_from(k, source[k].edges);
+      push_pattern(from, pattern_length - from);
+      wait_occupancy(k, pattern_length - from < 248 ? pattern_length - from : 248);
+      @(negedge clk);
+      present_match(k, from);
+    endtask
+
+    // the clock stops ahead DUT cycles on, in RUN, and restarts on its own grid; resume is the vector it stopped at
+    task automatic lose_lock(int k, int ahead, output int resume);
+      longint number;
+      logic [31:0] value;
+      @(negedge clk);
+      number = source[k].edges + ahead;
+      drive_idle_from(k, number);
+      source[k].stop_before(number);
+      wait_lock_low(k, 200, "clock stopped in RUN");
+      reg_read(slice_reg(k, 'h38), value);
+      resume = int'(value[28:0]);
+      check(resume == model.slice[k].vector_index, $sformatf("slice %0d stopped at vector %0d, the model at %0d", k, resume,
+                                                             model.slice[k].vector_index));
+      restart_in_phase(k);
+      wait_lock(4'(1 << k), 400);
+      wait_cycles(20);
+    endtask
+
+    task automatic resume_match(int k, int from);
+      drive_idle_from(k, source[k].edges);
+      @(negedge clk);
+      present_match(k, from);
+    endtask
+
+    // One ARM launched at a cycle offset from the window of an event in RUN, after a core reset: a missing edge
+    // (lock) or the first DUT cycle with no vector left (underrun). The flags must end clear. COMPARE_COUNT against
+    // the DUT cycles before the event (full), and the slice error in IRQ_STATUS, tell on which side of the event the
+    // ARM landed.
+    task automatic arm_near_event(bit lock, int offset, output int compares, output int full, output bit error_seen);
+      longint number;
+      longint reference;
+      logic [31:0] value;
+      string name;
+
+      name = lock ? string'("lock fall") : string'("underrun");
+      core_reset();
+      slice0_setup();
+      make_pattern(lock ? 48 : 128, 8);
+      arm_slices(4'h1);
+      push_pattern(0, lock ? 48 : 64);
+      wait_occupancy(0, lock ? 48 : 64);
+      @(negedge clk);
+      if (lock) begin
+        present_match(0);
+        wait_cycles(4);
+        @(negedge clk);
+        number = source[0].edges + 28;
+        reference = window_cycle(0, edge_due(0, number));
+        if (!axi_rising(reference + offset)) begin
+          number++;
+          reference++;
+        end
+        drive_idle_from(0, number);
+        source[0].stop_before(number);
+        full = int'(number - match_at[0] - 1);
+      end else begin
+        number = source[0].edges + 8;
+        reference = window_cycle(0, edge_due(0, number + 65));
+        if (!axi_rising(reference + offset)) begin
+          number++;
+          reference++;
+        end
+        drive_pattern(0, number, 0);
+        full = 64;
+      end
+      write_at(slice_reg(0, 'h00), 32'h1, reference + offset);
+      if (lock) begin
+        wait_lock_low(0, 200, "clock stopped in RUN");
+      end else begin
+        wait_cycles(120);
+      end
+      expect_flags(0, 32'h01, $sformatf("after ARM at offset %0d from the %s", offset, name), 0);
+      reg_read(slice_reg(0, 'h2C), value);
+      compares = int'(value);
+      reg_read(16'h0108, value);
+      error_seen = value[1];
+      note($sformatf("ARM at offset %0d from the %s: %0d of %0d compares, slice error %0d", offset, name, compares, full,
+                     error_seen));
+      if (lock) begin
+        restart_in_phase(0);
+      end
+    endtask
+
+    // The offsets fall in three groups. An ARM two or more cycles ahead of the event costs compares. One a cycle
+    // ahead lets the last compare through, and one in the cycle of the event wins over it, so exactly two offsets
+    // show every compare and no slice error. Later ones clear a flag that was already set.
+    task automatic arm_sweep(bit lock, int first, int last);
+      int group [$];
+      int between;
+      string name;
+
+      name = lock ? string'("lock fall") : string'("underrun");
+      for (int offset = first; offset <= last; offset++) begin
+        int compares;
+        int full;
+        bit error;
+        arm_near_event(lock, offset, compares, full, error);
+        group.push_back(error ? 2 : (compares < full ? 0 : 1));
+        check(compares <= full, $sformatf("ARM at offset %0d from the %s: %0d compares for %0d DUT cycles", offset, name,
+                                          compares, full));
+        if (error && compares < full) begin
+          fail($sformatf("ARM at offset %0d from the %s: slice error with %0d of %0d compares", offset, name, compares,
+                         full));
+        end
+      end
+      between = 0;
+      foreach (group[i]) begin
+        if (i > 0 && group[i] < group[i - 1]) begin
+          fail($sformatf("ARM at offset %0d from the %s lands before the one at offset %0d", first + i, name,
+                         first + i - 1));
+        end
+        if (group[i] == 1) begin
+          between++;
+        end
+      end
+      check(group[0] == 0 && group[group.size() - 1] == 2,
+            $sformatf("ARM offsets %0d to %0d do not reach on both sides of the %s", first, last, name));
+      check(between == 2, $sformatf("%0d ARM offsets with every compare and no slice error around the %s, expected 2",
+                                    between, name));
+    endtask
+
+    localparam int ARM_SWEEP_FIRST = -3;
+    localparam int ARM_SWEEP_LAST = 4;
+
+    task automatic run_rearm();
+      int resume;
+
+      reset_all();
+      steady_clock(0);
+      slice0_setup();
+
+      // an underrun, then the rest of the pattern: done with the flag kept
+      note("underrun, done with the flag");
+      make_pattern(96, 8);
+      inject(0, 10, 16'h0004);
+      inject(0, 70, 16'h0100);
+      arm_slices(4'h1);
+      push_pattern(0, 64);
+      stream_on = 1;
+      wait_occupancy(0, 64);
+      @(negedge clk);
+      present_match(0);
+      run_out(0);
+      expect_flags(0, 32'h11, "after an underrun");
+      expect_irq(5'h02, "after the first pattern's underrun");
+      resume_stream(0, 64);
+      finish_pattern(4'h1, 0, 3000);
+      expect_flags(0, 32'h18, "at the end of the first pattern");
+      expect_irq(5'h02, "after the first pattern");
+      reg_write(16'h0108, 32'h2);
+
+      // ARM from IDLE takes the underrun flag and the slice error with it, so the next lock loss raises bit 1 again
+      note("ARM from IDLE, lock loss");
+      make_pattern(96, 8);
+      inject(0, 5, 16'h8000);
+      inject(0, 60, 16'h0001);
+      arm_slices(4'h1);
+      expect_flags(0, 32'h01, "after ARM from IDLE with done and the underrun flag");
+      push_pattern(0, pattern_length);
+      wait_occupancy(0, pattern_length);
+      @(negedge clk);
+      present_match(0);
+      wait_cycles(20);
+      expect_irq(5'h00, "while the second pattern runs");
+      lose_lock(0, 12, resume);
+      expect_flags(0, 32'h21, "after a lock loss");
+      expect_irq(5'h02, "after the second pattern's lock loss");
+      resume_match(0, resume);
+      finish_pattern(4'h1, 0, 3000);
+      expect_flags(0, 32'h28, "at the end of the second pattern");
+      reg_write(16'h0108, 32'h2);
+
+      // ARM from IDLE with lock lost, then from ARMED with each flag
+      note("ARM from IDLE and ARMED");
+      make_pattern(160, 8);
+      arm_slices(4'h1);
+      expect_flags(0, 32'h01, "after ARM from IDLE with done and the lock-lost flag");
+      push_pattern(0, 64);
+      wait_occupancy(0, 64);
+      @(negedge clk);
+      present_match(0);
+      run_out(0);
+      expect_flags(0, 32'h11, "after an underrun");
+      reg_write(slice_reg(0, 'h00), 32'h1);
+      expect_flags(0, 32'h01, "after ARM from ARMED with the underrun flag");
+      expect_irq(5'h02, "after ARM with the underrun flag");
+      reg_write(16'h0108, 32'h2);
+      resume_stream(0, 64);
+      wait_cycles(20);
+      lose_lock(0, 10, resume);
+      expect_flags(0, 32'h21, "after a lock loss");
+      reg_write(slice_reg(0, 'h00), 32'h1);
+      expect_flags(0, 32'h01, "after ARM from ARMED with the lock-lost flag");
+      expect_irq(5'h02, "after ARM with the lock-lost flag");
+      reg_write(16'h0108, 32'h2);
+      resume_match(0, resume);
+      finish_pattern(4'h1, 0, 3000);
+      expect_flags(0, 32'h08, "at the end of the third pattern");
+
+      // ARM with DISARM keeps done and both flags
+      note("ARM with DISARM");
+      make_pattern(160, 8);
+      inject(0, 100, 16'h0010);
+      arm_slices(4'h1);
+      push_pattern(0, 64);
+      wait_occupancy(0, 64);
+      @(negedge clk);
+      present_match(0);
+      run_out(0);
+      resume_stream(0, 64);
+      wait_cycles(20);
+      lose_lock(0, 10, resume);
+      resume_match(0, resume);
+      finish_pattern(4'h1, 0, 3000);
+      expect_flags(0, 32'h38, "at the end of a pattern with both flags");
+      reg_write(slice_reg(0, 'h00), 32'h3);
+      expect_flags(0, 32'h38, "after ARM with DISARM");
+      reg_write(slice_reg(0, 'h00), 32'h1);
+      expect_flags(0, 32'h01, "after ARM from IDLE with done and both flags");
+      reg_write(slice_reg(0, 'h00), 32'h2);
+      expect_flags(0, 32'h00, "after DISARM");
+      reg_write(16'h0108, 32'h2);
+
+      // ARM from RUN with both flags; the slice stops comparing before the model hears of the write, so a core
+      // reset follows
+      note("ARM from RUN");
+      make_pattern(192, 8);
+      arm_slices(4'h1);
+      push_pattern(0, 64);
+      wait_occupancy(0, 64);
+      @(negedge clk);
+      present_match(0);
+      run_out(0);
+      resume_stream(0, 64);
+      wait_cycles(20);
+      lose_lock(0, 10, resume);
+      resume_match(0, resume);
+      wait_cycles(16);
+      expect_flags(0, 32'h32, "in RUN with both flags");
+      reg_write(slice_reg(0, 'h00), 32'h1);
+      expect_flags(0, 32'h01, "after ARM from RUN with both flags");
+
+      // ARM around the cycle of each event
+      arm_sweep(1, ARM_SWEEP_FIRST, ARM_SWEEP_LAST);
+      arm_sweep(0, ARM_SWEEP_FIRST, ARM_SWEEP_LAST);
+
+      // every other slice, since each slice has its own flags
+      for (int k = 1; k < SLICES; k++) begin
+        rearm_slice(k);
+      end
+    endtask
+
+    // ARM clearing each flag of one slice from ARMED, the slice alone after a core reset
+    task automatic rearm_slice(int k);
+      int resume;
+
+      note($sformatf("ARM clearing the flags of slice %0d", k));
+      core_reset();
+      steady_clock(k);
+      configure_slices(STROBE_MID);
+      reg_write(16'h0100, 32'(1 << k));
+      reg_write(16'h0008, 32'h1);
+      reg_write(slice_reg(k, 'h10), 32'd16);
+      wait_lock(4'(1 << k), 400);
+      make_pattern(160, 8);
+      arm_slices(4'(1 << k));
+      push_pattern(0, 64);
+      wait_occupancy(k, 64);
+      @(negedge clk);
+      present_match(k);
+      run_out(k);
+      expect_flags(k, 32'h11, "after an underrun");
+      reg_write(slice_reg(k, 'h00), 32'h1);
+      expect_flags(k, 32'h01, "after ARM from ARMED with the underrun flag");
+      resume_stream(k, 64);
+      wait_cycles(20);
+      lose_lock(k, 10, resume);
+      expect_flags(k, 32'h21, "after a lock loss");
+      reg_write(slice_reg(k, 'h00), 32'h1);
+      expect_flags(k, 32'h01, "after ARM from ARMED with the lock-lost flag");
+      reg_write(slice_reg(k, 'h00), 32'h2);
+      expect_flags(k, 32'h00, "after DISARM");
+    endtask
+
+    // IRQ_STATUS bit 4, BIST finished
+
+    task automatic read_at(logic [15:0] address, longint launch, output logic [31:0] data);
+      logic [1:0] response;
+      @(negedge clk);
+      check(cycle <= launch - 2 && axi_rising(launch), $sformatf("read at cycle %0d cannot be launched from cycle %0d",
+                                                                launch, cycle));
+      while (cycle < launch - 2) begin
+        @(negedge clk);
+      end
+      u_axi.read(address, data, response);
+      check(response == OKAY, $sformatf("read 0x%04h: response %0d", address, response));
+    endtask
+
+    // a start through the TAP with MBIST in the instruction register, up to the fall of vs_ready_o
+    task automatic bist_start();
+      logic [63:0] out;
+      int waited;
+      ready_fall_cycle = -1;
+      ready_rise_cycle = -1;
+      u_tap.dr_scan(32, 64'h1, out);
+      waited = 0;
+      while (ready_fall_cycle < 0 && waited < 200) begin
+        @(posedge clk);
+        waited++;
+      end
+      check(ready_fall_cycle >= 0, "no BIST start seen on vs_ready_o");
+    endtask
+
+    task automatic bist_wait_end(string label);
+      int waited;
+      waited = 0;
+      while (ready_rise_cycle <= ready_fall_cycle && waited < 5000) begin
+        @(posedge clk);
+        waited++;
+      end
+      check(ready_rise_cycle > ready_fall_cycle, $sformatf("BIST did not end %s", label));
+      wait_cycles(4);
+      expect_reg(16'h0140, 32'h00FF_F000, 32'h01FF_FFFF, $sformatf("BIST_STATUS at the end %s", label));
+    endtask
+
+    task automatic mbist_instruction();
+      logic [3:0] ir;
+      u_tap.ir_scan(4'b1000, ir);
+      check(ir == 4'b0001, $sformatf("IR captured %b", ir));
+    endtask
+
+    // Offset from the fall of vs_ready_o for a start to the launch of an access that reaches the core registers in
+    // the last cycle of the run, the last in which BIST_STATUS bit 24 reads 1. The run checks it by reads on both
+    // sides before it places the W1C writes.
+    localparam int BIST_LAST_OFFSET = 2560;
+
+    // One access per BIST run, launched at each offset in turn: a read of BIST_STATUS bit 24, or a W1C of
+    // IRQ_STATUS bit 4 and a read of the bit after the run. Accesses go out only on rising edges of axi_aclk, so a
+    // run whose start gives the wrong parity takes the next offset that fits, and tck is delayed by one core cycle
+    // when none of the offsets left fits.
+    task automatic bist_probes(bit write, int offsets [$], output bit values [$]);
+      bit done [$];
+      int left;
+      int runs;
+      logic [31:0] value;
+
+      values.delete();
+      foreach (offsets[i]) begin
+        values.push_back(0);
+        done.push_back(0);
+      end
+      left = offsets.size();
+      runs = 0;
+      while (left > 0 && runs < 3 * offsets.size() + 4) begin
+        int chosen;
+        bist_start();
+        runs++;
+        @(negedge clk);
+        chosen = -1;
+        foreach (offsets[i]) begin
+          if (!done[i] && chosen < 0 && axi_rising(ready_fall_cycle + offsets[i])) begin
+            chosen = i;
+          end
+        end
+        if (chosen >= 0) begin
+          if (write) begin
+            write_at(16'h0108, 32'h10, ready_fall_cycle + offsets[chosen]);
+          end else begin
+            read_at(16'h0140, ready_fall_cycle + offsets[chosen], value);
+            values[chosen] = value[24];
+          end
+          done[chosen] = 1;
+          left--;
+        end
+        bist_wait_end($sformatf("of probe run %0d", runs));
+        reg_read(16'h0108, value);
+        if (write && chosen >= 0) begin
+          values[chosen] = value[4];
+          note($sformatf("W1C of bit 4 at offset %0d: IRQ_STATUS 0x%08h", offsets[chosen], value));
+          if (value[4]) begin
+            model.bist_finished();
+          end
+        end else begin
+          check(value[4], $sformatf("IRQ_STATUS 0x%08h after probe run %0d", value, runs));
+          model.bist_finished();
+          if (chosen >= 0) begin
+            note($sformatf("BIST_STATUS read at offset %0d: bit 24 %0d", offsets[chosen], values[chosen]));
+          end
+        end
+        @(negedge clk);
+        begin
+          bit fits;
+          fits = 0;
+          foreach (offsets[i]) begin
+            if (!done[i] && axi_rising(ready_fall_cycle + offsets[i])) begin
+              fits = 1;
+            end
+          end
+          if (!fits) begin
+            u_tap.delay_clock(period_ns);
+          end
+        end
+      end
+      check(left == 0, $sformatf("%0d of %0d BIST probes not placed in %0d runs", left, offsets.size(), runs));
+    endtask
+
+    task automatic run_bist_irq();
+      logic [31:0] data;
+      logic [31:0] captured;
+      logic [1:0] response;
+      logic [63:0] out;
+      bit values [$];
+      int last;
+
+      reset_all();
+      wait_cycles(20);
+
+      // IRQ_ENABLE has five bits
+      reg_write(16'h0008, 32'h1F);
+      expect_reg(16'h0008, 32'h1F, '1, "IRQ_ENABLE with every enable set");
+      reg_write(16'h0008, 32'h10);
+      expect_reg(16'h0008, 32'h10, '1, "IRQ_ENABLE with bit 4 alone");
+      expect_irq(5'h00, "before BIST");
+      mbist_instruction();
+
+      // a passing run, with a start refused while it runs
+      note("passing run");
+      bist_start();
+      wait_cycles(300);
+      tap_mbist(32'h1, captured);
+      wait_cycles(40);
+      model.bist_refused();
+      expect_irq(5'h04, "after a start refused while BIST runs");
+      check(axi_irq === 1'b0, "axi_irq_o high for a refused start with bit 2 disabled");
+      reg_write(16'h0108, 32'h4);
+      expect_irq(5'h00, "while BIST runs");
+      bist_wait_end("of a passing run");
+      wait_cycles(4);
+      model.bist_finished();
+      expect_irq(5'h10, "after a passing run");
+      check(axi_irq === 1'b1, "no interrupt for the end of BIST");
+      reg_write(16'h0008, 32'h0F);
+      wait_cycles(6);
+      check(axi_irq === 1'b0, "axi_irq_o high with IRQ_ENABLE bit 4 clear");
+      reg_write(16'h0008, 32'h10);
+      wait_cycles(6);
+      check(axi_irq === 1'b1, "axi_irq_o low with IRQ_ENABLE bit 4 set again");
+      reg_write(16'h0108, 32'h0F);
+      expect_irq(5'h10, "after a W1C of bits 3:0");
+      reg_write(16'h0108, 32'h10);
+      expect_irq(5'h00, "after the W1C of bit 4");
+      wait_cycles(6);
+      check(axi_irq === 1'b0, "axi_irq_o high after the W1C of bit 4");
+
+      // a start refused with a slice busy runs nothing and finishes nothing
+      note("refused start");
+      reg_write(slice_reg(2, 'h00), 32'h1);
+      tap_mbist(32'h1, captured);
+      wait_cycles(40);
+      model.bist_refused();
+      expect_reg(16'h0140, 32'h0200_0000, 32'h0300_0000, "BIST_STATUS after a start with a slice ARMED");
+      expect_irq(5'h04, "after a start with a slice ARMED");
+      wait_cycles(2700);
+      expect_irq(5'h04, "a run's length after a refused start");
+      check(axi_irq === 1'b0, "axi_irq_o high after a refused start");
+      reg_write(slice_reg(2, 'h00), 32'h2);
+      reg_write(16'h0108, 32'h4);
+      tap_mbist(32'h2, captured);
+
+      // rst_n stops a run and sets nothing; an IRQ_STATUS read held through the reset is served in the first cycle
+      // after it
+      note("core reset during BIST");
+      bist_start();
+      wait_cycles(600);
+      set_resets(1'b0, 1'b1, 1'b1);
+      stream_on = 0;
+      fork
+        begin
+          logic [31:0] value;
+          logic [1:0] reply;
+          u_axi.read(16'h0108, value, reply);
+          check(reply == OKAY && value == 32'h0, $sformatf("IRQ_STATUS read across the core reset: %0d 0x%08h", reply,
+                                                           value));
+        end
+        begin
+          wait_cycles(40);
+          check(axi_arvalid === 1'b1, "core read accepted while the core was in reset");
+          model.reset();
+          model.hold = MODEL_RESET_WINDOWS;
+          set_resets(1'b1, 1'b1, 1'b1);
+        end
+      join
+      expect_reg(16'h0140, 32'h0, 32'h0100_0000, "BIST_STATUS after the core reset");
+      wait_cycles(2700);
+      expect_irq(5'h00, "a run's length after the core reset");
+      check(axi_irq === 1'b0, "axi_irq_o high after a run stopped by the core reset");
+      expect_reg(16'h0008, 32'h10, '1, "IRQ_ENABLE kept through the core reset");
+      mbist_instruction();
+
+      // axi_aresetn alone: the run goes on and sets bit 4 at its end
+      note("AXI reset during BIST");
+      bist_start();
+      wait_cycles(600);
+      set_resets(1'b1, 1'b0, 1'b1);
+      u_axi.abandon();
+      model.axi_reset();
+      wait_cycles(10);
+      @(posedge axi_aclk);
+      set_resets(1'b1, 1'b1, 1'b1);
+      u_axi.read(16'h0008, data, response);
+      check(response == OKAY && data == 32'h0, $sformatf("first read after the AXI reset, IRQ_ENABLE: %0d 0x%08h", response,
+                                                         data));
+      expect_reg(16'h0140, 32'h0100_0000, 32'h0100_0000, "BIST_STATUS running after the AXI reset");
+      expect_irq(5'h00, "running after the AXI reset");
+      bist_wait_end("after an AXI reset");
+      model.bist_finished();
+      expect_irq(5'h10, "after a run with an AXI reset");
+      check(axi_irq === 1'b0, "axi_irq_o high with IRQ_ENABLE reset");
+      reg_write(16'h0008, 32'h10);
+      wait_cycles(6);
+      check(axi_irq === 1'b1, "no interrupt for the end of a run with an AXI reset");
+      reg_write(16'h0108, 32'h10);
+
+      // tap_trst_n alone: the run goes on and sets bit 4 at its end
+      note("TAP reset during BIST");
+      bist_start();
+      wait_cycles(600);
+      set_resets(1'b1, 1'b1, 1'b0);
+      #(37.0);
+      set_resets(1'b1, 1'b1, 1'b1);
+      u_tap.idle(1);
+      u_tap.dr_scan(32, 64'h0, out);
+      check_idcode(out[31:0], "first scan after tap_trst_n");
+      expect_reg(16'h0140, 32'h0100_0000, 32'h0100_0000, "BIST_STATUS running after the TAP reset");
+      bist_wait_end("after a TAP reset");
+      model.bist_finished();
+      expect_irq(5'h10, "after a run with a TAP reset");
+      check(axi_irq === 1'b1, "no interrupt for the end of a run with a TAP reset");
+      mbist_instruction();
+
+      // the last cycle of the run by BIST_STATUS, then the W1C of bit 4 before it, in it and after it
+      // the reads span a few cycles on both sides of the nominal offset, since simulators can differ by a cycle in
+      // where the bench sees vs_ready_o fall
+      note("W1C at the end of the run");
+      bist_probes(0, '{BIST_LAST_OFFSET - 2, BIST_LAST_OFFSET - 1, BIST_LAST_OFFSET, BIST_LAST_OFFSET + 1,
+                       BIST_LAST_OFFSET + 2}, values);
+      last = -1;
+      foreach (values[i]) begin
+        if (values[i] && (i + 1 == values.size() || !values[i + 1])) begin
+          check(last < 0, $sformatf("BIST_STATUS bit 24 falls twice around offset %0d", BIST_LAST_OFFSET));
+          last = BIST_LAST_OFFSET - 2 + i;
+        end
+      end
+      check(values[0] == 1'b1 && values[values.size() - 1] == 1'b0 && last >= 0,
+            $sformatf("BIST_STATUS bit 24 reads %p at offsets %0d to %0d, with no single fall", values,
+                      BIST_LAST_OFFSET - 2, BIST_LAST_OFFSET + 2));
+      note($sformatf("last cycle of the run at offset %0d", last));
+      bist_probes(1, '{last - 1, last, last + 1}, values);
+      check(values[0] == 1'b1, "IRQ_STATUS bit 4 clear after a W1C a cycle before the end of the run");
+      check(values[1] == 1'b1, "IRQ_STATUS bit 4 clear after a W1C in the last cycle of the run");
+      check(values[2] == 1'b0, "IRQ_STATUS bit 4 set after a W1C a cycle after the end of the run");
+      expect_irq(model.irq_status, "after the probes");
+      check(axi_irq === model.irq(), "axi_irq_o differs from the model after the probes");
+      reg_write(16'h0108, 32'h10);
+      expect_irq(5'h00, "at the end");
+    endtask
+
     task automatic run_test(string name);
       case (name)
         "workload": run_workload();
@@ -3330,10 +3980,18 @@
         "fails":    run_fails();
         "log":      run_log();
         "resets":   run_resets();
-        "refuse":   run_refuse();
-        "regs":     run_regs();
+        "refuse":   begin
+          run_refuse();
+          run_bist_irq();
+        end
+        "regs":     begin
+          run_regs();
+          run_rearm();
+        end
         "strobes":  run_strobes();
         "bist_fault": run_bist_fault();
+        "rearm":    run_rearm();
+        "bist_irq": run_bist_irq();
         "long_fails": run_long_fails();
         "long_drops": run_long_drops();
         "preload_compares": run_preload_compares();
diff -ruN base/model/tseq_model_pkg.sv new/model/tseq_model_pkg.sv
--- a/model/tseq_model_pkg.sv
+++ b/model/tseq_model_pkg.sv
@@ -458,6 +458,8 @@
     function void arm();
       state = ST_ARMED;
       done = 0;
+      underrun = 0;
+      lock_lost = 0;
     endfunction
 
     function void disarm();
@@ -783,12 +785,15 @@
     bit          released;
     bit          done_pending;
     bit          done_seen;
-    logic [3:0]  irq_status;
+    logic [4:0]  irq_status;
+    logic [4:0]  irq_enable;
+    bit          error_before [SLICES];
 
     function new();
       for (int k = 0; k < SLICES; k++) begin
         slice[k] = new(k);
       end
+      irq_enable = '0;
       reset();
     endfunction
 
@@ -804,6 +809,7 @@
         credit_back[k].delete();
         credit_time[k].delete();
         lock_cycle[k] = -1;
+        error_before[k] = 0;
         period_made[k].delete();
         handed_made[k].delete();
         made_all[k].delete();
@@ -890,12 +896,25 @@
         end
       end
 
+      check_errors();
       check_done();
       if (hold > 0) begin
         hold--;
       end
     endfunction
 
+    // IRQ_STATUS bit 1 on a rise of a slice's underrun or lock-lost flag, counted while the slice is enabled
+    function void check_errors();
+      bit error;
+      for (int k = 0; k < SLICES; k++) begin
+        error = slice[k].underrun || slice[k].lock_lost;
+        if (error && !error_before[k] && enable[k]) begin
+          irq_status[1] = 1;
+        end
+        error_before[k] = error;
+      end
+    endfunction
+
     function bit done_condition();
       bit all_done;
       all_done = enable != 0;
@@ -940,15 +959,35 @@
       end
     endfunction
 
+    // BIST events, as the bench sees them
+    function void bist_refused();
+      irq_status[2] = 1;
+    endfunction
+
+    function void bist_finished();
+      irq_status[4] = 1;
+    endfunction
+
+    // the AXI reset clears IRQ_ENABLE and nothing in the core
+    function void axi_reset();
+      irq_enable = '0;
+    endfunction
+
+    function bit irq();
+      return (irq_status & irq_enable) != 0;
+    endfunction
+
     // register writes of the top and the slices, by byte address
     function void write(int address, logic [31:0] data);
-      if (address == 'h0100) begin
+      if (address == 'h0008) begin
+        irq_enable = data[4:0];
+      end else if (address == 'h0100) begin
         enable = data[3:0];
         for (int k = 0; k < SLICES; k++) begin
           slice[k].enabled = enable[k];
         end
       end else if (address == 'h0108) begin
-        irq_status &= ~data[3:0];
+        irq_status &= ~data[4:0];
       end else if (address == 'h0110) begin
         if (data[0]) begin
           release_log();
