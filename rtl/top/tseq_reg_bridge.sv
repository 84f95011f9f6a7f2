module tseq_reg_bridge (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        request_i,
  input  logic        write_i,
  input  logic [13:0] addr_i,
  input  logic [31:0] wdata_i,
  input  logic        target_core_i,
  output logic        issue_o,
  output logic        outstanding_o,
  output logic        done_o,
  output logic [31:0] rdata_o,
  output logic        error_o,
  output logic        creq_valid_o,
  output logic        creq_write_o,
  output logic [13:0] creq_addr_o,
  output logic [31:0] creq_wdata_o,
  input  logic        cresp_valid_i,
  input  logic [31:0] cresp_rdata_i,
  input  logic        cresp_err_i,
  input  logic        slice_ack_i,
  input  logic [31:0] slice_rdata_i
);

  logic waiting_core;
  logic answer;

  assign issue_o = request_i && !outstanding_o && !done_o && core_rst_n;
  assign answer  = outstanding_o && ((waiting_core && cresp_valid_i) || slice_ack_i);

  // core side of the access, cleared by the core reset alone; the request
  // fields follow the axi side until an access is issued, so no enable crosses,
  // and the response fields follow the target until its answer ends the access
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      creq_valid_o  <= 1'b0;
      creq_write_o  <= 1'b0;
      creq_addr_o   <= '0;
      creq_wdata_o  <= '0;
      outstanding_o <= 1'b0;
      waiting_core  <= 1'b0;
      rdata_o       <= '0;
      error_o       <= 1'b1;
    end else begin
      creq_valid_o <= issue_o && target_core_i;
      if (!outstanding_o) begin
        creq_write_o <= write_i;
        creq_addr_o  <= addr_i;
        creq_wdata_o <= wdata_i;
      end
      if (issue_o) begin
        outstanding_o <= 1'b1;
        waiting_core  <= target_core_i;
      end else if (answer) begin
        outstanding_o <= 1'b0;
      end
      if (outstanding_o && waiting_core) begin
        rdata_o <= cresp_err_i ? '0 : cresp_rdata_i;
        error_o <= cresp_err_i;
      end else if (outstanding_o) begin
        rdata_o <= slice_rdata_i;
        error_o <= 1'b0;
      end
    end
  end

  // response flag, cleared through the request so that the axi reset alone
  // empties it; an answer that finds the request gone is dropped here
  always_ff @(posedge clk) begin
    if (!request_i) begin
      done_o <= 1'b0;
    end else if (answer || !core_rst_n) begin
      done_o <= 1'b1;
    end
  end

  // the axi side holds the request low for a whole axi_clk cycle
  request_gap: assert property (@(posedge clk) disable iff (!core_rst_n) $rose(request_i) |-> !done_o);

endmodule
