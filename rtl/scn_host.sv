// ============================================================================
// scn_host.sv
// SPI host interface with register file and PPS
// ============================================================================

module scn_host
  import scn_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_mode,

  // SPI pins
  input  logic                          spi_sclk,
  input  logic                          spi_cs_n,
  input  logic                          spi_mosi,
  output logic                          spi_miso,
  input  logic                          spi_rst_n,

  // GPS PPS
  input  logic                          gps_pps,

  // Soft resets and sample ports
  output logic [N_PORTS-1:0]            port_soft_reset,
  output logic [N_LANES-1:0]            lane_soft_reset,
  input  logic [N_PORTS-1:0]            port_in_reset,
  input  logic [N_PORTS-1:0]            port_overflow,
  input  logic [N_PORTS-1:0][2:0]       port_frame_count,
  input  logic [N_PORTS-1:0]            port_strobe,
  output logic                          frame_out,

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

  // ==========================================================================
  // SPI slave
  // ==========================================================================

  logic [9:0]  handoff_address;
  logic [31:0] handoff_data;
  logic        write_toggle;
  logic        read_toggle;
  logic [31:0] read_hold;

  scn_spi_slave u_spi_slave (
    .spi_sclk        (spi_sclk),
    .spi_cs_n        (spi_cs_n),
    .spi_mosi        (spi_mosi),
    .spi_miso        (spi_miso),
    .rst_n           (spi_rst_n),
    .test_mode       (test_mode),
    .handoff_address (handoff_address),
    .handoff_data    (handoff_data),
    .write_toggle    (write_toggle),
    .read_toggle     (read_toggle),
    .read_hold       (read_hold)
  );

  // ==========================================================================
  // Crossing into clk
  // ==========================================================================

  // spi_cs_n and the read toggle pass through synchronizers. The hand-off
  // address, data and write toggle do not: they are taken only after the
  // synchronized rising edge of spi_cs_n (a write) or the synchronized read
  // toggle (a read), by which time they have been stable for more than one clk
  // period.
  logic cs_sync;
  logic cs_last;
  logic cs_rise;
  logic pin_reset_sync;
  logic read_sync;
  logic read_seen;
  logic write_seen;
  logic blocked;

  // These synchronizers and the blocked flag run through rst_n on purpose:
  // they record a frame that rst_n cut, which must commit nothing, while a
  // frame that starts right after the release of rst_n is taken. spi_cs_n and
  // rst_n are sampled by the same edges, so only a frame whose spi_cs_n fell
  // while rst_n was low is blocked, until spi_cs_n has been high again.
  scn_sync #(
    .WIDTH       (2),
    .RESET_VALUE (2'b11)
  ) u_pin_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     ({spi_rst_n, spi_cs_n}),
    .q     ({pin_reset_sync, cs_sync})
  );

  always_ff @(posedge clk) begin
    if (cs_sync) begin
      blocked <= 1'b0;
    end else if (!pin_reset_sync) begin
      blocked <= 1'b1;
    end
  end

  scn_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_read_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (read_toggle),
    .q     (read_sync)
  );

  assign cs_rise = cs_sync & ~cs_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cs_last    <= 1'b1;
      read_seen  <= 1'b0;
      write_seen <= 1'b0;
    end else begin
      cs_last   <= cs_sync;
      read_seen <= read_sync;
      if (cs_rise) begin
        write_seen <= write_toggle;
      end
    end
  end

  // Write commit
  logic        write_valid;
  logic [9:0]  write_address;
  logic [31:0] write_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid   <= 1'b0;
      write_address <= '0;
      write_data    <= '0;
    end else begin
      write_valid <= cs_rise & ~blocked & (write_toggle ^ write_seen);
      if (cs_rise) begin
        write_address <= handoff_address;
        write_data    <= handoff_data;
      end
    end
  end

  // Read request and hold
  logic        read_valid;
  logic [9:0]  read_address;
  logic        read_data_valid;
  logic [31:0] read_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid   <= 1'b0;
      read_address <= '0;
    end else begin
      read_valid <= ~blocked & (read_sync ^ read_seen);
      if (read_sync ^ read_seen) begin
        read_address <= handoff_address;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_hold <= '0;
    end else if (read_data_valid) begin
      read_hold <= read_data;
    end
  end

  // ==========================================================================
  // PPS timestamp
  // ==========================================================================

  logic [31:0] pps_time;
  logic        pps_event;

  scn_pps u_pps (
    .clk       (clk),
    .rst_n     (rst_n),
    .gps_pps   (gps_pps),
    .pps_time  (pps_time),
    .pps_event (pps_event)
  );

  // ==========================================================================
  // Register file
  // ==========================================================================

  scn_host_registers u_registers (
    .clk                  (clk),
    .rst_n                (rst_n),
    .write_valid          (write_valid),
    .write_address        (write_address),
    .write_data           (write_data),
    .read_valid           (read_valid),
    .read_address         (read_address),
    .read_data_valid      (read_data_valid),
    .read_data            (read_data),
    .pps_time             (pps_time),
    .pps_event            (pps_event),

    // Soft resets and sample ports
    .port_soft_reset      (port_soft_reset),
    .lane_soft_reset      (lane_soft_reset),
    .port_in_reset        (port_in_reset),
    .port_overflow        (port_overflow),
    .port_frame_count     (port_frame_count),
    .port_strobe          (port_strobe),
    .frame_out            (frame_out),

    // Lane configuration
    .cfg_valid            (cfg_valid),
    .cfg_addr             (cfg_addr),
    .cfg_data             (cfg_data),
    .lane_mode            (lane_mode),
    .lane_source          (lane_source),
    .lane_freq            (lane_freq),

    // Jobs
    .job_base             (job_base),
    .job_passes           (job_passes),
    .job_offset           (job_offset),
    .job_period           (job_period),
    .job_phase            (job_phase),
    .job_mask             (job_mask),
    .job_start            (job_start),
    .job_abort            (job_abort),
    .job_measure          (job_measure),
    .job_track            (job_track),
    .job_code             (job_code),
    .job_refused          (job_refused),
    .job_passes_done      (job_passes_done),
    .job_done             (job_done),
    .job_error            (job_error),

    // Correlator
    .ref_len              (ref_len),
    .ref_tag              (ref_tag),
    .ref_taps             (ref_taps),
    .corr_start           (corr_start),
    .corr_lane            (corr_lane),
    .corr_busy            (corr_busy),
    .corr_pending         (corr_pending),
    .corr_running_lane    (corr_running_lane),
    .corr_lag             (corr_lag),
    .corr_shift           (corr_shift),
    .track_gain           (track_gain),
    .track_gain2          (track_gain2),
    .res_clear            (res_clear),
    .res_nrsrp            (res_nrsrp),
    .res_timing           (res_timing),
    .res_nsinr            (res_nsinr),
    .res_err              (res_err),
    .res_energy           (res_energy),
    .res_flags            (res_flags),
    .res_best_tag         (res_best_tag),
    .res_best_peak        (res_best_peak),
    .sweep_done           (sweep_done),

    // Memory access and BIST
    .mem_address          (mem_address),
    .mem_wdata            (mem_wdata),
    .mem_read_start       (mem_read_start),
    .mem_write_start      (mem_write_start),
    .mem_rdata            (mem_rdata),
    .mem_busy             (mem_busy),
    .mem_refused          (mem_refused),
    .mem_done             (mem_done),
    .bist_start           (bist_start),
    .bist_busy            (bist_busy),
    .bist_done            (bist_done),
    .bist_refused         (bist_refused),
    .bist_fail            (bist_fail),

    // Interrupts
    .irq                  (irq)
  );

endmodule
