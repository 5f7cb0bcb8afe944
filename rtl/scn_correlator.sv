// ============================================================================
// scn_correlator.sv
// Lag sweeps, peak search, NSINR and NCO tracking
// ============================================================================

module scn_correlator
  import scn_pkg::*;
#(
  parameter int LANES = N_LANES
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic [3:0]                    slot,

  // requester port
  output logic                          req_valid,
  output logic                          req_write,
  output logic [ROW_BITS-1:0]           req_row,
  output logic [WORD_BITS-1:0]          req_wdata,
  input  logic [WORD_BITS-1:0]          rsp_data,

  // host registers
  input  logic [511:0]                  ref_taps,
  input  logic [8:0]                    ref_len,
  input  logic [9:0]                    ref_tag,
  input  logic [LANES-1:0][13:0]        corr_lag,
  input  logic [LANES-1:0][11:0]        corr_shift,
  input  logic [LANES-1:0][31:0]        track_gain,
  input  logic [LANES-1:0][15:0]        track_gain2,
  input  logic [LANES-1:0]              res_clear,
  input  logic                          host_sweep_start,
  input  logic [2:0]                    host_sweep_lane,
  input  logic [LANES-1:0][14:0]        job_base_reg,
  input  logic [LANES-1:0][14:0]        job_offset_reg,
  input  logic [LANES-1:0]              lane_mode,

  // accumulator jobs
  input  logic [LANES-1:0]              pass_done,
  input  logic [LANES-1:0]              job_active,
  input  logic [LANES-1:0]              job_done,
  input  logic [LANES-1:0][7:0]         job_id,
  input  logic [LANES-1:0]              job_track,
  input  logic [LANES-1:0][14:0]        job_base,
  input  logic [LANES-1:0]              job_length,
  input  logic [LANES-1:0][14:0]        job_offset,
  input  logic [LANES-1:0][13:0]        write_progress,

  // result registers
  output logic [LANES-1:0][31:0]        res_nrsrp,
  output logic [LANES-1:0][31:0]        res_timing,
  output logic [LANES-1:0][31:0]        res_nsinr,
  output logic [LANES-1:0][31:0]        res_err,
  output logic [LANES-1:0][31:0]        res_energy,
  output logic [LANES-1:0][31:0]        res_flags,
  output logic [LANES-1:0][31:0]        res_best_tag,
  output logic [LANES-1:0][31:0]        res_best_peak,
  output logic [LANES-1:0]              sweep_done,

  // NCO corrections
  output logic [LANES-1:0]              adj_valid,
  output logic [LANES-1:0][31:0]        adj_freq,
  output logic [LANES-1:0][15:0]        adj_phase,

  // status
  output logic                          busy,
  output logic                          host_pending,
  output logic [2:0]                    running_lane
);

  localparam int LAGS      = 16;
  localparam int SPLIT     = 8;
  localparam int ACC_BITS  = 22;
  localparam int LANE_BITS = $clog2(LANES);

  typedef enum logic [2:0] {
    IDLE,
    LAUNCH,
    SWEEP,
    POWER,
    QUALITY,
    NSINR_START,
    NSINR_WAIT,
    FINISH
  } state_t;

  function automatic logic signed [11:0] saturate12(input logic signed [31:0] value);
    if (value > 32'sd2047) begin
      return 12'sd2047;
    end
    if (value < -32'sd2048) begin
      return -12'sd2048;
    end
    return value[11:0];
  endfunction

  // ==========================================================================
  // Scheduling
  // ==========================================================================

  state_t                    state;
  logic [LANES-1:0]          track_pending;
  logic [LANES-1:0]          track_waited;
  logic [LANES-1:0]          track_final;
  logic [LANES-1:0]          track_request;
  logic [LANES-1:0]          final_request;
  logic [LANES-1:0][7:0]     job_shift;
  logic [LANES-1:0][14:0]    request_base;
  logic [LANES-1:0][14:0]    request_offset;
  logic [LANES-1:0]          request_mode;
  logic [LANES-1:0][7:0]     request_shift;
  logic [LANES-1:0][7:0]     seen_id;
  logic [LANES-1:0]          eligible;
  logic [LANE_BITS-1:0]      host_lane;
  logic                      grant;
  logic                      grant_track;
  logic [LANE_BITS-1:0]      grant_lane;

  logic [LANE_BITS-1:0]      sweep_lane;
  logic                      sweep_track;
  logic                      sweep_late;
  logic                      sweep_final;
  logic [7:0]                sweep_job;
  logic [ADDR_BITS-1:0]      base_held;
  logic [14:0]               offset_held;
  logic                      long_frame;
  logic [3:0]                input_shift;
  logic [3:0]                power_shift;
  logic [8:0]                taps_held;
  logic [9:0]                tag_held;

  logic                      grant_waited;
  logic                      grant_final;
  logic [7:0]                grant_job;
  logic [ADDR_BITS-1:0]      grant_base;
  logic                      grant_mode;
  logic [14:0]               grant_offset;
  logic                      launch;
  logic                      lane_active;
  logic [7:0]                lane_job;
  logic [3:0]                lane_input_shift;
  logic [3:0]                lane_power_shift;
  logic [13:0]               lane_lag;
  logic [13:0]               lane_progress;
  logic [14:0]               lane_base;
  logic [31:0]               lane_gain;
  logic [15:0]               lane_phase_freq_gain;

  // A request of a job that ended with DONE runs whatever the lane starts next, one of a job that
  // failed does not
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      track_request[i] = pass_done[i] & job_track[i] & (job_active[i] | job_done[i]);
      final_request[i] = track_final[i] | job_done[i];
      eligible[i]      = track_pending[i] & (final_request[i] | job_active[i] & job_id[i] == seen_id[i]);
    end
  end

  // Lowest tracking lane first, then the host
  always_comb begin
    grant_track = 1'b0;
    grant_lane  = host_lane;
    for (int i = LANES - 1; i >= 0; i--) begin
      if (eligible[i]) begin
        grant_track = 1'b1;
        grant_lane  = LANE_BITS'(i);
      end
    end
    grant = state == IDLE && (grant_track || host_pending);
  end

  // Lane of the running sweep. A tracking sweep takes the shifts of its request.
  always_comb begin
    lane_active          = 1'b0;
    lane_job             = '0;
    lane_input_shift     = '0;
    lane_power_shift     = '0;
    lane_lag             = '0;
    lane_progress        = '0;
    lane_base            = '0;
    lane_gain            = '0;
    lane_phase_freq_gain = '0;
    for (int i = 0; i < LANES; i++) begin
      if (sweep_lane == LANE_BITS'(i)) begin
        lane_active          = job_active[i];
        lane_job             = job_id[i];
        lane_input_shift     = corr_shift[i][3:0];
        lane_power_shift     = corr_shift[i][11:8];
        if (sweep_track) begin
          lane_input_shift = request_shift[i][3:0];
          lane_power_shift = request_shift[i][7:4];
        end
        lane_lag             = corr_lag[i];
        lane_progress        = write_progress[i];
        lane_base            = job_base[i];
        lane_gain            = track_gain[i];
        lane_phase_freq_gain = track_gain2[i];
      end
    end
  end

  // Buffer of the granted lane. A tracking sweep takes the buffer of its request, and a host sweep
  // takes the job's buffer while the job runs or else the job registers.
  always_comb begin
    grant_waited = 1'b0;
    grant_final  = 1'b0;
    grant_job    = '0;
    grant_base   = '0;
    grant_mode   = 1'b0;
    grant_offset = '0;
    for (int i = 0; i < LANES; i++) begin
      if (grant_lane == LANE_BITS'(i)) begin
        grant_waited = track_waited[i];
        grant_final  = final_request[i];
        grant_job    = job_id[i];
        grant_base   = job_base_reg[i];
        grant_mode   = lane_mode[i];
        grant_offset = job_offset_reg[i];
        if (job_active[i]) begin
          grant_base   = job_base[i];
          grant_mode   = job_length[i];
          grant_offset = job_offset[i];
        end
        if (grant_track) begin
          grant_base   = request_base[i];
          grant_mode   = request_mode[i];
          grant_offset = request_offset[i];
        end
      end
    end
  end

  // Tracking requests, one per lane
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      track_pending <= '0;
      track_waited  <= '0;
      track_final   <= '0;
      seen_id       <= '0;
      job_shift     <= '0;
    end else begin
      for (int i = 0; i < LANES; i++) begin
        seen_id[i] <= job_id[i];
        if (eligible[i] && !(grant && grant_track && grant_lane == LANE_BITS'(i))) begin
          track_waited[i] <= 1'b1;
        end
        if (job_done[i]) begin
          track_final[i] <= 1'b1;
        end
        if (!eligible[i]) begin
          track_pending[i] <= 1'b0;
          track_waited[i]  <= 1'b0;
          track_final[i]   <= 1'b0;
        end
        if (grant && grant_track && grant_lane == LANE_BITS'(i)) begin
          track_pending[i] <= 1'b0;
          track_waited[i]  <= 1'b0;
          track_final[i]   <= 1'b0;
        end
        if (track_request[i]) begin
          track_pending[i] <= 1'b1;
          track_final[i]   <= job_done[i];
        end

        // shifts of a job are those that stood at its start
        if (job_id[i] != seen_id[i]) begin
          job_shift[i] <= {corr_shift[i][11:8], corr_shift[i][3:0]};
        end
      end
    end
  end

  // Buffer, offset, mode and shifts of each request, held past a new job on the lane
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_base   <= '0;
      request_offset <= '0;
      request_mode   <= '0;
      request_shift  <= '0;
    end else begin
      for (int i = 0; i < LANES; i++) begin
        if (track_request[i]) begin
          request_base[i]   <= job_base[i];
          request_offset[i] <= job_offset[i];
          request_mode[i]   <= job_length[i];
          request_shift[i]  <= job_shift[i];
        end
      end
    end
  end

  // Host request, a new one replaces the pending one
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_pending <= 1'b0;
      host_lane    <= '0;
    end else begin
      if (grant && !grant_track) begin
        host_pending <= 1'b0;
      end
      if (host_sweep_start && host_sweep_lane < 3'(LANES)) begin
        host_pending <= 1'b1;
        host_lane    <= LANE_BITS'(host_sweep_lane);
      end
    end
  end

  // Sweep identity and buffer at the grant. A start that replaces the job can land in the launch
  // cycle, so the buffer is taken here with the job id to keep the sweep on the job it was granted for.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_lane  <= '0;
      sweep_track <= 1'b0;
      sweep_late  <= 1'b0;
      sweep_final <= 1'b0;
      sweep_job   <= '0;
      base_held   <= '0;
      offset_held <= '0;
      long_frame  <= 1'b0;
    end else if (grant) begin
      sweep_lane  <= grant_lane;
      sweep_track <= grant_track;
      sweep_late  <= grant_track & grant_waited;
      sweep_final <= grant_track & grant_final;
      sweep_job   <= grant_job;
      base_held   <= grant_base;
      offset_held <= grant_offset;
      long_frame  <= grant_mode;
    end
  end

  // Sweep parameters one cycle later, which keeps the request inputs off the wide clears
  assign launch = state == LAUNCH;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_shift <= '0;
      power_shift <= '0;
      taps_held   <= '0;
      tag_held    <= '0;
    end else if (launch) begin
      input_shift <= lane_input_shift;
      power_shift <= lane_power_shift;
      taps_held   <= ref_len;
      tag_held    <= ref_tag;
    end
  end

  // ==========================================================================
  // Reads and tap stream
  // ==========================================================================

  logic                  control_busy;
  logic                  data_valid;
  logic [13:0]           req_word;
  logic [13:0]           lag_first;
  logic [13:0]           sweep_length;
  logic                  tap_load;
  logic                  tap_i;
  logic                  tap_q;
  logic                  tap_window;
  logic                  tap_lower;
  logic [WORD_BITS-1:0]  read_data;

  scn_sweep_control u_control (
    .clk        (clk),
    .rst_n      (rst_n),
    .slot       (slot),
    .start      (launch),
    .base       (base_held),
    .length     (sweep_length),
    .lag        (lane_lag),
    .taps       (ref_len),
    .ref_taps   (ref_taps),
    .req_valid  (req_valid),
    .req_row    (req_row),
    .req_word   (req_word),
    .data_valid (data_valid),
    .tap_load   (tap_load),
    .tap_i      (tap_i),
    .tap_q      (tap_q),
    .tap_window (tap_window),
    .tap_lower  (tap_lower),
    .lag_first  (lag_first),
    .busy       (control_busy)
  );

  assign req_write = 1'b0;
  assign req_wdata = '0;
  assign sweep_length = long_frame ? 14'(LEN_LTEM) : 14'(LEN_NBIOT);

  // Data register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= rsp_data;
    end
  end

  // ==========================================================================
  // Narrowing, shared by the words and the lag powers
  // ==========================================================================

  logic [3:0]                      power_index;
  logic                            power_issue;
  logic [3:0]                      power_pipe;
  logic [ACC_BITS-1:0]             select_i;
  logic [ACC_BITS-1:0]             select_q;
  logic signed [31:0]              shifted_i;
  logic signed [31:0]              shifted_q;
  logic signed [11:0]              x_i;
  logic signed [11:0]              x_q;
  logic                            x_valid;
  logic                            stream_idle;

  assign stream_idle = !control_busy && !x_valid;

  always_comb begin
    if (state == POWER) begin
      shifted_i = 32'($signed(select_i)) >>> power_shift;
      shifted_q = 32'($signed(select_q)) >>> power_shift;
    end else begin
      shifted_i = $signed(read_data[31:0]) >>> input_shift;
      shifted_q = $signed(read_data[63:32]) >>> input_shift;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x_i     <= '0;
      x_q     <= '0;
      x_valid <= 1'b0;
    end else begin
      x_i     <= saturate12(shifted_i);
      x_q     <= saturate12(shifted_q);
      x_valid <= data_valid;
    end
  end

  // ==========================================================================
  // Lag accumulators
  // ==========================================================================

  logic [LAGS-1:0][ACC_BITS-1:0]   corr_i;
  logic [LAGS-1:0][ACC_BITS-1:0]   corr_q;
  logic [ACC_BITS-1:0]             half_a_i;
  logic [ACC_BITS-1:0]             half_a_q;
  logic [ACC_BITS-1:0]             half_b_i;
  logic [ACC_BITS-1:0]             half_b_q;
  logic                            split_window;

  scn_lag_bank #(
    .LAGS     (LAGS),
    .SPLIT    (SPLIT),
    .ACC_BITS (ACC_BITS)
  ) u_lags (
    .clk          (clk),
    .rst_n        (rst_n),
    .clear        (launch),
    .tap_load     (tap_load),
    .tap_i        (tap_i),
    .tap_q        (tap_q),
    .tap_window   (tap_window),
    .tap_lower    (tap_lower),
    .x_valid      (x_valid),
    .x_i          (x_i),
    .x_q          (x_q),
    .corr_i       (corr_i),
    .corr_q       (corr_q),
    .half_a_i     (half_a_i),
    .half_a_q     (half_a_q),
    .half_b_i     (half_b_i),
    .half_b_q     (half_b_q),
    .split_window (split_window)
  );

  // ==========================================================================
  // Squarers and energies
  // ==========================================================================

  logic [22:0]   square_i;
  logic [22:0]   square_q;
  logic          square_valid;
  logic          square_window;
  logic [23:0]   term;
  logic          term_valid;
  logic          term_window;
  logic [39:0]   energy;
  logic [31:0]   window_energy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      square_i      <= '0;
      square_q      <= '0;
      square_valid  <= 1'b0;
      square_window <= 1'b0;
      term          <= '0;
      term_valid    <= 1'b0;
      term_window   <= 1'b0;
    end else begin
      square_i      <= 23'(x_i * x_i);
      square_q      <= 23'(x_q * x_q);
      square_valid  <= x_valid;
      square_window <= x_valid & split_window;
      term          <= 24'(square_i) + 24'(square_q);
      term_valid    <= square_valid;
      term_window   <= square_window;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      energy        <= '0;
      window_energy <= '0;
    end else if (launch) begin
      energy        <= '0;
      window_energy <= '0;
    end else begin
      if (term_valid) begin
        energy <= energy + 40'(term);
      end
      if (term_window) begin
        window_energy <= window_energy + 32'(term);
      end
    end
  end

  // ==========================================================================
  // Lag powers and peak
  // ==========================================================================

  logic [4:0]    compare_count;
  logic          power_issued;
  logic [23:0]   best_power;
  logic [3:0]    best_lag;

  // The lag sums are final once the last word has left the narrowing stage, so the first power is
  // selected while the squarers still carry that word.
  assign power_issue = (state == POWER || state == SWEEP && stream_idle) && !power_issued;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      power_index  <= '0;
      power_issued <= 1'b0;
      power_pipe   <= '0;
      select_i     <= '0;
      select_q     <= '0;
    end else begin
      power_pipe <= {power_pipe[2:0], power_issue};
      if (launch) begin
        power_index  <= '0;
        power_issued <= 1'b0;
      end else if (power_issue) begin
        select_i    <= corr_i[power_index];
        select_q    <= corr_q[power_index];
        power_index <= power_index + 4'd1;
        if (power_index == 4'(LAGS - 1)) begin
          power_issued <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_count <= '0;
      best_power    <= '0;
      best_lag      <= '0;
    end else if (launch) begin
      compare_count <= '0;
      best_power    <= '0;
      best_lag      <= '0;
    end else if (power_pipe[3]) begin
      compare_count <= compare_count + 5'd1;
      if (compare_count == 5'd0 || term > best_power) begin
        best_power <= term;
        best_lag   <= compare_count[3:0];
      end
    end
  end

  // ==========================================================================
  // NSINR and timing
  // ==========================================================================

  logic [3:0]    product_step;
  logic [15:0]   taps_padded;
  logic [40:0]   product;
  logic [53:0]   numerator;
  logic [41:0]   numerator_low;
  logic          numerator_overflow;
  logic [42:0]   denominator;
  logic [40:0]   divisor;
  logic          divisor_saturate;
  logic          divider_last;
  logic          divider_done;
  logic [15:0]   quotient;
  logic [13:0]   lag_sum;
  logic [14:0]   timing_lag;
  logic [15:0]   timing_sum;
  logic [14:0]   frame_length;
  logic [14:0]   timing;

  // L W by shift and add, L from the top bit
  assign taps_padded = 16'(taps_held);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_step <= '0;
      product      <= '0;
    end else if (launch) begin
      product_step <= 4'd9;
      product      <= '0;
    end else if (state == POWER && !term_valid && product_step != 4'd0) begin
      product_step <= product_step - 4'd1;
      if (taps_padded[product_step - 4'd1]) begin
        product <= {product[39:0], 1'b0} + 41'(window_energy);
      end else begin
        product <= {product[39:0], 1'b0};
      end
    end
  end

  assign numerator   = 54'(best_power) << {power_shift, 1'b0};
  assign denominator = {1'b0, product, 1'b0} - {1'b0, numerator_low};

  // Free running, the inputs hold still from the end of the powers to the finish
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      numerator_low      <= '0;
      numerator_overflow <= 1'b0;
      divisor            <= '0;
      divisor_saturate   <= 1'b0;
    end else begin
      numerator_low      <= numerator[41:0];
      numerator_overflow <= numerator[53:42] != '0;
      divisor            <= denominator[40:0];
      divisor_saturate   <= numerator_overflow || denominator[42] || denominator == '0;
    end
  end

  scn_divider u_divider (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (state == NSINR_START),
    .numerator (numerator_low),
    .divisor   (divisor),
    .saturate  (divisor_saturate),
    .last      (divider_last),
    .done      (divider_done),
    .quotient  (quotient)
  );

  assign lag_sum      = lag_first + 14'(best_lag);
  assign frame_length = long_frame ? 15'(FRAME_LTEM) : 15'(FRAME_NBIOT);
  assign timing_sum   = 16'(timing_lag) + 16'(offset_held);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timing_lag <= '0;
      timing     <= '0;
    end else begin
      if (lag_sum >= sweep_length) begin
        timing_lag <= 15'(lag_sum - sweep_length);
      end else begin
        timing_lag <= 15'(lag_sum);
      end
      if (timing_sum >= 16'(frame_length)) begin
        timing <= 15'(timing_sum - 16'(frame_length));
      end else begin
        timing <= 15'(timing_sum);
      end
    end
  end

  // ==========================================================================
  // Late count
  // ==========================================================================

  logic [13:0]   late_count;
  logic [15:0]   late_word;
  logic          finish;

  assign finish      = state == FINISH;

  // Place of the word read in the buffer of the lane's current job, which a new start can move
  assign late_word = {1'b0, base_held} + 16'(req_word) - {1'b0, lane_base};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      late_count <= '0;
    end else if (launch) begin
      late_count <= '0;
    end else if (sweep_track && req_valid && !late_word[15] && late_word[14:0] < 15'(lane_progress)) begin
      late_count <= late_count + 14'd1;
    end
  end

  // ==========================================================================
  // Split-half angles and NCO corrections
  // ==========================================================================

  logic [LANES-1:0][ACC_BITS-1:0]   previous_a_i;
  logic [LANES-1:0][ACC_BITS-1:0]   previous_a_q;
  logic [LANES-1:0][ACC_BITS-1:0]   previous_b_i;
  logic [LANES-1:0][ACC_BITS-1:0]   previous_b_q;
  logic [LANES-1:0]                 previous_valid;
  logic                             use_previous;
  logic                             previous_known;
  logic [23:0]                      older_a_i;
  logic [23:0]                      older_a_q;
  logic [23:0]                      older_b_i;
  logic [23:0]                      older_b_q;
  logic [23:0]                      older_i;
  logic [23:0]                      older_q;
  logic [23:0]                      minuend_i;
  logic [23:0]                      minuend_q;
  logic [23:0]                      subtrahend_i;
  logic [23:0]                      subtrahend_q;
  logic signed [25:0]               operand_i;
  logic signed [25:0]               operand_q;
  logic                             older_zero;
  logic                             older_setup;
  logic                             older_entry;
  logic                             angle_entry;
  logic                             angle_requested;
  logic [1:0]                       angle_index;
  logic                             angle_started;
  logic [1:0]                       operand_index;
  logic                             angle_start;
  logic                             angle_last;
  logic [15:0]                      angle_final;
  logic [15:0]                      freq_early;
  logic                             angle_done;
  logic [15:0]                      angle;
  logic [15:0]                      angle_older;
  logic [15:0]                      angle_first;
  logic [15:0]                      freq_err;
  logic [15:0]                      phase_err;
  logic                             freq_start;
  logic                             phase_start;
  logic                             phase_freq_start;
  logic [15:0]                      freq_difference;
  logic [15:0]                      phase_difference;
  logic [1:0]                       multiply_stage;
  logic                             multiply_last;
  logic                             multiply_done;
  logic signed [31:0]               multiply_product;
  logic signed [15:0]               multiply_value;
  logic signed [15:0]               multiply_gain;
  logic signed [32:0]               freq_sum;
  logic [31:0]                      adj_freq_word;
  logic [15:0]                      adj_phase_word;
  logic                             tracking_finished;
  logic                             divider_finished;
  logic                             divider_ready;
  logic                             tracking_ready;
  logic                             correction;

  // Halves of the job's previous sweep, zero at its first sweep and for host sweeps
  always_comb begin
    older_a_i      = '0;
    older_a_q      = '0;
    older_b_i      = '0;
    older_b_q      = '0;
    previous_known = 1'b0;
    for (int i = 0; i < LANES; i++) begin
      if (sweep_lane == LANE_BITS'(i)) begin
        previous_known = previous_valid[i];
        if (use_previous) begin
          older_a_i = 24'($signed(previous_a_i[i]));
          older_a_q = 24'($signed(previous_a_q[i]));
          older_b_i = 24'($signed(previous_b_i[i]));
          older_b_q = 24'($signed(previous_b_q[i]));
        end
      end
    end
    older_i = older_a_i + older_b_i;
    older_q = older_a_q + older_b_q;
  end

  // Operand CA' + CB' right after the launch, then dA + dB, dA and dB in turn, one angle ahead of
  // the unit. The angle of CA' + CB' is taken during the sweep to keep it off the tail, and dA + dB
  // is skipped when CA' + CB' is zero because PHASE_ERR is then zero.
  assign operand_index = angle_started ? angle_index + 2'd1 : {1'b0, older_zero};

  always_comb begin
    case (operand_index)
      2'd0: begin
        minuend_i    = 24'($signed(corr_i[SPLIT]));
        minuend_q    = 24'($signed(corr_q[SPLIT]));
        subtrahend_i = older_i;
        subtrahend_q = older_q;
      end
      2'd1: begin
        minuend_i    = 24'($signed(half_a_i));
        minuend_q    = 24'($signed(half_a_q));
        subtrahend_i = older_a_i;
        subtrahend_q = older_a_q;
      end
      default: begin
        minuend_i    = 24'($signed(half_b_i));
        minuend_q    = 24'($signed(half_b_q));
        subtrahend_i = older_b_i;
        subtrahend_q = older_b_q;
      end
    endcase
    if (older_setup) begin
      minuend_i    = older_i;
      minuend_q    = older_q;
      subtrahend_i = '0;
      subtrahend_q = '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_i   <= '0;
      operand_q   <= '0;
      older_zero  <= 1'b0;
    end else begin
      operand_i   <= 26'($signed(minuend_i - subtrahend_i));
      operand_q   <= 26'($signed(minuend_q - subtrahend_q));
      older_zero  <= older_i == '0 && older_q == '0;
    end
  end

  // The halves are final once the last word has been added, ahead of the energy pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      older_setup     <= 1'b0;
      older_entry     <= 1'b0;
      angle_entry     <= 1'b0;
      angle_requested <= 1'b0;
    end else begin
      older_setup <= launch;
      older_entry <= older_setup;
      angle_entry <= 1'b0;
      if (launch) begin
        angle_requested <= 1'b0;
      end else if (state == SWEEP && stream_idle && !angle_requested) begin
        angle_entry     <= 1'b1;
        angle_requested <= 1'b1;
      end
    end
  end

  assign angle_start = older_entry || angle_entry || (angle_last && angle_started && angle_index != 2'd2);

  scn_angle u_angle (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (angle_start),
    .x_in       (operand_i),
    .y_in       (operand_q),
    .last       (angle_last),
    .last_angle (angle_final),
    .done       (angle_done),
    .angle      (angle)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      use_previous  <= 1'b0;
      angle_started <= 1'b0;
      angle_index   <= '0;
      angle_older   <= '0;
      angle_first   <= '0;
      freq_err      <= '0;
      phase_err     <= '0;
    end else begin
      if (launch) begin
        use_previous  <= sweep_track && previous_known;
        angle_started <= 1'b0;
        angle_index   <= '0;
      end else if (angle_entry) begin
        angle_started <= 1'b1;
        angle_index   <= {1'b0, older_zero};
        if (older_zero) begin
          phase_err <= '0;
        end
      end else if (angle_done && !angle_started) begin
        angle_older <= angle;
      end else if (angle_done) begin
        angle_index <= angle_index + 2'd1;
        case (angle_index)
          2'd0: begin
            phase_err <= phase_difference;
          end
          2'd1: begin
            angle_first <= angle;
          end
          default: begin
            freq_err <= freq_difference;
          end
        endcase
      end
    end
  end

  // Gain products PHASE_ERR x PGAIN, PHASE_ERR x KGAIN and FREQ_ERR x FGAIN in turn
  assign freq_difference  = angle - angle_first;
  assign phase_difference = older_zero ? '0 : angle - angle_older;
  assign phase_start      = angle_done && angle_started && angle_index == 2'd0;
  assign freq_early       = angle_final - angle_first;
  assign freq_start       = angle_last && angle_started && angle_index == 2'd2;
  assign phase_freq_start = multiply_done && multiply_stage == 2'd0;

  // FREQ_ERR x FGAIN starts in the last step of the angle of dB, from the angle that step gives
  always_comb begin
    multiply_value = freq_early;
    multiply_gain  = lane_gain[15:0];
    if (phase_start) begin
      multiply_value = phase_difference;
      multiply_gain  = lane_gain[31:16];
    end
    if (phase_freq_start) begin
      multiply_value = phase_err;
      multiply_gain  = lane_phase_freq_gain;
    end
  end

  scn_gain_multiplier u_multiplier (
    .clk     (clk),
    .rst_n   (rst_n),
    .start   (freq_start | phase_start | phase_freq_start),
    .value   (multiply_value),
    .gain    (multiply_gain),
    .last    (multiply_last),
    .done    (multiply_done),
    .product (multiply_product)
  );

  // The adj_freq register holds PHASE_ERR x KGAIN until the sum, which needs 33 bits because two
  // products of -32768 x -32768 give 2^31. The lanes take adj_freq only with adj_valid.
  assign freq_sum = {adj_freq_word[31], adj_freq_word} + {multiply_product[31], multiply_product};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      multiply_stage    <= '0;
      adj_freq_word     <= '0;
      adj_phase_word    <= '0;
      tracking_finished <= 1'b0;
      divider_finished  <= 1'b0;
    end else begin
      if (phase_freq_start || freq_start) begin
        multiply_stage <= multiply_stage + 2'd1;
      end
      if (multiply_done && multiply_stage == 2'd0) begin
        adj_phase_word <= multiply_product[23:8];
      end
      if (multiply_done && multiply_stage == 2'd1) begin
        adj_freq_word <= multiply_product;
      end
      if (multiply_done && multiply_stage == 2'd2) begin
        adj_freq_word     <= 32'($signed(freq_sum[32:8]));
        tracking_finished <= 1'b1;
      end
      if (angle_entry && older_zero) begin
        multiply_stage <= 2'd1;
        adj_freq_word  <= '0;
        adj_phase_word <= '0;
      end
      if (divider_done) begin
        divider_finished <= 1'b1;
      end
      if (launch) begin
        multiply_stage    <= '0;
        tracking_finished <= 1'b0;
        divider_finished  <= 1'b0;
      end
    end
  end

  // Both results are taken in the cycle after their last step, so FINISH may follow that step
  assign divider_ready  = divider_finished || divider_done || divider_last;
  assign tracking_ready = tracking_finished || (multiply_done || multiply_last) && multiply_stage == 2'd2;

  // Only the running job that the sweep was started for gets a correction
  assign correction = finish && sweep_track && !sweep_final && lane_active && lane_job == sweep_job;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_a_i   <= '0;
      previous_a_q   <= '0;
      previous_b_i   <= '0;
      previous_b_q   <= '0;
      previous_valid <= '0;
      adj_valid      <= '0;
    end else begin
      adj_valid <= '0;
      for (int i = 0; i < LANES; i++) begin
        // A queued last-pass sweep still needs its job's halves, so it clears them at its launch
        if (job_id[i] != seen_id[i] && !(track_pending[i] && final_request[i])) begin
          previous_valid[i] <= 1'b0;
        end
        if (launch && sweep_final && sweep_lane == LANE_BITS'(i)) begin
          previous_valid[i] <= 1'b0;
        end
        if (correction && sweep_lane == LANE_BITS'(i)) begin
          previous_a_i[i]   <= half_a_i;
          previous_a_q[i]   <= half_a_q;
          previous_b_i[i]   <= half_b_i;
          previous_b_q[i]   <= half_b_q;
          previous_valid[i] <= 1'b1;
          adj_valid[i]      <= 1'b1;
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      adj_freq[i]  = adj_freq_word;
      adj_phase[i] = adj_phase_word;
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================


  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (grant) begin
            state <= LAUNCH;
          end
        end

        LAUNCH: begin
          state <= SWEEP;
        end

        SWEEP: begin
          if (stream_idle) begin
            state <= POWER;
          end
        end

        POWER: begin
          if (compare_count == 5'(LAGS) && product_step == 4'd0) begin
            state <= QUALITY;
          end
        end

        QUALITY: begin
          state <= NSINR_START;
        end

        NSINR_START: begin
          state <= NSINR_WAIT;
        end

        NSINR_WAIT: begin
          if (divider_ready && tracking_ready) begin
            state <= FINISH;
          end
        end

        FINISH: begin
          state <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // ==========================================================================
  // Result registers
  // ==========================================================================

  logic [LANES-1:0][23:0]   nrsrp_held;
  logic [LANES-1:0][14:0]   timing_held;
  logic [LANES-1:0][15:0]   nsinr_held;
  logic [LANES-1:0][31:0]   error_held;
  logic [LANES-1:0][31:0]   energy_held;
  logic [LANES-1:0]         valid_held;
  logic [LANES-1:0]         late_held;
  logic [LANES-1:0][13:0]   late_count_held;
  logic [LANES-1:0][3:0]    peak_held;
  logic [LANES-1:0][9:0]    best_tag_held;
  logic [LANES-1:0][23:0]   best_peak_held;
  logic                     best_take;

  always_comb begin
    best_take = 1'b0;
    for (int i = 0; i < LANES; i++) begin
      if (sweep_lane == LANE_BITS'(i)) begin
        best_take = !valid_held[i] || res_clear[i] || best_power > best_peak_held[i];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nrsrp_held      <= '0;
      timing_held     <= '0;
      nsinr_held      <= '0;
      error_held      <= '0;
      energy_held     <= '0;
      valid_held      <= '0;
      late_held       <= '0;
      late_count_held <= '0;
      peak_held       <= '0;
      best_tag_held   <= '0;
      best_peak_held  <= '0;
      sweep_done      <= '0;
    end else begin
      sweep_done <= '0;
      for (int i = 0; i < LANES; i++) begin
        if (res_clear[i]) begin
          valid_held[i]     <= 1'b0;
          best_tag_held[i]  <= '0;
          best_peak_held[i] <= '0;
        end
        if (finish && sweep_lane == LANE_BITS'(i)) begin
          nrsrp_held[i]      <= best_power;
          timing_held[i]     <= timing;
          nsinr_held[i]      <= quotient;
          error_held[i]      <= {phase_err, freq_err};
          energy_held[i]     <= energy[39:8];
          valid_held[i]      <= 1'b1;
          late_held[i]       <= sweep_late;
          late_count_held[i] <= late_count;
          peak_held[i]       <= best_lag;
          sweep_done[i]      <= 1'b1;
          if (best_take) begin
            best_tag_held[i]  <= tag_held;
            best_peak_held[i] <= best_power;
          end
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      res_nrsrp[i]     = 32'(nrsrp_held[i]);
      res_timing[i]    = 32'(timing_held[i]);
      res_nsinr[i]     = 32'(nsinr_held[i]);
      res_err[i]       = error_held[i];
      res_energy[i]    = energy_held[i];
      res_flags[i]     = {8'd0, peak_held[i], 2'd0, late_count_held[i], 2'd0, late_held[i], valid_held[i]};
      res_best_tag[i]  = 32'(best_tag_held[i]);
      res_best_peak[i] = 32'(best_peak_held[i]);
    end
  end

  assign busy         = state != IDLE;
  assign running_lane = 3'(sweep_lane);

endmodule
