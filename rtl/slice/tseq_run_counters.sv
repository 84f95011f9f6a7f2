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

  // the record bits settle late in P8, so they are counted a cycle later. The
  // clear also empties that register, which drops the same windows as the
  // compare count
  logic [1:0] record_q;

  always_ff @(posedge clk) begin
    if (!rst_n || clear_i) begin
      record_q <= 2'b00;
    end else begin
      record_q <= record_i;
    end
  end

  // both increments are formed from the count alone
  logic [31:0] compare_plus1;
  logic [31:0] compare_plus2;
  logic [31:0] record_plus1;
  logic [31:0] record_plus2;

  assign compare_plus1 = compare_count_o + 32'd1;
  assign compare_plus2 = compare_count_o + 32'd2;
  assign record_plus1  = record_count_o + 32'd1;
  assign record_plus2  = record_count_o + 32'd2;

  always_ff @(posedge clk) begin
    if (!rst_n || clear_i) begin
      compare_count_o <= 32'd0;
      record_count_o  <= 32'd0;
    end else begin
      if (compare_i == 2'b11) begin
        compare_count_o <= compare_plus2;
      end else if (compare_i != 2'b00) begin
        compare_count_o <= compare_plus1;
      end
      if (record_q == 2'b11) begin
        record_count_o <= record_plus2;
      end else if (record_q != 2'b00) begin
        record_count_o <= record_plus1;
      end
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
