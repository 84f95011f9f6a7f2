diff -ruN a/rtl/common/tseq_pkg.sv b/rtl/common/tseq_pkg.sv
--- a/rtl/common/tseq_pkg.sv
+++ b/rtl/common/tseq_pkg.sv
@@ -11,7 +11,7 @@
   localparam logic [7:0] REG_SCRATCH       = 8'h04;
   localparam logic [7:0] REG_IRQ_ENABLE    = 8'h08;
   localparam logic [7:0] REG_BRIDGE_STATUS = 8'h0C;
-  localparam logic [31:0] ID_VALUE         = 32'h7E51_0100;
+  localparam logic [31:0] ID_VALUE         = 32'h7E51_0101;
 
   // top core registers
   localparam logic [15:0] REG_CTRL         = 16'h0100;
@@ -40,6 +40,7 @@
   localparam logic [7:0] SREG_SLIP_COUNT    = 8'h30;
   localparam logic [7:0] SREG_RECORD_COUNT  = 8'h34;
   localparam logic [7:0] SREG_VECTOR_INDEX  = 8'h38;
+  localparam logic [7:0] SREG_LOCK_STATS    = 8'h3C;
   localparam logic [7:0] SREG_FAIL_COUNT0   = 8'h40;
 
   // sizes
@@ -64,6 +65,10 @@
   localparam logic [3:0] IR_MBIST  = 4'b1000;
   localparam logic [3:0] IR_SCAN   = 4'b1001;
   localparam logic [3:0] IR_BYPASS = 4'b1111;
-  localparam logic [31:0] IDCODE_VALUE = 32'h17E5_1001;
+  // the manufacturer field is set at chip integration
+  localparam logic [3:0]  IDCODE_VERSION      = 4'h2;
+  localparam logic [15:0] IDCODE_PART         = 16'h7E51;
+  localparam logic [10:0] IDCODE_MANUFACTURER = 11'h000;
+  localparam logic [31:0] IDCODE_VALUE        = {IDCODE_VERSION, IDCODE_PART, IDCODE_MANUFACTURER, 1'b1};
 
 endpackage
diff -ruN a/rtl/slice/tseq_lock_stats.sv b/rtl/slice/tseq_lock_stats.sv
--- a/rtl/slice/tseq_lock_stats.sv
+++ b/rtl/slice/tseq_lock_stats.sv
@@ -0,0 +1,55 @@
+module tseq_lock_stats (
+  input  logic        clk,
+  input  logic        rst_n,
+
+  input  logic        locked_i,
+  input  logic [1:0]  state_i,
+  input  logic        clear_i,
+
+  output logic [31:0] stats_o
+);
+
+  logic        locked_before;
+  logic        running_before;
+  logic [15:0] losses;
+  logic [15:0] accepted;
+
+  // the lock and the state of the same window, both as the pointer sees them
+  logic active;
+  logic running;
+  logic lock_fall;
+  logic run_entry;
+
+  assign active    = (state_i == tseq_pkg::ST_ARMED) || (state_i == tseq_pkg::ST_RUN);
+  assign running   = state_i == tseq_pkg::ST_RUN;
+  assign lock_fall = active & locked_before & ~locked_i;
+  assign run_entry = running & ~running_before;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      locked_before  <= 1'b0;
+      running_before <= 1'b0;
+    end else begin
+      locked_before  <= locked_i;
+      running_before <= running;
+    end
+  end
+
+  // saturating counts, the clear wins over an event in the same window
+  always_ff @(posedge clk) begin
+    if (!rst_n || clear_i) begin
+      losses <= 16'd0;
+      accepted <= 16'd0;
+    end else begin
+      if (lock_fall && losses != 16'hFFFF) begin
+        losses <= losses + 16'd1;
+      end
+      if (run_entry && accepted != 16'hFFFF) begin
+        accepted <= accepted + 16'd1;
+      end
+    end
+  end
+
+  assign stats_o = {accepted, losses};
+
+endmodule
diff -ruN a/rtl/slice/tseq_slice.sv b/rtl/slice/tseq_slice.sv
--- a/rtl/slice/tseq_slice.sv
+++ b/rtl/slice/tseq_slice.sv
@@ -77,6 +77,7 @@
   logic [31:0]  record_count;
   logic [28:0]  vector_index;
   logic [511:0] fail_count;
+  logic [31:0]  lock_stats;
 
   // front to back
   logic [1:0]   res_valid;
@@ -165,6 +166,7 @@
     .record_count_o   (record_count),
     .vector_index_o   (vector_index),
     .fail_count_o     (fail_count),
+    .lock_stats_o     (lock_stats),
     .bist_active_i    (bist_active),
     .bist_wr_en_i     (bist_wr_en),
     .bist_wr_addr_i   (bist_wr_addr),
@@ -208,7 +210,8 @@
     .slip_count_i     (slip_count),
     .record_count_i   (record_count),
     .vector_index_i   (vector_index),
-    .fail_count_i     (fail_count)
+    .fail_count_i     (fail_count),
+    .lock_stats_i     (lock_stats)
   );
 
   tseq_slice_bist u_bist (
diff -ruN a/rtl/slice/tseq_slice_back.sv b/rtl/slice/tseq_slice_back.sv
--- a/rtl/slice/tseq_slice_back.sv
+++ b/rtl/slice/tseq_slice_back.sv
@@ -47,6 +47,7 @@
   output logic [31:0]  record_count_o,
   output logic [28:0]  vector_index_o,
   output logic [511:0] fail_count_o,
+  output logic [31:0]  lock_stats_o,
 
   input  logic         bist_active_i,
   input  logic         bist_wr_en_i,
@@ -210,6 +211,15 @@
     .record_count_o (record_count_o)
   );
 
+  tseq_lock_stats u_lock_stats (
+    .clk     (clk),
+    .rst_n   (rst_n),
+    .locked_i(match_locked),
+    .state_i (state_o),
+    .clear_i (clear_counts_i),
+    .stats_o (lock_stats_o)
+  );
+
   // south port flops
   always_ff @(posedge clk) begin
     if (!rst_n) begin
diff -ruN a/rtl/slice/tseq_slice_regs.sv b/rtl/slice/tseq_slice_regs.sv
--- a/rtl/slice/tseq_slice_regs.sv
+++ b/rtl/slice/tseq_slice_regs.sv
@@ -34,7 +34,8 @@
   input  logic [31:0]  slip_count_i,
   input  logic [31:0]  record_count_i,
   input  logic [28:0]  vector_index_i,
-  input  logic [511:0] fail_count_i
+  input  logic [511:0] fail_count_i,
+  input  logic [31:0]  lock_stats_i
 );
 
   // north port flops, low through reset because the top's are
@@ -217,6 +218,7 @@
       tseq_pkg::SREG_SLIP_COUNT[7:2]:    read_data = slip_count_i;
       tseq_pkg::SREG_RECORD_COUNT[7:2]:  read_data = record_count_i;
       tseq_pkg::SREG_VECTOR_INDEX[7:2]:  read_data = {3'b000, vector_index_i};
+      tseq_pkg::SREG_LOCK_STATS[7:2]:    read_data = lock_stats_i;
       default: begin
         if (word[5:4] == 2'b01) begin
           read_data = fail_count_i[32 * word[3:0] +: 32];
