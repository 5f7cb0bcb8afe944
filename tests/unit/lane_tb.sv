// ============================================================================
// lane_tb.sv
// Lane testbench against reference model vectors
// ============================================================================

`timescale 1ps / 1ps

module lane_tb;

  localparam int  CLK_PERIOD = 11428;
  localparam int  WATCHDOG   = 2000000;
  localparam int  DRAIN      = 200;

  localparam int  SAMPLE   = 0;
  localparam int  CONFIG   = 1;
  localparam int  ADJUST   = 2;
  localparam int  READBACK = 3;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        in_valid = 1'b0;
  logic [11:0] in_i = '0;
  logic [11:0] in_q = '0;
  logic        in_frame = 1'b0;
  logic        cfg_valid = 1'b0;
  logic [1:0]  cfg_addr = '0;
  logic [31:0] cfg_data = '0;
  logic [31:0] cfg_freq;
  logic [1:0]  cfg_control;
  logic        adj_valid = 1'b0;
  logic [31:0] adj_freq = '0;
  logic [15:0] adj_phase = '0;
  logic        out_valid;
  logic [15:0] out_i;
  logic [15:0] out_q;
  logic        out_frame;
  logic        scan_out;

  string       case_name;
  int          stimulus;
  int          response;
  int          errors = 0;
  int          checked = 0;
  int          expected_total = 0;
  int          readbacks = 0;
  bit          stimulus_done = 1'b0;

  always #(CLK_PERIOD / 2) clk = ~clk;

  scn_lane dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (1'b0),
    .scan_out    (scan_out),
    .in_valid    (in_valid),
    .in_i        (in_i),
    .in_q        (in_q),
    .in_frame    (in_frame),
    .cfg_valid   (cfg_valid),
    .cfg_addr    (cfg_addr),
    .cfg_data    (cfg_data),
    .cfg_freq    (cfg_freq),
    .cfg_control (cfg_control),
    .adj_valid   (adj_valid),
    .adj_freq    (adj_freq),
    .adj_phase   (adj_phase),
    .out_valid   (out_valid),
    .out_i       (out_i),
    .out_q       (out_q),
    .out_frame   (out_frame)
  );

  // Error report
  task automatic fail(input string message);
    errors++;
    if (errors <= 10) begin
      $display("ERROR %0t: %s", $time, message);
    end
  endtask

  // Output check
  always @(posedge clk) begin
    int          count;
    logic [15:0] want_i;
    logic [15:0] want_q;
    logic [0:0]  want_frame;
    if (rst_n && out_valid) begin
      count = $fscanf(response, "%h %h %h\n", want_i, want_q, want_frame);
      if (count != 3) begin
        fail($sformatf("output %0d not expected (%h %h %b)", checked, out_i, out_q, out_frame));
      end else if (out_i !== want_i || out_q !== want_q || out_frame !== want_frame) begin
        fail($sformatf("output %0d is %h %h %b, expected %h %h %b",
                       checked, out_i, out_q, out_frame, want_i, want_q, want_frame));
      end
      checked++;
    end
    if (scan_out !== 1'b0) begin
      fail("scan_out not low");
    end
  end

  // Stimulus
  task automatic idle();
    in_valid  = 1'b0;
    cfg_valid = 1'b0;
    adj_valid = 1'b0;
  endtask

  task automatic run_stimulus();
    int   count;
    int   gap;
    int   kind;
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] c;
    forever begin
      count = $fscanf(stimulus, "%d %d %h %h %h\n", gap, kind, a, b, c);
      if (count != 5) begin
        break;
      end
      repeat (gap) begin
        @(negedge clk);
        idle();
      end
      @(negedge clk);
      idle();
      case (kind)
        SAMPLE: begin
          in_valid = 1'b1;
          in_i     = a[11:0];
          in_q     = b[11:0];
          in_frame = c[0];
        end
        CONFIG: begin
          cfg_valid = 1'b1;
          cfg_addr  = a[1:0];
          cfg_data  = b;
        end
        ADJUST: begin
          adj_valid = 1'b1;
          adj_freq  = a;
          adj_phase = b[15:0];
        end
        READBACK: begin
          readbacks++;
          if (cfg_freq !== a || cfg_control !== b[1:0]) begin
            fail($sformatf("readback %h %b, expected %h %b", cfg_freq, cfg_control, a, b[1:0]));
          end
        end
        default: begin
          fail($sformatf("unknown event kind %0d", kind));
        end
      endcase
    end
    @(negedge clk);
    idle();
  endtask

  // Watchdog
  initial begin
    repeat (WATCHDOG) @(posedge clk);
    $display("ERROR: watchdog expired after %0d cycles", WATCHDOG);
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    int remaining;
    string line;
    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "tests/cases/lane_tones";
    end
    stimulus = $fopen({case_name, ".in"}, "r");
    response = $fopen({case_name, ".out"}, "r");
    if (stimulus == 0 || response == 0) begin
      $display("ERROR: cannot open %s.in or .out", case_name);
      $display("BENCH FAIL");
      $finish;
    end

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    run_stimulus();
    repeat (DRAIN) @(negedge clk);

    // Expected outputs that never came
    remaining = 0;
    while ($fgets(line, response) > 0) begin
      remaining++;
    end
    if (remaining != 0) begin
      fail($sformatf("%0d expected outputs missing", remaining));
    end
    if (checked == 0 || readbacks == 0) begin
      fail("nothing was checked");
    end

    $display("%s: %0d outputs and %0d readbacks checked, %0d errors", case_name, checked, readbacks, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
