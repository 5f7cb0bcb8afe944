// ============================================================================
// scn_job_control.sv
// Per-lane job state, strobe checks and pass framing
// ============================================================================

module scn_job_control
  import scn_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Lane output stream
  input  logic        lane_valid,
  input  logic [15:0] lane_i,
  input  logic [15:0] lane_q,
  input  logic        lane_frame,
  input  logic        lane_soft_reset,
  input  logic        port_soft_reset,

  // Host job registers, read at acceptance
  input  logic        lane_mode,
  input  logic [14:0] job_base,
  input  logic [10:0] job_passes,
  input  logic [14:0] job_offset,
  input  logic [1:0]  job_period,
  input  logic [2:0]  job_phase,
  input  logic [9:0]  job_mask,
  input  logic        job_abort,

  // Start check
  input  logic        accept,
  input  logic        accept_measure,
  input  logic        accept_track,
  input  logic [14:0] accept_end,
  input  logic        refuse,
  input  logic [3:0]  refuse_code,
  input  logic        refuse_own,

  // Queue
  output logic        push,
  output logic [15:0] push_i,
  output logic [15:0] push_q,
  output logic [1:0]  push_kind,
  output logic        push_last,
  input  logic        queue_full,
  output logic        flush,

  // Update port
  input  logic        word_issued,
  input  logic        word_last,

  // Status
  output logic [3:0]  job_status,
  output logic        job_refused,
  output logic [10:0] passes_done,
  output logic        job_done_pulse,
  output logic        job_error_pulse,

  // Correlator
  output logic        pass_done,
  output logic        job_active,
  output logic [7:0]  job_id,
  output logic        job_track_q,
  output logic [14:0] job_base_q,
  output logic        job_length_q,
  output logic [14:0] job_offset_q,
  output logic [14:0] job_end_q,
  output logic [13:0] write_progress
);

  localparam logic [1:0] KIND_SUM    = 2'd0;
  localparam logic [1:0] KIND_SAMPLE = 2'd1;
  localparam logic [1:0] KIND_ZERO   = 2'd2;
  localparam logic [1:0] KIND_NONE   = 2'd3;

  localparam logic [19:0] TIMEOUT_LAST = 20'(STROBE_TIMEOUT_CYCLES - 1);

  // Job parameters
  logic [10:0] passes;
  logic [1:0]  period;
  logic [2:0]  phase;
  logic [9:0]  mask;
  logic        measure;

  // Stream state
  logic        strobe;
  logic [2:0]  strobe_count;
  logic        selected;
  logic [19:0] timeout_count;
  logic        timeout_hit;
  logic [14:0] frame_count;
  logic        frame_seen;
  logic        frame_full;
  logic        count_error;

  // Pass state
  logic        armed;
  logic [14:0] delay;
  logic        delay_done;
  logic        offset_zero;
  logic        in_pass;
  logic        first_pass;
  logic [3:0]  subframe;
  logic [10:0] word;
  logic [10:0] passes_started;
  logic        more_passes;
  logic [10:0] passes_count;
  logic        last_pass;
  logic        word_zero;
  logic        word_now;
  logic        word_end;
  logic        subframe_end;
  logic        mask_bit;
  logic [15:0] mask_wide;

  assign strobe = lane_valid & lane_frame;

  // Strobe counter since lane reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe_count <= '0;
    end
    else if (lane_soft_reset) begin
      strobe_count <= '0;
    end
    else if (strobe) begin
      strobe_count <= strobe_count + 3'd1;
    end
  end

  // Frame selection
  // The first strobe after a lane reset has count 0, and period code 3
  // selects as code 2 does.
  always_comb begin
    case (period)
      2'd0:    selected = strobe;
      2'd1:    selected = strobe & (strobe_count[0] == phase[0]);
      default: selected = strobe & (strobe_count == phase);
    endcase
  end

  // Pass boundaries
  assign word_zero    = lane_valid & ((selected & more_passes & offset_zero) | (armed & delay_done));
  assign word_now     = lane_valid & (in_pass | word_zero);
  assign subframe_end = (word == (job_length_q ? 11'd1919 : 11'd239));
  assign word_end     = in_pass & subframe_end & (subframe == (job_length_q ? 4'd4 : 4'd9));
  assign mask_wide    = {6'd0, mask};
  assign mask_bit     = in_pass ? mask_wide[subframe] : mask[0];
  assign frame_full   = (frame_count == (job_length_q ? 15'(FRAME_LTEM) : 15'(FRAME_NBIOT)));
  assign count_error  = lane_valid & frame_seen & (lane_frame ? ~frame_full : frame_full);

  // Ending conditions
  logic       end_reset;
  logic       end_abort;
  logic       end_overflow;
  logic       end_error;
  logic [3:0] error_code;

  assign end_reset    = lane_soft_reset | port_soft_reset;
  assign end_abort    = job_abort;
  assign end_overflow = push & queue_full;
  assign end_error    = job_active & (end_reset | end_abort | end_overflow | count_error | timeout_hit);

  always_comb begin
    if (end_reset) begin
      error_code = JOB_ERR_RESET;
    end
    else if (end_abort) begin
      error_code = JOB_ERR_ABORT;
    end
    else if (end_overflow) begin
      error_code = JOB_ERR_OVERFLOW;
    end
    else if (count_error) begin
      error_code = JOB_ERR_COUNT;
    end
    else begin
      error_code = JOB_ERR_TIMEOUT;
    end
  end

  // Job state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_active      <= 1'b0;
      job_status      <= JOB_IDLE;
      job_id          <= '0;
      job_track_q     <= 1'b0;
      job_base_q      <= '0;
      job_end_q       <= '0;
      job_length_q    <= 1'b0;
      job_offset_q    <= '0;
      passes          <= '0;
      period          <= '0;
      phase           <= '0;
      mask            <= '0;
      measure         <= 1'b0;
      passes_count    <= '0;
      last_pass       <= 1'b0;
      flush           <= 1'b0;
      job_done_pulse  <= 1'b0;
      job_error_pulse <= 1'b0;
    end
    else begin
      flush           <= 1'b0;
      job_done_pulse  <= 1'b0;
      job_error_pulse <= 1'b0;
      last_pass       <= (passes_count + 11'd1 == passes);

      if (accept) begin
        job_active   <= 1'b1;
        job_status   <= JOB_WAIT;
        job_id       <= job_id + 8'd1;
        job_track_q  <= accept_track;
        job_base_q   <= job_base;
        job_end_q    <= accept_end;
        job_length_q <= lane_mode;
        job_offset_q <= job_offset;
        passes       <= job_passes;
        period       <= job_period;
        phase        <= job_phase;
        mask         <= job_mask;
        measure      <= accept_measure;
        passes_count <= '0;
        flush        <= 1'b1;
      end
      else if (end_error) begin
        job_active      <= 1'b0;
        job_status      <= error_code;
        flush           <= 1'b1;
        job_error_pulse <= 1'b1;
      end
      else begin
        if (refuse && !refuse_own) begin
          job_status <= refuse_code;
        end
        if (job_active && word_zero && passes_started == 11'd0) begin
          job_status <= JOB_RUN;
        end
        if (job_active && pass_done) begin
          passes_count <= passes_count + 11'd1;
          if (last_pass) begin
            job_active     <= 1'b0;
            job_status     <= JOB_DONE;
            job_done_pulse <= 1'b1;
          end
        end
      end
    end
  end

  assign passes_done = passes_count;

  // Start refused for the lane's own active job
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_refused <= 1'b0;
    end
    else if (accept) begin
      job_refused <= 1'b0;
    end
    else if (refuse && refuse_own) begin
      job_refused <= 1'b1;
    end
  end

  // Strobe timeout and sample count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timeout_count <= '0;
      timeout_hit   <= 1'b0;
      frame_count   <= '0;
      frame_seen    <= 1'b0;
    end
    else if (accept || !job_active) begin
      timeout_count <= '0;
      timeout_hit   <= 1'b0;
      frame_count   <= '0;
      frame_seen    <= 1'b0;
    end
    else begin
      if (strobe) begin
        timeout_count <= '0;
      end
      else begin
        timeout_count <= timeout_count + 20'd1;
      end
      timeout_hit <= ~strobe & (timeout_count == TIMEOUT_LAST);

      if (strobe) begin
        frame_count <= 15'd1;
        frame_seen  <= 1'b1;
      end
      else if (lane_valid) begin
        frame_count <= frame_count + 15'd1;
      end
    end
  end

  // Pass framing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed          <= 1'b0;
      delay          <= '0;
      delay_done     <= 1'b0;
      offset_zero    <= 1'b0;
      in_pass        <= 1'b0;
      first_pass     <= 1'b0;
      subframe       <= '0;
      word           <= '0;
      passes_started <= '0;
      more_passes    <= 1'b0;
    end
    else if (accept) begin
      offset_zero    <= (job_offset == 15'd0);
      armed          <= 1'b0;
      in_pass        <= 1'b0;
      first_pass     <= 1'b1;
      passes_started <= '0;
      more_passes    <= 1'b1;
    end
    else if (!job_active || end_error) begin
      armed       <= 1'b0;
      in_pass     <= 1'b0;
      more_passes <= 1'b0;
    end
    else if (lane_valid) begin
      more_passes <= (passes_started + 11'(word_zero) < passes);

      if (selected && more_passes && !offset_zero) begin
        armed <= 1'b1;
        delay      <= job_offset_q - 15'd1;
        delay_done <= (job_offset_q == 15'd1);
      end
      else if (armed) begin
        if (delay_done) begin
          armed <= 1'b0;
        end
        else begin
          delay      <= delay - 15'd1;
          delay_done <= (delay == 15'd1);
        end
      end

      if (word_zero) begin
        passes_started <= passes_started + 11'd1;
      end

      if (word_now) begin
        if (word_end) begin
          in_pass    <= 1'b0;
          first_pass <= 1'b0;
          subframe   <= '0;
          word       <= '0;
        end
        else if (!in_pass) begin
          in_pass  <= 1'b1;
          subframe <= '0;
          word     <= 11'd1;
        end
        else if (subframe_end) begin
          subframe <= subframe + 4'd1;
          word     <= '0;
        end
        else begin
          word <= word + 11'd1;
        end
      end
    end
  end

  // Queue entry
  logic [1:0] kind;

  always_comb begin
    if (measure && !mask_bit) begin
      kind = first_pass ? KIND_ZERO : KIND_NONE;
    end
    else begin
      kind = first_pass ? KIND_SAMPLE : KIND_SUM;
    end
  end

  // Lane outputs are registered in the lane, so the queue is written directly
  assign push      = word_now & job_active;
  assign push_i    = lane_i;
  assign push_q    = lane_q;
  assign push_kind = kind;
  assign push_last = word_end;

  // Pass completion
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_done      <= 1'b0;
      write_progress <= '0;
    end
    else if (accept) begin
      pass_done      <= 1'b0;
      write_progress <= '0;
    end
    else begin
      pass_done <= job_active & word_issued & word_last;
      if (word_issued) begin
        write_progress <= word_last ? 14'd0 : write_progress + 14'd1;
      end
    end
  end

endmodule
