// ============================================================================
// scn_start_check.sv
// Job start refusals, region overlap and base division
// ============================================================================

module scn_start_check
  import scn_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // Start commands
  input  logic [LANES-1:0]       job_start,
  input  logic [LANES-1:0]       job_measure,
  input  logic [LANES-1:0]       job_track,
  input  logic [LANES-1:0]       lane_mode,
  input  logic [LANES-1:0][14:0] job_base,
  input  logic [LANES-1:0][10:0] job_passes,
  input  logic [LANES-1:0][14:0] job_offset,

  // Running jobs and the BIST
  input  logic                   bist_busy,
  input  logic [LANES-1:0]       job_active,
  input  logic [LANES-1:0][14:0] job_base_q,
  input  logic [LANES-1:0][14:0] job_end_q,

  // Outcome
  output logic [LANES-1:0]       accept,
  output logic                   accept_measure,
  output logic                   accept_track,
  output logic [14:0]            accept_end,
  output logic [LANES-1:0]       refuse,
  output logic [3:0]             refuse_code,
  output logic                   refuse_own,
  output logic [LANES-1:0]       base_load,
  output logic [3:0]             base_bank,
  output logic [10:0]            base_row
);

  localparam int LANE_BITS = (LANES > 1) ? $clog2(LANES) : 1;

  typedef enum logic [2:0] {
    IDLE,
    LIMITS,
    OVERLAP,
    DECIDE,
    DIVIDE
  } state_t;

  state_t               state;
  logic [LANES-1:0]     pending;
  logic [LANES-1:0]     pending_measure;
  logic [LANES-1:0]     pending_track;
  logic [LANE_BITS-1:0] lane;
  logic [LANE_BITS-1:0] first_pending;
  logic                 busy;
  logic                 bist_idle;
  logic                 out_of_range;
  logic [LANES-1:0]     overlap;
  logic [14:0]          base;
  logic [14:0]          region_end;
  logic [14:0]          remainder;
  logic [14:0]          trial;
  logic [10:0]          quotient;
  logic [3:0]           steps;

  always_comb begin
    first_pending = '0;
    for (int l = LANES - 1; l >= 0; l--) begin
      if (pending[l]) begin
        first_pending = LANE_BITS'(l);
      end
    end
  end

  // Inputs padded to a power of two, so that no lane index reads past the end
  localparam int SLOTS = 1 << LANE_BITS;

  logic [SLOTS-1:0]       mode_padded;
  logic [SLOTS-1:0][14:0] base_padded;
  logic [SLOTS-1:0][10:0] passes_padded;
  logic [SLOTS-1:0][14:0] offset_padded;
  logic [SLOTS-1:0]       active_padded;
  logic [SLOTS-1:0]       measure_padded;
  logic [SLOTS-1:0]       track_padded;

  assign mode_padded    = $bits(mode_padded)'(lane_mode);
  assign base_padded    = $bits(base_padded)'(job_base);
  assign passes_padded  = $bits(passes_padded)'(job_passes);
  assign offset_padded  = $bits(offset_padded)'(job_offset);
  assign active_padded  = $bits(active_padded)'(job_active);
  assign measure_padded = $bits(measure_padded)'(pending_measure);
  assign track_padded   = $bits(track_padded)'(pending_track);

  // Limits of the selected lane
  logic [15:0] length;
  logic [14:0] frame_length;
  logic        limits_bad;

  assign length       = mode_padded[lane] ? 16'(LEN_LTEM) : 16'(LEN_NBIOT);
  assign frame_length = mode_padded[lane] ? 15'(FRAME_LTEM) : 15'(FRAME_NBIOT);
  assign limits_bad   = ({1'b0, base_padded[lane]} + length > 16'(WORDS))
                      | (passes_padded[lane] == 11'd0)
                      | (passes_padded[lane] > 11'd1024)
                      | (offset_padded[lane] >= frame_length);

  // Pending starts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending         <= '0;
      pending_measure <= '0;
      pending_track   <= '0;
    end
    else begin
      for (int l = 0; l < LANES; l++) begin
        if (job_start[l]) begin
          pending[l]         <= 1'b1;
          pending_measure[l] <= job_measure[l];
          pending_track[l]   <= job_track[l];
        end
        else if (state == IDLE && pending != '0 && first_pending == LANE_BITS'(l)) begin
          pending[l] <= 1'b0;
        end
      end
    end
  end

  // Check sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= IDLE;
      lane           <= '0;
      busy           <= 1'b0;
      bist_idle      <= 1'b0;
      out_of_range   <= 1'b0;
      overlap        <= '0;
      base           <= '0;
      region_end     <= '0;
      remainder      <= '0;
      trial          <= '0;
      quotient       <= '0;
      steps          <= '0;
      accept         <= '0;
      accept_measure <= 1'b0;
      accept_track   <= 1'b0;
      refuse         <= '0;
      refuse_code    <= JOB_IDLE;
      base_load      <= '0;
    end
    else begin
      accept    <= '0;
      refuse    <= '0;
      base_load <= '0;

      // Division by 12, one quotient bit per cycle
      if (steps != 4'd0) begin
        steps    <= steps - 4'd1;
        trial    <= trial >> 1;
        if (remainder >= trial) begin
          remainder <= remainder - trial;
          quotient  <= {quotient[9:0], 1'b1};
        end
        else begin
          quotient <= {quotient[9:0], 1'b0};
        end
      end

      case (state)
        IDLE: begin
          if (pending != '0) begin
            lane  <= first_pending;
            state <= LIMITS;
          end
        end

        LIMITS: begin
          busy         <= active_padded[lane] | bist_busy;
          bist_idle    <= !bist_busy;
          out_of_range <= limits_bad;
          base         <= base_padded[lane];
          region_end   <= base_padded[lane] + length[14:0];
          remainder    <= base_padded[lane];
          trial        <= 15'(12 << 10);
          quotient     <= '0;
          steps        <= 4'd11;
          state        <= OVERLAP;
        end

        OVERLAP: begin
          for (int l = 0; l < LANES; l++) begin
            overlap[l] <= job_active[l]
                        & (LANE_BITS'(l) != lane)
                        & (base < job_end_q[l])
                        & (job_base_q[l] < region_end);
          end
          state <= DECIDE;
        end

        DECIDE: begin
          if (busy) begin
            refuse[lane] <= 1'b1;
            refuse_code  <= JOB_ERR_BUSY;
            state        <= IDLE;
          end
          else if (out_of_range) begin
            refuse[lane] <= 1'b1;
            refuse_code  <= JOB_ERR_RANGE;
            state        <= IDLE;
          end
          else if (overlap != '0) begin
            refuse[lane] <= 1'b1;
            refuse_code  <= JOB_ERR_OVERLAP;
            state        <= IDLE;
          end
          else begin
            accept[lane]   <= 1'b1;
            accept_measure <= measure_padded[lane];
            accept_track   <= track_padded[lane];
            state          <= DIVIDE;
          end
        end

        default: begin
          if (steps == 4'd0) begin
            base_load[lane] <= 1'b1;
            state           <= IDLE;
          end
        end
      endcase
    end
  end

  // A refusal is the lane's own job's when the lane was busy and the BIST
  // was not, as seen by the check
  assign refuse_own = busy & bist_idle;

  assign accept_end = region_end;
  assign base_bank  = remainder[3:0];
  assign base_row   = quotient;

endmodule
