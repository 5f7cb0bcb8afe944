==================================
NSSS folding with frame selection
==================================

1. Set-up
=========

The NSSS of 3GPP TS 36.211, section 10.2.7.2, is sent in subframe 9 of every even frame. Its elements carry the term exp(-j 2 pi theta_f n) with theta_f = 33/132 (n_f / 2 mod 4), so the sequence takes four forms over 80 ms. The run (``python3 model/run_nsss.py``, under a second) builds 64 NB-IoT frames at 240 kS/s for N_ID = 17 (q = 0, so the Hadamard factor is 1). The 132 elements are placed on 12 subcarriers at (k - 5.5) x 15 kHz in the last 11 OFDM symbols, with the normal cyclic prefix, and the OFDM signal is evaluated at the 240 kS/s instants. The NSSS then covers words 2,212 to 2,399, since symbol 3 starts at sample 51.5 of the subframe (the design review's 189 samples counts that half sample). Subframe 9 of every odd frame carries random QPSK elements on the same resource elements in place of data, and the other subframes are empty. The amplitude is 256 per component.

Each job is a measurement job with mask {9} on the exact accumulator model, started at the first strobe (frame 0), with P = 64 passes divided by the period. The reference is the sign of the phase of the selected frames (theta_f of frame 0 for periods 1 and 2), L = 188 taps at D = 2,204, XS = 4, and the smallest CS that keeps every correlation part below 2,047. The coherent value of one phase is the noise-free correlation of a single NSSS of that phase against its own reference. The peak column gives the largest of the 16 lags against that value times the number of folded NSSS passes.

2. Results
==========

The table below gives the folded peak without noise and with noise of -6 dB SNR per sample (seed 1), and the model's NRSRP and NSINR for the same sweeps.

=====  ======  =====  ==  ====  ======  =======  ==  =======  ========
noise  period  phase   P  NSSS  peak j  peak dB  CS    NRSRP  NSINR dB
=====  ======  =====  ==  ====  ======  =======  ==  =======  ========
 none       1      0  64    32       4   -12.67   4  2561305      -8.5
 none       2      0  32    32       8   -12.17   4  2876945      -7.3
 none       8      0   8     8       8     0.05   4  2996761       3.0
 none       8      2   8     8       8     0.05   4  3125924       3.5
-6 dB       1      0  64    32       4   -11.98   4  3002645     -10.3
-6 dB       2      0  32    32       0   -14.43   4  1711450     -11.5
-6 dB       8      0   8     8       8    -1.29   4  2199034      -2.5
-6 dB       8      2   8     8       8     0.66   4  3587170       0.1
=====  ======  =====  ==  ====  ======  =======  ==  =======  ========

Folding with period 1 or 2 loses 12.2 to 12.7 dB of peak, which confirms review finding R7. The sum of the four forms keeps only the elements with n divisible by 4 (33 of 132, 12.04 dB in the element domain), and the sign reference adds a few tenths of a dB. Period 1 also folds the odd frames, which add energy and no peak, so its NSINR is lowest. Period 8 loses nothing at either phase (0.05 dB is the XS quantization of a single pass), and its NSINR is 8 dB better than period 1 with an eighth of the passes.

The form at frame phase 2 is the phase-0 form shifted cyclically by 4 samples inside every OFDM symbol (theta_f = 1/4 multiplies subcarrier k by exp(-j pi k / 2) and leaves the symbol index unchanged, because 12 x 1/4 is whole). Each selected phase therefore needs its own reference, or its peak falls by about 2.4 dB against the phase-0 reference (seen in a first run with the phase-0 reference at frame phase 2).

A second cell (``--cell 100 --seed 2``) gave -12.21, -11.73, -0.04 and -0.01 dB without noise, in the same order.

3. Not covered
==============

The run uses the ideal lane output (no CIC, FIR or NCO), no frequency error and no tracking. The odd frames carry random elements only on the NSSS resource elements. The noise rows rest on one seed, so their peak figures vary by about 2 dB from seed to seed. N_ID of 126 and above (q > 0) was not run.
