// ============================================================================
// xstate_tb.sv
// Known control outputs after reset from an unknown start
// ============================================================================

`timescale 1ns/1ps

module xstate_tb;

  localparam realtime CLK_HALF   = 5.714ns;
  localparam realtime DCLK_HALF  = 65.104ns;
  localparam realtime RESET_TIME = 1.5us;
  localparam int      SETTLE     = 8;
  localparam int      CHECKED    = 400;

  // ==========================================================================
  // Chip
  // ==========================================================================

  logic       clk = 1'b0;
  logic       rx0_dclk = 1'b0;
  logic       rx1_dclk = 1'b0;
  logic       rst_n = 1'b1;
  wire  [1:0] scan_out;
  wire        spi_miso;
  wire  [1:0] irq;
  wire        frame_out;

  scn_chip dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .gps_pps   (1'b0),
    .rx0_dclk  (rx0_dclk),
    .rx0_data  (12'd0),
    .rx0_frame (1'b0),
    .rx1_dclk  (rx1_dclk),
    .rx1_data  (12'd0),
    .rx1_frame (1'b0),
    .spi_sclk  (1'b0),
    .spi_cs_n  (1'b1),
    .spi_mosi  (1'b0),
    .spi_miso  (spi_miso),
    .irq       (irq),
    .frame_out (frame_out),
    .test_mode (1'b0),
    .scan_en   (1'b0),
    .scan_in   (2'b00),
    .scan_out  (scan_out)
  );

  // The sample clocks start out of phase with clk and with each other
  always #CLK_HALF clk = ~clk;

  initial begin
    #17ns;
    forever #DCLK_HALF rx0_dclk = ~rx0_dclk;
  end

  initial begin
    #49ns;
    forever #DCLK_HALF rx1_dclk = ~rx1_dclk;
  end

  // ==========================================================================
  // Sampling
  // ==========================================================================

  // Every watched signal is sampled in both phases of clk, from SETTLE cycles
  // after the release of rst_n for CHECKED cycles
  event sample;
  bit   checking;
  int   watchers;
  int   unknowns;

  always @(posedge clk) begin
    #(CLK_HALF / 2);
    -> sample;
    @(negedge clk);
    #(CLK_HALF / 2);
    -> sample;
  end

  initial begin
    int    first_unknown;
    int    pin_unknowns;
    int    scan_out_high;

    // Unknown pins before the reset show that the start is unknown
    #(4 * CLK_HALF);
    if (!$isunknown({spi_miso, irq, frame_out})) begin
      $display("XSTATE FAIL: the pins are known before reset, so the start was not unknown");
      $fatal(1, "four-state check failed");
    end
    // The scan output gates hold both pins low from the unknown start on,
    // whatever the registers at the chains' ends hold
    if (scan_out !== 2'b00) begin
      $display("XSTATE FAIL: scan_out %b before reset with test_mode low", scan_out);
      $fatal(1, "four-state check failed");
    end
    rst_n = 1'b0;
    #RESET_TIME;
    rst_n = 1'b1;
    repeat (SETTLE) @(posedge clk);
    checking = 1'b1;
    $display("checking pins: spi_miso irq[1:0] frame_out scan_out[1:0]");

    first_unknown = -1;
    pin_unknowns  = 0;
    scan_out_high = 0;
    for (int cycle = 0; cycle < CHECKED; cycle++) begin
      repeat (2) begin
        @(sample);
        // Outside test mode the scan output gates hold both pins low
        if (scan_out !== 2'b00) begin
          if (scan_out_high == 0)
            $display("scan_out %b with test_mode low, %0d cycles after the check began", scan_out, cycle);
          scan_out_high++;
        end
        if ($isunknown({spi_miso, irq, frame_out, scan_out})) begin
          pin_unknowns++;
          if (first_unknown < 0) begin
            first_unknown = cycle;
            $display("pins unknown %0d cycles after the check began: spi_miso %b irq %b frame_out %b scan_out %b",
                     cycle, spi_miso, irq, frame_out, scan_out);
          end
        end
      end
    end
    checking = 1'b0;
    #1;

    unknowns += pin_unknowns;
    if (scan_out_high != 0) begin
      $display("XSTATE FAIL: scan_out not low in %0d samples with test_mode low", scan_out_high);
      $fatal(1, "four-state check failed");
    end
    if (watchers == 0) begin
      $display("XSTATE FAIL: no SRAM macro or lane carries a watcher");
      $fatal(1, "four-state check failed");
    end
    if (unknowns == 0)
      $display("XSTATE PASS: pins, %0d watched instances, %0d cycles from %0d after reset",
               watchers, CHECKED, SETTLE);
    else begin
      $display("XSTATE FAIL: %0d unknown samples, %0d cycles from %0d after reset", unknowns, CHECKED, SETTLE);
      $fatal(1, "four-state check failed");
    end
    $finish;
  end

endmodule

// ============================================================================
// Watchers
// ============================================================================

// Counts unknown samples of a group of control signals and names the first
module xstate_watch #(
  parameter int    WIDTH = 1,
  parameter string NAMES = ""
) (
  input logic [WIDTH-1:0] signals
);

  int unknowns;

  initial xstate_tb.watchers++;

  always @(xstate_tb.sample) begin
    if (xstate_tb.checking && $isunknown(signals)) begin
      if (unknowns == 0)
        $display("unknown in %m at %0t: %b (%s)", $realtime, signals, NAMES);
      unknowns++;
      xstate_tb.unknowns++;
    end
  end

  initial begin
    wait (xstate_tb.checking);
    $display("checking %m: %s", NAMES);
  end

endmodule

bind RM_IHPSG13_1P_2048x64_c2_bm_bist xstate_watch #(
  .WIDTH (10),
  .NAMES ("A_CLK A_MEN A_WEN A_REN A_DLY A_BIST_EN A_BIST_CLK A_BIST_MEN A_BIST_WEN A_BIST_REN")
) control (
  .signals ({A_CLK, A_MEN, A_WEN, A_REN, A_DLY, A_BIST_EN, A_BIST_CLK, A_BIST_MEN, A_BIST_WEN, A_BIST_REN})
);

bind scn_lane xstate_watch #(
  .WIDTH (12),
  .NAMES ("clk rst_n test_mode scan_en in_valid in_frame cfg_valid adj_valid out_valid out_frame cfg_control[1:0]")
) control (
  .signals ({clk, rst_n, test_mode, scan_en, in_valid, in_frame, cfg_valid, adj_valid, out_valid, out_frame,
             cfg_control})
);
