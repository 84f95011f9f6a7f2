module tseq_log (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en_i,

  input  logic         rec_valid_i,
  input  logic [63:0]  rec_data_i,
  input  logic [7:0]   queue_drop_i,

  input  logic         swap_i,
  output logic         publish_o,
  output logic [8:0]   count_o,
  output logic [127:0] drop_o,
  output logic         logging_empty_o,
  output logic         drop_event_o,

  input  logic         read_i,
  input  logic [7:0]   read_addr_i,
  output logic [63:0]  read_data_o,

  input  logic         bist_run_i,
  input  logic         bist_ce_i,
  input  logic         bist_we_i,
  input  logic [7:0]   bist_addr_i,
  input  logic         bist_data_i,
  output logic [63:0]  bist_rdata_a_o,
  output logic [63:0]  bist_rdata_b_o
);

  logic         log_sel;
  logic [8:0]   count;
  logic         write;
  logic         bank_drop;
  logic [8:0]   count_next;
  logic         read_bank_q;

  logic [1:0]   ram_ce;
  logic [1:0]   ram_we;
  logic [7:0]   ram_addr [2];
  logic [63:0]  ram_wdata;
  logic [63:0]  rdata_a;
  logic [63:0]  rdata_b;

  logic [7:0]   drop_pending;
  logic [127:0] drop_total;
  logic         publish_clk;

  // a record that finds the bank full, or the macros under test, is dropped
  assign write      = rec_valid_i & ~count[8] & ~bist_run_i;
  assign bank_drop  = rec_valid_i & ~write;
  assign count_next = count + {8'd0, write};

  // a write in the swap cycle still lands in the bank being handed over
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      log_sel   <= 1'b0;
      count     <= 9'd0;
      count_o   <= 9'd0;
      publish_o <= 1'b0;
    end else begin
      log_sel   <= log_sel ^ swap_i;
      count     <= swap_i ? 9'd0 : count_next;
      publish_o <= swap_i;
      if (swap_i) begin
        count_o <= count_next;
      end
    end
  end

  assign logging_empty_o = count == 9'd0;

  // macro ports: the logging bank is written, the handed-over bank is read
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      if (bist_run_i) begin
        ram_ce[bank]   = bist_ce_i;
        ram_we[bank]   = bist_we_i;
        ram_addr[bank] = bist_addr_i;
      end else if (log_sel == 1'(bank)) begin
        ram_ce[bank]   = write;
        ram_we[bank]   = 1'b1;
        ram_addr[bank] = count[7:0];
      end else begin
        ram_ce[bank]   = read_i;
        ram_we[bank]   = 1'b0;
        ram_addr[bank] = read_addr_i;
      end
    end
  end

  assign ram_wdata = bist_run_i ? {64{bist_data_i}} : rec_data_i;

  tseq_sram_256x64 u_bank_a (
    .clk  (clk),
    .ce   (ram_ce[0]),
    .we   (ram_we[0]),
    .addr (ram_addr[0]),
    .wdata(ram_wdata),
    .rdata(rdata_a)
  );

  tseq_sram_256x64 u_bank_b (
    .clk  (clk),
    .ce   (ram_ce[1]),
    .we   (ram_we[1]),
    .addr (ram_addr[1]),
    .wdata(ram_wdata),
    .rdata(rdata_b)
  );

  assign bist_rdata_a_o = rdata_a;
  assign bist_rdata_b_o = rdata_b;

  always_ff @(posedge clk) begin
    read_bank_q <= ~log_sel;
  end

  assign read_data_o = read_bank_q ? rdata_b : rdata_a;

  // drops are added one cycle late, so the drop counts are published one cycle after the swap
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_pending <= 8'd0;
      drop_event_o <= 1'b0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        drop_pending[2*k +: 2] <= queue_drop_i[2*k +: 2] + {1'b0, bank_drop & (rec_data_i[63:62] == 2'(k))};
      end
      drop_event_o <= bank_drop | (|queue_drop_i);
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_drop
    logic [31:0] running;
    logic [32:0] sum;
    logic [31:0] total;

    assign sum   = {1'b0, running} + {31'd0, drop_pending[2*k +: 2]};
    assign total = sum[32] ? 32'hFFFF_FFFF : sum[31:0];

    always_ff @(posedge clk) begin
      if (!rst_n || publish_o) begin
        running <= 32'd0;
      end else begin
        running <= total;
      end
    end

    assign drop_total[32*k +: 32] = total;
  end

  tseq_clock_gate u_publish_gate (
    .clk_i        (clk),
    .enable_i     (publish_o | ~rst_n),
    .test_enable_i(scan_en_i),
    .clk_o        (publish_clk)
  );

  always_ff @(posedge publish_clk) begin
    if (!rst_n) begin
      drop_o <= 128'd0;
    end else begin
      drop_o <= drop_total;
    end
  end

endmodule
