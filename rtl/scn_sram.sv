// ============================================================================
// scn_sram.sv
// 2048x64 single-port SRAM macro wrapper
// ============================================================================

module scn_sram
  import scn_pkg::*;
(
  input  logic                 clk,
  input  logic                 enable,
  input  logic                 write,
  input  logic                 read,
  input  logic [ROW_BITS-1:0]  address,
  input  logic [WORD_BITS-1:0] wdata,
  output logic [WORD_BITS-1:0] rdata
);

  // BIST port unused
  RM_IHPSG13_1P_2048x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (enable),
    .A_WEN       (write),
    .A_REN       (read),
    .A_ADDR      (address),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (rdata),
    .A_BM        ({WORD_BITS{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR ({ROW_BITS{1'b0}}),
    .A_BIST_DIN  ({WORD_BITS{1'b0}}),
    .A_BIST_BM   ({WORD_BITS{1'b0}})
  );

endmodule
