diff -ruN a/rtl/scn_accumulator.sv b/rtl/scn_accumulator.sv
--- a/rtl/scn_accumulator.sv
+++ b/rtl/scn_accumulator.sv
@@ -36,6 +36,7 @@
 
   // Host status
   output logic [LANES-1:0][3:0]    job_status,
+  output logic [LANES-1:0]         job_refused,
   output logic [LANES-1:0][9:0]    passes_done,
   output logic [LANES-1:0]         job_done_pulse,
   output logic [LANES-1:0]         job_error_pulse,
@@ -84,6 +85,7 @@
   logic [14:0]            accept_end;
   logic [LANES-1:0]       refuse;
   logic [3:0]             refuse_code;
+  logic                   refuse_own;
   logic [LANES-1:0]       base_load;
   logic [3:0]             base_bank;
   logic [10:0]            base_row;
@@ -111,6 +113,7 @@
     .accept_end     (accept_end),
     .refuse         (refuse),
     .refuse_code    (refuse_code),
+    .refuse_own     (refuse_own),
     .base_load      (base_load),
     .base_bank      (base_bank),
     .base_row       (base_row)
@@ -162,6 +165,7 @@
       .accept_end      (accept_end),
       .refuse          (refuse[l]),
       .refuse_code     (refuse_code),
+      .refuse_own      (refuse_own),
       .push            (push[l]),
       .push_i          (push_i[l]),
       .push_q          (push_q[l]),
@@ -172,6 +176,7 @@
       .word_issued     (word_issued[l]),
       .word_last       (word_last[l]),
       .job_status      (job_status[l]),
+      .job_refused     (job_refused[l]),
       .passes_done     (passes_done[l]),
       .job_done_pulse  (job_done_pulse[l]),
       .job_error_pulse (job_error_pulse[l]),
diff -ruN a/rtl/scn_chip.sv b/rtl/scn_chip.sv
--- a/rtl/scn_chip.sv
+++ b/rtl/scn_chip.sv
@@ -491,6 +491,7 @@
   logic [N_LANES-1:0]       job_measure;
   logic [N_LANES-1:0]       job_track;
   logic [N_LANES-1:0][3:0]  job_status;
+  logic [N_LANES-1:0]       job_refused;
   logic [N_LANES-1:0][9:0]  passes_done;
   logic [N_LANES-1:0]       job_done;
   logic [N_LANES-1:0]       job_error;
@@ -527,6 +528,7 @@
     .job_track       (job_track),
     .job_abort       (job_abort),
     .job_status      (job_status),
+    .job_refused     (job_refused),
     .passes_done     (passes_done),
     .job_done_pulse  (job_done),
     .job_error_pulse (job_error),
@@ -706,6 +708,7 @@
     .job_measure       (job_measure),
     .job_track         (job_track),
     .job_code          (job_status),
+    .job_refused       (job_refused),
     .job_passes_done   (passes_done),
     .job_done          (job_done),
     .job_error         (job_error),
diff -ruN a/rtl/scn_host.sv b/rtl/scn_host.sv
--- a/rtl/scn_host.sv
+++ b/rtl/scn_host.sv
@@ -49,6 +49,7 @@
   output logic [N_LANES-1:0]            job_measure,
   output logic [N_LANES-1:0]            job_track,
   input  logic [N_LANES-1:0][3:0]       job_code,
+  input  logic [N_LANES-1:0]            job_refused,
   input  logic [N_LANES-1:0][9:0]       job_passes_done,
   input  logic [N_LANES-1:0]            job_done,
   input  logic [N_LANES-1:0]            job_error,
@@ -293,6 +294,7 @@
     .job_measure          (job_measure),
     .job_track            (job_track),
     .job_code             (job_code),
+    .job_refused          (job_refused),
     .job_passes_done      (job_passes_done),
     .job_done             (job_done),
     .job_error            (job_error),
diff -ruN a/rtl/scn_host_registers.sv b/rtl/scn_host_registers.sv
--- a/rtl/scn_host_registers.sv
+++ b/rtl/scn_host_registers.sv
@@ -51,6 +51,7 @@
   output logic [N_LANES-1:0]            job_measure,
   output logic [N_LANES-1:0]            job_track,
   input  logic [N_LANES-1:0][3:0]       job_code,
+  input  logic [N_LANES-1:0]            job_refused,
   input  logic [N_LANES-1:0][9:0]       job_passes_done,
   input  logic [N_LANES-1:0]            job_done,
   input  logic [N_LANES-1:0]            job_error,
@@ -98,7 +99,7 @@
   output logic [1:0]                    irq
 );
 
-  localparam logic [31:0] ID_VALUE = {8'h5C, 8'h4E, 4'd0, 4'(N_LANES), 8'h01};
+  localparam logic [31:0] ID_VALUE = {8'h5C, 8'h4E, 4'd0, 4'(N_LANES), 8'h03};
 
   // Interrupt bits
   localparam int          IRQ_DONE  = 0;
@@ -511,6 +512,7 @@
         LREG_JOB_MASK:      lane_word[lane][9:0] = job_mask[lane];
         LREG_JOB_STATUS: begin
           lane_word[lane][3:0]   = job_code[lane];
+          lane_word[lane][4]     = job_refused[lane];
           lane_word[lane][25:16] = job_passes_done[lane];
         end
         LREG_CORR_LAG:      lane_word[lane][13:0] = corr_lag[lane];
diff -ruN a/rtl/scn_job_control.sv b/rtl/scn_job_control.sv
--- a/rtl/scn_job_control.sv
+++ b/rtl/scn_job_control.sv
@@ -34,6 +34,7 @@
   input  logic [14:0] accept_end,
   input  logic        refuse,
   input  logic [3:0]  refuse_code,
+  input  logic        refuse_own,
 
   // Queue
   output logic        push,
@@ -50,6 +51,7 @@
 
   // Status
   output logic [3:0]  job_status,
+  output logic        job_refused,
   output logic [9:0]  passes_done,
   output logic        job_done_pulse,
   output logic        job_error_pulse,
@@ -229,7 +231,7 @@
         job_error_pulse <= 1'b1;
       end
       else begin
-        if (refuse) begin
+        if (refuse && !refuse_own) begin
           job_status <= refuse_code;
         end
         if (job_active && word_zero && passes_started == 11'd0) begin
@@ -249,6 +251,19 @@
 
   assign passes_done = passes_count[9:0];
 
+  // Start refused for the lane's own active job
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      job_refused <= 1'b0;
+    end
+    else if (accept) begin
+      job_refused <= 1'b0;
+    end
+    else if (refuse && refuse_own) begin
+      job_refused <= 1'b1;
+    end
+  end
+
   // Strobe timeout and sample count
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
diff -ruN a/rtl/scn_start_check.sv b/rtl/scn_start_check.sv
--- a/rtl/scn_start_check.sv
+++ b/rtl/scn_start_check.sv
@@ -33,6 +33,7 @@
   output logic [14:0]            accept_end,
   output logic [LANES-1:0]       refuse,
   output logic [3:0]             refuse_code,
+  output logic                   refuse_own,
   output logic [LANES-1:0]       base_load,
   output logic [3:0]             base_bank,
   output logic [10:0]            base_row
@@ -55,6 +56,7 @@
   logic [LANE_BITS-1:0] lane;
   logic [LANE_BITS-1:0] first_pending;
   logic                 busy;
+  logic                 bist_idle;
   logic                 out_of_range;
   logic [LANES-1:0]     overlap;
   logic [14:0]          base;
@@ -131,6 +133,7 @@
       state          <= IDLE;
       lane           <= '0;
       busy           <= 1'b0;
+      bist_idle      <= 1'b0;
       out_of_range   <= 1'b0;
       overlap        <= '0;
       base           <= '0;
@@ -174,6 +177,7 @@
 
         LIMITS: begin
           busy         <= active_padded[lane] | bist_busy;
+          bist_idle    <= !bist_busy;
           out_of_range <= limits_bad;
           base         <= base_padded[lane];
           region_end   <= base_padded[lane] + length[14:0];
@@ -228,6 +232,10 @@
     end
   end
 
+  // A refusal is the lane's own job's when the lane was busy and the BIST
+  // was not, as seen by the check
+  assign refuse_own = busy & bist_idle;
+
   assign accept_end = region_end;
   assign base_bank  = remainder[3:0];
   assign base_row   = quotient;
