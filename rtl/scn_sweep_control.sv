// ============================================================================
// scn_sweep_control.sv
// Sweep address sequence, tap stream and read pipeline
// ============================================================================

module scn_sweep_control
  import scn_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [3:0]           slot,

  // sweep parameters, taken at start
  input  logic                 start,
  input  logic [ADDR_BITS-1:0] base,
  input  logic [13:0]          length,
  input  logic [13:0]          lag,
  input  logic [8:0]           taps,
  input  logic [511:0]         ref_taps,

  // requester port
  output logic                 req_valid,
  output logic [ROW_BITS-1:0]  req_row,
  output logic [13:0]          req_word,

  // read data register holds a sweep word
  output logic                 data_valid,

  // tap for delay line stage 0
  output logic                 tap_load,
  output logic                 tap_i,
  output logic                 tap_q,
  output logic                 tap_window,
  output logic                 tap_lower,

  output logic [13:0]          lag_first,
  output logic                 busy
);

  localparam int PRELOAD = 15;

  typedef enum logic [1:0] {
    IDLE,
    DIVIDE,
    STREAM
  } state_t;

  typedef enum logic [1:0] {
    TAPS_IDLE,
    REDUCE,
    PRELOAD_TAPS
  } tap_state_t;

  state_t                state;
  tap_state_t            tap_state;
  logic [3:0]            step;
  logic [ADDR_BITS-1:0]  remainder;
  logic [ADDR_BITS-1:0]  divisor;
  logic [ADDR_BITS-1:0]  remainder_next;
  logic [ROW_BITS-1:0]   row;
  logic [3:0]            bank;
  logic [13:0]           words;
  logic [13:0]           words_held;
  logic [13:0]           lag_reduced;
  logic [13:0]           tap_index;
  logic [8:0]            taps_held;
  logic [3:0]            preload_count;
  logic [4:0]            read_pipe;
  logic [3:0]            target_bank;
  logic                  aligned;
  logic                  taps_ready;
  logic                  issue;
  logic                  preload_step;
  logic [13:0]           tap_next;

  // Bank owned by the next request
  always_comb begin
    target_bank = slot + 4'(1 + PHASE_CORR);
    if (slot >= 4'(N_BANKS - 1 - PHASE_CORR)) begin
      target_bank = slot + 4'(1 + PHASE_CORR) - 4'(N_BANKS);
    end
  end

  // The first word may be requested while up to 5 preload steps remain,
  // because its data reaches the delay line 5 cycles after the request.
  assign taps_ready     = tap_state == TAPS_IDLE || (tap_state == PRELOAD_TAPS && preload_count <= 4'd4);
  assign aligned        = bank == target_bank;
  assign issue          = state == STREAM && aligned && taps_ready;
  assign preload_step   = tap_state == PRELOAD_TAPS;
  assign divisor        = ADDR_BITS'(N_BANKS) << step;
  assign remainder_next = remainder >= divisor ? remainder - divisor : remainder;

  // Address sequence, base div 12 by restoring division
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= IDLE;
      step       <= '0;
      remainder  <= '0;
      row        <= '0;
      bank       <= '0;
      words      <= '0;
      words_held <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state      <= DIVIDE;
            step       <= 4'(ROW_BITS - 1);
            remainder  <= base;
            row        <= '0;
            words      <= '0;
            words_held <= length;
          end
        end

        DIVIDE: begin
          remainder <= remainder_next;
          if (remainder >= divisor) begin
            row[step] <= 1'b1;
          end
          if (step == 4'd0) begin
            state <= STREAM;
            bank  <= remainder_next[3:0];
          end else begin
            step <= step - 4'd1;
          end
        end

        STREAM: begin
          if (issue) begin
            words <= words + 14'd1;
            if (bank == 4'(N_BANKS - 1)) begin
              bank <= '0;
              row  <= row + ROW_BITS'(1);
            end else begin
              bank <= bank + 4'd1;
            end
            if (words == words_held - 14'd1) begin
              state <= IDLE;
            end
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Tap sequence, lag mod N by subtracting 4N, 2N or N, then 15 preload steps
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_state     <= TAPS_IDLE;
      lag_reduced   <= '0;
      taps_held     <= '0;
      preload_count <= '0;
    end else begin
      case (tap_state)
        TAPS_IDLE: begin
          if (start) begin
            tap_state   <= REDUCE;
            lag_reduced <= lag;
            taps_held   <= taps;
          end
        end

        REDUCE: begin
          if (16'(lag_reduced) >= {words_held, 2'b00}) begin
            lag_reduced <= lag_reduced - (words_held << 2);
          end else if (15'(lag_reduced) >= {words_held, 1'b0}) begin
            lag_reduced <= lag_reduced - (words_held << 1);
          end else if (lag_reduced >= words_held) begin
            lag_reduced <= lag_reduced - words_held;
          end else begin
            preload_count <= 4'(PRELOAD - 1);
            tap_state     <= PRELOAD_TAPS;
          end
        end

        PRELOAD_TAPS: begin
          if (preload_count == 4'd0) begin
            tap_state <= TAPS_IDLE;
          end else begin
            preload_count <= preload_count - 4'd1;
          end
        end

        default: begin
          tap_state <= TAPS_IDLE;
        end
      endcase
    end
  end

  // Request register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
      req_row   <= '0;
      req_word  <= '0;
    end else begin
      req_valid <= issue;
      req_row   <= row;
      req_word  <= words;
    end
  end

  // Read latency, request register to data register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pipe  <= '0;
      data_valid <= 1'b0;
    end else begin
      read_pipe  <= {read_pipe[3:0], req_valid};
      data_valid <= read_pipe[3];
    end
  end

  // Tap index (m - D) mod N of the next delay line entry, from m = -15
  assign tap_load = preload_step | data_valid;

  always_comb begin
    tap_next = tap_index + 14'd1;
    if (tap_index == words_held - 14'd1) begin
      tap_next = '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_index <= '0;
    end else if (tap_state == REDUCE && lag_reduced < words_held) begin
      if (lag_reduced + 14'(PRELOAD) <= words_held) begin
        tap_index <= words_held - lag_reduced - 14'(PRELOAD);
      end else begin
        tap_index <= (words_held << 1) - lag_reduced - 14'(PRELOAD);
      end
    end else if (tap_load) begin
      tap_index <= tap_next;
    end
  end

  // The index is below 256 whenever the window bit is set
  assign tap_i      = ref_taps[{tap_index[7:0], 1'b0}];
  assign tap_q      = ref_taps[{tap_index[7:0], 1'b1}];
  assign tap_window = tap_index < 14'(taps_held);
  assign tap_lower  = tap_index < 14'(taps_held[8:1]);

  assign lag_first = lag_reduced;
  assign busy      = state != IDLE || tap_state != TAPS_IDLE || req_valid || read_pipe != '0 || data_valid;

endmodule
