module tseq_slice_bist (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        mbist_start_i,
  output logic        mbist_done_o,
  output logic [1:0]  mbist_fail_o,

  output logic        active_o,
  output logic        wr_en_o,
  output logic [6:0]  wr_addr_o,
  output logic        wr_value_o,
  output logic        rd_en_o,
  output logic [6:0]  rd_addr_o,
  input  logic [63:0] rd_data0_i,
  input  logic [63:0] rd_data1_i
);

  // north port flop, low through reset because the top's is
  logic start_q;

  always_ff @(posedge clk) begin
    start_q <= mbist_start_i;
  end

  // march sequence: element 0 to 5, then 6 while the last read is checked
  logic       running;
  logic [2:0] element;
  logic [6:0] address;
  logic       gap;
  logic       issue;
  logic       finish;

  assign issue  = running & ~gap & (element != 3'd6);
  assign finish = running & ~gap & (element == 3'd6);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      element <= 3'd0;
      address <= 7'd0;
      gap     <= 1'b0;
    end else if (start_q) begin
      running <= 1'b1;
      element <= 3'd0;
      address <= 7'd0;
      gap     <= 1'b0;
    end else if (finish) begin
      running <= 1'b0;
    end else if (gap) begin
      gap <= 1'b0;
    end else if (issue) begin
      address <= address + 7'd1;
      if (address == 7'd127) begin
        element <= element + 3'd1;
        gap     <= 1'b1;
      end
    end
  end

  // one idle cycle follows every element, so that its last write has landed
  // before the next element reads the same word (a read in the write cycle
  // returns the old word)
  logic [6:0] issue_addr;
  logic       descending;
  logic       read_expect;
  logic       write_value;

  assign descending  = (element == 3'd3) | (element == 3'd4);
  assign issue_addr  = descending ? ~address : address;
  assign read_expect = (element == 3'd2) | (element == 3'd4);
  assign write_value = (element == 3'd1) | (element == 3'd3);

  // read port, then the write of the same word one cycle later. a start drops
  // the read, write and check that the old run has in flight, or its read would
  // take the place of the first write of element 0
  logic       read_q;
  logic [6:0] read_addr_q;
  logic       read_expect_q;
  logic       read_writes_q;
  logic       read_value_q;

  always_ff @(posedge clk) begin
    if (!rst_n || start_q) begin
      read_q <= 1'b0;
    end else begin
      read_q <= issue & (element != 3'd0);
    end
  end

  always_ff @(posedge clk) begin
    read_addr_q   <= issue_addr;
    read_expect_q <= read_expect;
    read_writes_q <= element != 3'd5;
    read_value_q  <= write_value;
  end

  logic       write_q;
  logic [6:0] write_addr_q;
  logic       write_value_q;

  always_ff @(posedge clk) begin
    if (!rst_n || start_q) begin
      write_q <= 1'b0;
    end else begin
      write_q <= (issue & (element == 3'd0)) | (read_q & read_writes_q);
    end
  end

  always_ff @(posedge clk) begin
    if (read_q) begin
      write_addr_q  <= read_addr_q;
      write_value_q <= read_value_q;
    end else begin
      write_addr_q  <= issue_addr;
      write_value_q <= 1'b0;
    end
  end

  assign active_o   = running;
  assign wr_en_o    = write_q;
  assign wr_addr_o  = write_addr_q;
  assign wr_value_o = write_value_q;
  assign rd_en_o    = read_q;
  assign rd_addr_o  = read_addr_q;

  // check the word read in the previous cycle
  logic check_q;
  logic check_expect_q;

  always_ff @(posedge clk) begin
    if (!rst_n || start_q) begin
      check_q <= 1'b0;
    end else begin
      check_q <= read_q;
    end
  end

  always_ff @(posedge clk) begin
    check_expect_q <= read_expect_q;
  end

  logic [1:0] mismatch;

  assign mismatch[0] = rd_data0_i != {64{check_expect_q}};
  assign mismatch[1] = rd_data1_i != {64{check_expect_q}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mbist_done_o <= 1'b0;
      mbist_fail_o <= 2'b00;
    end else if (start_q) begin
      mbist_done_o <= 1'b0;
      mbist_fail_o <= 2'b00;
    end else begin
      if (finish) begin
        mbist_done_o <= 1'b1;
      end
      if (check_q) begin
        mbist_fail_o <= mbist_fail_o | mismatch;
      end
    end
  end

endmodule
