module tseq_fail_counters (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en_i,

  input  logic [31:0]  fail0_i,
  input  logic [31:0]  fail1_i,
  input  logic         clear_i,

  output logic [511:0] count_o
);

  for (genvar strobe = 0; strobe < 32; strobe++) begin : g_counter
    logic        gated_clk;
    logic [15:0] count;
    logic [15:0] count_next;

    // each counter is clocked only when its pin-strobe fails
    tseq_clock_gate u_gate (
      .clk_i        (clk),
      .enable_i     (fail0_i[strobe] | fail1_i[strobe] | clear_i | ~rst_n),
      .test_enable_i(scan_en_i),
      .clk_o        (gated_clk)
    );

    // a fail in both lanes counts two
    always_comb begin
      if (fail0_i[strobe] && fail1_i[strobe]) begin
        count_next = (count[15:1] == 15'h7FFF) ? 16'hFFFF : count + 16'd2;
      end else begin
        count_next = (count == 16'hFFFF) ? 16'hFFFF : count + 16'd1;
      end
    end

    always_ff @(posedge gated_clk) begin
      if (!rst_n || clear_i) begin
        count <= 16'd0;
      end else begin
        count <= count_next;
      end
    end

    assign count_o[16 * strobe +: 16] = count;
  end

endmodule
