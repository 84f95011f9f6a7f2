module tseq_bist_tb;

  localparam int CLK_HALF = 556;
  localparam int SLICE_CYCLES = 1290;

  logic         clk = 1'b1;
  logic         rst_n = 1'b0;

  always #(CLK_HALF) clk = ~clk;

  logic         start = 1'b0;
  logic         clear = 1'b0;
  logic         allowed = 1'b1;
  logic         hold;
  logic         run;
  logic         engine_start;
  logic         refused;
  logic [26:0]  status;

  logic         stage_done;
  logic [1:0]   stage_fail;
  logic         stage_ce;
  logic         stage_we;
  logic [5:0]   stage_addr;
  logic         stage_data;
  logic [255:0] stage_rdata_a;
  logic [255:0] stage_rdata_b;
  logic         log_done;
  logic [1:0]   log_fail;
  logic         log_ce;
  logic         log_we;
  logic [7:0]   log_addr;
  logic         log_data;
  logic [63:0]  log_rdata_a;
  logic [63:0]  log_rdata_b;

  logic [3:0]   slice_done = 4'h0;
  logic [7:0]   slice_fail = 8'h00;

  // functional side held idle
  logic         unused_write_ok;
  logic         unused_write_ok_next;
  logic         unused_send;
  logic [3:0]   unused_dist_valid;
  logic [255:0] unused_dist_data;
  logic         unused_dist_last;
  logic [7:0]   unused_words;
  logic         unused_empty;
  logic         unused_publish;
  logic [8:0]   unused_count;
  logic [127:0] unused_drop;
  logic         unused_logging_empty;
  logic         unused_drop_event;
  logic [63:0]  unused_read_data;

  tseq_bist_ctrl u_ctrl (
    .clk           (clk),
    .rst_n         (rst_n),
    .start_i       (start),
    .clear_i       (clear),
    .allowed_i     (allowed),
    .hold_o        (hold),
    .run_o         (run),
    .engine_start_o(engine_start),
    .refused_o     (refused),
    .unit_done_i   ({slice_done, log_done, stage_done}),
    .unit_fail_i   ({slice_fail, log_fail, stage_fail}),
    .status_o      (status)
  );

  tseq_bist_engine #(
    .ADDR_BITS(6),
    .DATA_BITS(256)
  ) u_stage_engine (
    .clk       (clk),
    .rst_n     (rst_n),
    .start_i   (engine_start),
    .done_o    (stage_done),
    .fail_o    (stage_fail),
    .mem_ce_o  (stage_ce),
    .mem_we_o  (stage_we),
    .mem_addr_o(stage_addr),
    .mem_data_o(stage_data),
    .rdata_a_i (stage_rdata_a),
    .rdata_b_i (stage_rdata_b)
  );

  tseq_bist_engine #(
    .ADDR_BITS(8),
    .DATA_BITS(64)
  ) u_log_engine (
    .clk       (clk),
    .rst_n     (rst_n),
    .start_i   (engine_start),
    .done_o    (log_done),
    .fail_o    (log_fail),
    .mem_ce_o  (log_ce),
    .mem_we_o  (log_we),
    .mem_addr_o(log_addr),
    .mem_data_o(log_data),
    .rdata_a_i (log_rdata_a),
    .rdata_b_i (log_rdata_b)
  );

  tseq_staging u_staging (
    .clk            (clk),
    .rst_n          (rst_n),
    .word_valid_i   (1'b0),
    .word_data_i    ('0),
    .word_last_i    (1'b0),
    .write_ok_o     (unused_write_ok),
    .write_ok_next_o(unused_write_ok_next),
    .send_ok_i      (1'b0),
    .send_o         (unused_send),
    .send_mask_i    (4'h0),
    .dist_valid_o   (unused_dist_valid),
    .dist_data_o    (unused_dist_data),
    .dist_last_o    (unused_dist_last),
    .words_o        (unused_words),
    .empty_o        (unused_empty),
    .bist_run_i     (run),
    .bist_ce_i      (stage_ce),
    .bist_we_i      (stage_we),
    .bist_addr_i    (stage_addr),
    .bist_data_i    (stage_data),
    .bist_rdata_a_o (stage_rdata_a),
    .bist_rdata_b_o (stage_rdata_b)
  );

  tseq_log u_log (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en_i      (1'b0),
    .rec_valid_i    (1'b0),
    .rec_data_i     ('0),
    .queue_drop_i   (8'h00),
    .swap_i         (1'b0),
    .publish_o      (unused_publish),
    .count_o        (unused_count),
    .drop_o         (unused_drop),
    .logging_empty_o(unused_logging_empty),
    .drop_event_o   (unused_drop_event),
    .read_i         (1'b0),
    .read_addr_i    (8'd0),
    .read_data_o    (unused_read_data),
    .bist_run_i     (run),
    .bist_ce_i      (log_ce),
    .bist_we_i      (log_we),
    .bist_addr_i    (log_addr),
    .bist_data_i    (log_data),
    .bist_rdata_a_o (log_rdata_a),
    .bist_rdata_b_o (log_rdata_b)
  );

  int errors = 0;
  longint cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic check(input string what, input longint got, input longint want);
    if (got != want) begin
      $display("FAIL %s: got %0h, want %0h at cycle %0d", what, got, want, cycle);
      errors++;
    end
  endtask

  // slice engines: start through two port flops, done held from the end of a run until the next start
  logic [3:0] slice_start_q;
  logic [3:0] slice_start_qq;
  int         slice_left [4];
  logic [7:0] slice_bad = 8'h00;

  always @(posedge clk) begin
    slice_start_q <= {4{engine_start}};
    slice_start_qq <= slice_start_q;
    for (int k = 0; k < 4; k++) begin
      if (slice_start_qq[k]) begin
        slice_done[k] <= 1'b0;
        slice_left[k] <= SLICE_CYCLES;
      end else if (slice_left[k] > 1) begin
        slice_left[k] <= slice_left[k] - 1;
      end else if (slice_left[k] == 1) begin
        slice_left[k] <= 0;
        slice_done[k] <= 1'b1;
        slice_fail[2*k +: 2] <= slice_bad[2*k +: 2];
      end
    end
  end

  task automatic request();
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
  endtask

  longint t_start;
  longint t_end;

  initial begin
    for (int k = 0; k < 4; k++) begin
      slice_left[k] = 0;
    end
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    check("status after reset", status, 0);

    // refused start, then cleared
    allowed = 1'b0;
    request();
    @(negedge clk);
    check("refused flag", status[25], 1);
    check("not running after refusal", run, 0);
    @(negedge clk);
    clear = 1'b1;
    @(negedge clk);
    clear = 1'b0;
    check("refused flag cleared", status[25], 0);
    allowed = 1'b1;

    // a full run; the start pulse is in the core in cycle t_start
    @(negedge clk);
    start = 1'b1;
    t_start = cycle;
    @(negedge clk);
    start = 1'b0;
    check("stream held while deciding", hold, 1);
    @(negedge clk);
    check("running", status[24], 1);
    repeat (100) @(negedge clk);
    request();
    @(negedge clk);
    check("start while running refused", status[25], 1);
    check("still running", run, 1);
    while (run) @(negedge clk);
    t_end = cycle;
    check("cycles from the start request to the end", t_end - t_start, 2566);
    check("every macro done", status[23:12], 12'hFFF);
    check("no fails", status[11:0], 0);
    check("refused flag kept until the next accepted start", status[25], 1);
    @(negedge clk);
    check("all passed", status[26], 1);

    // faults in staging bank B, log bank A and slice 2 bank 0
    slice_bad = 8'h10;
    request();
    repeat (70) @(negedge clk);
    u_staging.u_bank_b.u_macro.mem[60][17] = 1'b1;
    repeat (230) @(negedge clk);
    u_log.u_bank_a.u_macro.mem[250][3] = 1'b1;
    while (run) @(negedge clk);
    @(negedge clk);
    check("accepted start clears refused", status[25], 0);
    check("fails of the faulty macros", status[11:0], 12'h106);
    check("every macro done with faults", status[23:12], 12'hFFF);
    check("not all passed", status[26], 0);

    // a clean run clears the fails
    slice_bad = 8'h00;
    request();
    @(negedge clk);
    check("status cleared by the start", status[23:0], 0);
    while (run) @(negedge clk);
    @(negedge clk);
    check("clean run", status[26:0], 27'h4FFF000);

    if (errors == 0) begin
      $display("PASS tseq_bist_tb");
    end else begin
      $display("FAIL tseq_bist_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #1ms;
    $display("FAIL tseq_bist_tb: watchdog");
    $finish;
  end

endmodule
