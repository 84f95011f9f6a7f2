module tseq_tap_tb;

  localparam int TCK_HALF = 10000;
  localparam int CLK_HALF = 556;

  logic        tck = 1'b0;
  logic        clk = 1'b1;
  logic        trst_n = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  logic        tdo;
  logic        tdo_oe;
  logic        bist_start;
  logic        bist_clear;
  logic [26:0] bist_status = '0;
  logic        scan_mode;

  always #(TCK_HALF) tck = ~tck;
  always #(CLK_HALF) clk = ~clk;

  tseq_tap dut (
    .tck          (tck),
    .tap_trst_n   (trst_n),
    .tap_tms_i    (tms),
    .tap_tdi_i    (tdi),
    .tap_tdo_o    (tdo),
    .tap_tdo_oe_o (tdo_oe),
    .clk          (clk),
    .core_rst_n   (core_rst_n),
    .bist_start_o (bist_start),
    .bist_clear_o (bist_clear),
    .bist_status_i(bist_status),
    .scan_mode_o  (scan_mode)
  );

  int errors = 0;

  task automatic check(input string what, input logic [31:0] got, input logic [31:0] want);
    if (got !== want) begin
      $display("FAIL %s: got %h, want %h at %0t", what, got, want, $time);
      errors++;
    end
  endtask

  // clk-side pulses
  int  starts = 0;
  int  clears = 0;
  time start_time;
  time clear_time;

  always @(posedge clk) begin
    if (bist_start) begin
      starts++;
      start_time = $time;
    end
    if (bist_clear) begin
      clears++;
      clear_time = $time;
    end
  end

  // no output is unknown once a reset has been applied
  always @(posedge clk) begin
    if (core_rst_n && $isunknown({bist_start, bist_clear})) begin
      $display("FAIL unknown BIST request at %0t", $time);
      errors++;
    end
  end

  always @(posedge tck) begin
    if (trst_n && $isunknown({tdo, tdo_oe, scan_mode})) begin
      $display("FAIL unknown TAP output at %0t", $time);
      errors++;
    end
  end

  // drive on the falling edge, sample tdo on the rising edge
  time step_time;

  task automatic step(input logic tms_value, input logic tdi_value, output logic tdo_value,
                      output logic oe_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
    oe_value  = tdo_oe;
    step_time = $time;
  endtask

  task automatic move(input logic tms_value);
    logic tdo_value;
    logic oe_value;
    step(tms_value, 1'b0, tdo_value, oe_value);
    check("tdo_oe outside shift", {31'd0, oe_value}, 32'd0);
  endtask

  // from any state
  task automatic tms_reset();
    logic tdo_value;
    logic oe_value;
    repeat (5) begin
      step(1'b1, 1'b0, tdo_value, oe_value);
    end
    move(1'b0);
  endtask

  // from and back to Run-Test/Idle
  task automatic shift_ir(input logic [3:0] value, output logic [3:0] captured);
    logic tdo_value;
    logic oe_value;
    move(1'b1);
    move(1'b1);
    move(1'b0);
    move(1'b0);
    for (int i = 0; i < 4; i++) begin
      step(i == 3, value[i], tdo_value, oe_value);
      captured[i] = tdo_value;
      check("tdo_oe in Shift-IR", {31'd0, oe_value}, 32'd1);
    end
    move(1'b1);
    move(1'b0);
  endtask

  time update_time;

  task automatic shift_dr(input int length, input logic [31:0] value, output logic [31:0] captured);
    logic tdo_value;
    logic oe_value;
    captured = '0;
    move(1'b1);
    move(1'b0);
    move(1'b0);
    for (int i = 0; i < length; i++) begin
      step(i == length - 1, value[i], tdo_value, oe_value);
      captured[i] = tdo_value;
      check("tdo_oe in Shift-DR", {31'd0, oe_value}, 32'd1);
    end
    move(1'b1);
    move(1'b0);
    update_time = step_time;
  endtask

  task automatic wait_handshake();
    repeat (12) @(posedge tck);
  endtask

  initial begin
    logic [31:0] captured;
    logic [3:0]  ir;
    int          starts_before;
    int          clears_before;

    #(3 * TCK_HALF);
    trst_n = 1'b1;
    core_rst_n = 1'b1;
    move(1'b0);

    // IDCODE selected after reset, IR capture, BYPASS
    shift_dr(32, 32'h0, captured);
    check("IDCODE after trst", captured, tseq_pkg::IDCODE_VALUE);
    shift_ir(4'b1111, ir);
    check("IR capture", {28'd0, ir}, 32'h1);
    shift_dr(8, 32'h0000_00B5, captured);
    check("BYPASS", captured, {24'd0, 8'h6A});
    shift_ir(4'b0101, ir);
    shift_dr(8, 32'h0000_00C3, captured);
    check("unlisted code is BYPASS", captured, {24'd0, 8'h86});
    shift_ir(4'b0001, ir);
    check("IR capture again", {28'd0, ir}, 32'h1);
    shift_dr(32, 32'hFFFF_FFFF, captured);
    check("IDCODE", captured, tseq_pkg::IDCODE_VALUE);

    // MBIST status, and no command from a zero update
    starts_before = starts;
    bist_status = 27'h5A3_C96F;
    shift_ir(4'b1000, ir);
    shift_dr(32, 32'h0, captured);
    check("MBIST status", captured, 32'h05A3_C96F);
    bist_status = 27'h7FF_FFFF;
    shift_dr(32, 32'h0, captured);
    check("MBIST status all", captured, 32'h07FF_FFFF);
    wait_handshake();
    check("no start from a zero update", 32'(starts), 32'(starts_before));

    // start, clear, both
    starts_before = starts;
    clears_before = clears;
    shift_dr(32, 32'h1, captured);
    wait_handshake();
    check("one start", 32'(starts), 32'(starts_before + 1));
    check("no clear", 32'(clears), 32'(clears_before));
    $display("Update-DR exit to bist_start_o: %0d ps", start_time - update_time);
    shift_dr(32, 32'h2, captured);
    wait_handshake();
    check("one clear", 32'(clears), 32'(clears_before + 1));
    check("no second start", 32'(starts), 32'(starts_before + 1));
    shift_dr(32, 32'h3, captured);
    wait_handshake();
    check("start with clear", 32'(starts), 32'(starts_before + 2));
    check("clear with start", 32'(clears), 32'(clears_before + 2));
    check("clear one cycle ahead", 32'(start_time - clear_time), 32'(2 * CLK_HALF));

    // updates at the shortest full-scan spacing
    starts_before = starts;
    for (int i = 0; i < 4; i++) begin
      shift_dr(32, 32'h1, captured);
    end
    wait_handshake();
    check("four starts", 32'(starts), 32'(starts_before + 4));

    // SCAN register: set, captured, kept across instructions, cleared by TLR and by trst
    shift_ir(4'b1001, ir);
    shift_dr(1, 32'h1, captured);
    check("scan_mode set", {31'd0, scan_mode}, 32'd1);
    shift_dr(1, 32'h1, captured);
    check("SCAN capture", captured, 32'h1);
    shift_ir(4'b0001, ir);
    shift_dr(32, 32'h0, captured);
    check("scan_mode kept", {31'd0, scan_mode}, 32'd1);
    move(1'b1);
    move(1'b0);
    move(1'b0);
    tms_reset();
    check("scan_mode cleared by TLR", {31'd0, scan_mode}, 32'd0);
    shift_dr(32, 32'h0, captured);
    check("IDCODE after TLR from Shift-DR", captured, tseq_pkg::IDCODE_VALUE);
    shift_ir(4'b1001, ir);
    shift_dr(1, 32'h1, captured);
    check("scan_mode set again", {31'd0, scan_mode}, 32'd1);
    shift_dr(1, 32'h0, captured);
    check("scan_mode written 0", {31'd0, scan_mode}, 32'd0);
    shift_dr(1, 32'h1, captured);
    #(TCK_HALF / 2);
    trst_n = 1'b0;
    #(TCK_HALF);
    check("scan_mode cleared by trst", {31'd0, scan_mode}, 32'd0);
    trst_n = 1'b1;
    move(1'b0);
    shift_dr(32, 32'h0, captured);
    check("IDCODE after trst", captured, tseq_pkg::IDCODE_VALUE);

    // an update while the core is in reset is dropped, and the handshake recovers
    shift_ir(4'b1000, ir);
    starts_before = starts;
    core_rst_n = 1'b0;
    shift_dr(32, 32'h1, captured);
    wait_handshake();
    core_rst_n = 1'b1;
    wait_handshake();
    check("no start in core reset", 32'(starts), 32'(starts_before));
    shift_dr(32, 32'h1, captured);
    wait_handshake();
    check("start after core reset", 32'(starts), 32'(starts_before + 1));

    // trst during a handshake: no extra pulse, the next update works
    starts_before = starts;
    shift_dr(32, 32'h1, captured);
    @(posedge tck);
    #(TCK_HALF / 2);
    trst_n = 1'b0;
    #(2 * TCK_HALF);
    trst_n = 1'b1;
    move(1'b0);
    wait_handshake();
    check("at most one start across trst", {31'd0, (starts - starts_before) <= 1}, 32'd1);
    starts_before = starts;
    shift_ir(4'b1000, ir);
    shift_dr(32, 32'h1, captured);
    wait_handshake();
    check("start after trst", 32'(starts), 32'(starts_before + 1));

    if (errors != 0) begin
      $fatal(1, "tseq_tap_tb: %0d errors", errors);
    end
    $display("tseq_tap_tb: PASS (%0d starts, %0d clears)", starts, clears);
    $finish;
  end

  // tdo changes only on the falling edge of tck
  always @(tdo) begin
    if (tck !== 1'b0 && trst_n) begin
      $display("FAIL tdo moved while tck is high at %0t", $time);
      errors++;
    end
  end

  initial begin
    #5ms;
    $fatal(1, "tseq_tap_tb: timeout");
  end

endmodule
