module tseq_track_loop (
  input  logic               clk,
  input  logic               rst_n,

  input  logic [4:0]         dead_band_i,
  input  logic [3:0]         lock_count_i,
  input  logic [3:0]         unlock_count_i,
  input  logic [1:0]         phase_shift_i,
  input  logic [3:0]         rate_shift_i,
  input  logic [11:0]        rate_i,

  input  logic               edge_found_i,
  input  logic signed [12:0] phase_error_i,
  input  logic               edge_missing_i,
  input  logic [1:0]         beyond_i,

  output logic signed [13:0] predict_o,
  output logic signed [13:0] predict_next_o,
  output logic signed [13:0] predict_prev_o,
  output logic signed [13:0] bound_late_o,
  output logic signed [13:0] bound_early_o,
  output logic [12:0]        gap_limit_o,
  output logic signed [10:0] correction_o,

  output logic [1:0]         edge_count_o,
  output logic [3:0]         position0_o,
  output logic [3:0]         position1_o,
  output logic [1:0]         beyond_o,
  output logic               locked_o,
  output logic [31:0]        status_o
);

  localparam logic signed [13:0] EIGHT      = 14'sd2048;
  localparam logic signed [13:0] HALF       = 14'sd128;
  localparam logic signed [13:0] STEP_MAX   = 14'sd1023;
  localparam logic signed [13:0] STEP_MIN   = -14'sd1024;
  localparam logic signed [13:0] PERIOD_MIN = 14'sd1792;
  localparam logic signed [13:0] PERIOD_MAX = 14'sd4095;

  logic [11:0]        accum;
  logic signed [10:0] correction;
  logic signed [13:0] rate_step;
  logic [11:0]        period;
  logic [11:0]        rate_seen;

  logic signed [13:0] accum_wide;
  logic signed [13:0] correction_wide;
  logic signed [13:0] period_wide;
  logic signed [13:0] double_wide;
  logic signed [13:0] half_wide;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [13:0] next_none;
  logic signed [13:0] next_one;
  logic signed [13:0] next_two;
  logic signed [13:0] round_first;
  logic signed [13:0] round_second;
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

  logic signed [13:0] error_wide;
  logic signed [13:0] dead_wide;
  logic signed [13:0] error_net;
  logic signed [13:0] excess_late;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [13:0] excess_early;
  /* verilator lint_on UNUSEDSIGNAL */
  logic               decide;
  logic               late;
  logic               early;
  logic               outside;
  logic               in_band;
  logic signed [13:0] phase_step;
  logic signed [10:0] phase_step_clamped;
  logic signed [13:0] period_sum;
  logic [11:0]        rate_clamped;
  logic [11:0]        period_next;

  logic [3:0]         inside_count;
  logic [3:0]         outside_count;
  logic [3:0]         inside_next;
  logic [3:0]         outside_next;
  logic [3:0]         lock_target;
  logic [3:0]         unlock_target;
  logic               lock_reach;
  logic               unlock_reach;
  logic               locked;
  logic               locked_next;
  logic signed [13:0] error_status;

  assign accum_wide      = {2'b00, accum};
  assign correction_wide = {{3{correction[10]}}, correction};
  assign period_wide     = {2'b00, period};
  assign double_wide     = {1'b0, period, 1'b0};
  assign half_wide       = {3'b000, period[11:1]};

  // accumulator and slip decision
  assign next_none    = accum_wide + correction_wide - EIGHT;
  assign next_one     = accum_wide + correction_wide + period_wide - EIGHT;
  assign next_two     = accum_wide + correction_wide + double_wide - EIGHT;
  assign round_first  = accum_wide + correction_wide + HALF;
  assign round_second = accum_wide + correction_wide + period_wide + HALF;

  always_comb begin
    if (!next_none[13]) begin
      count = 2'd0;
    end else if (!next_one[13]) begin
      count = 2'd1;
    end else begin
      count = 2'd2;
    end
  end

  assign position0 = (count == 2'd0 || round_first[13]) ? 4'd0 : round_first[11:8];
  assign position1 = (count == 2'd2) ? round_second[11:8] : 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accum <= 12'd0;
    end else begin
      case (count)
        2'd0:    accum <= next_none[11:0];
        2'd1:    accum <= next_one[11:0];
        default: accum <= next_two[11:0];
      endcase
    end
  end

  // prediction record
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
      gap_limit_o    <= {1'b0, period} + {2'b00, period[11:1]};
    end
  end

  // count, positions and unconfirmed lanes, p1 to p3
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
      beyond_o     <= 2'b00;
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
      beyond_o     <= beyond_i;
    end
  end

  // early, late or inside
  // The correction decided in the previous cycle is not in the error yet, so it is taken off here.
  // That difference is not wrapped into one period again, so while unlocked a window that finds a
  // correction pending makes no decision, which keeps acquisition out of a two-window limit cycle.
  assign error_wide   = {phase_error_i[12], phase_error_i};
  assign dead_wide    = {4'b0000, dead_band_i, 5'd0};
  assign error_net    = error_wide - correction_wide;
  assign excess_late  = error_wide - correction_wide - dead_wide;
  assign excess_early = error_wide - correction_wide + dead_wide;
  assign decide       = edge_found_i && (locked || correction == 11'sd0);
  assign late         = !excess_late[13] && excess_late != 14'sd0;
  assign early        = excess_early[13];
  assign outside      = decide && (late || early);
  assign in_band      = decide && !(late || early);

  // phase correction
  assign phase_step = error_net >>> phase_shift_i;

  always_comb begin
    if (phase_step > STEP_MAX) begin
      phase_step_clamped = 11'sd1023;
    end else if (phase_step < STEP_MIN) begin
      phase_step_clamped = -11'sd1024;
    end else begin
      phase_step_clamped = phase_step[10:0];
    end
  end

  // rate word
  assign period_sum = period_wide + rate_step;

  assign rate_clamped = (rate_i < 12'h700) ? 12'h700 : rate_i;

  always_comb begin
    if (rate_i != rate_seen) begin
      period_next = rate_clamped;
    end else if (period_sum < PERIOD_MIN) begin
      period_next = 12'h700;
    end else if (period_sum > PERIOD_MAX) begin
      period_next = 12'hFFF;
    end else begin
      period_next = period_sum[11:0];
    end
  end

  // The rate word resets to the value of LOOP_RATE, so that the reset value is kept in one place.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      period <= rate_clamped;
    end else begin
      period <= period_next;
    end
  end

  always_ff @(posedge clk) begin
    rate_seen <= rate_i;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      correction   <= '0;
      rate_step    <= '0;
      error_status <= '0;
    end else begin
      correction <= outside ? phase_step_clamped : 11'sd0;
      rate_step  <= outside ? (error_net >>> rate_shift_i) : 14'sd0;
      if (decide) begin
        error_status <= error_net;
      end
    end
  end

  // lock
  assign lock_target   = (lock_count_i == 4'd0) ? 4'd1 : lock_count_i;
  assign unlock_target = (unlock_count_i == 4'd0) ? 4'd1 : unlock_count_i;
  assign lock_reach    = inside_count >= lock_target - 4'd1;
  assign unlock_reach  = outside_count >= unlock_target - 4'd1;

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
      locked_next = !(edge_missing_i || (outside && unlock_reach));
    end else begin
      locked_next = in_band && !edge_missing_i && lock_reach;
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
  assign status_o     = {{2{error_status[13]}}, error_status, 4'd0, period};

endmodule
