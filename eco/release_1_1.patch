diff -ruN a/model/tseq_model_pkg.sv b/model/tseq_model_pkg.sv
--- a/model/tseq_model_pkg.sv
+++ b/model/tseq_model_pkg.sv
@@ -370,6 +370,12 @@
     int          fail_count [32];
     int          credits;
 
+    // LOCK_STATS, counted per window with the state that the window meets at the pointer
+    int          lock_losses;
+    int          run_entries;
+    bit          locked_before;
+    bit          running_before;
+
     // locked lanes dropped because the next window found their edge missing
     int          dropped [2];
 
@@ -423,6 +429,8 @@
       vector_index = 0;
       lasts = 0;
       clear_counts();
+      locked_before = 0;
+      running_before = 0;
       credits = 0;
       records.delete();
       cycles.delete();
@@ -443,6 +451,8 @@
       foreach (fail_count[b]) begin
         fail_count[b] = 0;
       end
+      lock_losses = 0;
+      run_entries = 0;
     endfunction
 
     function void arm();
@@ -575,6 +585,8 @@
         slip_two_count++;
       end
 
+      count_lock_stats(entry.locked);
+
       keep = '0;
       for (int lane = 0; lane < entry.lane_count; lane++) begin
         keep[lane] = !entry.drop[lane];
@@ -585,6 +597,20 @@
       compare_window(entry.lane_count, keep, word[0], word[1], entry.locked, entry.lost);
     endfunction
 
+    // a fall of the window's lock bit in ARMED or RUN, and the first window that meets RUN
+    function void count_lock_stats(bit locked);
+      bit running;
+      running = state == ST_RUN;
+      if ((state == ST_ARMED || running) && locked_before && !locked && lock_losses < 65535) begin
+        lock_losses++;
+      end
+      if (running && !running_before && run_entries < 65535) begin
+        run_entries++;
+      end
+      locked_before = locked;
+      running_before = running;
+    endfunction
+
     function bit match_seen(logic [31:0] word);
       logic [15:0] strobe_a_word;
       for (int p = 0; p < PINS; p++) begin
@@ -676,6 +702,10 @@
       return {16'(fail_count[2 * k + 1]), 16'(fail_count[2 * k])};
     endfunction
 
+    function logic [31:0] lock_stats();
+      return {16'(run_entries), 16'(lock_losses)};
+    endfunction
+
     // register writes as the slice window defines them
     function void write(int offset, logic [31:0] data);
       case (offset)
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
diff -ruN a/tb/tseq_tb.sv b/tb/tseq_tb.sv
--- a/tb/tseq_tb.sv
+++ b/tb/tseq_tb.sv
@@ -795,6 +795,7 @@
       expect_reg(slice_reg(k, 'h2C), 32'(slice.compare_count), '1, $sformatf("slice %0d COMPARE_COUNT", k));
       expect_reg(slice_reg(k, 'h34), 32'(slice.record_count), '1, $sformatf("slice %0d RECORD_COUNT", k));
       expect_reg(slice_reg(k, 'h38), 32'(slice.vector_index), '1, $sformatf("slice %0d VECTOR_INDEX", k));
+      check_lock_stats(k);
       expect_reg(slice_reg(k, 'h04), slice.status(), 32'h0003_FF3B, $sformatf("slice %0d SLICE_STATUS", k));
       for (int j = 0; j < 16; j++) begin
         expect_reg(slice_reg(k, 'h40 + 4 * j), slice.fail_count_word(j), '1, $sformatf("slice %0d FAIL_COUNT%0d", k, j));
@@ -963,6 +964,431 @@
       // 7.06 samples in 4.8 format, a DUT clock of 1.02 GHz
     localparam logic [31:0] LOOP_RATE_FAST = 32'h0000_070F;
 
+    // identification of release 1.1
+    localparam logic [15:0] ID_PART = 16'h7E51;
+    localparam logic [7:0]  ID_MAJOR = 8'h01;
+    localparam logic [7:0]  ID_MINOR = 8'h01;
+    localparam logic [3:0]  IDCODE_VERSION = 4'h2;
+    localparam logic [10:0] IDCODE_MANUFACTURER = 11'h000;
+
+    // LOCK_STATS fields
+    localparam int STATS_OFFSET = 'h3C;
+    localparam int STATS_FULL = 65535;
+
+    task automatic check_id();
+      logic [31:0] value;
+      reg_read(16'h0000, value);
+      check(value[31:16] == ID_PART, $sformatf("ID 0x%08h: part number 0x%04h, expected 0x%04h", value, value[31:16],
+                                               ID_PART));
+      check(value[15:8] == ID_MAJOR, $sformatf("ID 0x%08h: major revision %0d, expected %0d", value, value[15:8],
+                                               ID_MAJOR));
+      check(value[7:0] == ID_MINOR, $sformatf("ID 0x%08h: minor revision %0d, expected %0d", value, value[7:0],
+                                              ID_MINOR));
+    endtask
+
+    function automatic void check_idcode(logic [31:0] value, string label);
+      check(value[31:28] == IDCODE_VERSION, $sformatf("%s 0x%08h: version %0d, expected %0d", label, value, value[31:28],
+                                                      IDCODE_VERSION));
+      check(value[27:12] == ID_PART, $sformatf("%s 0x%08h: part number 0x%04h, expected 0x%04h", label, value,
+                                               value[27:12], ID_PART));
+      check(value[11:1] == IDCODE_MANUFACTURER, $sformatf("%s 0x%08h: manufacturer 0x%03h, expected 0x%03h", label, value,
+                                                          value[11:1], IDCODE_MANUFACTURER));
+      check(value[0] == 1'b1, $sformatf("%s 0x%08h: bit 0 clear", label, value));
+    endfunction
+
+    // LOCK_STATS against the model, and the value kept for a later check
+    logic [31:0] stats_read [SLICES];
+    bit          stats_valid [SLICES];
+
+    task automatic check_lock_stats(int k);
+      logic [31:0] value;
+      reg_read(slice_reg(k, STATS_OFFSET), value);
+      check(value == model.slice[k].lock_stats(),
+            $sformatf("slice %0d LOCK_STATS reads 0x%08h, the model counts 0x%08h", k, value, model.slice[k].lock_stats()));
+      stats_read[k] = value;
+      stats_valid[k] = 1;
+    endtask
+
+    task automatic expect_lock_stats(int k, int losses, int entries, string label);
+      logic [31:0] value;
+      reg_read(slice_reg(k, STATS_OFFSET), value);
+      check(int'(value[15:0]) == losses && int'(value[31:16]) == entries,
+            $sformatf("slice %0d %s: LOCK_STATS 0x%08h, %0d lock losses and %0d matches, expected %0d and %0d", k, label,
+                      value, value[15:0], value[31:16], losses, entries));
+      check(value == model.slice[k].lock_stats(),
+            $sformatf("slice %0d %s: LOCK_STATS 0x%08h, the model counts 0x%08h", k, label, value,
+                      model.slice[k].lock_stats()));
+      stats_read[k] = value;
+      stats_valid[k] = 1;
+      note($sformatf("slice %0d LOCK_STATS 0x%08h %s", k, value, label));
+    endtask
+
+    task automatic wait_lock_low(int k, int limit, string label);
+      int waited;
+      waited = 0;
+      while (pe_lock[k] !== 1'b0 && waited < limit) begin
+        @(posedge clk);
+        waited++;
+      end
+      check(pe_lock[k] === 1'b0, $sformatf("slice %0d %s: lock held", k, label));
+      wait_cycles(8);
+    endtask
+
+    // the clock stopped in IDLE: the lock falls and nothing is counted
+    task automatic idle_lock_fall(int k);
+      wait_lock_low(k, 100, "clock stopped in IDLE");
+      check(stats_valid[k], $sformatf("slice %0d: no LOCK_STATS read before the stop", k));
+      expect_lock_stats(k, int'(stats_read[k][15:0]), int'(stats_read[k][31:16]), "after a lock fall in IDLE");
+    endtask
+
+    // the edge after the pattern's last DUT cycle never comes
+    function automatic void stop_after_last(int k, int first_vector);
+      source[k].stop_before(match_at[k] + pattern_length - first_vector + 1);
+    endfunction
+
+    task automatic clean_end_stats(int k, int losses, int entries);
+      wait_lock_low(k, 100, "clock stopped after the last vector");
+      expect_lock_stats(k, losses, entries, "after the clock stopped behind the last vector");
+    endtask
+
+    // exact cycles: the source's windows against the bench's cycle count
+    function automatic real edge_due(int k, longint number);
+      return source[k].edge_time[$] + source[k].period_samples * real'(number - source[k].edge_number[$]);
+    endfunction
+
+    // bench cycle in which the source makes the window that holds sample time at, asked between clock edges
+    function automatic longint window_cycle(int k, real at);
+      return cycle + longint'($floor(at / real'(WINDOW_SAMPLES))) - source[k].sample_index / WINDOW_SAMPLES + 1;
+    endfunction
+
+    // axi_aclk rises at the clk edge that counts this cycle
+    function automatic bit axi_rising(longint at);
+      longint rising;
+      rising = axi_aclk ? cycle : cycle + 1;
+      return (at - rising) % 2 == 0;
+    endfunction
+
+    // The write's address and data go out at the rising edge of axi_aclk that counts cycle launch, so that it
+    // reaches the slice a fixed number of cycles later.
+    task automatic write_at(logic [15:0] address, logic [31:0] data, longint launch);
+      logic [1:0] response;
+      @(negedge clk);
+      check(cycle <= launch - 2 && axi_rising(launch), $sformatf("write at cycle %0d cannot be launched from cycle %0d",
+                                                                launch, cycle));
+      while (cycle < launch - 2) begin
+        @(negedge clk);
+      end
+      u_axi.write(address, data, response);
+      check(response == OKAY, $sformatf("write 0x%04h: response %0d", address, response));
+      model.write(int'(address), data);
+    endtask
+
+    // a stopped clock restarts on its own grid, so the loop relocks without a phase step
+    task automatic restart_in_phase(int k);
+      real at;
+      @(negedge clk);
+      check(source[k].stopped, $sformatf("slice %0d: restart of a running clock", k));
+      at = source[k].edge_time[$];
+      while (at < real'(source[k].sample_index) + 16.0) begin
+        at += source[k].period_samples;
+      end
+      source[k].restart_at(at);
+    endtask
+
+    // the clock stops in place of the numbered edge, and CLEAR_COUNTS goes out at cycle launch
+    task automatic stop_with_clear(int k, longint number, longint launch, output int compares, output logic [31:0] stats);
+      int falls;
+      logic [31:0] value;
+      falls = lock_falls[k];
+      drive_idle_from(k, number);
+      source[k].stop_before(number);
+      write_at(slice_reg(k, 'h00), 32'h4, launch);
+      wait_lock_low(k, 200, "clock stopped in RUN");
+      check(lock_falls[k] == falls + 1, $sformatf("slice %0d: %0d lock falls for one stop", k, lock_falls[k] - falls));
+      reg_read(slice_reg(k, 'h2C), value);
+      compares = int'(value);
+      reg_read(slice_reg(k, STATS_OFFSET), stats);
+      expect_reg(slice_reg(k, 'h04), 32'h21, 32'h27, $sformatf("slice %0d ARMED with lock lost", k));
+    endtask
+
+    // a clear elsewhere brings the model back to the slice's counts, then the slice realigns
+    task automatic realign_after_stop(int k);
+      logic [31:0] value;
+      int resume;
+      reg_write(slice_reg(k, 'h00), 32'h4);
+      expect_lock_stats(k, 0, 0, "after a clear while ARMED");
+      expect_reg(slice_reg(k, 'h2C), 32'h0, '1, $sformatf("slice %0d COMPARE_COUNT after a clear", k));
+      reg_write(slice_reg(k, 'h04), 32'h20);
+      reg_write(16'h0108, 32'h2);
+      reg_read(slice_reg(k, 'h38), value);
+      resume = int'(value[28:0]);
+      check(resume == model.slice[k].vector_index, $sformatf("slice %0d stopped at vector %0d, the model at %0d", k, resume,
+                                                             model.slice[k].vector_index));
+      restart_in_phase(k);
+      wait_lock(4'(1 << k), 400);
+      wait_cycles(20);
+      @(negedge clk);
+      present_match(k, resume);
+    endtask
+
+    // a short pattern, with CLEAR_COUNTS sent a given number of cycles after the window of its match
+    task automatic match_with_clear(int k, int length, longint offset, output int compares,
+                                    output logic [31:0] stats);
+      longint number;
+      longint reference;
+      logic [31:0] value;
+      make_pattern(length, 8);
+      arm_slices(4'(1 << k));
+      push_pattern(0, pattern_length);
+      wait_occupancy(k, pattern_length);
+      @(negedge clk);
+      number = source[k].edges + 24;
+      reference = window_cycle(k, edge_due(k, number));
+      if (!axi_rising(reference + offset)) begin
+        number++;
+        reference++;
+      end
+      drive_pattern(k, number, 0);
+      write_at(slice_reg(k, 'h00), 32'h4, reference + offset);
+      wait_done_irq(3000);
+      wait_cycles(8);
+      reg_read(slice_reg(k, 'h2C), value);
+      compares = int'(value);
+      reg_read(slice_reg(k, STATS_OFFSET), stats);
+      expect_reg(slice_reg(k, 'h38), 32'h0, '1, $sformatf("slice %0d VECTOR_INDEX at the end", k));
+      reg_write(16'h0108, 32'h1);
+      reg_write(16'h0110, 32'h1);
+    endtask
+
+    // Missing edges on a clock that relocks at once, with the match word on every DUT cycle and an empty buffer.
+    // Each missing edge is a lock loss, and while locked the slice enters RUN and underruns in turn. The match word
+    // is taken away before the counts are read, so that they hold still.
+    localparam logic [31:0] LOOP_CFG_FAST_LOCK = 32'h0051_4108;
+
+    int churned;
+
+    task automatic lock_churn(int k, int count, int entries_target = -1);
+      for (int i = 0; i < count; i++) begin
+        longint number;
+        real at;
+        if (entries_target >= 0 && model.slice[k].run_entries >= entries_target) begin
+          break;
+        end
+        @(negedge clk);
+        number = source[k].edges + 2;
+        at = edge_due(k, number);
+        source[k].stop_before(number);
+        source[k].restart_at(at + source[k].period_samples);
+        while (source[k].edges < number + 3) begin
+          @(negedge clk);
+        end
+        churned++;
+      end
+    endtask
+
+    task automatic churn_pause(int k);
+      source[k].idle_word = ~MATCH_VALUE[k];
+      wait_cycles(24);
+    endtask
+
+    task automatic churn_resume(int k);
+      @(negedge clk);
+      source[k].idle_word = MATCH_VALUE[k];
+    endtask
+
+    // LOCK_STATS on slice 0 alone, with a steady clock whose edges fall early in their windows, so that a missing
+    // edge is found in the window that was to carry it
+    task automatic run_lock_stats();
+      int compares;
+      int delta;
+      int offset;
+      longint number;
+      longint reference;
+      logic [31:0] stats;
+
+      note("LOCK_STATS");
+      reset_all();
+      source[0].set_period(8.0);
+      source[0].wander_cycles = 0.0;
+      source[0].phase = 0.92;
+      source[0].idle_word = ~MATCH_VALUE[0];
+      source[0].start();
+      configure_slices(STROBE_MID);
+      reg_write(16'h0100, 32'h1);
+      reg_write(16'h0008, 32'h1);
+      reg_write(slice_reg(0, 'h10), 32'd16);
+      wait_lock(4'h1, 400);
+
+      // a lock fall before any ARM
+      @(negedge clk);
+      source[0].stop_before(source[0].edges + 2);
+      wait_lock_low(0, 100, "clock stopped before ARM");
+      expect_lock_stats(0, 0, 0, "after a lock fall in IDLE before ARM");
+      restart_in_phase(0);
+      wait_lock(4'h1, 400);
+
+      // CLEAR_COUNTS ahead of a lock fall, where COMPARE_COUNT gives the distance in cycles
+      make_pattern(160, 8);
+      arm_slices(4'h1);
+      push_pattern(0, pattern_length);
+      stream_on = 1;
+      wait_occupancy(0, pattern_length);
+      @(negedge clk);
+      present_match(0);
+      wait_cycles(20);
+      @(negedge clk);
+      number = source[0].edges + 24;
+      reference = window_cycle(0, edge_due(0, number));
+      offset = -14;
+      if (!axi_rising(reference + offset)) begin
+        offset++;
+      end
+      stop_with_clear(0, number, reference + offset, compares, stats);
+      note($sformatf("clear launched %0d cycles from the window of the missing edge, %0d compares after it", offset,
+                     compares));
+      check(compares > 0 && compares < 24, $sformatf("%0d compares between a clear and the lock fall", compares));
+      check(stats == 32'h0000_0001, $sformatf("LOCK_STATS 0x%08h after a clear ahead of a lock fall, expected 0x00000001",
+                                              stats));
+      delta = offset + compares;
+      realign_after_stop(0);
+
+      // CLEAR_COUNTS in the cycle of the lock fall, which is also the cycle of the last compare
+      wait_cycles(20);
+      @(negedge clk);
+      number = source[0].edges + 24;
+      reference = window_cycle(0, edge_due(0, number));
+      if (!axi_rising(reference + delta)) begin
+        number++;
+        reference++;
+      end
+      stop_with_clear(0, number, reference + delta, compares, stats);
+      check(compares == 0, $sformatf("%0d compares counted after a clear in the cycle of the lock fall", compares));
+      check(stats == 32'h0, $sformatf("LOCK_STATS 0x%08h after a clear in the cycle of the lock fall, expected 0", stats));
+      realign_after_stop(0);
+      wait_done_irq(3000);
+      check_lock_stats(0);
+      expect_reg(slice_reg(0, 'h2C), 32'(model.slice[0].compare_count), '1, "slice 0 COMPARE_COUNT");
+      reg_write(16'h0108, 32'h1);
+      reg_write(16'h0110, 32'h1);
+
+      // CLEAR_COUNTS after the match, then in the cycle in which RUN is entered, one cycle ahead of the first compare
+      match_with_clear(0, 24, delta + 6, compares, stats);
+      note($sformatf("clear launched %0d cycles from the window of the match, %0d compares after it", delta + 6, compares));
+      check(stats == 32'h0, $sformatf("LOCK_STATS 0x%08h after a clear behind the match, expected 0", stats));
+      check(compares > 0 && compares < 24, $sformatf("%0d compares after a clear behind the match", compares));
+      offset = delta + 6 - (24 - compares);
+      check(offset == delta + 1, $sformatf("a clear ahead of the first compare goes out %0d cycles after the window of %s",
+                                           offset, $sformatf("the match, the lock fall gives %0d", delta + 1)));
+      match_with_clear(0, 24, offset, compares, stats);
+      check(compares == 24, $sformatf("%0d compares after a clear in the cycle of the match", compares));
+      check(stats == 32'h0, $sformatf("LOCK_STATS 0x%08h after a clear in the cycle of the match, expected 0", stats));
+
+      // a clean end: the clock stops behind the last vector, and is found missing in the next window, in IDLE
+      make_pattern(24, 8);
+      arm_slices(4'h1);
+      push_pattern(0, pattern_length);
+      wait_occupancy(0, pattern_length);
+      @(negedge clk);
+      present_match(0);
+      stop_after_last(0, 0);
+      begin
+        real last;
+        longint seen;
+        @(negedge clk);
+        last = edge_due(0, match_at[0] + pattern_length);
+        seen = longint'($ceil(last));
+        check(256 * (WINDOW_SAMPLES * (seen / WINDOW_SAMPLES + 2) - seen) > 3 * 'h800 / 2,
+              "the missing edge after the last vector is not found in the next window");
+      end
+      finish_pattern(4'h1, 0, 3000);
+      clean_end_stats(0, 0, 1);
+
+      // both fields set, then a write and a core reset
+      reg_write(slice_reg(0, 'h00), 32'h1);
+      drive_idle_from(0, source[0].edges);
+      restart_in_phase(0);
+      wait_lock(4'h1, 400);
+      @(negedge clk);
+      source[0].stop_before(source[0].edges + 2);
+      wait_lock_low(0, 100, "clock stopped in ARMED");
+      expect_lock_stats(0, 1, 1, "after a lock fall in ARMED");
+      reg_write(slice_reg(0, STATS_OFFSET), 32'hFFFF_FFFF);
+      expect_lock_stats(0, 1, 1, "after a write of ones");
+      reg_write(slice_reg(0, STATS_OFFSET), 32'h0);
+      expect_lock_stats(0, 1, 1, "after a write of zeros");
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
+      for (int k = 0; k < SLICES; k++) begin
+        expect_lock_stats(k, 0, 0, "after the core reset");
+      end
+
+      // losses in ARMED and entries to RUN, in numbers
+      reg_write(slice_reg(0, 'h08), {16'h0, MATCH_VALUE[0]});
+      reg_write(slice_reg(0, 'h1C), STROBE_MID);
+      reg_write(slice_reg(0, 'h14), LOOP_CFG_FAST_LOCK);
+      reg_write(slice_reg(0, 'h10), 32'h0);
+      reg_write(16'h0100, 32'h1);
+      drive_idle_from(0, source[0].edges);
+      restart_in_phase(0);
+      wait_lock(4'h1, 400);
+      arm_slices(4'h1);
+      churned = 0;
+      churn_resume(0);
+      lock_churn(0, 24);
+      churn_pause(0);
+      expect_lock_stats(0, 24, model.slice[0].run_entries, "after 24 missing edges");
+      check(model.slice[0].run_entries >= 24, $sformatf("only %0d entries to RUN", model.slice[0].run_entries));
+
+      // matches past bit 12
+      churn_resume(0);
+      lock_churn(0, 4096, 4100);
+      churn_pause(0);
+      check(model.slice[0].run_entries > 4096, $sformatf("only %0d entries to RUN", model.slice[0].run_entries));
+      expect_lock_stats(0, churned, model.slice[0].run_entries, $sformatf("after %0d missing edges", churned));
+
+      if ($test$plusargs("saturate")) begin
+        saturate_lock_stats(0);
+      end
+    endtask
+
+    // both fields to 0xFFFF and beyond, which takes about 460,000 cycles
+    task automatic saturate_lock_stats(int k);
+      int limit;
+      limit = 200;
+      void'($value$plusargs("limit_us=%d", limit));
+      if (limit < 800) begin
+        fail($sformatf("+saturate needs +limit_us=800 or more, not %0d", limit));
+        return;
+      end
+      note("saturate");
+      churn_resume(k);
+      lock_churn(k, STATS_FULL, STATS_FULL - 8);
+      churn_pause(k);
+      check(model.slice[k].run_entries < STATS_FULL, "entries to RUN not read below saturation");
+      expect_lock_stats(k, churned, model.slice[k].run_entries, "close to a full match count");
+      churn_resume(k);
+      lock_churn(k, STATS_FULL - 1 - churned);
+      churn_pause(k);
+      expect_lock_stats(k, STATS_FULL - 1, STATS_FULL, "one lock loss short of a full count");
+      churn_resume(k);
+      lock_churn(k, 1);
+      churn_pause(k);
+      expect_lock_stats(k, STATS_FULL, STATS_FULL, "at a full count");
+      churn_resume(k);
+      lock_churn(k, 3);
+      churn_pause(k);
+      expect_lock_stats(k, STATS_FULL, STATS_FULL, "three lock losses after a full count");
+      $display("saturation: %0d missing edges in %0d cycles", churned, cycle);
+    endtask
+
     // a pattern's common end: interrupt, slices, log, release
     task automatic finish_pattern(logic [3:0] which, bit drops_allowed, int limit);
       logic [31:0] value;
@@ -1113,7 +1539,7 @@
       set_resets(1'b1, 1'b1, 1'b1);
       u_tap.idle(1);
       u_tap.dr_scan(32, 64'h0, out);
-      check(out[31:0] == 32'h17E5_1001, $sformatf("IDCODE after tap_trst_n: 0x%08h", out[31:0]));
+      check_idcode(out[31:0], "IDCODE after tap_trst_n");
 
       polls = 0;
       do begin
@@ -1523,6 +1949,7 @@
       source[k].set_period(period_samples);
       @(negedge clk);
       source[k].restart_at(real'(8 * (source[k].sample_index / 8 + 3)) + 2.3);
+      idle_lock_fall(k);
 
       // every vector differs from the one before it, so a compare against the pins of the previous cycle fails
       make_pattern(length, 0);
@@ -1583,6 +2010,7 @@
                                                                 source[k].missing_edge_time, plan.at));
         wait_cycles(40);
         check_stopped(k, missing, label);
+        expect_lock_stats(k, c + 1, c + 1, label);
 
         // the model drops the lane only where the edge is found missing one window late
         check(model.slice[k].dropped[lanes[c]] == dropped + int'(plan.late),
@@ -1604,8 +2032,10 @@
 
       push_pattern(stream_pushed, pattern_length - stream_pushed);
       present_match(k, resume);
+      stop_after_last(k, resume);
       finish_pattern(4'(1 << k), 0, 6000);
       credits_home(4'(1 << k));
+      clean_end_stats(k, samples.size(), samples.size() + 1);
     endtask
 
     // many two-edge windows on three slices; the fourth holds a full buffer and is then disabled
@@ -1922,7 +2352,7 @@
       set_resets(1'b1, 1'b1, 1'b1);
       u_tap.idle(1);
       u_tap.dr_scan(32, 64'h0, out);
-      check(out[31:0] == 32'h17E5_1001, $sformatf("first scan after tap_trst_n: 0x%08h", out[31:0]));
+      check_idcode(out[31:0], "first scan after tap_trst_n");
       u_tap.ir_scan(4'b1001, ir);
       u_tap.dr_scan(1, 64'h0, out);
       check(out[0] == 1'b0, "scan_mode set after the TAP reset");
@@ -2030,7 +2460,7 @@
       logic [63:0] out;
 
       reset_all();
-      expect_reg(16'h0000, 32'h7E51_0100, '1, "ID");
+      check_id();
       expect_reg(16'h0004, 32'h0, '1, "SCRATCH reset");
       reg_write(16'h0004, 32'hDEAD_BEEF);
       expect_reg(16'h0004, 32'hDEAD_BEEF, '1, "SCRATCH");
@@ -2058,7 +2488,7 @@
         expect_reg(slice_reg(k, 'h2C), 32'h0, '1, "COMPARE_COUNT reset");
         expect_reg(slice_reg(k, 'h34), 32'h0, '1, "RECORD_COUNT reset");
         expect_reg(slice_reg(k, 'h38), 32'h0, '1, "VECTOR_INDEX reset");
-        expect_reg(slice_reg(k, 'h3C), 32'h0, '1, "unused slice offset");
+        expect_reg(slice_reg(k, 'h3C), 32'h0, '1, "LOCK_STATS reset");
         expect_reg(slice_reg(k, 'h80), 32'h0, '1, "unused slice offset above the counters");
       end
 
@@ -2078,7 +2508,7 @@
         expect_reg(slice_reg(k, 'h10), 32'h0000_0100 - k, 32'h1FF, "START_LEVEL");
         expect_reg(slice_reg(k, 'h20), 32'h1234_5678 + k, '1, "DESKEW_LO");
         expect_reg(slice_reg(k, 'h24), 32'h8765_4321 - k, '1, "DESKEW_HI");
-        expect_reg(slice_reg(k, 'h3C), 32'h0, '1, "unused slice offset after a write");
+        expect_reg(slice_reg(k, 'h3C), 32'h0, '1, "LOCK_STATS after a write");
         expect_reg(slice_reg(k, 'h2C), 32'h0, '1, "COMPARE_COUNT after a write");
       end
       reg_write(16'h0100, 32'h5);
@@ -2132,7 +2562,7 @@
       // TAP: IDCODE after a reset by TMS, bypass, unlisted codes, the SCAN register
       u_tap.reset_by_tms();
       u_tap.dr_scan(32, 64'h0, out);
-      check(out[31:0] == 32'h17E5_1001, $sformatf("IDCODE 0x%08h", out[31:0]));
+      check_idcode(out[31:0], "IDCODE");
       u_tap.ir_scan(4'b1111, ir);
       check(ir == 4'b0001, $sformatf("IR capture 0b%b", ir));
       u_tap.dr_scan(8, 64'hA5, out);
@@ -2142,7 +2572,7 @@
       check(out[7:0] == 8'h78, $sformatf("unlisted instruction shifted 0x%02h", out[7:0]));
       u_tap.ir_scan(4'b0001, ir);
       u_tap.dr_scan(32, 64'h0, out);
-      check(out[31:0] == 32'h17E5_1001, $sformatf("IDCODE by instruction 0x%08h", out[31:0]));
+      check_idcode(out[31:0], "IDCODE by instruction");
       u_tap.ir_scan(4'b1001, ir);
       u_tap.dr_scan(1, 64'h1, out);
       check(out[0] == 1'b0, "scan_mode captured as 1 after reset");
@@ -2156,6 +2586,7 @@
       for (int k = 0; k < SLICES; k++) begin
         expect_counters_zero(k, "after reset");
       end
+      run_lock_stats();
     endtask
 
     // STROBE_CFG and DESKEW of one of four settings: every pin of every slice meets offsets of 0, 8, 10 and 20
@@ -2432,6 +2863,7 @@
       end
       expect_reg(slice_reg(k, 'h34), 32'h0, '1, $sformatf("slice %0d RECORD_COUNT %s", k, when));
       expect_reg(slice_reg(k, 'h38), 32'h0, '1, $sformatf("slice %0d VECTOR_INDEX %s", k, when));
+      expect_reg(slice_reg(k, 'h3C), 32'h0, '1, $sformatf("slice %0d LOCK_STATS %s", k, when));
       for (int j = 0; j < 16; j++) begin
         expect_reg(slice_reg(k, 'h40 + 4 * j), 32'h0, '1, $sformatf("slice %0d FAIL_COUNT%0d %s", k, j, when));
       end
