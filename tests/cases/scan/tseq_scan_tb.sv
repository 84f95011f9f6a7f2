`timescale 1ns/1ps

module tseq_scan_tb;

  localparam int CHAINS = 32;
  localparam int SHIFT_CYCLES = 1024;
  localparam int MIN_OVERLAP = 128;
  localparam real SHIFT_HALF_PERIOD = 5.0;
  localparam int RESET_CYCLES = 8;
  localparam real TIME_LIMIT_NS = 100_000.0;

  logic        clk = 1'b0;
  logic        axi_aclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        axi_aresetn = 1'b0;
  logic        tap_trst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic [31:0] scan_in = '0;
  logic [31:0] scan_out;

  logic        tck;
  logic        tap_tms;
  logic        tap_tdi;
  logic        tap_tdo;
  logic        tap_tdo_oe;

  tseq_tap_driver tap (
    .tck        (tck),
    .tap_tms    (tap_tms),
    .tap_tdi    (tap_tdi),
    .tap_tdo    (tap_tdo),
    .tap_tdo_oe (tap_tdo_oe)
  );

  // shift clocks
  // both edges of clk and axi_aclk are set in one step of one process, so that neither clock's flops
  // can act before the other's in a zero-delay run. +axi_divided runs axi_aclk at half rate with aligned
  // rising edges, as a generator that did not pass the shift clock would.
  bit axi_divided;
  bit axi_phase = 1'b0;

  initial begin
    axi_divided = $test$plusargs("axi_divided");
    forever begin
      #(SHIFT_HALF_PERIOD);
      clk = 1'b1;
      axi_phase = ~axi_phase;
      if (!axi_divided || axi_phase) axi_aclk = 1'b1;
      #(SHIFT_HALF_PERIOD);
      clk = 1'b0;
      if (!axi_divided || !axi_phase) axi_aclk = 1'b0;
    end
  end

  tseq_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .axi_aclk      (axi_aclk),
    .axi_aresetn   (axi_aresetn),
    .tck           (tck),
    .tap_trst_n    (tap_trst_n),
    .pe0_data_i    ('0),
    .pe0_dclk_i    ('0),
    .pe0_fail_o    (),
    .pe0_lock_o    (),
    .pe1_data_i    ('0),
    .pe1_dclk_i    ('0),
    .pe1_fail_o    (),
    .pe1_lock_o    (),
    .pe2_data_i    ('0),
    .pe2_dclk_i    ('0),
    .pe2_fail_o    (),
    .pe2_lock_o    (),
    .pe3_data_i    ('0),
    .pe3_dclk_i    ('0),
    .pe3_fail_o    (),
    .pe3_lock_o    (),
    .vs_data_i     ('0),
    .vs_last_i     (1'b0),
    .vs_valid_i    (1'b0),
    .vs_ready_o    (),
    .axi_awaddr_i  ('0),
    .axi_awvalid_i (1'b0),
    .axi_awready_o (),
    .axi_wdata_i   ('0),
    .axi_wstrb_i   ('0),
    .axi_wvalid_i  (1'b0),
    .axi_wready_o  (),
    .axi_bresp_o   (),
    .axi_bvalid_o  (),
    .axi_bready_i  (1'b0),
    .axi_araddr_i  ('0),
    .axi_arvalid_i (1'b0),
    .axi_arready_o (),
    .axi_rdata_o   (),
    .axi_rresp_o   (),
    .axi_rvalid_o  (),
    .axi_rready_i  (1'b0),
    .axi_irq_o     (),
    .tap_tms_i     (tap_tms),
    .tap_tdi_i     (tap_tdi),
    .tap_tdo_o     (tap_tdo),
    .tap_tdo_oe_o  (tap_tdo_oe),
    .scan_en_i     (scan_en),
    .scan_in_i     (scan_in),
    .scan_out_o    (scan_out)
  );

  // patterns
  // every chain gets its own pseudo-random sequence, so that an alignment is found at one delay only
  // and a chain that reaches another's output cannot match.
  logic [CHAINS-1:0] sent [SHIFT_CYCLES];
  logic [CHAINS-1:0] at_slice [SHIFT_CYCLES];
  logic [CHAINS-1:0] at_output [SHIFT_CYCLES];

  function automatic logic [31:0] next_state(logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  task automatic make_patterns();
    logic [31:0] state [CHAINS];
    for (int chain = 0; chain < CHAINS; chain++) state[chain] = 32'h9E37_79B9 * (chain + 1);
    for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] = next_state(state[chain]);
        sent[cycle][chain] = state[chain][7];
      end
    end
  endtask

  // scan mode through the TAP
  task automatic enter_scan_mode();
    logic [3:0] captured_ir;
    logic [63:0] captured;
    tap.idle(2);
    tap.ir_scan(4'b1001, captured_ir);
    if (captured_ir !== 4'b0001) $display("SCAN TAP instruction register captured %b, not 0001", captured_ir);
    tap.dr_scan(1, 64'h1, captured);
    tap.dr_scan(1, 64'h1, captured);
    if (captured[0] !== 1'b1) begin
      $display("SCAN FAIL scan_mode reads %b after the SCAN data register was loaded with 1", captured[0]);
      $finish;
    end
    $display("SCAN mode set through the TAP, scan_mode reads 1");
  endtask

  // each chain's input to its slice, behind the lockup latch
  logic [CHAINS-1:0] slice_pins;
  assign slice_pins = {dut.u_slice3.scan_in_i, dut.u_slice2.scan_in_i, dut.u_slice1.scan_in_i, dut.u_slice0.scan_in_i};

  // shift
  // scan_in_i changes at each falling edge of clk and the chains are sampled a quarter period later,
  // while the lockup latches are open, so that sample n holds the value shifted in at sample n - L
  // after L flops.
  task automatic shift();
    for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
      @(negedge clk);
      scan_in = sent[cycle];
      #(SHIFT_HALF_PERIOD / 2.0);
      at_slice[cycle] = slice_pins;
      at_output[cycle] = scan_out;
    end
  endtask

  // delay and polarity of a chain at one point
  int failures = 0;

  task automatic measure(int chain, string point, logic [CHAINS-1:0] samples [SHIFT_CYCLES]);
    int found = 0;
    int length = -1;
    bit inverted = 1'b0;
    int unknown = 0;
    for (int delay = 0; delay <= SHIFT_CYCLES - MIN_OVERLAP; delay++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        bit match = 1'b1;
        for (int sample = delay; sample < SHIFT_CYCLES && match; sample++) begin
          if (samples[sample][chain] !== (sent[sample - delay][chain] ^ polarity[0])) match = 1'b0;
        end
        if (match) begin
          found++;
          length = delay;
          inverted = polarity[0];
        end
      end
    end
    for (int sample = SHIFT_CYCLES - MIN_OVERLAP; sample < SHIFT_CYCLES; sample++) begin
      if ($isunknown(samples[sample][chain])) unknown++;
    end
    if (found == 1) begin
      $display("SCAN CHAIN %0d %s LENGTH %0d INVERTED %0d", chain, point, length, inverted);
    end else begin
      failures++;
      if (unknown > 0) $display("SCAN CHAIN %0d %s UNKNOWN in %0d of the last %0d cycles", chain, point, unknown, MIN_OVERLAP);
      else if (found == 0) $display("SCAN CHAIN %0d %s NO MATCH up to %0d cycles", chain, point, SHIFT_CYCLES - MIN_OVERLAP);
      else $display("SCAN CHAIN %0d %s MATCHES at %0d lengths", chain, point, found);
    end
  endtask

  initial begin
    #(TIME_LIMIT_NS);
    $display("SCAN FAIL time limit of %0.0f ns reached", TIME_LIMIT_NS);
    $finish;
  end

  initial begin
    make_patterns();
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    axi_aresetn = 1'b1;
    tap_trst_n = 1'b1;
    enter_scan_mode();

    @(negedge clk);
    scan_en = 1'b1;
    $display("SCAN shift of %0d cycles at %0.1f ns%s", SHIFT_CYCLES, 2.0 * SHIFT_HALF_PERIOD,
             axi_divided ? ", axi_aclk divided by two" : "");
    shift();

    for (int chain = 0; chain < CHAINS; chain++) begin
      measure(chain, "SLICE_PIN", at_slice);
      measure(chain, "SCAN_OUT", at_output);
    end
    $display("SCAN DONE %0d points not measured", failures);
    $finish;
  end

endmodule
