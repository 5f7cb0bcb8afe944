// ============================================================================
// scn_host_registers.sv
// Host register file, interrupts and frame output
// ============================================================================

module scn_host_registers
  import scn_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // Register access
  input  logic                          write_valid,
  input  logic [9:0]                    write_address,
  input  logic [31:0]                   write_data,
  input  logic                          read_valid,
  input  logic [9:0]                    read_address,
  output logic                          read_data_valid,
  output logic [31:0]                   read_data,

  // Soft resets and sample ports
  output logic [N_PORTS-1:0]            port_soft_reset,
  output logic [N_LANES-1:0]            lane_soft_reset,
  input  logic [N_PORTS-1:0]            port_in_reset,
  input  logic [N_PORTS-1:0]            port_overflow,
  input  logic [N_PORTS-1:0][2:0]       port_frame_count,
  input  logic [N_PORTS-1:0]            port_strobe,
  output logic                          frame_out,

  // PPS timestamp
  input  logic [31:0]                   pps_time,
  input  logic                          pps_event,

  // Lane configuration
  output logic [N_LANES-1:0]            cfg_valid,
  output logic [1:0]                    cfg_addr,
  output logic [31:0]                   cfg_data,
  output logic [N_LANES-1:0]            lane_mode,
  output logic [N_LANES-1:0]            lane_source,
  input  logic [N_LANES-1:0][31:0]      lane_freq,

  // Jobs
  output logic [N_LANES-1:0][14:0]      job_base,
  output logic [N_LANES-1:0][10:0]      job_passes,
  output logic [N_LANES-1:0][14:0]      job_offset,
  output logic [N_LANES-1:0][1:0]       job_period,
  output logic [N_LANES-1:0][2:0]       job_phase,
  output logic [N_LANES-1:0][9:0]       job_mask,
  output logic [N_LANES-1:0]            job_start,
  output logic [N_LANES-1:0]            job_abort,
  output logic [N_LANES-1:0]            job_measure,
  output logic [N_LANES-1:0]            job_track,
  input  logic [N_LANES-1:0][3:0]       job_code,
  input  logic [N_LANES-1:0]            job_refused,
  input  logic [N_LANES-1:0][10:0]      job_passes_done,
  input  logic [N_LANES-1:0]            job_done,
  input  logic [N_LANES-1:0]            job_error,

  // Correlator
  output logic [8:0]                    ref_len,
  output logic [9:0]                    ref_tag,
  output logic [511:0]                  ref_taps,
  output logic                          corr_start,
  output logic [2:0]                    corr_lane,
  input  logic                          corr_busy,
  input  logic                          corr_pending,
  input  logic [2:0]                    corr_running_lane,
  output logic [N_LANES-1:0][13:0]      corr_lag,
  output logic [N_LANES-1:0][11:0]      corr_shift,
  output logic [N_LANES-1:0][31:0]      track_gain,
  output logic [N_LANES-1:0][15:0]      track_gain2,
  output logic [N_LANES-1:0]            res_clear,
  input  logic [N_LANES-1:0][31:0]      res_nrsrp,
  input  logic [N_LANES-1:0][31:0]      res_timing,
  input  logic [N_LANES-1:0][31:0]      res_nsinr,
  input  logic [N_LANES-1:0][31:0]      res_err,
  input  logic [N_LANES-1:0][31:0]      res_energy,
  input  logic [N_LANES-1:0][31:0]      res_flags,
  input  logic [N_LANES-1:0][31:0]      res_best_tag,
  input  logic [N_LANES-1:0][31:0]      res_best_peak,
  input  logic [N_LANES-1:0]            sweep_done,

  // Memory access and BIST
  output logic [ADDR_BITS-1:0]          mem_address,
  output logic [WORD_BITS-1:0]          mem_wdata,
  output logic                          mem_read_start,
  output logic                          mem_write_start,
  input  logic [WORD_BITS-1:0]          mem_rdata,
  input  logic                          mem_busy,
  input  logic                          mem_refused,
  input  logic                          mem_done,
  output logic                          bist_start,
  input  logic                          bist_busy,
  input  logic                          bist_done,
  input  logic                          bist_refused,
  input  logic [N_BANKS-1:0]            bist_fail,

  // Interrupts
  output logic [1:0]                    irq
);

  localparam logic [31:0] ID_VALUE = {8'h5C, 8'h4E, 4'd0, 4'(N_LANES), 8'h04};

  // Interrupt bits
  localparam int          IRQ_DONE  = 0;
  localparam int          IRQ_ERROR = 8;
  localparam int          IRQ_SWEEP = 16;
  localparam int          IRQ_PPS   = 24;
  localparam int          IRQ_BIST  = 25;
  localparam int          IRQ_MEM   = 26;
  localparam logic [26:0] LANE_BITS = 27'((1 << N_LANES) - 1);
  localparam logic [26:0] IRQ_MASK  = (LANE_BITS << IRQ_DONE) | (LANE_BITS << IRQ_ERROR)
                                    | (LANE_BITS << IRQ_SWEEP) | (27'd7 << IRQ_PPS);

  // ==========================================================================
  // Write decode
  // ==========================================================================

  logic [N_LANES-1:0] lane_write;
  logic [4:0]         lane_offset;

  assign lane_offset = write_address[4:0];

  always_comb begin
    for (int lane = 0; lane < N_LANES; lane++) begin
      lane_write[lane] = write_valid && write_address[9:5] == 5'(lane + 2);
    end
  end

  function automatic logic global_write(input logic valid, input logic [9:0] address,
                                        input logic [9:0] register);
    return valid && address == register;
  endfunction

  // ==========================================================================
  // Global registers
  // ==========================================================================

  logic [26:0] irq_enable0;
  logic [26:0] irq_enable1;
  logic        frame_select;
  logic [31:0] mem_wdata_low;
  logic [31:0] mem_wdata_high;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_soft_reset <= '0;
      lane_soft_reset <= '0;
      irq_enable0     <= '0;
      irq_enable1     <= '0;
      frame_select    <= 1'b0;
      mem_address     <= '0;
      mem_wdata_low   <= '0;
      mem_wdata_high  <= '0;
      ref_len         <= '0;
      ref_tag         <= '0;
    end else begin
      if (global_write(write_valid, write_address, REG_CONTROL)) begin
        port_soft_reset <= write_data[N_PORTS-1:0];
        lane_soft_reset <= write_data[8 +: N_LANES];
      end
      if (global_write(write_valid, write_address, REG_IRQ_ENABLE0)) begin
        irq_enable0 <= write_data[26:0] & IRQ_MASK;
      end
      if (global_write(write_valid, write_address, REG_IRQ_ENABLE1)) begin
        irq_enable1 <= write_data[26:0] & IRQ_MASK;
      end
      if (global_write(write_valid, write_address, REG_FRAME_SEL)) begin
        frame_select <= write_data[0];
      end
      if (global_write(write_valid, write_address, REG_MEM_ADDR)) begin
        mem_address <= write_data[ADDR_BITS-1:0];
      end
      if (global_write(write_valid, write_address, REG_MEM_WDATA_LO)) begin
        mem_wdata_low <= write_data;
      end
      if (global_write(write_valid, write_address, REG_MEM_WDATA_HI)) begin
        mem_wdata_high <= write_data;
      end
      if (global_write(write_valid, write_address, REG_REF_LEN)) begin
        ref_len <= write_data[8:0];
      end
      if (global_write(write_valid, write_address, REG_REF_TAG)) begin
        ref_tag <= write_data[9:0];
      end
    end
  end

  assign mem_wdata = {mem_wdata_high, mem_wdata_low};

  // Reference taps
  logic [15:0][31:0] tap_words;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_words <= '0;
    end else begin
      for (int word = 0; word < 16; word++) begin
        if (global_write(write_valid, write_address, REG_REF_TAPS + 10'(word))) begin
          tap_words[word] <= write_data;
        end
      end
    end
  end

  assign ref_taps = tap_words;

  // Command strobes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_read_start  <= 1'b0;
      mem_write_start <= 1'b0;
      bist_start      <= 1'b0;
      corr_start      <= 1'b0;
      corr_lane       <= '0;
    end else begin
      mem_read_start  <= global_write(write_valid, write_address, REG_MEM_CMD) & write_data[0];
      mem_write_start <= global_write(write_valid, write_address, REG_MEM_CMD) & write_data[1];
      bist_start      <= global_write(write_valid, write_address, REG_BIST_CTRL) & write_data[0];
      corr_start      <= global_write(write_valid, write_address, REG_CORR_CMD) & write_data[0];
      if (global_write(write_valid, write_address, REG_CORR_CMD)) begin
        corr_lane <= write_data[6:4];
      end
    end
  end

  // ==========================================================================
  // Lane registers
  // ==========================================================================

  logic [N_LANES-1:0]      lane_enable;
  logic [N_LANES-1:0][3:0] corr_xshift;
  logic [N_LANES-1:0][3:0] corr_cshift;

  always_comb begin
    for (int lane = 0; lane < N_LANES; lane++) begin
      corr_shift[lane] = {corr_cshift[lane], 4'd0, corr_xshift[lane]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_enable <= '0;
      lane_mode   <= '0;
      lane_source <= '0;
      job_base    <= '0;
      job_passes  <= '0;
      job_offset  <= '0;
      job_period  <= '0;
      job_phase   <= '0;
      job_mask    <= '0;
      job_measure <= '0;
      job_track   <= '0;
      corr_lag    <= '0;
      corr_xshift <= '0;
      corr_cshift <= '0;
      track_gain  <= '0;
      track_gain2 <= '0;
    end else begin
      for (int lane = 0; lane < N_LANES; lane++) begin
        if (lane_write[lane]) begin
          case (lane_offset)
            LREG_CTRL: begin
              lane_enable[lane] <= write_data[0];
              lane_mode[lane]   <= write_data[1];
              lane_source[lane] <= write_data[2];
            end
            LREG_JOB_BASE:     job_base[lane]   <= write_data[14:0];
            LREG_JOB_PASSES:   job_passes[lane] <= write_data[10:0];
            LREG_JOB_OFFSET:   job_offset[lane] <= write_data[14:0];
            LREG_JOB_FRAMESEL: begin
              job_period[lane] <= write_data[1:0];
              job_phase[lane]  <= write_data[6:4];
            end
            LREG_JOB_MASK:     job_mask[lane] <= write_data[9:0];
            LREG_JOB_CTRL: begin
              job_measure[lane] <= write_data[2];
              job_track[lane]   <= write_data[3];
            end
            LREG_CORR_LAG:     corr_lag[lane] <= write_data[13:0];
            LREG_CORR_SHIFT: begin
              corr_xshift[lane] <= write_data[3:0];
              corr_cshift[lane] <= write_data[11:8];
            end
            LREG_TRACK_GAIN:   track_gain[lane] <= write_data;
            LREG_TRACK_GAIN2:  track_gain2[lane] <= write_data[15:0];
            default: ;
          endcase
        end

        // The lane's own control bits clear in its soft reset, so the copy
        // here follows them and LANE_CTRL never reads back a stale enable.
        if (lane_soft_reset[lane]) begin
          lane_enable[lane] <= 1'b0;
          lane_mode[lane]   <= 1'b0;
          lane_source[lane] <= 1'b0;
        end
      end
    end
  end

  // Lane strobes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_start <= '0;
      job_abort <= '0;
      res_clear <= '0;
    end else begin
      for (int lane = 0; lane < N_LANES; lane++) begin
        job_start[lane] <= lane_write[lane] && lane_offset == LREG_JOB_CTRL && write_data[0];
        job_abort[lane] <= lane_write[lane] && lane_offset == LREG_JOB_CTRL && write_data[1];
        res_clear[lane] <= lane_write[lane] && lane_offset == LREG_RES_CLEAR && write_data[0];
      end
    end
  end

  // Configuration bus
  logic       cfg_write;
  logic [1:0] cfg_select;

  always_comb begin
    case (lane_offset)
      LREG_CTRL:      cfg_select = 2'd0;
      LREG_NCO_FREQ:  cfg_select = 2'd1;
      default:        cfg_select = 2'd2;
    endcase
  end

  assign cfg_write = lane_offset == LREG_CTRL || lane_offset == LREG_NCO_FREQ
                  || lane_offset == LREG_NCO_PHASE;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_valid <= '0;
      cfg_addr  <= '0;
      cfg_data  <= '0;
    end else begin
      cfg_valid <= cfg_write ? lane_write : '0;
      if (cfg_write && lane_write != '0) begin
        cfg_addr <= cfg_select;
        cfg_data <= write_data;
      end
    end
  end

  // ==========================================================================
  // Interrupts
  // ==========================================================================

  logic [26:0] irq_status;
  logic [26:0] irq_event;
  logic [26:0] irq_clear;
  logic        bist_done_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_done_last <= 1'b0;
    end else begin
      bist_done_last <= bist_done;
    end
  end

  always_comb begin
    irq_event                        = '0;
    irq_event[IRQ_DONE +: N_LANES]   = job_done;
    irq_event[IRQ_ERROR +: N_LANES]  = job_error;
    irq_event[IRQ_SWEEP +: N_LANES]  = sweep_done;
    irq_event[IRQ_PPS]               = pps_event;
    irq_event[IRQ_BIST]              = bist_done & ~bist_done_last;
    irq_event[IRQ_MEM]               = mem_done;
  end

  assign irq_clear = global_write(write_valid, write_address, REG_IRQ_STATUS)
                   ? write_data[26:0] : '0;

  // An event wins over a clear in the same cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= '0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_event;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq <= '0;
    end else begin
      irq[0] <= |(irq_status & irq_enable0);
      irq[1] <= |(irq_status & irq_enable1);
    end
  end

  // ==========================================================================
  // Frame output
  // ==========================================================================

  logic       strobe;
  logic [9:0] frame_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe <= 1'b0;
    end else begin
      strobe <= port_strobe[frame_select];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_out   <= 1'b0;
      frame_count <= '0;
    end else if (port_soft_reset[frame_select]) begin
      frame_out   <= 1'b0;
      frame_count <= '0;
    end else if (strobe) begin
      frame_out   <= 1'b1;
      frame_count <= '0;
    end else if (frame_out) begin
      frame_count <= frame_count + 10'd1;
      if (frame_count == 10'd1023) begin
        frame_out <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Read pipeline
  // ==========================================================================

  // Decode stage
  logic                       decode_valid;
  logic                       decode_global;
  logic [N_LANES-1:0]         decode_lane;
  logic [5:0]                 decode_offset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decode_valid  <= 1'b0;
      decode_global <= 1'b0;
      decode_lane   <= '0;
      decode_offset <= '0;
    end else begin
      decode_valid  <= read_valid;
      decode_global <= read_address[9:6] == 4'd0;
      for (int lane = 0; lane < N_LANES; lane++) begin
        decode_lane[lane] <= read_address[9:5] == 5'(lane + 2);
      end
      decode_offset <= read_address[5:0];
    end
  end

  // Global word
  logic [31:0] global_word;

  always_comb begin
    global_word = '0;
    if (decode_offset[5:4] == 2'b11) begin
      global_word = tap_words[decode_offset[3:0]];
    end else begin
      case (decode_offset)
        6'(REG_ID):           global_word = ID_VALUE;
        6'(REG_CONTROL): begin
          global_word[N_PORTS-1:0] = port_soft_reset;
          global_word[8 +: N_LANES] = lane_soft_reset;
        end
        6'(REG_PORT_STATUS): begin
          global_word[1:0]   = port_in_reset;
          global_word[5:4]   = port_overflow;
          global_word[10:8]  = port_frame_count[0];
          global_word[14:12] = port_frame_count[1];
        end
        6'(REG_IRQ_STATUS):   global_word[26:0] = irq_status;
        6'(REG_IRQ_ENABLE0):  global_word[26:0] = irq_enable0;
        6'(REG_IRQ_ENABLE1):  global_word[26:0] = irq_enable1;
        6'(REG_PPS_TIME):     global_word = pps_time;
        6'(REG_FRAME_SEL):    global_word[0] = frame_select;
        6'(REG_MEM_ADDR):     global_word[ADDR_BITS-1:0] = mem_address;
        6'(REG_MEM_WDATA_LO): global_word = mem_wdata_low;
        6'(REG_MEM_WDATA_HI): global_word = mem_wdata_high;
        6'(REG_MEM_RDATA_LO): global_word = mem_rdata[31:0];
        6'(REG_MEM_RDATA_HI): global_word = mem_rdata[63:32];
        6'(REG_MEM_STATUS):   global_word[1:0] = {mem_refused, mem_busy};
        6'(REG_BIST_STATUS): begin
          global_word[2:0] = {bist_refused, bist_done, bist_busy};
          global_word[16 +: N_BANKS] = bist_fail;
        end
        6'(REG_REF_LEN):      global_word[8:0] = ref_len;
        6'(REG_REF_TAG):      global_word[9:0] = ref_tag;
        6'(REG_CORR_STATUS):  global_word[6:0] = {corr_running_lane, 2'b00, corr_pending, corr_busy};
        default:              global_word = '0;
      endcase
    end
  end

  // Lane words
  logic [N_LANES-1:0][31:0] lane_word;

  always_comb begin
    for (int lane = 0; lane < N_LANES; lane++) begin
      lane_word[lane] = '0;
      case (decode_offset[4:0])
        LREG_CTRL:          lane_word[lane][2:0] = {lane_source[lane], lane_mode[lane], lane_enable[lane]};
        LREG_NCO_FREQ:      lane_word[lane] = lane_freq[lane];
        LREG_JOB_BASE:      lane_word[lane][14:0] = job_base[lane];
        LREG_JOB_PASSES:    lane_word[lane][10:0] = job_passes[lane];
        LREG_JOB_OFFSET:    lane_word[lane][14:0] = job_offset[lane];
        LREG_JOB_FRAMESEL: begin
          lane_word[lane][1:0] = job_period[lane];
          lane_word[lane][6:4] = job_phase[lane];
        end
        LREG_JOB_MASK:      lane_word[lane][9:0] = job_mask[lane];
        LREG_JOB_STATUS: begin
          lane_word[lane][3:0]   = job_code[lane];
          lane_word[lane][4]     = job_refused[lane];
          lane_word[lane][26:16] = job_passes_done[lane];
        end
        LREG_CORR_LAG:      lane_word[lane][13:0] = corr_lag[lane];
        LREG_CORR_SHIFT:    lane_word[lane][11:0] = corr_shift[lane];
        LREG_TRACK_GAIN:    lane_word[lane] = track_gain[lane];
        LREG_TRACK_GAIN2:   lane_word[lane][15:0] = track_gain2[lane];
        LREG_RES_NRSRP:     lane_word[lane] = res_nrsrp[lane];
        LREG_RES_TIMING:    lane_word[lane] = res_timing[lane];
        LREG_RES_NSINR:     lane_word[lane] = res_nsinr[lane];
        LREG_RES_ERR:       lane_word[lane] = res_err[lane];
        LREG_RES_ENERGY:    lane_word[lane] = res_energy[lane];
        LREG_RES_FLAGS:     lane_word[lane] = res_flags[lane];
        LREG_RES_BEST_TAG:  lane_word[lane] = res_best_tag[lane];
        LREG_RES_BEST_PEAK: lane_word[lane] = res_best_peak[lane];
        default:            lane_word[lane] = '0;
      endcase
    end
  end

  // Data stage
  logic [31:0] read_word;

  always_comb begin
    read_word = decode_global ? global_word : '0;
    for (int lane = 0; lane < N_LANES; lane++) begin
      read_word = read_word | (decode_lane[lane] ? lane_word[lane] : '0);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data_valid <= 1'b0;
      read_data       <= '0;
    end else begin
      read_data_valid <= decode_valid;
      read_data       <= read_word;
    end
  end

endmodule
