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
