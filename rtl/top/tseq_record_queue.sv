module tseq_record_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en_i,

  input  logic [1:0]  valid_i,
  input  logic [61:0] rec0_i,
  input  logic [61:0] rec1_i,
  output logic [1:0]  drop_o,

  input  logic        pop_i,
  output logic        nonempty_o,
  output logic [61:0] head_o
);

  logic [61:0] entry [4];
  logic [1:0]  write_ptr;
  logic [1:0]  read_ptr;
  logic [2:0]  count;

  logic [1:0]  offered;
  logic [1:0]  taken;
  logic [61:0] first;

  // lane 0 is the earlier DUT cycle, so it is kept when only one slot is free
  assign offered = {1'b0, valid_i[0]} + {1'b0, valid_i[1]};
  assign first   = valid_i[0] ? rec0_i : rec1_i;

  always_comb begin
    case (count)
      3'd4:    taken = 2'd0;
      3'd3:    taken = {1'b0, |valid_i};
      default: taken = offered;
    endcase
  end

  assign drop_o = offered - taken;

  // entries, each behind its own clock gate
  for (genvar i = 0; i < 4; i++) begin : g_entry
    logic first_slot;
    logic second_slot;
    logic load;
    logic entry_clk;
    logic [61:0] stored;

    assign first_slot  = (taken != 2'd0) & (write_ptr == 2'(i));
    assign second_slot = (taken == 2'd2) & (write_ptr + 2'd1 == 2'(i));
    assign load        = first_slot | second_slot;

    tseq_clock_gate u_gate (
      .clk_i        (clk),
      .enable_i     (load),
      .test_enable_i(scan_en_i),
      .clk_o        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= second_slot ? rec1_i : first;
    end

    assign entry[i] = stored;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= 2'd0;
      read_ptr  <= 2'd0;
      count     <= 3'd0;
    end else begin
      write_ptr <= write_ptr + taken;
      read_ptr  <= read_ptr + {1'b0, pop_i};
      count     <= count + {1'b0, taken} - {2'd0, pop_i};
    end
  end

  assign nonempty_o = count != 3'd0;
  assign head_o     = entry[read_ptr];

  assert property (@(posedge clk) disable iff (!rst_n) !(pop_i && count == 3'd0));
  assert property (@(posedge clk) disable iff (!rst_n) count <= 3'd4);

endmodule
