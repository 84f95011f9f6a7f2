module tseq_axi_slave (
  input  logic         axi_clk,
  input  logic         axi_rst_n,
  input  logic         clk,
  input  logic         core_rst_n,

  // address bits 1:0 are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  axi_awaddr_i,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         axi_awvalid_i,
  output logic         axi_awready_o,
  input  logic [31:0]  axi_wdata_i,
  input  logic [3:0]   axi_wstrb_i,
  input  logic         axi_wvalid_i,
  output logic         axi_wready_o,
  output logic [1:0]   axi_bresp_o,
  output logic         axi_bvalid_o,
  input  logic         axi_bready_i,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  axi_araddr_i,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         axi_arvalid_i,
  output logic         axi_arready_o,
  output logic [31:0]  axi_rdata_o,
  output logic [1:0]   axi_rresp_o,
  output logic         axi_rvalid_o,
  input  logic         axi_rready_i,
  output logic         axi_irq_o,

  input  logic [4:0]   irq_status_i,

  output logic         creq_valid_o,
  output logic         creq_write_o,
  output logic [13:0]  creq_addr_o,
  output logic [31:0]  creq_wdata_o,
  input  logic         cresp_valid_i,
  input  logic [31:0]  cresp_rdata_i,
  input  logic         cresp_err_i,

  output logic [3:0]   cfg_valid_o,
  output logic         cfg_write_o,
  output logic [5:0]   cfg_addr_o,
  output logic [31:0]  cfg_wdata_o,
  input  logic [3:0]   cfg_ack_i,
  input  logic [127:0] cfg_rdata_i
);

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  typedef enum logic [2:0] {
    IDLE,
    READ_ADDR,
    WRITE_ADDR,
    BRIDGE,
    READ_RESP,
    WRITE_RESP
  } state_t;

  state_t      state;
  logic        request;
  logic        write_hold;
  logic        strobe_full;
  logic [13:0] addr_hold;
  logic [31:0] wdata_hold;
  logic        target_core;
  logic [3:0]  target_slice;

  logic        core_in_reset;
  logic        bridge_busy;
  logic        bridge_issue;
  logic        bridge_outstanding;
  logic        bridge_done;
  logic [31:0] bridge_rdata;
  logic        bridge_error;
  logic        slice_ack;
  logic [31:0] slice_rdata;

  logic        read_bridged;
  logic        write_bridged;
  logic        read_take;
  logic        write_take;
  logic [15:2] take_addr;
  logic        take_full;
  logic        take_core;
  logic        take_slice;

  logic        local_hit;
  logic        local_error;
  logic        local_write;
  logic [31:0] local_rdata;

  // 0x0100..0x0fff core registers and log, 0x1000..0x13ff slices
  function automatic logic core_range(input logic [7:0] page);
    core_range = (page[7:4] == 4'h0) && (page[3:0] != 4'h0);
  endfunction

  function automatic logic slice_range(input logic [5:0] block);
    slice_range = (block == 6'b000100);
  endfunction

  // access selection, read first
  assign read_bridged  = core_range(axi_araddr_i[15:8]) || slice_range(axi_araddr_i[15:10]);
  assign write_bridged = core_range(axi_awaddr_i[15:8]) || slice_range(axi_awaddr_i[15:10]);

  assign read_take  = (state == IDLE) && !bridge_busy && axi_arvalid_i
                      && !(read_bridged && core_in_reset);
  assign write_take = (state == IDLE) && !bridge_busy && axi_awvalid_i && axi_wvalid_i
                      && !(write_bridged && core_in_reset) && !read_take;

  assign take_addr  = read_take ? axi_araddr_i[15:2] : axi_awaddr_i[15:2];
  assign take_full  = read_take || (axi_wstrb_i == 4'hF);
  assign take_core  = take_full && core_range(take_addr[15:8]);
  assign take_slice = take_full && slice_range(take_addr[15:10]);

  // local response, 0x0000..0x00ff
  assign local_hit   = (addr_hold[13:6] == 8'h00);
  assign local_error = !local_hit || !strobe_full;
  assign local_write = (state == WRITE_ADDR) && !request && !local_error;

  // channel control
  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      state         <= IDLE;
      request       <= 1'b0;
      write_hold    <= 1'b0;
      strobe_full   <= 1'b0;
      addr_hold     <= '0;
      wdata_hold    <= '0;
      target_core   <= 1'b0;
      target_slice  <= '0;
      axi_arready_o <= 1'b0;
      axi_awready_o <= 1'b0;
      axi_wready_o  <= 1'b0;
      axi_rvalid_o  <= 1'b0;
      axi_rdata_o   <= '0;
      axi_rresp_o   <= RESP_OKAY;
      axi_bvalid_o  <= 1'b0;
      axi_bresp_o   <= RESP_OKAY;
    end else begin
      case (state)
        IDLE: begin
          if (read_take || write_take) begin
            addr_hold    <= take_addr[15:2];
            write_hold   <= write_take;
            strobe_full  <= take_full;
            target_core  <= take_core;
            target_slice <= {3'b000, take_slice} << take_addr[9:8];
            request      <= take_core || take_slice;
          end
          if (write_take) begin
            wdata_hold <= axi_wdata_i;
          end
          if (read_take) begin
            axi_arready_o <= 1'b1;
            state         <= READ_ADDR;
          end else if (write_take) begin
            axi_awready_o <= 1'b1;
            axi_wready_o  <= 1'b1;
            state         <= WRITE_ADDR;
          end
        end

        READ_ADDR: begin
          axi_arready_o <= 1'b0;
          if (request) begin
            state <= BRIDGE;
          end else begin
            axi_rvalid_o <= 1'b1;
            axi_rdata_o  <= local_error ? '0 : local_rdata;
            axi_rresp_o  <= local_error ? RESP_SLVERR : RESP_OKAY;
            state        <= READ_RESP;
          end
        end

        WRITE_ADDR: begin
          axi_awready_o <= 1'b0;
          axi_wready_o  <= 1'b0;
          if (request) begin
            state <= BRIDGE;
          end else begin
            axi_bvalid_o <= 1'b1;
            axi_bresp_o  <= local_error ? RESP_SLVERR : RESP_OKAY;
            state        <= WRITE_RESP;
          end
        end

        // the response is copied every cycle, so done gates only the valids
        BRIDGE: begin
          axi_rdata_o <= bridge_rdata;
          axi_rresp_o <= bridge_error ? RESP_SLVERR : RESP_OKAY;
          axi_bresp_o <= bridge_error ? RESP_SLVERR : RESP_OKAY;
          if (bridge_done) begin
            request <= 1'b0;
            if (write_hold) begin
              axi_bvalid_o <= 1'b1;
              state        <= WRITE_RESP;
            end else begin
              axi_rvalid_o <= 1'b1;
              state        <= READ_RESP;
            end
          end
        end

        READ_RESP: begin
          if (axi_rready_i) begin
            axi_rvalid_o <= 1'b0;
            state        <= IDLE;
          end
        end

        WRITE_RESP: begin
          if (axi_bready_i) begin
            axi_bvalid_o <= 1'b0;
            state        <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  tseq_axi_regs u_regs (
    .axi_clk        (axi_clk),
    .axi_rst_n      (axi_rst_n),
    .write_i        (local_write),
    .offset_i       (addr_hold[5:0]),
    .wdata_i        (wdata_hold),
    .rdata_o        (local_rdata),
    .irq_status_i   (irq_status_i),
    .irq_o          (axi_irq_o),
    .core_rst_n     (core_rst_n),
    .outstanding_i  (bridge_outstanding),
    .core_in_reset_o(core_in_reset),
    .bridge_busy_o  (bridge_busy)
  );

  tseq_reg_bridge u_bridge (
    .clk          (clk),
    .core_rst_n   (core_rst_n),
    .request_i    (request),
    .write_i      (write_hold),
    .addr_i       (addr_hold),
    .wdata_i      (wdata_hold),
    .target_core_i(target_core),
    .issue_o      (bridge_issue),
    .outstanding_o(bridge_outstanding),
    .done_o       (bridge_done),
    .rdata_o      (bridge_rdata),
    .error_o      (bridge_error),
    .creq_valid_o (creq_valid_o),
    .creq_write_o (creq_write_o),
    .creq_addr_o  (creq_addr_o),
    .creq_wdata_o (creq_wdata_o),
    .cresp_valid_i(cresp_valid_i),
    .cresp_rdata_i(cresp_rdata_i),
    .cresp_err_i  (cresp_err_i),
    .slice_ack_i  (slice_ack),
    .slice_rdata_i(slice_rdata)
  );

  tseq_cfg_fanout u_fanout (
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .issue_i    (bridge_issue),
    .target_i   (target_slice),
    .cfg_valid_o(cfg_valid_o),
    .cfg_ack_i  (cfg_ack_i),
    .cfg_rdata_i(cfg_rdata_i),
    .ack_o      (slice_ack),
    .rdata_o    (slice_rdata)
  );

  // slices share the request registers of the core bus
  assign cfg_write_o = creq_write_o;
  assign cfg_addr_o  = creq_addr_o[5:0];
  assign cfg_wdata_o = creq_wdata_o;

endmodule
