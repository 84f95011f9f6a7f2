module tseq_fail_record (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en_i,

  input  logic [31:0] fail0_i,
  input  logic [31:0] fail1_i,
  input  logic [28:0] index0_i,
  input  logic [28:0] index1_i,

  output logic [1:0]  record_o,
  output logic [1:0]  flog_valid_o,
  output logic [61:0] flog_rec0_o,
  output logic [61:0] flog_rec1_o
);

  logic [1:0] record;

  assign record   = {|fail1_i, |fail0_i};
  assign record_o = record;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flog_valid_o <= 2'b00;
    end else begin
      flog_valid_o <= record;
    end
  end

  // slots load only with a record
  logic slot0_clk;
  logic slot1_clk;

  tseq_clock_gate u_slot0_gate (
    .clk_i        (clk),
    .enable_i     (record[0]),
    .test_enable_i(scan_en_i),
    .clk_o        (slot0_clk)
  );

  tseq_clock_gate u_slot1_gate (
    .clk_i        (clk),
    .enable_i     (record[1]),
    .test_enable_i(scan_en_i),
    .clk_o        (slot1_clk)
  );

  always_ff @(posedge slot0_clk) begin
    flog_rec0_o[60:0] <= {index0_i, fail0_i};
  end

  always_ff @(posedge slot1_clk) begin
    flog_rec1_o[60:0] <= {index1_i, fail1_i};
  end

  assign flog_rec0_o[61] = 1'b0;
  assign flog_rec1_o[61] = 1'b1;

endmodule
