`timescale 1ns / 1ps

module tseq_slice_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = ~clk;

  logic [127:0] pe_data = '0;
  logic [7:0]   pe_dclk = '0;
  logic [31:0]  pe_fail;
  logic         pe_lock;
  logic [63:0]  vec_data = '0;
  logic         vec_last = 1'b0;
  logic         vec_valid = 1'b0;
  logic [1:0]   vec_credit;
  logic         cfg_valid = 1'b0;
  logic         cfg_write = 1'b0;
  logic [5:0]   cfg_addr = '0;
  logic [31:0]  cfg_wdata = '0;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;
  logic [1:0]   flog_valid;
  logic [61:0]  flog_rec0;
  logic [61:0]  flog_rec1;
  logic         evt_lock;
  logic         evt_busy;
  logic         evt_done;
  logic         evt_error;
  logic         mbist_start = 1'b0;
  logic         mbist_done;
  logic [1:0]   mbist_fail;
  logic [7:0]   scan_out;

  tseq_slice dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .pe_data_i    (pe_data),
    .pe_dclk_i    (pe_dclk),
    .pe_fail_o    (pe_fail),
    .pe_lock_o    (pe_lock),
    .vec_data_i   (vec_data),
    .vec_last_i   (vec_last),
    .vec_valid_i  (vec_valid),
    .vec_credit_o (vec_credit),
    .cfg_valid_i  (cfg_valid),
    .cfg_write_i  (cfg_write),
    .cfg_addr_i   (cfg_addr),
    .cfg_wdata_i  (cfg_wdata),
    .cfg_ack_o    (cfg_ack),
    .cfg_rdata_o  (cfg_rdata),
    .flog_valid_o (flog_valid),
    .flog_rec0_o  (flog_rec0),
    .flog_rec1_o  (flog_rec1),
    .evt_lock_o   (evt_lock),
    .evt_busy_o   (evt_busy),
    .evt_done_o   (evt_done),
    .evt_error_o  (evt_error),
    .mbist_start_i(mbist_start),
    .mbist_done_o (mbist_done),
    .mbist_fail_o (mbist_fail),
    .scan_mode_i  (1'b0),
    .scan_en_i    (1'b0),
    .scan_in_i    (8'h00),
    .scan_out_o   (scan_out)
  );

  int errors = 0;

  function automatic void check(string what, logic [31:0] got, logic [31:0] want);
    if (got !== want) begin
      errors++;
      $display("ERROR %s: got %h want %h", what, got, want);
    end
  endfunction

  // one access; the answer must come exactly two cycles after the request
  task automatic access(bit write, logic [5:0] word, logic [31:0] data, output logic [31:0] read_data);
    int waited;
    @(negedge clk);
    cfg_valid = 1'b1;
    cfg_write = write;
    cfg_addr = word;
    cfg_wdata = data;
    @(negedge clk);
    cfg_valid = 1'b0;
    cfg_write = 1'b0;
    cfg_wdata = $urandom();
    waited = 1;
    while (!cfg_ack && waited < 8) begin
      @(negedge clk);
      waited++;
    end
    check($sformatf("ack latency of word %0d", word), 32'(waited), 32'd2);
    read_data = cfg_rdata;
    if (write) begin
      check("write answers 0", cfg_rdata, 32'h0);
    end
    @(negedge clk);
    check("ack is one cycle", 32'(cfg_ack), 32'd0);
  endtask

  task automatic write_word(logic [5:0] word, logic [31:0] data);
    logic [31:0] ignored;
    access(1'b1, word, data, ignored);
  endtask

  task automatic expect_word(logic [5:0] word, logic [31:0] want);
    logic [31:0] got;
    access(1'b0, word, 32'h0, got);
    check($sformatf("word %0d", word), got, want);
  endtask

  logic [31:0] value;
  int          cycles;

  // cycle number. Inputs driven at a falling edge belong to the cycle that the
  // next rising edge ends
  int cycle = 0;

  always @(posedge clk) begin
    cycle++;
  end

  // clean 8.0-sample DUT clock, edge at sample 0
  bit          dut_clock = 0;
  int          match_cycle = -1;
  logic [15:0] pin_word;

  always @(negedge clk) begin
    pin_word = cycle == match_cycle ? 16'hBEEF : 16'h1234;
    pe_dclk = dut_clock ? 8'h0F : 8'h00;
    for (int pin = 0; pin < 16; pin++) begin
      pe_data[8 * pin +: 8] = dut_clock ? {8{pin_word[pin]}} : 8'h00;
    end
  end

  // first credit after the watch starts
  int first_credit = -1;

  always @(negedge clk) begin
    if (first_credit == -2 && vec_credit != 2'd0) begin
      first_credit = cycle;
    end
  end

  // one access placed in a given cycle
  task automatic access_at(int when, bit write, logic [5:0] word, logic [31:0] data, output logic [31:0] read_data);
    @(negedge clk);
    while (cycle < when) begin
      @(negedge clk);
    end
    check($sformatf("access of word %0d placed in its cycle", word), 32'(cycle), 32'(when));
    cfg_valid = 1'b1;
    cfg_write = write;
    cfg_addr = word;
    cfg_wdata = data;
    @(negedge clk);
    cfg_valid = 1'b0;
    cfg_write = 1'b0;
    @(negedge clk);
    check($sformatf("ack of word %0d", word), 32'(cfg_ack), 32'd1);
    read_data = cfg_rdata;
  endtask

  task automatic send_vectors(int count);
    for (int k = 0; k < count; k++) begin
      @(negedge clk);
      vec_valid = 1'b1;
      vec_last = k == count - 1;
      vec_data = {32'hFFFF_FFFF, $urandom()};
    end
    @(negedge clk);
    vec_valid = 1'b0;
    vec_last = 1'b0;
  endtask

  task automatic wait_idle();
    int polls = 0;
    logic [31:0] status;
    do begin
      access(1'b0, 6'd1, 32'h0, status);
      polls++;
    end while (status[1:0] != 2'd0 && polls < 50);
    check("pattern ended", 32'(status[3:0]), 32'h0000_000C);
  endtask

  // lock stats around one accepted match
  task automatic match_run(string what, bit clear, int offset, int read_offset, logic [31:0] want);
    logic [31:0] got;
    write_word(6'd0, 32'h4);
    send_vectors(20);
    write_word(6'd0, 32'h1);
    expect_word(6'd1, 32'h0000_1405);
    first_credit = -2;
    match_cycle = cycle + 20;
    if (clear) begin
      access_at(match_cycle + 7 + offset - 2, 1'b1, 6'd0, 32'h4, got);
      wait_idle();
      access(1'b0, 6'd15, 32'h0, got);
    end else begin
      access_at(match_cycle + 7 + read_offset - 1, 1'b0, 6'd15, 32'h0, got);
      wait_idle();
    end
    if (got !== want) begin
      errors++;
      $display("ERROR %s: lock stats %h want %h", what, got, want);
    end
    check({what, ": first credit, match cycle + 9"}, 32'(first_credit - match_cycle), 32'd9);
    $display("%s: lock stats %h", what, got);
  endtask

  // memory test started twice, gap cycles apart
  int restart_misses [$];
  logic [1:0] last_fail = 2'b00;

  int restart_missed;

  // first miss of the first few failing runs
  function automatic void restart_check(int gap, string what, int at, logic [31:0] got, logic [31:0] want);
    if (got !== want) begin
      errors++;
      restart_missed++;
      if (restart_missed == 1 && restart_misses.size() < 4) begin
        $display("ERROR restart after %0d: %s at %0d: got %h want %h", gap, what, at, got, want);
      end
    end
  endfunction

  task automatic bist_restart(int gap, int corrupt_bank, logic [1:0] want_fail);
    restart_missed = 0;
    for (int k = 0; k <= gap + 780; k++) begin
      @(negedge clk);
      mbist_start = k == 0 || k == gap;
      if (corrupt_bank == 0 && k == gap + 300) begin
        dut.u_back.u_buffer.u_bank0.u_macro.mem[100] = 64'h0000_0000_0000_0010;
      end
      if (corrupt_bank == 1 && k == gap + 300) begin
        dut.u_back.u_buffer.u_bank1.u_macro.mem[100] = 64'h0000_0000_0000_0010;
      end
      if (k >= gap + 2 && k < gap + 777) begin
        restart_check(gap, "done", k - gap, 32'(mbist_done), 32'd0);
      end
      if (k >= gap + 777) begin
        restart_check(gap, "done", k - gap, 32'(mbist_done), 32'd1);
        restart_check(gap, "fail", k - gap, 32'(mbist_fail), 32'(want_fail));
      end else if (want_fail == 2'b00 && (k >= gap + 2 || last_fail == 2'b00)) begin
        restart_check(gap, "fail", k - gap, 32'(mbist_fail), 32'd0);
      end
    end
    mbist_start = 1'b0;
    last_fail = mbist_fail;
    if (restart_missed != 0) begin
      restart_misses.push_back(gap);
    end
  endtask

  initial begin
    // a request in the first cycle after the reset port is released
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    cfg_valid = 1'b1;
    cfg_addr = 6'd4;
    @(negedge clk);
    cfg_valid = 1'b0;
    @(negedge clk);
    check("first request answered", 32'(cfg_ack), 32'd1);
    check("first request data", cfg_rdata, 32'd248);

    // reset values
    expect_word(6'd1, 32'h0000_0000);
    expect_word(6'd2, 32'h0000_0000);
    expect_word(6'd3, 32'h0000_0000);
    expect_word(6'd4, 32'd248);
    expect_word(6'd5, 32'h0051_4808);
    expect_word(6'd6, 32'h0000_0800);
    expect_word(6'd7, 32'h0000_0502);
    expect_word(6'd8, 32'h0000_0000);
    expect_word(6'd9, 32'h0000_0000);
    for (int word = 11; word < 64; word++) begin
      expect_word(6'(word), 32'h0000_0000);
    end
    check("scan out", 32'(scan_out), 32'h0);

    // read back, only the implemented bits
    write_word(6'd2, 32'hFFFF_1234);
    expect_word(6'd2, 32'h0000_1234);
    write_word(6'd3, 32'hFFFF_8001);
    expect_word(6'd3, 32'h0000_8001);
    write_word(6'd4, 32'hFFFF_FE05);
    expect_word(6'd4, 32'h0000_0005);
    write_word(6'd7, 32'hFFFF_FFFF);
    expect_word(6'd7, 32'h0000_0F0F);
    write_word(6'd8, 32'h89AB_CDEF);
    expect_word(6'd8, 32'h89AB_CDEF);
    write_word(6'd9, 32'h0123_4567);
    expect_word(6'd9, 32'h0123_4567);
    write_word(6'd5, 32'hFFFF_FFFF);
    expect_word(6'd5, 32'h00F3_FF1F);
    write_word(6'd6, 32'hFFFF_FFFF);
    expect_word(6'd6, 32'h0000_0FFF);
    write_word(6'd5, 32'h0051_4808);
    write_word(6'd6, 32'h0000_0800);
    write_word(6'd11, 32'hFFFF_FFFF);
    expect_word(6'd11, 32'h0000_0000);
    write_word(6'd40, 32'hFFFF_FFFF);
    expect_word(6'd40, 32'h0000_0000);
    write_word(6'd4, 32'd248);
    write_word(6'd7, 32'h0000_0502);
    write_word(6'd8, 32'h0);
    write_word(6'd9, 32'h0);

    // arm and disarm through the control register
    write_word(6'd0, 32'h1);
    expect_word(6'd1, 32'h0000_0001);
    check("busy when armed", 32'(evt_busy), 32'd1);
    write_word(6'd0, 32'h2);
    expect_word(6'd1, 32'h0000_0000);
    check("not busy when idle", 32'(evt_busy), 32'd0);

    // vectors become visible in the occupancy
    for (int k = 0; k < 5; k++) begin
      @(negedge clk);
      vec_valid = 1'b1;
      vec_data = {$urandom(), $urandom()};
    end
    @(negedge clk);
    vec_valid = 1'b0;
    expect_word(6'd1, 32'h0000_0500);
    check("no credit while idle", 32'(vec_credit), 32'd0);

    // memory test through the ports
    @(negedge clk);
    mbist_start = 1'b1;
    @(negedge clk);
    mbist_start = 1'b0;
    cycles = 1;
    while (!mbist_done && cycles < 3000) begin
      @(negedge clk);
      cycles++;
    end
    check("bist done", 32'(mbist_done), 32'd1);
    check("bist pass", 32'(mbist_fail), 32'd0);
    $display("memory test: done %0d cycles after the start pulse", cycles);
    repeat (4) @(negedge clk);
    check("bist done held", 32'(mbist_done), 32'd1);

    // memory test restarted while it runs, from reset with no vectors
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    for (int gap = 1; gap <= 800; gap++) begin
      bist_restart(gap, -1, 2'b00);
    end
    $display("memory test restarts after 1 to 800 cycles: %0d fail", restart_misses.size());
    if (restart_misses.size() > 0) begin
      string gaps = "";
      int from;
      from = restart_misses[0];
      for (int j = 1; j <= restart_misses.size(); j++) begin
        if (j == restart_misses.size() || restart_misses[j] != restart_misses[j - 1] + 1) begin
          gaps = {gaps, from == restart_misses[j - 1] ? $sformatf(" %0d", from) : $sformatf(" %0d..%0d", from, restart_misses[j - 1])};
          if (j < restart_misses.size()) begin
            from = restart_misses[j];
          end
        end
      end
      $display("ERROR memory test restart fails after:%s", gaps);
    end
    restart_misses.delete();
    bist_restart(200, 1, 2'b10);
    bist_restart(520, 0, 2'b01);
    if (restart_misses.size() > 0) begin
      $display("ERROR corrupted word after a restart not found as expected");
    end
    bist_restart(300, -1, 2'b00);

    // loop locked on a clean DUT clock, match word 0xBEEF from any occupancy
    dut_clock = 1;
    cycles = 0;
    while (!pe_lock && cycles < 200) begin
      @(negedge clk);
      cycles++;
    end
    check("locked on the clean clock", 32'(pe_lock), 32'd1);
    repeat (20) @(negedge clk);
    write_word(6'd2, 32'h0000_BEEF);
    write_word(6'd4, 32'h0);

    // a clear one cycle before the match's P7 leaves the match to be counted
    // after it. A clear in that P7 drops the match, and one a cycle later
    // clears the count that the match made
    match_run("clear one cycle before the match P7", 1, -1, 0, 32'h0001_0000);
    match_run("clear in the match P7", 1, 0, 0, 32'h0000_0000);
    match_run("clear one cycle after the match P7", 1, 1, 0, 32'h0000_0000);

    // reads of the P7 cycle and the cycle after it
    match_run("read of the match P7 cycle", 0, 0, 0, 32'h0000_0000);
    match_run("read of the cycle after the match P7", 0, 0, 1, 32'h0001_0000);

    if (errors != 0) begin
      $fatal(1, "BENCH FAIL (%0d errors)", errors);
    end
    $display("BENCH PASS");
    $finish;
  end

  initial begin
    #3000000;
    $fatal(1, "BENCH FAIL (watchdog)");
  end

endmodule
