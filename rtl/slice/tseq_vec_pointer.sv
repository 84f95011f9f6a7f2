module tseq_vec_pointer (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [1:0]  valid_i,
  input  logic [1:0]  match_i,
  input  logic        locked_i,

  input  logic        write_i,
  input  logic        write_last_i,
  input  logic        last_even_ahead_i,
  input  logic        last_odd_ahead_i,

  input  logic [8:0]  start_level_i,
  input  logic        arm_i,
  input  logic        disarm_i,
  input  logic        clear_underrun_i,
  input  logic        clear_lock_lost_i,

  output logic        rd_en_o,
  output logic [6:0]  even_addr_o,
  output logic [6:0]  odd_addr_o,
  output logic [6:0]  even_ahead_o,
  output logic [6:0]  odd_ahead_o,

  output logic [1:0]  compare_o,
  output logic [7:0]  bank_o,
  output logic [28:0] index0_o,
  output logic [28:0] index1_o,
  output logic [1:0]  credit_o,

  output logic [1:0]  state_o,
  output logic        run_entry_o,
  output logic        done_o,
  output logic        underrun_o,
  output logic        lock_lost_o,
  output logic [8:0]  occupancy_o,
  output logic [28:0] vector_index_o
);

  logic [1:0]  state;
  logic        phase;
  logic [6:0]  even_addr;
  logic [6:0]  odd_addr;
  logic [6:0]  even_ahead;
  logic [6:0]  odd_ahead;
  logic        last_head;
  logic        last_second;
  logic [8:0]  occupancy;
  logic [8:0]  last_count;
  logic [28:0] vector_index;

  logic armed;
  logic running;
  logic has_one;
  logic has_two;
  logic start_ok;

  assign armed   = state == tseq_pkg::ST_ARMED;
  assign running = state == tseq_pkg::ST_RUN;
  assign has_one = occupancy != 9'd0;
  assign has_two = occupancy[8:1] != 8'd0;

  // match acceptance
  logic accept_lane0;
  logic accept_lane1;
  logic accept;
  logic lock_fail;

  assign accept_lane0 = armed & locked_i & start_ok & valid_i[0] & match_i[0];
  assign accept_lane1 = armed & locked_i & start_ok & valid_i[1] & match_i[1];
  assign accept       = accept_lane0 | accept_lane1;
  assign lock_fail    = running & ~locked_i;

  // lanes that want a vector, the first takes the head
  logic need0;
  logic need1;

  assign need0 = running & locked_i & valid_i[0];
  assign need1 = (running & locked_i & valid_i[1]) | (accept_lane0 & valid_i[1]);

  // lane 1 is not compared after the last vector in lane 0
  logic       compare0;
  logic       compare1;
  logic       last_hit;
  logic       underrun;
  logic [1:0] advance;

  assign compare0 = need0 & has_one;
  assign compare1 = need1 & (need0 ? (has_two & ~last_head) : has_one);
  assign last_hit = (compare0 & last_head) | (compare1 & (need0 ? last_second : last_head));
  assign underrun = (need0 & ~has_one) | (need1 & ~compare1 & ~(compare0 & last_head));
  assign advance  = {compare0 & compare1, compare0 ^ compare1};

  // state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= tseq_pkg::ST_IDLE;
    end else if (disarm_i) begin
      state <= tseq_pkg::ST_IDLE;
    end else if (arm_i) begin
      state <= tseq_pkg::ST_ARMED;
    end else if (last_hit) begin
      state <= tseq_pkg::ST_IDLE;
    end else if (underrun || lock_fail) begin
      state <= tseq_pkg::ST_ARMED;
    end else if (accept) begin
      state <= tseq_pkg::ST_RUN;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_o      <= 1'b0;
      underrun_o  <= 1'b0;
      lock_lost_o <= 1'b0;
    end else begin
      if (arm_i && !disarm_i) begin
        done_o <= 1'b0;
      end else if (last_hit) begin
        done_o <= 1'b1;
      end
      if (arm_i && !disarm_i) begin
        underrun_o <= 1'b0;
      end else if (underrun) begin
        underrun_o <= 1'b1;
      end else if (clear_underrun_i) begin
        underrun_o <= 1'b0;
      end
      if (arm_i && !disarm_i) begin
        lock_lost_o <= 1'b0;
      end else if (lock_fail) begin
        lock_lost_o <= 1'b1;
      end else if (clear_lock_lost_i) begin
        lock_lost_o <= 1'b0;
      end
    end
  end

  // read pointer as one address per bank and the bank of the head
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase      <= 1'b0;
      even_addr  <= 7'd0;
      odd_addr   <= 7'd0;
      even_ahead <= 7'd1;
      odd_ahead  <= 7'd1;
    end else begin
      phase <= phase ^ advance[0];
      if (advance[1] || (advance[0] && !phase)) begin
        even_addr  <= even_ahead;
        even_ahead <= even_ahead + 7'd1;
      end
      if (advance[1] || (advance[0] && phase)) begin
        odd_addr  <= odd_ahead;
        odd_ahead <= odd_ahead + 7'd1;
      end
    end
  end

  assign rd_en_o      = state != tseq_pkg::ST_IDLE;
  assign even_addr_o  = even_addr;
  assign odd_addr_o   = odd_addr;
  assign even_ahead_o = even_ahead;
  assign odd_ahead_o  = odd_ahead;

  // the last flags of the head and the vector after it are held in flops, and
  // the flags two and three ahead are looked up a cycle early, to keep the
  // flag lookup out of the compare decision. A vector written straight into
  // the head or second place takes its flag from the write
  logic       last_third;
  logic       last_fourth;
  logic [3:0] occupancy_is;
  logic       left_none;
  logic       left_one;

  assign last_third   = phase ? last_odd_ahead_i : last_even_ahead_i;
  assign last_fourth  = phase ? last_even_ahead_i : last_odd_ahead_i;
  assign occupancy_is = {occupancy == 9'd3, occupancy == 9'd2, occupancy == 9'd1, occupancy == 9'd0};

  always_comb begin
    case (advance)
      2'd1:    {left_one, left_none} = occupancy_is[2:1];
      2'd2:    {left_one, left_none} = occupancy_is[3:2];
      default: {left_one, left_none} = occupancy_is[1:0];
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_head   <= 1'b0;
      last_second <= 1'b0;
    end else begin
      if (write_i && left_none) begin
        last_head <= write_last_i;
      end else if (advance[1]) begin
        last_head <= last_third;
      end else if (advance[0]) begin
        last_head <= last_second;
      end
      if (write_i && left_one) begin
        last_second <= write_last_i;
      end else if (advance[1]) begin
        last_second <= last_fourth;
      end else if (advance[0]) begin
        last_second <= last_third;
      end
    end
  end

  // readable vectors and last flags among them
  logic [8:0] occupancy_next;
  logic [8:0] last_count_next;

  always_comb begin
    case ({write_i, advance})
      3'b001:  occupancy_next = occupancy - 9'd1;
      3'b010:  occupancy_next = occupancy - 9'd2;
      3'b100:  occupancy_next = occupancy + 9'd1;
      3'b110:  occupancy_next = occupancy - 9'd1;
      default: occupancy_next = occupancy;
    endcase
  end

  always_comb begin
    case ({write_i & write_last_i, last_hit})
      2'b01:   last_count_next = last_count - 9'd1;
      2'b10:   last_count_next = last_count + 9'd1;
      default: last_count_next = last_count;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupancy  <= 9'd0;
      last_count <= 9'd0;
    end else begin
      occupancy  <= occupancy_next;
      last_count <= last_count_next;
    end
  end

  // the start level is compared a cycle ahead against every occupancy the
  // cycle can leave, so that the late advance only picks one result. A
  // written START_LEVEL therefore applies one cycle after it lands
  logic [3:0] level_reached;
  logic       level_next;
  logic       last_in_next;

  assign level_reached = {occupancy + 9'd1 >= start_level_i,
                          occupancy >= start_level_i,
                          occupancy - 9'd1 >= start_level_i,
                          occupancy - 9'd2 >= start_level_i};

  always_comb begin
    case ({write_i, advance})
      3'b001:  level_next = level_reached[1];
      3'b010:  level_next = level_reached[0];
      3'b100:  level_next = level_reached[3];
      3'b110:  level_next = level_reached[1];
      default: level_next = level_reached[2];
    endcase
  end

  always_comb begin
    case ({write_i & write_last_i, last_hit})
      2'b01:   last_in_next = last_count != 9'd1;
      2'b10:   last_in_next = 1'b1;
      default: last_in_next = last_count != 9'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_ok <= 1'b0;
    end else begin
      start_ok <= level_next | last_in_next;
    end
  end

  // position in the pattern
  logic [28:0] index_plus1;
  logic [28:0] index_plus2;

  assign index_plus1 = vector_index + 29'd1;
  assign index_plus2 = vector_index + 29'd2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vector_index <= 29'd0;
    end else if (last_hit) begin
      vector_index <= 29'd0;
    end else if (advance[1]) begin
      vector_index <= index_plus2;
    end else if (advance[0]) begin
      vector_index <= index_plus1;
    end
  end

  // to the compare stage and the credit port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_o <= 2'b00;
      credit_o  <= 2'b00;
    end else begin
      compare_o <= {compare1, compare0};
      credit_o  <= advance;
    end
  end

  // four copies of each lane's bank select, one for every 16 bits of the
  // vector multiplexer, so that no flop drives 64 of them
  always_ff @(posedge clk) begin
    bank_o   <= {{4{phase ^ need0}}, {4{phase}}};
    index0_o <= vector_index;
    index1_o <= need0 ? index_plus1 : vector_index;
  end

  // a match that enters RUN in this window, as the state update below decides it
  assign run_entry_o    = accept & ~disarm_i & ~arm_i & ~last_hit & ~underrun & ~lock_fail;

  assign state_o        = state;
  assign occupancy_o    = occupancy;
  assign vector_index_o = vector_index;

  // the top sends only against credits
  write_into_full : assert property (@(posedge clk) disable iff (!rst_n) write_i |-> occupancy != 9'd256);

endmodule
