// ============================================================================
// scn_bist.sv
// Host memory access and March C- bank test
// ============================================================================

module scn_bist
  import scn_pkg::*;
#(
  parameter int MARCH_ROWS = 2048
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [3:0]           slot,

  // Host access
  input  logic                 mem_read_start,
  input  logic                 mem_write_start,
  input  logic [ADDR_BITS-1:0] mem_address,
  input  logic [WORD_BITS-1:0] mem_wdata,
  output logic [WORD_BITS-1:0] mem_rdata,
  output logic                 mem_busy,
  output logic                 mem_refused,
  output logic                 mem_done,

  // March C-
  input  logic                 bist_start,
  input  logic                 bist_allowed,
  output logic                 bist_busy,
  output logic                 bist_done,
  output logic                 bist_refused,
  output logic [N_BANKS-1:0]   bist_fail,

  // Requester port
  output logic                 req_valid,
  output logic                 req_write,
  output logic [ROW_BITS-1:0]  req_row,
  output logic [WORD_BITS-1:0] req_wdata,
  input  logic [WORD_BITS-1:0] rsp_data
);

  localparam int READ_LATENCY  = 5;
  localparam int ISSUE_OFFSET  = (1 + PHASE_HOST) % N_BANKS;
  localparam int RETURN_OFFSET = (ISSUE_OFFSET + N_BANKS - READ_LATENCY) % N_BANKS;

  // ==========================================================================
  // Slot alignment
  // ==========================================================================

  // Bank of a request loaded at the end of this cycle
  logic [4:0] issue_sum;
  logic [3:0] issue_bank;

  assign issue_sum  = {1'b0, slot} + 5'(ISSUE_OFFSET);
  assign issue_bank = (issue_sum >= 5'(N_BANKS)) ? 4'(issue_sum - 5'(N_BANKS)) : issue_sum[3:0];

  // Bank of the read data in rsp_data in this cycle
  logic [4:0] return_sum;
  logic [3:0] return_bank;

  assign return_sum  = {1'b0, slot} + 5'(RETURN_OFFSET);
  assign return_bank = (return_sum >= 5'(N_BANKS)) ? 4'(return_sum - 5'(N_BANKS)) : return_sum[3:0];

  // ==========================================================================
  // Host access
  // ==========================================================================

  typedef enum logic [1:0] {
    HOST_IDLE,
    HOST_DIVIDE,
    HOST_ISSUE,
    HOST_RETURN
  } host_state_t;

  host_state_t          host_state;
  logic                 host_write;
  logic [ADDR_BITS-1:0] divide_word;
  logic [3:0]           divide_remainder;
  logic [3:0]           divide_step;
  logic [4:0]           divide_trial;
  logic [2:0]           return_wait;
  logic                 host_request;
  logic                 host_issue;

  assign host_request = mem_read_start | mem_write_start;

  // Restoring division by 12, one dividend bit per cycle, MSB first
  assign divide_trial = {divide_remainder, divide_word[ADDR_BITS-1]};

  // A host request waits while the March runs.
  assign host_issue = (host_state == HOST_ISSUE) & ~bist_busy & (issue_bank == divide_remainder);

  assign mem_busy = host_state != HOST_IDLE;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_state       <= HOST_IDLE;
      host_write       <= 1'b0;
      divide_word      <= '0;
      divide_remainder <= '0;
      divide_step      <= '0;
      return_wait      <= '0;
      mem_rdata        <= '0;
      mem_refused      <= 1'b0;
      mem_done         <= 1'b0;
    end else begin
      mem_done <= 1'b0;
      case (host_state)
        HOST_IDLE: begin
          if (host_request) begin
            if (mem_address >= ADDR_BITS'(WORDS)) begin
              mem_refused <= 1'b1;
              mem_done    <= 1'b1;
            end else begin
              mem_refused      <= 1'b0;
              host_write       <= mem_write_start;
              divide_word      <= mem_address;
              divide_remainder <= '0;
              divide_step      <= '0;
              host_state       <= HOST_DIVIDE;
            end
          end
        end

        HOST_DIVIDE: begin
          if (divide_trial >= 5'(N_BANKS)) begin
            divide_remainder <= 4'(divide_trial - 5'(N_BANKS));
            divide_word      <= {divide_word[ADDR_BITS-2:0], 1'b1};
          end else begin
            divide_remainder <= divide_trial[3:0];
            divide_word      <= {divide_word[ADDR_BITS-2:0], 1'b0};
          end
          divide_step <= divide_step + 4'd1;
          if (divide_step == 4'(ADDR_BITS - 1)) begin
            host_state <= HOST_ISSUE;
          end
        end

        HOST_ISSUE: begin
          if (host_issue) begin
            if (host_write) begin
              mem_done   <= 1'b1;
              host_state <= HOST_IDLE;
            end else begin
              return_wait <= 3'(READ_LATENCY - 1);
              host_state  <= HOST_RETURN;
            end
          end
        end

        HOST_RETURN: begin
          if (return_wait == '0) begin
            mem_rdata  <= rsp_data;
            mem_done   <= 1'b1;
            host_state <= HOST_IDLE;
          end else begin
            return_wait <= return_wait - 3'd1;
          end
        end

        default: begin
          host_state <= HOST_IDLE;
        end
      endcase
    end
  end

  // ==========================================================================
  // March C- sequence
  // ==========================================================================

  // Elements 0 to 5: up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0).
  // Each element sweeps all twelve banks on one row before the next row, so
  // every bank sees the rows in March order and the slot is used every cycle.
  typedef enum logic [1:0] {
    MARCH_IDLE,
    MARCH_ALIGN,
    MARCH_RUN,
    MARCH_DRAIN
  } march_state_t;

  march_state_t            march_state;
  logic [2:0]              march_element;
  logic                    march_second;
  logic [ROW_BITS-1:0]     march_row;
  logic [2:0]              drain_wait;
  logic                    march_pair;
  logic                    march_down;
  logic                    next_down;
  logic                    last_row;
  logic                    last_bank;
  logic                    march_write;
  logic                    march_value;
  logic                    march_issue;
  logic                    bist_accept;
  logic [READ_LATENCY-1:0] check_valid;
  logic [READ_LATENCY-1:0] check_value;
  logic                    check_fail;

  assign march_pair  = (march_element != 3'd0) & (march_element != 3'd5);
  assign march_down  = (march_element == 3'd3) | (march_element == 3'd4);
  assign next_down   = (march_element == 3'd2) | (march_element == 3'd3);
  assign last_row    = march_down ? (march_row == '0) : (march_row == ROW_BITS'(MARCH_ROWS - 1));
  assign last_bank   = issue_bank == 4'(N_BANKS - 1);
  assign march_write = (march_element == 3'd0) | march_second;
  assign march_value = march_second ? ((march_element == 3'd1) | (march_element == 3'd3))
                                    : ((march_element == 3'd2) | (march_element == 3'd4));
  assign march_issue = march_state == MARCH_RUN;
  assign bist_accept = bist_start & bist_allowed & (march_state == MARCH_IDLE);

  assign bist_busy = march_state != MARCH_IDLE;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      march_state   <= MARCH_IDLE;
      march_element <= '0;
      march_second  <= 1'b0;
      march_row     <= '0;
      drain_wait    <= '0;
      bist_done     <= 1'b0;
      bist_refused  <= 1'b0;
    end else begin
      if (bist_start) begin
        bist_refused <= ~bist_accept;
      end
      case (march_state)
        MARCH_IDLE: begin
          if (bist_accept) begin
            bist_done     <= 1'b0;
            march_element <= '0;
            march_second  <= 1'b0;
            march_row     <= '0;
            march_state   <= MARCH_ALIGN;
          end
        end

        MARCH_ALIGN: begin
          if (last_bank) begin
            march_state <= MARCH_RUN;
          end
        end

        MARCH_RUN: begin
          if (last_bank) begin
            if (march_pair & ~march_second) begin
              march_second <= 1'b1;
            end else begin
              march_second <= 1'b0;
              if (!last_row) begin
                march_row <= march_down ? march_row - 1'b1 : march_row + 1'b1;
              end else if (march_element == 3'd5) begin
                drain_wait  <= 3'(READ_LATENCY - 1);
                march_state <= MARCH_DRAIN;
              end else begin
                march_element <= march_element + 3'd1;
                march_row     <= next_down ? ROW_BITS'(MARCH_ROWS - 1) : '0;
              end
            end
          end
        end

        MARCH_DRAIN: begin
          if (drain_wait == '0) begin
            bist_done   <= 1'b1;
            march_state <= MARCH_IDLE;
          end else begin
            drain_wait <= drain_wait - 3'd1;
          end
        end

        default: begin
          march_state <= MARCH_IDLE;
        end
      endcase
    end
  end

  // ==========================================================================
  // Read check, edge 5
  // ==========================================================================

  assign check_fail = check_valid[READ_LATENCY-1] & (rsp_data != {WORD_BITS{check_value[READ_LATENCY-1]}});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_valid <= '0;
      check_value <= '0;
      bist_fail   <= '0;
    end else begin
      check_valid <= {check_valid[READ_LATENCY-2:0], march_issue & ~march_write};
      check_value <= {check_value[READ_LATENCY-2:0], march_value};
      if (bist_accept) begin
        bist_fail <= '0;
      end else if (check_fail) begin
        bist_fail[return_bank] <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Request register, edge 0
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
      req_write <= 1'b0;
      req_row   <= '0;
      req_wdata <= '0;
    end else if (host_issue) begin
      req_valid <= 1'b1;
      req_write <= host_write;
      req_row   <= divide_word[ROW_BITS-1:0];
      req_wdata <= mem_wdata;
    end else if (march_issue) begin
      req_valid <= 1'b1;
      req_write <= march_write;
      req_row   <= march_row;
      req_wdata <= {WORD_BITS{march_value}};
    end else begin
      req_valid <= 1'b0;
    end
  end

endmodule
