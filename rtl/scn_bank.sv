// ============================================================================
// scn_bank.sv
// SRAM bank with request and read registers
// ============================================================================

module scn_bank
  import scn_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,
  input  logic                 scan_en,
  input  logic                 req_valid,
  input  logic                 req_write,
  input  logic [ROW_BITS-1:0]  req_row,
  input  logic [WORD_BITS-1:0] req_wdata,
  output logic [WORD_BITS-1:0] rdata
);

  logic                 request_valid;
  logic                 request_write;
  logic [ROW_BITS-1:0]  request_row;
  logic [WORD_BITS-1:0] request_wdata;
  logic                 sram_enable;
  logic                 sram_read;
  logic [WORD_BITS-1:0] sram_rdata;
  logic                 read_done;
  logic                 read_clk;

  // Bank request register, edge 1
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      request_write <= 1'b0;
      request_row   <= '0;
      request_wdata <= '0;
    end else begin
      request_valid <= req_valid;
      request_write <= req_write;
      request_row   <= req_row;
      request_wdata <= req_wdata;
    end
  end

  // SRAM, edge 2
  // The enable is held low in test mode so that scan shifting never writes the array.
  assign sram_enable = request_valid & ~test_mode;
  assign sram_read   = ~request_write;

  scn_sram u_sram (
    .clk     (clk),
    .enable  (sram_enable),
    .write   (request_write),
    .read    (sram_read),
    .address (request_row),
    .wdata   (request_wdata),
    .rdata   (sram_rdata)
  );

  // Read strobe for the gate
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_done <= 1'b0;
    end else begin
      read_done <= sram_enable & sram_read;
    end
  end

  scn_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_done),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  // Bank read register, edge 3
  // DOUT arrives late in the cycle, so nothing but this register is placed on it.
  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      rdata <= '0;
    end else begin
      rdata <= sram_rdata;
    end
  end

endmodule
