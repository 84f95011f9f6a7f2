module tseq_tap (
  input  logic        tck,
  input  logic        tap_trst_n,
  input  logic        tap_tms_i,
  input  logic        tap_tdi_i,
  output logic        tap_tdo_o,
  output logic        tap_tdo_oe_o,
  input  logic        clk,
  input  logic        core_rst_n,
  output logic        bist_start_o,
  output logic        bist_clear_o,
  input  logic [26:0] bist_status_i,
  output logic        scan_mode_o
);

  import tseq_pkg::IR_IDCODE;
  import tseq_pkg::IR_MBIST;
  import tseq_pkg::IR_SCAN;
  import tseq_pkg::IDCODE_PART;
  import tseq_pkg::IDCODE_VALUE;

  logic        test_reset;
  logic        capture_dr;
  logic        shift_dr;
  logic        update_dr;
  logic        capture_ir;
  logic        shift_ir;
  logic        update_ir;

  logic [3:0]  ir_shift;
  logic [3:0]  instruction;
  logic [31:0] dr_shift;
  logic [26:0] status;
  logic        scan_mode_reg;
  logic        select_idcode;
  logic        select_mbist;
  logic        select_scan;
  logic        dr_long;
  logic [1:0]  mbist_command;
  logic [31:0] idcode_word;

  tseq_tap_fsm u_fsm (
    .tck         (tck),
    .tap_trst_n  (tap_trst_n),
    .tms_i       (tap_tms_i),
    .reset_o     (test_reset),
    .capture_dr_o(capture_dr),
    .shift_dr_o  (shift_dr),
    .update_dr_o (update_dr),
    .capture_ir_o(capture_ir),
    .shift_ir_o  (shift_ir),
    .update_ir_o (update_ir)
  );

  // instruction register
  always_ff @(posedge tck or negedge tap_trst_n) begin
    if (!tap_trst_n) begin
      ir_shift <= IR_IDCODE;
    end else if (capture_ir) begin
      ir_shift <= 4'b0001;
    end else if (shift_ir) begin
      ir_shift <= {tap_tdi_i, ir_shift[3:1]};
    end
  end

  always_ff @(negedge tck or negedge tap_trst_n) begin
    if (!tap_trst_n) begin
      instruction <= IR_IDCODE;
    end else if (test_reset) begin
      instruction <= IR_IDCODE;
    end else if (update_ir) begin
      instruction <= ir_shift;
    end
  end

  assign select_idcode = (instruction == IR_IDCODE);
  assign select_mbist  = (instruction == IR_MBIST);
  assign select_scan   = (instruction == IR_SCAN);
  assign dr_long       = select_idcode || select_mbist;

  // status bits move only at the start and the end of a run
  tseq_sync #(.WIDTH(27)) u_status_sync (
    .clk(tck),
    .d  (bist_status_i),
    .q  (status)
  );

  // version and manufacturer come from revision cells, not from constants, so that a metal-only
  // change can set them
  assign idcode_word[27:12] = IDCODE_PART;
  assign idcode_word[0]     = 1'b1;

  for (genvar index = 28; index < 32; index++) begin : g_rev_idcode_version
    tseq_revision_cell #(.VALUE(IDCODE_VALUE[index])) u_revision (
      .value_o(idcode_word[index])
    );
  end

  for (genvar index = 1; index < 12; index++) begin : g_rev_idcode_manufacturer
    tseq_revision_cell #(.VALUE(IDCODE_VALUE[index])) u_revision (
      .value_o(idcode_word[index])
    );
  end

  // one shift register serves every data register
  always_ff @(posedge tck or negedge tap_trst_n) begin
    if (!tap_trst_n) begin
      dr_shift <= '0;
    end else if (capture_dr) begin
      if (select_idcode) begin
        dr_shift <= idcode_word;
      end else if (select_mbist) begin
        dr_shift <= {5'b00000, status};
      end else if (select_scan) begin
        dr_shift <= {31'h00000000, scan_mode_reg};
      end else begin
        dr_shift <= '0;
      end
    end else if (shift_dr && dr_long) begin
      dr_shift <= {tap_tdi_i, dr_shift[31:1]};
    end else if (shift_dr) begin
      dr_shift[0] <= tap_tdi_i;
    end
  end

  // scan_mode: constraints set case analysis on this flop's output
  always_ff @(negedge tck or negedge tap_trst_n) begin
    if (!tap_trst_n) begin
      scan_mode_reg <= 1'b0;
    end else if (test_reset) begin
      scan_mode_reg <= 1'b0;
    end else if (update_dr && select_scan) begin
      scan_mode_reg <= dr_shift[0];
    end
  end

  assign scan_mode_o = scan_mode_reg;

  // mbist update, taken on the rising edge that leaves Update-DR
  assign mbist_command = (update_dr && select_mbist) ? dr_shift[1:0] : 2'b00;

  tseq_tap_command u_command (
    .tck       (tck),
    .tap_trst_n(tap_trst_n),
    .command_i (mbist_command),
    .clk       (clk),
    .core_rst_n(core_rst_n),
    .clear_o   (bist_clear_o),
    .start_o   (bist_start_o)
  );

  // tdo
  always_ff @(negedge tck or negedge tap_trst_n) begin
    if (!tap_trst_n) begin
      tap_tdo_o    <= 1'b0;
      tap_tdo_oe_o <= 1'b0;
    end else begin
      tap_tdo_o    <= shift_ir ? ir_shift[0] : dr_shift[0];
      tap_tdo_oe_o <= shift_ir || shift_dr;
    end
  end

endmodule
