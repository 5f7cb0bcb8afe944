// ============================================================================
// scn_chip.sv
// Chip top with pad ring and every unit
// ============================================================================

module scn_chip
  import scn_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        gps_pps,
  input  logic [11:0] rx0_data,
  input  logic        rx0_dclk,
  input  logic        rx0_frame,
  input  logic [11:0] rx1_data,
  input  logic        rx1_dclk,
  input  logic        rx1_frame,
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output wire         spi_miso,
  output wire  [1:0]  irq,
  output wire         frame_out,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [1:0]  scan_in,
  output wire  [1:0]  scan_out
);

  // ==========================================================================
  // Pad ring
  // ==========================================================================

  logic        clk_core;
  logic        rst_n_core;
  logic        gps_pps_core;
  logic [11:0] rx0_data_core;
  logic        rx0_dclk_core;
  logic        rx0_frame_core;
  logic [11:0] rx1_data_core;
  logic        rx1_dclk_core;
  logic        rx1_frame_core;
  logic        spi_sclk_core;
  logic        spi_cs_n_core;
  logic        spi_mosi_core;
  logic        spi_miso_core;
  logic [1:0]  irq_core;
  logic        frame_out_core;
  logic        test_mode_core;
  logic        scan_en_core;
  logic [1:0]  scan_in_core;
  logic [1:0]  scan_out_core;

  // South side, west to east
  scn_pad_supply #(.KIND("IOVDD")) u_pad_south_00_iovdd ();
  scn_pad_supply #(.KIND("IOVSS")) u_pad_south_01_iovss ();
  scn_pad_in                       u_pad_south_02_rx0_data0   (.pad (rx0_data[0]), .core (rx0_data_core[0]));
  scn_pad_in                       u_pad_south_03_rx0_data1   (.pad (rx0_data[1]), .core (rx0_data_core[1]));
  scn_pad_in                       u_pad_south_04_rx0_data2   (.pad (rx0_data[2]), .core (rx0_data_core[2]));
  scn_pad_in                       u_pad_south_05_rx0_data3   (.pad (rx0_data[3]), .core (rx0_data_core[3]));
  scn_pad_in                       u_pad_south_06_rx0_data4   (.pad (rx0_data[4]), .core (rx0_data_core[4]));
  scn_pad_in                       u_pad_south_07_rx0_data5   (.pad (rx0_data[5]), .core (rx0_data_core[5]));
  scn_pad_in                       u_pad_south_08_rx0_dclk    (.pad (rx0_dclk), .core (rx0_dclk_core));
  scn_pad_in                       u_pad_south_09_rx0_frame   (.pad (rx0_frame), .core (rx0_frame_core));
  scn_pad_in                       u_pad_south_10_rx0_data6   (.pad (rx0_data[6]), .core (rx0_data_core[6]));
  scn_pad_in                       u_pad_south_11_rx0_data7   (.pad (rx0_data[7]), .core (rx0_data_core[7]));
  scn_pad_in                       u_pad_south_12_rx0_data8   (.pad (rx0_data[8]), .core (rx0_data_core[8]));
  scn_pad_in                       u_pad_south_13_rx0_data9   (.pad (rx0_data[9]), .core (rx0_data_core[9]));
  scn_pad_in                       u_pad_south_14_rx0_data10  (.pad (rx0_data[10]), .core (rx0_data_core[10]));
  scn_pad_in                       u_pad_south_15_rx0_data11  (.pad (rx0_data[11]), .core (rx0_data_core[11]));
  scn_pad_in                       u_pad_south_16_rx1_data0   (.pad (rx1_data[0]), .core (rx1_data_core[0]));
  scn_pad_in                       u_pad_south_17_rx1_data1   (.pad (rx1_data[1]), .core (rx1_data_core[1]));
  scn_pad_in                       u_pad_south_18_rx1_data2   (.pad (rx1_data[2]), .core (rx1_data_core[2]));
  scn_pad_in                       u_pad_south_19_rx1_data3   (.pad (rx1_data[3]), .core (rx1_data_core[3]));
  scn_pad_in                       u_pad_south_20_rx1_data4   (.pad (rx1_data[4]), .core (rx1_data_core[4]));
  scn_pad_in                       u_pad_south_21_rx1_data5   (.pad (rx1_data[5]), .core (rx1_data_core[5]));
  scn_pad_in                       u_pad_south_22_rx1_dclk    (.pad (rx1_dclk), .core (rx1_dclk_core));
  scn_pad_in                       u_pad_south_23_rx1_frame   (.pad (rx1_frame), .core (rx1_frame_core));
  scn_pad_in                       u_pad_south_24_rx1_data6   (.pad (rx1_data[6]), .core (rx1_data_core[6]));
  scn_pad_in                       u_pad_south_25_rx1_data7   (.pad (rx1_data[7]), .core (rx1_data_core[7]));
  scn_pad_in                       u_pad_south_26_rx1_data8   (.pad (rx1_data[8]), .core (rx1_data_core[8]));
  scn_pad_in                       u_pad_south_27_rx1_data9   (.pad (rx1_data[9]), .core (rx1_data_core[9]));
  scn_pad_in                       u_pad_south_28_rx1_data10  (.pad (rx1_data[10]), .core (rx1_data_core[10]));
  scn_pad_in                       u_pad_south_29_rx1_data11  (.pad (rx1_data[11]), .core (rx1_data_core[11]));
  scn_pad_supply #(.KIND("IOVSS")) u_pad_south_30_iovss ();
  scn_pad_supply #(.KIND("IOVDD")) u_pad_south_31_iovdd ();

  // West side, south to north
  scn_pad_supply #(.KIND("VDD"))   u_pad_west_00_vdd ();
  scn_pad_supply #(.KIND("VSS"))   u_pad_west_01_vss ();
  scn_pad_supply #(.KIND("IOVDD")) u_pad_west_02_iovdd ();
  scn_pad_in                       u_pad_west_03_clk          (.pad (clk), .core (clk_core));
  scn_pad_in                       u_pad_west_04_rst_n        (.pad (rst_n), .core (rst_n_core));
  scn_pad_in                       u_pad_west_05_gps_pps      (.pad (gps_pps), .core (gps_pps_core));
  scn_pad_in                       u_pad_west_06_spi_sclk     (.pad (spi_sclk), .core (spi_sclk_core));
  scn_pad_in                       u_pad_west_07_spi_cs_n     (.pad (spi_cs_n), .core (spi_cs_n_core));
  scn_pad_in                       u_pad_west_08_spi_mosi     (.pad (spi_mosi), .core (spi_mosi_core));
  scn_pad_out                      u_pad_west_09_spi_miso     (.core (spi_miso_core), .pad (spi_miso));
  scn_pad_supply #(.KIND("IOVSS")) u_pad_west_10_iovss ();
  scn_pad_supply #(.KIND("VDD"))   u_pad_west_11_vdd ();
  scn_pad_supply #(.KIND("VSS"))   u_pad_west_12_vss ();

  // East side, south to north
  scn_pad_supply #(.KIND("VDD"))   u_pad_east_00_vdd ();
  scn_pad_supply #(.KIND("VSS"))   u_pad_east_01_vss ();
  scn_pad_supply #(.KIND("IOVDD")) u_pad_east_02_iovdd ();
  scn_pad_out                      u_pad_east_03_irq0         (.core (irq_core[0]), .pad (irq[0]));
  scn_pad_out                      u_pad_east_04_irq1         (.core (irq_core[1]), .pad (irq[1]));
  scn_pad_out                      u_pad_east_05_frame_out    (.core (frame_out_core), .pad (frame_out));
  scn_pad_in                       u_pad_east_06_test_mode    (.pad (test_mode), .core (test_mode_core));
  scn_pad_in                       u_pad_east_07_scan_en      (.pad (scan_en), .core (scan_en_core));
  scn_pad_in                       u_pad_east_08_scan_in0     (.pad (scan_in[0]), .core (scan_in_core[0]));
  scn_pad_in                       u_pad_east_09_scan_in1     (.pad (scan_in[1]), .core (scan_in_core[1]));
  scn_pad_out                      u_pad_east_10_scan_out0    (.core (scan_out_core[0]), .pad (scan_out[0]));
  scn_pad_out                      u_pad_east_11_scan_out1    (.core (scan_out_core[1]), .pad (scan_out[1]));
  scn_pad_supply #(.KIND("IOVSS")) u_pad_east_12_iovss ();
  scn_pad_supply #(.KIND("VDD"))   u_pad_east_13_vdd ();
  scn_pad_supply #(.KIND("VSS"))   u_pad_east_14_vss ();

  // North side, west to east
  scn_pad_supply #(.KIND("VDD"))   u_pad_north_00_vdd ();
  scn_pad_supply #(.KIND("VSS"))   u_pad_north_01_vss ();
  scn_pad_supply #(.KIND("IOVDD")) u_pad_north_02_iovdd ();
  scn_pad_supply #(.KIND("IOVSS")) u_pad_north_03_iovss ();

  // Scan outputs, low unless test_mode is high. The layout stitches each
  // chain's last register to chain_end in place of the tie.
  scn_scan_out_gate u_scan_out_gate_0 (
    .chain_end (1'b0),
    .test_mode (test_mode_core),
    .scan_out  (scan_out_core[0])
  );

  scn_scan_out_gate u_scan_out_gate_1 (
    .chain_end (1'b0),
    .test_mode (test_mode_core),
    .scan_out  (scan_out_core[1])
  );

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  // The sample ports hold their own DCLK muxes and DCLK reset synchronizers
  logic spi_clock;

  scn_clock_mux u_spi_clock_mux (
    .clk_functional (spi_sclk_core),
    .clk_test       (clk_core),
    .select         (test_mode_core),
    .clk_out        (spi_clock)
  );

  // Shift mode bypasses the synchronizer so that the tester alone drives
  // every asynchronous reset.
  logic clk_rst_sync_n;
  logic clk_rst_n;

  scn_reset_sync u_clk_reset_sync (
    .clk       (clk_core),
    .rst_n_in  (rst_n_core),
    .rst_n_out (clk_rst_sync_n)
  );

  scn_reset_mux u_clk_reset_mux (
    .rst_n_functional (clk_rst_sync_n),
    .rst_n_test       (rst_n_core),
    .select           (test_mode_core),
    .rst_n_out        (clk_rst_n)
  );

  // ==========================================================================
  // Sample ports
  // ==========================================================================

  logic [N_PORTS-1:0]       port_soft_reset;
  logic [N_PORTS-1:0]       port_valid;
  logic [N_PORTS-1:0][11:0] port_i;
  logic [N_PORTS-1:0][11:0] port_q;
  logic [N_PORTS-1:0]       port_frame;
  logic [N_PORTS-1:0]       port_overflow;
  logic [N_PORTS-1:0][2:0]  port_frame_count;
  logic [N_PORTS-1:0]       port_in_reset;

  scn_sample_port u_port0 (
    .clk         (clk_core),
    .rst_n       (clk_rst_n),
    .test_rst_n  (rst_n_core),
    .test_mode   (test_mode_core),
    .soft_reset  (port_soft_reset[0]),
    .rx_dclk     (rx0_dclk_core),
    .rx_data     (rx0_data_core),
    .rx_frame    (rx0_frame_core),
    .out_valid   (port_valid[0]),
    .out_i       (port_i[0]),
    .out_q       (port_q[0]),
    .out_frame   (port_frame[0]),
    .overflow    (port_overflow[0]),
    .frame_count (port_frame_count[0]),
    .in_reset    (port_in_reset[0])
  );

  scn_sample_port u_port1 (
    .clk         (clk_core),
    .rst_n       (clk_rst_n),
    .test_rst_n  (rst_n_core),
    .test_mode   (test_mode_core),
    .soft_reset  (port_soft_reset[1]),
    .rx_dclk     (rx1_dclk_core),
    .rx_data     (rx1_data_core),
    .rx_frame    (rx1_frame_core),
    .out_valid   (port_valid[1]),
    .out_i       (port_i[1]),
    .out_q       (port_q[1]),
    .out_frame   (port_frame[1]),
    .overflow    (port_overflow[1]),
    .frame_count (port_frame_count[1]),
    .in_reset    (port_in_reset[1])
  );

  logic [N_PORTS-1:0] port_strobe;

  assign port_strobe = port_valid & port_frame;

  // ==========================================================================
  // Lanes
  // ==========================================================================

  logic [N_LANES-1:0]       lane_soft_reset;
  logic [N_LANES-1:0]       lane_mode;
  logic [N_LANES-1:0]       lane_source;
  logic [N_LANES-1:0]       cfg_valid;
  logic [1:0]               cfg_addr;
  logic [31:0]              cfg_data;
  logic [N_LANES-1:0][31:0] lane_freq;
  logic [N_LANES-1:0]       adj_valid;
  logic [N_LANES-1:0][31:0] adj_freq;
  logic [N_LANES-1:0][15:0] adj_phase;
  logic [N_LANES-1:0]       lane_valid;
  logic [N_LANES-1:0][15:0] lane_i;
  logic [N_LANES-1:0][15:0] lane_q;
  logic [N_LANES-1:0]       lane_frame;
  logic [N_LANES-1:0]       lane_port_soft_reset;

  for (genvar lane = 0; lane < N_LANES; lane++) begin : g_lane

    // Source select
    logic        in_valid;
    logic [11:0] in_i;
    logic [11:0] in_q;
    logic        in_frame;

    always_ff @(posedge clk_core or negedge clk_rst_n) begin
      if (!clk_rst_n) begin
        in_valid <= 1'b0;
        in_i     <= '0;
        in_q     <= '0;
        in_frame <= 1'b0;
      end else begin
        in_valid <= port_valid[lane_source[lane]];
        in_i     <= port_i[lane_source[lane]];
        in_q     <= port_q[lane_source[lane]];
        in_frame <= port_frame[lane_source[lane]];
      end
    end

    assign lane_port_soft_reset[lane] = port_soft_reset[lane_source[lane]];

    // Lane reset
    logic reset_in_n;
    logic reset_sync_n;
    logic lane_rst_n;

    assign reset_in_n = clk_rst_n & ~(lane_soft_reset[lane] & ~test_mode_core);

    scn_reset_sync u_reset_sync (
      .clk       (clk_core),
      .rst_n_in  (reset_in_n),
      .rst_n_out (reset_sync_n)
    );

    scn_reset_mux u_reset_mux (
      .rst_n_functional (reset_sync_n),
      .rst_n_test       (rst_n_core),
      .select           (test_mode_core),
      .rst_n_out        (lane_rst_n)
    );

    scn_lane u_lane (
      .clk         (clk_core),
      .rst_n       (lane_rst_n),
      .test_mode   (test_mode_core),
      .scan_en     (scan_en_core),
      .scan_in     (1'b0),
      .scan_out    (),
      .in_valid    (in_valid),
      .in_i        (in_i),
      .in_q        (in_q),
      .in_frame    (in_frame),
      .cfg_valid   (cfg_valid[lane]),
      .cfg_addr    (cfg_addr),
      .cfg_data    (cfg_data),
      .cfg_freq    (lane_freq[lane]),
      .cfg_control (),
      .adj_valid   (adj_valid[lane]),
      .adj_freq    (adj_freq[lane]),
      .adj_phase   (adj_phase[lane]),
      .out_valid   (lane_valid[lane]),
      .out_i       (lane_i[lane]),
      .out_q       (lane_q[lane]),
      .out_frame   (lane_frame[lane])
    );

  end

  // ==========================================================================
  // Memory system
  // ==========================================================================

  logic [3:0]                        slot;
  logic [N_REQ-1:0]                  req_valid;
  logic [N_REQ-1:0]                  req_write;
  logic [N_REQ-1:0][ROW_BITS-1:0]    req_row;
  logic [N_REQ-1:0][WORD_BITS-1:0]   req_wdata;
  logic [N_REQ-1:0][WORD_BITS-1:0]   rsp_data;
  logic [N_BANKS-1:0]                bank_valid;
  logic [N_BANKS-1:0]                bank_write;
  logic [N_BANKS-1:0][ROW_BITS-1:0]  bank_row;
  logic [N_BANKS-1:0][WORD_BITS-1:0] bank_wdata;
  logic [N_BANKS-1:0][WORD_BITS-1:0] bank_rdata;

  scn_crossbar u_crossbar (
    .clk        (clk_core),
    .rst_n      (clk_rst_n),
    .slot       (slot),
    .req_valid  (req_valid),
    .req_write  (req_write),
    .req_row    (req_row),
    .req_wdata  (req_wdata),
    .rsp_data   (rsp_data),
    .bank_valid (bank_valid),
    .bank_write (bank_write),
    .bank_row   (bank_row),
    .bank_wdata (bank_wdata),
    .bank_rdata (bank_rdata)
  );

  scn_bank u_bank_00 (
    .clk       (clk_core),
    .rst_n     (clk_rst_n),
    .test_mode (test_mode_core),
    .scan_en   (scan_en_core),
    .req_valid (bank_valid[0]),
    .req_write (bank_write[0]),
    .req_row   (bank_row[0]),
    .req_wdata (bank_wdata[0]),
    .rdata     (bank_rdata[0])
  );

  scn_bank u_bank_01 (
    .clk       (clk_core),
    .rst_n     (clk_rst_n),
    .test_mode (test_mode_core),
    .scan_en   (scan_en_core),
    .req_valid (bank_valid[1]),
    .req_write (bank_write[1]),
    .req_row   (bank_row[1]),
    .req_wdata (bank_wdata[1]),
    .rdata     (bank_rdata[1])
  );

  scn_bank u_bank_02 (
    .clk       (clk_core),
    .rst_n     (clk_rst_n),
    .test_mode (test_mode_core),
    .scan_en   (scan_en_core),
    .req_valid (bank_valid[2]),
    .req_write (bank_write[2]),
    .req_row   (bank_row[2]),
    .req_wdata (bank_wdata[2]),
    .rdata     (bank_rdata[2])
  );

  scn_bank u_bank_03 (
    .clk       (clk_core),
    .rst_n     (clk_rst_n),
    .test_mode (test_mode_core),
    .scan_en   (scan_en_core),
    .req_valid (bank_valid[3]),
    .req_write (bank_write[3]),
    .req_row   (bank_row[3]),
    .req_wdata (bank_wdata[3]),
    .rdata     (bank_rdata[3])
  );

  scn_bank u_bank_04 (
    .clk       (clk_core),
    .rst_n     (clk_rst_n),
    .test_mode (test_mode_core),
    .scan_en   (scan_en_core),
    .req_valid (bank_valid[4]),
    .req_write (bank_write[4]),
    .req_row   (bank_row[4]),
    .req_wdata (bank_wdata[4]),
    .rdata     (bank_rdata[4])
  );

  scn_bank u_bank_05 (
    .clk       (clk_core),
    .rst_n     (clk_rst_n),
    .test_mode (test_mode_core),
    .scan_en   (scan_en_core),
    .req_valid (bank_valid[5]),
    .req_write (bank_write[5]),
    .req_row   (bank_row[5]),
    .req_wdata (bank_wdata[5]),
    .rdata     (bank_rdata[5])
  );

  scn_bank u_bank_06 (
    .clk       (clk_core),
    .rst_n     (clk_rst_n),
    .test_mode (test_mode_core),
    .scan_en   (scan_en_core),
    .req_valid (bank_valid[6]),
    .req_write (bank_write[6]),
    .req_row   (bank_row[6]),
    .req_wdata (bank_wdata[6]),
    .rdata     (bank_rdata[6])
  );

  scn_bank u_bank_07 (
    .clk       (clk_core),
    .rst_n     (clk_rst_n),
    .test_mode (test_mode_core),
    .scan_en   (scan_en_core),
    .req_valid (bank_valid[7]),
    .req_write (bank_write[7]),
    .req_row   (bank_row[7]),
    .req_wdata (bank_wdata[7]),
    .rdata     (bank_rdata[7])
  );

  scn_bank u_bank_08 (
    .clk       (clk_core),
    .rst_n     (clk_rst_n),
    .test_mode (test_mode_core),
    .scan_en   (scan_en_core),
    .req_valid (bank_valid[8]),
    .req_write (bank_write[8]),
    .req_row   (bank_row[8]),
    .req_wdata (bank_wdata[8]),
    .rdata     (bank_rdata[8])
  );

  scn_bank u_bank_09 (
    .clk       (clk_core),
    .rst_n     (clk_rst_n),
    .test_mode (test_mode_core),
    .scan_en   (scan_en_core),
    .req_valid (bank_valid[9]),
    .req_write (bank_write[9]),
    .req_row   (bank_row[9]),
    .req_wdata (bank_wdata[9]),
    .rdata     (bank_rdata[9])
  );

  scn_bank u_bank_10 (
    .clk       (clk_core),
    .rst_n     (clk_rst_n),
    .test_mode (test_mode_core),
    .scan_en   (scan_en_core),
    .req_valid (bank_valid[10]),
    .req_write (bank_write[10]),
    .req_row   (bank_row[10]),
    .req_wdata (bank_wdata[10]),
    .rdata     (bank_rdata[10])
  );

  scn_bank u_bank_11 (
    .clk       (clk_core),
    .rst_n     (clk_rst_n),
    .test_mode (test_mode_core),
    .scan_en   (scan_en_core),
    .req_valid (bank_valid[11]),
    .req_write (bank_write[11]),
    .req_row   (bank_row[11]),
    .req_wdata (bank_wdata[11]),
    .rdata     (bank_rdata[11])
  );

  // ==========================================================================
  // Accumulator
  // ==========================================================================

  logic [N_LANES-1:0][14:0] job_base;
  logic [N_LANES-1:0][10:0] job_passes;
  logic [N_LANES-1:0][14:0] job_offset;
  logic [N_LANES-1:0][1:0]  job_period;
  logic [N_LANES-1:0][2:0]  job_phase;
  logic [N_LANES-1:0][9:0]  job_mask;
  logic [N_LANES-1:0]       job_start;
  logic [N_LANES-1:0]       job_abort;
  logic [N_LANES-1:0]       job_measure;
  logic [N_LANES-1:0]       job_track;
  logic [N_LANES-1:0][3:0]  job_status;
  logic [N_LANES-1:0]       job_refused;
  logic [N_LANES-1:0][10:0] passes_done;
  logic [N_LANES-1:0]       job_done;
  logic [N_LANES-1:0]       job_error;
  logic                     any_job_active;
  logic [N_LANES-1:0]       pass_done;
  logic [N_LANES-1:0]       job_active;
  logic [N_LANES-1:0][7:0]  job_id;
  logic [N_LANES-1:0]       active_track;
  logic [N_LANES-1:0][14:0] active_base;
  logic [N_LANES-1:0]       active_length;
  logic [N_LANES-1:0][14:0] active_offset;
  logic [N_LANES-1:0][13:0] write_progress;

  scn_accumulator u_accumulator (
    .clk             (clk_core),
    .rst_n           (clk_rst_n),
    .slot            (slot),
    .lane_valid      (lane_valid),
    .lane_i          (lane_i),
    .lane_q          (lane_q),
    .lane_frame      (lane_frame),
    .lane_mode       (lane_mode),
    .bist_busy       (bist_busy),
    .lane_soft_reset (lane_soft_reset),
    .port_soft_reset (lane_port_soft_reset),
    .job_base        (job_base),
    .job_passes      (job_passes),
    .job_offset      (job_offset),
    .job_period      (job_period),
    .job_phase       (job_phase),
    .job_mask        (job_mask),
    .job_start       (job_start),
    .job_measure     (job_measure),
    .job_track       (job_track),
    .job_abort       (job_abort),
    .job_status      (job_status),
    .job_refused     (job_refused),
    .passes_done     (passes_done),
    .job_done_pulse  (job_done),
    .job_error_pulse (job_error),
    .any_job_active  (any_job_active),
    .pass_done       (pass_done),
    .job_active      (job_active),
    .job_id          (job_id),
    .job_track_q     (active_track),
    .job_base_q      (active_base),
    .job_length_q    (active_length),
    .job_offset_q    (active_offset),
    .write_progress  (write_progress),
    .rd_req_valid    ({req_valid[REQ_UP1_READ], req_valid[REQ_UP0_READ]}),
    .rd_req_write    ({req_write[REQ_UP1_READ], req_write[REQ_UP0_READ]}),
    .rd_req_row      ({req_row[REQ_UP1_READ], req_row[REQ_UP0_READ]}),
    .rd_req_wdata    ({req_wdata[REQ_UP1_READ], req_wdata[REQ_UP0_READ]}),
    .rd_rsp_data     ({rsp_data[REQ_UP1_READ], rsp_data[REQ_UP0_READ]}),
    .wr_req_valid    ({req_valid[REQ_UP1_WRITE], req_valid[REQ_UP0_WRITE]}),
    .wr_req_write    ({req_write[REQ_UP1_WRITE], req_write[REQ_UP0_WRITE]}),
    .wr_req_row      ({req_row[REQ_UP1_WRITE], req_row[REQ_UP0_WRITE]}),
    .wr_req_wdata    ({req_wdata[REQ_UP1_WRITE], req_wdata[REQ_UP0_WRITE]})
  );

  // ==========================================================================
  // Correlator
  // ==========================================================================

  logic [511:0]             ref_taps;
  logic [8:0]               ref_len;
  logic [9:0]               ref_tag;
  logic                     corr_start;
  logic [2:0]               corr_lane;
  logic                     corr_busy;
  logic                     corr_pending;
  logic [2:0]               corr_running_lane;
  logic [N_LANES-1:0][13:0] corr_lag;
  logic [N_LANES-1:0][11:0] corr_shift;
  logic [N_LANES-1:0][31:0] track_gain;
  logic [N_LANES-1:0][15:0] track_gain2;
  logic [N_LANES-1:0]       res_clear;
  logic [N_LANES-1:0][31:0] res_nrsrp;
  logic [N_LANES-1:0][31:0] res_timing;
  logic [N_LANES-1:0][31:0] res_nsinr;
  logic [N_LANES-1:0][31:0] res_err;
  logic [N_LANES-1:0][31:0] res_energy;
  logic [N_LANES-1:0][31:0] res_flags;
  logic [N_LANES-1:0][31:0] res_best_tag;
  logic [N_LANES-1:0][31:0] res_best_peak;
  logic [N_LANES-1:0]       sweep_done;

  scn_correlator u_correlator (
    .clk              (clk_core),
    .rst_n            (clk_rst_n),
    .slot             (slot),
    .req_valid        (req_valid[REQ_CORR]),
    .req_write        (req_write[REQ_CORR]),
    .req_row          (req_row[REQ_CORR]),
    .req_wdata        (req_wdata[REQ_CORR]),
    .rsp_data         (rsp_data[REQ_CORR]),
    .ref_taps         (ref_taps),
    .ref_len          (ref_len),
    .ref_tag          (ref_tag),
    .corr_lag         (corr_lag),
    .corr_shift       (corr_shift),
    .track_gain       (track_gain),
    .track_gain2      (track_gain2),
    .res_clear        (res_clear),
    .host_sweep_start (corr_start),
    .host_sweep_lane  (corr_lane),
    .job_base_reg     (job_base),
    .job_offset_reg   (job_offset),
    .lane_mode        (lane_mode),
    .pass_done        (pass_done),
    .job_active       (job_active),
    .job_done         (job_done),
    .job_id           (job_id),
    .job_track        (active_track),
    .job_base         (active_base),
    .job_length       (active_length),
    .job_offset       (active_offset),
    .write_progress   (write_progress),
    .res_nrsrp        (res_nrsrp),
    .res_timing       (res_timing),
    .res_nsinr        (res_nsinr),
    .res_err          (res_err),
    .res_energy       (res_energy),
    .res_flags        (res_flags),
    .res_best_tag     (res_best_tag),
    .res_best_peak    (res_best_peak),
    .sweep_done       (sweep_done),
    .adj_valid        (adj_valid),
    .adj_freq         (adj_freq),
    .adj_phase        (adj_phase),
    .busy             (corr_busy),
    .host_pending     (corr_pending),
    .running_lane     (corr_running_lane)
  );

  // ==========================================================================
  // Host memory access and BIST
  // ==========================================================================

  logic [ADDR_BITS-1:0] mem_address;
  logic [WORD_BITS-1:0] mem_wdata;
  logic                 mem_read_start;
  logic                 mem_write_start;
  logic [WORD_BITS-1:0] mem_rdata;
  logic                 mem_busy;
  logic                 mem_refused;
  logic                 mem_done;
  logic                 bist_start;
  logic                 bist_busy;
  logic                 bist_done;
  logic                 bist_refused;
  logic [N_BANKS-1:0]   bist_fail;

  scn_bist u_bist (
    .clk             (clk_core),
    .rst_n           (clk_rst_n),
    .slot            (slot),
    .mem_read_start  (mem_read_start),
    .mem_write_start (mem_write_start),
    .mem_address     (mem_address),
    .mem_wdata       (mem_wdata),
    .mem_rdata       (mem_rdata),
    .mem_busy        (mem_busy),
    .mem_refused     (mem_refused),
    .mem_done        (mem_done),
    .bist_start      (bist_start),
    .bist_allowed    (~any_job_active),
    .bist_busy       (bist_busy),
    .bist_done       (bist_done),
    .bist_refused    (bist_refused),
    .bist_fail       (bist_fail),
    .req_valid       (req_valid[REQ_HOST]),
    .req_write       (req_write[REQ_HOST]),
    .req_row         (req_row[REQ_HOST]),
    .req_wdata       (req_wdata[REQ_HOST]),
    .rsp_data        (rsp_data[REQ_HOST])
  );

  // ==========================================================================
  // Host
  // ==========================================================================

  scn_host u_host (
    .clk               (clk_core),
    .rst_n             (clk_rst_n),
    .test_mode         (test_mode_core),
    .spi_sclk          (spi_clock),
    .spi_cs_n          (spi_cs_n_core),
    .spi_mosi          (spi_mosi_core),
    .spi_miso          (spi_miso_core),
    .spi_rst_n         (rst_n_core),
    .gps_pps           (gps_pps_core),
    .port_soft_reset   (port_soft_reset),
    .lane_soft_reset   (lane_soft_reset),
    .port_in_reset     (port_in_reset),
    .port_overflow     (port_overflow),
    .port_frame_count  (port_frame_count),
    .port_strobe       (port_strobe),
    .frame_out         (frame_out_core),
    .cfg_valid         (cfg_valid),
    .cfg_addr          (cfg_addr),
    .cfg_data          (cfg_data),
    .lane_mode         (lane_mode),
    .lane_source       (lane_source),
    .lane_freq         (lane_freq),
    .job_base          (job_base),
    .job_passes        (job_passes),
    .job_offset        (job_offset),
    .job_period        (job_period),
    .job_phase         (job_phase),
    .job_mask          (job_mask),
    .job_start         (job_start),
    .job_abort         (job_abort),
    .job_measure       (job_measure),
    .job_track         (job_track),
    .job_code          (job_status),
    .job_refused       (job_refused),
    .job_passes_done   (passes_done),
    .job_done          (job_done),
    .job_error         (job_error),
    .ref_len           (ref_len),
    .ref_tag           (ref_tag),
    .ref_taps          (ref_taps),
    .corr_start        (corr_start),
    .corr_lane         (corr_lane),
    .corr_busy         (corr_busy),
    .corr_pending      (corr_pending),
    .corr_running_lane (corr_running_lane),
    .corr_lag          (corr_lag),
    .corr_shift        (corr_shift),
    .track_gain        (track_gain),
    .track_gain2       (track_gain2),
    .res_clear         (res_clear),
    .res_nrsrp         (res_nrsrp),
    .res_timing        (res_timing),
    .res_nsinr         (res_nsinr),
    .res_err           (res_err),
    .res_energy        (res_energy),
    .res_flags         (res_flags),
    .res_best_tag      (res_best_tag),
    .res_best_peak     (res_best_peak),
    .sweep_done        (sweep_done),
    .mem_address       (mem_address),
    .mem_wdata         (mem_wdata),
    .mem_read_start    (mem_read_start),
    .mem_write_start   (mem_write_start),
    .mem_rdata         (mem_rdata),
    .mem_busy          (mem_busy),
    .mem_refused       (mem_refused),
    .mem_done          (mem_done),
    .bist_start        (bist_start),
    .bist_busy         (bist_busy),
    .bist_done         (bist_done),
    .bist_refused      (bist_refused),
    .bist_fail         (bist_fail),
    .irq               (irq_core)
  );

endmodule
