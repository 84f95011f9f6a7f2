module tseq_axi_regs (
  input  logic        axi_clk,
  input  logic        axi_rst_n,
  input  logic        write_i,
  input  logic [5:0]  offset_i,
  input  logic [31:0] wdata_i,
  output logic [31:0] rdata_o,
  input  logic [4:0]  irq_status_i,
  output logic        irq_o,
  input  logic        core_rst_n,
  input  logic        outstanding_i,
  output logic        core_in_reset_o,
  output logic        bridge_busy_o
);

  import tseq_pkg::REG_ID;
  import tseq_pkg::REG_SCRATCH;
  import tseq_pkg::REG_IRQ_ENABLE;
  import tseq_pkg::REG_BRIDGE_STATUS;
  import tseq_pkg::ID_VALUE;

  logic [31:0] scratch;
  logic [4:0]  irq_enable;
  logic [31:0] id_word;

  // the revision half of ID comes from revision cells, not from a constant, so that a metal-only
  // change can set it
  assign id_word[31:16] = ID_VALUE[31:16];

  for (genvar index = 0; index < 16; index++) begin : g_rev_id
    tseq_revision_cell #(.VALUE(ID_VALUE[index])) u_revision (
      .value_o(id_word[index])
    );
  end

  // the two status copies reset to the blocking value, so nothing reaches the
  // bridge in the first cycle after the axi reset before the core side is seen
  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      scratch         <= '0;
      irq_enable      <= '0;
      irq_o           <= 1'b0;
      core_in_reset_o <= 1'b1;
      bridge_busy_o   <= 1'b1;
    end else begin
      if (write_i && (offset_i == REG_SCRATCH[7:2])) begin
        scratch <= wdata_i;
      end
      if (write_i && (offset_i == REG_IRQ_ENABLE[7:2])) begin
        irq_enable <= wdata_i[4:0];
      end
      irq_o           <= |(irq_status_i & irq_enable);
      core_in_reset_o <= !core_rst_n;
      bridge_busy_o   <= outstanding_i;
    end
  end

  always_comb begin
    case (offset_i)
      REG_ID[7:2]:            rdata_o = id_word;
      REG_SCRATCH[7:2]:       rdata_o = scratch;
      REG_IRQ_ENABLE[7:2]:    rdata_o = {27'h0000000, irq_enable};
      REG_BRIDGE_STATUS[7:2]: rdata_o = {30'h00000000, bridge_busy_o, core_in_reset_o};
      default:                rdata_o = '0;
    endcase
  end

endmodule
