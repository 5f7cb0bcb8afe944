// ============================================================================
// scn_pkg.sv
// Shared sizes, slot phases and register addresses
// ============================================================================

package scn_pkg;

  // Sizing
  localparam int N_LANES      = 3;
  localparam int N_BANKS      = 12;
  localparam int N_PORTS      = 2;
  localparam int WORDS        = 24576;
  localparam int ROW_BITS     = 11;
  localparam int ADDR_BITS    = 15;
  localparam int WORD_BITS    = 64;

  // Buffer and frame lengths in lane output samples
  localparam int LEN_NBIOT    = 2400;
  localparam int LEN_LTEM     = 9600;
  localparam int FRAME_NBIOT  = 2400;
  localparam int FRAME_LTEM   = 19200;

  // Strobe timeout, 11 ms at 87.5 MHz
  localparam int STROBE_TIMEOUT_CYCLES = 962500;

  // Slot phases
  localparam int PHASE_UP0_READ  = 0;
  localparam int PHASE_CORR      = 3;
  localparam int PHASE_UP0_WRITE = 5;
  localparam int PHASE_UP1_READ  = 6;
  localparam int PHASE_HOST      = 9;
  localparam int PHASE_UP1_WRITE = 11;

  // Requester index at the hub
  localparam int REQ_UP0_READ  = 0;
  localparam int REQ_CORR      = 1;
  localparam int REQ_UP0_WRITE = 2;
  localparam int REQ_UP1_READ  = 3;
  localparam int REQ_HOST      = 4;
  localparam int REQ_UP1_WRITE = 5;
  localparam int N_REQ         = 6;

  // Job status codes
  localparam logic [3:0] JOB_IDLE         = 4'd0;
  localparam logic [3:0] JOB_WAIT         = 4'd1;
  localparam logic [3:0] JOB_RUN          = 4'd2;
  localparam logic [3:0] JOB_DONE         = 4'd3;
  localparam logic [3:0] JOB_ERR_BUSY     = 4'd8;
  localparam logic [3:0] JOB_ERR_RANGE    = 4'd9;
  localparam logic [3:0] JOB_ERR_OVERLAP  = 4'd10;
  localparam logic [3:0] JOB_ERR_TIMEOUT  = 4'd11;
  localparam logic [3:0] JOB_ERR_COUNT    = 4'd12;
  localparam logic [3:0] JOB_ERR_RESET    = 4'd13;
  localparam logic [3:0] JOB_ERR_OVERFLOW = 4'd14;
  localparam logic [3:0] JOB_ERR_ABORT    = 4'd15;

  // Global registers
  localparam logic [9:0] REG_ID           = 10'h000;
  localparam logic [9:0] REG_CONTROL      = 10'h001;
  localparam logic [9:0] REG_PORT_STATUS  = 10'h002;
  localparam logic [9:0] REG_IRQ_STATUS   = 10'h003;
  localparam logic [9:0] REG_IRQ_ENABLE0  = 10'h004;
  localparam logic [9:0] REG_IRQ_ENABLE1  = 10'h005;
  localparam logic [9:0] REG_PPS_TIME     = 10'h006;
  localparam logic [9:0] REG_FRAME_SEL    = 10'h007;
  localparam logic [9:0] REG_MEM_ADDR     = 10'h010;
  localparam logic [9:0] REG_MEM_WDATA_LO = 10'h011;
  localparam logic [9:0] REG_MEM_WDATA_HI = 10'h012;
  localparam logic [9:0] REG_MEM_CMD      = 10'h013;
  localparam logic [9:0] REG_MEM_RDATA_LO = 10'h014;
  localparam logic [9:0] REG_MEM_RDATA_HI = 10'h015;
  localparam logic [9:0] REG_MEM_STATUS   = 10'h016;
  localparam logic [9:0] REG_BIST_CTRL    = 10'h018;
  localparam logic [9:0] REG_BIST_STATUS  = 10'h019;
  localparam logic [9:0] REG_REF_LEN      = 10'h020;
  localparam logic [9:0] REG_REF_TAG      = 10'h021;
  localparam logic [9:0] REG_CORR_CMD     = 10'h022;
  localparam logic [9:0] REG_CORR_STATUS  = 10'h023;
  localparam logic [9:0] REG_REF_TAPS     = 10'h030;

  // Lane register blocks
  localparam logic [9:0] LANE_BASE        = 10'h040;
  localparam int         LANE_STRIDE      = 32;
  localparam logic [4:0] LREG_CTRL        = 5'h00;
  localparam logic [4:0] LREG_NCO_FREQ    = 5'h01;
  localparam logic [4:0] LREG_NCO_PHASE   = 5'h02;
  localparam logic [4:0] LREG_JOB_BASE    = 5'h03;
  localparam logic [4:0] LREG_JOB_PASSES  = 5'h04;
  localparam logic [4:0] LREG_JOB_OFFSET  = 5'h05;
  localparam logic [4:0] LREG_JOB_FRAMESEL = 5'h06;
  localparam logic [4:0] LREG_JOB_MASK    = 5'h07;
  localparam logic [4:0] LREG_JOB_CTRL    = 5'h08;
  localparam logic [4:0] LREG_JOB_STATUS  = 5'h09;
  localparam logic [4:0] LREG_CORR_LAG    = 5'h0A;
  localparam logic [4:0] LREG_CORR_SHIFT  = 5'h0B;
  localparam logic [4:0] LREG_TRACK_GAIN  = 5'h0C;
  localparam logic [4:0] LREG_RES_CLEAR   = 5'h0D;
  localparam logic [4:0] LREG_TRACK_GAIN2 = 5'h0E;
  localparam logic [4:0] LREG_RES_NRSRP   = 5'h10;
  localparam logic [4:0] LREG_RES_TIMING  = 5'h11;
  localparam logic [4:0] LREG_RES_NSINR   = 5'h12;
  localparam logic [4:0] LREG_RES_ERR     = 5'h13;
  localparam logic [4:0] LREG_RES_ENERGY  = 5'h14;
  localparam logic [4:0] LREG_RES_FLAGS   = 5'h15;
  localparam logic [4:0] LREG_RES_BEST_TAG  = 5'h16;
  localparam logic [4:0] LREG_RES_BEST_PEAK = 5'h17;

  // Bank of a word address, and its row
  function automatic logic [3:0] bank_of(input logic [ADDR_BITS-1:0] address);
    return 4'(address % N_BANKS);
  endfunction

  function automatic logic [ROW_BITS-1:0] row_of(input logic [ADDR_BITS-1:0] address);
    return ROW_BITS'(address / N_BANKS);
  endfunction

endpackage
