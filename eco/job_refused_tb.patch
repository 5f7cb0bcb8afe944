--- a/tb/README.rst
+++ b/tb/README.rst
@@ -34,7 +34,7 @@
 twice, the second time with both DCLKs at 130.2 ns (``+dclk_ns=130.2``).
 The resets run is also made twice, the second time from a random start of
 every register and memory (``+verilator+rand+reset+2 +verilator+seed+7``).
-The eleven runs together take about 42 s of processor time with Verilator
+The twelve runs together take about 38 s of processor time with Verilator
 5.046.
 
 ============= ======== ==========================================================================
@@ -78,7 +78,16 @@
                        restarted job (ERR_COUNT), DCLK stopped for good and a stream without
                        strobes (ERR_TIMEOUT at 962,500 cycles), regions released.
 bist          3.6 ms   Range, overlap and busy refusals, abort, BIST refused while a job waits,
-                       March C- on all banks, job start and memory access during the BIST.
+                       March C- on all banks, job start and memory access during the BIST. Starts
+                       refused with ERR_BUSY during the BIST keep bit 4 of JOB_STATUS, set on
+                       lane 0 by its earlier refusal and clear on lane 1.
+refusals      2.1 ms   Starts refused on lanes 0 and 1 while their LTE-M jobs wait and run, with
+                       the job's code in bits 3:0 through WAIT, RUN and DONE and bit 4 set.
+                       Range refusals on an idle lane with bit 4 clear and set, bit 4 cleared
+                       by an accepted start and by rst_n and kept by lane and port soft resets.
+                       Lane 2 holds a waiting job that no refusal on the other lanes changes.
+                       A start on lane 0 while it is held in lane soft reset is accepted, ends
+                       with ERR_RESET, raises the lane's error interrupt and clears bit 4.
 ============= ======== ==========================================================================
 
 ``FIGURE sweep_cycles`` is measured from the rising edge of ``spi_cs_n`` that
@@ -167,6 +176,7 @@
 Host sweep of a lane with no active job      TIMING adds JOB_OFFSET, as the reference model does
 Lane after its soft reset                    LANE_CTRL and NCO_FREQ read 0 and are written
                                              again before the next job
+Lane soft reset of an idle lane              raises no interrupt
 ============================================ =====================================================
 
 5. Surviving mutants
--- a/tb/scn_chip_tb.sv
+++ b/tb/scn_chip_tb.sv
@@ -13,7 +13,7 @@
 
   localparam int N_LANES = 3;
   localparam logic [31:0] LANE_BITS = (32'h1 << N_LANES) - 1;
-  localparam logic [31:0] ID_VALUE = {8'h5C, 8'h4E, 4'd0, 4'(N_LANES), 8'h01};
+  localparam logic [31:0] ID_VALUE = {8'h5C, 8'h4E, 4'd0, 4'(N_LANES), 8'h03};
   localparam logic [31:0] ALL_SOFT_RESETS = (LANE_BITS << 8) | 32'h3;
 
   localparam logic [9:0] ID           = 10'h000;
@@ -462,6 +462,15 @@
       fail($sformatf("%s: lane %0d JOB_STATUS code %0d, expected %0d", name, lane, data[3:0], code));
   endtask
 
+  task automatic expect_refused(input int lane, input int code, input bit refused, input string name);
+    logic [31:0] data;
+    lane_read(lane, JOB_STATUS, data);
+    checks++;
+    if (data[3:0] != code || data[4] !== refused)
+      fail($sformatf("%s: lane %0d JOB_STATUS code %0d bit 4 %b, expected code %0d bit 4 %b",
+                     name, lane, data[3:0], data[4], code, refused));
+  endtask
+
   // ==========================================================================
   // Memory access and jobs
   // ==========================================================================
@@ -2452,7 +2461,7 @@
 
     // Busy keeps the region
     job_start(0, 1'b0, 1'b0);
-    expect_job(0, ST_BUSY, "start while the lane job runs");
+    expect_refused(0, ST_WAIT, 1'b1, "start while the lane job waits");
     job_setup(2, 0, 1, 0, 0, 0, 0);
     job_start(2, 1'b0, 1'b0);
     expect_job(2, ST_OVERLAP, "region of the busy lane still held");
@@ -2461,7 +2470,7 @@
     reg_write(BIST_CTRL, 32'h1);
     reg_expect(BIST_STATUS, 32'h4, 32'h7, "BIST refused while a job is active");
     lane_write(0, JOB_CTRL, 32'h2);
-    expect_job(0, ST_ABORT, "abort");
+    expect_refused(0, ST_ABORT, 1'b1, "abort after the refusal");
     job_start(2, 1'b0, 1'b0);
     expect_job(2, ST_WAIT, "job on the aborted region");
     for (int lane = 1; lane < N_LANES; lane++)
@@ -2476,7 +2485,11 @@
     reg_expect(BIST_STATUS, 32'h1, 32'h7, "BIST busy");
     job_setup(1, 0, 1, 0, 0, 0, 0);
     job_start(1, 1'b0, 1'b0);
-    expect_job(1, ST_BUSY, "job start while the BIST runs");
+    expect_refused(1, ST_BUSY, 1'b0, "job start while the BIST runs");
+    job_setup(0, 12000, 1, 0, 0, 0, 0);
+    job_start(0, 1'b0, 1'b0);
+    expect_refused(0, ST_BUSY, 1'b1, "job start while the BIST runs, bit 4 set");
+    reg_expect(BIST_STATUS, 32'h1, 32'h7, "BIST still busy after the refusals");
     reg_write(MEM_ADDR, 5);
     reg_write(MEM_CMD, 32'h1);
     reg_expect(MEM_STATUS, 32'h1, 32'h3, "memory read waits for the BIST");
@@ -2498,6 +2511,124 @@
     job_setup(2, 12000, 1, 0, 0, 0, 0);
     job_start(2, 1'b0, 1'b0);
     expect_job(2, ST_WAIT, "job after BIST");
+    expect_refused(0, ST_BUSY, 1'b1, "lane 0 after the BIST");
+  endtask
+
+  // ==========================================================================
+  // Run refusals: JOB_STATUS bit 4 of starts refused on busy and idle lanes
+  // ==========================================================================
+
+  // Lanes 0 and 1 fold one LTE-M half-frame of port 0, whose strobes start
+  // at sample 1000, so that their jobs end 1.8 ms after the strobe. Lane 2
+  // holds a job that waits on the quiet port 1 and must not change while the
+  // other lanes are refused. Port 0 keeps running after the jobs end, and its
+  // next strobe comes after the last check.
+  task automatic test_refusals();
+    longint at_cycle;
+
+    lane_setup(0, 1'b1, 0, 32'h0);
+    lane_setup(1, 1'b1, 0, 32'h0);
+    lane_setup(2, 1'b0, 1, 32'h0);
+
+    // Idle lane with bit 4 clear
+    job_setup(2, 19200, 0, 0, 0, 0, 0);
+    job_start(2, 1'b0, 1'b0);
+    expect_refused(2, ST_RANGE, 1'b0, "range refusal on an idle lane");
+
+    // Refused while waiting, then accepted on another lane
+    job_setup(0, 0, 1, 0, 0, 0, 0);
+    job_start(0, 1'b0, 1'b0);
+    job_setup(1, 9600, 1, 0, 0, 0, 0);
+    job_start(1, 1'b0, 1'b0);
+    expect_refused(0, ST_WAIT, 1'b0, "lane 0 job started");
+    expect_refused(1, ST_WAIT, 1'b0, "lane 1 job started");
+    job_start(0, 1'b0, 1'b0);
+    expect_refused(0, ST_WAIT, 1'b1, "lane 0 start refused while its job waits");
+    expect_refused(1, ST_WAIT, 1'b0, "lane 1 after the refusal on lane 0");
+    expect_refused(2, ST_RANGE, 1'b0, "lane 2 after the refusal on lane 0");
+    job_setup(2, 19200, 1, 0, 0, 0, 0);
+    job_start(2, 1'b0, 1'b0);
+    expect_refused(2, ST_WAIT, 1'b0, "lane 2 start accepted after the refusal on lane 0");
+    expect_refused(0, ST_WAIT, 1'b1, "lane 0 after the start on lane 2");
+
+    // Refused while running
+    stream_begin(0, 46.0, 1000);
+    wait_sample(0, 4000);
+    expect_refused(0, ST_RUN, 1'b1, "lane 0 job running after its refusal");
+    expect_refused(1, ST_RUN, 1'b0, "lane 1 job running");
+    job_start(1, 1'b0, 1'b0);
+    expect_refused(1, ST_RUN, 1'b1, "lane 1 start refused while its job runs");
+    expect_refused(0, ST_RUN, 1'b1, "lane 0 after the refusal on lane 1");
+    expect_refused(2, ST_WAIT, 1'b0, "lane 2 after the refusal on lane 1");
+    job_start(0, 1'b0, 1'b0);
+    expect_refused(0, ST_RUN, 1'b1, "lane 0 start refused again while its job runs");
+    expect_refused(1, ST_RUN, 1'b1, "lane 1 after the second refusal on lane 0");
+    reg_expect(IRQ_STATUS, 32'h0, 32'hFFFFFFFF, "no interrupt from refused starts");
+
+    // Refused jobs still end with DONE
+    wait_irq_bit(IRQ_DONE + 0, 200000, "lane 0 job done", at_cycle);
+    wait_irq_bit(IRQ_DONE + 1, 20000, "lane 1 job done", at_cycle);
+    expect_refused(0, ST_DONE, 1'b1, "lane 0 job done after its refusals");
+    expect_refused(1, ST_DONE, 1'b1, "lane 1 job done after its refusal");
+    reg_expect(lane_address(0, JOB_STATUS), 32'h1 << 16, 32'h03FF0000, "lane 0 passes completed");
+    reg_expect(lane_address(1, JOB_STATUS), 32'h1 << 16, 32'h03FF0000, "lane 1 passes completed");
+    expect_refused(2, ST_WAIT, 1'b0, "lane 2 after the jobs of lanes 0 and 1");
+    irq_clear(32'hFFFFFFFF);
+
+    // Idle lane with bit 4 set by the earlier job
+    job_setup(0, 0, 0, 0, 0, 0, 0);
+    job_start(0, 1'b0, 1'b0);
+    expect_refused(0, ST_RANGE, 1'b1, "range refusal on an idle lane with bit 4 set");
+    expect_refused(1, ST_DONE, 1'b1, "lane 1 after the range refusal on lane 0");
+    reg_expect(IRQ_STATUS, 32'h0, 32'hFFFFFFFF, "no interrupt from a refusal on an idle lane");
+
+    // Next accepted start clears bit 4
+    job_setup(0, 0, 1, 0, 0, 0, 0);
+    job_start(0, 1'b0, 1'b0);
+    expect_refused(0, ST_WAIT, 1'b0, "lane 0 start accepted after refusals");
+    expect_refused(1, ST_DONE, 1'b1, "lane 1 after the start on lane 0");
+
+    // Lane soft reset keeps bit 4
+    job_start(0, 1'b0, 1'b0);
+    expect_refused(0, ST_WAIT, 1'b1, "lane 0 start refused before its soft reset");
+    control_pulse(32'h1 << 8, 32'h0);
+    expect_refused(0, ST_RESET, 1'b1, "lane 0 soft reset after a refusal");
+    expect_refused(2, ST_WAIT, 1'b0, "lane 2 after the soft reset of lane 0");
+
+    // Port soft reset keeps bit 4
+    job_start(1, 1'b0, 1'b0);
+    expect_refused(1, ST_WAIT, 1'b0, "lane 1 start accepted after its refused job");
+    job_start(1, 1'b0, 1'b0);
+    expect_refused(1, ST_WAIT, 1'b1, "lane 1 start refused before the port soft reset");
+    control_pulse(32'h1, 32'h0);
+    expect_refused(1, ST_RESET, 1'b1, "lane 1 after the soft reset of port 0");
+    expect_refused(2, ST_WAIT, 1'b0, "lane 2 after the soft reset of port 0");
+
+    // Start while the lane is held in soft reset
+    irq_clear(32'hFFFFFFFF);
+    job_setup(0, 0, 0, 0, 0, 0, 0);
+    job_start(0, 1'b0, 1'b0);
+    expect_refused(0, ST_RANGE, 1'b1, "lane 0 range refusal before its held soft reset");
+    job_setup(0, 0, 1, 0, 0, 0, 0);
+    reg_write(CONTROL, 32'h1 << 8);
+    expect_refused(0, ST_RANGE, 1'b1, "lane 0 idle and held in soft reset");
+    reg_expect(IRQ_STATUS, 32'h0, 32'hFFFFFFFF, "no interrupt from the soft reset of an idle lane");
+    job_start(0, 1'b0, 1'b0);
+    expect_refused(0, ST_RESET, 1'b0, "lane 0 start while held in soft reset");
+    reg_expect(IRQ_STATUS, 32'h1 << (IRQ_ERROR + 0), 32'hFFFFFFFF,
+               "start while held in soft reset raises the lane 0 error interrupt only");
+    reg_expect(lane_address(0, JOB_STATUS), 32'h0, 32'h03FF0000, "lane 0 passes after the start in soft reset");
+    expect_refused(2, ST_WAIT, 1'b0, "lane 2 after the start on the held lane 0");
+    reg_write(CONTROL, 32'h0);
+    irq_clear(32'hFFFFFFFF);
+    lane_setup(0, 1'b1, 0, 32'h0);
+    job_start(0, 1'b0, 1'b0);
+    expect_refused(0, ST_WAIT, 1'b0, "lane 0 start after its soft reset is released");
+
+    // rst_n clears bit 4
+    reset_chip(1200.0);
+    for (int lane = 0; lane < N_LANES; lane++)
+      reg_expect(lane_address(lane, JOB_STATUS), 32'h0, 32'hFFFFFFFF, $sformatf("lane %0d JOB_STATUS after rst_n", lane));
   endtask
 
   // ==========================================================================
@@ -2564,6 +2695,7 @@
       "measure":       watchdog_cycles = 700_000;
       "stream_errors": watchdog_cycles = 1_100_000;
       "bist":          watchdog_cycles = 600_000;
+      "refusals":      watchdog_cycles = 300_000;
       default:         watchdog_cycles = 400_000;
     endcase
 
@@ -2585,6 +2717,7 @@
       "measure":       test_measure();
       "stream_errors": test_stream_errors();
       "bist":          test_bist();
+      "refusals":      test_refusals();
       "workload":      test_workload();
       default:         fail({"unknown run ", test_name});
     endcase
--- a/design.json
+++ b/design.json
@@ -87,6 +87,7 @@
       "+test=measure",
       "+test=stream_errors",
       "+test=bist",
+      "+test=refusals",
       "+test=resets +seed=7 +verilator+rand+reset+2 +verilator+seed+7"
     ],
     "timescale": "1ns/1ps"
