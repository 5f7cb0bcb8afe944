.. ============================================================================
.. specification.rst
.. Specification of the scanner chip
.. ============================================================================

==============================
Olavarria-SCN Specification
==============================

1. Design
=========

Olavarria-SCN is a coverage-extension scanner for LTE-M and NB-IoT
drive-test receivers, built in IHP SG13G2 with a 64-pad wire-bonded ring.
Two RF transceivers deliver 12-bit complex baseband at 7.68 MS/s over DDR
sample ports. Three carrier lanes each select a carrier with an NCO, mix it to
zero, decimate through a CIC filter and compensate its droop, giving
240 kS/s (NB-IoT) or 1.92 MS/s (LTE-M). An accumulate engine folds each
lane's stream coherently into a buffer held in twelve 2048x64 SRAM banks, one
10 ms frame or 5 ms half-frame per pass, for up to 1,024 passes. A correlator
sweeps the buffers against a sign reference and reports cell identity,
timing, NRSRP, NSINR and frequency error, and in tracking jobs it retunes the
lane's NCO every frame. A host controls the chip over SPI. The pins, the
registers and the SPI protocol are given in the Olavarria-SCN Interface
Specification.

The core runs at 87.5 MHz (11.428 ns). The lane count is the sizing
parameter (``N_LANES`` in the RTL package). It is 3, the count whose
total came nearest the planned 30,000 cells at the first synthesis, and 3 to
6 elaborate.

The design has two sign-off levels. The lane ``scn_lane`` is a hardened
partition placed once per lane, and ``scn_chip`` is the top with the pad
ring. The units are listed below with their planned sizes and their sizes
at the first synthesis, at four lanes.

======================= ===== ===================================================== ======= =========
Unit                    Count Function                                              Planned Synthesis
======================= ===== ===================================================== ======= =========
``scn_sample_port``     2     DDR capture, 8-deep Gray-pointer FIFO into ``clk``    300     1,105
``scn_lane``            3     NCO, mixer, CIC, compensating FIR                     4,000   5,421
``scn_accumulator``     1     two update ports, sample queues, job control          2,500   12,819
``scn_crossbar``        1     slot counter, request and return multiplexers         3,500   6,766
``scn_bank``            12    SRAM with request register, read register, clock gate 170     149
``scn_correlator``      1     16 lags, energy, peak, NSINR, tracking                6,000   21,066
``scn_host``            1     SPI slave, registers, interrupts, PPS timestamp       2,000   7,672
``scn_bist``            1     host memory access and March C- through the host slot 700     923
======================= ===== ===================================================== ======= =========

2. Clocks, modes and resets
===========================

2.1 Clocks
----------

All clocks are asynchronous to each other. Uncertainty is 350 ps for setup
and 50 ps for hold on every clock in every mode, and timing uses 5% derates
early and late. The clocks are listed below.

============ =========== ============== =============================================
Clock        Period      Source         Domain
============ =========== ============== =============================================
clk          11.428 ns   oscillator pad every unit except the two below
rx0_dclk     130.2 ns    rx0_dclk pad   write side of sample port 0
rx1_dclk     130.2 ns    rx1_dclk pad   write side of sample port 1
spi_sclk     50 ns       spi_sclk pad   SPI shift register and bit counter
============ =========== ============== =============================================

2.2 Modes
---------

In the functional mode ``func`` every clock runs at its own period. In the
scan shift mode ``shift`` (``test_mode`` high) clock multiplexers select
``clk`` in place of ``rx0_dclk``, ``rx1_dclk`` and ``spi_sclk``, so that one
clock at 25 MHz (40 ns) shifts every chain. In ``test_mode`` every
asynchronous reset comes from ``rst_n`` alone, and the SRAM enables are held
low so that shifting never writes a bank.

2.3 Resets
----------

``rst_n`` asserts asynchronously everywhere and is released synchronously in
``clk``, ``rx0_dclk`` and ``rx1_dclk`` by two-stage reset synchronizers. The
resets, their minimum lengths and what each clears are listed below. A
minimum length covers the slowest clock that the reset must clear with two
edges to enter and two to leave.

==================== ========== =========================================================
Reset                Minimum    Effect
==================== ========== =========================================================
rst_n                1 us       every register; a SPI frame under way is ignored
                                until spi_cs_n has been high
spi_cs_n high        50 ns      SPI bit counter and shift register only
port soft reset      1 us       both sides of the port's FIFO, its frame counter and
                                overflow flag; ends the jobs of the lanes that use it
lane soft reset      2 cycles   the lane's NCO, filters and output; ends its job
==================== ========== =========================================================

While a domain is in reset its port accepts no transfer. The core side of a
sample port delivers nothing until a synchronized status shows that the DCLK
side has left reset, so a port in soft reset with DCLK stopped stays in reset.
A port or lane soft reset ends every job that uses it with ERR_RESET and an
interrupt. The reset of one domain alone leaves the other domains running:
the sample ports keep capturing while a lane is in reset, and the SPI slave
keeps its hand-off registers through any number of frames.

3. Sample ports
===============

Each port captures I and the frame flag on the rising DCLK edge and Q on the
falling edge, and writes the completed sample into an 8-deep asynchronous
FIFO with Gray-coded pointers. The core side pops at most one sample per
cycle. At 7.68 MS/s a sample arrives every 11.4 core cycles, so the FIFO never
holds more than two. The core side counts strobes modulo 8.

4. Lanes
========

4.1 Data path
-------------

Each lane takes the stream of the port selected by ``LANE_CTRL``, so several
lanes can search one carrier at offset frequencies. All arithmetic is two's
complement, and ``>>>`` is an arithmetic shift right (rounding toward minus
infinity).

The NCO has a 32-bit phase, cleared by the lane's reset. Sample n uses phase
``p[n]``, and ``p[n+1] = p[n] + F`` modulo 2^32, where F is the frequency word.
The table index is ``k = p[n][31:22]``, with ``C[k] = round(2047 cos(2 pi k / 1024))``
and ``S[k] = round(2047 sin(2 pi k / 1024))``. The mixer gives

   ``yi = (xi C + xq S) >>> 11`` and ``yq = (xq C - xi S) >>> 11``.

A positive frequency word therefore moves a carrier at
``F x 7.68 MHz / 2^32`` to zero.

The CIC filter has four integrators at the input rate and four combs with a
differential delay of one at the output rate, in 34-bit registers that wrap.
Each integrator adds the new value of the one before it. The decimation R is
32 for NB-IoT and 4 for LTE-M. The windows of R samples run from the first
sample after the lane is enabled, and a frame flag never restarts them, so
every comb difference spans exactly R samples. Output n, counted from 0 at
the enable, is taken at the last sample of window n, which holds samples
nR to nR + R - 1. The CIC output is ``c4 >>> 20`` for R = 32 and ``c4 >>> 8``
for R = 4, which gives unity gain.

The compensating FIR runs at the output rate with the taps below (sum 512),
and its output is ``f >>> 9`` saturated to 16 bits. The gain of CIC and FIR
together against their DC gain, computed from their responses, stays within
0.5% up to 0.3 of the output rate for R = 32 (0.9952 to 1.0006). For R = 4
it stays within 0.5% up to 0.13 of the output rate and rises to 1.0116 at
0.2 and 1.0324 (3.2% high) at 0.3.

   ``h = [-10, 62, -247, 902, -247, 62, -10]``

An output carries the frame flag when any sample of its window carries it.
A strobe 1 to R - 1 samples into a window therefore flags the same output as
one at the window's first sample. The lane accepts one input sample every 4
cycles.

The filters start from a cleared state at the enable. A CIC output spans its
own window and the three before it, and an FIR output spans the CIC outputs
of its own window and the six before it. Outputs 0 to 8 after an enable
therefore depend on the cleared state, and from output 9 on every output
equals that of a lane that had run without a break on the same mixer output.
The lane vector generator checks this count against the reference model on
random input in both modes.

4.2 Corrections
---------------

The correlator adjusts a lane through its ``adj_`` port. A correction adds
``adj_freq`` to the frequency word and ``adj_phase`` x 2^16 to the phase, before
the next sample.

5. Memory system
================

5.1 Address map
---------------

Word address A (0 to 24,575) selects bank ``A mod 12`` and row ``A div 12``,
so every buffer is spread evenly over the twelve banks and a sequential sweep
visits them in order. A word holds one complex accumulator, 32-bit I in bits
31:0 and 32-bit Q in bits 63:32. With 16-bit lane samples, 1,024 passes need
26 bits, so the accumulators cannot overflow.

5.2 Slot schedule
-----------------

Banks are never arbitrated. The hub keeps a slot count s that steps modulo 12
every cycle. In the cycle in which the slot count is s, the requester with
phase p may hold in its request register only a request for bank
``(s + p) mod 12``, and the hub loads the request register of bank b from the
requester with phase ``(b - s) mod 12``. The phases are listed below.

======================== ===== =============
Requester                Phase Access
======================== ===== =============
Update port 0, read      0     read
Correlator               3     read
Update port 0, write     5     write
Update port 1, read      6     read
Host and BIST            9     read or write
Update port 1, write     11    write
======================== ===== =============

Every requester gets one access every cycle, with no contention and no
stall, and a sequential stream that has caught its bank reads one word per
cycle. The write phase of each update port is its read phase minus 7 modulo
12, so the write-back of a word falls exactly 7 cycles after its read, on the
same bank.

5.3 Read path
-------------

The read latency is 5 cycles for every bank, from the requester's request
register to its data register, with no contention. The stages are listed
below.

==== ======================= ======================= ==========================================
Edge Register                Placed                  Path into it
==== ======================= ======================= ==========================================
0    request register        requester               none
1    bank request register   bank channel            6-to-1 hub multiplexer, up to 3.5 mm
2    SRAM input              bank                    under 100 um
3    bank read register      bank channel, at DOUT   SRAM clock to DOUT
4    hub return register     hub                     up to 3.5 mm, 12-to-1 multiplexer
5    requester data register requester               local
==== ======================= ======================= ==========================================

The SRAM clock to DOUT path into the bank read register binds. At the slow
corner the SRAM takes 8.99 to 9.29 ns. With the 5% derate (9.75 ns), 0.35 ns
of uncertainty and about 0.1 ns of setup, 1.2 ns remain for the wire and the
skew in the 11.428 ns period. The SRAM clock pins are therefore clocked about
0.5 ns before the bank read registers. The path from the bank request
register into the SRAM, under 100 um long, has about 9 ns of slack and pays
for that skew. The SRAM inputs need about 1 ns of hold, more than a register's
clock-to-output of 0.34 to 0.43 ns plus the 0.5 ns of skew, so hold repair
adds about one delay cell on each of the 936 SRAM inputs.

5.4 Update ports
----------------

Lane i uses update port ``i mod 2``. Each port keeps an 8-deep sample queue
per lane. A queue head issues its read when its word's bank comes round to
the port's read phase, and when two heads wait for one bank the older one
wins. The read data is in the port's data register at edge 5, the sum is
registered at edge 6 and the write request is loaded at edge 7. The first
pass of a job writes the sample in place of the sum. A port sustains one
update every two cycles over two or three lanes, for every base alignment,
and the lanes deliver at most one sample per 45.6 cycles each.

A read of a word between the update's read and its write, 7 cycles later,
sees the old value.

6. Jobs
=======

6.1 Passes
----------

A job is started per lane through the SPI job registers. It holds the buffer
base, the number of passes (1 to 1,024), a start offset in samples, a frame
selection (period of 1, 2 or 8 frames and a phase), a subframe mask and the
kind bits ``measure`` and ``track``. The mode, and with it the buffer length N
(2,400 or 9,600 words) and the frame length (2,400 or 19,200 samples), comes
from ``LANE_CTRL``.

The accumulator counts the strobes in each lane's stream modulo 8. A strobe
with count c is selected when ``c mod period = phase mod period``. A pass
starts with the sample that comes ``offset`` samples after a selected strobe,
and folds the next N samples into words 0 to N-1 at addresses base to
base + N - 1. The job starts at the first selected strobe after the start
command. A job must not fold outputs 0 to 8 after the lane's enable, which
are not settled. It is therefore started at least 40 us (NB-IoT) or 6 us
(LTE-M) after the write that enables the lane, which covers the 9R input
samples of those outputs (37.5 or 4.7 us) and the lane's latency. The offset
places the cell's own frame start at word 0 once detection has found it, so
that mask bit k is the cell's subframe k, and the frame selection keeps
passes whose NSSS phase differs apart. An offset found by detection holds for
later jobs while the lane stays enabled and its port is neither soft reset
nor overflows. A new enable restarts the windows, and a port soft reset or an
overflow drops samples while they run on, so a strobe can then fall
elsewhere in its window and the cell's frame start can move by one output
sample.

A detection job folds every subframe. A measurement job folds only the
subframes in the mask: NB-IoT subframe k is words 240k to 240k + 239, and an
LTE-M half-frame has subframes 0 to 4 of 1,920 words each. The first pass of a
measurement job writes zero into the words of unmasked subframes, so no old
sum remains in the buffer.

6.2 Checks
----------

A job start is refused, with no other effect, if the buffer runs past word
24,575, if the passes are 0 or more than 1,024, if the offset is not below the
frame length, or if the buffer overlaps that of a running job. From its start
a job checks every strobe of its stream, selected or not. Each must come
within 11 ms (962,500 cycles) of the last strobe or of the start, and
consecutive strobes must be exactly one frame length of samples apart. The
samples are lane outputs. A frame of 76,800 input samples is a whole number of
windows for both decimations, so strobes exactly one frame apart at the port
always pass. A strobe that moves by fewer than R input samples moves its flag
by at most one output, and the job ends with ERR_COUNT only if it does. Two
strobes in one window flag one output, so they count as one strobe for the
checks and the frame selection, while the port's frame count in PORT_STATUS
counts both. The lane's strobe count then stays one behind the port's. The
first strobe after the start is not compared with the strobes before it.
Strobes that stop while samples still flow end the job with ERR_COUNT once
a frame length of samples has passed without one. A job that fails a check,
whose lane or port is soft reset, or that is aborted, ends with an error
status and an interrupt, and its buffer region is released. A job that
folds all its passes ends with DONE and an interrupt.

7. Correlator
=============

7.1 Sweep
---------

The correlator reads one word per cycle in its slot, in the order
m = 0 to N-1 from the lane's buffer base. A tracking sweep uses the buffer
and offset of its job. A host sweep uses those of the lane's job while it is
in WAIT or RUN, or else JOB_BASE, JOB_OFFSET and the mode of LANE_CTRL. The
host loads a sign reference of L taps (up to 256), ``r[k] = a[k] + j b[k]``
with a, b of +1 or -1, and its candidate tag. Each sweep uses the lane's
first lag D, input shift XS and correlation shift CS. A host sweep takes XS
and CS from the lane's CORR_SHIFT as it stands when the sweep starts, and a
tracking sweep those that stood at its job's start. The input word is
narrowed to ``x[m] = sat12(I >>> XS) + j sat12(Q >>> XS)``, where sat12
saturates to -2048 to 2047.

For lag j = 0 to 15, with ``d[j] = (D + j) mod N``, word m meets tap
``k = (m - d[j]) mod N`` and contributes when k < L:

   ``C[j] = sum of x[m] conj(r[k])``, so ``Ci += xi a + xq b`` and ``Cq += xq a - xi b``.

The lags are cyclic, so a window that runs past word N-1 continues at word 0.
The sweep also forms the split halves of lag 8 (``CA`` over k < L div 2 and
``CB`` over the rest), the buffer energy ``E = sum of xi^2 + xq^2`` over all N
words, and the window energy W over the words of lag 8's window.

7.2 Results
-----------

The results of a sweep are defined below.

================ ===================================================================
Result           Definition
================ ===================================================================
P[j]             ``sat12(Ci[j] >>> CS)^2 + sat12(Cq[j] >>> CS)^2``
peak lag j*      lowest j with the largest P[j]
NRSRP            ``P[j*]``
TIMING           ``(d[j*] + offset) mod frame length``
NSINR            ``floor(256 num / den)`` with ``num = P[j*] x 2^(2 CS)`` and
                 ``den = 2 L W - num``, 65,535 when den is 0 or less, saturated
ENERGY           ``E >>> 8``
BEST             tag and P[j*] of the sweep with the largest P[j*] since RES_CLEAR.
                 Of equal peaks the first is kept, and the first sweep after
                 RES_CLEAR or rst_n is always taken.
================ ===================================================================

A 2,400-word sweep takes at most 2,500 cycles from its start to its last
word read, while updates continue.

7.3 Tracking
------------

A tracking job requests a sweep of its lane after every pass. The sweep
starts in the cycle after the last write of the pass, when the correlator is
free. Its read of word n reaches the bank by cycle n + 19, and the next pass
cannot write word n sooner than about 45n + 20 cycles after the pass end, so
the sweep reads exactly one complete pass. When the correlator is busy, the
sweep starts late and its result carries the late flag and the count of words
that the next pass had already written. Lanes that share a frame strobe are
therefore given start offsets at least one sweep apart: 8 output samples in
NB-IoT and 214 in LTE-M. Each lane's windows run from its own enable, so a
strobe can lie up to R - 1 input samples further into one lane's window than
into the other's. The pass ends then lie at least 8 x 32 - 31 = 225 input
samples (2,563 cycles) apart in NB-IoT and 214 x 4 - 3 = 853 (9,718 cycles)
in LTE-M. A sweep takes at most 2,490 cycles from its grant to its done in
NB-IoT (the bound of correlator_tb) and 9,675 cycles in LTE-M (the longest
in correlator_tb).

Because the correlation is linear in the buffer, the newest pass alone gives
``dA = CA - CA'`` and ``dB = CB - CB'``, where the primes mark the previous
sweep of the same job (zero at its first sweep). The correlator computes

   ``FREQ_ERR = ang(dB) - ang(dA)`` and ``PHASE_ERR = ang(dA + dB) - ang(CA' + CB')``

modulo 2^16 in units of 2^-16 cycles, with PHASE_ERR zero at the first sweep.
``ang`` is a 14-step CORDIC given in the reference model. It then corrects the lane's NCO by

   ``adj_freq = (FREQ_ERR x FGAIN + PHASE_ERR x KGAIN) >>> 8`` and
   ``adj_phase = (PHASE_ERR x PGAIN) >>> 8``,

where each product is 32 bits, the sum 33 bits, and adj_freq is sign-extended
to 32 bits. Steering the phase as well as the frequency keeps the fold
coherent after a frequency step, which a frequency-only loop turns into a
permanent phase offset. The split halves lie only 0.53 ms apart, so
FREQ_ERR carries about 22 Hz rms of noise per NB-IoT pass at 0 dB. The term
in KGAIN measures the frequency over the whole pass interval T of 10, 20 or
80 ms, and makes the loop second order. Its full correction is
``KGAIN = 2^24 / (7.68e6 T)``, or 218 / period. The recommended gains are
listed below. They held the folded amplitude at 0.965 or more of the coherent
value in the reference model, at 0 and -10 dB, with a 12.5 Hz step.

====== ============ ====== ===== ===== ============== ===============
Mode   L            Period PGAIN FGAIN KGAIN          Pull-in range
====== ============ ====== ===== ===== ============== ===============
NB-IoT 256          1      256   0     55             +-50 Hz
NB-IoT 256          2      256   0     27             +-25 Hz
NB-IoT 256          8      256   0     7              +-6.25 Hz
LTE-M  128 and 256  1      256   0     55             +-50 Hz
====== ============ ====== ===== ===== ============== ===============

The phase term sees the frequency only modulo 1/T, so at period 8 the loop
can settle 12.5 Hz from the cell with a coherent fold. The host detects that
from the mean FREQ_ERR in NB-IoT. The correction is sent only if the job that
the sweep belongs to is still running, so a sweep that outlives its job never
retunes the next one. A tracking job that ends with DONE still gets the sweep
of its last pass, which reports its results and sends no correction, also
when the lane starts a new job while that sweep is queued.

8. Pads and floorplan
=====================

8.1 Pads
--------

The ring holds 64 pads: 32 on the south side, 13 on the west, 15 on the east
and 4 on the north. The south edge carries both sample ports and two I/O
supply pairs and nothing else. The pad order of the scanner chip that this
part replaces is not among the project's documents, so the south order below
is this specification's and must be compared with that pinout before the
board is reused. The pads of each side are listed west to east (south,
north) or south to north (west, east).

====== ==========================================================================
Side   Pads in order
====== ==========================================================================
South  IOVDD, IOVSS, rx0_data[0:5], rx0_dclk, rx0_frame, rx0_data[6:11],
       rx1_data[0:5], rx1_dclk, rx1_frame, rx1_data[6:11], IOVSS, IOVDD
West   VDD, VSS, IOVDD, clk, rst_n, gps_pps, spi_sclk, spi_cs_n, spi_mosi,
       spi_miso, IOVSS, VDD, VSS
East   VDD, VSS, IOVDD, irq[0], irq[1], frame_out, test_mode, scan_en,
       scan_in[0], scan_in[1], scan_out[0], scan_out[1], IOVSS, VDD, VSS
North  VDD, VSS, IOVDD, IOVSS
====== ==========================================================================

Every output is a 16 mA pad, which takes 4.6 ns into 10 pF.

8.2 Port budgets
----------------

Port timing is taken at the pins. Sample data and strobes need 8 ns of setup
and 5 ns of hold around both DCLK edges. Against each edge of the 130.2 ns
clock, a half period of 65.1 ns less the 8 ns setup gives an input delay of
57.1 ns (max), and the hold gives 5 ns (min). ``spi_mosi`` is sampled on the
rising SCLK edge with 10 ns setup and 5 ns hold, which gives 40 ns (max) and
5 ns (min) in the 50 ns period. ``spi_miso`` is launched on the falling edge
and must be valid 20 ns later, which leaves an output delay of 5 ns against
the next rising edge. The asynchronous pins are bounded by one core period.
In ``shift`` mode every input has 2 ns (min) and 10 ns (max), and every
output 10 ns.

``spi_cs_n`` has no SCLK budget. It enters ``clk`` through a two-flop
synchronizer and resets the SPI bit counter, shift registers, MISO register
and write flag asynchronously, so it is timed as an asynchronous pin. Its
paths from the pin to the synchronizer and to those reset pins are bounded
by one core period, 11.428 ns, with no hold check. The host keeps the pin
clear of SCLK by a CS setup of 15 ns from the falling edge of ``spi_cs_n``
to the first rising SCLK edge, and a CS hold of 5 ns from the last rising
SCLK edge to its rising edge. SCLK must also have been low for 10 ns when
``spi_cs_n`` falls.

The SPI registers are ``sg13g2_sdfrbpq_1`` and ``sg13g2_sdfrbpq_2`` cells in
the layout and ``sg13g2_dfrbpq_1`` cells in the synthesized netlist. The
largest recovery and removal times of their reset pin, and the largest hold
time of their data pin, over all slews of the kit's Liberty tables are
listed below.

====================== ============ ============ ============
Corner                 Recovery     Removal      Hold
====================== ============ ============ ============
slow, 1.08 V, 125 C    1.513 ns     0.029 ns     0.148 ns
fast, 1.32 V, -40 C    1.302 ns     0.034 ns     0.096 ns
====================== ============ ============ ============

The falling edge of ``spi_cs_n`` releases the reset. The timer already
subtracts the recovery time from the bound, but even with the largest
recovery time added to it, 11.428 + 1.513 = 12.941 ns, the release is
complete 2.059 ns before the first rising SCLK edge reaches the pin. SCLK
reaches the registers later than its pin, which adds to this margin, and
the falling-edge MISO register takes its first edge half a period later.

Removal is counted from the last SCLK edge before the release, the last
falling edge. On the routed chip that edge reaches the MISO register at most
3.12 ns after the pin at the slow corner, so 3.12 + 0.034 = 3.154 ns of the
10 ns of low SCLK is used even if the release took no time. At the 50 ns
period the last falling edge comes 25 ns after the last rising edge, and
``spi_cs_n`` rises at least 5 ns after that rising edge and then stays high
for 50 ns, so SCLK has been low for at least 5 + 50 - 25 = 30 ns.

The rising edge of ``spi_cs_n`` clears the frame registers, whose outputs
the hand-off registers take at the last rising edge. On the routed chip
that edge reaches the SPI registers at most 1.36 ns after the pin at the
slow corner, so 1.36 + 0.148 = 1.508 ns of the 5 ns CS hold is used even if
the clear took no time, which leaves 3.492 ns.

8.3 Floorplan
-------------

The RTL was frozen as of commit 3754f2e, and the core is fixed so that the
cells and macros of the frozen netlist fill 52% of it. An RTL change after
the freeze needs a reason from a report, a review or a failing test,
recorded in runs/. Each pad wrapper instantiates its bond pad, for the
sign-off check that compares the macros of the RTL and the layout
(runs/rtl_change_bond_pads.rst), and release 2.0 carries release 1.2's
JOB_STATUS change and the scan output gates (runs/rtl_change_2_0.rst). They
add under 0.1% of the cells, so the outlines stand. The table below gives the areas of
the synthesized chip at the freeze and the outlines derived from them.

=============================== ================ ==========================================
Item                            Value            Derivation
=============================== ================ ==========================================
Cells of the top                862,497 um2      synthesized netlist, pads and macros aside
SRAM banks                      5,899,604 um2    12 x 784.48 x 626.7 um
Lanes                           631,759 um2      3 x 580.32 x 362.88 um
Cells and macros                7,393,859 um2
Core at 52%                     14.22 mm2        a square of 3,770.8 um
Core outline                    3,772.32 x       7,859 sites of 0.48 um by 998 rows of
                                3,772.44 um      3.78 um
Die outline                     4,472.4 um       core plus about 350 um a side: seal ring
                                square           and gap 70 um, bond pad 70 um, pad cell
                                                 180 um, supply ring and margin 30 um
=============================== ================ ==========================================

Each SRAM is 784.48 um wide and 626.7 um tall. The banks are placed in three
columns and four rows, and every bank faces its pins to a horizontal
channel. The bands are listed below from south to north. The hub band takes
the height that the others leave, 234.44 um.

========================== ======= =================================================
Band, south to north       Height  Contents
========================== ======= =================================================
Lane band                  560 um  lanes in a row under the sample pads, ports at pads
Bank row D, pins up (MX)   627 um  banks 9 to 11
Channel C                  235 um  request and read registers of rows C and D
Bank row C, pins down (R0) 627 um  banks 6 to 8
Hub band                   234 um  hub, accumulator, correlator, host, BIST
Bank row B, pins up (MX)   627 um  banks 3 to 5
Channel A                  235 um  request and read registers of rows A and B
Bank row A, pins down (R0) 627 um  banks 0 to 2
========================== ======= =================================================

Vertical channels between and beside the bank columns carry the 1,704
hub-to-bank nets (936 request and 768 return) and the lane streams. The two
inner channels, which carry every hub-to-bank net, most of the hub's cells
and their decap, are 669 um wide, and the outer ones 40 um, so that the
array stays centred in the core. Inner channels of 200 um overflowed the
first global route by 134,222 tracks, about 80% of them vertical in those
channels, and 400 um still left 20,344. The outer channels carry no cells,
only the side pads' few nets, which cross the bank rows on Metal5, and the
clock trunk (8.5). Release 1.1's outer channels of 209 um held decap that
served no logic, and its west inner channel of 500 um could not hold the
decap of its logic (Floorplan 4: decap and routing for 2.0).
The banks block Metal1 to Metal4 over their whole area, and Metal5 runs
horizontally, so nets cross a bank row only in the vertical channels. The
hub's logic fills the hub band and the inner channels beside it, and holds
no region of its own, since cells outside a region keep out of it. The
farthest bank is a corner bank of row A or D, at about 2.5 mm of route.

Each bank's request and read registers stand in the half of its channel
that its pins face, from 10 um off the bank. Channels of 150 um overflowed
global routing where the inner vertical channels open into them, 200 um
overflowed more than 250 um (runs/floorplan_3.rst), and 235 um gives the
lane band its height.

The lanes are 1,020.48 x 321.3 um, low and wide, so that a lane holds about
40% of its decap budget in its own rows (8.6). They are spread over the
lane band, centred at a sixth, a half and five sixths of the core's width,
so that the rows within the decap's near distance of one lane reach little
of another's and none beyond the core's edge. Each stands just above the
DCLK strips, which leaves 193 um of the band above it. The rows above each
lane hold its decap and the nets between the lane and the inner channels,
and a placement blockage keeps the hub's cells out of them. With 40 um
there, the router led those nets far round the lane's corner, past the slew
and load limits. The DCLK side of each sample port, capture and FIFO
registers with the DCLK tree, stands in the rows between the core's south
edge and the lanes, under its own pads, and the rest of the port stays in
the lane band beside the lanes.

8.4 Power
---------

Signals use Metal1 to Metal5. TopMetal1 and TopMetal2 carry a power mesh fed
from the core supply pads on the west, east and north sides. Metal5 straps
over each bank join its Metal4 supply pins to the mesh. Each Metal1 rail
joins the TopMetal1 straps through via stacks of four cuts a layer. Stacks
as wide as the straps took every vertical track under them on Metal2 and
Metal4, a tenth of the core's vertical routing (runs/overflow_2.rst). The
lane carries its own grid to TopMetal1, routes signals on Metal1 to Metal4,
and is joined from TopMetal2. The static IR drop limit of 3% per rail is
shared out as 2.5% at the top and 0.5% inside a lane, because the drops of
the two levels add.

8.5 Clock structure
-------------------

The ``clk`` pad sits on the west side. A trunk of placed ``sg13g2_buf_16``
cells, 350 um apart, runs east from the pad into the middle of the west
outer channel, north in it to the middle of the hub band, and east along the
band to the
centre of the core. The tree of every ``clk`` register grows from the
trunk's end.

Every other sink of ``clk`` hangs on a tap: a chain of ``sg13g2_buf_16``
cells, 350 um apart, from a net of the tree or the trunk to the sink's pin,
with ``sg13g2_buf_2`` trim cells ahead of its stages. After the tree is
built, each tap's net and trims are chosen from the latency that the
extraction rules of the kit foretell at the slow corner, and trimmed until
the tap meets its goal. A tap never starts from a net that already has the
8 loads of the Liberty fanout limit. The ungated mean is the mean latency of
the registers that the tree reaches without a gate. The taps are listed
below.

============================== ============================================== ===========
Tap                            Goal at the slow corner                        Tolerance
============================== ============================================== ===========
Lane clock pin                 pin latency plus the mean of the shortest and  0.15 ns
                               longest clock tree path of the lane's timing
                               view, at the ungated mean
Bank read gate, clock pin      mean of the gated registers at the ungated     0.15 ns
                               mean
SRAM clock pin                 0.5 ns ahead of the mean of the bank's read    0.2 ns
                               registers
Clock mux test input           in ``shift`` mode, mean of the registers       0.15 ns
                               behind the mux at the ungated mean
============================== ============================================== ===========

The SRAM lead is the planned useful skew of the read path (5.3). Within its
tolerance the read path keeps over 1 ns of setup slack at the slow corner,
and the SRAM inputs need at most one more delay cell of hold. The goals of
the other taps are the tree's mean, so that their registers fall within the
skew budget below. A mux test input that no net on the way from the trunk
reaches in time starts from the trunk's first buffer, and its registers come
late by what is left.

The DCLK and SPI trees grow from their clock muxes, beside their pads. Where
a placement region holds a sample port's DCLK side, the cells of its trees
and its lockup latches join that region, so that the trees stay in the
strip under the lanes. The inverter of the falling-edge port registers
stands beside its mux and hangs on the mux output, beside the upright tree
and not below it. A chain of ``sg13g2_buf_2`` cells ahead of the upright
tree then matches the inverter, the inverted tree and the pad's slower
falling edge, so that in ``shift`` mode the port's registers on the two
edges come within 0.2 ns of each other at the slow corner. The test input
of the MISO register's mux hangs on the SPI mux output in the same way,
which changes nothing in the functional mode.

The skew budget of ``clk`` bounds the spread of late clock latency, from
the earliest register to the latest, over its registers of one edge, lanes
included and SRAM clock pins left out, at every corner. Paths between the
two edges have half a period in hand, so each edge is judged alone. The
budgets are listed below.

======= ======== =====================================================================
Mode    Budget   Derivation
======= ======== =====================================================================
func    0.75 ns  10% of the 11.428 ns period for clock effects, less the 0.35 ns of
                 setup uncertainty, 0.79 ns, rounded down
shift   1.20 ns  sign-off's bound on port registers, 3% of the 40 ns shift period
======= ======== =====================================================================

The functional budget also sets the hold that repair must add. The latency
at the fast corner is about 0.43 times that at the slow corner, so the
budget becomes about 0.32 ns there. A register that feeds another directly,
as along a scan chain or in a synchronizer, launches at least 0.12 ns after
its clock at the fast corner. With the 0.05 ns of hold uncertainty and a
hold time of up to 0.10 ns, a pair at the two ends of the spread needs
0.32 + 0.05 + 0.10 - 0.12 = 0.35 ns of added delay, about two delay cells,
and only on such direct paths. The clock report (``make clock-report``)
fails on a spread over the budget or an SRAM lead outside its tolerance,
and gives the insertion delay of every clock.

8.6 Decoupling
--------------

The core supply is decoupled by ``sg13g2_decap_8`` cells in the free rows
of both levels. Each region of the floorplan holds enough decap within a
set distance of its logic to supply one cycle's charge of that logic
within the droop bound. Only the largest decap cell is used, which keeps
the instance and transistor counts down.

The budget is derived from the sign-off power of every instance at the
typical corner (1.20 V, 25 C) under the release workload (release 1.0,
layout of commit ``f48ed60``, 76.68 mW). The lanes' cells come from the
lane's own sign-off run and are counted once for each lane. Each bank's
power is given to the channel that its pins face. For a region with
dynamic power P (internal and switching), supply V and clock frequency f,
the charge per cycle is Q = P / (V f), and the decap that supplies it alone
within a droop dV is C = Q / dV. No charge is taken from the package or the
grid within the cycle, and the capacitance of the idle logic and the wells
is not counted, so the budget is an upper bound for this workload.

The bound and distance are listed below.

==================== ============ ===============================================
Item                 Value        Derivation
==================== ============ ===============================================
Droop bound          60 mV        5% of 1.2 V. With the 3% static IR limit (8.4)
                                  it leaves 2% of the 10% under nominal at which
                                  timing is signed off for the supply itself
Charge window        1.143 ns     10% of the period. The tree and the registers
                                  draw most of the charge within the skew budget
                                  and a clock-to-output time of the edge
Rail resistance      1.227 ohm/um VDD and VSS Metal1 rails in series, 0.44 um
                                  wide at 0.135 ohm/sq, each shared by two rows
Decap per row length 10.57 fF/um  35.5 fF per 3.36 um ``decap_8``
Near distance        200 um       the rail's Elmore delay r c d^2 / 2 reaches a
                                  third of the window at 242 um
==================== ============ ===============================================

The TopMetal1 straps are 100 um apart, so the straps reach every row
sooner than the rails do. The rule ignores that path.

The budget of each region is listed below (scripts/decap_budget.py,
runs/decap_budget.csv). The whole budget of a region must stand within
200 um of its logic. Decap within 200 um of several regions is shared
among them in proportion to their charge.

==================== ======== ======= ======== =========
Region               P_dyn    Q       C_dec    decap_8
                     (mW)     (pC)    (pF)     cells
==================== ======== ======= ======== =========
Hub band             9.983    95.1    1,585    44,634
Inner channel east   14.270   135.9   2,265    63,804
Inner channel west   23.053   219.5   3,659    103,072
Channel A            5.258    50.1    835      23,511
Channel C            5.660    53.9    898      25,307
Lane band, port 0    0.367    3.5     58       1,643
Lane band, port 1    0.353    3.4     56       1,579
Lane band, rest      1.784    17.0    283      7,975
Each lane            5.289    50.4    840      23,650
Pad ring             0.043    0.4     7        194
Total                76.641   729.9   12,165   342,669
==================== ======== ======= ======== =========

The decap is placed after global routing and repair, ahead of the fill, so
that the router sees its Metal1. The route stages read each region's budget
from the budget file. Each zone takes its budget, aiming 15% over it, in up
to all of its free slots, spread evenly. The cells that the later repairs
add or resize clear the decap within 2 um of them on their rows. A slot may
abut a logic cell, since
decap against the cells routed clean (Decap 2, section 1), and keeps 10 um
from every macro. A lane's own rows hold about 380 pF, so each lane also
takes its whole budget in the lane band within 200 um of it, in steps that
follow the near distance's diamond. The clock trunk's buffers in the
outer channels have zones of their own there. What a zone cannot hold goes
to the free slots within 200 um of it, and then to the outer channels. The cells
are locked, so the later stages leave them in place.

The budget depends on where each instance's power lies, so a new
floorplan needs one of its own. Until a layout has had a sign-off power
run, ``make decap-estimate`` judges it against a budget estimated from
another run's power per instance, mapped onto it by instance name, with an
instance that the new synthesis renamed at the mean power of its cell.
The table above is release 1.0's budget, which releases 1.1 and 1.2 place.
Release 2.0 places its own (runs/decap_budget_2_0.csv), from the sign-off
power per instance of its layout (run v6 of Floorplan 4: decap and routing
for 2.0): the chip's 59.82 mW without its lanes and each lane's 5.53 mW, the
lane's own power check giving the lanes. It asks 12.1 nF in all, 3.49 nF
in the east inner channel, which holds the correlator and the host,
2.76 nF in the west one and 877 pF for each lane. The pad ring asks 7 pF,
since the ``scan_out`` pads are now held low outside test.

The cells' capacitance was simulated from the kit's netlist and models
(Decap 1: decap cells in the outer channels, section 1) and is listed below
with the leakage of the kit's Liberty.

================ ============ ============ ============ ============ ================
Cell             Size (um)    C slow (fF)  C typ (fF)   C fast (fF)  Leakage typ/fast
================ ============ ============ ============ ============ ================
sg13g2_decap_8   3.36 x 3.78  33.8         35.5         36.9         791 / 2,937 pW
================ ============ ============ ============ ============ ================

The decap report (``make decap-report``) counts the decap of each level's
final DEF by region, with its area, capacitance and leakage at each corner,
and estimates each region's droop as Q over the decap within 200 um that
serves it. It fails on a region over 60 mV at the typical corner.

8.7 Spare cells
---------------

Both levels carry spare cells, so that a functional fix can be made on the
next base layers by a change of the metal layers alone. The spares are
added after the first global placement and the stitching of the scan
chains, in clusters on a grid over each logic area, and are legalised with
the other cells by the detailed placement of the same stage. Every spare is
named ``spare_<area>_<cluster>_<cell>`` and every tie
``spare_tie_<area>_<cluster>_...``, which the checks and the hand-off list
look for.

Each cluster contains the cells below.

=================== ===== ======================================================
Cell                Count Use
=================== ===== ======================================================
``sg13g2_sdfrbp_1`` 2     register, the scan flop of the design
``sg13g2_nand2_1``  2     gate
``sg13g2_nor2_1``   2     gate
``sg13g2_inv_1``    2     inverter
``sg13g2_buf_2``    2     buffer or repeater
``sg13g2_mux2_1``   1     select
``sg13g2_xor2_1``   1     compare, parity
``sg13g2_a21oi_1``  1     complex gate
``sg13g2_o21ai_1``  1     complex gate
``sg13g2_tielo``    5     ties of the cluster's inputs
=================== ===== ======================================================

Every input of a spare is tied low by a ``sg13g2_tielo`` cell of its own
cluster, with at most 8 loads a tie, the Liberty fanout limit. Each spare
flop has a tie for its CLK, RESET_B, SCE, SCD and D pins, so that it is held
in reset with its clock low, and the 23 inputs of the other spares share
three ties. No pin needs a high tie. Every output is left open, so an ECO
takes a spare by moving its input pins from the tie net to the logic and
connecting its output.

The areas are found from the floorplan: the banks' boxes give the hub band
and the inner channels, the SPI pads the host's corner, and the sample
ports' placement regions their areas in the lane band. No spare stands in a
bank's register region or in a sample port's DCLK strip. The spares of a
sample port join the port's own region, since the legalizer keeps every
cell out of a region that it does not belong to. The shares of the areas and
their reasons are listed below. The counts are those of the release 2.0
floorplan at the end of placement (Floorplan 4: decap and routing for 2.0,
run v5).

=============== ================= ======== ====== ==================================================
Area            Grid pitch (um)   Clusters Spares Reason
=============== ================= ======== ====== ==================================================
Inner channels  335 x 250         36       504    about 71% of the top's cells outside regions and
                                                  5,800 of its 7,700 such flops: correlator,
                                                  accumulator and host registers
Hub band        250 x 117         16       224    crossbar, host, BIST and the ends of the engines,
                                                  about 18% of the cells and 1,550 flops
Host corner     330 x 117         4        56     the free rows beside the SPI pads, for fixes of
                                                  the SPI and host interface
Sample port 0   340 x 240         2        28     port control beside the DCLK strip, which takes
                                                  no spares, in the boxes of its region
Sample port 1   340 x 240         2        28     as sample port 0
Lane            334 x 150         6        84     the whole core of the lane
=============== ================= ======== ====== ==================================================

The SPI slave is placed at the west edge of the east inner channel beside
channel C, about 2.3 mm from its pads (run v5), so the inner channels' grid
covers it and the host corner's spares serve the pad-side logic only. The host corner and the
sample ports hold more spares than their share of the logic, because
interface logic is where fixes most often fall and a spare far from it
cannot meet the pads' timing. The totals are listed below.

========= ================== ====== ====== ===== =========
Level     Cells at placement Spares Share  Ties  Flops
========= ================== ====== ====== ===== =========
scn_chip  61,186             840    1.37%  300   120
scn_lane  6,045              84     1.39%  30    12
========= ================== ====== ====== ===== =========

The cells at placement exclude the spares, their ties and the pad ring, and
the placed levels contain no fill, decap or diode cells yet.


The spares are added after the chains are stitched, so no spare flop is on
a chain and the chain lengths are those of a layout without spares. A spare
flop's clock pin is tied low, so it is no sink of any clock tree, and the
lockup latch pass passes over it because its scan input is driven by a tie.

The combinational spares, every tie and every tie net are marked
do-not-touch, so that repair neither merges the ties nor buffers their nets.
The spare flops are not marked, because the clock tree builder stops on a
kept flop (ODB-0370). Every spare was found with its own cell and tie nets
at every later stage, from the clock tree to the final DEF. Only their
places changed, by later legalisation, for 45 spares of the chip and 4 of
the lane.

In four-state simulation a spare flop is held in reset from power-up, so its
Q is 0 and its clock pin never carries an X.


The project's checks treat the spares as listed below. A spare is told by
its ``spare_`` name together with its open outputs, so that a spare put to
use by an ECO is checked like any other cell.

======================= ==================================================================
Check                   Treatment of the spares
======================= ==================================================================
Floorplan and scan      Spare flops are counted apart from the chains. The check fails if
(``make check``)        a spare drives a net, has an input off its own ties, lies in a
                        region that does not hold it, is on a chain, or if a tie has more
                        than 8 loads or a level has no spare.
Constraint gate         The clock pins of spare flops with all outputs open are excused
(``make gate``)         as unclocked and counted in the report. Every other unclocked pin
                        or unconstrained endpoint still fails the gate.
Equivalence             No setting. The spares drive no output, so they take no part in
                        the proof.
Gate-level simulation   No setting. The spares are in the simulated netlist.
Hand-off list           ``make spare-list``, part of ``make handoff``, writes each spare
(``make spare-list``)   with its cell, place and tie nets, and fails if a level has no
                        spare or a spare drives a net. A spare that an ECO took is listed
                        with its use from the ECO's own list, and one in that list that
                        drives nothing fails.
======================= ==================================================================

8.8 Metal-only ECO of release 1.2
---------------------------------

Release 1.2 changed JOB_STATUS (interface specification, section 5.3) and
the revision in ID on the base layers of release 1.1, in the metal and via
layers alone. The RTL, testbenches, model and scripts of release 1.1 stayed
as they were, so that make built its layout unchanged. The RTL, bench and
model changes were patches in eco/, which make applied in name order to a
copy in build/eco, and the ECO itself was a stage on the routed chip of
release 1.1 that took spare cells. Release 2.0 carries the same change in
its RTL.

Per lane, with ``own`` the start check's judgement that a refusal is for the
lane's own job, the gate that holds JOB_STATUS takes ``refuse & ~own`` in
place of the refusal, and a new flag takes ``~accept & (flag | (refuse &
own))``. The start check gains a register for the BIST's idle state, taken in
LIMITS with ``busy``, and ``own = busy & bist_idle``. The read word's bit 4
gains the flag of the addressed lane at offset JOB_STATUS, and its bit 1 the
ID's select. The stage finds the registers by their names and the few
synthesized nets it taps by their structure, such as the LIMITS enable as
the second input of the gate that holds ``busy``. Each part takes the nearest
cluster that still holds its cells. The cells, their clusters and their
distances are listed below, from the ECO's report.

======================== ========================================= ========== ===========
Part                     Cells                                     Cluster    Distance
======================== ========================================= ========== ===========
Flags of lanes 0 and 1   2 flops, 2 nand2, 2 inv, xor2, a21oi,     inner_06   54.5 um
                         mux2, 2 nor2
Flag of lane 2           flop, mux2, a21oi, nor2                   inner_08   201.2 um
Start check register     flop, nand2, o21ai, inv, nor2             inner_08   159.4 um
JOB_STATUS bit 4 read    2 nand2, 2 inv, o21ai, a21oi, nor2, mux2  inner_05   168.6 um
ID revision bit 1        4 nor2, 2 nand2, mux2                     inner_07,  95.3 and
                                                                   inner_09   310.5 um
Reset leaf               buf_2                                     inner_06
======================== ========================================= ========== ===========

The 36 cells are 1.2% of the chip's 980 spares and leave 944. Each new flop
is clocked from the nearest leaf of the core clock tree that clocks the
accumulator and has fewer than 8 sinks, the Liberty fanout limit, and
stays within the clock skew budget of section 8.5. The core reset tree is
full, 8 loads on every net within 1.5 mm of the accumulator, so a spare
``buf_2`` becomes a new leaf, driven from the nearest net of the tree with
room, ``reset_tree_1_0_4_0``. The cells' spare ties keep their other loads,
and an input that the change does not use stays on its tie. No cell is
added, removed, moved or resized. The touched nets lose their wires and are
routed again incrementally, and the router also moves the wires of a few
neighbours to clear its first passes.

On the release 1.2 chip the four new flops are on no scan chain, because
stitching them in would have changed the chains of the base layers' cells.
Their 36 cells hold 124 connected pins, so 248 stuck-at faults, 0.053% of
the chip's 465,074, cannot be set or seen by scan there. The chip
testbench's ``refusals`` and ``registers`` runs exercise them functionally.
In release 2.0 the refusal flags and the start check's BIST idle register
are ordinary registers of the RTL, and the layout's scan stitching takes
them into the chains with every other register.

9. Test
=======

Two scan chains run from ``scan_in[1:0]`` to ``scan_out[1:0]`` through every
register, lanes included. They are stitched by location after placement,
the falling-edge registers of the sample ports first. A rising-edge register
ahead of a falling-edge one would hand its bit on in the same cycle. Lockup
latches (``sg13g2_dllrq_1``, transparent while the launching clock is low)
join chain segments of one edge from different branches of the tree. A chain
steps from the falling-edge segment to the rising-edge one without a latch,
since that step already has half a period. No chain ends on the first stage
of a synchronizer, and the two stages of a synchronizer are neighbours in
the chain.

Each chain ends on a scan output gate, an ``sg13g2_and2_1`` whose A input
takes the chain's last register and whose B input takes ``test_mode`` from
its pad. Its output drives the ``scan_out`` pad. The gates of chains 0 and
1 are the instances ``u_scan_out_gate_0`` and ``u_scan_out_gate_1``. The RTL
ties A low, and the layout connects the last register to it when it
stitches the chain. Before release 2.0 the pads followed the last
registers in functional mode. In releases 1.1 and 1.2 chain 0 ended on a
request register of bank 11, and its pad switched the 10 pF board load with
every request to that bank, which took 1.33 mW of the pads' 1.37 mW in the
workload.

The gate is enabled by ``test_mode`` and not by ``scan_en``. ``test_mode``
is static and is held at 0 in ``func``, so the pad is constant there and no
functional timing path reaches it. It is held at 1 for a whole test
session, so the case analysis of each mode is true at every cycle. The pad
then shows the last register both while shifting and in capture cycles, and
the only path to it is the one from that register, as before. ``scan_en``
falls for every capture cycle of a session. A gate on it would hide the
chain's end in those cycles, and it would add a path from the ``scan_en``
pin to the ``scan_out`` pads that the shift constraints, which hold
``scan_en`` at 1, do not time.

Every clock gate is the kit's scan-enabled gate, opened by ``scan_en``, so
that every register shifts. In ``test_mode`` every clock mux selects ``clk``,
every asynchronous reset comes from ``rst_n``, and the MISO register takes
the rising edge of ``clk``. The BIST runs March C- over all 24,576 words
through the host slot and reports a fail flag per bank.
