module tseq_vec_buffer (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [63:0] vec_data_i,
  input  logic        vec_last_i,
  input  logic        vec_valid_i,

  output logic        write_o,
  output logic        write_last_o,

  input  logic        rd_en_i,
  input  logic [6:0]  even_addr_i,
  input  logic [6:0]  odd_addr_i,
  output logic [63:0] rd_data0_o,
  output logic [63:0] rd_data1_o,
  input  logic [6:0]  even_ahead_i,
  input  logic [6:0]  odd_ahead_i,
  output logic        last_even_ahead_o,
  output logic        last_odd_ahead_o,

  input  logic        bist_active_i,
  input  logic        bist_wr_en_i,
  input  logic [6:0]  bist_wr_addr_i,
  input  logic        bist_wr_value_i,
  input  logic        bist_rd_en_i,
  input  logic [6:0]  bist_rd_addr_i
);

  logic        vec_valid_q;
  logic        vec_last_q;
  logic [63:0] vec_data_q;
  logic [7:0]  write_ptr;

  // north port flops, low through reset because the top's are
  always_ff @(posedge clk) begin
    vec_valid_q <= vec_valid_i;
    vec_last_q  <= vec_last_i;
    vec_data_q  <= vec_data_i;
  end

  // write pointer, even vectors to bank 0 and odd to bank 1
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= 8'd0;
    end else if (vec_valid_q) begin
      write_ptr <= write_ptr + 8'd1;
    end
  end

  // the pointer counts a vector at the edge that writes it into the bank,
  // never at the port flop, because a read in the write cycle gets old data
  assign write_o      = vec_valid_q;
  assign write_last_o = vec_last_q;

  // last flags, kept beside the banks
  logic [127:0] last_even;
  logic [127:0] last_odd;

  always_ff @(posedge clk) begin
    if (vec_valid_q && !write_ptr[0]) begin
      last_even[write_ptr[7:1]] <= vec_last_q;
    end
    if (vec_valid_q && write_ptr[0]) begin
      last_odd[write_ptr[7:1]] <= vec_last_q;
    end
  end

  assign last_even_ahead_o = last_even[even_ahead_i];
  assign last_odd_ahead_o  = last_odd[odd_ahead_i];

  // bank ports, taken over by the memory test while it runs
  logic        bank0_wr_en;
  logic        bank1_wr_en;
  logic [6:0]  bank_wr_addr;
  logic [63:0] bank_wr_data;
  logic        bank_rd_en;
  logic [6:0]  bank0_rd_addr;
  logic [6:0]  bank1_rd_addr;

  always_comb begin
    if (bist_active_i) begin
      bank0_wr_en   = bist_wr_en_i;
      bank1_wr_en   = bist_wr_en_i;
      bank_wr_addr  = bist_wr_addr_i;
      bank_wr_data  = {64{bist_wr_value_i}};
      bank_rd_en    = bist_rd_en_i;
      bank0_rd_addr = bist_rd_addr_i;
      bank1_rd_addr = bist_rd_addr_i;
    end else begin
      bank0_wr_en   = vec_valid_q & ~write_ptr[0];
      bank1_wr_en   = vec_valid_q & write_ptr[0];
      bank_wr_addr  = write_ptr[7:1];
      bank_wr_data  = vec_data_q;
      bank_rd_en    = rd_en_i;
      bank0_rd_addr = even_addr_i;
      bank1_rd_addr = odd_addr_i;
    end
  end

  tseq_rf_128x64 u_bank0 (
    .clk    (clk),
    .wr_en  (bank0_wr_en),
    .wr_addr(bank_wr_addr),
    .wr_data(bank_wr_data),
    .rd_en  (bank_rd_en),
    .rd_addr(bank0_rd_addr),
    .rd_data(rd_data0_o)
  );

  tseq_rf_128x64 u_bank1 (
    .clk    (clk),
    .wr_en  (bank1_wr_en),
    .wr_addr(bank_wr_addr),
    .wr_data(bank_wr_data),
    .rd_en  (bank_rd_en),
    .rd_addr(bank1_rd_addr),
    .rd_data(rd_data1_o)
  );

endmodule
