module tseq_bist_engine #(
  parameter int ADDR_BITS = 8,
  parameter int DATA_BITS = 64
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 start_i,
  output logic                 done_o,
  output logic [1:0]           fail_o,

  output logic                 mem_ce_o,
  output logic                 mem_we_o,
  output logic [ADDR_BITS-1:0] mem_addr_o,
  output logic                 mem_data_o,
  input  logic [DATA_BITS-1:0] rdata_a_i,
  input  logic [DATA_BITS-1:0] rdata_b_i
);

  // March C- elements: 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 up r0
  logic [2:0]           element;
  logic                 write_phase;
  logic [ADDR_BITS-1:0] addr;
  logic                 busy;

  logic                 read_value;
  logic                 write_op;
  logic                 down;
  logic                 paired;
  logic                 at_end;
  logic                 next_down;
  logic                 last_op;

  logic                 check_q;
  logic                 expect_q;
  logic                 finish_q;
  logic [1:0]           mismatch;

  assign read_value = (element == 3'd2) | (element == 3'd4);
  assign down       = (element == 3'd3) | (element == 3'd4);
  assign paired     = (element != 3'd0) & (element != 3'd5);
  assign write_op   = (element == 3'd0) | write_phase;
  assign at_end     = down ? (addr == '0) : (&addr);
  assign next_down  = (element == 3'd2) | (element == 3'd3);
  assign last_op    = (element == 3'd5) & at_end;

  // the current state is the operation on the macros in this cycle
  assign mem_ce_o   = busy;
  assign mem_we_o   = write_op;
  assign mem_addr_o = addr;
  assign mem_data_o = write_op ? (element != 3'd0) & ~read_value : read_value;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy        <= 1'b0;
      element     <= 3'd0;
      write_phase <= 1'b0;
      addr        <= '0;
    end else if (start_i) begin
      busy        <= 1'b1;
      element     <= 3'd0;
      write_phase <= 1'b0;
      addr        <= '0;
    end else if (busy) begin
      if (paired & ~write_phase) begin
        write_phase <= 1'b1;
      end else begin
        write_phase <= 1'b0;
        if (last_op) begin
          busy <= 1'b0;
        end else if (at_end) begin
          element <= element + 3'd1;
          addr    <= next_down ? '1 : '0;
        end else if (down) begin
          addr <= addr - 1'b1;
        end else begin
          addr <= addr + 1'b1;
        end
      end
    end
  end

  // compare, one cycle after the read
  assign mismatch[0] = expect_q ? ~(&rdata_a_i) : (|rdata_a_i);
  assign mismatch[1] = expect_q ? ~(&rdata_b_i) : (|rdata_b_i);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_q  <= 1'b0;
      expect_q <= 1'b0;
      finish_q <= 1'b0;
      done_o   <= 1'b0;
      fail_o   <= 2'b00;
    end else begin
      check_q  <= busy & ~write_op & ~start_i;
      expect_q <= read_value;
      finish_q <= busy & last_op & ~start_i;
      if (start_i) begin
        done_o <= 1'b0;
        fail_o <= 2'b00;
      end else begin
        done_o <= done_o | finish_q;
        if (check_q) begin
          fail_o <= fail_o | mismatch;
        end
      end
    end
  end

endmodule
