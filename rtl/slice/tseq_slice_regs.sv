module tseq_slice_regs (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en_i,

  input  logic         cfg_valid_i,
  input  logic         cfg_write_i,
  input  logic [5:0]   cfg_addr_i,
  input  logic [31:0]  cfg_wdata_i,
  output logic         cfg_ack_o,
  output logic [31:0]  cfg_rdata_o,

  output logic         arm_o,
  output logic         disarm_o,
  output logic         clear_counts_o,
  output logic         clear_underrun_o,
  output logic         clear_lock_lost_o,
  output logic [15:0]  match_word_o,
  output logic [15:0]  match_mask_o,
  output logic [8:0]   start_level_o,
  output logic [31:0]  loop_cfg_o,
  output logic [31:0]  loop_rate_o,
  output logic [31:0]  strobe_cfg_o,
  output logic [63:0]  deskew_o,

  input  logic [1:0]   state_i,
  input  logic         locked_i,
  input  logic         done_i,
  input  logic         underrun_i,
  input  logic         lock_lost_i,
  input  logic [8:0]   occupancy_i,
  input  logic [31:0]  loop_status_i,
  input  logic [31:0]  compare_count_i,
  input  logic [31:0]  slip_count_i,
  input  logic [31:0]  record_count_i,
  input  logic [28:0]  vector_index_i,
  input  logic [511:0] fail_count_i,
  input  logic [31:0]  lock_stats_i
);

  // north port flops, low through reset because the top's are
  logic        request;
  logic        request_write;
  logic [5:0]  request_addr;
  logic [31:0] request_data;

  always_ff @(posedge clk) begin
    request       <= cfg_valid_i;
    request_write <= cfg_write_i;
    request_addr  <= cfg_addr_i;
    request_data  <= cfg_wdata_i;
  end

  // decode
  logic       write;
  logic [5:0] word;

  assign write = request & request_write;
  assign word  = request_addr;

  logic write_ctrl;
  logic write_status;

  assign write_ctrl   = write & (word == tseq_pkg::SREG_CTRL[7:2]);
  assign write_status = write & (word == tseq_pkg::SREG_STATUS[7:2]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arm_o             <= 1'b0;
      disarm_o          <= 1'b0;
      clear_counts_o    <= 1'b0;
      clear_underrun_o  <= 1'b0;
      clear_lock_lost_o <= 1'b0;
    end else begin
      arm_o             <= write_ctrl & request_data[0];
      disarm_o          <= write_ctrl & request_data[1];
      clear_counts_o    <= write_ctrl & request_data[2];
      clear_underrun_o  <= write_status & request_data[4];
      clear_lock_lost_o <= write_status & request_data[5];
    end
  end

  // each configuration register has its own clock gate, open on a write to
  // it and during reset so that the synchronous reset reaches it
  logic [7:0] load;
  logic [7:0] load_clk;

  assign load[0] = ~rst_n | (write & (word == tseq_pkg::SREG_MATCH_WORD[7:2]));
  assign load[1] = ~rst_n | (write & (word == tseq_pkg::SREG_MATCH_MASK[7:2]));
  assign load[2] = ~rst_n | (write & (word == tseq_pkg::SREG_START_LEVEL[7:2]));
  assign load[3] = ~rst_n | (write & (word == tseq_pkg::SREG_LOOP_CFG[7:2]));
  assign load[4] = ~rst_n | (write & (word == tseq_pkg::SREG_LOOP_RATE[7:2]));
  assign load[5] = ~rst_n | (write & (word == tseq_pkg::SREG_STROBE_CFG[7:2]));
  assign load[6] = ~rst_n | (write & (word == tseq_pkg::SREG_DESKEW_LO[7:2]));
  assign load[7] = ~rst_n | (write & (word == tseq_pkg::SREG_DESKEW_HI[7:2]));

  for (genvar reg_index = 0; reg_index < 8; reg_index++) begin : g_gate
    tseq_clock_gate u_gate (
      .clk_i        (clk),
      .enable_i     (load[reg_index]),
      .test_enable_i(scan_en_i),
      .clk_o        (load_clk[reg_index])
    );
  end

  logic [4:0]  dead_band;
  logic [3:0]  lock_count;
  logic [3:0]  unlock_count;
  logic [1:0]  phase_shift;
  logic [3:0]  rate_shift;
  logic [11:0] rate;
  logic [3:0]  strobe_a;
  logic [3:0]  strobe_b;
  logic [31:0] deskew_low;
  logic [31:0] deskew_high;

  always_ff @(posedge load_clk[0]) begin
    if (!rst_n) begin
      match_word_o <= 16'h0000;
    end else begin
      match_word_o <= request_data[15:0];
    end
  end

  always_ff @(posedge load_clk[1]) begin
    if (!rst_n) begin
      match_mask_o <= 16'h0000;
    end else begin
      match_mask_o <= request_data[15:0];
    end
  end

  always_ff @(posedge load_clk[2]) begin
    if (!rst_n) begin
      start_level_o <= 9'd248;
    end else begin
      start_level_o <= request_data[8:0];
    end
  end

  // loop reset values: dead band 1.0 sample, lock 8, unlock 4, gains 1/2 and 1/32
  always_ff @(posedge load_clk[3]) begin
    if (!rst_n) begin
      dead_band    <= 5'd8;
      lock_count   <= 4'd8;
      unlock_count <= 4'd4;
      phase_shift  <= 2'd1;
      rate_shift   <= 4'd5;
    end else begin
      dead_band    <= request_data[4:0];
      lock_count   <= request_data[11:8];
      unlock_count <= request_data[15:12];
      phase_shift  <= request_data[17:16];
      rate_shift   <= request_data[23:20];
    end
  end

  // 8.0 samples in 4.8 format
  always_ff @(posedge load_clk[4]) begin
    if (!rst_n) begin
      rate <= 12'h800;
    end else begin
      rate <= request_data[11:0];
    end
  end

  always_ff @(posedge load_clk[5]) begin
    if (!rst_n) begin
      strobe_a <= 4'd2;
      strobe_b <= 4'd5;
    end else begin
      strobe_a <= request_data[3:0];
      strobe_b <= request_data[11:8];
    end
  end

  always_ff @(posedge load_clk[6]) begin
    if (!rst_n) begin
      deskew_low <= 32'h0000_0000;
    end else begin
      deskew_low <= request_data;
    end
  end

  always_ff @(posedge load_clk[7]) begin
    if (!rst_n) begin
      deskew_high <= 32'h0000_0000;
    end else begin
      deskew_high <= request_data;
    end
  end

  assign loop_cfg_o   = {8'h00, rate_shift, 2'b00, phase_shift, unlock_count, lock_count, 3'b000, dead_band};
  assign loop_rate_o  = {20'h00000, rate};
  assign strobe_cfg_o = {20'h00000, strobe_b, 4'h0, strobe_a};
  assign deskew_o     = {deskew_high, deskew_low};

  // read
  logic [31:0] status;
  logic [31:0] read_data;

  assign status = {14'h0000, 1'b0, occupancy_i, 2'b00, lock_lost_i, underrun_i, done_i, locked_i, state_i};

  always_comb begin
    read_data = 32'h0000_0000;
    case (word)
      tseq_pkg::SREG_STATUS[7:2]:        read_data = status;
      tseq_pkg::SREG_MATCH_WORD[7:2]:    read_data = {16'h0000, match_word_o};
      tseq_pkg::SREG_MATCH_MASK[7:2]:    read_data = {16'h0000, match_mask_o};
      tseq_pkg::SREG_START_LEVEL[7:2]:   read_data = {23'h000000, start_level_o};
      tseq_pkg::SREG_LOOP_CFG[7:2]:      read_data = loop_cfg_o;
      tseq_pkg::SREG_LOOP_RATE[7:2]:     read_data = loop_rate_o;
      tseq_pkg::SREG_STROBE_CFG[7:2]:    read_data = strobe_cfg_o;
      tseq_pkg::SREG_DESKEW_LO[7:2]:     read_data = deskew_low;
      tseq_pkg::SREG_DESKEW_HI[7:2]:     read_data = deskew_high;
      tseq_pkg::SREG_LOOP_STATUS[7:2]:   read_data = loop_status_i;
      tseq_pkg::SREG_COMPARE_COUNT[7:2]: read_data = compare_count_i;
      tseq_pkg::SREG_SLIP_COUNT[7:2]:    read_data = slip_count_i;
      tseq_pkg::SREG_RECORD_COUNT[7:2]:  read_data = record_count_i;
      tseq_pkg::SREG_VECTOR_INDEX[7:2]:  read_data = {3'b000, vector_index_i};
      tseq_pkg::SREG_LOCK_STATS[7:2]:    read_data = lock_stats_i;
      default: begin
        if (word[5:4] == 2'b01) begin
          read_data = fail_count_i[32 * word[3:0] +: 32];
        end
      end
    endcase
  end

  // answer two cycles after the request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_ack_o   <= 1'b0;
      cfg_rdata_o <= 32'h0000_0000;
    end else begin
      cfg_ack_o   <= request;
      cfg_rdata_o <= (request && !request_write) ? read_data : 32'h0000_0000;
    end
  end

endmodule
