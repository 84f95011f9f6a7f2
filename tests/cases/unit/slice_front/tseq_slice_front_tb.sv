`timescale 1ns / 1ps

module tseq_slice_front_tb;

  localparam int EDGES = 4600;
  localparam int WINDOWS = 4440;
  localparam real LAUNCH = 0.2;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [127:0] pe_data = '0;
  logic [7:0]   pe_dclk = '0;
  logic [1:0]   res_valid;
  logic [31:0]  res_word0;
  logic [31:0]  res_word1;
  logic         res_locked;
  logic         loop_locked;
  logic         loop_lost;
  logic         slip_zero;
  logic         slip_two;
  logic [31:0]  loop_status;
  logic [31:0]  loop_rate = 32'h0000_0800;
  bit           acquire;

  always #0.5 clk = ~clk;

  tseq_slice_front #(
    .HISTORY_DEPTH (3)
  ) dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pe_data_i     (pe_data),
    .pe_dclk_i     (pe_dclk),
    .loop_cfg_i    (32'h0051_4808),
    .loop_rate_i   (loop_rate),
    .strobe_cfg_i  (32'h0000_0502),
    .deskew_i      (64'd0),
    .scan_en_i     (1'b0),
    .res_valid_o   (res_valid),
    .res_word0_o   (res_word0),
    .res_word1_o   (res_word1),
    .res_locked_o  (res_locked),
    .loop_locked_o (loop_locked),
    .loop_lost_o   (loop_lost),
    .slip_zero_o   (slip_zero),
    .slip_two_o    (slip_two),
    .loop_status_o (loop_status)
  );

  // dut clock: edge j at edge_time[j], high for half its period, data j launched shortly after
  real edge_time [EDGES+1];
  bit  skipped [EDGES];

  function automatic real period_of(int j);
    if (acquire) return 7.5;
    if (j >= 400 && j < 408) return 8.5;
    if (j == 699) return 6.0;
    if (j == 899) return 10.0;
    if (j >= 1000 && j < 3000) return 8.0 - 0.4 * (j - 1000) / 2000.0;
    if (j >= 3000 && j < 4500) return 7.6 + 0.8 * (j - 3000) / 1500.0;
    return 8.0;
  endfunction

  function automatic int window_of(real t);
    return int'($floor(t)) / 8;
  endfunction

  // the window in which a skipped edge of a steady 8.0-sample clock is flagged
  function automatic int flagged_window(int j);
    int first_high;
    first_high = int'($ceil(edge_time[j]));
    return (first_high % 8 < 4) ? first_high / 8 : first_high / 8 + 1;
  endfunction

  int errors = 0;
  int clock_edge = 0;
  int data_edge = -1;
  int lock_falls [2];
  int quiet_first [3];
  int quiet_last [3];
  int expected = -1;
  int strobed = 0;
  int zero_windows = 0;
  int two_windows = 0;

  task automatic drive_window(int n);
    for (int s = 0; s < 8; s++) begin
      real t;
      t = 8.0 * n + s;
      while (edge_time[clock_edge + 1] <= t) clock_edge++;
      while (edge_time[data_edge + 1] + LAUNCH <= t) data_edge++;
      pe_dclk[s] = t >= edge_time[clock_edge] && !skipped[clock_edge]
                   && t < edge_time[clock_edge] + 0.5 * (edge_time[clock_edge + 1] - edge_time[clock_edge]);
      for (int p = 0; p < 16; p++) begin
        pe_data[8*p+s] = data_edge >= 0 && data_edge[p];
      end
    end
  endtask

  function automatic bit quiet(int n);
    for (int k = 0; k < 3; k++) begin
      if (n >= quiet_first[k] && n <= quiet_last[k]) return 1'b1;
    end
    return 1'b0;
  endfunction

  // every dut cycle once, in order, with its own data
  task automatic check_lane(int n, int lane, logic [31:0] word);
    logic [15:0] value;
    logic [15:0] value_b;
    for (int p = 0; p < 16; p++) begin
      value[p] = word[2*p];
      value_b[p] = word[2*p+1];
    end
    if (expected < 0) begin
      expected = value;
    end else begin
      expected = (expected + 1) % 65536;
    end
    if ((value != expected[15:0] || value_b != expected[15:0]) && !quiet(n)) begin
      $error("window %0d lane %0d: strobes %h and %h, dut cycle %0d expected", n, lane, value, value_b, expected);
      errors++;
    end
    strobed++;
  endtask

  // The second run starts at a phase that once trapped acquisition in a two-window limit cycle.
  initial begin
    acquire = $test$plusargs("acquire");
    if (acquire) begin
      loop_rate = 32'h0000_0780;
    end
    edge_time[0] = acquire ? 2.7 : 0.3;
    for (int j = 0; j < EDGES; j++) begin
      edge_time[j+1] = edge_time[j] + period_of(j);
      skipped[j] = !acquire && (j == 300 || j == 600);
    end
    lock_falls[0] = flagged_window(300) + 4;
    lock_falls[1] = flagged_window(600) + 4;
    // windows whose strobes may leave the eye: the drift to a new phase and the two steps
    quiet_first[0] = window_of(edge_time[400]) - 1;
    quiet_last[0] = window_of(edge_time[408]) + 6;
    quiet_first[1] = window_of(edge_time[700]) - 1;
    quiet_last[1] = window_of(edge_time[700]) + 6;
    quiet_first[2] = window_of(edge_time[900]) - 1;
    quiet_last[2] = window_of(edge_time[900]) + 6;

    repeat (4) @(negedge clk);
    for (int cycle = 0; cycle < (acquire ? 800 : WINDOWS); cycle++) begin
      // outputs of this cycle
      if ($isunknown({res_valid, res_word0, res_word1, res_locked, loop_locked, loop_lost, slip_zero, slip_two, loop_status})) begin
        $error("cycle %0d: unknown output", cycle);
        errors++;
      end
      if (acquire && cycle >= 100 && !loop_locked) begin
        $error("cycle %0d: not locked", cycle);
        errors++;
      end
      if (!acquire && cycle >= 20) begin
        if (cycle == lock_falls[0] - 1 || cycle == lock_falls[1] - 1) begin
          if (!loop_locked) begin
            $error("cycle %0d: lock fell early", cycle);
            errors++;
          end
        end else if (cycle == lock_falls[0] || cycle == lock_falls[1]) begin
          if (loop_locked) begin
            $error("cycle %0d: lock did not fall after the missing edge", cycle);
            errors++;
          end
        end else if (!(cycle > lock_falls[0] && cycle < lock_falls[0] + 20) && !(cycle > lock_falls[1] && cycle < lock_falls[1] + 20)) begin
          if (!loop_locked) begin
            $error("cycle %0d: lock lost", cycle);
            errors++;
          end
        end
        if (loop_lost != (cycle == lock_falls[0] + 2 || cycle == lock_falls[1] + 2)) begin
          $error("cycle %0d: loop_lost_o %b", cycle, loop_lost);
          errors++;
        end
      end
      if (!res_valid[0] && res_word0 != 32'd0 || !res_valid[1] && res_word1 != 32'd0) begin
        $error("cycle %0d: word of an empty lane is not 0", cycle);
        errors++;
      end
      if (res_locked) begin
        if (res_valid[0]) check_lane(cycle - 6, 0, res_word0);
        if (res_valid[1]) check_lane(cycle - 6, 1, res_word1);
      end else begin
        expected = -1;
      end
      zero_windows += int'(slip_zero);
      two_windows += int'(slip_two);

      // samples of window cycle
      drive_window(cycle);
      rst_n = 1'b1;
      @(negedge clk);
    end

    if (acquire) begin
      if (two_windows == 0) begin
        $error("no windows with two edges at 7.5 samples");
        errors++;
      end
    end else if (zero_windows == 0 || two_windows == 0) begin
      $error("no slips seen: %0d windows with no edge, %0d with two", zero_windows, two_windows);
      errors++;
    end
    // the ramp ends near 8.39 samples (0x865)
    if (!acquire && loop_status[11:0] < 12'h865 - 12'd26 || loop_status[11:0] > 12'h865 + 12'd26) begin
      $error("rate word %h at the end of the ramp", loop_status[11:0]);
      errors++;
    end
    $display("strobed %0d dut cycles, %0d windows with no edge, %0d with two, final rate %h",
             strobed, zero_windows, two_windows, loop_status[11:0]);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
