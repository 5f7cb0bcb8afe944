// ============================================================================
// scn_crossbar.sv
// Slot-scheduled hub between requesters and banks
// ============================================================================

module scn_crossbar
  import scn_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  output logic [3:0]                        slot,

  // Requesters
  input  logic [N_REQ-1:0]                  req_valid,
  input  logic [N_REQ-1:0]                  req_write,
  input  logic [N_REQ-1:0][ROW_BITS-1:0]    req_row,
  input  logic [N_REQ-1:0][WORD_BITS-1:0]   req_wdata,
  output logic [N_REQ-1:0][WORD_BITS-1:0]   rsp_data,

  // Banks
  output logic [N_BANKS-1:0]                bank_valid,
  output logic [N_BANKS-1:0]                bank_write,
  output logic [N_BANKS-1:0][ROW_BITS-1:0]  bank_row,
  output logic [N_BANKS-1:0][WORD_BITS-1:0] bank_wdata,
  input  logic [N_BANKS-1:0][WORD_BITS-1:0] bank_rdata
);

  // ==========================================================================
  // Requester table
  // ==========================================================================

  function automatic int phase_of(input int requester);
    case (requester)
      REQ_UP0_READ:  return PHASE_UP0_READ;
      REQ_CORR:      return PHASE_CORR;
      REQ_UP0_WRITE: return PHASE_UP0_WRITE;
      REQ_UP1_READ:  return PHASE_UP1_READ;
      REQ_HOST:      return PHASE_HOST;
      REQ_UP1_WRITE: return PHASE_UP1_WRITE;
      default:       return 0;
    endcase
  endfunction

  // The update write ports never read, so they get no return path. The update
  // read ports and the correlator never write, so their write data is not used.
  function automatic bit reads(input int requester);
    return requester != REQ_UP0_WRITE && requester != REQ_UP1_WRITE;
  endfunction

  function automatic bit writes(input int requester);
    return requester == REQ_UP0_WRITE || requester == REQ_UP1_WRITE || requester == REQ_HOST;
  endfunction

  // Cycles from the bank request register to the bank read register
  localparam int RETURN_DELAY = 3;

  // ==========================================================================
  // Slot counter
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= '0;
    end else if (slot == 4'(N_BANKS - 1)) begin
      slot <= '0;
    end else begin
      slot <= slot + 4'd1;
    end
  end

  // ==========================================================================
  // Request multiplexers, edge 0 to 1
  // ==========================================================================

  // Bank b takes the requester of phase (b - slot) mod 12.
  logic [N_BANKS-1:0][N_REQ-1:0] request_select;

  always_comb begin
    for (int b = 0; b < N_BANKS; b++) begin
      for (int r = 0; r < N_REQ; r++) begin
        request_select[b][r] = slot == 4'((b + N_BANKS - phase_of(r)) % N_BANKS);
      end
    end
  end

  always_comb begin
    bank_valid = '0;
    bank_write = '0;
    bank_row   = '0;
    bank_wdata = '0;
    for (int b = 0; b < N_BANKS; b++) begin
      for (int r = 0; r < N_REQ; r++) begin
        bank_valid[b] = bank_valid[b] | (request_select[b][r] & req_valid[r]);
        bank_row[b]   = bank_row[b] | ({ROW_BITS{request_select[b][r]}} & req_row[r]);
        if (writes(r)) begin
          bank_write[b] = bank_write[b] | (request_select[b][r] & req_valid[r] & req_write[r]);
          bank_wdata[b] = bank_wdata[b] | ({WORD_BITS{request_select[b][r]}} & req_wdata[r]);
        end
      end
    end
  end

  // ==========================================================================
  // Return multiplexers and registers, edge 3 to 4
  // ==========================================================================

  for (genvar r = 0; r < N_REQ; r++) begin : gen_return
    if (reads(r)) begin : gen_reader
      logic [RETURN_DELAY-1:0] read_pending;
      logic [N_BANKS-1:0]      return_select;
      logic [WORD_BITS-1:0]    return_data;
      logic [WORD_BITS-1:0]    return_register;

      // Read issued at edge 0, tracked to edge 3
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          read_pending <= '0;
        end else begin
          read_pending <= {read_pending[RETURN_DELAY-2:0], req_valid[r] & ~req_write[r]};
        end
      end

      // The requester's bank in this cycle is (slot - 3 + phase) mod 12.
      always_comb begin
        for (int b = 0; b < N_BANKS; b++) begin
          return_select[b] = slot == 4'((b + RETURN_DELAY + N_BANKS - phase_of(r)) % N_BANKS);
        end
      end

      always_comb begin
        return_data = '0;
        for (int b = 0; b < N_BANKS; b++) begin
          return_data = return_data | ({WORD_BITS{return_select[b]}} & bank_rdata[b]);
        end
      end

      // Hub return register, edge 4
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          return_register <= '0;
        end else if (read_pending[RETURN_DELAY-1]) begin
          return_register <= return_data;
        end
      end

      assign rsp_data[r] = return_register;
    end else begin : gen_writer
      assign rsp_data[r] = '0;
    end
  end

endmodule
