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

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #100000;
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
