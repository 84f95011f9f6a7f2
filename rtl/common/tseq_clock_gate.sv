module tseq_clock_gate (
  input  logic clk_i,
  input  logic enable_i,
  input  logic test_enable_i,
  output logic clk_o
);

  ICGx1_ASAP7_75t_R u_icg (
    .CLK (clk_i),
    .ENA (enable_i),
    .SE  (test_enable_i),
    .GCLK(clk_o)
  );

endmodule
