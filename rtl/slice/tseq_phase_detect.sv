module tseq_phase_detect (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [1:0]         edge_count_i,
  input  logic [2:0]         edge_first_i,
  input  logic [2:0]         edge_last_i,
  input  logic signed [13:0] predict_i,
  input  logic signed [13:0] predict_next_i,
  input  logic signed [13:0] predict_prev_i,
  input  logic signed [13:0] bound_late_i,
  input  logic signed [13:0] bound_early_i,
  input  logic [12:0]        gap_limit_i,
  input  logic signed [10:0] correction_i,
  output logic               edge_found_o,
  output logic signed [12:0] phase_error_o,
  output logic               edge_missing_o,
  output logic [1:0]         beyond_o
);

  logic signed [13:0] measured;
  logic signed [13:0] measured_next;
  logic signed [13:0] correction;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [13:0] distance;
  logic signed [13:0] distance_next;
  logic signed [13:0] distance_prev;
  logic signed [13:0] beyond_late;
  logic signed [13:0] beyond_early;
  /* verilator lint_on UNUSEDSIGNAL */
  logic               found;
  logic [4:0]         gap;
  logic [4:0]         gap_next;
  logic [5:0]         interval;
  logic signed [14:0] interval_excess;
  logic signed [15:0] half_period;
  logic signed [15:0] since_edge;
  logic signed [15:0] beyond_first;
  logic signed [15:0] beyond_second;

  assign found = edge_count_i != 2'd0;

  // first edge against the record
  // The correction pending now was decided after the record was made, so it is taken off here.
  assign measured      = {3'b000, edge_first_i, 8'd0};
  assign measured_next = {3'b111, edge_first_i, 8'd0};
  assign correction    = {{3{correction_i[10]}}, correction_i};

  assign distance      = measured - predict_i - correction;
  assign distance_next = measured_next - predict_next_i - correction;
  assign distance_prev = measured - predict_prev_i - correction;
  assign beyond_late   = measured - bound_late_i - correction;
  assign beyond_early  = measured - bound_early_i - correction;

  // missing edge check
  assign interval = found ? {3'b000, edge_first_i} + {1'b0, gap} : {1'b0, gap} + 6'd8;
  assign interval_excess = {1'b0, interval, 8'd0} - {2'b00, gap_limit_i};

  always_comb begin
    if (found) begin
      gap_next = 5'd8 - {2'b00, edge_last_i};
    end else if (gap > 5'd23) begin
      gap_next = 5'd31;
    end else begin
      gap_next = gap + 5'd8;
    end
  end

  // lanes predicted more than half a period after the last measured edge
  // The second lane's record counts from the start of the next window, so one window is added back here.
  assign half_period   = 16'(bound_late_i) - 16'(predict_i);
  assign since_edge    = {3'b000, gap_next, 8'd0} - 16'sd2048;
  assign beyond_first  = 16'(predict_i) + since_edge - half_period;
  assign beyond_second = 16'(predict_next_i) + since_edge + 16'sd2048 - half_period;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gap            <= 5'd0;
      edge_found_o   <= 1'b0;
      phase_error_o  <= '0;
      edge_missing_o <= 1'b0;
      beyond_o       <= 2'b00;
    end else begin
      gap          <= gap_next;
      edge_found_o <= found;
      if (!beyond_late[13]) begin
        phase_error_o <= distance_next[12:0];
      end else if (beyond_early[13]) begin
        phase_error_o <= distance_prev[12:0];
      end else begin
        phase_error_o <= distance[12:0];
      end
      edge_missing_o <= !interval_excess[14] && interval_excess != 15'sd0;
      beyond_o       <= {!beyond_second[15] && beyond_second != 16'sd0, !beyond_first[15] && beyond_first != 16'sd0};
    end
  end

endmodule
