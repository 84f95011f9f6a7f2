`timescale 1ns/1ps

module tseq_xcheck_tb;

  localparam real CLK_PERIOD = 1.111;
  localparam real TCK_PERIOD = 20.0;
  localparam int RESET_CYCLES = 20;
  localparam int SETTLE_CYCLES = 16;
  localparam int CHECK_CYCLES = 400;

  logic          clk = 1'b0;
  logic          axi_aclk = 1'b0;
  logic          tck = 1'b0;
  logic          rst_n = 1'b0;
  logic          axi_aresetn = 1'b0;
  logic          tap_trst_n = 1'b0;

  logic [15:0]   axi_awaddr = '0;
  logic          axi_awvalid = 1'b0;
  logic          axi_awready;
  logic [31:0]   axi_wdata = '0;
  logic [3:0]    axi_wstrb = '0;
  logic          axi_wvalid = 1'b0;
  logic          axi_wready;
  logic [1:0]    axi_bresp;
  logic          axi_bvalid;
  logic          axi_bready = 1'b0;
  logic [15:0]   axi_araddr = '0;
  logic          axi_arvalid = 1'b0;
  logic          axi_arready;
  logic [31:0]   axi_rdata;
  logic [1:0]    axi_rresp;
  logic          axi_rvalid;
  logic          axi_rready = 1'b0;
  logic          axi_irq;

  logic          vs_ready;
  logic          tap_tdo;
  logic          tap_tdo_oe;
  logic [31:0]   scan_out;
  logic [31:0]   pe_fail [4];
  logic [3:0]    pe_lock;

  // clocks: axi_aclk is clk divided by two with rising edges aligned
  always #(CLK_PERIOD / 2.0) clk = ~clk;
  always @(posedge clk) axi_aclk <= ~axi_aclk;
  always #(TCK_PERIOD / 2.0) tck = ~tck;

  tseq_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .axi_aclk      (axi_aclk),
    .axi_aresetn   (axi_aresetn),
    .tck           (tck),
    .tap_trst_n    (tap_trst_n),
    .pe0_data_i    ('0),
    .pe0_dclk_i    ('0),
    .pe0_fail_o    (pe_fail[0]),
    .pe0_lock_o    (pe_lock[0]),
    .pe1_data_i    ('0),
    .pe1_dclk_i    ('0),
    .pe1_fail_o    (pe_fail[1]),
    .pe1_lock_o    (pe_lock[1]),
    .pe2_data_i    ('0),
    .pe2_dclk_i    ('0),
    .pe2_fail_o    (pe_fail[2]),
    .pe2_lock_o    (pe_lock[2]),
    .pe3_data_i    ('0),
    .pe3_dclk_i    ('0),
    .pe3_fail_o    (pe_fail[3]),
    .pe3_lock_o    (pe_lock[3]),
    .vs_data_i     ('0),
    .vs_last_i     (1'b0),
    .vs_valid_i    (1'b0),
    .vs_ready_o    (vs_ready),
    .axi_awaddr_i  (axi_awaddr),
    .axi_awvalid_i (axi_awvalid),
    .axi_awready_o (axi_awready),
    .axi_wdata_i   (axi_wdata),
    .axi_wstrb_i   (axi_wstrb),
    .axi_wvalid_i  (axi_wvalid),
    .axi_wready_o  (axi_wready),
    .axi_bresp_o   (axi_bresp),
    .axi_bvalid_o  (axi_bvalid),
    .axi_bready_i  (axi_bready),
    .axi_araddr_i  (axi_araddr),
    .axi_arvalid_i (axi_arvalid),
    .axi_arready_o (axi_arready),
    .axi_rdata_o   (axi_rdata),
    .axi_rresp_o   (axi_rresp),
    .axi_rvalid_o  (axi_rvalid),
    .axi_rready_i  (axi_rready),
    .axi_irq_o     (axi_irq),
    .tap_tms_i     (1'b0),
    .tap_tdi_i     (1'b0),
    .tap_tdo_o     (tap_tdo),
    .tap_tdo_oe_o  (tap_tdo_oe),
    .scan_en_i     (1'b0),
    .scan_in_i     ('0),
    .scan_out_o    (scan_out)
  );

  // control outputs of the top
  logic [11:0] top_controls;
  assign top_controls = {vs_ready, axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid, axi_irq, tap_tdo_oe, pe_lock};
  localparam string TOP_NAMES [12] = '{"vs_ready_o", "axi_awready_o", "axi_wready_o", "axi_bvalid_o", "axi_arready_o", "axi_rvalid_o",
                                       "axi_irq_o", "tap_tdo_oe_o", "pe3_lock_o", "pe2_lock_o", "pe1_lock_o", "pe0_lock_o"};

  // event, credit and handshake outputs of each slice, as the top receives them
  logic [10:0] slice_controls [4];
  assign slice_controls[0] = {dut.u_slice0.evt_lock_o, dut.u_slice0.evt_busy_o, dut.u_slice0.evt_done_o, dut.u_slice0.evt_error_o,
                              dut.u_slice0.vec_credit_o, dut.u_slice0.cfg_ack_o, dut.u_slice0.flog_valid_o, dut.u_slice0.mbist_done_o,
                              dut.u_slice0.pe_lock_o};
  assign slice_controls[1] = {dut.u_slice1.evt_lock_o, dut.u_slice1.evt_busy_o, dut.u_slice1.evt_done_o, dut.u_slice1.evt_error_o,
                              dut.u_slice1.vec_credit_o, dut.u_slice1.cfg_ack_o, dut.u_slice1.flog_valid_o, dut.u_slice1.mbist_done_o,
                              dut.u_slice1.pe_lock_o};
  assign slice_controls[2] = {dut.u_slice2.evt_lock_o, dut.u_slice2.evt_busy_o, dut.u_slice2.evt_done_o, dut.u_slice2.evt_error_o,
                              dut.u_slice2.vec_credit_o, dut.u_slice2.cfg_ack_o, dut.u_slice2.flog_valid_o, dut.u_slice2.mbist_done_o,
                              dut.u_slice2.pe_lock_o};
  assign slice_controls[3] = {dut.u_slice3.evt_lock_o, dut.u_slice3.evt_busy_o, dut.u_slice3.evt_done_o, dut.u_slice3.evt_error_o,
                              dut.u_slice3.vec_credit_o, dut.u_slice3.cfg_ack_o, dut.u_slice3.flog_valid_o, dut.u_slice3.mbist_done_o,
                              dut.u_slice3.pe_lock_o};
  localparam string SLICE_NAMES [11] = '{"evt_lock_o", "evt_busy_o", "evt_done_o", "evt_error_o", "vec_credit_o[1]", "vec_credit_o[0]",
                                         "cfg_ack_o", "flog_valid_o[1]", "flog_valid_o[0]", "mbist_done_o", "pe_lock_o"};

  int unknown_outputs = 0;
  bit checking = 1'b0;

  // every control output known at each falling edge of clk once reset has acted
  always @(negedge clk) begin
    if (checking) begin
      for (int bit_index = 0; bit_index < 12; bit_index++) begin
        if ($isunknown(top_controls[bit_index])) begin
          unknown_outputs++;
          if (unknown_outputs <= 10) $error("%.3f ns: %s is unknown", $realtime, TOP_NAMES[11 - bit_index]);
        end
      end
      for (int slice = 0; slice < 4; slice++) begin
        for (int bit_index = 0; bit_index < 11; bit_index++) begin
          if ($isunknown(slice_controls[slice][bit_index])) begin
            unknown_outputs++;
            if (unknown_outputs <= 10) $error("%.3f ns: u_slice%0d.%s is unknown", $realtime, slice, SLICE_NAMES[10 - bit_index]);
          end
        end
      end
    end
  end

  task automatic axi_cycles(int count);
    repeat (count) @(negedge axi_aclk);
  endtask

  // one AXI read and one write, so that the handshakes move while they are checked
  task automatic axi_read(logic [15:0] address);
    axi_araddr = address;
    axi_arvalid = 1'b1;
    axi_rready = 1'b1;
    do @(posedge axi_aclk); while (!axi_arready);
    @(negedge axi_aclk);
    axi_arvalid = 1'b0;
    while (!axi_rvalid) @(negedge axi_aclk);
    @(negedge axi_aclk);
    axi_rready = 1'b0;
  endtask

  task automatic axi_write(logic [15:0] address, logic [31:0] data);
    axi_awaddr = address;
    axi_wdata = data;
    axi_wstrb = 4'hF;
    axi_awvalid = 1'b1;
    axi_wvalid = 1'b1;
    axi_bready = 1'b1;
    fork
      begin
        do @(posedge axi_aclk); while (!axi_awready);
        @(negedge axi_aclk);
        axi_awvalid = 1'b0;
      end
      begin
        do @(posedge axi_aclk); while (!axi_wready);
        @(negedge axi_aclk);
        axi_wvalid = 1'b0;
      end
    join
    while (!axi_bvalid) @(negedge axi_aclk);
    @(negedge axi_aclk);
    axi_bready = 1'b0;
  endtask

  initial begin
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    axi_aresetn = 1'b1;
    tap_trst_n = 1'b1;
    repeat (SETTLE_CYCLES) @(negedge clk);
    checking = 1'b1;

    axi_cycles(20);
    axi_read(16'h0000);
    axi_write(16'h0004, 32'h5A5A_0001);
    axi_read(16'h0104);
    repeat (CHECK_CYCLES) @(negedge clk);

    if (unknown_outputs == 0) begin
      $display("XCHECK PASS: no control output unknown in %0d cycles after reset", CHECK_CYCLES);
    end else begin
      $error("XCHECK FAIL: %0d unknown control output samples after reset", unknown_outputs);
    end
    $finish;
  end

  initial begin
    #(10000.0);
    $error("XCHECK FAIL: the run did not finish");
    $finish;
  end

endmodule
