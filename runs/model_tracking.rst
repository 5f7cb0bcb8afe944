=====================================
Tracking loop in the reference model
=====================================

1. Set-up
=========

The loop was closed around the bit-exact correlator, ``ang()``, the ``adj_freq`` and ``adj_phase`` arithmetic and the NCO word units of the model (``model/scn_model.py``). The lane itself was replaced by an ideal mixer at the lane output rate of 240 kS/s: every output sample is rotated by the exact 32-bit NCO phase, which advances by 32 times the frequency word per output sample, and rounded to an integer. CIC and FIR are left out of the loop, since their delay of about 5 samples is constant and their gain is 1.

The synthetic NB-IoT cell sends a sign reference of L = 256 complex taps at word 1,000 of every 2,400-sample frame with amplitude A = 256 per component and nothing else. Complex Gaussian noise is added with the per-sample SNR stated for each run (A^2 over the noise power per complex sample, at 240 kS/s), so the reference gives about 24 dB more per pass at 0 dB. The job folds every frame at offset 0 for 1,024 passes, and the tracking sweep uses D = 992 (lag 8 on the reference), XS = 8 and CS = 8, which hold 1,024 passes without saturation. The correction of pass p reaches the NCO 7 output samples into pass p + 1, which is the length of a 2,400-word sweep at 364.6 cycles per sample. No correction is sent after the last pass, because the job has ended.

The run is repeated with ``python3 model/run_tracking.py`` (about a minute on one thread, seed 1). Its output was kept in ``build/model/tracking.txt``, and the tables below are taken from it.

2. Units, sign and gains
========================

FREQ_ERR is the phase advance between the two halves, L/2 samples apart, so a residual of f Hz gives 65536 f (L/2) / 240,000 units (34.95 units per Hz at L = 256). One NCO LSB is 7.68e6 / 2^32 = 1.788 mHz. The full correction is therefore 4096 / L LSBs per FREQ_ERR unit, which is FGAIN = 2^20 / L in Q8 (4096 at L = 256), and the loop gain is FGAIN L / 2^20. PGAIN = 256 applies the full phase error, because PHASE_ERR and ``adj_phase`` are both in 2^-16 cycles.

Both gains are positive. The mixer multiplies by exp(-j phase), so a cell above the NCO gives a positive FREQ_ERR and needs a larger word, and a newest pass ahead of the buffer needs a phase advance. The sign and the unit were checked at 60 dB with XS = 2: the first pass of a 50 Hz step gave FREQ_ERR = 1,742 against the predicted 1,748, FGAIN = 4096 left 0.16 Hz after one correction, and FGAIN = -1024 diverged to 552 Hz in 12 frames.

Note that the unit gain does not fit the 16-bit register in two cases. For LTE-M at 1.92 MS/s the full correction is FGAIN = 2^23 / L (32,768 at L = 256), so the loop gain is limited to just under 1, and NB-IoT references shorter than 32 taps cannot reach a loop gain of 1 either.

3. Results
==========

The table below gives the folded amplitude \|C_8\| (amp) of the whole buffer, normalized to the coherent value 2 L A times the pass count, at passes 512 and 1,024, and the rms residual frequency of the last 256 frames. Columns ``f`` steer the frequency alone (PGAIN = 0) and columns ``fp`` steer frequency and phase (PGAIN = 256). Every run of a row has the same noise.

======  ====  =====  =====  ======  =====  ======  =======  ======
SNR dB  case  FGAIN  f 512  f 1024  f rms  fp 512  fp 1024  fp rms
======  ====  =====  =====  ======  =====  ======  =======  ======
     0  step   4096  0.081   0.060  22.71   0.665    0.657   21.18
     0  step   1024  0.124   0.093   7.25   0.914    0.920    6.72
     0  step    256  0.150   0.185   3.54   0.946    0.965    2.80
     0  step     64  0.067   0.133   1.51   0.862    0.928    1.68
     0  ramp   4096  0.079   0.030  20.46   0.634    0.657   19.54
     0  ramp   1024  0.057   0.018   8.32   0.914    0.913    7.46
     0  ramp    256  0.103   0.139   3.07   0.976    0.978    3.39
     0  ramp     64  0.103   0.024   0.97   0.994    0.995    1.29
     0  late   4096  0.106   0.043  22.04   0.654    0.659   20.42
     0  late   1024  0.094   0.025   7.21   0.904    0.903    7.49
     0  late    256  0.078   0.140   3.38   0.976    0.976    3.48
     0  late     64  0.120   0.041   1.93   0.992    0.989    1.44
   -10  step    256  0.052   0.009  11.38   0.675    0.755    9.12
   -10  step     64  0.098   0.060   4.83   0.831    0.898    3.81
   -10  ramp    256  0.106   0.076  10.89   0.778    0.789   11.08
   -10  ramp     64  0.081   0.059   5.52   0.917    0.932    5.37
   -10  late    256  0.026   0.059   9.46   0.802    0.815   10.17
   -10  late     64  0.080   0.020   4.86   0.920    0.935    5.48
======  ====  =====  =====  ======  =====  ======  =======  ======

Frequency steering alone fails in every case and at every SNR, although its frequency settles. A single pass measures the frequency with an rms error of 22 Hz at 0 dB and 61 Hz at -10 dB (taken with the loop open), because the two halves are only 0.53 ms apart. The loop passes part of that error to the NCO every frame, and the phase of the next pass moves by the residual times 10 ms (0.035 cycles rms at 3.5 Hz), so the phase walks at random and the buffer folds incoherently. With phase steering the folded amplitude holds 0.90 to 0.99 at 0 dB for FGAIN of 1024 or less. Smaller FGAIN lowers the frequency noise and helps as long as the loop still pulls in: at -10 dB, FGAIN = 64 is best.

The chosen gains are FGAIN = 256 (loop gain 1/16) and PGAIN = 256 at 0 dB and above, with FGAIN = 64 below. A host that lowers FGAIN after the first passes does better still, as the next table shows (PGAIN = 256 throughout).

======  ====================  =======  =========  =======  =========  =======  =========
SNR dB                 FGAIN  step 64  step 1024  ramp 64  ramp 1024  late 64  late 1024
======  ====================  =======  =========  =======  =========  =======  =========
     0  1024 to 256 after 16    0.943      0.974    0.960      0.974    0.962      0.972
     0   1024 to 64 after 32    0.926      0.991    0.940      0.992    0.946      0.986
   -10    256 to 64 after 64    0.706      0.920    0.896      0.934    0.884      0.935
======  ====================  =======  =========  =======  =========  =======  =========

4. Per frame
============

The next three tables follow the residual frequency at the reference (Hz), the PHASE_ERR of the sweep (degrees) and the folded amplitude frame by frame at 0 dB, with frequency steering alone (``f``) and with phase steering (``fp``). The step case (a) starts with the 50 Hz error at the first frame and uses FGAIN = 256.

=====  =====  ======  ======  =====  ======  =======
frame   f Hz   f deg   f amp  fp Hz  fp deg   fp amp
=====  =====  ======  ======  =====  ======  =======
    1  50.00     0.0   1.045  50.00     0.0    1.045
    2  49.13   177.8   0.021  49.13   177.8    0.021
    4  41.88   153.9   0.112  43.33    88.3    0.367
    8  28.40  -174.7   0.081  36.08    97.7    0.242
   16  13.83   122.1   0.062  19.54    66.2    0.305
   64  -0.23    -5.7   0.458   2.13    11.1    0.735
  512  -3.81     8.1   0.150  -0.33    -3.0    0.946
 1024  -4.63  -111.3   0.185   6.67    17.5    0.965
=====  =====  ======  ======  =====  ======  =======

At 50 Hz the phase advances by half a cycle per frame, so the first two passes cancel (0.021) and the phase error cannot tell its own sign until the frequency has come down. Phase steering recovers the fold once the residual is below about 20 Hz. The ramp case (b) rises at 1 Hz/s from 0 at the first frame, with FGAIN = 256.

=====  =====  ======  ======  =====  ======  =======
frame   f Hz   f deg   f amp  fp Hz  fp deg   fp amp
=====  =====  ======  ======  =====  ======  =======
    1   0.00     0.0   1.056   0.00     0.0    1.056
    2   3.18     0.5   0.996   3.18     0.5    0.996
    4   4.51    28.2   0.957   4.65    12.2    0.975
    8   7.98    71.0   0.799   4.68    13.1    0.973
   16   1.63   130.0   0.170   5.57    18.7    0.954
   64  -0.54  -129.1   0.047   3.97    16.1    0.979
  512  -1.97  -179.8   0.103  -2.23    -8.6    0.976
 1024  -2.33   128.6   0.139   0.81     1.4    0.978
=====  =====  ======  ======  =====  ======  =======

The ramp itself moves the frequency by only 0.01 Hz per frame, so its lag is far below the noise, and the results are those of a steady cell. The late step case (c) adds 12.5 Hz after pass 512 with FGAIN = 1024 (loop gain 1/4).

=====  =====  =====  ======  ======  ======  =======
frame   f Hz  f deg   f amp   fp Hz  fp deg   fp amp
=====  =====  =====  ======  ======  ======  =======
    1   0.00    0.0   1.056    0.00     0.0    1.056
    2  12.65   17.4   0.966   12.65    17.4    0.966
    4  15.54  110.3   0.577    9.77    39.9    0.870
   16   8.84  117.7   0.413    5.79    14.0    0.850
   64  -0.99   58.8   0.215    5.98    12.2    0.937
  512  -8.65   40.0   0.094    2.82    15.5    0.904
  513   9.61   39.7   0.095   18.72    34.2    0.904
  516   5.65   88.6   0.096    5.93    44.2    0.901
  544   4.63   23.3   0.119   -8.39   -22.6    0.901
 1024   3.66   94.8   0.025   -5.35    -1.1    0.903
=====  =====  =====  ======  ======  ======  =======

At 0 dB the frequency noise has already spoilt the frequency-only fold before the step (0.094 at pass 512), which hides the mechanism of case (c). The same case was therefore also run at 30 dB. A first-order loop with gain g lets a step of f slip by f T / g cycles before it settles, which is 12.5 Hz x 10 ms x 4 = 0.5 cycles here, so the passes after the step fold in antiphase to the first 512. The table shows the frequency-only amplitude falling from 0.802 to 0.693 over the second half, while phase steering holds 0.98 and brings PHASE_ERR back below 5 degrees within 16 frames.

=====  =====  ======  ======  =====  ======  =======
frame   f Hz   f deg   f amp  fp Hz  fp deg   fp amp
=====  =====  ======  ======  =====  ======  =======
  512  -0.67   114.1   0.802   1.42     6.8    0.982
  513   9.47   129.9   0.799   9.90    19.7    0.982
  514   7.16   159.9   0.796  12.20    40.6    0.981
  516   9.50  -146.5   0.790   6.38    22.2    0.981
  520   3.24   -85.7   0.782   1.70    12.1    0.981
  528  -2.05   -41.8   0.780  -0.56    -4.6    0.981
  640  -1.03     7.1   0.811   0.05     2.3    0.984
 1024   0.15  -140.3   0.693   3.79     7.6    0.988
=====  =====  ======  ======  =====  ======  =======

5. Correction from the whole buffer
===================================

The scheme that the design review rejected (R8) takes FREQ_ERR from the split halves of the whole accumulated buffer. It was run bit-exact against the newest-pass scheme, both at FGAIN = 4096 and PGAIN = 0, at 40 dB with XS = 4 for 64 passes. The last column is the review's arithmetic, in which each frame subtracts the mean residual of all earlier frames.

=====  =========  ===========  =========  ===========  ============
frame  newest Hz   newest amp  buffer Hz   buffer amp  mean rule Hz
=====  =========  ===========  =========  ===========  ============
    1      50.00        0.995      50.00        0.995         50.00
    2       1.31        0.654       1.31        0.654          0.00
    3      -0.81        0.698     -23.93        0.765        -25.00
    4       0.33        0.754     -26.62        0.648        -33.33
    5       0.28        0.794     -30.68        0.331        -31.25
    8      -0.13        0.864     -76.51        0.318         -2.02
   12      -0.93        0.907     -29.02        0.239         24.01
   16       1.36        0.930      -7.79        0.104         16.89
   32      -0.53        0.964     919.24        0.061        -10.80
   64      -0.07        0.982   -9767.54        0.051        -13.84
=====  =========  ===========  =========  ===========  ============

The bit-exact buffer scheme follows the review's figures for four frames (50, 1.3, -23.9, -26.6, -30.7 Hz) and then does worse than the arithmetic, because its buffer folds incoherently and the split-half angle of that buffer no longer measures the mean. It runs away past 900 Hz by frame 32. The review's 24.8 Hz appears at frame 13 of the arithmetic when the first frame is counted as 1. The newest-pass scheme settles in one frame.

6. Open points
==============

The scheme of the design decisions works with phase steering and fails without it, so PGAIN must be set in every tracking job. Three points remain for the lead to decide.

- The split-half estimate is noisy (22 Hz rms per pass at 0 dB), so a single fixed FGAIN is a compromise between pull-in and noise. The host can schedule the gain (section 3), or the correlator could add a frequency term from PHASE_ERR, whose baseline of 10 ms is 19 times longer than L/2 samples. That second option was not run.
- XS is fixed for the whole job and must hold the buffer of the last pass, so one pass contributes only about 2,047 / P LSBs per sample to x'. Below about 0 dB the noise dithers this, but at 30 dB and above the undithered quantization leaves a per-pass frequency error of about 5 Hz rms (seen with the loop open at 30 dB).
- ``ang()`` has no input normalization. At the small per-pass differences of early passes (a magnitude of a few hundred) its error is up to 250 units (1.4 degrees), against 4 units above 10^4.

Not run: the real lane (CIC, FIR and table mixer) inside the loop, the adjustment applied at an input sample inside a decimation window, LTE-M, and a reference that falls within the first 7 samples of a pass, which would see the correction partly.
