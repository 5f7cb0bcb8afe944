// ============================================================================
// scn_chip_tb.sv
// Top-level testbench of the scanner chip
// ============================================================================

`timescale 1ns/1ps

module scn_chip_tb;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam int N_LANES = 3;
  localparam logic [31:0] LANE_BITS = (32'h1 << N_LANES) - 1;
  localparam logic [31:0] ID_VALUE = {8'h5C, 8'h4E, 4'd0, 4'(N_LANES), 8'h04};
  localparam logic [31:0] ALL_SOFT_RESETS = (LANE_BITS << 8) | 32'h3;

  localparam logic [9:0] ID           = 10'h000;
  localparam logic [9:0] CONTROL      = 10'h001;
  localparam logic [9:0] PORT_STATUS  = 10'h002;
  localparam logic [9:0] IRQ_STATUS   = 10'h003;
  localparam logic [9:0] IRQ_ENABLE0  = 10'h004;
  localparam logic [9:0] IRQ_ENABLE1  = 10'h005;
  localparam logic [9:0] PPS_TIME     = 10'h006;
  localparam logic [9:0] FRAME_SEL    = 10'h007;
  localparam logic [9:0] MEM_ADDR     = 10'h010;
  localparam logic [9:0] MEM_WDATA_LO = 10'h011;
  localparam logic [9:0] MEM_WDATA_HI = 10'h012;
  localparam logic [9:0] MEM_CMD      = 10'h013;
  localparam logic [9:0] MEM_RDATA_LO = 10'h014;
  localparam logic [9:0] MEM_RDATA_HI = 10'h015;
  localparam logic [9:0] MEM_STATUS   = 10'h016;
  localparam logic [9:0] BIST_CTRL    = 10'h018;
  localparam logic [9:0] BIST_STATUS  = 10'h019;
  localparam logic [9:0] REF_LEN      = 10'h020;
  localparam logic [9:0] REF_TAG      = 10'h021;
  localparam logic [9:0] CORR_CMD     = 10'h022;
  localparam logic [9:0] CORR_STATUS  = 10'h023;
  localparam logic [9:0] REF_TAPS     = 10'h030;

  localparam logic [4:0] LANE_CTRL     = 5'h00;
  localparam logic [4:0] NCO_FREQ      = 5'h01;
  localparam logic [4:0] NCO_PHASE     = 5'h02;
  localparam logic [4:0] JOB_BASE      = 5'h03;
  localparam logic [4:0] JOB_PASSES    = 5'h04;
  localparam logic [4:0] JOB_OFFSET    = 5'h05;
  localparam logic [4:0] JOB_FRAMESEL  = 5'h06;
  localparam logic [4:0] JOB_MASK      = 5'h07;
  localparam logic [4:0] JOB_CTRL      = 5'h08;
  localparam logic [4:0] JOB_STATUS    = 5'h09;
  localparam logic [4:0] CORR_LAG      = 5'h0A;
  localparam logic [4:0] CORR_SHIFT    = 5'h0B;
  localparam logic [4:0] TRACK_GAIN    = 5'h0C;
  localparam logic [4:0] TRACK_GAIN2   = 5'h0E;
  localparam logic [4:0] RES_CLEAR     = 5'h0D;
  localparam logic [4:0] RES_NRSRP     = 5'h10;
  localparam logic [4:0] RES_TIMING    = 5'h11;
  localparam logic [4:0] RES_NSINR     = 5'h12;
  localparam logic [4:0] RES_ERR       = 5'h13;
  localparam logic [4:0] RES_ENERGY    = 5'h14;
  localparam logic [4:0] RES_FLAGS     = 5'h15;
  localparam logic [4:0] RES_BEST_TAG  = 5'h16;
  localparam logic [4:0] RES_BEST_PEAK = 5'h17;

  // Job status codes
  localparam int ST_IDLE     = 0;
  localparam int ST_WAIT     = 1;
  localparam int ST_RUN      = 2;
  localparam int ST_DONE     = 3;
  localparam int ST_BUSY     = 8;
  localparam int ST_RANGE    = 9;
  localparam int ST_OVERLAP  = 10;
  localparam int ST_TIMEOUT  = 11;
  localparam int ST_COUNT    = 12;
  localparam int ST_RESET    = 13;
  localparam int ST_OVERFLOW = 14;
  localparam int ST_ABORT    = 15;

  // Interrupt bits
  localparam int IRQ_DONE  = 0;
  localparam int IRQ_ERROR = 8;
  localparam int IRQ_SWEEP = 16;
  localparam int IRQ_PPS   = 24;
  localparam int IRQ_BIST  = 25;
  localparam int IRQ_MEM   = 26;

  // Stream sizes
  localparam int WORDS          = 24576;
  localparam int FRAME_SAMPLES  = 76800;
  localparam int TIMEOUT_CYCLES = 962500;

  // ==========================================================================
  // Pins and design
  // ==========================================================================

  logic        clk;
  logic        rst_n;
  logic        gps_pps;
  logic [11:0] rx0_data;
  logic        rx0_dclk;
  logic        rx0_frame;
  logic [11:0] rx1_data;
  logic        rx1_dclk;
  logic        rx1_frame;
  logic        spi_sclk;
  logic        spi_cs_n;
  logic        spi_mosi;
  logic        spi_miso;
  logic [1:0]  irq;
  logic        frame_out;
  logic        test_mode;
  logic        scan_en;
  logic [1:0]  scan_in;
  logic [1:0]  scan_out;

  scn_chip dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .gps_pps   (gps_pps),
    .rx0_data  (rx0_data),
    .rx0_dclk  (rx0_dclk),
    .rx0_frame (rx0_frame),
    .rx1_data  (rx1_data),
    .rx1_dclk  (rx1_dclk),
    .rx1_frame (rx1_frame),
    .spi_sclk  (spi_sclk),
    .spi_cs_n  (spi_cs_n),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso),
    .irq       (irq),
    .frame_out (frame_out),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // ==========================================================================
  // Run control
  // ==========================================================================

  string  test_name;
  longint cycle;
  int     seed;
  int     errors;
  int     checks;
  longint watchdog_cycles;
  real    clk_period;
  real    workload_dclk;

  task automatic fail(input string message);
    errors++;
    $display("CHECK FAIL at %0t ns: %s", $realtime, message);
  endtask

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition)
      fail(message);
  endtask

  task automatic check_eq(input string name, input longint got, input longint expected);
    checks++;
    if (got != expected)
      fail($sformatf("%s: got 0x%0h (%0d), expected 0x%0h (%0d)", name, got, got, expected, expected));
  endtask

  // Scan output watch, armed once the pins are set
  bit     scan_watch;
  longint scan_low_cycles;
  longint scan_test_cycles;
  longint scan_high_count;

  task automatic finish_bench();
    $display("scan_out low in %0d functional cycles, free in %0d test mode cycles, high %0d times",
             scan_low_cycles, scan_test_cycles, scan_high_count);
    check(scan_low_cycles > 0, "scan_out never watched in functional mode");
    $display("%0d checks, %0d failed, %0d cycles", checks, errors, cycle);
    if (errors == 0 && checks > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // ==========================================================================
  // Core clock and cycle count
  // ==========================================================================

  initial begin
    clk_period = 11.428;
    void'($value$plusargs("period_ns=%f", clk_period));
    clk = 1'b0;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  task automatic wait_cycles(input longint count);
    repeat (count) @(posedge clk);
  endtask

  always @(posedge clk)
    if (watchdog_cycles > 0 && cycle > watchdog_cycles) begin
      fail($sformatf("watchdog after %0d cycles", cycle));
      finish_bench();
    end

  // ==========================================================================
  // Scan outputs
  // ==========================================================================

  // While test_mode is low every scan_out pin must be low. With test_mode
  // high it may follow its chain's last register, which the RTL ties low, so
  // the watch bites on the layout netlist. A pin that stays high is reported
  // once and counted.
  task automatic scan_out_high(input string when);
    if (scan_high_count++ == 0)
      fail($sformatf("scan_out %b with test_mode low (%s)", scan_out, when));
  endtask

  always @(scan_out)
    if (scan_watch && test_mode === 1'b0 && scan_out !== 2'b00)
      scan_out_high("on a change");

  always @(negedge clk)
    if (scan_watch) begin
      if (test_mode !== 1'b0)
        scan_test_cycles++;
      else if (scan_out !== 2'b00)
        scan_out_high("at a falling clk edge");
      else
        scan_low_cycles++;
    end

  // ==========================================================================
  // Sample port drivers
  // ==========================================================================

  // Every sample is driven a quarter period before the DCLK edge that
  // captures it, so setup and hold are each a quarter period.
  logic [11:0] port_data   [2];
  logic        port_dclk   [2];
  logic        port_frame  [2];
  bit          port_on     [2];
  bit          port_gap    [2];
  bit          port_noise  [2];
  logic [23:0] port_level  [2];
  real         port_period [2];
  int          port_next   [2];
  int          port_hold_at [2];
  bit          port_idle   [2];
  int          port_strobe_first [2];
  int          port_strobe_every [2];
  int          port_strobe_until [2];
  int          port_strobe_extra [2][$];
  int          port_strobe_log   [2][$];
  bit          port_vector [2];
  int          port_tone   [2];
  int          port_seed   [2];
  int          tone_i [1024];
  int          tone_q [1024];

  assign rx0_data  = port_data[0];
  assign rx0_dclk  = port_dclk[0];
  assign rx0_frame = port_frame[0];
  assign rx1_data  = port_data[1];
  assign rx1_dclk  = port_dclk[1];
  assign rx1_frame = port_frame[1];

  function automatic logic [31:0] mix32(input logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7FEB352D;
    x = x ^ (x >> 15);
    x = x * 32'h846CA68B;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic int clamp12(input int value);
    if (value > 2047)
      return 2047;
    if (value < -2048)
      return -2048;
    return value;
  endfunction

  // Model case streams, {frame, I, Q}
  localparam int VECTOR_SAMPLES = 163840;
  logic [24:0] vector_port0 [0:VECTOR_SAMPLES-1];
  logic [24:0] vector_port1 [0:VECTOR_SAMPLES-1];
  int          vector_count [2];

  // Sample n of port p as {I, Q}
  function automatic logic [23:0] port_sample(input int p, input int n);
    logic [31:0] h;
    int          phase;
    int          i_value;
    int          q_value;
    if (port_vector[p])
      return (n < vector_count[p]) ? (p == 0 ? vector_port0[n][23:0] : vector_port1[n][23:0]) : 24'd0;
    if (!port_noise[p])
      return port_level[p];
    h = mix32(n ^ (p << 28) ^ port_seed[p]);
    phase = (n * port_tone[p]) & 1023;
    i_value = clamp12(tone_i[phase] + $signed({{23{h[8]}}, h[8:0]}));
    q_value = clamp12(tone_q[phase] + $signed({{23{h[24]}}, h[24:16]}));
    return {i_value[11:0], q_value[11:0]};
  endfunction

  function automatic bit port_strobe(input int p, input int n);
    if (port_vector[p] && n < vector_count[p] && (p == 0 ? vector_port0[n][24] : vector_port1[n][24]))
      return 1'b1;
    if (port_strobe_every[p] > 0 && n >= port_strobe_first[p] && n < port_strobe_until[p]
        && (n - port_strobe_first[p]) % port_strobe_every[p] == 0)
      return 1'b1;
    for (int k = 0; k < port_strobe_extra[p].size(); k++)
      if (port_strobe_extra[p][k] == n)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit strobe_logged(input int p, input int n);
    for (int k = 0; k < port_strobe_log[p].size(); k++)
      if (port_strobe_log[p][k] == n)
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic port_process(input int p);
    logic [23:0] word;
    real         quarter;
    port_dclk[p] = 1'b0;
    port_data[p] = '0;
    port_frame[p] = 1'b0;
    #($urandom_range(0, 1000) * port_period[p] / 1000.0);
    forever begin
      quarter = port_period[p] / 4.0;
      if (port_gap[p]) begin
        #(quarter * 4.0);
        port_next[p]++;
      end else if (!port_on[p] || port_next[p] == port_hold_at[p]) begin
        port_idle[p] = 1'b1;
        @(posedge clk);
      end else begin
        port_idle[p] = 1'b0;
        word = port_sample(p, port_next[p]);
        port_data[p] = word[23:12];
        port_frame[p] = port_strobe(p, port_next[p]);
        if (port_frame[p])
          port_strobe_log[p].push_back(port_next[p]);
        #(quarter);
        port_dclk[p] = 1'b1;
        #(quarter);
        port_data[p] = word[11:0];
        #(quarter);
        port_dclk[p] = 1'b0;
        #(quarter);
        port_next[p]++;
      end
    end
  endtask

  task automatic wait_held(input int p);
    while (!(port_idle[p] && port_next[p] == port_hold_at[p]))
      @(posedge clk);
    wait_cycles(16);
  endtask

  task automatic wait_sample(input int p, input int n);
    while (port_next[p] < n)
      @(posedge clk);
  endtask

  task automatic port_reset_stream(input int p);
    port_next[p] = 0;
    port_hold_at[p] = -1;
    port_strobe_every[p] = 0;
    port_strobe_extra[p].delete();
    port_strobe_log[p].delete();
  endtask

  // Strobe every frame from sample first on
  task automatic port_frames(input int p, input int first);
    port_strobe_first[p] = first;
    port_strobe_every[p] = FRAME_SAMPLES;
    port_strobe_until[p] = 32'h7FFFFFFF;
  endtask

  // ==========================================================================
  // SPI host
  // ==========================================================================

  real spi_half;
  int  spi_bits_sent;
  real spi_lead;
  real spi_cs_lag;
  real spi_gap;
  longint spi_cs_rise_cycle;

  initial begin
    spi_half = 25.0;
    spi_lead = 25.0;
    spi_cs_lag = 25.0;
    spi_gap = 100.0;
  end

  // Mode 0: MOSI changes after the falling edge, MISO is sampled just
  // before the rising edge. The frame ends spi_cs_lag after the last rising edge.
  task automatic spi_frame(input int bits, input logic [63:0] tx, output logic [63:0] rx, input int cut_at = -1);
    rx = '0;
    spi_bits_sent = 0;
    spi_cs_n = 1'b0;
    #(spi_lead);
    for (int i = bits - 1; i >= 0; i--) begin
      spi_mosi = tx[i];
      #(spi_half);
      rx = {rx[62:0], spi_miso};
      spi_sclk = 1'b1;
      spi_bits_sent = bits - i;
      if (i > 0) begin
        #(spi_half);
        spi_sclk = 1'b0;
      end
      if (cut_at >= 0 && bits - i == cut_at)
        break;
    end
    if (spi_cs_lag < spi_half) begin
      #(spi_cs_lag);
      spi_cs_n = 1'b1;
      spi_cs_rise_cycle = cycle;
      #(spi_half - spi_cs_lag);
      spi_sclk = 1'b0;
    end else begin
      #(spi_half);
      spi_sclk = 1'b0;
      #(spi_cs_lag - spi_half);
      spi_cs_n = 1'b1;
      spi_cs_rise_cycle = cycle;
    end
    spi_mosi = 1'b0;
    #(spi_gap);
  endtask

  // From the falling to the rising edge of spi_cs_n, for a frame that is not cut
  function automatic real spi_frame_ns(input int bits);
    return spi_lead + (2 * bits - 1) * spi_half + spi_cs_lag;
  endfunction

  task automatic reg_write(input logic [9:0] address, input logic [31:0] data);
    logic [63:0] rx;
    spi_frame(48, {16'd0, 1'b1, 5'd0, address, data}, rx);
  endtask

  task automatic reg_read(input logic [9:0] address, output logic [31:0] data);
    logic [63:0] rx;
    spi_frame(56, {8'd0, 1'b0, 5'd0, address, 8'd0, 32'd0}, rx);
    data = rx[31:0];
  endtask

  function automatic logic [9:0] lane_address(input int lane, input logic [4:0] offset);
    return 10'h040 + 10'(lane * 32) + 10'(offset);
  endfunction

  task automatic lane_write(input int lane, input logic [4:0] offset, input logic [31:0] data);
    reg_write(lane_address(lane, offset), data);
  endtask

  task automatic lane_read(input int lane, input logic [4:0] offset, output logic [31:0] data);
    reg_read(lane_address(lane, offset), data);
  endtask

  task automatic reg_expect(input logic [9:0] address, input logic [31:0] expected, input logic [31:0] mask, input string name);
    logic [31:0] data;
    reg_read(address, data);
    checks++;
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s (0x%03h): read 0x%08h, expected 0x%08h under mask 0x%08h", name, address, data, expected, mask));
  endtask

  task automatic job_status(input int lane, output int code, output int passes);
    logic [31:0] data;
    lane_read(lane, JOB_STATUS, data);
    code = data[3:0];
    passes = data[26:16];
  endtask

  task automatic expect_job(input int lane, input int code, input string name);
    logic [31:0] data;
    lane_read(lane, JOB_STATUS, data);
    checks++;
    if (data[3:0] != code)
      fail($sformatf("%s: lane %0d JOB_STATUS code %0d, expected %0d", name, lane, data[3:0], code));
  endtask

  task automatic expect_refused(input int lane, input int code, input bit refused, input string name);
    logic [31:0] data;
    lane_read(lane, JOB_STATUS, data);
    checks++;
    if (data[3:0] != code || data[4] !== refused)
      fail($sformatf("%s: lane %0d JOB_STATUS code %0d bit 4 %b, expected code %0d bit 4 %b",
                     name, lane, data[3:0], data[4], code, refused));
  endtask

  // ==========================================================================
  // Memory access and jobs
  // ==========================================================================

  task automatic mem_wait(output logic [31:0] status);
    int polls;
    polls = 0;
    do begin
      reg_read(MEM_STATUS, status);
      polls++;
    end while (status[0] && polls < 50);
    check(!status[0], "MEM_STATUS busy did not clear");
  endtask

  task automatic mem_write(input int address, input logic [63:0] data);
    logic [31:0] status;
    reg_write(MEM_ADDR, address);
    reg_write(MEM_WDATA_LO, data[31:0]);
    reg_write(MEM_WDATA_HI, data[63:32]);
    reg_write(MEM_CMD, 32'h2);
    mem_wait(status);
  endtask

  task automatic mem_read(input int address, output logic [63:0] data);
    logic [31:0] status;
    logic [31:0] low;
    logic [31:0] high;
    reg_write(MEM_ADDR, address);
    reg_write(MEM_CMD, 32'h1);
    mem_wait(status);
    reg_read(MEM_RDATA_LO, low);
    reg_read(MEM_RDATA_HI, high);
    data = {high, low};
  endtask

  // The access ends within 30 cycles, well inside the next frame's header
  task automatic mem_read_fast(input int address, output logic [63:0] data);
    logic [31:0] low;
    logic [31:0] high;
    reg_write(MEM_ADDR, address);
    reg_write(MEM_CMD, 32'h1);
    reg_read(MEM_RDATA_LO, low);
    reg_read(MEM_RDATA_HI, high);
    data = {high, low};
  endtask

  task automatic irq_clear(input logic [31:0] bits);
    reg_write(IRQ_STATUS, bits);
  endtask

  task automatic job_setup(input int lane, input int base, input int passes, input int offset,
                           input int period_code, input int phase, input int mask);
    lane_write(lane, JOB_BASE, base);
    lane_write(lane, JOB_PASSES, passes);
    lane_write(lane, JOB_OFFSET, offset);
    lane_write(lane, JOB_FRAMESEL, (phase << 4) | period_code);
    lane_write(lane, JOB_MASK, mask);
  endtask

  task automatic job_start(input int lane, input bit measure, input bit track);
    lane_write(lane, JOB_CTRL, 32'h1 | (measure << 2) | (track << 3));
  endtask

  task automatic lane_setup(input int lane, input bit lte, input int port, input logic [31:0] freq);
    lane_write(lane, NCO_FREQ, freq);
    lane_write(lane, LANE_CTRL, 32'h1 | (lte << 1) | (port << 2));
  endtask

  // Wait for an interrupt bit through irq[0]
  task automatic wait_irq(input int irq_bit, input longint limit, output bit seen, output longint at_cycle);
    longint start;
    reg_write(IRQ_ENABLE0, 32'h1 << irq_bit);
    start = cycle;
    while (irq[0] !== 1'b1 && cycle - start < limit)
      @(posedge clk);
    seen = (irq[0] === 1'b1);
    at_cycle = cycle;
    reg_write(IRQ_ENABLE0, 32'h0);
  endtask

  // ==========================================================================
  // Reference model of lanes, jobs and sweeps
  // ==========================================================================

  int cos_table [1024];
  int sin_table [1024];
  int fir_taps [7] = '{-10, 62, -247, 902, -247, 62, -10};

  function automatic int round_real(input real value);
    if (value >= 0.0)
      return $rtoi($floor(value + 0.5));
    return -$rtoi($floor(-value + 0.5));
  endfunction

  initial begin
    for (int k = 0; k < 1024; k++) begin
      cos_table[k] = round_real(2047.0 * $cos(2.0 * 3.14159265358979323846 * k / 1024.0));
      sin_table[k] = round_real(2047.0 * $sin(2.0 * 3.14159265358979323846 * k / 1024.0));
      tone_i[k] = round_real(1400.0 * $cos(2.0 * 3.14159265358979323846 * k / 1024.0));
      tone_q[k] = round_real(1400.0 * $sin(2.0 * 3.14159265358979323846 * k / 1024.0));
    end
  end

  function automatic longint wrap34(input longint value);
    return (value <<< 30) >>> 30;
  endfunction

  function automatic int sign12(input logic [11:0] value);
    return $signed({{20{value[11]}}, value});
  endfunction

  // Lane outputs, index 0 is the first output after the lane was enabled
  int ref_i [N_LANES][$];
  int ref_q [N_LANES][$];
  bit ref_f [N_LANES][$];

  // Runs lane over samples first..first+count-1 of port p from a cleared state
  task automatic ref_lane(input int lane, input int p, input logic [31:0] freq, input logic [31:0] phase0,
                          input bit lte, input int first, input int count);
    longint      s [2][4];
    longint      delay [2][4];
    longint      comb [2][5];
    int          history [2][7];
    int          y [2];
    int          x [2];
    logic [23:0] word;
    logic [31:0] phase;
    int          ratio;
    int          shift;
    int          counter;
    int          window_phase;
    bit          flag;
    bit          window_frame;
    longint      sum;
    int          value [2];

    ratio = lte ? 4 : 32;
    shift = lte ? 8 : 20;
    ref_i[lane].delete();
    ref_q[lane].delete();
    ref_f[lane].delete();
    for (int c = 0; c < 2; c++) begin
      for (int k = 0; k < 4; k++) begin
        s[c][k] = 0;
        delay[c][k] = 0;
      end
      for (int k = 0; k < 7; k++)
        history[c][k] = 0;
    end
    phase = phase0;
    counter = 0;
    window_frame = 1'b0;

    for (int n = first; n < first + count; n++) begin
      word = port_sample(p, n);
      flag = strobe_logged(p, n);
      x[0] = sign12(word[23:12]);
      x[1] = sign12(word[11:0]);

      // Mixer
      y[0] = (x[0] * cos_table[phase[31:22]] + x[1] * sin_table[phase[31:22]]) >>> 11;
      y[1] = (x[1] * cos_table[phase[31:22]] - x[0] * sin_table[phase[31:22]]) >>> 11;
      phase = phase + freq;

      // Integrators
      for (int c = 0; c < 2; c++) begin
        s[c][0] = wrap34(s[c][0] + y[c]);
        s[c][1] = wrap34(s[c][1] + s[c][0]);
        s[c][2] = wrap34(s[c][2] + s[c][1]);
        s[c][3] = wrap34(s[c][3] + s[c][2]);
      end

      // Decimation, on windows from the first sample
      window_frame = window_frame || flag;
      window_phase = counter;
      if (window_phase == ratio - 1)
        counter = 0;
      else
        counter = counter + 1;

      if (window_phase == ratio - 1) begin
        for (int c = 0; c < 2; c++) begin
          comb[c][0] = s[c][3];
          for (int k = 0; k < 4; k++) begin
            comb[c][k + 1] = wrap34(comb[c][k] - delay[c][k]);
            delay[c][k] = comb[c][k];
          end
          for (int k = 6; k > 0; k--)
            history[c][k] = history[c][k - 1];
          history[c][0] = $signed(16'(comb[c][4] >>> shift));
          sum = 0;
          for (int k = 0; k < 7; k++)
            sum += fir_taps[k] * history[c][k];
          sum = sum >>> 9;
          if (sum > 32767)
            sum = 32767;
          if (sum < -32768)
            sum = -32768;
          value[c] = int'(sum);
        end
        ref_i[lane].push_back(value[0]);
        ref_q[lane].push_back(value[1]);
        ref_f[lane].push_back(window_frame);
        window_frame = 1'b0;
      end
    end
  endtask

  // Expected memory image
  logic [63:0] exp_mem [int];

  function automatic bit period_selects(input int count, input int period_code, input int phase);
    int period;
    period = (period_code == 0) ? 1 : (period_code == 1) ? 2 : 8;
    return (count % period) == (phase % period);
  endfunction

  // Folds the lane's reference outputs as a job would. first_strobe is the
  // ordinal (from the lane's reset, 0 first) of the first strobe after the start.
  task automatic ref_job(input int lane, input int base, input bit lte, input int passes, input int offset,
                         input int period_code, input int phase, input int mask, input bit measure,
                         input int first_strobe, output int completed,
                         input int host_word = -1, input logic [63:0] host_value = 0);
    int  words;
    int  ordinal;
    int  start;
    int  subframe;
    bit  folded;
    logic [31:0] acc_i;
    logic [31:0] acc_q;
    words = lte ? 9600 : 2400;
    ordinal = -1;
    completed = 0;
    for (int m = 0; m < ref_f[lane].size() && completed < passes; m++) begin
      if (!ref_f[lane][m])
        continue;
      ordinal++;
      if (ordinal < first_strobe || !period_selects(ordinal, period_code, phase))
        continue;
      start = m + offset;
      if (start >= ref_i[lane].size())
        break;
      for (int w = 0; w < words && start + w < ref_i[lane].size(); w++) begin
        subframe = lte ? w / 1920 : w / 240;
        folded = !measure || mask[subframe];
        if (completed == 0) begin
          acc_i = folded ? ref_i[lane][start + w] : 0;
          acc_q = folded ? ref_q[lane][start + w] : 0;
          exp_mem[base + w] = {acc_q, acc_i};
        end else if (folded) begin
          acc_i = exp_mem[base + w][31:0] + ref_i[lane][start + w];
          acc_q = exp_mem[base + w][63:32] + ref_q[lane][start + w];
          exp_mem[base + w] = {acc_q, acc_i};
        end
      end
      completed++;
      if (completed == 1 && host_word >= 0)
        exp_mem[base + host_word] = host_value;
    end
  endtask

  // Reference waveform
  logic [511:0] ref_taps;
  int           ref_length;
  int           ref_tag;

  task automatic load_reference(input int length, input int tag, input int taps_seed);
    ref_length = length;
    ref_tag = tag;
    for (int w = 0; w < 16; w++)
      ref_taps[32 * w +: 32] = mix32(taps_seed * 16 + w);
    reg_write(REF_LEN, length);
    reg_write(REF_TAG, tag);
    for (int w = 0; w < 16; w++)
      reg_write(REF_TAPS + 10'(w), ref_taps[32 * w +: 32]);
  endtask

  function automatic longint sat12(input longint value);
    if (value > 2047)
      return 2047;
    if (value < -2048)
      return -2048;
    return value;
  endfunction

  // Expected sweep results
  longint sw_nrsrp;
  longint sw_timing;
  longint sw_nsinr;
  longint sw_energy;
  int     sw_peak;
  longint sw_ca_i;
  longint sw_ca_q;
  longint sw_cb_i;
  longint sw_cb_q;

  task automatic ref_sweep(input int base, input int words, input int lag, input int xs, input int cs,
                           input int offset, input int frame_words);
    longint xi [];
    longint xq [];
    longint ci;
    longint cq;
    longint power;
    longint best;
    longint window;
    longint numerator;
    longint denominator;
    int     m;
    int     d;
    int     a;
    int     b;
    xi = new[words];
    xq = new[words];
    sw_energy = 0;
    for (int k = 0; k < words; k++) begin
      xi[k] = sat12($signed(exp_mem[base + k][31:0]) >>> xs);
      xq[k] = sat12($signed(exp_mem[base + k][63:32]) >>> xs);
      sw_energy += xi[k] * xi[k] + xq[k] * xq[k];
    end
    best = -1;
    for (int j = 0; j < 16; j++) begin
      d = (lag + j) % words;
      ci = 0;
      cq = 0;
      for (int k = 0; k < ref_length; k++) begin
        m = (d + k) % words;
        a = ref_taps[2 * k] ? -1 : 1;
        b = ref_taps[2 * k + 1] ? -1 : 1;
        ci += xi[m] * a + xq[m] * b;
        cq += xq[m] * a - xi[m] * b;
        if (j == 8 && k == ref_length / 2 - 1) begin
          sw_ca_i = ci;
          sw_ca_q = cq;
        end
      end
      if (j == 8) begin
        if (ref_length / 2 == 0) begin
          sw_ca_i = 0;
          sw_ca_q = 0;
        end
        sw_cb_i = ci - sw_ca_i;
        sw_cb_q = cq - sw_ca_q;
      end
      ci = (ci <<< 40) >>> 40;
      cq = (cq <<< 40) >>> 40;
      power = sat12(ci >>> cs) * sat12(ci >>> cs) + sat12(cq >>> cs) * sat12(cq >>> cs);
      if (power > best) begin
        best = power;
        sw_peak = j;
      end
    end
    sw_energy = sw_energy & 40'hFF_FFFF_FFFF;
    sw_nrsrp = best;
    sw_timing = ((lag + sw_peak) % words + offset) % frame_words;
    window = 0;
    d = (lag + 8) % words;
    for (int k = 0; k < ref_length; k++) begin
      m = (d + k) % words;
      window += xi[m] * xi[m] + xq[m] * xq[m];
    end
    numerator = best << (2 * cs);
    denominator = 2 * ref_length * window - numerator;
    if (denominator <= 0)
      sw_nsinr = 65535;
    else if ((256 * numerator) / denominator > 65535)
      sw_nsinr = 65535;
    else
      sw_nsinr = (256 * numerator) / denominator;
  endtask

  function automatic longint wrap26(input longint value);
    return (value <<< 38) >>> 38;
  endfunction

  // Angle in 2^-16 cycles, registers wrapping at 26 bits
  function automatic int cordic_angle(input longint x_in, input longint y_in);
    longint x;
    longint y;
    longint x_next;
    int     angle;
    int     table_value [14] = '{8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1};
    x = wrap26(x_in);
    y = wrap26(y_in);
    angle = 0;
    if (x < 0 && y >= 0) begin
      x_next = y;
      y = wrap26(-x);
      x = x_next;
      angle = 16384;
    end else if (x < 0) begin
      x_next = wrap26(-y);
      y = x;
      x = x_next;
      angle = -16384;
    end
    for (int i = 0; i < 14; i++) begin
      if (y >= 0) begin
        x_next = wrap26(x + (y >>> i));
        y = wrap26(y - (x >>> i));
        angle += table_value[i];
      end else begin
        x_next = wrap26(x - (y >>> i));
        y = wrap26(y + (x >>> i));
        angle -= table_value[i];
      end
      x = x_next;
    end
    return angle & 16'hFFFF;
  endfunction

  // Compares a lane's result registers with the last ref_sweep
  task automatic check_sweep(input int lane, input string name);
    logic [31:0] data;
    lane_read(lane, RES_NRSRP, data);
    check_eq({name, " NRSRP"}, data, sw_nrsrp);
    lane_read(lane, RES_TIMING, data);
    check_eq({name, " TIMING"}, data, sw_timing);
    lane_read(lane, RES_NSINR, data);
    check_eq({name, " NSINR"}, data, sw_nsinr);
    lane_read(lane, RES_ENERGY, data);
    check_eq({name, " ENERGY"}, data, (sw_energy >> 8) & 32'hFFFFFFFF);
    lane_read(lane, RES_FLAGS, data);
    check_eq({name, " FLAGS valid"}, data[0], 1);
    check_eq({name, " FLAGS peak lag"}, data[23:20], sw_peak);
  endtask

  // Reads words of a buffer and compares them with the expected image
  task automatic check_words(input string name, input int base, input int words, input int list [$]);
    logic [63:0] data;
    int          mismatches;
    mismatches = 0;
    foreach (list[k]) begin
      if (list[k] >= words)
        continue;
      mem_read_fast(base + list[k], data);
      checks++;
      if (!exp_mem.exists(base + list[k])) begin
        fail($sformatf("%s: no expected value for word %0d", name, list[k]));
      end else if (data !== exp_mem[base + list[k]]) begin
        mismatches++;
        if (mismatches <= 8)
          fail($sformatf("%s word %0d (address %0d): read I %0d Q %0d, expected I %0d Q %0d", name, list[k],
                         base + list[k], $signed(data[31:0]), $signed(data[63:32]),
                         $signed(exp_mem[base + list[k]][31:0]), $signed(exp_mem[base + list[k]][63:32])));
        else
          errors++;
      end
    end
  endtask


  // ==========================================================================
  // Monitors
  // ==========================================================================

  longint frame_out_rise;
  longint frame_out_length;
  int     frame_out_pulses;
  bit     frame_out_last;

  initial begin
    frame_out_pulses = 0;
    frame_out_length = 0;
    frame_out_last = 1'b0;
  end

  always @(posedge clk) begin
    if (rst_n === 1'b1 && frame_out === 1'b1 && !frame_out_last) begin
      frame_out_rise = cycle;
      frame_out_pulses++;
    end
    if (frame_out !== 1'b1 && frame_out_last)
      frame_out_length = cycle - frame_out_rise;
    frame_out_last = (frame_out === 1'b1);
  end

  // ==========================================================================
  // Common steps
  // ==========================================================================

  task automatic reset_chip(input real low_ns);
    rst_n = 1'b0;
    #(low_ns);
    @(posedge clk);
    #($urandom_range(1, 9) * clk_period / 10.0);
    rst_n = 1'b1;
    wait_cycles(4);
  endtask

  // Holds DCLK low at the next sample boundary
  task automatic port_pause(input int p);
    port_on[p] = 1'b0;
    wait_cycles(2);
    while (port_dclk[p] !== 1'b0 || port_frame[p] === 1'b1)
      @(posedge clk);
    #(port_period[p]);
    wait_cycles(16);
  endtask

  // Restarts the stream at sample 0 with noise
  task automatic stream_begin(input int p, input real period, input int first_strobe);
    port_reset_stream(p);
    port_period[p] = period;
    port_noise[p] = 1'b1;
    if (first_strobe >= 0)
      port_frames(p, first_strobe);
    port_on[p] = 1'b1;
  endtask

  task automatic wait_irq_bit(input int irq_bit, input longint limit, input string name, output longint at_cycle);
    bit seen;
    wait_irq(irq_bit, limit, seen, at_cycle);
    check(seen, $sformatf("%s: interrupt bit %0d not raised within %0d cycles", name, irq_bit, limit));
  endtask

  // Shortest CONTROL pulse: both writes at 50 MHz SCLK, about 1 us between commits.
  // A first_rise above 0 is the time at which spi_cs_n ends the first write.
  task automatic control_pulse(input logic [31:0] bits, input logic [31:0] rest, input realtime first_rise = 0.0);
    real half;
    real lead;
    real lag;
    real gap;
    realtime start;
    half = spi_half;
    lead = spi_lead;
    lag = spi_cs_lag;
    gap = spi_gap;
    spi_half = 10.0;
    spi_lead = 10.0;
    spi_cs_lag = 5.0;
    spi_gap = 50.0;
    if (first_rise > 0.0) begin
      start = first_rise - spi_frame_ns(48);
      check(start >= $realtime, $sformatf("CONTROL write placed %0.1f ns in the past", $realtime - start));
      if (start > $realtime)
        #(start - $realtime);
    end
    reg_write(CONTROL, bits | rest);
    reg_write(CONTROL, rest);
    spi_half = half;
    spi_lead = lead;
    spi_cs_lag = lag;
    spi_gap = gap;
  endtask

  task automatic expect_outputs_known(input string name);
    check(!$isunknown(spi_miso), {name, ": spi_miso unknown"});
    check(!$isunknown(irq), {name, ": irq unknown"});
    check(!$isunknown(frame_out), {name, ": frame_out unknown"});
    check(!$isunknown(scan_out), {name, ": scan_out unknown"});
  endtask

  // ==========================================================================
  // Register table
  // ==========================================================================

  logic [9:0]  rw_address [$];
  logic [31:0] rw_mask    [$];
  logic [9:0]  ro_address [$];
  logic [9:0]  wo_address [$];
  logic [9:0]  unmapped   [$];

  localparam logic [31:0] IRQ_MASK = 32'h07000000 | (LANE_BITS << 16) | (LANE_BITS << 8) | LANE_BITS;

  task automatic build_register_table();
    rw_address = '{CONTROL, IRQ_ENABLE0, IRQ_ENABLE1, FRAME_SEL, MEM_ADDR, MEM_WDATA_LO, MEM_WDATA_HI, REF_LEN, REF_TAG};
    rw_mask = '{ALL_SOFT_RESETS, IRQ_MASK, IRQ_MASK, 32'h1, 32'h7FFF, 32'hFFFFFFFF, 32'hFFFFFFFF, 32'h1FF, 32'h3FF};
    for (int w = 0; w < 16; w++) begin
      rw_address.push_back(REF_TAPS + 10'(w));
      rw_mask.push_back(32'hFFFFFFFF);
    end
    ro_address = '{PORT_STATUS, IRQ_STATUS, PPS_TIME, MEM_RDATA_LO, MEM_RDATA_HI, MEM_STATUS, BIST_STATUS, CORR_STATUS};
    wo_address = '{MEM_CMD, BIST_CTRL, CORR_CMD};
    unmapped = '{10'h008, 10'h00F, 10'h017, 10'h01A, 10'h01F, 10'h024, 10'h02F, 10'h0E5, 10'h100, 10'h2AA, 10'h3FF};
    for (int lane = N_LANES; lane < 6; lane++) begin
      unmapped.push_back(lane_address(lane, LANE_CTRL));
      unmapped.push_back(lane_address(lane, JOB_BASE));
    end
    for (int lane = 0; lane < N_LANES; lane++) begin
      rw_address.push_back(lane_address(lane, LANE_CTRL));     rw_mask.push_back(32'h7);
      rw_address.push_back(lane_address(lane, NCO_FREQ));      rw_mask.push_back(32'hFFFFFFFF);
      rw_address.push_back(lane_address(lane, JOB_BASE));      rw_mask.push_back(32'h7FFF);
      rw_address.push_back(lane_address(lane, JOB_PASSES));    rw_mask.push_back(32'h7FF);
      rw_address.push_back(lane_address(lane, JOB_OFFSET));    rw_mask.push_back(32'h7FFF);
      rw_address.push_back(lane_address(lane, JOB_FRAMESEL));  rw_mask.push_back(32'h73);
      rw_address.push_back(lane_address(lane, JOB_MASK));      rw_mask.push_back(32'h3FF);
      rw_address.push_back(lane_address(lane, CORR_LAG));      rw_mask.push_back(32'h3FFF);
      rw_address.push_back(lane_address(lane, CORR_SHIFT));    rw_mask.push_back(32'hF0F);
      rw_address.push_back(lane_address(lane, TRACK_GAIN));    rw_mask.push_back(32'hFFFFFFFF);
      ro_address.push_back(lane_address(lane, JOB_STATUS));
      for (int r = RES_NRSRP; r <= RES_BEST_PEAK; r++)
        ro_address.push_back(lane_address(lane, 5'(r)));
      wo_address.push_back(lane_address(lane, NCO_PHASE));
      wo_address.push_back(lane_address(lane, JOB_CTRL));
      wo_address.push_back(lane_address(lane, RES_CLEAR));
      rw_address.push_back(lane_address(lane, TRACK_GAIN2));   rw_mask.push_back(32'hFFFF);
      unmapped.push_back(lane_address(lane, 5'h0F));
      unmapped.push_back(lane_address(lane, 5'h18));
      unmapped.push_back(lane_address(lane, 5'h1F));
    end
  endtask

  task automatic expect_reset_values(input string name);
    reg_expect(ID, ID_VALUE, 32'hFFFFFFFF, {name, " ID"});
    foreach (rw_address[k])
      reg_expect(rw_address[k], 32'h0, 32'hFFFFFFFF, $sformatf("%s reset value", name));
    foreach (ro_address[k])
      reg_expect(ro_address[k], 32'h0, 32'hFFFFFFFF, $sformatf("%s reset value", name));
    foreach (wo_address[k])
      reg_expect(wo_address[k], 32'h0, 32'hFFFFFFFF, $sformatf("%s write-only reads 0", name));
  endtask

  // ==========================================================================
  // Run registers: map, reset values, interrupts, PPS, frame_out, memory
  // ==========================================================================

  // Second pattern, CONTROL left at 0
  function automatic logic [31:0] pattern(input int k);
    if (rw_address[k] == CONTROL)
      return 32'h0;
    return mix32(k + 77);
  endfunction

  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] value;
    logic [63:0] word;
    logic [63:0] written [int];
    int          addresses [$];
    longint      at_cycle;
    longint      pps_cycle [2];
    logic [31:0] pps_value [2];
    longint      strobe_cycle;
    int          pulses;
    int          n;
    int          strobes [2];
    longint      release_cycle;
    longint      sweep_start;

    build_register_table();
    release_cycle = cycle;
    expect_outputs_known("after reset");
    check_eq("irq after reset", irq, 0);
    check_eq("frame_out after reset", frame_out, 0);
    expect_reset_values("power-on");

    // Read and write, CONTROL last because it holds the lanes in reset
    foreach (rw_address[k])
      if (rw_address[k] != CONTROL)
        reg_write(rw_address[k], 32'hFFFFFFFF);
    foreach (rw_address[k])
      if (rw_address[k] != CONTROL)
        reg_expect(rw_address[k], rw_mask[k], 32'hFFFFFFFF, "all ones, reserved bits read 0");
    reg_write(CONTROL, 32'hFFFFFFFF);
    reg_expect(CONTROL, ALL_SOFT_RESETS, 32'hFFFFFFFF, "CONTROL all ones, reserved bits read 0");
    reg_expect(PORT_STATUS, 32'h3, 32'h3, "PORT_STATUS in reset with CONTROL set");
    reg_write(CONTROL, 32'h0);
    foreach (rw_address[k])
      reg_write(rw_address[k], pattern(k));
    foreach (rw_address[k])
      reg_expect(rw_address[k], pattern(k), rw_mask[k], "pattern read back");

    // Read-only, write-only and unmapped addresses
    foreach (ro_address[k])
      reg_write(ro_address[k], 32'hFFFFFFFF);
    foreach (ro_address[k])
      if (ro_address[k] != IRQ_STATUS)
        reg_expect(ro_address[k], 32'h0, 32'hFFFFFFFF, "read-only ignores writes");
    foreach (unmapped[k])
      reg_write(unmapped[k], 32'hFFFFFFFF);
    foreach (unmapped[k])
      reg_expect(unmapped[k], 32'h0, 32'hFFFFFFFF, "unmapped reads 0");
    for (int k = 0; k < 9; k++)
      reg_expect(rw_address[k], pattern(k), rw_mask[k], "unchanged by other writes");

    // rst_n restores every value
    reset_chip(1000.0);
    release_cycle = cycle;
    expect_reset_values("after rst_n");

    // PPS capture
    for (int k = 0; k < 2; k++) begin
      wait_cycles(k == 0 ? 500 : 12345);
      @(posedge clk);
      #(clk_period * 0.3);
      gps_pps = 1'b1;
      pps_cycle[k] = cycle;
      #(1000.0);
      gps_pps = 1'b0;
      wait_cycles(20);
      reg_read(PPS_TIME, pps_value[k]);
    end
    check_eq("PPS_TIME difference", pps_value[1] - pps_value[0], pps_cycle[1] - pps_cycle[0]);
    check(pps_value[0] >= pps_cycle[0] - release_cycle - 4 && pps_value[0] <= pps_cycle[0] - release_cycle + 8,
          $sformatf("PPS_TIME %0d against %0d cycles since rst_n", pps_value[0], pps_cycle[0] - release_cycle));
    reg_expect(IRQ_STATUS, 32'h1 << IRQ_PPS, 32'hFFFFFFFF, "IRQ_STATUS PPS");

    // Interrupt pins and write-1-to-clear
    check_eq("irq with enables 0", irq, 2'b00);
    reg_write(IRQ_ENABLE0, 32'h1 << IRQ_PPS);
    wait_cycles(4);
    check_eq("irq with IRQ_ENABLE0", irq, 2'b01);
    reg_write(IRQ_ENABLE1, 32'h1 << IRQ_PPS);
    reg_write(IRQ_ENABLE0, 32'h0);
    wait_cycles(4);
    check_eq("irq with IRQ_ENABLE1", irq, 2'b10);
    reg_write(IRQ_STATUS, ~(32'h1 << IRQ_PPS));
    reg_expect(IRQ_STATUS, 32'h1 << IRQ_PPS, 32'hFFFFFFFF, "W1C of other bits keeps PPS");
    check_eq("irq kept", irq, 2'b10);
    reg_write(IRQ_STATUS, 32'h1 << IRQ_PPS);
    wait_cycles(4);
    check_eq("irq after W1C", irq, 2'b00);
    reg_expect(IRQ_STATUS, 32'h0, 32'hFFFFFFFF, "IRQ_STATUS after W1C");

    // PPS straight after a clearing write
    // The pin is checked before the next frame, so that a write commit that
    // went on while spi_cs_n is high would show.
    reg_write(IRQ_STATUS, 32'h1 << IRQ_PPS);
    wait_cycles(100);
    gps_pps = 1'b1;
    #(1000.0);
    gps_pps = 1'b0;
    wait_cycles(20);
    check_eq("irq for a PPS after W1C", irq, 2'b10);
    reg_expect(IRQ_STATUS, 32'h1 << IRQ_PPS, 32'hFFFFFFFF, "IRQ_STATUS PPS after W1C");
    reg_write(IRQ_STATUS, 32'h1 << IRQ_PPS);
    reg_write(IRQ_ENABLE1, 32'h0);

    // frame_out and frame counts, ports at 130.2 ns
    port_noise[0] = 1'b1;
    port_noise[1] = 1'b1;
    strobes = '{0, 0};
    for (int k = 0; k < 4; k++) begin
      for (int p = 0; p < 2; p++) begin
        pulses = frame_out_pulses;
        n = port_next[p] + 4;
        port_strobe_extra[p].push_back(n);
        wait_sample(p, n + 1);
        strobe_cycle = cycle;
        strobes[p]++;
        wait_cycles(1100);
        if (p == k / 2) begin
          check_eq($sformatf("frame_out pulse for port %0d strobe", p), frame_out_pulses - pulses, 1);
          check(frame_out_rise - strobe_cycle < 24, $sformatf("frame_out rose %0d cycles after the strobe", frame_out_rise - strobe_cycle));
          check_eq("frame_out high length", frame_out_length, 1024);
        end else begin
          check_eq($sformatf("no frame_out for port %0d with FRAME_SEL %0d", p, k / 2), frame_out_pulses - pulses, 0);
        end
      end
      if (k == 1)
        reg_write(FRAME_SEL, 32'h1);
    end

    // Retriggered by a strobe 40 samples later
    pulses = frame_out_pulses;
    n = port_next[1] + 4;
    port_strobe_extra[1].push_back(n);
    port_strobe_extra[1].push_back(n + 40);
    strobes[1] += 2;
    wait_sample(1, n + 41);
    wait_cycles(1100);
    check_eq("retriggered frame_out is one pulse", frame_out_pulses - pulses, 1);
    check(frame_out_length >= 1024 + 453 && frame_out_length <= 1024 + 458,
          $sformatf("retriggered frame_out high for %0d cycles", frame_out_length));
    for (int k = 0; k < 7; k++) begin
      n = port_next[0] + 4;
      port_strobe_extra[0].push_back(n);
      wait_sample(0, n + 2);
      strobes[0]++;
    end
    wait_cycles(20);
    reg_read(PORT_STATUS, data);
    check_eq("port 0 frame count", data[10:8], strobes[0] % 8);
    check_eq("port 1 frame count", data[14:12], strobes[1] % 8);
    check_eq("ports out of reset, no overflow", data & 32'h33, 0);

    // Memory access in every bank
    addresses.delete();
    for (int k = 0; k < 12; k++) begin
      addresses.push_back(k);
      addresses.push_back(WORDS - 1 - k);
    end
    foreach (addresses[k]) begin
      word = {mix32(2 * k + 5), mix32(2 * k + 6)};
      mem_write(addresses[k], word);
      written[addresses[k]] = word;
    end
    reg_expect(IRQ_STATUS, 32'h1 << IRQ_MEM, 32'h1 << IRQ_MEM, "memory access done interrupt");
    irq_clear(32'h1 << IRQ_MEM);
    foreach (addresses[k]) begin
      mem_read(addresses[k], word);
      check_eq($sformatf("memory word %0d", addresses[k]), word, written[addresses[k]]);
    end
    reg_expect(IRQ_STATUS, 32'h1 << IRQ_MEM, 32'h1 << IRQ_MEM, "memory read done interrupt");
    reg_expect(MEM_STATUS, 32'h0, 32'h3, "MEM_STATUS after good access");
    for (int k = 0; k < 3; k++) begin
      reg_write(MEM_ADDR, k == 0 ? WORDS : k == 1 ? 32'h7FFF : WORDS + 11);
      reg_write(MEM_WDATA_LO, 32'h0);
      reg_write(MEM_CMD, k == 1 ? 32'h1 : 32'h2);
      wait_cycles(40);
      reg_expect(MEM_STATUS, 32'h2, 32'h3, "MEM_STATUS refused past word 24575");
    end
    mem_read(addresses[0], word);
    check_eq("memory word after refusals", word, written[addresses[0]]);
    reg_expect(MEM_STATUS, 32'h0, 32'h3, "MEM_STATUS refused clears on next access");

    // Both command bits make a write
    reg_write(MEM_ADDR, 77);
    reg_write(MEM_WDATA_LO, 32'h13579BDF);
    reg_write(MEM_WDATA_HI, 32'h2468ACE0);
    reg_write(MEM_CMD, 32'h3);
    wait_cycles(40);
    mem_read(77, word);
    check_eq("MEM_CMD with both bits writes", word, 64'h2468ACE0_13579BDF);

    // Host sweeps over the job registers
    irq_clear(32'hFFFFFFFF);
    load_reference(32, 10'h1A5, 3);
    lane_write(0, JOB_BASE, 12);
    lane_write(0, CORR_LAG, 2395);
    lane_write(1, JOB_BASE, 4800);
    reg_write(IRQ_ENABLE1, 32'h3 << IRQ_SWEEP);
    reg_write(CORR_CMD, 32'h1);
    sweep_start = spi_cs_rise_cycle;
    reg_write(CORR_CMD, 32'h1 | (1 << 4));
    reg_read(CORR_STATUS, data);
    check_eq("CORR_STATUS busy", data[0], 1);
    check_eq("CORR_STATUS pending", data[1], 1);
    check_eq("CORR_STATUS lane", data[6:4], 0);
    while (irq[1] !== 1'b1 && cycle - sweep_start < 3000)
      @(posedge clk);
    check(irq[1] === 1'b1, "sweep-done interrupt on irq[1]");
    reg_read(CORR_STATUS, data);
    check_eq("CORR_STATUS lane of second sweep", data[6:4], 1);
    wait_cycles(3000);
    reg_expect(IRQ_STATUS, 32'h3 << IRQ_SWEEP, 32'hFFFFFFFF, "sweep-done bits of lanes 0 and 1");
    reg_expect(CORR_STATUS, 32'h0, 32'h3, "CORR_STATUS idle");
    for (int lane = 0; lane < 2; lane++) begin
      lane_read(lane, RES_FLAGS, data);
      check_eq($sformatf("lane %0d RES_FLAGS valid", lane), data[0], 1);
      check_eq($sformatf("lane %0d RES_FLAGS late", lane), data[1], 0);
      value = data[23:20];
      lane_read(lane, RES_TIMING, data);
      check_eq($sformatf("lane %0d TIMING against peak lag", lane), data, ((lane == 0 ? 2395 : 0) + value) % 2400);
      lane_read(lane, RES_NRSRP, value);
      lane_read(lane, RES_BEST_PEAK, data);
      check_eq($sformatf("lane %0d BEST_PEAK of first sweep", lane), data, value);
      reg_expect(lane_address(lane, RES_BEST_TAG), 10'h1A5, 32'hFFFFFFFF, "BEST_TAG of first sweep");
    end
    lane_write(0, RES_CLEAR, 32'h1);
    reg_expect(lane_address(0, RES_FLAGS), 32'h0, 32'h1, "RES_CLEAR clears valid");
    reg_expect(lane_address(0, RES_BEST_TAG), 32'h0, 32'hFFFFFFFF, "RES_CLEAR clears BEST_TAG");
    reg_expect(lane_address(0, RES_BEST_PEAK), 32'h0, 32'hFFFFFFFF, "RES_CLEAR clears BEST_PEAK");
    reg_expect(lane_address(1, RES_FLAGS), 32'h1, 32'h1, "other lane keeps valid");
  endtask

  // ==========================================================================
  // Run xstate: every output known after reset, then a spell of test mode
  // ==========================================================================

  task automatic test_xstate();
    logic [31:0] data;
    expect_outputs_known("after reset");
    check_eq("irq after reset", irq, 0);
    check_eq("frame_out after reset", frame_out, 0);
    for (int k = 0; k < 200; k++) begin
      @(posedge clk);
      if ($isunknown({spi_miso, irq, frame_out, scan_out})) begin
        fail($sformatf("output unknown %0d cycles after reset", k));
        break;
      end
    end
    reg_read(ID, data);
    check(!$isunknown(data), "ID read has unknown bits");
    check_eq("ID", data, ID_VALUE);
    reg_read(IRQ_STATUS, data);
    check(!$isunknown(data), "IRQ_STATUS read has unknown bits");
    expect_outputs_known("after reads");

    // Test mode: shift ones, capture once, shift again. scan_out is free here.
    @(posedge clk);
    #(2.0);
    test_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = 2'b11;
    wait_cycles(200);
    #(2.0);
    scan_en = 1'b0;
    wait_cycles(1);
    #(2.0);
    scan_en = 1'b1;
    wait_cycles(20);
    #(2.0);
    check(scan_test_cycles > 0, "test mode not watched");

    // A write pattern on spi_mosi with spi_cs_n high, after a reset in test
    // mode with scan_en low. The SPI bits then shift on clk, and a PPS is
    // pending, but with no rising spi_cs_n no write may reach IRQ_ENABLE0.
    scan_en = 1'b0;
    scan_in = 2'b00;
    @(negedge clk);
    rst_n = 1'b0;
    wait_cycles(2);
    @(negedge clk);
    rst_n = 1'b1;
    begin
      logic [47:0] pattern;
      pattern = {1'b1, 5'd0, IRQ_ENABLE0, 32'h1 << IRQ_PPS};
      for (int b = 47; b >= 0; b--) begin
        spi_mosi = pattern[b];
        gps_pps = b < 44 && b > 28;
        @(negedge clk);
      end
    end
    spi_mosi = 1'b0;
    for (int k = 0; k < 40; k++) begin
      @(negedge clk);
      if (irq !== 2'b00) begin
        fail($sformatf("irq %b in test mode %0d cycles after a write pattern with spi_cs_n high", irq, k));
        break;
      end
    end

    // Back to functional mode
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 2'b00;
    #(1.0);
    check(scan_out === 2'b00, $sformatf("scan_out %b as test_mode falls", scan_out));
    reset_chip(1200.0);
    wait_cycles(50);
    reg_read(ID, data);
    check_eq("ID after test mode", data, ID_VALUE);
    expect_outputs_known("after test mode");
  endtask

  // ==========================================================================
  // Run spi_timing: CS 5 and 25 ns after the last edge, all clk phases
  // ==========================================================================

  task automatic test_spi_timing();
    logic [31:0] expected [16];
    logic [31:0] data;
    logic [31:0] value;
    int          w;

    stream_begin(0, 48.0, 1000);
    stream_begin(1, 48.0, 3000);
    for (int k = 0; k < 16; k++)
      expected[k] = 32'h0;
    reg_write(REF_TAG, 10'h2C3);
    for (int l = 0; l < 2; l++) begin
      spi_cs_lag = (l == 0) ? 5.0 : 25.0;
      for (int step = 0; step < 23; step++) begin
        w = (step + 7 * l) % 16;
        value = mix32(step * 2 + l * 100 + seed);
        @(posedge clk);
        #(step * 0.5);
        reg_write(REF_TAPS + 10'(w), value);
        expected[w] = value;
        @(posedge clk);
        #(step * 0.5);
        reg_read(REF_TAPS + 10'(w), data);
        check_eq($sformatf("tap word %0d with CS %0.0f ns after the edge, phase %0.1f ns", w, spi_cs_lag, step * 0.5),
                 data, value);
        @(posedge clk);
        #(11.0 - step * 0.5);
        reg_read(REF_TAG, data);
        check_eq($sformatf("REF_TAG untouched, CS %0.0f ns, phase %0.1f ns", spi_cs_lag, step * 0.5), data, 10'h2C3);
      end
    end
    spi_cs_lag = 25.0;
    for (int k = 0; k < 16; k++)
      reg_expect(REF_TAPS + 10'(k), expected[k], 32'hFFFFFFFF, "tap word after the sweep");
    reg_expect(IRQ_STATUS, 32'h0, 32'hFFFFFFFF, "no interrupt from SPI traffic");
    for (int lane = 0; lane < N_LANES; lane++)
      expect_job(lane, ST_IDLE, "no phantom job start");
  endtask

  // ==========================================================================
  // Run resets: each reset alone and together, in mid-traffic
  // ==========================================================================

  // Places a strobe a few samples ahead and waits until it has passed
  task automatic strobe_now(input int p, input int ahead);
    int n;
    n = port_next[p] + ahead;
    port_strobe_extra[p].push_back(n);
    wait_sample(p, n + 3);
  endtask

  task automatic expect_frame_count(input int p, input int count, input string name);
    logic [31:0] data;
    wait_cycles(12);
    reg_read(PORT_STATUS, data);
    check_eq({name, $sformatf(": port %0d frame count", p)}, p == 0 ? data[10:8] : data[14:12], count % 8);
  endtask

  task automatic wait_port_ready(input int p, input string name);
    logic [31:0] data;
    int          polls;
    polls = 0;
    do begin
      reg_read(PORT_STATUS, data);
      polls++;
    end while (data[p] && polls < 20);
    check(!data[p], $sformatf("%s: port %0d still in reset", name, p));
  endtask

  task automatic traffic_begin();
    port_pause(0);
    port_pause(1);
    lane_setup(0, 1'b0, 0, 32'h01234567);
    lane_setup(1, 1'b0, 1, 32'h00F00000);
    lane_setup(2, 1'b1, 0, 32'hFEDCBA98);
    job_setup(0, 0, 1024, 0, 0, 0, 0);
    job_start(0, 1'b0, 1'b0);
    job_setup(2, 4800, 1024, 5, 0, 0, 0);
    job_start(2, 1'b0, 1'b0);
    stream_begin(0, 48.0, 200);
    stream_begin(1, 48.0, -1);
    wait_sample(0, 260);
  endtask

  int cut_points [4] = '{8, 16, 30, 47};

  task automatic test_resets();
    logic [31:0] data;
    logic [63:0] rx;
    int          code;
    int          passes;
    logic [31:0] stamp_in_reset;
    logic [31:0] stamp_release;
    logic [31:0] stamp_later;

    // Power-on reset, cut frames and rst_n through the SPI hand-off
    power_on_values();
    cut_frames();
    spi_transfer_resets();

    // Mid-traffic start
    traffic_begin();
    expect_job(0, ST_RUN, "traffic");
    expect_job(2, ST_RUN, "traffic");
    for (int k = 0; k < 3; k++)
      strobe_now(1, 4);
    expect_frame_count(1, 3, "before port reset");

    // Port 1 soft reset, held
    reg_write(CONTROL, 32'h2);
    reg_read(PORT_STATUS, data);
    check_eq("PORT_STATUS port 1 in reset", data[1:0], 2'b10);
    check_eq("port 1 frame count cleared", data[14:12], 0);
    check_eq("port 0 frame count kept", data[10:8], 1);
    strobe_now(1, 4);
    reg_write(CONTROL, 32'h0);
    strobe_now(1, 6);
    wait_port_ready(1, "port 1 release");
    strobe_now(1, 4);
    expect_frame_count(1, 2, "strobes after port 1 release");
    expect_job(0, ST_RUN, "port 1 reset leaves lane 0");

    // Port 1 soft reset at its minimum length
    control_pulse(32'h2, 32'h0);
    strobe_now(1, 6);
    expect_frame_count(1, 1, "after 1 us port 1 reset");
    wait_port_ready(1, "after 1 us port 1 reset");
    expect_job(2, ST_RUN, "port 1 reset leaves lane 2");

    // Lane 0 soft reset, then a job in the next access
    irq_clear(32'hFFFFFFFF);
    control_pulse(32'h100, 32'h0);
    job_start(0, 1'b0, 1'b0);
    expect_job(0, ST_WAIT, "job started right after lane 0 reset");
    expect_job(2, ST_RUN, "lane 0 reset leaves lane 2");
    reg_expect(IRQ_STATUS, 32'h1 << (IRQ_ERROR + 0), 32'hFFFFFFFF, "lane 0 reset raises its error interrupt only");
    irq_clear(32'hFFFFFFFF);

    // Port 0 soft reset ends the jobs on port 0
    control_pulse(32'h1, 32'h0);
    expect_job(0, ST_RESET, "waiting job on port 0 after port 0 reset");
    expect_job(2, ST_RESET, "running job on port 0 after port 0 reset");
    reg_expect(IRQ_STATUS, 32'h5 << IRQ_ERROR, 32'hFFFFFFFF, "port 0 reset raises lanes 0 and 2 errors");
    strobe_now(0, 6);
    expect_frame_count(0, 1, "after 1 us port 0 reset");
    irq_clear(32'hFFFFFFFF);

    // spi_cs_n ends a transfer
    reg_write(REF_TAG, 10'h111);
    foreach (cut_points[k])
      spi_frame(48, {16'd0, 1'b1, 5'd0, REF_TAG, 32'h222}, rx, cut_points[k]);
    spi_frame(49, {15'd0, 1'b1, 5'd0, REF_TAG, 32'h222, 1'b0}, rx);
    spi_frame(47, {17'd0, 1'b1, 5'd0, REF_TAG, 31'h222}, rx);
    spi_frame(56, {8'd0, 1'b0, 5'd0, REF_TAG, 8'd0, 32'd0}, rx, 30);
    reg_expect(REF_TAG, 10'h111, 32'hFFFFFFFF, "cut or miscounted frames commit nothing");
    reg_write(REF_TAG, 10'h333);
    reg_expect(REF_TAG, 10'h333, 32'hFFFFFFFF, "full write after cut frames");

    // rst_n during every bit of a write
    for (int b = 1; b <= 48; b++) begin
      fork
        reg_write(REF_TAG, 10'h155 ^ b);
        begin
          wait (spi_bits_sent == b);
          #(spi_half / 2.0);
          rst_n = 1'b0;
          #(1000.0);
          rst_n = 1'b1;
        end
      join
      wait_cycles(4);
      reg_expect(REF_TAG, 10'h0, 32'hFFFFFFFF, $sformatf("write cut by rst_n at bit %0d has no effect", b));
      reg_write(REF_TAG, 10'h2AA ^ b);
      reg_expect(REF_TAG, 10'h2AA ^ b, 32'hFFFFFFFF, $sformatf("next write after rst_n at bit %0d", b));
    end

    // rst_n in mid-traffic, first access once spi_cs_n has been high 50 ns
    traffic_begin();
    reg_write(IRQ_ENABLE0, 32'hFFFFFFFF);
    reg_write(FRAME_SEL, 32'h1);
    reg_write(CORR_CMD, 32'h1);
    reg_write(MEM_ADDR, 32'h0);
    reg_write(MEM_CMD, 32'h1);
    rst_n = 1'b0;
    #(1000.0);
    @(posedge clk);
    #(clk_period * 0.4);
    rst_n = 1'b1;
    #(50.0);
    reg_write(REF_TAG, 10'h0F0);
    reg_expect(REF_TAG, 10'h0F0, 32'hFFFFFFFF, "write starting after 50 ns of spi_cs_n high past rst_n");
    check_eq("irq after rst_n", irq, 0);
    check_eq("frame_out after rst_n", frame_out, 0);
    reg_expect(IRQ_ENABLE0, 32'h0, 32'hFFFFFFFF, "IRQ_ENABLE0 after rst_n");
    reg_expect(IRQ_STATUS, 32'h0, 32'hFFFFFFFF, "IRQ_STATUS after rst_n");
    reg_expect(FRAME_SEL, 32'h0, 32'hFFFFFFFF, "FRAME_SEL after rst_n");
    reg_expect(CORR_STATUS, 32'h0, 32'hFFFFFFFF, "CORR_STATUS after rst_n");
    reg_expect(MEM_STATUS, 32'h0, 32'hFFFFFFFF, "MEM_STATUS after rst_n");
    for (int lane = 0; lane < N_LANES; lane++) begin
      expect_job(lane, ST_IDLE, "after rst_n");
      reg_expect(lane_address(lane, LANE_CTRL), 32'h0, 32'hFFFFFFFF, "LANE_CTRL after rst_n");
      reg_expect(lane_address(lane, RES_FLAGS), 32'h0, 32'hFFFFFFFF, "RES_FLAGS after rst_n");
    end
    reg_read(PORT_STATUS, data);
    check_eq("PORT_STATUS after rst_n", data & 32'h7733, 0);
    strobe_now(1, 6);
    expect_frame_count(1, 1, "first strobe after rst_n");

    // Every reset together
    traffic_begin();
    reg_write(CONTROL, ALL_SOFT_RESETS);
    rst_n = 1'b0;
    #(1000.0);
    rst_n = 1'b1;
    wait_cycles(2);
    reg_expect(CONTROL, 32'h0, 32'hFFFFFFFF, "CONTROL after rst_n with soft resets");
    wait_port_ready(0, "all resets");
    wait_port_ready(1, "all resets");
    strobe_now(0, 6);
    strobe_now(1, 6);
    expect_frame_count(0, 1, "after all resets");
    expect_frame_count(1, 1, "after all resets");
    lane_setup(0, 1'b0, 0, 32'h0);
    job_setup(0, 100, 2, 0, 0, 0, 0);
    job_start(0, 1'b0, 1'b0);
    expect_job(0, ST_WAIT, "job after all resets");

    // Every soft reset together at the minimum length
    lane_setup(1, 1'b1, 1, 32'h0);
    job_setup(1, 9000, 2, 0, 0, 0, 0);
    job_start(1, 1'b0, 1'b0);
    irq_clear(32'hFFFFFFFF);
    control_pulse(ALL_SOFT_RESETS, 32'h0);
    expect_job(0, ST_RESET, "all soft resets, lane 0");
    expect_job(1, ST_RESET, "all soft resets, lane 1");
    wait_port_ready(0, "all soft resets");
    wait_port_ready(1, "all soft resets");
    strobe_now(0, 6);
    strobe_now(1, 6);
    expect_frame_count(0, 1, "after all soft resets");
    expect_frame_count(1, 1, "after all soft resets");
    job_start(1, 1'b0, 1'b0);
    expect_job(1, ST_WAIT, "job after all soft resets");
    mem_write(24575, 64'h0123456789ABCDEF);
    mem_read(24575, rx);
    check_eq("memory access after all resets", rx, 64'h0123456789ABCDEF);

    // Soft reset of each lane alone
    for (int lane = 0; lane < N_LANES; lane++) begin
      for (int other = 0; other < N_LANES; other++)
        lane_write(other, NCO_FREQ, 32'h10000001 * (other + 1));
      control_pulse(32'h100 << lane, 32'h0);
      for (int other = 0; other < N_LANES; other++)
        reg_expect(lane_address(other, NCO_FREQ), other == lane ? 32'h0 : 32'h10000001 * (other + 1), 32'hFFFFFFFF,
                   $sformatf("lane %0d NCO_FREQ after the soft reset of lane %0d", other, lane));
    end

    // Port released with DCLK stopped
    // Its DCLK side needs two DCLK edges to leave reset, so strobes on the
    // first two edges are not counted.
    for (int p = 0; p < 2; p++) begin
      port_pause(p);
      control_pulse(32'h1 << p, 32'h0);
      wait_cycles(20);
      reg_read(PORT_STATUS, data);
      check_eq($sformatf("port %0d in reset with DCLK stopped", p), data[p], 1);
      release_strobes(p, $sformatf("port %0d released with DCLK stopped", p));
    end

    // rst_n with both DCLKs stopped
    port_pause(0);
    port_pause(1);
    reset_chip(1000.0);
    wait_cycles(20);
    for (int p = 0; p < 2; p++)
      release_strobes(p, $sformatf("port %0d after rst_n with DCLK stopped", p));

    // PPS around the release of rst_n
    pps_at_release(-1, stamp_in_reset);
    pps_at_release(2, stamp_release);
    pps_at_release(3, stamp_later);
    check_eq("PPS_TIME of a gps_pps edge in reset, against one in the cycle after the release",
             stamp_in_reset, stamp_release);
    check_eq("PPS_TIME of a gps_pps edge one cycle after that", stamp_later, stamp_release + 1);

    // Strobes met by rst_n and by port soft resets, at the specified DCLK
    stream_begin(0, 130.2, -1);
    stream_begin(1, 130.2, -1);
    wait_sample(0, 20);
    wait_sample(1, 20);
    for (int p = 0; p < 2; p++)
      sample_transfer_rst_n(p);
    for (int p = 0; p < 2; p++)
      sample_transfer_soft_reset(p);
  endtask

  // The core leaves reset on the second clk edge after rst_n rises, so the
  // cycle counter reads 0 until the third. A gps_pps edge while rst_n is low
  // must leave the same PPS_TIME as one between the second and third edges.
  task automatic pps_at_release(input int after, output logic [31:0] stamp);
    gps_pps = 1'b0;
    rst_n = 1'b0;
    #(1200.0);
    if (after < 0)
      gps_pps = 1'b1;
    #(200.0);
    @(posedge clk);
    #(clk_period / 2.0);
    rst_n = 1'b1;
    if (after >= 0) begin
      repeat (after)
        @(posedge clk);
      #(clk_period / 2.0);
      gps_pps = 1'b1;
    end
    #(1000.0);
    gps_pps = 1'b0;
    wait_cycles(20);
    reg_read(PPS_TIME, stamp);
    reg_expect(IRQ_STATUS, 32'h1 << IRQ_PPS, 32'hFFFFFFFF,
               after < 0 ? "IRQ_STATUS for a gps_pps edge in reset"
                         : $sformatf("IRQ_STATUS for a gps_pps edge %0d clocks after rst_n rises", after));
  endtask

  // Strobes on the first two DCLK edges and on the seventh, from a stopped DCLK
  task automatic release_strobes(input int p, input string name);
    int n;
    n = port_next[p];
    port_strobe_extra[p].push_back(n);
    port_strobe_extra[p].push_back(n + 1);
    port_strobe_extra[p].push_back(n + 6);
    port_on[p] = 1'b1;
    wait_sample(p, n + 10);
    wait_port_ready(p, name);
    expect_frame_count(p, 1, {name, ", strobes on the first two edges not counted"});
  endtask

  // ==========================================================================
  // Resets at their minimum length, placed bit by bit and cycle by cycle
  // ==========================================================================

  // Every register after the power-on reset, which this run holds for 1 us
  task automatic power_on_values();
    build_register_table();
    expect_outputs_known("after a 1 us rst_n");
    check_eq("irq after a 1 us rst_n", irq, 0);
    check_eq("frame_out after a 1 us rst_n", frame_out, 0);
    expect_reset_values("1 us rst_n");
  endtask

  // spi_cs_n high for 50 ns after a frame cut at each bit, then a full read
  task automatic cut_frames();
    logic [63:0] rx;
    logic [31:0] data;
    real         gap;
    gap = spi_gap;
    reg_write(REF_TAG, 10'h0C3);
    spi_gap = 50.0;
    for (int b = 1; b < 48; b++) begin
      spi_frame(48, {16'd0, 1'b1, 5'd0, REF_TAG, 32'h13C ^ b}, rx, b);
      reg_read(REF_TAG, data);
      check_eq($sformatf("REF_TAG after a write cut at bit %0d and 50 ns of spi_cs_n high", b), data, 10'h0C3);
    end
    for (int b = 1; b < 56; b++) begin
      spi_frame(56, {8'd0, 1'b0, 5'd0, ID, 8'd0, 32'd0}, rx, b);
      reg_read(REF_TAG, data);
      check_eq($sformatf("REF_TAG after a read cut at bit %0d and 50 ns of spi_cs_n high", b), data, 10'h0C3);
    end
    spi_gap = gap;
  endtask

  // A whole frame with rst_n low for 1 us from bit b on
  task automatic frame_with_reset(input int bits, input logic [63:0] tx, input int b);
    logic [63:0] rx;
    spi_bits_sent = 0;
    fork
      spi_frame(bits, tx, rx);
      begin
        wait (spi_bits_sent == b);
        #(spi_half / 2.0);
        rst_n = 1'b0;
        #(1000.0);
        rst_n = 1'b1;
      end
    join
    wait_cycles(4);
  endtask

  // rst_n in each SCLK cycle of a read, and in each core cycle after
  // spi_cs_n has ended a write
  task automatic spi_transfer_resets();
    for (int b = 1; b <= 56; b++) begin
      frame_with_reset(56, {8'd0, 1'b0, 5'd0, ID, 8'd0, 32'd0}, b);
      reg_expect(ID, ID_VALUE, 32'hFFFFFFFF, $sformatf("ID read after rst_n from bit %0d of a read", b));
    end
    for (int k = 0; k < 8; k++) begin
      @(posedge clk);
      fork
        reg_write(REF_TAG, 32'h1E1 ^ k);
        begin
          wait (spi_cs_n === 1'b0);
          wait (spi_cs_n === 1'b1);
          #((k + 0.5) * clk_period);
          rst_n = 1'b0;
          #(1000.0);
          rst_n = 1'b1;
        end
      join
      wait_cycles(20);
      reg_expect(REF_TAG, 32'h0, 32'hFFFFFFFF, $sformatf("REF_TAG with rst_n %0d cycles after spi_cs_n ended its write", k));
      reg_write(REF_TAG, 32'h0F0 ^ k);
      reg_expect(REF_TAG, 32'h0F0 ^ k, 32'hFFFFFFFF, $sformatf("write after rst_n %0d cycles past spi_cs_n", k));
    end
  endtask

  // Time of the rising DCLK edge of sample n of a running port
  task automatic dclk_rise_time(input int p, input int n, output realtime at);
    wait (port_dclk[p] === 1'b0);
    wait (port_dclk[p] === 1'b1);
    at = $realtime + (n - port_next[p]) * port_period[p];
  endtask

  // rst_n of 1 us from k core cycles after the rising DCLK edge of a strobe.
  // Both ports run, so that both leave reset.
  task automatic sample_transfer_rst_n(input int p);
    logic [31:0] data;
    realtime     at;
    int          n;
    int          pulses;
    string       name;
    for (int k = 0; k < 16; k++) begin
      name = $sformatf("rst_n %0d cycles into a port %0d strobe", k, p);
      n = port_next[p] + 4;
      port_strobe_extra[p].push_back(n);
      dclk_rise_time(p, n, at);
      #(at + k * clk_period - $realtime);
      rst_n = 1'b0;
      #(1000.0);
      rst_n = 1'b1;
      pulses = frame_out_pulses;
      wait_sample(p, port_next[p] + 10);
      reg_read(PORT_STATUS, data);
      check_eq({name, ": PORT_STATUS"}, data & 32'h7733, 0);
      check_eq({name, ": frame_out pulses after the release"}, frame_out_pulses - pulses, 0);
      strobe_now(p, 6);
      expect_frame_count(p, 1, {name, ", next strobe"});
    end
  endtask

  // Port soft reset at its minimum, its first write ending from 6 core cycles
  // before to 15 after the rising DCLK edge of a strobe
  task automatic sample_transfer_soft_reset(input int p);
    logic [31:0] data;
    realtime     at;
    int          n;
    int          pulses;
    string       name;
    reg_write(FRAME_SEL, p);
    for (int k = -6; k < 16; k++) begin
      name = $sformatf("port %0d soft reset %0d cycles from a strobe", p, k);
      n = port_next[p] + 12;
      port_strobe_extra[p].push_back(n);
      dclk_rise_time(p, n, at);
      control_pulse(32'h1 << p, 32'h0, at + k * clk_period);
      pulses = frame_out_pulses;
      wait_port_ready(p, name);
      reg_read(PORT_STATUS, data);
      check_eq({name, ": frame count"}, p == 0 ? data[10:8] : data[14:12], 0);
      check_eq({name, ": overflow"}, data[4 + p], 0);
      check_eq({name, ": frame_out ended"}, frame_out, 0);
      strobe_now(p, 6);
      expect_frame_count(p, 1, {name, ", next strobe"});
      check_eq({name, ": frame_out pulses after the release"}, frame_out_pulses - pulses, 1);
    end
  endtask

  // ==========================================================================
  // Run fifo_reset: port soft reset at every FIFO pointer value
  // ==========================================================================

  // The reset is asserted 1400 + k samples after the previous release, so
  // over 20 values of k it meets each of the 16 pointer values at least once.
  task automatic test_fifo_reset();
    logic [31:0] data;
    int          strobe_sample;
    int          release_sample;
    int          pulses;
    int          words [$];
    logic [63:0] read_words [$];
    int          completed;
    int          n;
    int          grids;
    int          leads [4];
    bit          matched;

    words = '{12, 23, 47};
    read_words = '{0, 0, 0};
    leads = '{0, 0, 0, 0};
    release_sample = port_next[0];
    stream_begin(0, 48.0, -1);
    lane_setup(0, 1'b1, 0, 32'h0);
    job_setup(0, 600, 1, 0, 0, 0, 0);
    reg_write(FRAME_SEL, 32'h0);

    for (int k = 0; k < 20; k++) begin
      // Strobe among the last FIFO entries before the reset
      check(port_next[0] < release_sample + 1400 + k - 52, $sformatf("pass %0d: checks overran the reset point", k));
      wait_sample(0, release_sample + 1400 + k - 52);
      n = port_next[0] + 46;
      port_strobe_extra[0].push_back(n);
      pulses = frame_out_pulses;
      reg_write(CONTROL, 32'h1);
      check(port_next[0] > n + 2, $sformatf("pass %0d: strobe sample not before the reset", k));
      check_eq($sformatf("pass %0d: frame_out for the strobe before the reset", k), frame_out_pulses - pulses, 1);
      reg_write(CONTROL, 32'h0);
      release_sample = port_next[0];
      wait_port_ready(0, $sformatf("pass %0d", k));
      pulses = frame_out_pulses;
      reg_read(PORT_STATUS, data);
      check_eq($sformatf("pass %0d: no stale strobe after release", k), data[10:8], 0);

      // Job from a strobe after the release, once frame_out has fallen
      job_start(0, 1'b0, 1'b0);
      n = 0;
      while (frame_out === 1'b1 && n < 1100) begin
        @(posedge clk);
        n++;
      end
      strobe_sample = port_next[0] + 8;
      port_strobe_extra[0].push_back(strobe_sample);
      wait_sample(0, strobe_sample + 4 * 48);
      lane_write(0, JOB_CTRL, 32'h2);
      expect_job(0, ST_ABORT, $sformatf("pass %0d: abort", k));
      check_eq($sformatf("pass %0d: one frame_out after release", k), frame_out_pulses - pulses, 1);
      reg_read(PORT_STATUS, data);
      check_eq($sformatf("pass %0d: one strobe counted after release", k), data[10:8], 1);

      // The lane's windows run on from its enable over the samples that the
      // port's resets dropped, so the window holding the strobe starts 0 to 3
      // samples before it. Exactly one of those grids must give every word.
      foreach (words[w])
        mem_read_fast(600 + words[w], read_words[w]);
      grids = 0;
      for (int lead = 0; lead < 4; lead++) begin
        ref_lane(0, 0, 32'h0, 32'h0, 1'b1, strobe_sample - lead, 4 * 64);
        ref_job(0, 600, 1'b1, 1, 0, 0, 0, 0, 1'b0, 0, completed);
        matched = 1'b1;
        foreach (words[w])
          matched &= (read_words[w] === exp_mem[600 + words[w]]);
        if (matched) begin
          grids++;
          leads[lead]++;
        end
      end
      check(grids == 1, $sformatf("pass %0d: words after the strobe match %0d of the 4 window grids", k, grids));
    end
    $display("strobe 0, 1, 2 and 3 samples into its window in %0d, %0d, %0d and %0d passes",
             leads[0], leads[1], leads[2], leads[3]);

    // Overflow at a DCLK faster than clk
    reg_write(CONTROL, 32'h0);
    lane_write(0, LANE_CTRL, 32'h0);
    port_period[0] = 8.0;
    n = port_next[0];
    wait_sample(0, n + 200);
    port_period[0] = 48.0;
    reg_read(PORT_STATUS, data);
    check_eq("overflow bit after a fast burst", data[4], 1);
    check_eq("port 1 no overflow", data[5], 0);
    reg_read(PORT_STATUS, data);
    check_eq("overflow is sticky", data[4], 1);
    control_pulse(32'h1, 32'h0);
    wait_port_ready(0, "overflow clear");
    reg_read(PORT_STATUS, data);
    check_eq("soft reset clears overflow", data[4], 0);
  endtask

  // ==========================================================================
  // Model case
  // ==========================================================================

  string case_dir = "tests/cases/top/";

  logic [31:0] index_value [string];
  logic [63:0] vector_buffer0 [0:2399];
  logic [63:0] vector_buffer1 [0:9599];
  logic [31:0] vector_results0 [0:23];
  logic [31:0] vector_results1 [0:23];
  logic [31:0] vector_taps [0:15];

  function automatic logic [31:0] index_entry(input string key);
    if (!index_value.exists(key)) begin
      $display("CHECK FAIL: no %s in the case index", key);
      errors++;
      return 0;
    end
    return index_value[key];
  endfunction

  task automatic load_case();
    int          fd;
    string       line;
    string       key;
    logic [31:0] value;
    fd = $fopen($sformatf("%sindex.txt", case_dir), "r");
    if (fd == 0) begin
      fail({"cannot open ", case_dir, "index.txt"});
      return;
    end
    while (!$feof(fd)) begin
      void'($fgets(line, fd));
      if ($sscanf(line, "%s %h", key, value) == 2)
        index_value[key] = value;
    end
    $fclose(fd);
    for (int k = 0; k < 3; k++) begin
      $readmemh($sformatf("%srx0_%0d.hex", case_dir, k), vector_port0, 65536 * k);
      $readmemh($sformatf("%srx1_%0d.hex", case_dir, k), vector_port1, 65536 * k);
    end
    vector_count[0] = index_entry("port0.samples");
    vector_count[1] = index_entry("port1.samples");
    check(vector_count[0] <= VECTOR_SAMPLES && vector_count[1] <= VECTOR_SAMPLES, "model case streams too long");
    $readmemh($sformatf("%slane0_buffer.hex", case_dir), vector_buffer0);
    $readmemh($sformatf("%slane1_buffer.hex", case_dir), vector_buffer1);
    $readmemh($sformatf("%slane0_results.hex", case_dir), vector_results0);
    $readmemh($sformatf("%slane1_results.hex", case_dir), vector_results1);
    $readmemh($sformatf("%staps.hex", case_dir), vector_taps);
    check_eq("lane 0 buffer words", index_entry("lane0.buffer_words"), 2400);
    check_eq("lane 1 buffer words", index_entry("lane1.buffer_words"), 9600);
  endtask

  task automatic check_case_results(input int lane, input int sweep, input string name);
    logic [31:0] data;
    logic [31:0] expected;
    for (int k = 0; k < 8; k++) begin
      lane_read(lane, 5'(RES_NRSRP + k), data);
      expected = (lane == 0) ? vector_results0[8 * sweep + k] : vector_results1[8 * sweep + k];
      check_eq($sformatf("%s, lane %0d register 0x%02h", name, lane, RES_NRSRP + k), data, expected);
    end
  endtask

  task automatic check_case_buffer(input int lane, input int list [$]);
    logic [63:0] data;
    logic [63:0] expected;
    int          base;
    int          mismatches;
    base = index_entry($sformatf("lane%0d.job_base", lane));
    mismatches = 0;
    foreach (list[k]) begin
      mem_read_fast(base + list[k], data);
      expected = (lane == 0) ? vector_buffer0[list[k]] : vector_buffer1[list[k]];
      checks++;
      if (data !== expected) begin
        mismatches++;
        if (mismatches <= 8)
          fail($sformatf("model case lane %0d word %0d: read I %0d Q %0d, expected I %0d Q %0d", lane, list[k],
                         $signed(data[31:0]), $signed(data[63:32]), $signed(expected[31:0]), $signed(expected[63:32])));
        else
          errors++;
      end
    end
  endtask

  // New job on a lane while the sweep of its last pass runs. The job waits on
  // the held port and writes no word, so no word of that sweep may be late.
  // A sweep that queues is waited for first, so that the start lands while it
  // runs. The start must land before the sweep has read 512 words, or a write
  // progress loaded with bit 9 set at the start would go unseen.
  task automatic start_during_last_sweep(input int lane, input bit queued, input longint limit);
    logic [31:0] data;
    longint      start;
    start = cycle;
    if (queued)
      do
        reg_read(CORR_STATUS, data);
      while (!(data[0] && data[6:4] == 3'(lane)) && cycle - start < limit);
    job_start(lane, 1'b0, 1'b0);
    reg_read(CORR_STATUS, data);
    check(data[0] && data[6:4] == 3'(lane), $sformatf("lane %0d sweep of its last pass not running after the new start", lane));
    expect_job(lane, ST_WAIT, $sformatf("lane %0d new job during the sweep of its last pass", lane));
  endtask

  task automatic abort_new_job(input int lane);
    lane_write(lane, JOB_CTRL, 32'h2);
    expect_job(lane, ST_ABORT, $sformatf("lane %0d new job aborted", lane));
    irq_clear(32'h1 << (IRQ_ERROR + lane));
  endtask

  // ==========================================================================
  // Run workload: model case on lanes 0 and 1, tracking lanes 2 and 3
  // ==========================================================================

  // Lane 2 takes port 0 of the model case and ends its pass one output
  // after lane 0, so its sweep queues behind lane 0's and is late. With
  // equal offsets the two update queues may finish in either order and make
  // lane 0 late, which the model case does not expect. Its NCO correction
  // acts after about 37 words of pass 2 at 46 ns a sample, so only the first
  // words of its final buffer are compared.
  //
  // The DCLKs run at 46 ns unless +dclk_ns is given, and the waits and the
  // late count scale with the sample period. Only the 46 ns run prints FIGURE
  // sweep_cycles, because sign-off takes the figure from the power run first
  // and the other lanes load the memory most at 46 ns.
  task automatic test_workload();
    logic [31:0] data;
    logic [31:0] flags;
    logic [31:0] freq [N_LANES];
    logic [31:0] adjust;
    longint      at_cycle;
    longint      sweep_cycles;
    int          completed;
    int          code;
    int          passes;
    int          late_count;
    int          angle;
    int          list [$];
    int          gain_f;
    int          prefill [$];
    int          extra_base;
    int          extra_offset;
    logic [63:0] host_value;
    real         stretch;
    int          late_min;
    int          late_max;

    void'($value$plusargs("case=%s", case_dir));
    stretch = workload_dclk / 46.0;
    load_case();
    gain_f = 300;
    extra_base = 12003;
    extra_offset = 121;
    host_value = 64'h0000_2222_FFFF_1111;

    // Registers of the model case
    reg_write(REF_LEN, index_entry("ref_len"));
    reg_write(REF_TAG, index_entry("ref_tag"));
    for (int w = 0; w < 16; w++) begin
      reg_write(REF_TAPS + 10'(w), vector_taps[w]);
      ref_taps[32 * w +: 32] = vector_taps[w];
    end
    ref_length = index_entry("ref_len");
    for (int lane = 0; lane < 2; lane++) begin
      lane_write(lane, NCO_FREQ, index_entry($sformatf("lane%0d.nco_freq", lane)));
      lane_write(lane, LANE_CTRL, index_entry($sformatf("lane%0d.ctrl", lane)));
      lane_write(lane, JOB_BASE, index_entry($sformatf("lane%0d.job_base", lane)));
      lane_write(lane, JOB_PASSES, index_entry($sformatf("lane%0d.job_passes", lane)));
      lane_write(lane, JOB_OFFSET, index_entry($sformatf("lane%0d.job_offset", lane)));
      lane_write(lane, JOB_FRAMESEL, index_entry($sformatf("lane%0d.job_framesel", lane)));
      lane_write(lane, JOB_MASK, index_entry($sformatf("lane%0d.job_mask", lane)));
      lane_write(lane, CORR_LAG, index_entry($sformatf("lane%0d.corr_lag", lane)));
      lane_write(lane, CORR_SHIFT, index_entry($sformatf("lane%0d.corr_shift", lane)));
      lane_write(lane, TRACK_GAIN, index_entry($sformatf("lane%0d.track_gain", lane)));
    end

    // Tracking lane on port 0
    freq[2] = index_entry("lane0.nco_freq") + 32'h00100000;
    lane_setup(2, 1'b0, 0, freq[2]);
    job_setup(2, extra_base, 2, extra_offset, 0, 0, 0);
    lane_write(2, CORR_LAG, index_entry("lane0.corr_lag"));
    lane_write(2, CORR_SHIFT, index_entry("lane0.corr_shift"));
    lane_write(2, TRACK_GAIN, {16'(-200), 16'(gain_f)});
    for (int lane = 0; lane < N_LANES; lane++)
      lane_write(lane, RES_CLEAR, 32'h1);

    // Words that the jobs must overwrite or zero
    prefill = '{0, 1, 2399, 2400 + 3840, 2400 + 3841, 2400 + 5000, 2400 + 7679, 2400 + 7680};
    foreach (prefill[k])
      mem_write(prefill[k], 64'hA5A5_0F0F_5A5A_F0F0 ^ k);

    // Start every job before the first strobe
    lane_write(0, JOB_CTRL, index_entry("lane0.job_ctrl"));
    lane_write(1, JOB_CTRL, index_entry("lane1.job_ctrl"));
    job_start(2, 1'b0, 1'b1);
    for (int p = 0; p < 2; p++) begin
      port_reset_stream(p);
      port_vector[p] = 1'b1;
      port_period[p] = workload_dclk;
      port_hold_at[p] = vector_count[p];
    end
    port_on[0] = 1'b1;
    port_on[1] = 1'b1;

    // Host writes into lane 2's first pass
    wait_sample(0, 30000);
    mem_write(extra_base + 10, host_value);
    mem_write(extra_base + 2000, ~host_value);
    reg_expect(MEM_STATUS, 32'h0, 32'h3, "host write into an active buffer not refused");

    // Tracking sweep of lane 1 after pass 1
    wait_irq_bit(IRQ_SWEEP + 1, longint'(400000 * stretch), "lane 1 first tracking sweep", at_cycle);
    check_case_results(1, 0, "lane 1 tracking sweep after pass 1");
    irq_clear(32'h1 << (IRQ_SWEEP + 1));

    // Tracking sweeps of lanes 0 and 2 after pass 1
    wait_irq_bit(IRQ_SWEEP + 0, longint'(400000 * stretch), "lane 0 first tracking sweep", at_cycle);
    check_case_results(0, 0, "lane 0 tracking sweep after pass 1");
    wait_irq_bit(IRQ_SWEEP + 2, 20000, "lane 2 first tracking sweep", at_cycle);
    irq_clear(LANE_BITS << IRQ_SWEEP);
    lane_read(2, RES_FLAGS, flags);
    late_count = flags[17:4];
    late_min = $rtoi(14.0 / stretch);
    late_max = $rtoi($ceil(22.0 / stretch));
    check_eq("lane 2 late", flags[1], 1);
    check(late_count >= late_min && late_count <= late_max,
          $sformatf("lane 2 late count %0d, expected about one sweep of outputs (%0d to %0d) at %0.1f ns a sample",
                    late_count, late_min, late_max, workload_dclk));

    // Lane 2 read its late words from pass 2 and the host word from pass 1
    ref_lane(2, 0, freq[2], 32'h0, 1'b0, 0, 2000 + FRAME_SAMPLES + 32 * (extra_offset + late_count));
    ref_job(2, extra_base, 1'b0, 2, extra_offset, 0, 0, 0, 1'b0, 0, completed, 10, host_value);
    ref_sweep(extra_base, 2400, index_entry("lane0.corr_lag"), 0, 6, extra_offset, 2400);
    check_sweep(2, "late tracking sweep of lane 2");

    // NCO correction of lane 2
    lane_read(2, RES_ERR, data);
    angle = (cordic_angle(sw_cb_i, sw_cb_q) - cordic_angle(sw_ca_i, sw_ca_q)) & 16'hFFFF;
    check_eq("lane 2 FREQ_ERR of the first sweep", data[15:0], angle);
    check_eq("lane 2 PHASE_ERR of the first sweep", data[31:16], 0);
    adjust = 32'(($signed(data[15:0]) * gain_f) >>> 8);
    reg_expect(lane_address(2, NCO_FREQ), freq[2] + adjust, 32'hFFFFFFFF, "lane 2 NCO_FREQ after its correction");
    reg_expect(lane_address(0, NCO_FREQ), index_entry("lane0.nco_freq"), 32'hFFFFFFFF, "lane 0 NCO_FREQ with gain 0");

    // Host sweep of lane 2 while every lane folds
    wait_sample(0, 100000);
    reg_write(IRQ_ENABLE1, 32'h1 << (IRQ_SWEEP + 2));
    reg_write(CORR_CMD, 32'h1 | (2 << 4));
    at_cycle = spi_cs_rise_cycle;
    while (irq[1] !== 1'b1 && cycle - at_cycle < 10000)
      @(posedge clk);
    sweep_cycles = cycle - at_cycle;
    check(irq[1] === 1'b1, "host sweep interrupt of lane 2");
    if (workload_dclk == 46.0)
      $display("FIGURE sweep_cycles %0d", sweep_cycles);
    else
      $display("sweep of 2,400 words in %0d cycles at %0.1f ns a sample", sweep_cycles, workload_dclk);
    check(sweep_cycles <= 2500, $sformatf("2,400-word sweep took %0d cycles from CORR_CMD to its interrupt", sweep_cycles));
    reg_write(IRQ_ENABLE1, 32'h0);
    irq_clear(32'h1 << (IRQ_SWEEP + 2));

    // Lane 1 done, then a new job on it at once. Its buffer shows both passes.
    wait_irq_bit(IRQ_DONE + 1, longint'(600000 * stretch), "lane 1 job done", at_cycle);
    start_during_last_sweep(1, 1'b0, 0);
    wait_cycles(11000);
    reg_read(IRQ_STATUS, data);
    check_eq("lane 1 job error", data[IRQ_ERROR + 1], 0);
    check(data[IRQ_SWEEP + 1], "lane 1 tracking sweep after pass 2");
    check_case_results(1, 1, "lane 1 tracking sweep after pass 2");
    abort_new_job(1);

    // Lanes 0 and 2 done
    for (int lane = 0; lane < N_LANES; lane++) begin
      if (lane == 1)
        continue;
      wait_irq_bit(IRQ_DONE + lane, longint'(600000 * stretch), $sformatf("lane %0d job done", lane), at_cycle);
      job_status(lane, code, passes);
      check_eq($sformatf("lane %0d status", lane), code, ST_DONE);
      check_eq($sformatf("lane %0d passes completed", lane), passes, 2);
    end

    start_during_last_sweep(2, 1'b1, 10000);
    wait_irq_bit(IRQ_SWEEP + 2, 5000, "lane 2 tracking sweep after pass 2", at_cycle);
    lane_read(2, RES_FLAGS, flags);
    check_eq("lane 2 late count of its last sweep after a new start", flags[17:4], 0);

    wait_cycles(3000);
    reg_read(IRQ_STATUS, data);
    if (data[IRQ_SWEEP + 0])
      check_case_results(0, 1, "lane 0 tracking sweep after pass 2");
    check_eq("no job errors", data[IRQ_ERROR +: 4], 0);
    abort_new_job(2);
    irq_clear(32'hFFFFFFFF);

    // Buffers against the model
    list = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 120, 1111, 1500, 2388, 2389, 2390, 2391, 2392, 2393, 2394,
             2395, 2396, 2397, 2398, 2399};
    check_case_buffer(0, list);
    list = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 1919, 1920, 3839, 3840, 3841, 5000, 7679, 7680, 7681,
             9588, 9589, 9590, 9591, 9592, 9593, 9594, 9595, 9596, 9597, 9598, 9599};
    check_case_buffer(1, list);
    ref_lane(2, 0, freq[2], 32'h0, 1'b0, 0, 2000 + FRAME_SAMPLES + 32 * (extra_offset + 2400));
    ref_job(2, extra_base, 1'b0, 2, extra_offset, 0, 0, 0, 1'b0, 0, completed, 10, host_value);
    check_eq("model passes of lane 2", completed, 2);
    list = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11};
    check_words("lane 2 words folded before its NCO correction, host word kept and folded", extra_base, 2400, list);

    // Host sweeps after the jobs
    for (int lane = 0; lane < 2; lane++) begin
      reg_write(IRQ_ENABLE1, 32'h1 << (IRQ_SWEEP + lane));
      reg_write(CORR_CMD, 32'h1 | (lane << 4));
      at_cycle = spi_cs_rise_cycle;
      while (irq[1] !== 1'b1 && cycle - at_cycle < 12000)
        @(posedge clk);
      check(irq[1] === 1'b1, $sformatf("host sweep interrupt of lane %0d", lane));
      check_case_results(lane, 2, "host sweep after the job");
      irq_clear(32'hFFFFFFFF);
    end
  endtask

  // ==========================================================================
  // Run stream_errors: lane reset, DCLK gap, DCLK stopped, no strobes
  // ==========================================================================

  // Port 0 strobes once at sample 1000, runs without strobes and stops for
  // good at sample 6000. Port 1 strobes every frame. Lane 0 is soft reset
  // mid-pass, restarts, and loses 200 us of samples in its next pass. Every
  // check fits inside the 11 ms timeouts of lanes 1 and 2.
  task automatic test_stream_errors();
    logic [31:0] data;
    longint      start_cycle;
    longint      strobe_cycle;
    longint      at_cycle;
    bit          seen;

    lane_setup(0, 1'b0, 1, 32'h00123456);
    lane_setup(1, 1'b0, 0, 32'h0);
    lane_setup(2, 1'b1, 0, 32'h00400000);
    job_setup(0, 0, 4, 0, 0, 0, 0);
    job_start(0, 1'b0, 1'b0);
    job_setup(1, 2400, 4, 0, 0, 0, 0);
    job_setup(2, 4800, 4, 0, 0, 0, 0);
    job_start(2, 1'b0, 1'b0);
    port_reset_stream(0);
    port_strobe_extra[0].push_back(1000);
    port_hold_at[0] = 6000;
    port_noise[0] = 1'b1;
    port_period[0] = 46.0;
    port_on[0] = 1'b1;
    stream_begin(1, 46.0, 1000);

    // Job on a stream whose strobes stop
    wait_sample(0, 1001);
    strobe_cycle = cycle;
    wait_sample(0, 1200);
    job_start(1, 1'b0, 1'b0);
    start_cycle = spi_cs_rise_cycle;
    expect_job(1, ST_WAIT, "job started after the last strobe");
    expect_job(2, ST_RUN, "job on the stream that stops, mid-pass");

    // Lane soft reset mid-pass
    wait_sample(1, 5000);
    expect_job(0, ST_RUN, "lane 0 job mid-pass");
    irq_clear(32'hFFFFFFFF);
    control_pulse(32'h1 << 8, 32'h0);
    expect_job(0, ST_RESET, "lane 0 soft reset mid-pass");
    reg_expect(IRQ_STATUS, 32'h1 << IRQ_ERROR, 32'hFFFFFFFF, "lane 0 error interrupt");
    expect_job(2, ST_RUN, "lane 2 after lane 0 reset");
    reg_expect(lane_address(0, LANE_CTRL), 32'h0, 32'hFFFFFFFF, "LANE_CTRL of lane 0 after its soft reset");
    reg_expect(lane_address(0, NCO_FREQ), 32'h0, 32'hFFFFFFFF, "NCO_FREQ of lane 0 after its soft reset");
    lane_setup(0, 1'b0, 1, 32'h00123456);
    job_start(0, 1'b0, 1'b0);
    expect_job(0, ST_WAIT, "new job on the released region of lane 0");
    irq_clear(32'hFFFFFFFF);

    // DCLK stopped for 200 us mid-pass, its samples lost
    wait_sample(1, 1000 + FRAME_SAMPLES + 1000);
    expect_job(0, ST_RUN, "restarted job on the next strobe");
    wait_sample(1, 100000);
    port_gap[1] = 1'b1;
    #(200000.0);
    port_gap[1] = 1'b0;
    wait_sample(1, 1000 + 2 * FRAME_SAMPLES + 1);
    wait_irq_bit(IRQ_ERROR + 0, 20000, "error after the DCLK gap", at_cycle);
    expect_job(0, ST_COUNT, "lane 0 job after the DCLK gap");
    job_start(0, 1'b0, 1'b0);
    expect_job(0, ST_WAIT, "new job on the region after the count error");
    lane_write(0, JOB_CTRL, 32'h2);
    port_on[1] = 1'b0;
    irq_clear(32'hFFFFFFFF);

    // Timeouts of the stopped stream and of the job without strobes
    while (cycle < strobe_cycle + TIMEOUT_CYCLES - 1000)
      @(posedge clk);
    expect_job(2, ST_RUN, "stopped stream before 11 ms");
    expect_job(1, ST_WAIT, "job without strobes before 11 ms");
    wait_irq(IRQ_ERROR + 2, 20000, seen, at_cycle);
    check(seen, "timeout interrupt of lane 2");
    check(at_cycle - strobe_cycle >= TIMEOUT_CYCLES && at_cycle - strobe_cycle <= TIMEOUT_CYCLES + 200,
          $sformatf("lane 2 timeout %0d cycles after the last strobe, expected %0d", at_cycle - strobe_cycle, TIMEOUT_CYCLES));
    wait_irq(IRQ_ERROR + 1, 20000, seen, at_cycle);
    check(seen, "timeout interrupt of lane 1");
    check(at_cycle - start_cycle >= TIMEOUT_CYCLES && at_cycle - start_cycle <= TIMEOUT_CYCLES + 64,
          $sformatf("lane 1 timeout %0d cycles after the start, expected %0d", at_cycle - start_cycle, TIMEOUT_CYCLES));
    expect_job(1, ST_TIMEOUT, "job without strobes");
    expect_job(2, ST_TIMEOUT, "running job with DCLK stopped");
    reg_expect(IRQ_STATUS, 32'h6 << IRQ_ERROR, 32'hFFFFFFFF, "error interrupts of lanes 1 and 2");

    // Regions released
    job_start(1, 1'b0, 1'b0);
    expect_job(1, ST_WAIT, "new job after the timeout of lane 1");
    job_start(2, 1'b0, 1'b0);
    expect_job(2, ST_WAIT, "new job after the timeout of lane 2");
  endtask

  // ==========================================================================
  // Run measure: frame selection, detection then measurement with offset
  // ==========================================================================

  // Port 0 sends four short frames, so lanes 0 and 1 start before strobe 4
  // and must skip it. On port 1 lane 2 detects from strobe 0 until it is
  // aborted, then measures the same buffer from strobe 1 with an offset of
  // 120 samples. Strobe 1 may come early because no job is left to check
  // the spacing from strobe 0.
  //
  // Lane 0's job tracks. A host sweep of lane 1 starts just before its only
  // pass ends, so the sweep of that pass queues, and lane 0 takes a new
  // NB-IoT job with another buffer, offset and CORR_SHIFT while it waits.
  // The queued sweep must still report on the finished job, late, with no
  // word written by the new job and no NCO correction.
  int quick_strobes [4] = '{0, 300, 600, 900};

  task automatic test_measure();
    logic [31:0] data;
    int          completed;
    int          code;
    int          list [$];
    longint      at_cycle;
    logic [31:0] freq [N_LANES];
    int          angle;

    // NCO held at 0 so that these checks stand apart from the NCO, which the
    // workload covers. Lane 0's gains would show a correction in NCO_FREQ.
    load_reference(96, 10'h2F0, 5);
    for (int lane = 0; lane < N_LANES; lane++)
      freq[lane] = 32'h0;
    lane_setup(0, 1'b1, 0, freq[0]);
    job_setup(0, 0, 1, 0, 1, 1, 0);
    lane_write(0, CORR_LAG, 4321);
    lane_write(0, CORR_SHIFT, 32'h602);
    lane_write(0, TRACK_GAIN, {16'd256, 16'd1024});
    lane_write(0, TRACK_GAIN2, 32'd55);
    lane_setup(1, 1'b1, 0, freq[1]);
    job_setup(1, 9600, 1, 0, 2, 5, 0);
    lane_setup(2, 1'b0, 1, freq[2]);
    job_setup(2, 19200, 1, 0, 0, 0, 0);
    job_start(2, 1'b0, 1'b0);
    lane_write(2, CORR_LAG, 2390);
    lane_write(2, CORR_SHIFT, 32'h601);

    port_reset_stream(0);
    foreach (quick_strobes[k])
      port_strobe_extra[0].push_back(quick_strobes[k]);
    port_hold_at[0] = 1000;
    port_noise[0] = 1'b1;
    port_period[0] = 46.0;
    port_frames(0, 1200);
    port_on[0] = 1'b1;
    port_reset_stream(1);
    port_strobe_extra[1].push_back(0);
    port_hold_at[1] = 11000;
    port_noise[1] = 1'b1;
    port_period[1] = 46.0;
    port_frames(1, 12000);
    port_on[1] = 1'b1;
    wait_held(0);
    job_start(0, 1'b0, 1'b1);
    job_start(1, 1'b0, 1'b0);
    expect_job(0, ST_WAIT, "period 2 job");
    expect_job(1, ST_WAIT, "period 8 job");
    port_hold_at[0] = -1;

    // Detection, then measurement on the same buffer
    wait_held(1);
    expect_job(2, ST_RUN, "detection job");
    lane_write(2, JOB_CTRL, 32'h2);
    ref_lane(2, 1, freq[2], 32'h0, 1'b0, 0, 11000);
    ref_job(2, 19200, 1'b0, 1, 0, 0, 0, 0, 1'b0, 0, completed);
    list = '{0, 1, 239, 240, 300};
    check_words("detection words", 19200, 2400, list);
    expect_job(2, ST_ABORT, "detection job aborted");
    job_setup(2, 19200, 1, 120, 0, 0, 10'h201);
    job_start(2, 1'b1, 1'b0);
    expect_job(2, ST_WAIT, "measurement job on the detection buffer");
    port_hold_at[1] = -1;

    // Measurement with offset: unmasked words zero, word 0 at the offset
    wait_irq_bit(IRQ_DONE + 2, 500000, "measurement job done", at_cycle);
    expect_job(2, ST_DONE, "measurement job");
    ref_lane(2, 1, freq[2], 32'h0, 1'b0, 0, 12000 + 32 * (120 + 2400));
    ref_job(2, 19200, 1'b0, 1, 120, 0, 0, 10'h201, 1'b1, 1, completed);
    list = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 239, 240, 241, 300, 1000, 2159, 2160, 2161, 2399};
    check_words("measurement pass over the detection buffer, offset 120", 19200, 2400, list);
    irq_clear(32'hFFFFFFFF);
    reg_write(IRQ_ENABLE1, 32'h1 << (IRQ_SWEEP + 2));
    reg_write(CORR_CMD, 32'h1 | (2 << 4));
    at_cycle = spi_cs_rise_cycle;
    while (irq[1] !== 1'b1 && cycle - at_cycle < 4000)
      @(posedge clk);
    check(irq[1] === 1'b1, "host sweep of the measurement buffer");
    reg_write(IRQ_ENABLE1, 32'h0);
    ref_sweep(19200, 2400, 2390, 1, 6, 120, 2400);
    check_sweep(2, "measurement buffer sweep");

    // Host sweep of lane 1 about 100 samples before lane 0's pass ends
    wait_sample(0, 1200 + FRAME_SAMPLES + 38400 - 150);
    reg_write(CORR_CMD, 32'h1 | (1 << 4));

    // Strobe 4 skipped, strobe 5 folded
    wait_irq_bit(IRQ_DONE + 0, 20000, "period 2 job done", at_cycle);
    expect_job(0, ST_DONE, "period 2 phase 1 job");

    // New job on lane 0 while the sweep of its last pass is queued
    lane_write(0, LANE_CTRL, 32'h0);
    lane_write(0, LANE_CTRL, 32'h1);
    lane_write(0, CORR_SHIFT, 32'hA01);
    job_setup(0, 20000, 1, 1234, 0, 0, 0);
    job_start(0, 1'b0, 1'b1);
    expect_job(0, ST_WAIT, "new NB-IoT job on lane 0 after its tracking job");
    reg_read(CORR_STATUS, data);
    check(data[0] && data[6:4] == 3'd1, $sformatf("host sweep of lane 1 not running at the new start (CORR_STATUS 0x%0h)", data));
    reg_read(IRQ_STATUS, data);
    check_eq("lane 0 sweep done before the new start", data[IRQ_SWEEP + 0], 0);

    // The queued sweep reports on the finished job
    wait_irq_bit(IRQ_SWEEP + 0, 25000, "sweep of lane 0's last pass after a new start", at_cycle);
    ref_lane(0, 0, freq[0], 32'h0, 1'b1, 0, 1200 + FRAME_SAMPLES + 38400);
    ref_job(0, 0, 1'b1, 1, 0, 1, 1, 0, 1'b0, 4, completed);
    ref_sweep(0, 9600, 4321, 2, 6, 0, 19200);
    check_sweep(0, "last-pass sweep of lane 0 after a new start");
    angle = (cordic_angle(sw_cb_i, sw_cb_q) - cordic_angle(sw_ca_i, sw_ca_q)) & 16'hFFFF;
    check(angle != 0, "lane 0 FREQ_ERR of 0 would hide a correction");
    reg_expect(lane_address(0, RES_ERR), angle, 32'hFFFFFFFF, "lane 0 errors of its last-pass sweep");
    reg_expect(lane_address(0, RES_FLAGS), 32'h3, 32'h0003FFF3, "lane 0 last-pass sweep late with no word written");
    reg_expect(lane_address(0, NCO_FREQ), freq[0], 32'hFFFFFFFF, "lane 0 NCO_FREQ after its last-pass sweep");
    expect_job(0, ST_WAIT, "new job on lane 0 after the sweep of the old one");
    lane_write(0, JOB_CTRL, 32'h2);
    expect_job(0, ST_ABORT, "new job on lane 0 aborted");

    wait_irq_bit(IRQ_DONE + 1, 20000, "period 8 job done", at_cycle);
    expect_job(1, ST_DONE, "period 8 phase 5 job");
    list = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 4321, 9599};
    check_words("period 2 phase 1 folds frame 5, not 4", 0, 9600, list);
    ref_lane(1, 0, freq[1], 32'h0, 1'b1, 0, 1200 + FRAME_SAMPLES + 38400);
    ref_job(1, 9600, 1'b1, 1, 0, 2, 5, 0, 1'b0, 4, completed);
    check_words("period 8 phase 5 folds frame 5, not 4", 9600, 9600, list);

    strobes_in_windows();
  endtask

  // Constant streams from a lane's first sample, with the first strobe 1 sample
  // into an LTE-M window (lane 0) and 12 samples into an NB-IoT window (lane 2).
  // One-pass detection jobs from that strobe must read the level in every word.
  task automatic strobes_in_windows();
    int          lane_of [2] = '{0, 2};
    int          base_of [2] = '{0, 19200};
    int          strobe_of [2] = '{381, 396};
    int          level [2][2];
    logic [63:0] data;
    int          off_level;

    for (int p = 0; p < 2; p++) begin
      port_pause(p);
      lane_write(lane_of[p], LANE_CTRL, 32'h0);
    end
    port_level[0] = {12'(804), 12'(0)};
    port_level[1] = {12'(634), 12'(-1500)};
    for (int p = 0; p < 2; p++) begin
      for (int part = 0; part < 2; part++)
        level[p][part] = (sign12(port_level[p][12 * (1 - part) +: 12]) * 2047) >>> 11;
      lane_setup(lane_of[p], p == 0, p, 32'h0);
      job_setup(lane_of[p], base_of[p], 1, 0, 0, 0, 0);
      job_start(lane_of[p], 1'b0, 1'b0);
      expect_job(lane_of[p], ST_WAIT, $sformatf("lane %0d job before its strobe", lane_of[p]));
      port_reset_stream(p);
      port_noise[p] = 1'b0;
      port_frames(p, strobe_of[p]);
    end
    port_on[0] = 1'b1;
    port_on[1] = 1'b1;

    wait_sample(1, strobe_of[1] + 32 * 40);
    for (int p = 0; p < 2; p++) begin
      off_level = 0;
      for (int w = 0; w < 16; w++) begin
        mem_read_fast(base_of[p] + w, data);
        checks++;
        if ($signed(data[31:0]) != level[p][0] || $signed(data[63:32]) != level[p][1]) begin
          off_level++;
          if (off_level <= 4)
            fail($sformatf("lane %0d word %0d after a strobe inside a window: I %0d Q %0d, expected I %0d Q %0d",
                           lane_of[p], w, $signed(data[31:0]), $signed(data[63:32]), level[p][0], level[p][1]));
          else
            errors++;
        end
      end
      lane_write(lane_of[p], JOB_CTRL, 32'h2);
      expect_job(lane_of[p], ST_ABORT, $sformatf("lane %0d job after its words", lane_of[p]));
    end
  endtask

  // ==========================================================================
  // Run bist: job refusals, then March C- over every bank
  // ==========================================================================

  // lane, base, passes, offset, expected code
  int range_cases [10][5] = '{
    '{0, 22177, 1, 0, ST_RANGE},
    '{0, 22176, 1024, 2399, ST_WAIT},
    '{0, 0, 0, 0, ST_RANGE},
    '{0, 0, 1025, 0, ST_RANGE},
    '{0, 0, 1, 2400, ST_RANGE},
    '{2, 14977, 1, 0, ST_RANGE},
    '{2, 14976, 1, 19199, ST_WAIT},
    '{2, 0, 1, 19200, ST_RANGE},
    '{2, 32767, 1, 0, ST_RANGE},
    '{0, 24575, 1, 0, ST_RANGE}
  };
  int overlap_cases [3] = '{0, 4000, 14976};

  task automatic test_bist();
    logic [31:0] data;
    logic [63:0] word;
    longint      at_cycle;
    int          list [$];

    lane_setup(0, 1'b0, 0, 32'h0);
    lane_setup(1, 1'b1, 1, 32'h0);
    lane_setup(2, 1'b1, 0, 32'h0);

    // Range
    foreach (range_cases[k]) begin
      job_setup(range_cases[k][0], range_cases[k][1], range_cases[k][2], range_cases[k][3], 0, 0, 0);
      job_start(range_cases[k][0], 1'b0, 1'b0);
      expect_job(range_cases[k][0], range_cases[k][4], $sformatf("range case %0d", k));
      if (range_cases[k][4] == ST_WAIT) begin
        lane_write(range_cases[k][0], JOB_CTRL, 32'h2);
        expect_job(range_cases[k][0], ST_ABORT, $sformatf("abort after range case %0d", k));
      end
    end

    // Overlap with waiting jobs
    job_setup(0, 1000, 1024, 0, 0, 0, 0);
    job_start(0, 1'b0, 1'b0);
    job_setup(1, 5800, 1024, 0, 0, 0, 0);
    job_start(1, 1'b0, 1'b0);
    foreach (overlap_cases[k]) begin
      job_setup(2, overlap_cases[k], 1, 0, 0, 0, 0);
      job_start(2, 1'b0, 1'b0);
      expect_job(2, ST_OVERLAP, $sformatf("LTE-M job at %0d overlaps", overlap_cases[k]));
    end
    lane_write(2, LANE_CTRL, 32'h1);
    job_setup(2, 3399, 1, 0, 0, 0, 0);
    job_start(2, 1'b0, 1'b0);
    expect_job(2, ST_OVERLAP, "NB-IoT job on the last word of lane 0");
    job_setup(2, 15399, 1, 0, 0, 0, 0);
    job_start(2, 1'b0, 1'b0);
    expect_job(2, ST_OVERLAP, "NB-IoT job on the last word of lane 1");
    job_setup(2, 15400, 1, 0, 0, 0, 0);
    job_start(2, 1'b0, 1'b0);
    expect_job(2, ST_WAIT, "NB-IoT job on the word after lane 1");
    lane_write(2, JOB_CTRL, 32'h2);

    // Busy keeps the region
    job_start(0, 1'b0, 1'b0);
    expect_refused(0, ST_WAIT, 1'b1, "start while the lane job waits");
    job_setup(2, 0, 1, 0, 0, 0, 0);
    job_start(2, 1'b0, 1'b0);
    expect_job(2, ST_OVERLAP, "region of the busy lane still held");

    // BIST refused while jobs run, abort releases regions
    reg_write(BIST_CTRL, 32'h1);
    reg_expect(BIST_STATUS, 32'h4, 32'h7, "BIST refused while a job is active");
    lane_write(0, JOB_CTRL, 32'h2);
    expect_refused(0, ST_ABORT, 1'b1, "abort after the refusal");
    job_start(2, 1'b0, 1'b0);
    expect_job(2, ST_WAIT, "job on the aborted region");
    for (int lane = 1; lane < N_LANES; lane++)
      lane_write(lane, JOB_CTRL, 32'h2);

    // March C-
    list = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12345, 24575};
    foreach (list[k])
      mem_write(list[k], {mix32(k), mix32(k + 100)});
    irq_clear(32'hFFFFFFFF);
    reg_write(BIST_CTRL, 32'h1);
    reg_expect(BIST_STATUS, 32'h1, 32'h7, "BIST busy");
    job_setup(1, 0, 1, 0, 0, 0, 0);
    job_start(1, 1'b0, 1'b0);
    expect_refused(1, ST_BUSY, 1'b0, "job start while the BIST runs");
    job_setup(0, 12000, 1, 0, 0, 0, 0);
    job_start(0, 1'b0, 1'b0);
    expect_refused(0, ST_BUSY, 1'b1, "job start while the BIST runs, bit 4 set");
    reg_expect(BIST_STATUS, 32'h1, 32'h7, "BIST still busy after the refusals");
    reg_write(MEM_ADDR, 5);
    reg_write(MEM_CMD, 32'h1);
    reg_expect(MEM_STATUS, 32'h1, 32'h3, "memory read waits for the BIST");
    reg_write(IRQ_ENABLE1, 32'h1 << IRQ_BIST);
    at_cycle = cycle;
    while (irq[1] !== 1'b1 && cycle - at_cycle < 900000)
      @(posedge clk);
    check(irq[1] === 1'b1, "BIST done interrupt");
    $display("BIST done %0d cycles after the status read", cycle - at_cycle);
    reg_expect(BIST_STATUS, 32'h2, 32'h0FFF0007, "BIST done with no failing bank");
    wait_cycles(100);
    reg_expect(MEM_STATUS, 32'h0, 32'h3, "waiting memory read done after the BIST");
    reg_expect(MEM_RDATA_LO, 32'h0, 32'hFFFFFFFF, "waiting memory read returns the BIST's zero");
    reg_expect(IRQ_STATUS, 32'h3 << IRQ_BIST, 32'hFFFFFFFF, "BIST and memory done interrupts");
    foreach (list[k]) begin
      mem_read_fast(list[k], word);
      check_eq($sformatf("word %0d after March C-", list[k]), word, 64'h0);
    end
    job_setup(2, 12000, 1, 0, 0, 0, 0);
    job_start(2, 1'b0, 1'b0);
    expect_job(2, ST_WAIT, "job after BIST");
    expect_refused(0, ST_BUSY, 1'b1, "lane 0 after the BIST");
  endtask

  // ==========================================================================
  // Run refusals: JOB_STATUS bit 4 of starts refused on busy and idle lanes
  // ==========================================================================

  // Lanes 0 and 1 fold one LTE-M half-frame of port 0, whose strobes start
  // at sample 1000, so that their jobs end 1.8 ms after the strobe. Lane 2
  // holds a job that waits on the quiet port 1 and must not change while the
  // other lanes are refused. Port 0 keeps running after the jobs end, and its
  // next strobe comes after the last check.
  task automatic test_refusals();
    longint at_cycle;

    lane_setup(0, 1'b1, 0, 32'h0);
    lane_setup(1, 1'b1, 0, 32'h0);
    lane_setup(2, 1'b0, 1, 32'h0);

    // Idle lane with bit 4 clear
    job_setup(2, 19200, 0, 0, 0, 0, 0);
    job_start(2, 1'b0, 1'b0);
    expect_refused(2, ST_RANGE, 1'b0, "range refusal on an idle lane");

    // Refused while waiting, then accepted on another lane
    job_setup(0, 0, 1, 0, 0, 0, 0);
    job_start(0, 1'b0, 1'b0);
    job_setup(1, 9600, 1, 0, 0, 0, 0);
    job_start(1, 1'b0, 1'b0);
    expect_refused(0, ST_WAIT, 1'b0, "lane 0 job started");
    expect_refused(1, ST_WAIT, 1'b0, "lane 1 job started");
    job_start(0, 1'b0, 1'b0);
    expect_refused(0, ST_WAIT, 1'b1, "lane 0 start refused while its job waits");
    expect_refused(1, ST_WAIT, 1'b0, "lane 1 after the refusal on lane 0");
    expect_refused(2, ST_RANGE, 1'b0, "lane 2 after the refusal on lane 0");
    job_setup(2, 19200, 1, 0, 0, 0, 0);
    job_start(2, 1'b0, 1'b0);
    expect_refused(2, ST_WAIT, 1'b0, "lane 2 start accepted after the refusal on lane 0");
    expect_refused(0, ST_WAIT, 1'b1, "lane 0 after the start on lane 2");

    // Refused while running
    stream_begin(0, 46.0, 1000);
    wait_sample(0, 4000);
    expect_refused(0, ST_RUN, 1'b1, "lane 0 job running after its refusal");
    expect_refused(1, ST_RUN, 1'b0, "lane 1 job running");
    job_start(1, 1'b0, 1'b0);
    expect_refused(1, ST_RUN, 1'b1, "lane 1 start refused while its job runs");
    expect_refused(0, ST_RUN, 1'b1, "lane 0 after the refusal on lane 1");
    expect_refused(2, ST_WAIT, 1'b0, "lane 2 after the refusal on lane 1");
    job_start(0, 1'b0, 1'b0);
    expect_refused(0, ST_RUN, 1'b1, "lane 0 start refused again while its job runs");
    expect_refused(1, ST_RUN, 1'b1, "lane 1 after the second refusal on lane 0");
    reg_expect(IRQ_STATUS, 32'h0, 32'hFFFFFFFF, "no interrupt from refused starts");

    // Refused jobs still end with DONE
    wait_irq_bit(IRQ_DONE + 0, 200000, "lane 0 job done", at_cycle);
    wait_irq_bit(IRQ_DONE + 1, 20000, "lane 1 job done", at_cycle);
    expect_refused(0, ST_DONE, 1'b1, "lane 0 job done after its refusals");
    expect_refused(1, ST_DONE, 1'b1, "lane 1 job done after its refusal");
    reg_expect(lane_address(0, JOB_STATUS), 32'h1 << 16, 32'h03FF0000, "lane 0 passes completed");
    reg_expect(lane_address(1, JOB_STATUS), 32'h1 << 16, 32'h03FF0000, "lane 1 passes completed");
    expect_refused(2, ST_WAIT, 1'b0, "lane 2 after the jobs of lanes 0 and 1");
    irq_clear(32'hFFFFFFFF);

    // Idle lane with bit 4 set by the earlier job
    job_setup(0, 0, 0, 0, 0, 0, 0);
    job_start(0, 1'b0, 1'b0);
    expect_refused(0, ST_RANGE, 1'b1, "range refusal on an idle lane with bit 4 set");
    expect_refused(1, ST_DONE, 1'b1, "lane 1 after the range refusal on lane 0");
    reg_expect(IRQ_STATUS, 32'h0, 32'hFFFFFFFF, "no interrupt from a refusal on an idle lane");

    // Next accepted start clears bit 4
    job_setup(0, 0, 1, 0, 0, 0, 0);
    job_start(0, 1'b0, 1'b0);
    expect_refused(0, ST_WAIT, 1'b0, "lane 0 start accepted after refusals");
    expect_refused(1, ST_DONE, 1'b1, "lane 1 after the start on lane 0");

    // Lane soft reset keeps bit 4
    job_start(0, 1'b0, 1'b0);
    expect_refused(0, ST_WAIT, 1'b1, "lane 0 start refused before its soft reset");
    control_pulse(32'h1 << 8, 32'h0);
    expect_refused(0, ST_RESET, 1'b1, "lane 0 soft reset after a refusal");
    expect_refused(2, ST_WAIT, 1'b0, "lane 2 after the soft reset of lane 0");

    // Port soft reset keeps bit 4
    job_start(1, 1'b0, 1'b0);
    expect_refused(1, ST_WAIT, 1'b0, "lane 1 start accepted after its refused job");
    job_start(1, 1'b0, 1'b0);
    expect_refused(1, ST_WAIT, 1'b1, "lane 1 start refused before the port soft reset");
    control_pulse(32'h1, 32'h0);
    expect_refused(1, ST_RESET, 1'b1, "lane 1 after the soft reset of port 0");
    expect_refused(2, ST_WAIT, 1'b0, "lane 2 after the soft reset of port 0");

    // Start while the lane is held in soft reset
    irq_clear(32'hFFFFFFFF);
    job_setup(0, 0, 0, 0, 0, 0, 0);
    job_start(0, 1'b0, 1'b0);
    expect_refused(0, ST_RANGE, 1'b1, "lane 0 range refusal before its held soft reset");
    job_setup(0, 0, 1, 0, 0, 0, 0);
    reg_write(CONTROL, 32'h1 << 8);
    expect_refused(0, ST_RANGE, 1'b1, "lane 0 idle and held in soft reset");
    reg_expect(IRQ_STATUS, 32'h0, 32'hFFFFFFFF, "no interrupt from the soft reset of an idle lane");
    job_start(0, 1'b0, 1'b0);
    expect_refused(0, ST_RESET, 1'b0, "lane 0 start while held in soft reset");
    reg_expect(IRQ_STATUS, 32'h1 << (IRQ_ERROR + 0), 32'hFFFFFFFF,
               "start while held in soft reset raises the lane 0 error interrupt only");
    reg_expect(lane_address(0, JOB_STATUS), 32'h0, 32'h03FF0000, "lane 0 passes after the start in soft reset");
    expect_refused(2, ST_WAIT, 1'b0, "lane 2 after the start on the held lane 0");
    reg_write(CONTROL, 32'h0);
    irq_clear(32'hFFFFFFFF);
    lane_setup(0, 1'b1, 0, 32'h0);
    job_start(0, 1'b0, 1'b0);
    expect_refused(0, ST_WAIT, 1'b0, "lane 0 start after its soft reset is released");

    // rst_n clears bit 4
    reset_chip(1200.0);
    for (int lane = 0; lane < N_LANES; lane++)
      reg_expect(lane_address(lane, JOB_STATUS), 32'h0, 32'hFFFFFFFF, $sformatf("lane %0d JOB_STATUS after rst_n", lane));
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    errors = 0;
    checks = 0;
    seed = 1;
    watchdog_cycles = 0;
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "registers";
    void'($urandom(seed));

    // Pins idle
    // rst_n starts high and spi_cs_n low for 1 ps, so that both asynchronous
    // resets see an edge also when a random start has left them asserted.
    // rst_n is then high again until the first reset, so that the reset
    // synchronizers release and their outputs fall with it. A lane reset that
    // starts low has no edge otherwise, and NCO_FREQ on its gated clock keeps
    // its random start.
    rst_n = 1'b1;
    gps_pps = 1'b0;
    spi_sclk = 1'b0;
    spi_cs_n = 1'b0;
    spi_mosi = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 2'b00;
    #(0.001);
    rst_n = 1'b0;
    #(0.001);
    spi_cs_n = 1'b1;
    rst_n = 1'b1;
    scan_watch = 1'b1;

    // Ports run zeros at 130.2 ns during reset
    for (int p = 0; p < 2; p++) begin
      port_on[p] = 1'b1;
      port_gap[p] = 1'b0;
      port_vector[p] = 1'b0;
      port_noise[p] = 1'b0;
      port_level[p] = 24'd0;
      port_period[p] = 130.2;
      port_next[p] = 0;
      port_hold_at[p] = -1;
      port_strobe_every[p] = 0;
      port_tone[p] = 3 + 4 * p;
      port_seed[p] = mix32(seed * 2 + p);
    end
    fork
      port_process(0);
      port_process(1);
    join_none

    // Workload DCLK period
    workload_dclk = 46.0;
    void'($value$plusargs("dclk_ns=%f", workload_dclk));

    case (test_name)
      "workload":      watchdog_cycles = longint'(1_200_000 * workload_dclk / 46.0);
      "resets":        watchdog_cycles = 500_000;
      "fifo_reset":    watchdog_cycles = 300_000;
      "measure":       watchdog_cycles = 700_000;
      "stream_errors": watchdog_cycles = 1_100_000;
      "bist":          watchdog_cycles = 600_000;
      "refusals":      watchdog_cycles = 300_000;
      default:         watchdog_cycles = 400_000;
    endcase

    $display("run %s, seed %0d, clk %0.3f ns", test_name, seed, clk_period);
    #(100.0);
    reset_chip(test_name == "resets" ? 1000.0 : 1200.0);
    wait_cycles(50);
    if (test_name != "registers" && test_name != "xstate") begin
      port_pause(0);
      port_pause(1);
    end

    case (test_name)
      "registers":     test_registers();
      "xstate":        test_xstate();
      "spi_timing":    test_spi_timing();
      "resets":        test_resets();
      "fifo_reset":    test_fifo_reset();
      "measure":       test_measure();
      "stream_errors": test_stream_errors();
      "bist":          test_bist();
      "refusals":      test_refusals();
      "workload":      test_workload();
      default:         fail({"unknown run ", test_name});
    endcase
    finish_bench();
  end

endmodule
