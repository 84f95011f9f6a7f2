module tseq_reg_bridge_tb;

  localparam int CLK_HALF = 556;

  logic        clk = 1'b1;
  logic        core_rst_n = 1'b0;

  logic        request = 1'b0;
  logic        write = 1'b0;
  logic [13:0] addr = '0;
  logic [31:0] wdata = '0;
  logic        target_core = 1'b0;
  logic        issue;
  logic        outstanding;
  logic        done;
  logic [31:0] rdata;
  logic        error;

  logic        creq_valid;
  logic        creq_write;
  logic [13:0] creq_addr;
  logic [31:0] creq_wdata;
  logic        cresp_valid = 1'b0;
  logic [31:0] cresp_rdata = '0;
  logic        cresp_err = 1'b0;
  logic        slice_ack = 1'b0;
  logic [31:0] slice_rdata = '0;

  always #(CLK_HALF) clk = ~clk;

  tseq_reg_bridge dut (
    .clk          (clk),
    .core_rst_n   (core_rst_n),
    .request_i    (request),
    .write_i      (write),
    .addr_i       (addr),
    .wdata_i      (wdata),
    .target_core_i(target_core),
    .issue_o      (issue),
    .outstanding_o(outstanding),
    .done_o       (done),
    .rdata_o      (rdata),
    .error_o      (error),
    .creq_valid_o (creq_valid),
    .creq_write_o (creq_write),
    .creq_addr_o  (creq_addr),
    .creq_wdata_o (creq_wdata),
    .cresp_valid_i(cresp_valid),
    .cresp_rdata_i(cresp_rdata),
    .cresp_err_i  (cresp_err),
    .slice_ack_i  (slice_ack),
    .slice_rdata_i(slice_rdata)
  );

  int errors = 0;

  task automatic check(input string what, input logic [31:0] got, input logic [31:0] want);
    if (got !== want) begin
      $display("FAIL %s: got %h, want %h at %0t", what, got, want, $time);
      errors++;
    end
  endtask

  // monitor
  typedef struct packed {
    logic        rst_n;
    logic        request;
    logic        write;
    logic [13:0] addr;
    logic [31:0] wdata;
    logic        target_core;
    logic        issue;
    logic        outstanding;
    logic        done;
    logic [31:0] rdata;
    logic        error;
    logic        creq_valid;
    logic        creq_write;
    logic [13:0] creq_addr;
    logic [31:0] creq_wdata;
    logic        cresp_valid;
    logic [31:0] cresp_rdata;
    logic        cresp_err;
    logic        slice_ack;
    logic [31:0] slice_rdata;
  } sample_t;

  sample_t     now;
  sample_t     last;
  bit          have_last = 1'b0;
  bit          open = 1'b0;
  bit          open_core;
  logic        held_write;
  logic [13:0] held_addr;
  logic [31:0] held_wdata;

  int issued_core = 0;
  int issued_slice = 0;
  int issued_writes = 0;
  int answered = 0;
  int dropped = 0;
  int cut = 0;
  int held_cycles = 0;

  // p is sampled just before an edge, c just before the next one
  task automatic check_edge(input sample_t p, input sample_t c);
    bit answer;

    if ($isunknown(c)) begin
      $display("FAIL unknown bridge signal at %0t", $time);
      errors++;
    end

    if (open) begin
      check("creq_write_o held", {31'd0, p.creq_write}, {31'd0, held_write});
      check("creq_addr_o held", {18'd0, p.creq_addr}, {18'd0, held_addr});
      check("creq_wdata_o held", p.creq_wdata, held_wdata);
      held_cycles++;
    end

    // core reset clears the flag and answers a waiting request with SLVERR
    if (!p.rst_n) begin
      check("issue_o in core reset", {31'd0, p.issue}, 32'd0);
      check("creq_valid_o in core reset", {31'd0, c.creq_valid}, 32'd0);
      check("outstanding_o in core reset", {31'd0, c.outstanding}, 32'd0);
      check("done_o in core reset", {31'd0, c.done}, {31'd0, p.request});
      if (p.request) begin
        check("error_o in core reset", {31'd0, c.error}, 32'd1);
        check("rdata_o in core reset", c.rdata, 32'd0);
      end
      if (open) begin
        cut++;
      end
      open = 1'b0;
      return;
    end

    check("issue_o", {31'd0, p.issue}, {31'd0, p.request && !p.outstanding && !p.done});
    check("creq_valid_o", {31'd0, c.creq_valid}, {31'd0, p.issue && p.target_core});
    if (!p.outstanding) begin
      check("creq_write_o follows", {31'd0, c.creq_write}, {31'd0, p.write});
      check("creq_addr_o follows", {18'd0, c.creq_addr}, {18'd0, p.addr});
      check("creq_wdata_o follows", c.creq_wdata, p.wdata);
    end

    answer = open && (open_core ? p.cresp_valid : p.slice_ack);
    if (answer) begin
      check("outstanding_o after the answer", {31'd0, c.outstanding}, 32'd0);
      check("done_o after the answer", {31'd0, c.done}, {31'd0, p.request});
      if (p.request && open_core) begin
        check("error_o of a core answer", {31'd0, c.error}, {31'd0, p.cresp_err});
        if (!p.cresp_err) begin
          check("rdata_o of a core answer", c.rdata, p.cresp_rdata);
        end
      end else if (p.request) begin
        check("error_o of a slice answer", {31'd0, c.error}, 32'd0);
        check("rdata_o of a slice answer", c.rdata, p.slice_rdata);
      end
      if (p.request) begin
        answered++;
      end else begin
        dropped++;
      end
      open = 1'b0;
    end else begin
      if (!p.request) begin
        check("done_o after the request falls", {31'd0, c.done}, 32'd0);
      end else if (p.done) begin
        check("done_o held", {31'd0, c.done}, 32'd1);
        check("rdata_o held", c.rdata, p.rdata);
        check("error_o held", {31'd0, c.error}, {31'd0, p.error});
      end else begin
        check("done_o before the answer", {31'd0, c.done}, 32'd0);
      end
      check("outstanding_o", {31'd0, c.outstanding}, {31'd0, open || p.issue});
    end

    if (p.issue) begin
      open = 1'b1;
      open_core = p.target_core;
      held_write = p.write;
      held_addr = p.addr;
      held_wdata = p.wdata;
      if (p.target_core) begin
        issued_core++;
      end else begin
        issued_slice++;
      end
      if (p.write) begin
        issued_writes++;
      end
    end
  endtask

  always @(posedge clk) begin
    now = '{core_rst_n, request, write, addr, wdata, target_core, issue, outstanding, done, rdata, error,
            creq_valid, creq_write, creq_addr, creq_wdata, cresp_valid, cresp_rdata, cresp_err,
            slice_ack, slice_rdata};
    if (have_last) begin
      check_edge(last, now);
    end
    last = now;
    have_last = 1'b1;
  end

  // driver, on the falling edge
  task automatic scramble();
    write = ~write;
    addr = addr ^ 14'($urandom_range(1, 16383));
    wdata = wdata ^ $urandom_range(1, 32'hFFFF_FFFF);
    target_core = ~target_core;
    cresp_rdata = $urandom;
    slice_rdata = $urandom;
  endtask

  task automatic raise(input bit core, input bit write_access, input logic [13:0] address, input logic [31:0] data);
    @(negedge clk);
    request = 1'b1;
    write = write_access;
    addr = address;
    wdata = data;
    target_core = core;
  endtask

  task automatic lower(input int gap);
    @(negedge clk);
    request = 1'b0;
    scramble();
    repeat (gap - 1) begin
      @(negedge clk);
      scramble();
    end
  endtask

  task automatic wait_issue();
    int cycles = 0;
    do begin
      @(negedge clk);
      cycles++;
    end while (!outstanding && cycles < 4);
    check("access issued", {31'd0, outstanding}, 32'd1);
  endtask

  task automatic answer_access(input bit core, input int latency, input bit answer_error, input logic [31:0] data);
    scramble();
    repeat (latency - 1) begin
      @(negedge clk);
      scramble();
    end
    @(negedge clk);
    scramble();
    if (core) begin
      cresp_valid = 1'b1;
      cresp_err = answer_error;
      cresp_rdata = data;
    end else begin
      slice_ack = 1'b1;
      slice_rdata = data;
    end
    @(negedge clk);
    cresp_valid = 1'b0;
    cresp_err = 1'b0;
    slice_ack = 1'b0;
    scramble();
  endtask

  task automatic access(input bit core, input bit write_access, input logic [13:0] address, input logic [31:0] data,
                        input int latency, input bit answer_error, input int wait_done, input int gap);
    logic [31:0] answer_data;

    answer_data = $urandom;
    raise(core, write_access, address, data);
    wait_issue();
    answer_access(core, latency, answer_error, answer_data);
    check("done after the answer", {31'd0, done}, 32'd1);
    repeat (wait_done) begin
      @(negedge clk);
      scramble();
    end
    lower(gap);
  endtask

  initial begin
    repeat (4) @(negedge clk);
    core_rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // core and slice accesses
    access(1'b1, 1'b1, 14'h0040, 32'hA5A5_0001, 2, 1'b0, 0, 2);
    access(1'b1, 1'b0, 14'h0041, 32'h0, 2, 1'b0, 1, 2);
    access(1'b1, 1'b0, 14'h0200, 32'h0, 3, 1'b0, 0, 3);
    access(1'b1, 1'b0, 14'h03FC, 32'h0, 1, 1'b1, 2, 2);
    access(1'b1, 1'b1, 14'h0100, 32'h1234_5678, 9, 1'b1, 0, 2);
    for (int k = 0; k < 4; k++) begin
      access(1'b0, 1'b1, 14'(1024 + 64 * k + k), 32'hC0DE_0000 + k, k + 1, 1'b0, 0, 2);
      access(1'b0, 1'b0, 14'(1024 + 64 * k + 7), 32'h0, 4 - k, 1'b0, k, 2);
    end

    // random accesses
    for (int n = 0; n < 400; n++) begin
      bit core;
      core = 1'($urandom_range(0, 1));
      access(core, 1'($urandom_range(0, 1)), 14'($urandom), $urandom,
             core ? $urandom_range(1, 12) : $urandom_range(1, 4),
             core && ($urandom_range(0, 7) == 0), $urandom_range(0, 3), $urandom_range(2, 4));
    end

    // core reset while an access is outstanding
    for (int k = 0; k < 2; k++) begin
      raise(k[0], 1'b1, 14'h0123, 32'hDEAD_BEEF);
      wait_issue();
      scramble();
      @(negedge clk);
      scramble();
      core_rst_n = 1'b0;
      @(negedge clk);
      check("cut access done", {31'd0, done}, 32'd1);
      @(negedge clk);
      core_rst_n = 1'b1;
      repeat (3) @(negedge clk);
      check("no access after the cut", {31'd0, outstanding}, 32'd0);
      lower(2);
    end

    // core reset after the answer, before the request falls
    raise(1'b1, 1'b0, 14'h0080, 32'h0);
    wait_issue();
    answer_access(1'b1, 2, 1'b0, 32'h600D_0001);
    check("answer taken", rdata, 32'h600D_0001);
    core_rst_n = 1'b0;
    repeat (2) @(negedge clk);
    core_rst_n = 1'b1;
    repeat (2) @(negedge clk);
    lower(2);
    raise(1'b0, 1'b0, 14'h0481, 32'h0);
    wait_issue();
    answer_access(1'b0, 1, 1'b0, 32'h600D_0002);
    core_rst_n = 1'b0;
    @(negedge clk);
    core_rst_n = 1'b1;
    lower(2);

    // core reset when the request arrives
    core_rst_n = 1'b0;
    raise(1'b1, 1'b1, 14'h0055, 32'h0BAD_0001);
    repeat (2) @(negedge clk);
    core_rst_n = 1'b1;
    repeat (3) @(negedge clk);
    check("no access from a request in core reset", {31'd0, outstanding}, 32'd0);
    lower(2);
    @(negedge clk);
    core_rst_n = 1'b0;
    request = 1'b1;
    target_core = 1'b0;
    @(negedge clk);
    core_rst_n = 1'b1;
    repeat (2) @(negedge clk);
    lower(3);

    // request lowered while outstanding, as an axi reset does
    for (int k = 0; k < 2; k++) begin
      raise(k[0], 1'b1, 14'h0321, 32'h5EED_0000 + k);
      wait_issue();
      request = 1'b0;
      write = 1'b0;
      addr = '0;
      wdata = '0;
      target_core = 1'b0;
      repeat (3) @(negedge clk);
      answer_access(k[0], 2, 1'b0, 32'hD0D0_0000);
      repeat (2) @(negedge clk);
      check("dropped answer sets no done", {31'd0, done}, 32'd0);
      access(1'b1, 1'b0, 14'h0044, 32'h0, 2, 1'b0, 0, 2);
    end

    repeat (4) @(negedge clk);
    if (held_cycles == 0) begin
      $display("FAIL no cycle with an access outstanding was checked");
      errors++;
    end
    if (errors != 0) begin
      $fatal(1, "tseq_reg_bridge_tb: %0d errors", errors);
    end
    $display("tseq_reg_bridge_tb: PASS (%0d core and %0d slice accesses, %0d writes, %0d answered, %0d dropped, %0d cut, %0d held cycles)",
             issued_core, issued_slice, issued_writes, answered, dropped, cut, held_cycles);
    $finish;
  end

  initial begin
    #2ms;
    $fatal(1, "tseq_reg_bridge_tb: timeout");
  end

endmodule
