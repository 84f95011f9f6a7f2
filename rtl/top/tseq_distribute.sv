module tseq_distribute (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [3:0]  enable_i,
  input  logic        send_i,
  input  logic [7:0]  credit_return_i,

  output logic        send_ok_o,
  output logic [3:0]  send_mask_o,
  output logic [35:0] credit_o,
  output logic        credits_home_o
);

  logic [3:0] has_credit;
  logic [3:0] full_credit;

  // a word goes out only when every enabled slice can take it, and never to no slice
  assign send_ok_o      = (|enable_i) & (&(has_credit | ~enable_i));
  assign send_mask_o    = enable_i & {4{send_i}};
  assign credits_home_o = &(full_credit | ~enable_i);

  for (genvar k = 0; k < 4; k++) begin : g_credit
    logic [8:0] count;
    logic [8:0] count_ret;
    logic [8:0] count_ret_less;
    logic       take;

    // both candidate sums are formed ahead of the late send decision
    assign take           = send_mask_o[k];
    assign count_ret      = count + {7'd0, credit_return_i[2*k +: 2]};
    assign count_ret_less = count_ret - 9'd1;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count         <= 9'd256;
        has_credit[k] <= 1'b1;
      end else begin
        count         <= take ? count_ret_less : count_ret;
        has_credit[k] <= take ? (|count_ret[8:1]) : (|count_ret);
      end
    end

    assign full_credit[k]        = count[8];
    assign credit_o[9*k +: 9]    = count;

    // counter bounds
    assert property (@(posedge clk) disable iff (!rst_n) count <= 9'd256);
    assert property (@(posedge clk) disable iff (!rst_n) !(take && count == 9'd0));
    assert property (@(posedge clk) disable iff (!rst_n) count_ret <= 9'd256);
    assert property (@(posedge clk) disable iff (!rst_n) has_credit[k] == (count != 9'd0));
  end

endmodule
