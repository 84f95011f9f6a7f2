module tseq_resampler #(
  parameter int HISTORY_DEPTH = 3,
  localparam int SELECT_BITS = (HISTORY_DEPTH > 2) ? 5 : 4
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic [127:0]              data_i,
  input  logic [64*SELECT_BITS-1:0] select_i,
  input  logic [1:0]                valid_i,
  input  logic [1:0]                predicted_i,
  input  logic                      locked_i,
  output logic [1:0]                res_valid_o,
  output logic [31:0]               res_word0_o,
  output logic [31:0]               res_word1_o,
  output logic                      res_locked_o,
  output logic                      loop_lost_o,
  output logic                      slip_zero_o,
  output logic                      slip_two_o
);

  localparam int WINDOW_BITS = 8 * HISTORY_DEPTH;

  logic [127:0]           delayed [4];
  logic [WINDOW_BITS-1:0] window [16];
  logic [31:0]            strobed [2];

  // The history trails the port flops by four cycles, so the select of a window meets its samples.
  always_ff @(posedge clk) begin
    delayed[0] <= data_i;
    delayed[1] <= delayed[0];
    delayed[2] <= delayed[1];
    delayed[3] <= delayed[2];
  end

  // aligned history, oldest window first
  always_comb begin
    for (int pin = 0; pin < 16; pin++) begin
      for (int depth = 0; depth < HISTORY_DEPTH; depth++) begin
        window[pin][8*depth +: 8] = delayed[3-depth][8*pin +: 8];
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      for (int pin = 0; pin < 16; pin++) begin
        for (int strobe = 0; strobe < 2; strobe++) begin
          strobed[lane][2*pin+strobe] = window[pin][select_i[((lane * 16 + pin) * 2 + strobe) * SELECT_BITS +: SELECT_BITS]];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    res_word0_o <= valid_i[0] ? strobed[0] : 32'd0;
    res_word1_o <= valid_i[1] ? strobed[1] : 32'd0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid_o  <= 2'b00;
      res_locked_o <= 1'b0;
      loop_lost_o  <= 1'b0;
      slip_zero_o  <= 1'b0;
      slip_two_o   <= 1'b0;
    end else begin
      res_valid_o  <= valid_i;
      res_locked_o <= locked_i;
      loop_lost_o  <= res_locked_o && !locked_i;
      slip_zero_o  <= locked_i && predicted_i == 2'b00;
      slip_two_o   <= locked_i && predicted_i == 2'b11;
    end
  end

endmodule
