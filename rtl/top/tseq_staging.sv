module tseq_staging (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         word_valid_i,
  input  logic [255:0] word_data_i,
  input  logic         word_last_i,
  output logic         write_ok_o,
  output logic         write_ok_next_o,

  input  logic         send_ok_i,
  output logic         send_o,
  input  logic [3:0]   send_mask_i,

  output logic [3:0]   dist_valid_o,
  output logic [255:0] dist_data_o,
  output logic         dist_last_o,

  output logic [7:0]   words_o,
  output logic         empty_o,

  input  logic         bist_run_i,
  input  logic         bist_ce_i,
  input  logic         bist_we_i,
  input  logic [5:0]   bist_addr_i,
  input  logic         bist_data_i,
  output logic [255:0] bist_rdata_a_o,
  output logic [255:0] bist_rdata_b_o
);

  logic         fill_sel;
  logic [5:0]   fill_count;
  logic [1:0]   bank_full;
  logic [1:0]   bank_last;
  logic [5:0]   bank_end [2];
  logic         drain_sel;
  logic [5:0]   drain_ptr;

  logic         write;
  logic         handover;
  logic         read;
  logic         read_end;
  logic [1:0]   bank_full_next;
  logic         fill_sel_next;

  logic [3:0]   read_mask_q;
  logic         read_bank_q;
  logic         read_last_q;

  logic [1:0]   ram_ce;
  logic [1:0]   ram_we;
  logic [5:0]   ram_addr [2];
  logic [255:0] ram_wdata;
  logic [255:0] rdata_a;
  logic [255:0] rdata_b;

  // fill side
  assign write_ok_o = ~bank_full[fill_sel];
  assign write      = word_valid_i & write_ok_o;
  assign handover   = write & (word_last_i | (&fill_count));

  // drain side
  assign read     = ~bist_run_i & bank_full[drain_sel] & send_ok_i;
  assign read_end = read & (drain_ptr == bank_end[drain_sel]);
  assign send_o   = read;

  // bank ownership
  always_comb begin
    bank_full_next = bank_full;
    if (handover) begin
      bank_full_next[fill_sel] = 1'b1;
    end
    if (read_end) begin
      bank_full_next[drain_sel] = 1'b0;
    end
  end

  assign fill_sel_next   = fill_sel ^ handover;
  assign write_ok_next_o = ~bank_full_next[fill_sel_next];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_sel   <= 1'b0;
      fill_count <= 6'd0;
      bank_full  <= 2'b00;
      drain_sel  <= 1'b0;
      drain_ptr  <= 6'd0;
      words_o    <= 8'd0;
    end else begin
      fill_sel  <= fill_sel_next;
      bank_full <= bank_full_next;
      drain_sel <= drain_sel ^ read_end;
      words_o   <= words_o + {7'd0, write} - {7'd0, read};
      if (handover) begin
        fill_count <= 6'd0;
      end else if (write) begin
        fill_count <= fill_count + 6'd1;
      end
      if (read_end) begin
        drain_ptr <= 6'd0;
      end else if (read) begin
        drain_ptr <= drain_ptr + 6'd1;
      end
    end
  end

  // length and last flag of a handed-over bank, read only while it is full
  always_ff @(posedge clk) begin
    if (handover) begin
      bank_end[fill_sel]  <= fill_count;
      bank_last[fill_sel] <= word_last_i;
    end
  end

  // macro ports: a full bank is addressed by the drain pointer, any other by the fill count
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      if (bist_run_i) begin
        ram_ce[bank]   = bist_ce_i;
        ram_we[bank]   = bist_we_i;
        ram_addr[bank] = bist_addr_i;
      end else begin
        ram_ce[bank]   = (write & (fill_sel == 1'(bank))) | (read & (drain_sel == 1'(bank)));
        ram_we[bank]   = write & (fill_sel == 1'(bank));
        ram_addr[bank] = bank_full[bank] ? drain_ptr : fill_count;
      end
    end
  end

  assign ram_wdata = bist_run_i ? {256{bist_data_i}} : word_data_i;

  tseq_sram_64x256 u_bank_a (
    .clk  (clk),
    .ce   (ram_ce[0]),
    .we   (ram_we[0]),
    .addr (ram_addr[0]),
    .wdata(ram_wdata),
    .rdata(rdata_a)
  );

  tseq_sram_64x256 u_bank_b (
    .clk  (clk),
    .ce   (ram_ce[1]),
    .we   (ram_we[1]),
    .addr (ram_addr[1]),
    .wdata(ram_wdata),
    .rdata(rdata_b)
  );

  assign bist_rdata_a_o = rdata_a;
  assign bist_rdata_b_o = rdata_b;

  // read pipeline: macro read, then the distribution register beside the macros
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_mask_q  <= 4'd0;
      dist_valid_o <= 4'd0;
    end else begin
      read_mask_q  <= send_mask_i;
      dist_valid_o <= read_mask_q;
    end
  end

  always_ff @(posedge clk) begin
    read_bank_q <= drain_sel;
    read_last_q <= read_end & bank_last[drain_sel];
    dist_last_o <= read_last_q;
    dist_data_o <= read_bank_q ? rdata_b : rdata_a;
  end

  assign empty_o = (words_o == 8'd0) & ~(|read_mask_q) & ~(|dist_valid_o);

  // the start rule leaves nothing in staging for the engine to overwrite
  assert property (@(posedge clk) disable iff (!rst_n) !(bist_run_i && (word_valid_i || (|bank_full))));

endmodule
