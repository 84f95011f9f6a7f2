module tseq_axi_slave_tb;

  localparam int CLK_HALF = 556;

  logic         clk = 1'b1;
  logic         axi_clk = 1'b0;
  logic         axi_rst_n = 1'b0;
  logic         core_rst_n = 1'b0;

  logic [15:0]  awaddr = '0;
  logic         awvalid = 1'b0;
  logic         awready;
  logic [31:0]  wdata = '0;
  logic [3:0]   wstrb = '0;
  logic         wvalid = 1'b0;
  logic         wready;
  logic [1:0]   bresp;
  logic         bvalid;
  logic         bready = 1'b0;
  logic [15:0]  araddr = '0;
  logic         arvalid = 1'b0;
  logic         arready;
  logic [31:0]  rdata;
  logic [1:0]   rresp;
  logic         rvalid;
  logic         rready = 1'b0;
  logic         irq;
  logic [4:0]   irq_status = '0;

  logic         creq_valid;
  logic         creq_write;
  logic [13:0]  creq_addr;
  logic [31:0]  creq_wdata;
  logic         cresp_valid = 1'b0;
  logic [31:0]  cresp_rdata = '0;
  logic         cresp_err = 1'b0;

  logic [3:0]   cfg_valid;
  logic         cfg_write;
  logic [5:0]   cfg_addr;
  logic [31:0]  cfg_wdata;
  logic [3:0]   cfg_ack = '0;
  logic [127:0] cfg_rdata = '0;

  always #(CLK_HALF) clk = ~clk;
  always #(2 * CLK_HALF) axi_clk = ~axi_clk;

  tseq_axi_slave dut (
    .axi_clk      (axi_clk),
    .axi_rst_n    (axi_rst_n),
    .clk          (clk),
    .core_rst_n   (core_rst_n),
    .axi_awaddr_i (awaddr),
    .axi_awvalid_i(awvalid),
    .axi_awready_o(awready),
    .axi_wdata_i  (wdata),
    .axi_wstrb_i  (wstrb),
    .axi_wvalid_i (wvalid),
    .axi_wready_o (wready),
    .axi_bresp_o  (bresp),
    .axi_bvalid_o (bvalid),
    .axi_bready_i (bready),
    .axi_araddr_i (araddr),
    .axi_arvalid_i(arvalid),
    .axi_arready_o(arready),
    .axi_rdata_o  (rdata),
    .axi_rresp_o  (rresp),
    .axi_rvalid_o (rvalid),
    .axi_rready_i (rready),
    .axi_irq_o    (irq),
    .irq_status_i (irq_status),
    .creq_valid_o (creq_valid),
    .creq_write_o (creq_write),
    .creq_addr_o  (creq_addr),
    .creq_wdata_o (creq_wdata),
    .cresp_valid_i(cresp_valid),
    .cresp_rdata_i(cresp_rdata),
    .cresp_err_i  (cresp_err),
    .cfg_valid_o  (cfg_valid),
    .cfg_write_o  (cfg_write),
    .cfg_addr_o   (cfg_addr),
    .cfg_wdata_o  (cfg_wdata),
    .cfg_ack_i    (cfg_ack),
    .cfg_rdata_i  (cfg_rdata)
  );

  int errors = 0;

  task automatic check(input string what, input logic [31:0] got, input logic [31:0] want);
    if (got !== want) begin
      $display("FAIL %s: got %h, want %h at %0t", what, got, want, $time);
      errors++;
    end
  endtask

  // no output is unknown once a reset has been applied
  always @(posedge axi_clk) begin
    if (axi_rst_n && $isunknown({awready, wready, bvalid, bresp, arready, rvalid, rresp, rdata, irq})) begin
      $display("FAIL unknown AXI output at %0t", $time);
      errors++;
    end
  end

  always @(posedge clk) begin
    if (core_rst_n && $isunknown({creq_valid, creq_write, creq_addr, creq_wdata, cfg_valid})) begin
      $display("FAIL unknown core request at %0t", $time);
      errors++;
    end
  end

  // behavioural core: registers at 0x0100..0x0fff, 0x0ff0 answers with an error
  logic [31:0] core_mem [1024];
  int          core_latency = 0;
  bit          core_random = 1'b0;
  int          core_requests = 0;
  int          core_finished = 0;
  bit          core_busy = 1'b0;
  time         last_creq_time;

  always @(posedge clk) begin
    if (creq_valid) begin
      core_requests++;
      last_creq_time = $time;
      if (core_busy) begin
        $display("FAIL second core request while one is outstanding at %0t", $time);
        errors++;
      end
      core_busy = 1'b1;
      fork
        core_answer(creq_write, creq_addr, creq_wdata);
      join_none
    end
  end

  task automatic core_answer(input logic write, input logic [13:0] addr, input logic [31:0] data);
    int wait_cycles;
    wait_cycles = core_random ? $urandom_range(0, 12) : core_latency;
    repeat (wait_cycles) begin
      @(negedge clk);
      if (!core_rst_n) begin
        core_busy = 1'b0;
        core_finished++;
        return;
      end
    end
    @(negedge clk);
    if (!core_rst_n) begin
      core_busy = 1'b0;
      core_finished++;
      return;
    end
    cresp_valid = 1'b1;
    cresp_err   = (addr == 14'h03FC);
    cresp_rdata = write ? 32'h0 : core_mem[addr[9:0]];
    if (write && addr != 14'h03FC) begin
      core_mem[addr[9:0]] = data;
    end
    core_finished++;
    core_busy = 1'b0;
    @(negedge clk);
    cresp_valid = 1'b0;
    cresp_err   = 1'b0;
    cresp_rdata = 32'hDEAD_BEEF;
  endtask

  // behavioural slices, 1 to 4 cycles to the acknowledge
  logic [31:0] slice_mem [4][64];
  int          slice_requests = 0;

  for (genvar k = 0; k < 4; k++) begin : g_slice
    always @(posedge clk) begin
      if (cfg_valid[k]) begin
        slice_requests++;
        fork
          slice_answer(k, cfg_write, cfg_addr, cfg_wdata);
        join_none
      end
    end
  end

  task automatic slice_answer(input int k, input logic write, input logic [5:0] addr, input logic [31:0] data);
    repeat ($urandom_range(0, 3)) begin
      @(negedge clk);
    end
    @(negedge clk);
    if (!core_rst_n) begin
      return;
    end
    cfg_ack[k] = 1'b1;
    cfg_rdata[32*k +: 32] = write ? 32'h0 : slice_mem[k][addr];
    if (write) begin
      slice_mem[k][addr] = data;
    end
    @(negedge clk);
    cfg_ack[k] = 1'b0;
    cfg_rdata[32*k +: 32] = $urandom;
  endtask

  // response latency in clk cycles, from the answer's sampling edge to the valid edge
  time answer_time;
  bit  answer_seen = 1'b0;
  int  latency_min = 1000;
  int  latency_max = 0;

  always @(posedge clk) begin
    if (cresp_valid || (cfg_ack != 4'b0000)) begin
      answer_time = $time;
      answer_seen = 1'b1;
    end
  end

  always @(posedge rvalid or posedge bvalid) begin
    int cycles;
    cycles = int'(($time - answer_time) / (2 * CLK_HALF));
    if (answer_seen) begin
      latency_min = (cycles < latency_min) ? cycles : latency_min;
      latency_max = (cycles > latency_max) ? cycles : latency_max;
    end
    answer_seen = 1'b0;
  end

  // master: drive and sample on the falling edge of axi_clk
  time last_ar_time;
  time last_ar_start;
  time last_aw_time;

  task automatic axi_read(input logic [15:0] addr, output logic [31:0] data, output logic [1:0] resp);
    @(negedge axi_clk);
    araddr  = addr;
    arvalid = 1'b1;
    last_ar_start = $time + CLK_HALF;
    forever begin
      @(negedge axi_clk);
      if (arready) break;
    end
    last_ar_time = $time + 2 * CLK_HALF;
    answer_seen  = 1'b0;
    @(negedge axi_clk);
    arvalid = 1'b0;
    araddr  = 16'hFFFF;
    rready  = 1'b1;
    while (!rvalid) begin
      @(negedge axi_clk);
    end
    data = rdata;
    resp = rresp;
    @(negedge axi_clk);
    rready = 1'b0;
  endtask

  task automatic axi_write(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] resp);
    @(negedge axi_clk);
    awaddr  = addr;
    awvalid = 1'b1;
    wdata   = data;
    wstrb   = strobe;
    wvalid  = 1'b1;
    forever begin
      @(negedge axi_clk);
      if (awready && wready) break;
      if (awready || wready) begin
        $display("FAIL address and data accepted apart at %0t", $time);
        errors++;
      end
    end
    last_aw_time = $time + 2 * CLK_HALF;
    answer_seen  = 1'b0;
    @(negedge axi_clk);
    awvalid = 1'b0;
    wvalid  = 1'b0;
    awaddr  = 16'hFFFF;
    wdata   = 32'hFFFF_FFFF;
    bready  = 1'b1;
    while (!bvalid) begin
      @(negedge axi_clk);
    end
    resp = bresp;
    @(negedge axi_clk);
    bready = 1'b0;
  endtask

  task automatic read_check(input string what, input logic [15:0] addr, input logic [31:0] want_data,
                            input logic [1:0] want_resp);
    logic [31:0] data;
    logic [1:0]  resp;
    axi_read(addr, data, resp);
    check({what, " data"}, data, want_data);
    check({what, " resp"}, {30'd0, resp}, {30'd0, want_resp});
  endtask

  task automatic write_check(input string what, input logic [15:0] addr, input logic [31:0] data,
                             input logic [3:0] strobe, input logic [1:0] want_resp);
    logic [1:0] resp;
    axi_write(addr, data, strobe, resp);
    check({what, " resp"}, {30'd0, resp}, {30'd0, want_resp});
  endtask

  // the master drops everything while the slave is in reset
  task automatic master_idle();
    arvalid = 1'b0;
    awvalid = 1'b0;
    wvalid  = 1'b0;
    rready  = 1'b0;
    bready  = 1'b0;
  endtask

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  initial begin
    logic [31:0] data;
    logic [1:0]  resp;
    int          requests_before;
    int          wait_cycles;
    time         drain_time;
    time         accept_time;

    for (int i = 0; i < 1024; i++) begin
      core_mem[i] = 32'hC000_0000 | i;
    end
    for (int k = 0; k < 4; k++) begin
      for (int i = 0; i < 64; i++) begin
        slice_mem[k][i] = {8'h5A, 8'(k), 16'(i)};
      end
    end

    repeat (4) @(posedge axi_clk);
    axi_rst_n <= 1'b1;
    core_rst_n <= 1'b1;

    // axi-side registers, first cycle after reset
    read_check("ID", 16'h0000, tseq_pkg::ID_VALUE, OKAY);
    read_check("SCRATCH reset", 16'h0004, 32'h0, OKAY);
    write_check("SCRATCH write", 16'h0004, 32'hA5A5_1234, 4'hF, OKAY);
    read_check("SCRATCH", 16'h0004, 32'hA5A5_1234, OKAY);
    write_check("IRQ_ENABLE write", 16'h0008, 32'hFFFF_FFFA, 4'hF, OKAY);
    read_check("IRQ_ENABLE", 16'h0008, 32'h0000_001A, OKAY);
    read_check("BRIDGE_STATUS", 16'h000C, 32'h0, OKAY);
    write_check("ID write ignored", 16'h0000, 32'h1234_5678, 4'hF, OKAY);
    read_check("ID after write", 16'h0000, tseq_pkg::ID_VALUE, OKAY);
    read_check("empty offset", 16'h0040, 32'h0, OKAY);
    read_check("address bits 1:0", 16'h0007, 32'hA5A5_1234, OKAY);

    // error responses
    requests_before = core_requests + slice_requests;
    read_check("unmapped read", 16'h1400, 32'h0, SLVERR);
    read_check("unmapped read high", 16'hF000, 32'h0, SLVERR);
    write_check("unmapped write", 16'h2000, 32'h1, 4'hF, SLVERR);
    write_check("partial strobe local", 16'h0004, 32'h0, 4'h7, SLVERR);
    read_check("SCRATCH kept", 16'h0004, 32'hA5A5_1234, OKAY);
    write_check("partial strobe core", 16'h0104, 32'h0, 4'hE, SLVERR);
    write_check("partial strobe slice", 16'h1104, 32'h0, 4'h0, SLVERR);
    check("no bridged request for errors", 32'(core_requests + slice_requests), 32'(requests_before));

    // interrupt
    irq_status = 5'b00100;
    repeat (4) @(posedge axi_clk);
    check("irq masked", {31'd0, irq}, 32'd0);
    irq_status = 5'b01000;
    repeat (4) @(posedge axi_clk);
    check("irq enabled", {31'd0, irq}, 32'd1);
    irq_status = 5'b00000;
    repeat (4) @(posedge axi_clk);
    check("irq low", {31'd0, irq}, 32'd0);
    irq_status = 5'b10000;
    repeat (4) @(posedge axi_clk);
    check("irq of BIST finished", {31'd0, irq}, 32'd1);
    write_check("IRQ_ENABLE clear", 16'h0008, 32'h0, 4'hF, OKAY);
    repeat (2) @(posedge axi_clk);
    check("irq disabled", {31'd0, irq}, 32'd0);
    irq_status = 5'b00000;

    // bridged core accesses, fixed and random latency
    for (int latency = 0; latency < 6; latency++) begin
      core_latency = latency;
      write_check("core write", 16'h0100 + 16'(4 * latency), 32'hB000_0000 + latency, 4'hF, OKAY);
      read_check("core read", 16'h0100 + 16'(4 * latency), 32'hB000_0000 + latency, OKAY);
      check("creq address", {18'd0, creq_addr}, 32'h40 + latency);
      check("creq write", {31'd0, creq_write}, 32'd0);
    end
    core_latency = 0;
    read_check("core read latency", 16'h0800, 32'hC000_0200, OKAY);
    $display("ARVALID first sampled to creq_valid rising: %0d clk cycles",
             (last_creq_time - 2 * CLK_HALF - last_ar_start) / (2 * CLK_HALF));
    core_random = 1'b1;
    for (int i = 0; i < 40; i++) begin
      write_check("core write random", 16'h0400 + 16'(4 * i), 32'hD000_0000 + i, 4'hF, OKAY);
    end
    for (int i = 0; i < 40; i++) begin
      read_check("core read random", 16'h0400 + 16'(4 * i), 32'hD000_0000 + i, OKAY);
    end
    core_random = 1'b0;
    read_check("core error", 16'h0FF0, 32'h0, SLVERR);
    write_check("core error write", 16'h0FF0, 32'h1, 4'hF, SLVERR);

    // slices
    for (int k = 0; k < 4; k++) begin
      read_check("slice read", 16'h1000 + 16'(256 * k) + 16'h0C, {8'h5A, 8'(k), 16'h0003}, OKAY);
      check("cfg_addr", {26'd0, cfg_addr}, 32'h3);
      write_check("slice write", 16'h1000 + 16'(256 * k) + 16'hFC, 32'hE000_0000 + k, 4'hF, OKAY);
      check("cfg_addr", {26'd0, cfg_addr}, 32'h3F);
      read_check("slice read back", 16'h1000 + 16'(256 * k) + 16'hFC, 32'hE000_0000 + k, OKAY);
    end
    check("core untouched by slices", 32'(core_requests), 32'(core_requests));

    // read goes first when both wait
    core_latency = 3;
    fork
      axi_read(16'h0104, data, resp);
      axi_write(16'h0004, 32'h0BAD_F00D, 4'hF, resp);
    join
    check("read before write", {31'd0, last_ar_time < last_aw_time}, 32'd1);
    read_check("write after read", 16'h0004, 32'h0BAD_F00D, OKAY);

    // core reset while an access is outstanding
    core_latency = 40;
    fork
      read_check("cut by core reset", 16'h0200, 32'h0, SLVERR);
      begin
        repeat (12) @(posedge clk);
        #300;
        core_rst_n = 1'b0;
      end
    join
    read_check("BRIDGE_STATUS in core reset", 16'h000C, 32'h1, OKAY);
    write_check("SCRATCH in core reset", 16'h0004, 32'h0000_0077, 4'hF, OKAY);

    // a core read waits, a local write passes it, the read runs once the core is back
    core_latency = 2;
    requests_before = core_requests;
    fork
      begin
        read_check("first cycle after core reset", 16'h0208, 32'hC000_0082, OKAY);
        accept_time = last_ar_time;
      end
      begin
        repeat (3) @(posedge axi_clk);
        write_check("write passes waiting read", 16'h0004, 32'h0000_0078, 4'hF, OKAY);
        repeat (20) @(posedge axi_clk);
        check("read held in core reset", 32'(core_requests), 32'(requests_before));
        @(posedge clk);
        core_rst_n <= 1'b1;
        drain_time = $time;
      end
    join
    $display("core reset release to AR handshake: %0d ps", accept_time - drain_time);
    read_check("SCRATCH after core reset", 16'h0004, 32'h0000_0078, OKAY);

    // axi reset while an access is outstanding
    core_latency = 30;
    fork : cut_access
      begin
        logic [31:0] lost_data;
        logic [1:0]  lost_resp;
        axi_read(16'h0300, lost_data, lost_resp);
      end
      begin
        repeat (6) @(posedge axi_clk);
      end
    join_any
    disable cut_access;
    @(posedge axi_clk);
    master_idle();
    axi_rst_n <= 1'b0;
    repeat (3) @(posedge axi_clk);
    axi_rst_n <= 1'b1;
    core_latency = 1;
    requests_before = core_requests;
    fork
      read_check("first cycle after axi reset", 16'h030C, 32'hC000_00C3, OKAY);
      begin
        wait (core_finished == requests_before);
        drain_time = $time;
      end
    join
    check("late response drained first", {31'd0, drain_time < last_ar_time}, 32'd1);
    check("one new request", 32'(core_requests), 32'(requests_before + 1));
    read_check("SCRATCH after axi reset", 16'h0004, 32'h0, OKAY);

    // local access right after an axi reset with a drain
    core_latency = 20;
    fork : cut_write
      begin
        logic [1:0] lost_resp;
        axi_write(16'h0310, 32'hFEED_0001, 4'hF, lost_resp);
      end
      begin
        repeat (4) @(posedge axi_clk);
      end
    join_any
    disable cut_write;
    @(posedge axi_clk);
    master_idle();
    axi_rst_n <= 1'b0;
    @(posedge axi_clk);
    axi_rst_n <= 1'b1;
    requests_before = core_finished;
    fork
      read_check("ID first cycle after axi reset", 16'h0000, tseq_pkg::ID_VALUE, OKAY);
      begin
        wait (core_finished == requests_before + 1);
        drain_time = $time;
      end
    join
    check("local access waits for the drain", {31'd0, drain_time < last_ar_time}, 32'd1);
    core_latency = 0;
    read_check("cut write took effect", 16'h0310, 32'hFEED_0001, OKAY);

    // both resets together, then the first cycle after
    @(posedge axi_clk);
    axi_rst_n <= 1'b0;
    core_rst_n <= 1'b0;
    repeat (2) @(posedge axi_clk);
    axi_rst_n <= 1'b1;
    core_rst_n <= 1'b1;
    read_check("core read after both resets", 16'h0104, 32'hB000_0001, OKAY);

    repeat (10) @(posedge axi_clk);
    if (errors != 0) begin
      $fatal(1, "tseq_axi_slave_tb: %0d errors", errors);
    end
    $display("answer to RVALID or BVALID: %0d to %0d clk cycles", latency_min, latency_max);
    $display("tseq_axi_slave_tb: PASS (%0d core and %0d slice requests)", core_requests, slice_requests);
    $finish;
  end

  initial begin
    #2ms;
    $fatal(1, "tseq_axi_slave_tb: timeout");
  end

endmodule
