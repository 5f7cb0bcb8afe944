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

The scheme of the design decisions works with phase steering and fails without it, so PGAIN must be set in every tracking job. Three points remain open.

- The split-half estimate is noisy (22 Hz rms per pass at 0 dB), so a single fixed FGAIN is a compromise between pull-in and noise. The host can schedule the gain (section 3), or the correlator can add a frequency term from PHASE_ERR, whose baseline of 10 ms is 19 times longer than L/2 samples. That second option is run in section 7.
- XS is fixed for the whole job and must hold the buffer of the last pass, so one pass contributes only about 2,047 / P LSBs per sample to x'. Below about 0 dB the noise dithers this, but at 30 dB and above the undithered quantization leaves a per-pass frequency error of about 5 Hz rms (seen with the loop open at 30 dB).
- ``ang()`` has no input normalization. At the small per-pass differences of early passes (a magnitude of a few hundred) its error is up to 250 units (1.4 degrees), against 4 units above 10^4.

Not run: the real lane (CIC, FIR and table mixer) inside the loop, the adjustment applied at an input sample inside a decimation window, and a reference that falls within the first 7 samples of a pass, which would see the correction partly.

7. Pass period and second-order loop
====================================

7.1 Cause
---------

The design review ran the loop of section 3 with passes 2 or 8 frames apart and found that the chosen gains (FGAIN = 256, PGAIN = 256) do not hold the fold. The runs below repeat that, with the NCO running through the frames that are not selected and the correction landing 7 samples after the end of the pass. After 256 passes at 0 dB the fold is 0.976, 0.924 and 0.244 at periods 1, 2 and 8 (seed 1, the review's figures). Each correction passes FGAIN/4096 of the split-half noise (20 Hz rms per pass at 0 dB in the locked loop) to the NCO, where it acts for the whole pass interval, and PHASE_ERR covers only plus or minus half a cycle of the resulting walk (6.25 Hz of residual at 80 ms). Lowering FGAIN cuts the noise but slows the loop, so a 12.5 Hz step is followed too slowly. At period 8, FGAIN = 16 holds 0.956 on a steady cell and falls to 0.168 after the step. No single FGAIN serves both cases. LTE-M shows the same fault at period 1. Its halves are 8 (L = 256) or 16 (L = 128) times closer than those of NB-IoT, so one pass measures the frequency with 170 or 500 Hz rms.

7.2 Fix
-------

The correlator adds a frequency term taken from PHASE_ERR, which measures the residual over the whole pass interval T = period x 10 ms, and the loop becomes second order. The arithmetic is given below. KGAIN is a signed 16-bit gain per lane (TRACK_GAIN2[15:0], lane offset 0x0E).

=============  ==================================================================================
Value          Definition
=============  ==================================================================================
sum            ``FREQ_ERR x FGAIN + PHASE_ERR x KGAIN``, each product 32-bit signed, the sum 33-bit
adj_freq       ``sum >>> 8``, sign-extended from 25 to 32 bits
adj_phase      ``(PHASE_ERR x PGAIN) >>> 8``, bits 15:0, as before
=============  ==================================================================================

The sum needs the 33rd bit only when both products are 2^30 (all four values -32,768), and KGAIN = 0 gives the first-order loop of section 3 bit for bit. ``track_correction()`` in the model implements this, and ``track_adjust()`` calls it with KGAIN = 0. ``python3 model/run_tracking.py --check`` compares the model against the register fields built up bit by bit, at every combination of nine corner values and at 20,000 random sets. It failed when the sum was wrapped at 32 bits and when KGAIN was dropped.

::

    79049 corrections, 0 mismatches

A PHASE_ERR unit over the pass interval is 2^-16 / T Hz, and an NCO LSB is 7.68e6 / 2^32 Hz, so the full correction is KGAIN = 2^24 / (7.68e6 T) = 218.45 / period. This gives 218, 109 and 27 at periods 1, 2 and 8, in both modes and for every L, since the NCO runs at 7.68 MS/s and a frame is 10 ms in both modes. A quarter of that is 54.6, 27.3 and 6.8, which the review rounded to 55, 27 and 7. KGAIN is positive, like FGAIN and PGAIN. With the full phase kick (PGAIN = 256) the next PHASE_ERR is the residual times T, so a quarter removes a quarter of the residual per pass. The phase noise of a pass (3.3 degrees rms at 0 dB) then moves the NCO by 0.03 Hz rms at period 8, against 1.3 Hz for FGAIN = 256.

7.3 Results
-----------

The runs use the set-up of section 1 with 256 passes and seeds 1 to 3. The steady cell has no offset, and the step adds 12.5 Hz at the start of pass 65. LTE-M folds the first 9,600-sample half-frame of each 19,200-sample frame at 1.92 MS/s, and its correction lands 213 samples into the second half-frame. The tables were made with ``--periods`` and ``--ltem`` (about 40 s each on two threads) and kept in ``build/model/tracking_periods.txt`` and ``build/model/tracking_ltem.txt``, which also hold FGAIN of 64 and KGAIN of half and twice the quarter.

The table below compares the folded amplitude at pass 256 (mean of the seeds) and the rms residual of the last 64 passes for NB-IoT with L = 256. The first-order loop is given with the chosen FGAIN = 256 and with FGAIN = 16, the second-order loop (K) with FGAIN = 0 and the quarter KGAIN, together with its lowest seed. The ``step 5`` case adds 5 Hz instead of 12.5 Hz.

======  ======  ======  =======  ======  ======  ======  ======  ======  ========
period  SNR dB  case    F 256    F 256   F 16    F 16    K       K       K lowest
                        amp      Hz      amp     Hz      amp     Hz      amp
======  ======  ======  =======  ======  ======  ======  ======  ======  ========
     1       0  steady    0.977    3.14   0.997    0.33   0.998    0.14     0.997
     1       0  step      0.969    3.34   0.876    6.91   0.995    0.16     0.994
     1     -10  steady    0.828    9.58   0.987    0.82   0.989    0.44     0.985
     1     -10  step      0.787   11.11   0.836    7.67   0.986    0.44     0.982
     2       0  steady    0.925    2.98   0.996    0.32   0.998    0.08     0.996
     2       0  step      0.877    3.49   0.531    7.41   0.988    0.08     0.987
     2     -10  steady    0.454    9.42   0.976    0.90   0.988    0.22     0.984
     2     -10  step      0.406   11.33   0.375    9.16   0.979    0.22     0.975
     8       0  steady    0.169    3.41   0.956    0.43   0.997    0.02     0.996
     8       0  step      0.212    3.59   0.168    7.07   0.997   12.50     0.996
     8       0  step 5    0.093    4.72   0.118    2.98   0.978    0.02     0.977
     8     -10  steady    0.076   14.64   0.385    3.19   0.987    0.06     0.983
     8     -10  step      0.084   12.58   0.344    8.13   0.987   12.50     0.983
     8     -10  step 5    0.073   11.89   0.142    3.92   0.969    0.06     0.965
======  ======  ======  =======  ======  ======  ======  ======  ======  ========

The next table gives the same figures for LTE-M at period 1 and 0 dB. The first-order figures are close to those of the design review, which used a set-up that is not recorded in full.

===  ======  =======  ======  ======  ======  ======  ======  ========
  L  case    F 256    F 256   F 16    F 16    K       K       K lowest
             amp      Hz      amp     Hz      amp     Hz      amp
===  ======  =======  ======  ======  ======  ======  ======  ========
128  steady    0.829   11.44   1.000    1.24   1.001    0.21     1.001
128  step      0.557   24.24   0.813   11.41   0.998    0.21     0.998
256  steady    0.859    9.57   1.000    1.16   1.001    0.15     0.998
256  step      0.797   10.16   0.790   12.13   0.998    0.15     0.996
===  ======  =======  ======  ======  ======  ======  ======  ========

The second-order loop holds 0.965 or more in every case run, and 0.987 or more at 0 dB apart from the 5 Hz step at period 8 (0.977), whose first pass after the step lands 0.4 cycles off. Adding FGAIN = 16 changes the fold by 0.001 or less at periods 1 and 2, but costs up to 0.005 at period 8 and 0 dB and up to 0.016 at -10 dB. FGAIN = 64 costs 0.02 to 0.24 at period 8. KGAIN of half or twice the quarter changes the fold by less than 0.01 at periods 1 and 2. LTE-M at periods 2 and 8 with the quarter KGAIN holds 0.988 or more for both L (``--ltem``).

7.4 Settling on the ambiguity
-----------------------------

PHASE_ERR sees the residual only modulo 1 / T (100, 50 and 12.5 Hz at periods 1, 2 and 8), so the loop pulls in from plus or minus 50, 25 or 6.25 Hz and settles on the nearest multiple of 1 / T beyond that. At a multiple every pass arrives a whole number of cycles later, so the fold stays coherent. The 12.5 Hz step at period 8 is such a case. The loop then reports the following over the last 64 passes (FGAIN = 0, KGAIN = 7, seeds 1 to 3).

==================================  ==================================
Value                               On the step at period 8
==================================  ==================================
NCO word against the cell           12.50 Hz low
PHASE_ERR                           0.1 degree mean
FREQ_ERR, NB-IoT L = 256, 0 dB      12.9 Hz mean (about 450 units)
FREQ_ERR, NB-IoT L = 256, -10 dB    14.0 Hz mean
FREQ_ERR, LTE-M                     within its noise of 170 to 500 Hz
==================================  ==================================

On the cell itself the NB-IoT mean FREQ_ERR of the same passes stays within 0.8 Hz at 0 dB and 2.2 Hz at -10 dB. The mean of 64 passes of one job has an rms error of about 2.5 Hz at 0 dB and 8 Hz at -10 dB (20 and 61 Hz per pass). In NB-IoT the host can therefore tell the alias from the mean FREQ_ERR (34.95 units per Hz at L = 256) within 64 passes at 0 dB and about 256 at -10 dB, and correct the NCO by the multiple of 12.5 Hz between jobs. A nonzero FGAIN does not pull the loop off the alias, because the phase term holds it there (12.32 Hz at FGAIN = 16, 11.82 Hz at 64). In LTE-M the mean of 64 passes has an rms error of 20 to 60 Hz, so the alias cannot be seen, and only the fold is valid.

7.5 Gains
---------

The gains below replace those of section 3. PGAIN = 256 and FGAIN = 0 in every case, so FREQ_ERR is reported but not applied. The last column is the lowest fold at pass 256 of the runs in section 7.3, in which LTE-M was run at 0 dB only.

========  ========  ======  =====  =====  =====  =========  ===========
Mode      L         Period  PGAIN  FGAIN  KGAIN  Pull-in    Lowest fold
========  ========  ======  =====  =====  =====  =========  ===========
NB-IoT    256            1    256      0     55  ±50 Hz     0.982
NB-IoT    256            2    256      0     27  ±25 Hz     0.975
NB-IoT    256            8    256      0      7  ±6.25 Hz   0.965
LTE-M     128, 256       1    256      0     55  ±50 Hz     0.996
LTE-M     128, 256       2    256      0     27  ±25 Hz     0.988
LTE-M     128, 256       8    256      0      7  ±6.25 Hz   0.998
========  ========  ======  =====  =====  =====  =========  ===========

No case run fails, so no combination needs to be refused for the fold. A job at period 8 must start with the NCO within 6.25 Hz of the cell (from a period-1 job, for example) if its NCO word is to be read as the cell frequency, and in LTE-M at period 8 that cannot be checked from FREQ_ERR.

7.6 Not run
-----------

The runs keep the ideal mixer of section 1. Seeds 1 to 3 were run at 256 passes only, and LTE-M at 0 dB only. NB-IoT references shorter than 256 taps were not run. KGAIN does not depend on L, but the phase noise per pass grows as L falls. A frequency ramp, an initial error beyond the pull-in range and a host NCO write during the job were not run with the second-order loop. The RTL of the correlator has not been changed, and the correlator vectors do not yet exercise KGAIN.
