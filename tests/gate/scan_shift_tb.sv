// ============================================================================
// scan_shift_tb.sv
// Scan shift through both chains of the chip netlist
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam realtime PERIOD = 40ns;
  localparam int      CHAINS = 2;
  localparam int      KEY    = 64;
  localparam int      MARGIN = 512;

  // ==========================================================================
  // Chip
  // ==========================================================================

  logic              clk = 1'b0;
  logic              rst_n = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  wire               spi_miso;
  wire  [1:0]        irq;
  wire               frame_out;

  // The sample pins change in every shift cycle, which must not disturb
  // the chains
  logic [11:0]       rx0_data = '0;
  logic [11:0]       rx1_data = '0;
  logic              rx0_frame = 1'b0;
  logic              rx1_frame = 1'b0;

  scn_chip dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .gps_pps   (1'b0),
    .rx0_dclk  (1'b0),
    .rx0_data  (rx0_data),
    .rx0_frame (rx0_frame),
    .rx1_dclk  (1'b0),
    .rx1_data  (rx1_data),
    .rx1_frame (rx1_frame),
    .spi_sclk  (1'b0),
    .spi_cs_n  (1'b1),
    .spi_mosi  (1'b0),
    .spi_miso  (spi_miso),
    .irq       (irq),
    .frame_out (frame_out),
    .test_mode (1'b1),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  always #(PERIOD / 2) clk = ~clk;

  // ==========================================================================
  // Chain reports
  // ==========================================================================

  // Line format: chains N flops F lengths L1 .. LN
  function automatic void read_report(input string path, output int lengths[$]);
    int file;
    int chains;
    int flops;
    int length;
    lengths.delete();
    file = $fopen(path, "r");
    if (file == 0)
      finish_fail($sformatf("cannot read the chain report %s", path));
    if ($fscanf(file, "chains %d flops %d lengths", chains, flops) != 2)
      finish_fail($sformatf("no chain line in %s", path));
    repeat (chains) begin
      if ($fscanf(file, " %d", length) != 1)
        finish_fail($sformatf("fewer than %0d lengths in %s", chains, path));
      lengths.push_back(length);
    end
    $fclose(file);
  endfunction

  function automatic void finish_fail(input string message);
    $display("SCAN FAIL: %s", message);
    $fatal(1, "scan shift check failed");
  endfunction

  // ==========================================================================
  // Streams
  // ==========================================================================

  int   cycles;
  int   cycle;
  bit   pattern [CHAINS][];
  logic observed [CHAINS][];
  event strobe;
  event analyse;

  // Lane probes register themselves at time zero and report here
  int   lanes;
  int   lanes_in_chain [CHAINS];
  int   lane_faults;

  // First lag at which the stream shows the chain's pattern to its end, or
  // -1. A 64-bit key finds the candidates and the whole tail is compared.
  function automatic int find_lag(input int chain, input logic stream[]);
    logic [KEY-1:0] key;
    logic [KEY-1:0] window;
    int             lag;
    bit             whole;
    for (int k = 0; k < KEY; k++)
      key[KEY-1-k] = pattern[chain][k];
    window = '0;
    for (int t = 0; t < cycles; t++) begin
      window = {window[KEY-2:0], stream[t]};
      if (t < KEY - 1 || window !== key)
        continue;
      lag = t - (KEY - 1);
      if (cycles - lag < MARGIN)
        break;
      whole = 1'b1;
      for (int s = lag; s < cycles; s++)
        if (stream[s] !== pattern[chain][s - lag]) begin
          whole = 1'b0;
          break;
        end
      if (whole)
        return lag;
    end
    return -1;
  endfunction

  // ==========================================================================
  // Shift
  // ==========================================================================

  int chip_lengths[$];
  int lane_lengths[$];
  int lane_length;
  int expected [CHAINS];
  int found [CHAINS];
  int longest;
  int faults;

  initial begin
    string chip_report;
    string lane_report;
    string summary;

    if (!$value$plusargs("chip_chains=%s", chip_report) || !$value$plusargs("lane_chains=%s", lane_report))
      finish_fail("+chip_chains=FILE and +lane_chains=FILE are needed");
    read_report(chip_report, chip_lengths);
    read_report(lane_report, lane_lengths);
    if (chip_lengths.size() != CHAINS)
      finish_fail($sformatf("%s gives %0d chains, the chip has %0d", chip_report, chip_lengths.size(), CHAINS));
    if (lane_lengths.size() != 1)
      finish_fail($sformatf("%s gives %0d chains, a lane has one", lane_report, lane_lengths.size()));
    lane_length = lane_lengths[0];

    // Reset in test mode goes straight to every register
    repeat (4) @(posedge clk);
    #(PERIOD / 4);
    rst_n = 1'b1;
    repeat (2) @(posedge clk);
    if (lanes == 0)
      finish_fail("no scn_lane instance carries a probe");

    // Longer than the longest chain can be, whichever chain holds the lanes
    longest = lanes * lane_length;
    foreach (chip_lengths[c])
      longest += chip_lengths[c];
    cycles = longest + MARGIN;
    for (int c = 0; c < CHAINS; c++) begin
      pattern[c]  = new[cycles];
      observed[c] = new[cycles];
      for (int t = 0; t < cycles; t++)
        pattern[c][t] = $urandom_range(1, 0);
    end
    $display("shifting %0d cycles: chip chains %0d and %0d flops, %0d lanes of %0d",
             cycles, chip_lengths[0], chip_lengths[1], lanes, lane_length);

    // Each cycle: strobe after the falling edge, then drive the next bit
    for (cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      #(PERIOD / 4);
      for (int c = 0; c < CHAINS; c++) begin
        observed[c][cycle] = scan_out[c];
        scan_in[c]         = pattern[c][cycle];
      end
      {rx0_frame, rx0_data, rx1_frame, rx1_data} = $urandom;
      -> strobe;
    end

    // Lanes first, since each chain's length depends on its lanes
    -> analyse;
    #1;

    faults = lane_faults;
    if (lanes_in_chain[0] + lanes_in_chain[1] != lanes) begin
      $display("note: %0d of %0d lanes found in a chain", lanes_in_chain[0] + lanes_in_chain[1], lanes);
      faults++;
    end
    summary = "";
    for (int c = 0; c < CHAINS; c++) begin
      expected[c] = chip_lengths[c] + lanes_in_chain[c] * lane_length;
      found[c]    = find_lag(c, observed[c]);
      $display("chain %0d: %0d flops and %0d lanes, %0d cycles expected, pattern at scan_out[%0d] after %0d",
               c, chip_lengths[c], lanes_in_chain[c], expected[c], c, found[c]);
      if (found[c] != expected[c])
        faults++;
      summary = {summary, $sformatf("%schain %0d %0d/%0d", c ? ", " : "", c, found[c], expected[c])};
    end

    if (faults == 0)
      $display("SCAN PASS: %s cycles, %0d lanes of %0d", summary, lanes, lane_length);
    else
      finish_fail($sformatf("%s cycles (found/expected), %0d faults", summary, faults));
    $finish;
  end

endmodule

// ============================================================================
// Lane probe
// ============================================================================

// Records a lane's scan pins at each strobe and finds which chain enters it
// and how far the lane delays the pattern.
module scan_lane_probe (
  input logic scan_in,
  input logic scan_out
);

  logic entering [];
  logic leaving [];
  int   chain;
  int   enter_lag;
  int   leave_lag;

  initial scan_shift_tb.lanes++;

  always @(scan_shift_tb.strobe) begin
    if (entering.size() == 0) begin
      entering = new[scan_shift_tb.cycles];
      leaving  = new[scan_shift_tb.cycles];
    end
    entering[scan_shift_tb.cycle] = scan_in;
    leaving[scan_shift_tb.cycle]  = scan_out;
  end

  always @(scan_shift_tb.analyse) begin
    chain = -1;
    for (int c = 0; c < scan_shift_tb.CHAINS; c++) begin
      enter_lag = scan_shift_tb.find_lag(c, entering);
      if (enter_lag >= 0) begin
        chain = c;
        break;
      end
    end
    if (chain < 0) begin
      $display("lane %m: no chain pattern reaches scan_in");
      scan_shift_tb.lane_faults++;
    end else begin
      leave_lag = scan_shift_tb.find_lag(chain, leaving);
      scan_shift_tb.lanes_in_chain[chain]++;
      $display("lane %m: chain %0d, scan_in after %0d cycles, scan_out after %0d, own chain %0d (report %0d)",
               chain, enter_lag, leave_lag, leave_lag - enter_lag, scan_shift_tb.lane_length);
      if (leave_lag < 0 || leave_lag - enter_lag != scan_shift_tb.lane_length)
        scan_shift_tb.lane_faults++;
    end
  end

endmodule

bind scn_lane scan_lane_probe probe (
  .scan_in  (scan_in),
  .scan_out (scan_out)
);
