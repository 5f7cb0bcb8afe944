// ============================================================================
// sample_port_tb.sv
// Sample port testbench with soft resets in traffic
// ============================================================================

`timescale 1ps / 1ps

module sample_port_tb;

  localparam int CLK_PERIOD = 11428;
  localparam int MAX_SAMPLES = 1 << 16;
  localparam int WATCHDOG_CYCLES = 400000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        test_mode = 1'b0;
  logic        soft_reset = 1'b0;
  logic        rx_dclk = 1'b0;
  logic [11:0] rx_data = '0;
  logic        rx_frame = 1'b0;
  logic        out_valid;
  logic [11:0] out_i;
  logic [11:0] out_q;
  logic        out_frame;
  logic        overflow;
  logic [2:0]  frame_count;
  logic        in_reset;

  int          dclk_period = 130200;
  bit          lossy = 1'b0;
  bit          dclk_run = 1'b0;
  int          errors = 0;

  // Samples as sent, and whether the port was out of reset at the I edge
  logic [11:0] sent_i [MAX_SAMPLES];
  logic [11:0] sent_q [MAX_SAMPLES];
  logic        sent_frame [MAX_SAMPLES];
  int          sent = 0;
  int          first_after_release = -1;
  bit          dclk_side_ready = 1'b0;

  // Receive state
  int          expected = 0;
  int          received = 0;
  int          strobes = 0;
  int          max_gap = 0;
  bit          reset_window = 1'b0;
  bit          await_first = 1'b0;
  bit          overflow_seen = 1'b0;
  int          resets_done = 0;

  always #(CLK_PERIOD / 2) clk = ~clk;

  scn_sample_port dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_rst_n  (rst_n),
    .test_mode   (test_mode),
    .soft_reset  (soft_reset),
    .rx_dclk     (rx_dclk),
    .rx_data     (rx_data),
    .rx_frame    (rx_frame),
    .out_valid   (out_valid),
    .out_i       (out_i),
    .out_q       (out_q),
    .out_frame   (out_frame),
    .overflow    (overflow),
    .frame_count (frame_count),
    .in_reset    (in_reset)
  );

  task automatic fail(input string message);
    errors++;
    if (errors <= 12) begin
      $display("ERROR %0t: %s", $time, message);
    end
  endtask

  // ==========================================================================
  // DDR source
  // ==========================================================================

  // I and the frame flag are set up a quarter period before the rising edge,
  // Q a quarter period before the falling edge.
  task automatic new_sample();
    sent_i[sent]     = 12'($urandom);
    sent_q[sent]     = 12'($urandom);
    sent_frame[sent] = ($urandom % 13) == 0;
    rx_data          = sent_i[sent];
    rx_frame         = sent_frame[sent];
  endtask

  initial begin
    new_sample();
    forever begin
      if (!dclk_run) begin
        #(dclk_period / 4);
      end else begin
        // The port captures I at this edge only if its DCLK side is out of reset
        if (dut.dclk_rst_n && !dclk_side_ready) begin
          first_after_release = sent;
        end
        dclk_side_ready = dut.dclk_rst_n;
        rx_dclk = 1'b1;
        #(dclk_period / 4);
        rx_data  = sent_q[sent];
        rx_frame = 1'b0;
        #(dclk_period / 4);
        rx_dclk = 1'b0;
        #(dclk_period / 4);
        sent++;
        new_sample();
        #(dclk_period / 4);
      end
    end
  end

  // ==========================================================================
  // Receiver check
  // ==========================================================================

  function automatic bit is_sample(input int index);
    return sent_i[index] == out_i && sent_q[index] == out_q && sent_frame[index] == out_frame;
  endfunction

  always @(posedge clk) begin
    int found;
    // In test mode the DCLK side runs on clk, so samples are not checked
    if (rst_n && !test_mode) begin
      if (in_reset && !reset_window) begin
        reset_window = 1'b1;
      end
      if (reset_window && dclk_side_ready && !in_reset) begin
        reset_window = 1'b0;
      end
      if (reset_window && !dut.dclk_rst_n && !in_reset) begin
        fail("in_reset low while the DCLK side is in reset");
      end
      if (in_reset) begin
        strobes = 0;
        await_first = 1'b1;
      end
      if (overflow) begin
        overflow_seen = 1'b1;
      end
      if (out_valid) begin
        received++;
        if (in_reset) begin
          fail("out_valid while in_reset");
        end
        if (await_first) begin
          if (first_after_release < 0) begin
            fail("sample out before the DCLK side left reset");
          end else begin
            expected = first_after_release;
          end
          await_first = 1'b0;
        end
        if (lossy) begin
          found = -1;
          for (int k = expected; k <= sent && found < 0; k++) begin
            if (is_sample(k)) begin
              found = k;
            end
          end
          if (found < 0) begin
            fail($sformatf("sample %h %h %b matches no sample from %0d", out_i, out_q, out_frame, expected));
          end else begin
            max_gap = (found - expected > max_gap) ? found - expected : max_gap;
            expected = found + 1;
          end
        end else begin
          if (expected > sent || !is_sample(expected)) begin
            fail($sformatf("sample %h %h %b, expected %0d: %h %h %b", out_i, out_q, out_frame,
                           expected, sent_i[expected], sent_q[expected], sent_frame[expected]));
          end
          expected++;
        end
        if (out_frame) begin
          strobes++;
        end
        if (frame_count !== 3'(strobes)) begin
          fail($sformatf("frame_count %0d, expected %0d", frame_count, 3'(strobes)));
        end
      end
    end
  end

  // ==========================================================================
  // Sequences
  // ==========================================================================

  task automatic traffic(input int samples);
    int target;
    target = sent + samples;
    wait (sent >= target);
    repeat (8) @(posedge rx_dclk);
    repeat (8) @(posedge clk);
    if (expected < target) begin
      fail($sformatf("samples %0d to %0d never arrived", expected, target - 1));
    end
  endtask

  // Soft reset when the write pointer holds a given value. With a slow DCLK
  // every second reset waits for the read pointer too, so the FIFO is empty
  // with both pointers equal.
  task automatic soft_reset_at(input int pointer, input int length, input bit stop_dclk);
    int start_sent;
    bit drained;
    drained = dclk_period > 50000 && pointer % 2 == 0;
    @(negedge clk);
    while (dut.write_binary != 4'(pointer) || (drained && dut.read_binary != 4'(pointer))) begin
      @(negedge clk);
    end
    start_sent = sent;
    first_after_release = -1;
    $display("soft reset at write pointer %0d, read pointer %0d, %0d cycles%s",
             dut.write_binary, dut.read_binary, length, stop_dclk ? ", DCLK stopped" : "");
    resets_done++;
    soft_reset = 1'b1;
    repeat (2) @(negedge clk);
    if (stop_dclk) begin
      wait (!rx_dclk);
      dclk_run = 1'b0;
    end
    repeat (length) @(negedge clk);
    if (!in_reset) begin
      fail("in_reset low during soft reset");
    end
    soft_reset = 1'b0;
    if (stop_dclk) begin
      repeat (200) @(negedge clk);
      if (!in_reset || out_valid) begin
        fail("port left reset with DCLK stopped");
      end
      dclk_run = 1'b1;
    end
    wait (!in_reset);
    wait (first_after_release >= 0);
    if (first_after_release < start_sent) begin
      fail("release seen before the soft reset");
    end
  endtask

  // Watchdog
  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    $display("ERROR: watchdog expired after %0d cycles", WATCHDOG_CYCLES);
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    void'($value$plusargs("dclk_ps=%d", dclk_period));
    lossy = $test$plusargs("overflow");

    repeat (3) @(negedge clk);
    dclk_run = 1'b1;
    repeat (100) @(negedge clk);
    rst_n = 1'b1;
    wait (!in_reset);
    traffic(300);

    if (lossy) begin
      if (!overflow_seen || max_gap == 0) begin
        fail("no overflow at a DCLK faster than clk");
      end
      soft_reset_at(3, 88, 1'b0);
      repeat (4) @(negedge clk);
      if (overflow) begin
        fail("overflow not cleared by soft reset");
      end
      traffic(100);
    end else begin
      if (overflow_seen) begin
        fail("overflow at a rate the FIFO must sustain");
      end

      // Every pointer value, with lengths of 1 us, 4 cycles and 2.3 us
      for (int pointer = 0; pointer < 16; pointer++) begin
        case (pointer % 3)
          0:       soft_reset_at(pointer, 88, 1'(pointer % 2));
          1:       soft_reset_at(pointer, 4, 1'(pointer % 2));
          default: soft_reset_at(pointer, 200, 1'(pointer % 2));
        endcase
        traffic(40);
      end

      // DCLK stopped without a reset holds no sample back
      for (int stop = 0; stop < 4; stop++) begin
        @(sent);
        dclk_run = 1'b0;
        repeat (40) @(posedge clk);
        if (expected != sent) begin
          fail($sformatf("%0d of %0d samples out with DCLK stopped", expected, sent));
        end
        dclk_run = 1'b1;
        traffic(20 + stop);
      end

      // Soft reset has no effect in test mode
      test_mode = 1'b1;
      repeat (20) @(negedge clk);
      soft_reset = 1'b1;
      repeat (20) @(negedge clk);
      if (in_reset || !dut.dclk_rst_n) begin
        fail("soft reset acts in test mode");
      end
      soft_reset = 1'b0;
    end

    $display("dclk %0d ps: %0d samples sent, %0d received, %0d soft resets, %0d errors",
             dclk_period, sent, received, resets_done, errors);
    if (errors == 0 && received > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
