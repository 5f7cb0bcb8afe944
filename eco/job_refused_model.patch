--- a/model/README.rst
+++ b/model/README.rst
@@ -27,6 +27,9 @@
     track_adjust(freq_err, phase_err, freq_gain, phase_gain) -> (adj_freq, adj_phase)
     taps_from_words(words) -> (tap_i, tap_q)
     words_from_taps(tap_i, tap_q) -> words
+    JobStatus()
+        .accept(), .refuse(own, code name), .first_strobe(), .end(code name), .soft_reset(), .reset()
+        .word -> JOB_STATUS bits 4:0
 
 The values they return are described in the next table.
 
@@ -101,3 +104,5 @@
 ======================  ============================================  ==========================
 
 ``LaneBySample`` and ``lane()`` were compared on 20,000 random full-scale samples with three strobes and two adjustments in both modes, and gave the same output. ``gen_vectors.py --check`` repeats that comparison on every case it reads back.
+
+``JobStatus`` follows the JOB_STATUS rules of the Olavarria-SCN Interface Specification (sections 5.3 and 6). ``scn_model.py --check`` steps it through refusals while a job waits and runs, in the cycle of its end and after it, on an idle lane and while the BIST runs, and through soft reset and rst_n, and exits with an error on the first word that differs.
--- a/model/scn_model.py
+++ b/model/scn_model.py
@@ -245,6 +245,123 @@
     return None
 
 
+# ----------------------------------------------------------------------------
+# Job status
+# ----------------------------------------------------------------------------
+
+STATUS_CODES = {'IDLE': 0, 'WAIT': 1, 'RUN': 2, 'DONE': 3, 'ERR_BUSY': 8, 'ERR_RANGE': 9,
+                'ERR_OVERLAP': 10, 'ERR_TIMEOUT': 11, 'ERR_COUNT': 12, 'ERR_RESET': 13,
+                'ERR_OVERFLOW': 14, 'ERR_ABORT': 15}
+REFUSED_BIT = 4
+
+
+class JobStatus:
+    """JOB_STATUS bits 4:0 of one lane.
+
+    Events are applied in the order in which they reach the register. A
+    refusal that lands in the cycle in which the job ends is applied before
+    the end. own tells whether the start check found the lane's own job in
+    WAIT or RUN when it took up the start. Such a refusal sets bit 4 and
+    keeps the code even when the job has ended before the refusal lands.
+    """
+
+    def __init__(self):
+        self.reset()
+
+    def reset(self):
+        self.code = STATUS_CODES['IDLE']
+        self.refused = False
+
+    @property
+    def active(self):
+        return self.code in (STATUS_CODES['WAIT'], STATUS_CODES['RUN'])
+
+    @property
+    def word(self):
+        return self.code | (int(self.refused) << REFUSED_BIT)
+
+    def accept(self):
+        self.code = STATUS_CODES['WAIT']
+        self.refused = False
+
+    def refuse(self, own, name='ERR_BUSY'):
+        if own:
+            self.refused = True
+        else:
+            self.code = STATUS_CODES[name]
+
+    def first_strobe(self):
+        self.code = STATUS_CODES['RUN']
+
+    def end(self, name='DONE'):
+        self.code = STATUS_CODES[name]
+
+    def soft_reset(self):
+        if self.active:
+            self.code = STATUS_CODES['ERR_RESET']
+
+
+def check_job_status():
+    def expect(status, word, case):
+        if status.word != word:
+            raise AssertionError(f'{case}: JOB_STATUS 0x{status.word:02X}, expected 0x{word:02X}')
+
+    lane = JobStatus()
+    other = JobStatus()
+
+    # Refused while waiting, running and at the end
+    lane.accept()
+    lane.refuse(own=True)
+    expect(lane, 0x11, 'refused while waiting')
+    lane.first_strobe()
+    expect(lane, 0x12, 'running')
+    lane.refuse(own=True)
+    expect(lane, 0x12, 'refused while running')
+    lane.end()
+    expect(lane, 0x13, 'done')
+    expect(other, 0x00, 'other lane')
+
+    # Idle refusals write their code and keep bit 4
+    lane.refuse(own=False, name='ERR_RANGE')
+    expect(lane, 0x19, 'idle refusal with bit 4 set')
+    other.refuse(own=False, name='ERR_OVERLAP')
+    expect(other, 0x0A, 'idle refusal with bit 4 clear')
+
+    # Refusal in the cycle of the end, and one that lands after it
+    for name, code in (('DONE', 0x13), ('ERR_COUNT', 0x1C)):
+        lane.accept()
+        lane.first_strobe()
+        lane.refuse(own=True)
+        lane.end(name)
+        expect(lane, code, f'refused in the cycle of the end ({name})')
+        lane.accept()
+        lane.first_strobe()
+        lane.end(name)
+        lane.refuse(own=True)
+        expect(lane, code, f'job ended ({name}) before the refusal landed')
+    lane.accept()
+    lane.end('ERR_ABORT')
+    lane.refuse(own=True)
+    expect(lane, 0x1F, 'job aborted before the refusal landed')
+
+    # BIST refusals write ERR_BUSY and keep bit 4
+    lane.refuse(own=False)
+    expect(lane, 0x18, 'BIST refusal with bit 4 set')
+    other.refuse(own=False)
+    expect(other, 0x08, 'BIST refusal with bit 4 clear')
+
+    # Soft reset keeps bit 4, the next accepted start and rst_n clear it
+    lane.accept()
+    expect(lane, 0x01, 'accepted start')
+    lane.refuse(own=True)
+    lane.soft_reset()
+    expect(lane, 0x1D, 'soft reset')
+    lane.soft_reset()
+    expect(lane, 0x1D, 'soft reset of an idle lane')
+    lane.reset()
+    expect(lane, 0x00, 'rst_n')
+
+
 def selected_strobes(out_frame, job, start=0):
     # A strobe's count is the number of strobes before it in the lane stream
     # (mod 8), so the first strobe after lane reset has count 0.
@@ -459,3 +576,12 @@
     adj_freq = wrap(total >> 8, 32) & 0xFFFFFFFF
     adj_phase = ((phase_err * phase_gain) >> 8) & 0xFFFF
     return adj_freq, adj_phase
+
+
+if __name__ == '__main__':
+    import sys
+
+    if sys.argv[1:] != ['--check']:
+        sys.exit('usage: scn_model.py --check')
+    check_job_status()
+    print('job status check passed')
