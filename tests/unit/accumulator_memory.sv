// ============================================================================
// accumulator_memory.sv
// Slot-scheduled memory model for the update ports
// ============================================================================

module accumulator_memory
  import scn_pkg::*;
(
  input  logic                     clk,
  input  logic [3:0]               slot,

  input  logic [N_PORTS-1:0]       rd_req_valid,
  input  logic [N_PORTS-1:0]       rd_req_write,
  input  logic [N_PORTS-1:0][10:0] rd_req_row,
  output logic [N_PORTS-1:0][63:0] rd_rsp_data,
  input  logic [N_PORTS-1:0]       wr_req_valid,
  input  logic [N_PORTS-1:0]       wr_req_write,
  input  logic [N_PORTS-1:0][10:0] wr_req_row,
  input  logic [N_PORTS-1:0][63:0] wr_req_wdata,

  // Accesses as they reach the bank request registers
  output logic [N_PORTS-1:0]       seen_read,
  output logic [N_PORTS-1:0][14:0] seen_read_address,
  output logic [N_PORTS-1:0]       seen_write,
  output logic [N_PORTS-1:0][14:0] seen_write_address,
  output logic [N_PORTS-1:0][63:0] seen_write_data,
  output int                       violations
);

  logic [63:0] memory [WORDS];

  // Bank request registers, SRAM output, read and return registers
  logic [N_PORTS-1:0]       bank_read;
  logic [N_PORTS-1:0][14:0] bank_read_address;
  logic [N_PORTS-1:0]       bank_write;
  logic [N_PORTS-1:0][14:0] bank_write_address;
  logic [N_PORTS-1:0][63:0] bank_write_data;
  logic [N_PORTS-1:0][63:0] sram_out;
  logic [N_PORTS-1:0][63:0] read_register;
  logic [11:0]              bank_busy;

  function automatic int phase_of(input int port, input bit write);
    if (port == 0) begin
      return write ? PHASE_UP0_WRITE : PHASE_UP0_READ;
    end
    return write ? PHASE_UP1_WRITE : PHASE_UP1_READ;
  endfunction

  function automatic logic [14:0] address_of(input int phase, input logic [3:0] slot_now, input logic [10:0] row);
    int bank;
    bank = (int'(slot_now) + phase) % N_BANKS;
    return 15'(int'(row) * N_BANKS + bank);
  endfunction

  initial begin
    violations = 0;
    bank_read  = '0;
    bank_write = '0;
    seen_read  = '0;
    seen_write = '0;
  end

  always @(posedge clk) begin
    // Edge 4: return register
    rd_rsp_data <= read_register;

    // Edge 3: read register at DOUT
    read_register <= sram_out;

    // Edge 2: SRAM access of last cycle's bank requests
    for (int p = 0; p < N_PORTS; p++) begin
      if (bank_read[p]) begin
        sram_out[p] <= memory[bank_read_address[p]];
      end
    end
    for (int p = 0; p < N_PORTS; p++) begin
      if (bank_write[p]) begin
        memory[bank_write_address[p]] <= bank_write_data[p];
      end
    end

    // Edge 1: bank request registers from the requesters' registers
    bank_busy = '0;
    for (int p = 0; p < N_PORTS; p++) begin
      logic [14:0] read_address;
      logic [14:0] write_address;
      read_address  = address_of(phase_of(p, 1'b0), slot, rd_req_row[p]);
      write_address = address_of(phase_of(p, 1'b1), slot, wr_req_row[p]);

      if (rd_req_valid[p] && rd_req_write[p]) begin
        $display("MEMORY VIOLATION port %0d read requester asks for a write", p);
        violations = violations + 1;
      end
      if (wr_req_valid[p] && !wr_req_write[p]) begin
        $display("MEMORY VIOLATION port %0d write requester asks for a read", p);
        violations = violations + 1;
      end
      if (rd_req_valid[p]) begin
        if (bank_busy[read_address % N_BANKS]) begin
          $display("MEMORY VIOLATION bank %0d requested twice", read_address % N_BANKS);
          violations = violations + 1;
        end
        bank_busy[read_address % N_BANKS] = 1'b1;
      end
      if (wr_req_valid[p]) begin
        if (bank_busy[write_address % N_BANKS]) begin
          $display("MEMORY VIOLATION bank %0d requested twice", write_address % N_BANKS);
          violations = violations + 1;
        end
        bank_busy[write_address % N_BANKS] = 1'b1;
      end

      bank_read[p]          <= rd_req_valid[p];
      bank_read_address[p]  <= read_address;
      bank_write[p]         <= wr_req_valid[p];
      bank_write_address[p] <= write_address;
      bank_write_data[p]    <= wr_req_wdata[p];

      seen_read[p]          <= rd_req_valid[p];
      seen_read_address[p]  <= read_address;
      seen_write[p]         <= wr_req_valid[p];
      seen_write_address[p] <= write_address;
      seen_write_data[p]    <= wr_req_wdata[p];
    end
  end

endmodule
