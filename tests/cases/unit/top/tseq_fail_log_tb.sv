module tseq_fail_log_tb;

  localparam int CLK_HALF = 556;

  logic         clk = 1'b1;
  logic         rst_n = 1'b0;

  always #(CLK_HALF) clk = ~clk;

  // what the slice port registers would hold
  logic [1:0]   flog_valid [4];
  logic [61:0]  flog_rec0 [4];
  logic [61:0]  flog_rec1 [4];
  logic [3:0]   enable = 4'hF;
  logic [3:0]   done = 4'h0;
  logic         release_pulse = 1'b0;
  logic         read = 1'b0;
  logic [7:0]   read_addr = '0;

  logic [3:0]   nonempty;
  logic [247:0] head;
  logic [7:0]   queue_drop;
  logic [3:0]   grant;
  logic         rec_valid;
  logic [63:0]  rec_data;
  logic         swap;
  logic         pending;
  logic         released;
  logic         publish;
  logic [8:0]   count;
  logic [127:0] drop;
  logic         logging_empty;
  logic         drop_event;
  logic [63:0]  read_data;
  logic [63:0]  unused_rdata_a;
  logic [63:0]  unused_rdata_b;
  logic         log_idle;
  logic [3:0]   flog_busy;

  for (genvar k = 0; k < 4; k++) begin : g_queue
    tseq_record_queue u_queue (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en_i (1'b0),
      .valid_i   (flog_valid[k]),
      .rec0_i    (flog_rec0[k]),
      .rec1_i    (flog_rec1[k]),
      .drop_o    (queue_drop[2*k +: 2]),
      .pop_i     (grant[k]),
      .nonempty_o(nonempty[k]),
      .head_o    (head[62*k +: 62])
    );

    assign flog_busy[k] = nonempty[k] | (|flog_valid[k]);
  end

  tseq_log_merge u_merge (
    .clk        (clk),
    .rst_n      (rst_n),
    .request_i  (nonempty),
    .head_i     (head),
    .grant_o    (grant),
    .rec_valid_o(rec_valid),
    .rec_data_o (rec_data)
  );

  tseq_log u_log (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en_i      (1'b0),
    .rec_valid_i    (rec_valid),
    .rec_data_i     (rec_data),
    .queue_drop_i   (queue_drop),
    .swap_i         (swap),
    .publish_o      (publish),
    .count_o        (count),
    .drop_o         (drop),
    .logging_empty_o(logging_empty),
    .drop_event_o   (drop_event),
    .read_i         (read),
    .read_addr_i    (read_addr),
    .read_data_o    (read_data),
    .bist_run_i     (1'b0),
    .bist_ce_i      (1'b0),
    .bist_we_i      (1'b0),
    .bist_addr_i    (8'd0),
    .bist_data_i    (1'b0),
    .bist_rdata_a_o (unused_rdata_a),
    .bist_rdata_b_o (unused_rdata_b)
  );

  assign log_idle = ~(|flog_busy) & ~rec_valid;

  tseq_pattern_done u_done (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable_i  (enable),
    .done_i    (done),
    .log_idle_i(log_idle),
    .release_i (release_pulse),
    .swap_o    (swap),
    .pending_o (pending),
    .released_o(released)
  );

  int errors = 0;
  longint cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic check(input string what, input longint got, input longint want);
    if (got != want) begin
      $display("FAIL %s: got %0d, want %0d at cycle %0d", what, got, want, cycle);
      errors++;
    end
  endtask

  // records offered per slice since the last swap, by vector index
  int made [4];
  int index [4];
  int swaps = 0;

  always @(posedge clk) begin
    if (rst_n && swap) begin
      swaps++;
    end
  end

  task automatic clear_made();
    for (int k = 0; k < 4; k++) begin
      made[k] = 0;
    end
  endtask

  // one cycle of records: lanes is a count per slice (0 to 2)
  task automatic offer(input int lanes [4]);
    @(negedge clk);
    for (int k = 0; k < 4; k++) begin
      flog_valid[k] = 2'(lanes[k] == 2 ? 3 : lanes[k]);
      flog_rec0[k] = {1'b0, 29'(index[k]), 32'(index[k] * 7 + k)};
      if (lanes[k] == 2) begin
        flog_rec1[k] = {1'b1, 29'(index[k] + 1), 32'((index[k] + 1) * 7 + k)};
      end
      index[k] += lanes[k];
      made[k] += lanes[k];
    end
  endtask

  task automatic quiet();
    @(negedge clk);
    for (int k = 0; k < 4; k++) begin
      flog_valid[k] = 2'b00;
    end
  endtask

  task automatic finish_pattern();
    quiet();
    done = 4'hF;
    repeat (2) @(negedge clk);
  endtask

  task automatic arm();
    done = 4'h0;
    repeat (2) @(negedge clk);
  endtask

  task automatic release_bank();
    @(negedge clk);
    release_pulse = 1'b1;
    @(negedge clk);
    release_pulse = 1'b0;
  endtask

  // reads every record of the handed-over bank and checks counts and order
  task automatic check_log(input string what);
    int logged [4];
    int last [4];
    for (int k = 0; k < 4; k++) begin
      logged[k] = 0;
      last[k] = -1;
    end
    for (int i = 0; i < int'(count); i++) begin
      @(negedge clk);
      read = 1'b1;
      read_addr = 8'(i);
      @(negedge clk);
      read = 1'b0;
      begin
        int slice;
        int vector;
        slice = int'(read_data[63:62]);
        vector = int'(read_data[60:32]);
        if (vector <= last[slice] || read_data[31:0] != 32'(vector * 7 + slice)) begin
          $display("FAIL %s: record %0d is %h", what, i, read_data);
          errors++;
        end
        last[slice] = vector;
        logged[slice]++;
      end
    end
    for (int k = 0; k < 4; k++) begin
      check({what, ": logged and dropped"}, logged[k] + int'(drop[32*k +: 32]), made[k]);
    end
  endtask

  int two [4] = '{2, 2, 2, 2};
  int one_slice [4] = '{1, 0, 0, 0};
  int other_slice [4] = '{0, 1, 0, 0};
  int count_before;
  int swaps_before;

  initial begin
    for (int k = 0; k < 4; k++) begin
      flog_valid[k] = 2'b00;
      flog_rec0[k] = '0;
      flog_rec1[k] = '0;
      index[k] = 0;
    end
    clear_made();
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    check("released after reset", released, 1);
    check("count after reset", count, 0);

    // eight records a cycle: every record is logged or counted as dropped
    for (int t = 0; t < 100; t++) begin
      offer(two);
    end
    finish_pattern();
    while (!publish) @(negedge clk);
    @(negedge clk);
    check("swaps after the burst", swaps, 1);
    check("bank not released after swap", released, 0);
    check_log("burst");
    $display("burst: %0d of 800 records logged", count);

    // a second pattern done waits for the release, and a third merges into it
    count_before = int'(count);
    clear_made();
    arm();
    for (int t = 0; t < 10; t++) begin
      offer(one_slice);
    end
    finish_pattern();
    repeat (10) @(negedge clk);
    check("pending", pending, 1);
    check("no swap while not released", swaps, 1);
    check("count held", count, count_before);
    arm();
    for (int t = 0; t < 5; t++) begin
      offer(other_slice);
    end
    finish_pattern();
    repeat (10) @(negedge clk);
    check("still one pending swap", swaps, 1);
    release_bank();
    @(negedge clk);
    check("swap after the release", swaps, 2);
    check("pending cleared", pending, 0);
    while (!publish) @(negedge clk);
    @(negedge clk);
    check_log("held");
    check("held count", count, 15);

    // a release in the cycle of the rising edge swaps in the next cycle
    clear_made();
    arm();
    index[0] = 0;
    for (int t = 0; t < 3; t++) begin
      offer(one_slice);
    end
    quiet();
    done = 4'hF;
    while (!(u_done.finished_q && !u_done.finished_prev_q)) @(negedge clk);
    swaps_before = swaps;
    release_pulse = 1'b1;
    @(negedge clk);
    release_pulse = 1'b0;
    check("no swap in the release cycle", swaps, swaps_before);
    check("pending after release with the edge", pending, 1);
    @(negedge clk);
    check("swap one cycle later", swaps, swaps_before + 1);
    check("three records", count, 3);

    // a read in the swap cycle returns the bank handed over before the swap
    release_bank();
    clear_made();
    arm();
    index[0] = 0;
    index[1] = 0;
    for (int t = 0; t < 3; t++) begin
      offer(other_slice);
    end
    quiet();
    done = 4'hF;
    while (!swap) @(negedge clk);
    read = 1'b1;
    read_addr = 8'd2;
    @(negedge clk);
    read = 1'b0;
    check("read in the swap cycle: old bank", read_data[60:32], 2);
    check("read in the swap cycle: old bank, slice", read_data[63:62], 0);
    read = 1'b1;
    read_addr = 8'd2;
    @(negedge clk);
    read = 1'b0;
    check("read after the swap: new bank, slice", read_data[63:62], 1);
    check("read after the swap: new bank, index", read_data[60:32], 2);
    check("read after the swap: new bank, fails", read_data[31:0], 15);

    // a full bank drops the rest and counts it
    release_bank();
    clear_made();
    arm();
    for (int t = 0; t < 300; t++) begin
      offer(one_slice);
    end
    finish_pattern();
    while (!publish) @(negedge clk);
    @(negedge clk);
    check("full bank count", count, 256);
    check("full bank drops", drop[31:0], 44);
    check("other slices drop nothing", drop[127:32], 0);

    if (errors == 0) begin
      $display("PASS tseq_fail_log_tb");
    end else begin
      $display("FAIL tseq_fail_log_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #1ms;
    $display("FAIL tseq_fail_log_tb: watchdog");
    $finish;
  end

endmodule
