package tseq_pkg;

  // address map (byte addresses)
  localparam logic [15:0] AXI_REG_BASE   = 16'h0000;
  localparam logic [15:0] CORE_REG_BASE  = 16'h0100;
  localparam logic [15:0] LOG_WIN_BASE   = 16'h0800;
  localparam logic [15:0] SLICE_REG_BASE = 16'h1000;

  // axi-side registers
  localparam logic [7:0] REG_ID            = 8'h00;
  localparam logic [7:0] REG_SCRATCH       = 8'h04;
  localparam logic [7:0] REG_IRQ_ENABLE    = 8'h08;
  localparam logic [7:0] REG_BRIDGE_STATUS = 8'h0C;
  localparam logic [31:0] ID_VALUE         = 32'h7E51_0200;

  // top core registers
  localparam logic [15:0] REG_CTRL         = 16'h0100;
  localparam logic [15:0] REG_STATUS       = 16'h0104;
  localparam logic [15:0] REG_IRQ_STATUS   = 16'h0108;
  localparam logic [15:0] REG_LOG_COUNT    = 16'h010C;
  localparam logic [15:0] REG_LOG_RELEASE  = 16'h0110;
  localparam logic [15:0] REG_LOG_DROP0    = 16'h0114;
  localparam logic [15:0] REG_STAGE_STATUS = 16'h0124;
  localparam logic [15:0] REG_CREDIT0      = 16'h0128;
  localparam logic [15:0] REG_BIST_STATUS  = 16'h0140;

  // slice registers (byte offset inside a slice window)
  localparam logic [7:0] SREG_CTRL          = 8'h00;
  localparam logic [7:0] SREG_STATUS        = 8'h04;
  localparam logic [7:0] SREG_MATCH_WORD    = 8'h08;
  localparam logic [7:0] SREG_MATCH_MASK    = 8'h0C;
  localparam logic [7:0] SREG_START_LEVEL   = 8'h10;
  localparam logic [7:0] SREG_LOOP_CFG      = 8'h14;
  localparam logic [7:0] SREG_LOOP_RATE     = 8'h18;
  localparam logic [7:0] SREG_STROBE_CFG    = 8'h1C;
  localparam logic [7:0] SREG_DESKEW_LO     = 8'h20;
  localparam logic [7:0] SREG_DESKEW_HI     = 8'h24;
  localparam logic [7:0] SREG_LOOP_STATUS   = 8'h28;
  localparam logic [7:0] SREG_COMPARE_COUNT = 8'h2C;
  localparam logic [7:0] SREG_SLIP_COUNT    = 8'h30;
  localparam logic [7:0] SREG_RECORD_COUNT  = 8'h34;
  localparam logic [7:0] SREG_VECTOR_INDEX  = 8'h38;
  localparam logic [7:0] SREG_LOCK_STATS    = 8'h3C;
  localparam logic [7:0] SREG_FAIL_COUNT0   = 8'h40;

  // sizes
  localparam int PINS          = 16;
  localparam int SAMPLES       = 8;
  localparam int STROBE_BITS   = 2 * PINS;
  localparam int VECTOR_BITS   = 64;
  localparam int BUFFER_DEPTH  = 256;
  localparam int INDEX_BITS    = 29;
  localparam int SLICE_REC_BITS = 1 + INDEX_BITS + STROBE_BITS;
  localparam int LOG_REC_BITS  = 2 + SLICE_REC_BITS;
  localparam int SLICES        = 4;
  localparam int MACROS        = 12;

  // slice states
  localparam logic [1:0] ST_IDLE  = 2'd0;
  localparam logic [1:0] ST_ARMED = 2'd1;
  localparam logic [1:0] ST_RUN   = 2'd2;

  // tap
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST  = 4'b1000;
  localparam logic [3:0] IR_SCAN   = 4'b1001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  // the manufacturer field is set at chip integration, by a metal-only change of its revision cells
  localparam logic [3:0]  IDCODE_VERSION      = 4'h5;
  localparam logic [15:0] IDCODE_PART         = 16'h7E51;
  localparam logic [10:0] IDCODE_MANUFACTURER = 11'h000;
  localparam logic [31:0] IDCODE_VALUE        = {IDCODE_VERSION, IDCODE_PART, IDCODE_MANUFACTURER, 1'b1};

endpackage
