module tseq_top_regs (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         creq_valid_i,
  input  logic         creq_write_i,
  input  logic [13:0]  creq_addr_i,
  // only the low bits of a write reach a register here
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  creq_wdata_i,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         cresp_valid_o,
  output logic [31:0]  cresp_rdata_o,
  output logic         cresp_err_o,

  output logic [3:0]   enable_o,
  output logic         release_o,
  output logic [4:0]   irq_status_o,

  input  logic [3:0]   slice_done_i,
  input  logic [3:0]   slice_lock_i,
  input  logic [3:0]   slice_busy_i,
  input  logic [3:0]   slice_error_i,
  input  logic         pending_i,
  input  logic         released_i,
  input  logic         staging_empty_i,
  input  logic [7:0]   stage_words_i,
  input  logic [35:0]  credit_i,

  input  logic         publish_i,
  input  logic         drop_event_i,
  input  logic [8:0]   log_count_i,
  input  logic [127:0] log_drop_i,
  output logic         log_read_o,
  output logic [7:0]   log_read_addr_o,
  input  logic [63:0]  log_read_data_i,

  input  logic         bist_refused_i,
  input  logic         bist_finished_i,
  input  logic [25:0]  bist_status_i
);

  import tseq_pkg::*;

  localparam logic [13:0] WORD_CTRL         = 14'(REG_CTRL >> 2);
  localparam logic [13:0] WORD_STATUS       = 14'(REG_STATUS >> 2);
  localparam logic [13:0] WORD_IRQ_STATUS   = 14'(REG_IRQ_STATUS >> 2);
  localparam logic [13:0] WORD_LOG_COUNT    = 14'(REG_LOG_COUNT >> 2);
  localparam logic [13:0] WORD_LOG_RELEASE  = 14'(REG_LOG_RELEASE >> 2);
  localparam logic [13:0] WORD_LOG_DROP0    = 14'(REG_LOG_DROP0 >> 2);
  localparam logic [13:0] WORD_STAGE_STATUS = 14'(REG_STAGE_STATUS >> 2);
  localparam logic [13:0] WORD_CREDIT0      = 14'(REG_CREDIT0 >> 2);
  localparam logic [13:0] WORD_BIST_STATUS  = 14'(REG_BIST_STATUS >> 2);

  logic        req_q;
  logic        write_q;
  logic        log_q;
  logic        defined_q;
  logic [13:0] addr_q;
  logic [4:0]  wdata_q;

  logic        defined;
  logic        log_window;
  logic        log_read;
  logic        log_wait_q;
  logic        log_half_q;
  logic [31:0] read_value;

  logic [3:0]  error_prev_q;
  logic [3:0]  error_rise;
  logic [4:0]  irq_set;
  logic [4:0]  irq_clear;

  // decode
  assign log_window = creq_addr_i[13:9] == LOG_WIN_BASE[15:11];

  always_comb begin
    case (creq_addr_i)
      WORD_CTRL, WORD_STATUS, WORD_IRQ_STATUS, WORD_LOG_COUNT, WORD_LOG_RELEASE,
      WORD_LOG_DROP0, WORD_LOG_DROP0 + 14'd1, WORD_LOG_DROP0 + 14'd2, WORD_LOG_DROP0 + 14'd3,
      WORD_STAGE_STATUS, WORD_CREDIT0, WORD_CREDIT0 + 14'd1, WORD_CREDIT0 + 14'd2,
      WORD_CREDIT0 + 14'd3, WORD_BIST_STATUS: defined = 1'b1;
      default: defined = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_q <= 1'b0;
    end else begin
      req_q <= creq_valid_i;
    end
  end

  always_ff @(posedge clk) begin
    write_q   <= creq_write_i;
    log_q     <= log_window;
    defined_q <= defined;
    addr_q    <= creq_addr_i;
    wdata_q   <= creq_wdata_i[4:0];
  end

  // writes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_o <= 4'hF;
    end else if (req_q && write_q && addr_q == WORD_CTRL) begin
      enable_o <= wdata_q[3:0];
    end
  end

  assign release_o = req_q & write_q & (addr_q == WORD_LOG_RELEASE) & wdata_q[0];

  // interrupt status: a new event wins over a clear in the same cycle
  assign error_rise = slice_error_i & ~error_prev_q & enable_o;
  assign irq_set    = {bist_finished_i, drop_event_i, bist_refused_i, |error_rise, publish_i};
  assign irq_clear  = {5{req_q & write_q & (addr_q == WORD_IRQ_STATUS)}} & wdata_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_prev_q <= 4'h0;
      irq_status_o <= 5'h00;
    end else begin
      error_prev_q <= slice_error_i;
      irq_status_o <= irq_set | (irq_status_o & ~irq_clear);
    end
  end

  // read values
  always_comb begin
    case (addr_q)
      WORD_CTRL:                  read_value = {28'd0, enable_o};
      WORD_STATUS:                read_value = {16'd0, ~released_i, staging_empty_i, bist_status_i[24],
                                                pending_i, slice_busy_i, slice_lock_i, slice_done_i};
      WORD_IRQ_STATUS:            read_value = {27'd0, irq_status_o};
      WORD_LOG_COUNT:             read_value = {23'd0, log_count_i};
      WORD_LOG_DROP0:             read_value = log_drop_i[31:0];
      WORD_LOG_DROP0 + 14'd1:     read_value = log_drop_i[63:32];
      WORD_LOG_DROP0 + 14'd2:     read_value = log_drop_i[95:64];
      WORD_LOG_DROP0 + 14'd3:     read_value = log_drop_i[127:96];
      WORD_STAGE_STATUS:          read_value = {24'd0, stage_words_i};
      WORD_CREDIT0:               read_value = {23'd0, credit_i[8:0]};
      WORD_CREDIT0 + 14'd1:       read_value = {23'd0, credit_i[17:9]};
      WORD_CREDIT0 + 14'd2:       read_value = {23'd0, credit_i[26:18]};
      WORD_CREDIT0 + 14'd3:       read_value = {23'd0, credit_i[35:27]};
      WORD_BIST_STATUS:           read_value = {6'd0, bist_status_i};
      default:                    read_value = 32'd0;
    endcase
  end

  // the log window reads the handed-over bank, ignores writes, and answers with an error while BIST owns the macros
  assign log_read        = req_q & log_q & ~write_q & ~bist_status_i[24];
  assign log_read_o      = log_read;
  assign log_read_addr_o = addr_q[8:1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      log_wait_q    <= 1'b0;
      cresp_valid_o <= 1'b0;
      cresp_err_o   <= 1'b0;
    end else begin
      log_wait_q    <= log_read;
      cresp_valid_o <= (req_q & ~log_read) | log_wait_q;
      cresp_err_o   <= req_q & (log_q ? bist_status_i[24] : ~defined_q);
    end
  end

  always_ff @(posedge clk) begin
    log_half_q <= addr_q[0];
    if (log_wait_q) begin
      cresp_rdata_o <= log_half_q ? log_read_data_i[63:32] : log_read_data_i[31:0];
    end else begin
      cresp_rdata_o <= write_q ? 32'd0 : read_value;
    end
  end

endmodule
