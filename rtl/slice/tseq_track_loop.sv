module tseq_track_loop (
  input  logic               clk,
  input  logic               rst_n,

  input  logic [4:0]         dead_band_i,
  input  logic [3:0]         lock_count_i,
  input  logic [3:0]         unlock_count_i,
  input  logic [1:0]         phase_shift_i,
  input  logic [3:0]         rate_shift_i,
  input  logic [15:0]        rate_i,

  input  logic               edge_found_i,
  input  logic signed [16:0] phase_error_i,
  input  logic               edge_missing_i,

  output logic signed [17:0] predict_o,
  output logic signed [17:0] predict_next_o,
  output logic signed [17:0] predict_prev_o,
  output logic signed [17:0] bound_late_o,
  output logic signed [17:0] bound_early_o,
  output logic [16:0]        gap_limit_o,
  output logic signed [14:0] correction_o,

  output logic [1:0]         edge_count_o,
  output logic [3:0]         position0_o,
  output logic [3:0]         position1_o,
  output logic               locked_o,
  output logic [31:0]        status_o
);

  localparam logic signed [17:0] EIGHT      = 18'sd32768;
  localparam logic signed [17:0] HALF       = 18'sd2048;
  localparam logic signed [17:0] STEP_MAX   = 18'sd16383;
  localparam logic signed [17:0] STEP_MIN   = -18'sd16384;
  localparam logic signed [17:0] PERIOD_MIN = 18'sd28672;
  localparam logic signed [17:0] PERIOD_MAX = 18'sd65535;

  logic [15:0]        accum;
  logic signed [14:0] correction;
  logic signed [17:0] rate_step;
  logic [15:0]        period;
  logic [15:0]        rate_seen;

  logic signed [17:0] accum_wide;
  logic signed [17:0] correction_wide;
  logic signed [17:0] period_wide;
  logic signed [17:0] half_wide;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [17:0] next_none;
  logic signed [17:0] next_one;
  logic signed [17:0] next_two;
  logic signed [17:0] round_first;
  logic signed [17:0] round_second;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0]         count;
  logic [3:0]         position0;
  logic [3:0]         position1;
  logic [1:0]         count_p1;
  logic [3:0]         position0_p1;
  logic [3:0]         position1_p1;
  logic [1:0]         count_p2;
  logic [3:0]         position0_p2;
  logic [3:0]         position1_p2;

  logic signed [17:0] error_wide;
  logic signed [17:0] dead_wide;
  logic signed [17:0] error_net;
  logic signed [17:0] excess_late;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [17:0] excess_early;
  /* verilator lint_on UNUSEDSIGNAL */
  logic               late;
  logic               early;
  logic               outside;
  logic               in_band;
  logic signed [17:0] phase_step;
  logic signed [14:0] phase_step_clamped;
  logic signed [17:0] period_sum;
  logic [15:0]        period_next;

  logic [3:0]         inside_count;
  logic [3:0]         outside_count;
  logic [3:0]         inside_next;
  logic [3:0]         outside_next;
  logic [3:0]         lock_target;
  logic [3:0]         unlock_target;
  logic               locked;
  logic               locked_next;
  logic [15:0]        error_status;

  assign accum_wide      = {2'b00, accum};
  assign correction_wide = {{3{correction[14]}}, correction};
  assign period_wide     = {2'b00, period};
  assign half_wide       = {3'b000, period[15:1]};

  // accumulator and slip decision for the window in p1, pending correction first
  assign next_none    = accum_wide + correction_wide - EIGHT;
  assign next_one     = accum_wide + correction_wide + period_wide - EIGHT;
  assign next_two     = accum_wide + correction_wide + {1'b0, period, 1'b0} - EIGHT;
  assign round_first  = accum_wide + correction_wide + HALF;
  assign round_second = accum_wide + correction_wide + period_wide + HALF;

  always_comb begin
    if (!next_none[17]) begin
      count = 2'd0;
    end else if (!next_one[17]) begin
      count = 2'd1;
    end else begin
      count = 2'd2;
    end
  end

  assign position0 = (count == 2'd0 || round_first[17]) ? 4'd0 : round_first[15:12];
  assign position1 = (count == 2'd2) ? round_second[15:12] : 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accum <= 16'd0;
    end else begin
      case (count)
        2'd0:    accum <= next_none[15:0];
        2'd1:    accum <= next_one[15:0];
        default: accum <= next_two[15:0];
      endcase
    end
  end

  // prediction record, carried to the phase detector with the window
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      predict_o      <= '0;
      predict_next_o <= '0;
      predict_prev_o <= '0;
      bound_late_o   <= '0;
      bound_early_o  <= '0;
      gap_limit_o    <= '0;
    end else begin
      predict_o      <= accum_wide + correction_wide;
      predict_next_o <= accum_wide + correction_wide + period_wide - EIGHT;
      predict_prev_o <= accum_wide + correction_wide - period_wide;
      bound_late_o   <= accum_wide + correction_wide + half_wide;
      bound_early_o  <= accum_wide + correction_wide - half_wide;
      gap_limit_o    <= {1'b0, period} + {2'b00, period[15:1]};
    end
  end

  // window count and positions, p1 to p3
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_p1     <= 2'd0;
      position0_p1 <= 4'd0;
      position1_p1 <= 4'd0;
      count_p2     <= 2'd0;
      position0_p2 <= 4'd0;
      position1_p2 <= 4'd0;
      edge_count_o <= 2'd0;
      position0_o  <= 4'd0;
      position1_o  <= 4'd0;
    end else begin
      count_p1     <= count;
      position0_p1 <= position0;
      position1_p1 <= position1;
      count_p2     <= count_p1;
      position0_p2 <= position0_p1;
      position1_p2 <= position1_p1;
      edge_count_o <= count_p2;
      position0_o  <= position0_p2;
      position1_o  <= position1_p2;
    end
  end

  // early, late or inside, net of the correction still pending
  assign error_wide   = {phase_error_i[16], phase_error_i};
  assign dead_wide    = {4'b0000, dead_band_i, 9'd0};
  assign error_net    = error_wide - correction_wide;
  assign excess_late  = error_wide - correction_wide - dead_wide;
  assign excess_early = error_wide - correction_wide + dead_wide;
  assign late         = !excess_late[17] && excess_late != 18'sd0;
  assign early        = excess_early[17];
  assign outside      = edge_found_i && (late || early);
  assign in_band       = edge_found_i && !(late || early);

  // phase correction
  assign phase_step = error_net >>> phase_shift_i;

  always_comb begin
    if (phase_step > STEP_MAX) begin
      phase_step_clamped = 15'sd16383;
    end else if (phase_step < STEP_MIN) begin
      phase_step_clamped = -15'sd16384;
    end else begin
      phase_step_clamped = phase_step[14:0];
    end
  end

  // rate word, reloaded when the nominal rate is written
  assign period_sum = period_wide + rate_step;

  always_comb begin
    if (rate_i != rate_seen) begin
      period_next = (rate_i < 16'h7000) ? 16'h7000 : rate_i;
    end else if (period_sum < PERIOD_MIN) begin
      period_next = 16'h7000;
    end else if (period_sum > PERIOD_MAX) begin
      period_next = 16'hFFFF;
    end else begin
      period_next = period_sum[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      correction   <= '0;
      rate_step    <= '0;
      period       <= 16'h8000;
      rate_seen    <= 16'h8000;
      error_status <= '0;
    end else begin
      correction <= outside ? phase_step_clamped : 15'sd0;
      rate_step  <= outside ? (error_net >>> rate_shift_i) : 18'sd0;
      period     <= period_next;
      rate_seen  <= rate_i;
      if (edge_found_i) begin
        error_status <= error_net[17:2];
      end
    end
  end

  // lock
  assign lock_target   = (lock_count_i == 4'd0) ? 4'd1 : lock_count_i;
  assign unlock_target = (unlock_count_i == 4'd0) ? 4'd1 : unlock_count_i;

  always_comb begin
    inside_next  = inside_count;
    outside_next = outside_count;
    if (edge_missing_i) begin
      inside_next  = 4'd0;
      outside_next = 4'd0;
    end else if (in_band) begin
      inside_next  = (inside_count == 4'd15) ? 4'd15 : inside_count + 4'd1;
      outside_next = 4'd0;
    end else if (outside) begin
      inside_next  = 4'd0;
      outside_next = (outside_count == 4'd15) ? 4'd15 : outside_count + 4'd1;
    end
  end

  always_comb begin
    if (locked) begin
      locked_next = !(edge_missing_i || (outside && outside_next >= unlock_target));
    end else begin
      locked_next = in_band && !edge_missing_i && inside_next >= lock_target;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inside_count  <= 4'd0;
      outside_count <= 4'd0;
      locked        <= 1'b0;
    end else begin
      inside_count  <= inside_next;
      outside_count <= outside_next;
      locked        <= locked_next;
    end
  end

  assign correction_o = correction;
  assign locked_o     = locked;
  assign status_o     = {error_status, period};

endmodule
