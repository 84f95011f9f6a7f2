module tseq_tap_fsm (
  input  logic tck,
  input  logic tap_trst_n,
  input  logic tms_i,
  output logic reset_o,
  output logic capture_dr_o,
  output logic shift_dr_o,
  output logic update_dr_o,
  output logic capture_ir_o,
  output logic shift_ir_o,
  output logic update_ir_o
);

  // state codes of IEEE 1149.1
  typedef enum logic [3:0] {
    EXIT2_DR   = 4'h0,
    EXIT1_DR   = 4'h1,
    SHIFT_DR   = 4'h2,
    PAUSE_DR   = 4'h3,
    SELECT_IR  = 4'h4,
    UPDATE_DR  = 4'h5,
    CAPTURE_DR = 4'h6,
    SELECT_DR  = 4'h7,
    EXIT2_IR   = 4'h8,
    EXIT1_IR   = 4'h9,
    SHIFT_IR   = 4'hA,
    PAUSE_IR   = 4'hB,
    RUN_IDLE   = 4'hC,
    UPDATE_IR  = 4'hD,
    CAPTURE_IR = 4'hE,
    TEST_RESET = 4'hF
  } state_t;

  state_t state;
  state_t state_next;

  always_comb begin
    case (state)
      TEST_RESET: state_next = tms_i ? TEST_RESET : RUN_IDLE;
      RUN_IDLE:   state_next = tms_i ? SELECT_DR  : RUN_IDLE;
      SELECT_DR:  state_next = tms_i ? SELECT_IR  : CAPTURE_DR;
      CAPTURE_DR: state_next = tms_i ? EXIT1_DR   : SHIFT_DR;
      SHIFT_DR:   state_next = tms_i ? EXIT1_DR   : SHIFT_DR;
      EXIT1_DR:   state_next = tms_i ? UPDATE_DR  : PAUSE_DR;
      PAUSE_DR:   state_next = tms_i ? EXIT2_DR   : PAUSE_DR;
      EXIT2_DR:   state_next = tms_i ? UPDATE_DR  : SHIFT_DR;
      UPDATE_DR:  state_next = tms_i ? SELECT_DR  : RUN_IDLE;
      SELECT_IR:  state_next = tms_i ? TEST_RESET : CAPTURE_IR;
      CAPTURE_IR: state_next = tms_i ? EXIT1_IR   : SHIFT_IR;
      SHIFT_IR:   state_next = tms_i ? EXIT1_IR   : SHIFT_IR;
      EXIT1_IR:   state_next = tms_i ? UPDATE_IR  : PAUSE_IR;
      PAUSE_IR:   state_next = tms_i ? EXIT2_IR   : PAUSE_IR;
      EXIT2_IR:   state_next = tms_i ? UPDATE_IR  : SHIFT_IR;
      UPDATE_IR:  state_next = tms_i ? SELECT_DR  : RUN_IDLE;
      default:    state_next = TEST_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge tap_trst_n) begin
    if (!tap_trst_n) begin
      state <= TEST_RESET;
    end else begin
      state <= state_next;
    end
  end

  assign reset_o      = (state == TEST_RESET);
  assign capture_dr_o = (state == CAPTURE_DR);
  assign shift_dr_o   = (state == SHIFT_DR);
  assign update_dr_o  = (state == UPDATE_DR);
  assign capture_ir_o = (state == CAPTURE_IR);
  assign shift_ir_o   = (state == SHIFT_IR);
  assign update_ir_o  = (state == UPDATE_IR);

endmodule
