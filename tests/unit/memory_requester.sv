// ============================================================================
// memory_requester.sv
// Slot-aligned requester model for the memory testbench
// ============================================================================

module memory_requester
  import scn_pkg::*;
#(
  parameter int PHASE   = 0,
  parameter bit WRITER  = 1'b0,
  parameter int LATENCY = 5
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [3:0]           slot,
  input  int                   cycle,
  output logic                 req_valid,
  output logic                 req_write,
  output logic [ROW_BITS-1:0]  req_row,
  output logic [WORD_BITS-1:0] req_wdata,
  input  logic [WORD_BITS-1:0] rsp_data,
  output logic [WORD_BITS-1:0] data_register,
  output logic                 data_valid
);

  typedef struct {
    bit                   write;
    int                   bank;
    int                   row;
    logic [WORD_BITS-1:0] data;
  } command_t;

  command_t             commands[$];
  int                   issue_log[$];
  logic [WORD_BITS-1:0] return_log[$];

  // Random traffic settings
  bit random_enable  = 1'b0;
  int random_percent = 70;
  int random_rows    = 8;

  // Read in the request register, counted from edge 1
  logic [LATENCY-2:0] read_track;

  // Command queue
  function automatic void push(input bit write, input int bank, input int row, input logic [WORD_BITS-1:0] data);
    command_t command;
    command.write = write;
    command.bank  = bank;
    command.row   = row;
    command.data  = data;
    commands.push_back(command);
  endfunction

  function automatic bit idle();
    return commands.size() == 0;
  endfunction

  function automatic void clear_logs();
    issue_log.delete();
    return_log.delete();
  endfunction

  // Bank reached by a request loaded at this edge
  function automatic int target_bank();
    return (int'(slot) + 1 + PHASE) % N_BANKS;
  endfunction

  // Request register, edge 0
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_valid  <= 1'b0;
      req_write  <= 1'b0;
      req_row    <= '0;
      req_wdata  <= '0;
    end else begin
      req_valid  <= 1'b0;
      if (commands.size() != 0) begin
        if (commands[0].bank == target_bank()) begin
          req_valid  <= 1'b1;
          req_write  <= commands[0].write;
          req_row    <= ROW_BITS'(commands[0].row);
          req_wdata  <= commands[0].data;
          issue_log.push_back(cycle);
          void'(commands.pop_front());
        end
      end else if (random_enable && $urandom_range(99) < random_percent) begin
        req_valid  <= 1'b1;
        req_write  <= WRITER;
        req_row    <= ROW_BITS'($urandom_range(random_rows - 1));
        req_wdata  <= {$urandom, $urandom};
      end
    end
  end

  // Data register, edge LATENCY
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_track    <= '0;
      data_register <= '0;
      data_valid    <= 1'b0;
    end else begin
      read_track <= {read_track[LATENCY-3:0], req_valid & ~req_write};
      data_valid <= 1'b0;
      if (read_track[LATENCY-2]) begin
        data_register <= rsp_data;
        data_valid    <= 1'b1;
        return_log.push_back(rsp_data);
      end
    end
  end

endmodule
