--- a/tests/unit/accumulator_tb.sv
+++ b/tests/unit/accumulator_tb.sv
@@ -66,8 +66,10 @@
   logic [LANES-1:0]         job_measure = '0;
   logic [LANES-1:0]         job_track = '0;
   logic [LANES-1:0]         job_abort = '0;
+  logic                     bist_busy = 1'b0;
 
   logic [LANES-1:0][3:0]    job_status;
+  logic [LANES-1:0]         job_refused;
   logic [LANES-1:0][9:0]    passes_done;
   logic [LANES-1:0]         job_done_pulse;
   logic [LANES-1:0]         job_error_pulse;
@@ -102,7 +104,7 @@
     .lane_q          (lane_q),
     .lane_frame      (lane_frame),
     .lane_mode       (lane_mode),
-    .bist_busy       (1'b0),
+    .bist_busy       (bist_busy),
     .lane_soft_reset (lane_soft_reset),
     .port_soft_reset (port_soft_reset),
     .job_base        (job_base),
@@ -116,6 +118,7 @@
     .job_track       (job_track),
     .job_abort       (job_abort),
     .job_status      (job_status),
+    .job_refused     (job_refused),
     .passes_done     (passes_done),
     .job_done_pulse  (job_done_pulse),
     .job_error_pulse (job_error_pulse),
@@ -908,10 +911,16 @@
     expect_start(0, 100, 1, 2400, 0, 0, 10'h3FF, 1'b0, 1'b0, JOB_ERR_RANGE, "offset of a frame");
     expect_start(0, 100, 1, 19200, 0, 0, 10'h3FF, 1'b0, 1'b1, JOB_ERR_RANGE, "LTE-M offset of a frame");
     expect_start(0, 100, 1024, 19199, 0, 0, 10'h3FF, 1'b0, 1'b1, JOB_WAIT, "LTE-M largest offset");
-    expect_start(0, 100, 1, 0, 0, 0, 10'h3FF, 1'b0, 1'b0, JOB_ERR_BUSY, "busy lane");
+    if (job_refused[0]) begin
+      fail("lane 0 refused flag set before any busy refusal");
+    end
+    expect_start(0, 100, 1, 0, 0, 0, 10'h3FF, 1'b0, 1'b0, JOB_WAIT, "busy lane keeps the job's code");
     if (!job_active[0]) begin
       fail("busy refusal ended the running job");
     end
+    if (!job_refused[0]) begin
+      fail("busy refusal did not set the refused flag of lane 0");
+    end
     expect_start(1, 9699, 1, 0, 0, 0, 10'h3FF, 1'b0, 1'b0, JOB_ERR_OVERLAP, "overlap at the end");
     expect_start(1, 0, 1, 0, 0, 0, 10'h3FF, 1'b0, 1'b0, JOB_ERR_OVERLAP, "overlap at the start");
     expect_start(1, 90, 1, 0, 0, 0, 10'h3FF, 1'b0, 1'b1, JOB_ERR_OVERLAP, "overlap over the whole");
@@ -944,6 +953,40 @@
     if (job_status[0] != JOB_WAIT || job_status[1] != JOB_ERR_OVERLAP) begin
       fail($sformatf("simultaneous starts gave %0d and %0d", job_status[0], job_status[1]));
     end
+    if (job_refused[0] || job_refused[1]) begin
+      fail($sformatf("refused flags %b and %b after an accepted start and an idle refusal",
+                     job_refused[0], job_refused[1]));
+    end
+
+    // Bad range and overlap on lanes whose own jobs wait
+    expect_start(1, 7000, 1, 0, 0, 0, 10'h3FF, 1'b0, 1'b0, JOB_WAIT, "job beside the waiting lane 0");
+    if (job_refused[1]) begin
+      fail("accepted start on lane 1 left its refused flag set");
+    end
+    expect_start(0, 500, 0, 0, 0, 0, 10'h3FF, 1'b0, 1'b0, JOB_WAIT, "no passes while the lane's job waits");
+    if (!job_refused[0] || !job_active[0]) begin
+      fail($sformatf("range refusal of a waiting lane: flag %b active %b, expected 1 and 1",
+                     job_refused[0], job_active[0]));
+    end
+    if (job_status[1] != JOB_WAIT || job_refused[1]) begin
+      fail($sformatf("lane 1 code %0d flag %b after the range refusal on lane 0", job_status[1], job_refused[1]));
+    end
+    expect_start(1, 600, 1, 0, 0, 0, 10'h3FF, 1'b0, 1'b0, JOB_WAIT, "overlap while the lane's job waits");
+    if (!job_refused[1] || !job_active[1]) begin
+      fail($sformatf("overlap refusal of a waiting lane: flag %b active %b, expected 1 and 1",
+                     job_refused[1], job_active[1]));
+    end
+    if (job_status[0] != JOB_WAIT || !job_refused[0]) begin
+      fail($sformatf("lane 0 code %0d flag %b after the overlap refusal on lane 1", job_status[0], job_refused[0]));
+    end
+    if (error_count[0] != 0 || error_count[1] != 0) begin
+      fail($sformatf("refusals of waiting lanes gave %0d and %0d error pulses", error_count[0], error_count[1]));
+    end
+    job_abort[1] <= 1'b1;
+    @(posedge clk);
+    job_abort[1] <= 1'b0;
+    check_error(1, JOB_ERR_ABORT, 10, "abort of lane 1 after its refusal");
+
     job_abort[0] <= 1'b1;
     @(posedge clk);
     job_abort[0] <= 1'b0;
@@ -1087,6 +1130,242 @@
   endtask
 
   // ==========================================================================
+  // Refusals at the end of a job
+  // ==========================================================================
+
+  // Lane 0 runs one NB-IoT pass, which ends with DONE, or with ERR_COUNT on
+  // a strobe 300 samples after the first. A second start of the same job is
+  // pulsed at pulse_at cycles after the stream begins. Every trial starts
+  // from rst_n and spends the same cycles before the stream, so the job ends
+  // in the same cycle in every trial of a kind. A negative pulse_at gives no
+  // second start.
+  localparam int TRIAL_LIMIT = 2 * FRAME_NBIOT + 400;
+
+  task automatic refusal_trial(input bit error_end, input bit refused_before, input int pulse_at,
+                               output int end_at, output int landing_at,
+                               output logic [3:0] code, output bit refused);
+    longint     origin;
+    logic [3:0] end_code;
+    logic [3:0] last_status;
+    bit         last_refused;
+
+    reset_device();
+    stream_position[0] = 0;
+    expect_start(0, 100, 1, 0, 0, 0, 10'h3FF, 1'b0, 1'b0, JOB_WAIT, "refusal trial");
+
+    // Flag set by an earlier refusal, in a window of fixed length
+    @(posedge clk);
+    job_start[0] <= refused_before;
+    @(posedge clk);
+    job_start[0] <= 1'b0;
+    wait_cycles(40);
+    if (job_status[0] != JOB_WAIT || job_refused[0] != refused_before) begin
+      fail($sformatf("refusal trial: lane 0 status %0d flag %b before the stream, expected %0d and %b",
+                     job_status[0], job_refused[0], JOB_WAIT, refused_before));
+    end
+
+    end_code     = error_end ? JOB_ERR_COUNT : JOB_DONE;
+    end_at       = -1;
+    landing_at   = -1;
+    last_status  = job_status[0];
+    last_refused = job_refused[0];
+    origin       = cycle;
+    fork
+      begin
+        if (error_end) begin
+          drive_stream(0, 300, 2, FRAME_NBIOT);
+          skip_stream(0, FRAME_NBIOT - 300);
+          drive_stream(0, 20, 2, FRAME_NBIOT);
+        end
+        else begin
+          drive_stream(0, FRAME_NBIOT + 1, 2, FRAME_NBIOT);
+        end
+      end
+      begin
+        if (pulse_at >= 0) begin
+          while (cycle < origin + pulse_at) begin
+            @(posedge clk);
+          end
+          job_start[0] <= 1'b1;
+          @(posedge clk);
+          job_start[0] <= 1'b0;
+        end
+      end
+      begin
+        for (int t = 0; t < TRIAL_LIMIT; t++) begin
+          @(negedge clk);
+          if (end_at < 0 && job_status[0] == end_code) begin
+            end_at = int'(cycle - origin);
+          end
+          if (landing_at < 0 && ((job_refused[0] && !last_refused)
+                                 || (job_status[0] != last_status && (job_status[0] == JOB_ERR_BUSY || job_status[0] == JOB_WAIT)))) begin
+            landing_at = int'(cycle - origin);
+          end
+          last_status  = job_status[0];
+          last_refused = job_refused[0];
+        end
+      end
+    join
+    code    = job_status[0];
+    refused = job_refused[0];
+    if (end_at < 0) begin
+      fail($sformatf("refusal trial: the job never showed status %0d", end_code));
+    end
+    clear_expectations(0);
+  endtask
+
+  task automatic run_refusals();
+    int         end_ref;
+    int         end_at;
+    int         landing_at;
+    int         latency;
+    int         landing [int];
+    int         seen [int];
+    int         delta;
+    logic [3:0] code;
+    logic [3:0] end_code;
+    bit         refused;
+    bit         accepted_seen;
+
+    for (int kind = 0; kind < 2; kind++) begin
+      end_code = kind ? JOB_ERR_COUNT : JOB_DONE;
+
+      // Job end without a second start
+      refusal_trial(kind, 1'b0, -1, end_ref, landing_at, code, refused);
+      if (code != end_code || refused || landing_at >= 0) begin
+        fail($sformatf("end code %0d: job alone ended with %0d flag %b", end_code, code, refused));
+      end
+
+      // Refusal latency, measured while the job runs
+      refusal_trial(kind, 1'b0, end_ref - 200, end_at, landing_at, code, refused);
+      latency = landing_at - (end_ref - 200);
+      if (end_at != end_ref || landing_at < 0 || code != end_code || !refused) begin
+        fail($sformatf("end code %0d: refusal while running gave end %0d landing %0d code %0d flag %b",
+                       end_code, end_at, landing_at, code, refused));
+      end
+      $display("end code %0d: job ends at cycle %0d of the stream, refusal lands %0d cycles after its start",
+               end_code, end_ref, latency);
+
+      // Second start landing from 2 cycles before to 6 cycles after the end
+      seen.delete();
+      landing.delete();
+      accepted_seen = 1'b0;
+      for (int step = -2; step <= 6; step++) begin
+        int pulse_at;
+        pulse_at = end_ref - latency + step;
+        for (int flagged = 0; flagged < 2; flagged++) begin
+          refusal_trial(kind, flagged[0], pulse_at, end_at, landing_at, code, refused);
+          if (end_at != end_ref) begin
+            fail($sformatf("end code %0d: job ended at %0d, not %0d as in the first trial", end_code, end_at, end_ref));
+          end
+          // The landing is seen with the flag clear, and taken for the same pulse with it set
+          if (flagged == 0) begin
+            landing[step] = landing_at;
+          end
+          else if (landing_at >= 0 && landing_at != landing[step]) begin
+            fail($sformatf("end code %0d: landing %0d with the flag set, %0d with it clear",
+                           end_code, landing_at, landing[step]));
+          end
+          $display("end code %0d, flag %0d, start at %0d: landing at %0d, code %0d flag %b",
+                   end_code, flagged, pulse_at, landing[step], code, refused);
+          if (code == JOB_WAIT) begin
+            accepted_seen = 1'b1;
+            if (refused) begin
+              fail($sformatf("end code %0d: start accepted after the end left the flag set", end_code));
+            end
+            continue;
+          end
+          if (accepted_seen) begin
+            fail($sformatf("end code %0d: start pulsed at %0d refused after an earlier pulse was accepted",
+                           end_code, pulse_at));
+          end
+          if (landing[step] < 0) begin
+            fail($sformatf("end code %0d: start pulsed at %0d neither refused nor accepted", end_code, pulse_at));
+            continue;
+          end
+          delta = landing[step] - end_ref;
+          seen[delta] = 1;
+          // The check judged the job busy, so the end code stands even when the refusal lands after it
+          if (delta <= 3 && (code != end_code || !refused)) begin
+            fail($sformatf("end code %0d: refusal %0d cycles after the end, flag before %0d: code %0d flag %b, expected %0d and 1",
+                           end_code, delta, flagged, code, refused, end_code));
+          end
+          else if (delta > 3) begin
+            fail($sformatf("end code %0d: start refused %0d cycles after the end, code %0d flag %b",
+                           end_code, delta, code, refused));
+          end
+        end
+      end
+      for (int d = 0; d <= 3; d++) begin
+        if (!seen.exists(d)) begin
+          fail($sformatf("end code %0d: no refusal landed %0d cycles after the end", end_code, d));
+        end
+      end
+      if (!accepted_seen) begin
+        fail($sformatf("end code %0d: no start accepted after the end", end_code));
+      end
+    end
+
+    // Refusals while the BIST runs, on idle lanes with the flag set and clear
+    reset_device();
+    expect_start(0, 100, 1, 0, 0, 0, 10'h3FF, 1'b0, 1'b0, JOB_WAIT, "job before the BIST");
+    expect_start(0, 100, 1, 0, 0, 0, 10'h3FF, 1'b0, 1'b0, JOB_WAIT, "refusal before the BIST");
+    job_abort[0] <= 1'b1;
+    @(posedge clk);
+    job_abort[0] <= 1'b0;
+    check_error(0, JOB_ERR_ABORT, 10, "abort before the BIST");
+    if (!job_refused[0] || job_refused[1]) begin
+      fail($sformatf("flags %b and %b before the BIST, expected 1 and 0", job_refused[0], job_refused[1]));
+    end
+    bist_busy <= 1'b1;
+    wait_cycles(4);
+    expect_start(0, 100, 1, 0, 0, 0, 10'h3FF, 1'b0, 1'b0, JOB_ERR_BUSY, "BIST busy, flag set");
+    if (!job_refused[0]) begin
+      fail("BIST refusal cleared the flag of lane 0");
+    end
+    expect_start(1, 5000, 1, 0, 0, 0, 10'h3FF, 1'b0, 1'b0, JOB_ERR_BUSY, "BIST busy, flag clear");
+    if (job_refused[1]) begin
+      fail("BIST refusal set the flag of lane 1");
+    end
+    if (job_status[0] != JOB_ERR_BUSY || !job_refused[0]) begin
+      fail($sformatf("lane 0 code %0d flag %b after the BIST refusal on lane 1", job_status[0], job_refused[0]));
+    end
+    bist_busy <= 1'b0;
+    wait_cycles(4);
+    expect_start(0, 100, 1, 0, 0, 0, 10'h3FF, 1'b0, 1'b0, JOB_WAIT, "start after the BIST");
+    if (job_refused[0]) begin
+      fail("start accepted after the BIST left the flag of lane 0 set");
+    end
+    job_abort[0] <= 1'b1;
+    @(posedge clk);
+    job_abort[0] <= 1'b0;
+    check_error(0, JOB_ERR_ABORT, 10, "abort after the BIST");
+
+    // Lane soft reset keeps the flag, rst_n clears it
+    refusal_trial(1'b0, 1'b1, -1, end_at, landing_at, code, refused);
+    expect_start(0, 100, 1, 0, 0, 0, 10'h3FF, 1'b0, 1'b0, JOB_WAIT, "start before the soft reset");
+    if (job_refused[0]) begin
+      fail("accepted start left the refused flag set");
+    end
+    expect_start(0, 100, 1, 0, 0, 0, 10'h3FF, 1'b0, 1'b0, JOB_WAIT, "refusal before the soft reset");
+    lane_soft_reset[0] <= 1'b1;
+    wait_cycles(2);
+    lane_soft_reset[0] <= 1'b0;
+    wait_cycles(4);
+    if (job_status[0] != JOB_ERR_RESET || !job_refused[0]) begin
+      fail($sformatf("lane soft reset gave code %0d flag %b, expected %0d and 1", job_status[0], job_refused[0], JOB_ERR_RESET));
+    end
+    error_count[0] = 0;
+    drop_expectations(0);
+    rst_n = 1'b0;
+    wait_cycles(2);
+    if (job_refused[0] || job_status[0] != JOB_IDLE) begin
+      fail($sformatf("rst_n left code %0d flag %b", job_status[0], job_refused[0]));
+    end
+    reset_device();
+  endtask
+
+  // ==========================================================================
   // Sequence
   // ==========================================================================
 
@@ -1096,7 +1375,8 @@
     int step;
     bit run_all;
 
-    run_all = !$test$plusargs("only_rate") && !$test$plusargs("only_jobs") && !$test$plusargs("only_timeout");
+    run_all = !$test$plusargs("only_rate") && !$test$plusargs("only_jobs") && !$test$plusargs("only_timeout")
+              && !$test$plusargs("only_refusals");
     if (!$value$plusargs("rate_first=%d", first)) first = 0;
     if (!$value$plusargs("rate_count=%d", count)) count = 1 << 30;
     if (!$value$plusargs("rate_step=%d", step)) step = 1;
@@ -1115,6 +1395,9 @@
     if (run_all || $test$plusargs("only_jobs")) begin
       run_jobs();
     end
+    if (run_all || $test$plusargs("only_jobs") || $test$plusargs("only_refusals")) begin
+      run_refusals();
+    end
     if (run_all || $test$plusargs("only_timeout")) begin
       run_timeout();
     end
--- a/tests/unit/spi_tb.sv
+++ b/tests/unit/spi_tb.sv
@@ -74,6 +74,7 @@
   logic [N_LANES-1:0]            job_measure;
   logic [N_LANES-1:0]            job_track;
   logic [N_LANES-1:0][3:0]       job_code;
+  logic [N_LANES-1:0]            job_refused;
   logic [N_LANES-1:0][9:0]       job_passes_done;
   logic [N_LANES-1:0]            job_done = '0;
   logic [N_LANES-1:0]            job_error = '0;
@@ -148,6 +149,7 @@
     .job_measure       (job_measure),
     .job_track         (job_track),
     .job_code          (job_code),
+    .job_refused       (job_refused),
     .job_passes_done   (job_passes_done),
     .job_done          (job_done),
     .job_error         (job_error),
@@ -442,6 +444,7 @@
     bist_busy         = 1'b1;
     bist_refused      = 1'b0;
     bist_fail         = 12'hA53;
+    job_refused       = N_LANES'($urandom());
     for (int lane = 0; lane < N_LANES; lane++) begin
       job_code[lane]        = 4'($urandom());
       job_passes_done[lane] = 10'($urandom());
@@ -459,7 +462,7 @@
   task automatic check_status_reads();
     logic [9:0] base;
 
-    check_read(REG_ID, {8'h5C, 8'h4E, 4'd0, 4'(N_LANES), 8'h01}, 25ns, 0);
+    check_read(REG_ID, {8'h5C, 8'h4E, 4'd0, 4'(N_LANES), 8'h03}, 25ns, 0);
     check_read(REG_PORT_STATUS, {17'd0, 3'd5, 1'b0, 3'd3, 2'b00, 2'b01, 2'b00, 2'b10}, 25ns, 0);
     check_read(REG_MEM_RDATA_LO, mem_rdata[31:0], 25ns, 0);
     check_read(REG_MEM_RDATA_HI, mem_rdata[63:32], 25ns, 0);
@@ -470,8 +473,8 @@
     check_read(10'h00F, 32'h0, 25ns, 0);
     for (int lane = 0; lane < N_LANES; lane++) begin
       base = LANE_BASE + 10'(LANE_STRIDE * lane);
-      check_read(base + 10'(LREG_JOB_STATUS), {6'd0, job_passes_done[lane], 12'd0, job_code[lane]},
-                 25ns, 0);
+      check_read(base + 10'(LREG_JOB_STATUS),
+                 {6'd0, job_passes_done[lane], 11'd0, job_refused[lane], job_code[lane]}, 25ns, 0);
       check_read(base + 10'(LREG_RES_NRSRP), res_nrsrp[lane], 25ns, 0);
       check_read(base + 10'(LREG_RES_TIMING), res_timing[lane], 25ns, 0);
       check_read(base + 10'(LREG_RES_NSINR), res_nsinr[lane], 25ns, 0);
@@ -485,6 +488,31 @@
     end
   endtask
 
+  // Each lane's refused flag in JOB_STATUS bit 4, set alone and cleared alone
+  task automatic refused_flag_check();
+    logic [N_LANES-1:0] patterns [$];
+    logic [9:0]         address;
+
+    for (int lane = 0; lane < N_LANES; lane++) begin
+      patterns.push_back(N_LANES'(1 << lane));
+      patterns.push_back(~N_LANES'(1 << lane));
+    end
+
+    foreach (patterns[index]) begin
+      @(posedge clk);
+      #(1ns);
+      job_refused = patterns[index];
+      for (int lane = 0; lane < N_LANES; lane++) begin
+        job_code[lane] = 4'($urandom());
+      end
+      for (int lane = 0; lane < N_LANES; lane++) begin
+        address = LANE_BASE + 10'(LANE_STRIDE * lane) + 10'(LREG_JOB_STATUS);
+        check_read(address, {6'd0, job_passes_done[lane], 11'd0, job_refused[lane], job_code[lane]},
+                   25ns, 0);
+      end
+    end
+  endtask
+
   // ==========================================================================
   // Special cases
   // ==========================================================================
@@ -772,6 +800,7 @@
     #(200ns);
 
     check_status_reads();
+    refused_flag_check();
 
     for (int delay = 0; delay < 2; delay++) begin
       for (int phase = 0; phase < PHASES; phase++) begin
