module tseq_strobe_select #(
  parameter int HISTORY_DEPTH = 3,
  localparam int SELECT_BITS = (HISTORY_DEPTH > 2) ? 5 : 4
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic [3:0]                offset_a_i,
  input  logic [3:0]                offset_b_i,
  input  logic [63:0]               deskew_i,
  input  logic [1:0]                edge_count_i,
  input  logic [3:0]                position0_i,
  input  logic [3:0]                position1_i,
  input  logic                      locked_i,
  input  logic [1:0]                beyond_i,
  input  logic                      edge_missing_i,
  output logic [64*SELECT_BITS-1:0] select_o,
  output logic [1:0]                valid_o,
  output logic [1:0]                predicted_o,
  output logic                      locked_o
);

  localparam logic signed [5:0] DELAY_MAX = 6'(8 * HISTORY_DEPTH - 9);

  logic signed [5:0]      delay_sum [16][2];
  logic [SELECT_BITS-1:0] delay [16][2];
  logic [SELECT_BITS-1:0] select_next [2][16][2];
  logic [1:0]             predicted;

  // offset plus deskew, clamped
  always_comb begin
    for (int pin = 0; pin < 16; pin++) begin
      delay_sum[pin][0] = {2'b00, offset_a_i} + {{2{deskew_i[4*pin+3]}}, deskew_i[4*pin +: 4]};
      delay_sum[pin][1] = {2'b00, offset_b_i} + {{2{deskew_i[4*pin+3]}}, deskew_i[4*pin +: 4]};
    end
  end

  always_comb begin
    for (int pin = 0; pin < 16; pin++) begin
      for (int strobe = 0; strobe < 2; strobe++) begin
        if (delay_sum[pin][strobe] < 6'sd0) begin
          delay[pin][strobe] = '0;
        end else if (delay_sum[pin][strobe] > DELAY_MAX) begin
          delay[pin][strobe] = DELAY_MAX[SELECT_BITS-1:0];
        end else begin
          delay[pin][strobe] = delay_sum[pin][strobe][SELECT_BITS-1:0];
        end
      end
    end
  end

  // sample index per lane, pin and strobe
  always_comb begin
    for (int pin = 0; pin < 16; pin++) begin
      for (int strobe = 0; strobe < 2; strobe++) begin
        select_next[0][pin][strobe] = SELECT_BITS'(position0_i) + delay[pin][strobe];
        select_next[1][pin][strobe] = SELECT_BITS'(position1_i) + delay[pin][strobe];
      end
    end
  end

  // One register per multiplexer keeps every select net local to its multiplexer.
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      for (int pin = 0; pin < 16; pin++) begin
        for (int strobe = 0; strobe < 2; strobe++) begin
          select_o[((lane * 16 + pin) * 2 + strobe) * SELECT_BITS +: SELECT_BITS] <= select_next[lane][pin][strobe];
        end
      end
    end
  end

  // lanes
  // edge_missing_i already belongs to the next window, so a lane predicted after the last measured edge
  // is dropped here when that window finds the edge missing, before the back half compares it.
  assign predicted = {edge_count_i == 2'd2, edge_count_i != 2'd0};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_o     <= 2'b00;
      predicted_o <= 2'b00;
      locked_o    <= 1'b0;
    end else begin
      valid_o     <= predicted & ~(beyond_i & {2{edge_missing_i}});
      predicted_o <= predicted;
      locked_o    <= locked_i;
    end
  end

endmodule
