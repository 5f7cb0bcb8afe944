// ============================================================================
// spi_tb.sv
// SPI slave and host register file testbench
// ============================================================================

`timescale 1ns / 1ps

module spi_tb;

  import scn_pkg::*;

  localparam realtime CLK_HALF  = 5.714ns;
  localparam realtime SCLK_HALF = 25ns;
  localparam int      CLK_PS    = 11428;
  localparam int      PHASES    = 23;

  // Lane register missing from the package
  localparam logic [4:0] LREG_TRACK_GAIN2 = 5'h0E;

  // ==========================================================================
  // Clock and reset
  // ==========================================================================

  logic clk = 1'b0;
  logic rst_pad_n = 1'b0;
  logic rst_n;
  logic [1:0] reset_stages;

  always #(CLK_HALF) clk = ~clk;

  // Stand-in for the chip's clk reset synchronizer
  always_ff @(posedge clk or negedge rst_pad_n) begin
    if (!rst_pad_n) begin
      reset_stages <= '0;
    end else begin
      reset_stages <= {reset_stages[0], 1'b1};
    end
  end

  assign rst_n = reset_stages[1];

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic spi_sclk = 1'b0;
  logic spi_cs_n = 1'b1;
  logic spi_mosi = 1'b0;
  logic spi_miso;
  logic test_mode = 1'b0;
  logic gps_pps = 1'b0;

  logic [N_PORTS-1:0]            port_soft_reset;
  logic [N_LANES-1:0]            lane_soft_reset;
  logic [N_PORTS-1:0]            port_in_reset;
  logic [N_PORTS-1:0]            port_overflow;
  logic [N_PORTS-1:0][2:0]       port_frame_count;
  logic [N_PORTS-1:0]            port_strobe = '0;
  logic                          frame_out;
  logic [N_LANES-1:0]            cfg_valid;
  logic [1:0]                    cfg_addr;
  logic [31:0]                   cfg_data;
  logic [N_LANES-1:0]            lane_mode;
  logic [N_LANES-1:0]            lane_source;
  logic [N_LANES-1:0][31:0]      lane_freq;
  logic [N_LANES-1:0][14:0]      job_base;
  logic [N_LANES-1:0][10:0]      job_passes;
  logic [N_LANES-1:0][14:0]      job_offset;
  logic [N_LANES-1:0][1:0]       job_period;
  logic [N_LANES-1:0][2:0]       job_phase;
  logic [N_LANES-1:0][9:0]       job_mask;
  logic [N_LANES-1:0]            job_start;
  logic [N_LANES-1:0]            job_abort;
  logic [N_LANES-1:0]            job_measure;
  logic [N_LANES-1:0]            job_track;
  logic [N_LANES-1:0][3:0]       job_code;
  logic [N_LANES-1:0]            job_refused;
  logic [N_LANES-1:0][10:0]      job_passes_done;
  logic [N_LANES-1:0]            job_done = '0;
  logic [N_LANES-1:0]            job_error = '0;
  logic [8:0]                    ref_len;
  logic [9:0]                    ref_tag;
  logic [511:0]                  ref_taps;
  logic                          corr_start;
  logic [2:0]                    corr_lane;
  logic                          corr_busy;
  logic                          corr_pending;
  logic [2:0]                    corr_running_lane;
  logic [N_LANES-1:0][13:0]      corr_lag;
  logic [N_LANES-1:0][11:0]      corr_shift;
  logic [N_LANES-1:0][31:0]      track_gain;
  logic [N_LANES-1:0][15:0]      track_gain2;
  logic [N_LANES-1:0]            res_clear;
  logic [N_LANES-1:0][31:0]      res_nrsrp;
  logic [N_LANES-1:0][31:0]      res_timing;
  logic [N_LANES-1:0][31:0]      res_nsinr;
  logic [N_LANES-1:0][31:0]      res_err;
  logic [N_LANES-1:0][31:0]      res_energy;
  logic [N_LANES-1:0][31:0]      res_flags;
  logic [N_LANES-1:0][31:0]      res_best_tag;
  logic [N_LANES-1:0][31:0]      res_best_peak;
  logic [N_LANES-1:0]            sweep_done = '0;
  logic [ADDR_BITS-1:0]          mem_address;
  logic [WORD_BITS-1:0]          mem_wdata;
  logic                          mem_read_start;
  logic                          mem_write_start;
  logic [WORD_BITS-1:0]          mem_rdata;
  logic                          mem_busy;
  logic                          mem_refused;
  logic                          mem_done = 1'b0;
  logic                          bist_start;
  logic                          bist_busy;
  logic                          bist_done = 1'b0;
  logic                          bist_refused;
  logic [N_BANKS-1:0]            bist_fail;
  logic [1:0]                    irq;

  scn_host u_dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_mode         (test_mode),
    .spi_sclk          (spi_sclk),
    .spi_cs_n          (spi_cs_n),
    .spi_mosi          (spi_mosi),
    .spi_miso          (spi_miso),
    .spi_rst_n         (rst_pad_n),
    .gps_pps           (gps_pps),
    .port_soft_reset   (port_soft_reset),
    .lane_soft_reset   (lane_soft_reset),
    .port_in_reset     (port_in_reset),
    .port_overflow     (port_overflow),
    .port_frame_count  (port_frame_count),
    .port_strobe       (port_strobe),
    .frame_out         (frame_out),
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
    .job_code          (job_code),
    .job_refused       (job_refused),
    .job_passes_done   (job_passes_done),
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
    .irq               (irq)
  );

  // Lane stand-in: holds the NCO frequency word written over the cfg_ bus
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_freq <= '0;
    end else begin
      for (int lane = 0; lane < N_LANES; lane++) begin
        if (cfg_valid[lane] && cfg_addr == 2'd1) begin
          lane_freq[lane] <= cfg_data;
        end
      end
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %0t: %s", $realtime, message);
    end
  endtask

  // Commit monitor
  int          commit_count = 0;
  logic [9:0]  commit_address;
  logic [31:0] commit_data;

  always @(posedge clk) begin
    if (u_dut.write_valid) begin
      commit_count++;
      commit_address = u_dut.write_address;
      commit_data    = u_dut.write_data;
    end
  end

  // Configuration bus follows every lane register commit one cycle later
  logic        cfg_expected;
  logic [4:0]  cfg_lane_expected;
  logic [1:0]  cfg_addr_expected;
  logic [31:0] cfg_data_expected;

  always @(posedge clk) begin
    if (rst_n) begin
      if (cfg_expected) begin
        if (cfg_valid != N_LANES'(1 << cfg_lane_expected) || cfg_addr != cfg_addr_expected
            || cfg_data != cfg_data_expected) begin
          fail($sformatf("cfg bus valid %b addr %0d data %h, expected lane %0d addr %0d data %h",
                         cfg_valid, cfg_addr, cfg_data, cfg_lane_expected, cfg_addr_expected,
                         cfg_data_expected));
        end
      end else if (cfg_valid != '0) begin
        fail($sformatf("cfg bus valid %b without a lane register write", cfg_valid));
      end
    end
    cfg_expected = 1'b0;
    if (u_dut.write_valid && u_dut.write_address >= 10'h040
        && u_dut.write_address < 10'(LANE_BASE + LANE_STRIDE * N_LANES)
        && u_dut.write_address[4:0] <= 5'd2) begin
      cfg_expected      = 1'b1;
      cfg_lane_expected = 5'(u_dut.write_address[9:5] - 5'd2);
      cfg_addr_expected = u_dut.write_address[1:0];
      cfg_data_expected = u_dut.write_data;
    end
  end

  // ==========================================================================
  // SPI master
  // ==========================================================================

  // Shifts out the first bit_total bits of frame, MSB first, and collects
  // MISO at every rising edge. cs_delay is the time from the last rising
  // edge to spi_cs_n high. The frame starts so that its last rising edge
  // falls phase_ps after a rising clk edge.
  task automatic spi_frame(input int bit_total, input logic [63:0] frame, input realtime cs_delay,
                           input int phase_ps, output logic [63:0] received);
    int start_ps;
    int last_edge_ps;

    last_edge_ps = 25000 + (bit_total - 1) * 50000 + 25000;
    start_ps     = ((phase_ps - last_edge_ps) % CLK_PS + CLK_PS) % CLK_PS;
    received     = '0;

    @(posedge clk);
    #(start_ps * 1ps);
    spi_cs_n = 1'b0;
    #(SCLK_HALF);
    for (int index = 0; index < bit_total; index++) begin
      spi_mosi = frame[63 - index];
      #(SCLK_HALF);
      spi_sclk = 1'b1;
      received = {received[62:0], spi_miso};
      if (index < bit_total - 1) begin
        #(SCLK_HALF);
        spi_sclk = 1'b0;
      end
    end

    if (cs_delay < SCLK_HALF) begin
      #(cs_delay);
      spi_cs_n = 1'b1;
      #(SCLK_HALF - cs_delay);
      spi_sclk = 1'b0;
    end else begin
      #(SCLK_HALF);
      spi_sclk = 1'b0;
      #(cs_delay - SCLK_HALF);
      spi_cs_n = 1'b1;
    end
    spi_mosi = 1'b0;

    // Commit takes 3 to 4 clk cycles after spi_cs_n rises
    #(200ns);
  endtask

  task automatic spi_write(input logic [9:0] address, input logic [31:0] data,
                           input realtime cs_delay, input int phase_ps);
    logic [63:0] received;
    int          count_before;

    count_before = commit_count;
    spi_frame(48, {1'b1, 5'b0, address, data, 16'h0}, cs_delay, phase_ps, received);
    if (commit_count != count_before + 1) begin
      fail($sformatf("write %03h phase %0d ps cs %0t: %0d commits", address, phase_ps, cs_delay,
                     commit_count - count_before));
    end else if (commit_address != address || commit_data != data) begin
      fail($sformatf("write %03h=%h committed as %03h=%h", address, data, commit_address,
                     commit_data));
    end
  endtask

  task automatic spi_read(input logic [9:0] address, input realtime cs_delay, input int phase_ps,
                          output logic [31:0] data);
    logic [63:0] received;
    int          count_before;

    count_before = commit_count;
    spi_frame(56, {1'b0, 5'b0, address, 8'h00, 32'h0, 8'h00}, cs_delay, phase_ps, received);
    data = received[31:0];
    if (commit_count != count_before) begin
      fail($sformatf("read %03h made a commit", address));
    end
  endtask

  task automatic check_read(input logic [9:0] address, input logic [31:0] expected,
                            input realtime cs_delay, input int phase_ps);
    logic [31:0] data;

    spi_read(address, cs_delay, phase_ps, data);
    if (data !== expected) begin
      fail($sformatf("read %03h phase %0d ps cs %0t: %h, expected %h", address, phase_ps,
                     cs_delay, data, expected));
    end
  endtask

  // ==========================================================================
  // Register model
  // ==========================================================================

  logic [9:0]  rw_address [$];
  logic [31:0] rw_mask [$];
  logic [31:0] model [logic [9:0]];

  function automatic logic [31:0] lane_bits(input int shift);
    return 32'(((1 << N_LANES) - 1) << shift);
  endfunction

  task automatic add_register(input logic [9:0] address, input logic [31:0] mask);
    rw_address.push_back(address);
    rw_mask.push_back(mask);
  endtask

  task automatic build_register_list();
    logic [31:0] irq_mask;
    logic [9:0]  base;

    irq_mask = lane_bits(0) | lane_bits(8) | lane_bits(16) | 32'h0700_0000;
    add_register(REG_CONTROL, 32'h3 | lane_bits(8));
    add_register(REG_IRQ_ENABLE0, irq_mask);
    add_register(REG_IRQ_ENABLE1, irq_mask);
    add_register(REG_FRAME_SEL, 32'h1);
    add_register(REG_MEM_ADDR, 32'h7FFF);
    add_register(REG_MEM_WDATA_LO, 32'hFFFF_FFFF);
    add_register(REG_MEM_WDATA_HI, 32'hFFFF_FFFF);
    add_register(REG_REF_LEN, 32'h1FF);
    add_register(REG_REF_TAG, 32'h3FF);
    for (int word = 0; word < 16; word++) begin
      add_register(REG_REF_TAPS + 10'(word), 32'hFFFF_FFFF);
    end
    for (int lane = 0; lane < N_LANES; lane++) begin
      base = LANE_BASE + 10'(LANE_STRIDE * lane);
      add_register(base + 10'(LREG_CTRL), 32'h7);
      add_register(base + 10'(LREG_NCO_FREQ), 32'hFFFF_FFFF);
      add_register(base + 10'(LREG_JOB_BASE), 32'h7FFF);
      add_register(base + 10'(LREG_JOB_PASSES), 32'h7FF);
      add_register(base + 10'(LREG_JOB_OFFSET), 32'h7FFF);
      add_register(base + 10'(LREG_JOB_FRAMESEL), 32'h73);
      add_register(base + 10'(LREG_JOB_MASK), 32'h3FF);
      add_register(base + 10'(LREG_CORR_LAG), 32'h3FFF);
      add_register(base + 10'(LREG_CORR_SHIFT), 32'hF0F);
      add_register(base + 10'(LREG_TRACK_GAIN), 32'hFFFF_FFFF);
      add_register(base + 10'(LREG_TRACK_GAIN2), 32'h0000_FFFF);
    end
  endtask

  task automatic reset_model();
    foreach (rw_address[index]) begin
      model[rw_address[index]] = '0;
    end
  endtask

  // Write every RW register with random data, then read every one back
  task automatic register_pass(input realtime cs_delay, input int phase_ps);
    logic [31:0] data;

    foreach (rw_address[index]) begin
      data = $urandom();
      spi_write(rw_address[index], data, cs_delay, phase_ps);
      model[rw_address[index]] = data & rw_mask[index];
    end

    // A lane held in soft reset keeps LANE_CTRL at 0
    for (int lane = 0; lane < N_LANES; lane++) begin
      if (model[REG_CONTROL][8 + lane]) begin
        model[LANE_BASE + 10'(LANE_STRIDE * lane) + 10'(LREG_CTRL)] = '0;
      end
    end

    foreach (rw_address[index]) begin
      check_read(rw_address[index], model[rw_address[index]], cs_delay, phase_ps);
    end
  endtask

  // ==========================================================================
  // Read-only inputs
  // ==========================================================================

  task automatic drive_status();
    port_in_reset     = 2'b10;
    port_overflow     = 2'b01;
    port_frame_count  = {3'd5, 3'd3};
    corr_busy         = 1'b1;
    corr_pending      = 1'b0;
    corr_running_lane = 3'd2;
    mem_rdata         = {$urandom(), $urandom()};
    mem_busy          = 1'b0;
    mem_refused       = 1'b1;
    bist_busy         = 1'b1;
    bist_refused      = 1'b0;
    bist_fail         = 12'hA53;
    job_refused       = N_LANES'($urandom());
    for (int lane = 0; lane < N_LANES; lane++) begin
      job_code[lane]        = 4'($urandom());
      job_passes_done[lane] = 11'($urandom());
      res_nrsrp[lane]       = $urandom();
      res_timing[lane]      = $urandom();
      res_nsinr[lane]       = $urandom();
      res_err[lane]         = $urandom();
      res_energy[lane]      = $urandom();
      res_flags[lane]       = $urandom();
      res_best_tag[lane]    = $urandom();
      res_best_peak[lane]   = $urandom();
    end
  endtask

  task automatic check_status_reads();
    logic [9:0] base;

    check_read(REG_ID, {8'h5C, 8'h4E, 4'd0, 4'(N_LANES), 8'h04}, 25ns, 0);
    check_read(REG_PORT_STATUS, {17'd0, 3'd5, 1'b0, 3'd3, 2'b00, 2'b01, 2'b00, 2'b10}, 25ns, 0);
    check_read(REG_MEM_RDATA_LO, mem_rdata[31:0], 25ns, 0);
    check_read(REG_MEM_RDATA_HI, mem_rdata[63:32], 25ns, 0);
    check_read(REG_MEM_STATUS, 32'h2, 25ns, 0);
    check_read(REG_BIST_STATUS, {4'd0, 12'hA53, 13'd0, 3'b001}, 25ns, 0);
    check_read(REG_CORR_STATUS, 32'h21, 25ns, 0);
    check_read(10'h3FF, 32'h0, 25ns, 0);
    check_read(10'h00F, 32'h0, 25ns, 0);
    for (int lane = 0; lane < N_LANES; lane++) begin
      base = LANE_BASE + 10'(LANE_STRIDE * lane);
      check_read(base + 10'(LREG_JOB_STATUS),
                 {5'd0, job_passes_done[lane], 11'd0, job_refused[lane], job_code[lane]}, 25ns, 0);
      check_read(base + 10'(LREG_RES_NRSRP), res_nrsrp[lane], 25ns, 0);
      check_read(base + 10'(LREG_RES_TIMING), res_timing[lane], 25ns, 0);
      check_read(base + 10'(LREG_RES_NSINR), res_nsinr[lane], 25ns, 0);
      check_read(base + 10'(LREG_RES_ERR), res_err[lane], 25ns, 0);
      check_read(base + 10'(LREG_RES_ENERGY), res_energy[lane], 25ns, 0);
      check_read(base + 10'(LREG_RES_FLAGS), res_flags[lane], 25ns, 0);
      check_read(base + 10'(LREG_RES_BEST_TAG), res_best_tag[lane], 25ns, 0);
      check_read(base + 10'(LREG_RES_BEST_PEAK), res_best_peak[lane], 25ns, 0);
      check_read(base + 10'(LREG_NCO_PHASE), 32'h0, 25ns, 0);
      check_read(base + 10'(LREG_JOB_CTRL), 32'h0, 25ns, 0);
    end
  endtask

  // Each lane's refused flag in JOB_STATUS bit 4, set alone and cleared alone
  task automatic refused_flag_check();
    logic [N_LANES-1:0] patterns [$];
    logic [9:0]         address;

    for (int lane = 0; lane < N_LANES; lane++) begin
      patterns.push_back(N_LANES'(1 << lane));
      patterns.push_back(~N_LANES'(1 << lane));
    end

    foreach (patterns[index]) begin
      @(posedge clk);
      #(1ns);
      job_refused = patterns[index];
      for (int lane = 0; lane < N_LANES; lane++) begin
        job_code[lane] = 4'($urandom());
      end
      for (int lane = 0; lane < N_LANES; lane++) begin
        address = LANE_BASE + 10'(LANE_STRIDE * lane) + 10'(LREG_JOB_STATUS);
        check_read(address, {5'd0, job_passes_done[lane], 11'd0, job_refused[lane], job_code[lane]},
                   25ns, 0);
      end
    end
  endtask

  // ==========================================================================
  // Special cases
  // ==========================================================================

  // A write frame whose data bits are cut by a 0.5 us rst_n pulse. After the
  // release a complete 48-bit write frame to other_address follows in the
  // same frame, which must be ignored too.
  task automatic reset_during_write(input int cut_bit, input logic [9:0] address,
                                    input logic [9:0] other_address);
    logic [47:0] first;
    logic [47:0] second;
    int          count_before;

    first        = {1'b1, 5'b0, address, 32'hDEAD_BEEF};
    second       = {1'b1, 5'b0, other_address, 32'hCAFE_F00D};
    count_before = commit_count;

    @(posedge clk);
    spi_cs_n = 1'b0;
    #(SCLK_HALF);
    for (int index = 0; index < cut_bit + 10 + 48; index++) begin
      if (index < cut_bit) begin
        spi_mosi = first[47 - index];
      end else if (index < cut_bit + 10) begin
        spi_mosi = first[47 - (index % 48)];
      end else begin
        spi_mosi = second[47 - (index - cut_bit - 10)];
      end
      if (index == cut_bit) begin
        fork
          begin
            #(5ns);
            rst_pad_n = 1'b0;
            #(500ns);
            rst_pad_n = 1'b1;
          end
        join_none
      end
      #(SCLK_HALF);
      spi_sclk = 1'b1;
      #(SCLK_HALF);
      spi_sclk = 1'b0;
    end
    #(10ns);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(300ns);

    reset_model();
    if (commit_count != count_before) begin
      fail($sformatf("rst_n pulse at bit %0d: %0d commits", cut_bit, commit_count - count_before));
    end
    check_read(address, 32'h0, 25ns, 0);
    check_read(other_address, 32'h0, 25ns, 0);
  endtask

  // A frame that starts in the first clk cycle after the release of rst_n is
  // taken
  task automatic write_after_reset(input logic [9:0] address, input logic [31:0] data);
    @(posedge clk);
    rst_pad_n = 1'b0;
    #(1us);
    @(posedge clk);
    #(CLK_HALF * 0.8);
    rst_pad_n = 1'b1;
    reset_model();
    spi_write(address, data, 5ns, 0);
    model[address] = data;
    check_read(address, data, 25ns, 0);
  endtask

  // Frames of the wrong length commit nothing
  task automatic wrong_length(input logic [9:0] address);
    logic [63:0] received;
    int          count_before;
    logic [31:0] data;
    int          lengths [5] = '{47, 49, 16, 0, 40};

    data = model[address];
    foreach (lengths[index]) begin
      count_before = commit_count;
      if (lengths[index] == 0) begin
        @(posedge clk);
        spi_cs_n = 1'b0;
        #(100ns);
        spi_cs_n = 1'b1;
        #(200ns);
      end else begin
        spi_frame(lengths[index], {1'b1, 5'b0, address, ~data, 16'hFFFF}, 5ns, 0, received);
      end
      if (commit_count != count_before) begin
        fail($sformatf("%0d-bit frame committed", lengths[index]));
      end
    end
    check_read(address, data, 25ns, 0);
  endtask

  // Interrupt status is set by events and cleared by writing ones
  task automatic interrupt_check();
    logic [31:0] expected;
    logic [31:0] pps_expected;

    spi_write(REG_IRQ_STATUS, 32'hFFFF_FFFF, 25ns, 0);
    check_read(REG_IRQ_STATUS, 32'h0, 25ns, 0);
    spi_write(REG_IRQ_ENABLE0, 32'h0000_0002, 25ns, 0);
    spi_write(REG_IRQ_ENABLE1, 32'h0200_0000, 25ns, 0);
    model[REG_IRQ_ENABLE0] = 32'h0000_0002;
    model[REG_IRQ_ENABLE1] = 32'h0200_0000;

    // Inputs change 1 ns after the clk edge
    @(posedge clk);
    #(1ns);
    job_done[1]   = 1'b1;
    job_error[2]  = 1'b1;
    sweep_done[0] = 1'b1;
    mem_done      = 1'b1;
    @(posedge clk);
    #(1ns);
    job_done   = '0;
    job_error  = '0;
    sweep_done = '0;
    mem_done   = 1'b0;
    bist_done  = 1'b1;
    gps_pps    = 1'b1;
    repeat (6) @(posedge clk);
    pps_expected = u_dut.pps_time;
    gps_pps = 1'b0;
    repeat (4) @(posedge clk);

    expected = 32'h0701_0402;
    check_read(REG_IRQ_STATUS, expected, 25ns, 0);
    if (irq !== 2'b11) begin
      fail($sformatf("irq %b, expected 11", irq));
    end
    check_read(REG_PPS_TIME, pps_expected, 25ns, 0);
    if (pps_expected == 0) begin
      fail("PPS time not captured");
    end

    // Zeros clear nothing
    spi_write(REG_IRQ_STATUS, 32'h0000_0000, 25ns, 0);
    check_read(REG_IRQ_STATUS, expected, 25ns, 0);

    spi_write(REG_IRQ_STATUS, 32'h0200_0002, 5ns, 0);
    expected = 32'h0501_0400;
    check_read(REG_IRQ_STATUS, expected, 25ns, 0);
    if (irq !== 2'b00) begin
      fail($sformatf("irq %b after clear, expected 00", irq));
    end

    // A set event holds the bit, level BIST done raises it only once
    spi_write(REG_IRQ_STATUS, 32'hFFFF_FFFF, 25ns, 0);
    check_read(REG_IRQ_STATUS, 32'h0, 25ns, 0);
    bist_done = 1'b0;
  endtask

  // Job strobes are one cycle long, and a phase write reaches the cfg_ bus
  task automatic job_strobe_check();
    int start_cycles = 0;
    int abort_cycles = 0;
    logic [9:0] address;

    address = LANE_BASE + 10'(LANE_STRIDE * (N_LANES - 1)) + 10'(LREG_JOB_CTRL);
    fork
      begin
        spi_write(address, 32'h0000_0005, 25ns, 0);
        spi_write(address, 32'h0000_000A, 25ns, 0);
        spi_write(LANE_BASE + 10'(LREG_NCO_PHASE), $urandom(), 5ns, 0);
      end
      begin
        repeat (700) begin
          @(posedge clk);
          if (job_start[N_LANES-1]) begin
            start_cycles++;
            if (!job_measure[N_LANES-1] || job_track[N_LANES-1]) begin
              fail("job kind bits wrong at start");
            end
          end
          if (job_abort[N_LANES-1]) begin
            abort_cycles++;
            if (job_measure[N_LANES-1] || !job_track[N_LANES-1]) begin
              fail("job kind bits wrong at abort");
            end
          end
        end
      end
    join
    if (start_cycles != 1 || abort_cycles != 1) begin
      fail($sformatf("job_start %0d cycles, job_abort %0d cycles", start_cycles, abort_cycles));
    end
  endtask

  // frame_out follows the strobes of the FRAME_SEL port for 1024 cycles
  task automatic frame_out_check();
    int high_cycles;
    int high_cycles_expected [2] = '{1024, 1524};

    spi_write(REG_FRAME_SEL, 32'h1, 25ns, 0);
    model[REG_FRAME_SEL] = 32'h1;
    high_cycles = 0;
    @(posedge clk);
    #(1ns);
    port_strobe = 2'b01;
    @(posedge clk);
    #(1ns);
    port_strobe = 2'b00;
    repeat (1100) begin
      @(posedge clk);
      high_cycles += int'(frame_out);
    end
    if (high_cycles != 0) begin
      fail($sformatf("frame_out high %0d cycles after a strobe of the other port", high_cycles));
    end

    foreach (high_cycles_expected[index]) begin
      high_cycles = 0;
      @(posedge clk);
      #(1ns);
      port_strobe = 2'b10;
      @(posedge clk);
      #(1ns);
      port_strobe = 2'b00;
      if (index == 1) begin
        repeat (499) begin
          @(posedge clk);
          high_cycles += int'(frame_out);
        end
        #(1ns);
        port_strobe = 2'b10;
        @(posedge clk);
        high_cycles += int'(frame_out);
        #(1ns);
        port_strobe = 2'b00;
      end
      repeat (1100) begin
        @(posedge clk);
        high_cycles += int'(frame_out);
      end
      if (high_cycles != high_cycles_expected[index]) begin
        fail($sformatf("frame_out high %0d cycles, expected %0d", high_cycles,
                       high_cycles_expected[index]));
      end
    end
  endtask

  // In test_mode spi_cs_n high must not hold the bit counter
  task automatic test_mode_check();
    spi_cs_n  = 1'b1;
    test_mode = 1'b1;
    #(100ns);
    repeat (5) begin
      #(SCLK_HALF);
      spi_sclk = 1'b1;
      #(SCLK_HALF);
      spi_sclk = 1'b0;
    end
    if (u_dut.u_spi_slave.bit_count != 6'd5) begin
      fail($sformatf("test_mode: bit counter %0d after 5 edges with spi_cs_n high",
                     u_dut.u_spi_slave.bit_count));
    end
    test_mode = 1'b0;
    #(100ns);
    if (u_dut.u_spi_slave.bit_count != 6'd0) begin
      fail("bit counter not reset by spi_cs_n after test_mode");
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    int seed;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    build_register_list();
    reset_model();
    drive_status();

    #(100ns);
    rst_pad_n = 1'b1;
    #(200ns);

    check_status_reads();
    refused_flag_check();

    for (int delay = 0; delay < 2; delay++) begin
      for (int phase = 0; phase < PHASES; phase++) begin
        register_pass(delay == 0 ? 5ns : 25ns, phase * 500);
      end
    end

    wrong_length(REG_REF_TAG);
    wrong_length(LANE_BASE + 10'(LREG_JOB_BASE));
    interrupt_check();
    job_strobe_check();

    write_after_reset(REG_MEM_WDATA_HI, 32'h0BAD_F00D);
    reset_during_write(20, REG_MEM_WDATA_LO, REG_REF_TAG);
    register_pass(5ns, 3000);
    reset_during_write(40, LANE_BASE + 10'(LREG_TRACK_GAIN), REG_MEM_ADDR);
    register_pass(25ns, 7500);

    frame_out_check();
    test_mode_check();
    register_pass(5ns, 11000);

    $display("%0d writes committed, %0d errors", commit_count, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(60ms);
    $display("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
