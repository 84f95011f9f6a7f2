module tseq_run_counters (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [1:0]  compare_i,
  input  logic [1:0]  record_i,
  input  logic        slip_zero_i,
  input  logic        slip_two_i,
  input  logic        clear_i,

  output logic [31:0] compare_count_o,
  output logic [31:0] slip_count_o,
  output logic [31:0] record_count_o
);

  logic [15:0] slip_zero_count;
  logic [15:0] slip_two_count;

  always_ff @(posedge clk) begin
    if (!rst_n || clear_i) begin
      compare_count_o <= 32'd0;
      record_count_o  <= 32'd0;
    end else begin
      compare_count_o <= compare_count_o + 32'(compare_i[0]) + 32'(compare_i[1]);
      record_count_o  <= record_count_o + 32'(record_i[0]) + 32'(record_i[1]);
    end
  end

  // slip counters, saturating
  always_ff @(posedge clk) begin
    if (!rst_n || clear_i) begin
      slip_zero_count <= 16'd0;
      slip_two_count  <= 16'd0;
    end else begin
      if (slip_zero_i && slip_zero_count != 16'hFFFF) begin
        slip_zero_count <= slip_zero_count + 16'd1;
      end
      if (slip_two_i && slip_two_count != 16'hFFFF) begin
        slip_two_count <= slip_two_count + 16'd1;
      end
    end
  end

  assign slip_count_o = {slip_two_count, slip_zero_count};

endmodule
