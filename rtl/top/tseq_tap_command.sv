module tseq_tap_command (
  input  logic       tck,
  input  logic       tap_trst_n,
  input  logic [1:0] command_i,
  input  logic       clk,
  input  logic       core_rst_n,
  output logic       clear_o,
  output logic       start_o
);

  logic       request;
  logic [1:0] command;
  logic       acknowledge;
  logic       request_clk;
  logic       seen;
  logic       strobe;
  logic       start_delay;

  // tck side: four-phase request, command held while it is up; a command that
  // finds the handshake busy is dropped (a full scan between updates takes longer)
  always_ff @(posedge tck or negedge tap_trst_n) begin
    if (!tap_trst_n) begin
      request <= 1'b0;
      command <= 2'b00;
    end else if (request && acknowledge) begin
      request <= 1'b0;
    end else if (!request && !acknowledge && (command_i != 2'b00)) begin
      request <= 1'b1;
      command <= command_i;
    end
  end

  tseq_sync #(.WIDTH(1)) u_request_sync (
    .clk(clk),
    .d  (request),
    .q  (request_clk)
  );

  // clk side: seen has no reset so that it follows the request through a core
  // reset; a request seen before the reset must not pulse again after it
  always_ff @(posedge clk) begin
    seen <= request_clk;
  end

  assign strobe = request_clk && !seen;

  // the start trails the clear by one cycle, so a refusal outlives the clear
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      clear_o     <= 1'b0;
      start_delay <= 1'b0;
      start_o     <= 1'b0;
    end else begin
      clear_o     <= strobe && command[1];
      start_delay <= strobe && command[0];
      start_o     <= start_delay;
    end
  end

  tseq_sync #(.WIDTH(1)) u_acknowledge_sync (
    .clk(tck),
    .d  (seen),
    .q  (acknowledge)
  );

endmodule
