.. ============================================================================
.. integration.rst
.. Board and package integration notes
.. ============================================================================

=====================================
Olavarria-SCN Integration Notes
=====================================

1. Design
=========

Olavarria-SCN is an LTE-M and NB-IoT coverage-extension scanner chip in IHP
SG13G2. It is built on a 4,472.4 um square die and wire-bonded through a
ring of 64 pads. Two RF transceivers feed it 12-bit complex baseband at
7.68 MS/s over two DDR sample ports, a host controls it over SPI and is
told of events on two interrupt pins, and the core runs from one 87.5 MHz
clock. Every signal pin is a kit I/O cell, and the ring carries the core
supply (VDD, VSS) and the I/O supply (IOVDD, IOVSS) on pads of their own.

The requirements given here are the specification's. Measured margins come
from the layout runs listed in section 11, most of them from the release
1.1 run (commit 07dc52e), and each figure names its run. Release 1.2 is the
release 1.1 chip after a metal-only ECO of the job status (interface
specification, section 5.3). It keeps the pads, bonding, supplies and pin
timing of release 1.1, and its own figures, from the ECO's whole sign-off
(run eco_whole), are given where they differ.

2. Pads and supplies
====================

2.1 Signal pins
---------------

The 44 signal pins are listed below by bond pad number. Pads are numbered
counter-clockwise from the south-west corner of the die (the bonding list,
section 2). Every input uses the kit's ``sg13g2_IOPadIn`` cell and every
output its ``sg13g2_IOPadOut16mA`` cell.

========= ================ ===== === ========== ==============================================
Pads      Pin              Side  Dir Timed by   Function
========= ================ ===== === ========== ==============================================
3 to 8    rx0_data[0:5]    South in  rx0_dclk   I on the rising edge, Q on the falling edge
9         rx0_dclk         South in  rx0_dclk   sample clock of port 0, 7.68 MHz
10        rx0_frame        South in  rx0_dclk   frame strobe, sampled on the rising edge
11 to 16  rx0_data[6:11]   South in  rx0_dclk   as rx0_data[0:5]
17 to 22  rx1_data[0:5]    South in  rx1_dclk   as rx0_data
23        rx1_dclk         South in  rx1_dclk   sample clock of port 1, 7.68 MHz
24        rx1_frame        South in  rx1_dclk   as rx0_frame
25 to 30  rx1_data[6:11]   South in  rx1_dclk   as rx0_data
36, 37    irq[0], irq[1]   East  out async      interrupt requests, active-high levels
38        frame_out        East  out async      stretched frame strobe of the selected port
39        test_mode        East  in  static     selects the scan configuration
40        scan_en          East  in  clk        scan shift enable
41, 42    scan_in[0:1]     East  in  clk        scan chain inputs
43, 44    scan_out[0:1]    East  out clk        scan chain outputs
55        spi_miso         West  out spi_sclk   SPI data out, launched on the falling edge
56        spi_mosi         West  in  spi_sclk   SPI data in, sampled on the rising edge
57        spi_cs_n         West  in  async      SPI chip select, active low
58        spi_sclk         West  in  spi_sclk   SPI clock, mode 0, up to 20 MHz
59        gps_pps          West  in  async      GPS pulse per second, rising edge captured
60        rst_n            West  in  async      chip reset, active low
61        clk              West  in  clk        core clock, 87.5 MHz
========= ================ ===== === ========== ==============================================

The documents give the input cell no pull resistor, so the board must drive
or tie every input, the test pins included. Every output is driven at all
times. ``spi_miso`` in particular is a plain output and not a three-state
one. Its shift register is held in reset while ``spi_cs_n`` is high, so the
pin then drives low, and it cannot share a MISO line with another slave
without a buffer on the board.

2.2 Supplies
------------

The other 20 pads carry the supplies, five pads for each rail, as listed
below.

======= ===================== =================== ==================
Rail    Pad cell              Pads                Sides
======= ===================== =================== ==================
VDD     ``sg13g2_IOPadVdd``   33, 46, 51, 53, 64  East, north, west
VSS     ``sg13g2_IOPadVss``   34, 47, 50, 52, 63  East, north, west
IOVDD   ``sg13g2_IOPadIOVdd`` 1, 32, 35, 49, 62   All four
IOVSS   ``sg13g2_IOPadIOVss`` 2, 31, 45, 48, 54   All four
======= ===================== =================== ==================

The south edge holds the 28 sample pads between two I/O supply pairs and
no core supply pad (the specification, section 8.1). The core supply pads
on the other three sides feed a power mesh on TopMetal1 and TopMetal2.
Metal5 straps join each SRAM bank to that mesh, and each lane carries its
own grid up to TopMetal1 and is joined to the mesh from TopMetal2 (the
specification, section 8.4).

The specifications give no supply voltages. The chip's sign-off
configuration pairs the core corners of 1.08, 1.20 and 1.32 V with the
kit's I/O libraries for 3.0, 3.3 and 3.6 V, so the chip is timed for a
nominal 1.2 V core and 3.3 V I/O supply. The power-up order, ramp rates,
decoupling and the current of each supply pad are outside the given
documents.

3. Bonding
==========

The die outline runs from (0, 0) to (4472.4, 4472.4) um, and the core is
3,772.32 x 3,772.44 um (the specification, section 8.3). Each pad is a kit
I/O cell with a 70 x 70 um bond pad between the cell and the die edge. The
seal ring is drawn on the die outline when the GDS is written. Its metal
lies 32.2 to 36.4 um inside the die edge, and no bond pad comes nearer
than 33.6 um to that metal (the bonding list, section 3). The four sides
are summarized below. The edge distance is taken from the outer edge of
the bond pads to the die edge.

===== ==== =========== ========== ==================
Side  Pads Supply pads Pitch (um) Edge distance (um)
===== ==== =========== ========== ==================
South 32   4           118        70
East  15   6           244        70.4
North 4    4           782        70.4
West  13   6           279        70
===== ==== =========== ========== ==================

The centre of every bond pad, measured from the die's south-west corner, is
given in the bonding list, section 2. ``make bonding`` on the release 1.1
layout (commit 07dc52e) writes it unchanged.

Before a package substrate or board is reused, the following must be
checked against it (the bonding list, section 4):

* the south pitch of 118 um against the package's bonding rules
* the supply pads against the substrate's supply rings and the board's
  supply pins
* the order of the sample pads against the board's routing from the two
  transceivers

The pinout of the scanner chip that this part replaces is not among the
given documents, so the pad order has not been compared with it. The
package, its ball assignment, the bond wire lengths and the substrate's
routing are outside the given documents as well.

4. Clocks
=========

The four clocks are asynchronous to each other and are listed below (the
specification, section 2.1). Timing holds 350 ps of setup uncertainty and
50 ps of hold uncertainty on every clock, with 5% early and late derates.

========= ==== ============ ========= ============================== ======================================
Clock     Pad  Frequency    Period    Source                         Domain
========= ==== ============ ========= ============================== ======================================
clk       61   87.5 MHz     11.428 ns oscillator on the board        every unit except the three below
rx0_dclk  9    7.68 MHz     130.2 ns  transceiver of port 0          write side of sample port 0
rx1_dclk  23   7.68 MHz     130.2 ns  transceiver of port 1          write side of sample port 1
spi_sclk  58   20 MHz max   50 ns min SPI host, mode 0               SPI shift register and bit counter
========= ==== ============ ========= ============================== ======================================

The ``clk`` pad feeds a trunk of ``sg13g2_buf_16`` cells that runs to the
centre of the core, and the register tree grows from its end (the
specification, section 8.5). At the slow corner in the functional mode the
13,419 ``clk`` registers see the pin's edge 4.882 to 6.064 ns later, with a
mean of 5.573 ns, a spread of 0.611 ns against the budget of 0.75 ns. In
shift mode the spread of the rising-edge registers is 0.670 ns against
1.20 ns (clock report of the release 1.1 run, commit 07dc52e). The DCLK and SPI trees
grow from clock multiplexers beside their own pads.

The specifications give no frequency tolerance, jitter or duty cycle for
any clock. The sample-port budgets of section 5.1 are derived from a half
DCLK period of 65.1 ns for each edge, so they assume a 50% duty cycle. A
shorter half period takes the same amount from the setup budget of the
edge that ends it. In shift mode the chains step from their falling-edge
registers to their rising-edge ones in half a ``clk`` period, so the test
clock's duty cycle matters in the same way.

``clk`` must run whenever the chip works, and for any reset to be
released. A sample port leaves its reset only on its own DCLK edges, so a
port whose DCLK is stopped stays in reset and shows so in PORT_STATUS. A
job whose stream stops for good ends with ERR_TIMEOUT 11 ms (962,500
cycles) after its last strobe, and one whose stream stops and resumes ends
with ERR_COUNT at the next strobe (the specification, section 6.2).
``spi_sclk`` runs only within a frame and must be low when ``spi_cs_n``
falls.

5. Board timing
===============

Every budget in this section is taken at the pins. Timing assumes a board
load of 10 pF on every output and a board that drives every input like the
kit's ``sg13g2_buf_4`` cell (the functional and shift constraints of the
chip). The 16 mA output cell takes 4.6 ns into 10 pF (the specification,
section 8.1).

5.1 Sample ports
----------------

Each port captures I and the frame flag on the rising DCLK edge and Q on
the falling edge (the interface specification, section 2). The budget
applies to the data and frame pins at both edges, as listed below (the
specification, section 8.2).

==================================== ========= ============================================
Requirement at the pin               Value     Input delay against each DCLK edge
==================================== ========= ============================================
Setup before each DCLK edge          8 ns      57.1 ns (max), half of 130.2 ns less 8 ns
Hold after each DCLK edge            5 ns      5.0 ns (min)
==================================== ========= ============================================

The least margins of the release 1.1 layout (commit 07dc52e) are listed
below for all 26 sample pins, rising and falling edges together, from the
flat timing of the release 1.1 run in the functional mode. Every sample pin passes
at both corners.

================ ============== ===============
Corner           Least setup    Least hold
================ ============== ===============
slow             +1.459 ns      +2.156 ns
                 (rx1_data[7])  (rx1_data[11])
fast             +5.062 ns      +3.750 ns
                 (rx1_data[7])  (rx1_data[11])
================ ============== ===============

The frame pins have more room, with at least +2.467 ns of setup and
+5.938 ns of hold at the slow corner. The setup margin depends on how much
delay the hold repair puts on each pin. On the layout of commit be6ba4f
(run chip_final_4) about 6 ns of delay cells on the sample inputs left
``rx1_data[6]`` only +0.136 ns, and the DCLK side of each port has stood in
the rows under its own pads since then.

5.2 SPI
-------

The SPI slave works in mode 0, most significant bit first, with one
register access per frame. A write frame is 48 bits and a read frame 56
bits, with 8 dummy bits before the read data (the interface specification,
section 3.1). At 20 MHz a write frame takes 2.4 us and a read frame 2.8 us.
The host's timing at the pins is listed below (the specification, section
8.2, and the interface specification, section 1).

================================================ =========== ==========================================
Requirement at the pin                           Value       In the constraints
================================================ =========== ==========================================
SCLK period                                      50 ns min   clock of 50 ns
spi_mosi setup before the rising SCLK edge       10 ns       input delay 40.0 ns (max)
spi_mosi hold after the rising SCLK edge         5 ns        input delay 5.0 ns (min)
spi_miso valid after the falling edge, 10 pF     20 ns max   output delay 5.0 ns (max) and 0.0 ns
                                                             (min) against the next rising edge
CS setup, spi_cs_n falling to first rising SCLK  15 ns min   asynchronous pin, bounded by 11.428 ns
                                                             to its synchronizer and frame resets
CS hold, last rising SCLK to spi_cs_n rising     5 ns min    as above, with no hold check
SCLK low before spi_cs_n falls                   10 ns min   not a timing path
spi_cs_n high between frames                     50 ns min   not a timing path
================================================ =========== ==========================================

At 20 MHz the falling SCLK edge comes 25 ns before the rising edge at which
the host samples, so the host is left 5 ns of setup for ``spi_miso``.

``spi_cs_n`` enters ``clk`` through a two-flop synchronizer and resets the
SPI bit counter, shift registers, MISO register and write flag directly,
which is why it has no SCLK budget. The specification, section 8.2, derives
the margins on the routed chip as follows. With the largest recovery time
of the SPI registers added to the bound, the release is complete 2.059 ns
before the first rising SCLK edge reaches the pin. The removal check uses
3.154 ns of the 10 ns of low SCLK. The CS hold uses 1.508 ns of its 5 ns and
leaves 3.492 ns. The specification does not name the layout whose clock
arrivals (3.12 ns to the MISO register and 1.36 ns to the SPI registers at
the slow corner) these margins rest on.

5.3 Asynchronous pins
---------------------

The asynchronous pins are listed below. Each is bounded by one core
period, 11.428 ns, from the pin to its synchronizer or from its register
to the pin, with no hold check (the chip's functional constraints).

========== === ================================================ ==================================
Pin        Dir Behaviour                                        Bound
========== === ================================================ ==================================
rst_n      in  active low, asserts at once, released through    pin to the reset synchronizers
               two-stage synchronizers
gps_pps    in  rising edge stamped in PPS_TIME                   pin to its synchronizer
irq[1:0]   out registered OR of the IRQ_STATUS bits enabled in   register to the pin, into 10 pF
               IRQ_ENABLE0 or IRQ_ENABLE1
frame_out  out high for 1,024 core cycles after each strobe of   register to the pin, into 10 pF
               the port chosen by FRAME_SEL
========== === ================================================ ==================================

The outputs come from registers, so they do not glitch, but they change at
any time relative to the board's clocks and must be synchronized there.
``gps_pps`` passes a synchronizer in ``clk``, so its high and low phases
must each last longer than a core period to be seen. The specifications
give no minimum pulse width for it. In the release 1.1 run sign-off's
``slack`` check passed every row, and its ``constrained`` check found every
path of these pins bounded (19 of 19 items).

6. Resets
=========

``rst_n`` asserts asynchronously everywhere and is released in ``clk``,
``rx0_dclk`` and ``rx1_dclk`` through two-stage reset synchronizers. The
resets and their minimum lengths are listed below (the specification,
section 2.3). A minimum covers the slowest clock that the reset must clear
with two edges to enter it and two to leave.

==================== ============== ========== ===========================================
Reset                Made by        Minimum    Clears
==================== ============== ========== ===========================================
rst_n                pin 60 low     1 us       every register. A SPI frame under way is
                                               ignored until spi_cs_n has been high.
spi_cs_n high        pin 57 high    50 ns      SPI bit counter and shift register only
Port soft reset      CONTROL bit 0  1 us       both sides of the port's FIFO, its frame
                     or 1                      counter and overflow flag. Ends the jobs of
                                               the lanes that use the port.
Lane soft reset      CONTROL bit    2 cycles   the lane's NCO, filters, output, LANE_CTRL
                     8 + i                     and NCO words. Ends its job.
==================== ============== ========== ===========================================

The power-on sequence is as follows:

#. Bring up the supplies with ``rst_n`` low, ``spi_cs_n`` high,
   ``spi_sclk`` low, and ``test_mode`` and ``scan_en`` low. The supply order
   is outside the given documents.
#. Run ``clk`` and both DCLKs and hold ``rst_n`` low for at least 1 us
   with the clocks running.
#. Release ``rst_n``. Each domain leaves reset through a two-stage
   synchronizer on its own clock. A port shows as in reset in PORT_STATUS
   until its DCLK side has left.
#. Start SPI frames, the first with ``spi_cs_n`` falling at least 50 ns
   after ``rst_n`` rises, so that the core sees the release first (the
   interface specification, section 3.2). A frame that starts sooner can
   be lost. The chip testbench starts its first frame 50 ns after the
   release (the chip testbench notes, section 2). PPS_TIME counts core
   cycles from the release.

A soft reset is set by one CONTROL write and cleared by the next. Two
writes are at least one 48-bit frame and 50 ns of high ``spi_cs_n`` apart,
about 2.45 us at 20 MHz, so both soft-reset minimums are met at any
permitted SCLK rate. A lane soft reset clears LANE_CTRL and NCO_FREQ, which
must be written again before the lane's next job. The reset of one domain
leaves the others running, and the reset of one port or lane ends every job
that uses it with ERR_RESET and an interrupt. Every case of the table was
run alone and together, from a zero and from a random start, at its
minimum length or, for the lane soft reset, at the shortest CONTROL pulse
of about 1 us (the chip testbench notes, sections 3 and 6).

7. Test mode and scan
=====================

7.1 Pin states
--------------

With ``test_mode`` high every clock multiplexer selects ``clk`` in place
of ``rx0_dclk``, ``rx1_dclk`` and ``spi_sclk``, every asynchronous reset
comes from ``rst_n`` alone, ``spi_cs_n`` resets nothing, the MISO register
takes the rising edge of ``clk``, and the SRAM enables are held low so that
shifting never writes a bank (the specification, sections 2.2 and 9). The
pin states of both modes are listed below.

================= ======================== ================================================
Pin               Functional mode          Scan shift
================= ======================== ================================================
test_mode         low                      high, held for the whole session
scan_en           low                      high, opens every clock gate
clk               87.5 MHz                 25 MHz (40 ns), the only clock
rst_n             high after reset         high. Low clears every register at once.
scan_in[1:0]      unused, tied             chain data
scan_out[1:0]     low, see below           chain data
rx0_dclk          running                  unused, may be held
rx1_dclk          running                  unused, may be held
spi_sclk          during SPI frames        unused, may be held
spi_cs_n          SPI framing              no effect on any register
other inputs      normal use               not in the chains
================= ======================== ================================================

In shift mode every input, ``rst_n`` and ``scan_en`` included, must change
between 2 ns (min) and 10 ns (max) after the rising ``clk`` edge at the
pin, and every output is valid 10 ns before the next rising edge (the
chip's shift constraints). The scan simulation holds the DCLK and SCLK pins
low and ``spi_cs_n`` high, changes the sample data pins every cycle, and
samples ``scan_out`` a quarter period after the falling edge (Scan shift and
four-state runs of layout netlists, section 1).

From release 2.0 on, each chain reaches its ``scan_out`` pad through an
AND gate with ``test_mode``, so both pins are low whenever ``test_mode`` is
low and show the chains' last registers in test mode, in shift and capture
alike. In releases 1.0 to 1.2 the chains were stitched straight to the
output pads, so in functional mode each pin followed the last register of
its chain. Chain 0 ends on ``u_bank_11.request_row[4]`` in releases 1.1 and
1.2, which changes with every request to bank 11, so ``scan_out[0]`` toggles
during normal operation of those releases. Into the 10 pF load of the
timing it draws 1.33 mW in the workload, nearly all of the pads' 1.37 mW in
section 9. A board for those releases should leave both pins open or
lightly loaded outside test.

7.2 Chains
----------

Two chains run through every register, the lanes' included, as listed
below. Each chain begins with its falling-edge registers, and lockup
latches join segments of one edge from different clock branches. Since
commit 94f0747 the chains are ordered by clock branch and need 7 lockup
latches in place of 139 (the project README, section 1).

====== ============ ============== ============= ==============================
Chain  Input        Output         Length        Run
====== ============ ============== ============= ==============================
0      scan_in[0],  scan_out[0],   6,999 cycles  release 1.1 run, SCAN PASS
       pad 41       pad 43
1      scan_in[1],  scan_out[1],   7,000 cycles  release 1.1 run, SCAN PASS
       pad 42       pad 44
====== ============ ============== ============= ==============================

The 13,999 cycles hold the 9,931 registers of the top and 1,356 in each of
the three lanes (Scan shift and four-state runs of layout netlists,
section 7, and Bond pads moved into the pad wrappers, section 3). The
release 1.1 run's shift simulation of the final netlist (commit 07dc52e)
passed both chains with 7 lockup latches and the three lanes of 1,356
registers. The spare flops belong to no chain (specification, section 8.7),
and neither do the four registers that the release 1.2 ECO built from them,
the JOB_STATUS refusal flags of the three lanes and the start check's BIST
idle register (specification, section 8.8).
The chain report of each layout gives the order and the position of each
lane.

7.3 Shift timing
----------------

The shift-mode timing of the release 1.1 layout (commit 07dc52e) is listed
below. Setup and hold are the flat timing of the routed levels in the
release 1.1 run, and recovery is sign-off's check from ``rst_n`` to the
sample ports' FIFO registers in the same run.

============================ ============================= ===================================
Check                        Result                        Run
============================ ============================= ===================================
Setup, slow corner           +2.118 ns                     release 1.1 run, flat timing
Hold, slow corner            +0.315 ns                     release 1.1 run, flat timing
Setup, fast corner           +6.240 ns                     release 1.1 run, flat timing
Hold, fast corner            +0.071 ns                     release 1.1 run, flat timing
Recovery from rst_n, slow    +0.832 ns                     release 1.1 run, sign-off
Clock spread, slow corner    0.670 ns for 1.20 ns          release 1.1 run, clock report
============================ ============================= ===================================

The recovery path runs from the ``rst_n`` pin through the reset tree to
falling-edge registers, which leaves it half a shift period. It missed by
up to 1.16 ns on earlier layouts (Electrical 2: hold and antenna after the
reroute, section 4). The scan simulation releases ``rst_n`` two cycles
before it starts to shift, so a register that leaves reset one edge late
loses no chain data, and a tester should keep that gap.

8. BIST
=======

The BIST is a functional feature run at the core clock in the functional
mode, and it needs no test pin. It runs March C- over all 24,576 words of
the twelve SRAM banks through the host's slot, and reports a fail flag per
bank (the specification, section 9). The registers it uses are listed
below (the interface specification, section 5.1).

=========== ======= ====== ===========================================================
Register    Address Bits   Use
=========== ======= ====== ===========================================================
BIST_CTRL   0x018   0      write 1 to start
BIST_STATUS 0x019   0      busy
BIST_STATUS 0x019   1      done, cleared by the next accepted start
BIST_STATUS 0x019   2      refused, since a job was running or waiting or the BIST
                           was running, cleared by the next accepted start
BIST_STATUS 0x019   27:16  fail flag of banks 0 to 11, cleared by the next accepted
                           start
IRQ_STATUS  0x003   25     BIST done, write 1 to clear
IRQ_ENABLE0 0x004   25     routes BIST done to irq[0]
IRQ_ENABLE1 0x005   25     routes BIST done to irq[1]
=========== ======= ====== ===========================================================

A BIST run proceeds as follows:

#. End or let finish every job. A start while any job runs or waits is
   refused.
#. Write BIST_CTRL bit 0 and wait for BIST done on an interrupt pin or in
   BIST_STATUS bit 1.
#. Read the fail flags in BIST_STATUS bits 27:16.

While the BIST runs, a job start is refused with ERR_BUSY and a MEM_CMD
access waits with MEM_STATUS busy (the interface specification, section 6).
The BIST overwrites every word, and every word reads 0 afterwards, as the
chip testbench's bist run checks (the chip testbench notes, section 4).
The length of a run follows from the RTL. Each word takes 10 accesses (w0,
r0 w1, r1 w0, r0 w1, r1 w0, r0) and the host's slot gives one access every
cycle, so a run takes 245,760 cycles, about 2.81 ms at 87.5 MHz, plus a
few cycles to align and drain. This figure is derived, not measured.

9. Power and IR drop
====================

Power is computed from the activity of the chip testbench's workload run
with both DCLKs at their specified 130.2 ns and ``clk`` at 11.428 ns (the
chip testbench notes, section 2). Over 22 ms of simulated time it runs two
tracking jobs of two passes on the reference model's case, a third tracking
lane on port 0 with a late sweep, host writes into an active buffer and the
sweeps of every pass. The static IR drop limit of 3% per rail is shared out
as 2.5% at the top and 0.5% in a lane, since the two add (the
specification, section 8.4). The figures are listed below.

=============================== ================ ============ =============================
Figure                          Value            Limit        Run and layout
=============================== ================ ============ =============================
Chip power, workload            79.34 mW         none         release 1.1 run, commit
                                                              07dc52e
of which the banks and lanes    20.15 mW                      release 1.1 run
of which the clock network      20.63 mW                      release 1.1 run
of which the pads               1.37 mW                       release 1.1 run
of which leakage                0.31 mW                       release 1.1 run, decap
                                                              included
Chip static IR drop             0.682% (8.18 mV) 2.5%         release 1.1 run
Lane power, lane 0, typical     5.40 mW          none         release 1.1 run
Lane static IR drop             0.023% (0.28 mV) 0.5%         release 1.1 run
On-die decap, chip              12.40 nF typical none         release 1.1 layout
                                (11.81 slow,
                                12.89 fast)
On-die decap, each lane         80.3 pF typical  none         release 1.1 layout
=============================== ================ ============ =============================

On the release 1.2 layout the chip draws 79.36 mW in the same workload,
with the same split but for 0.02 mW more in the sequential cells, and the
static IR drop stays at 0.682% (8.18 mV, run eco_whole).

The decap is sized and placed by region from the workload's power
(specification, section 8.6). Four regions miss the 60 mV estimate with
the decap within 200 um of their logic (runs/decap_2.rst).

Sign-off counts each lane with the power of its own run inside the chip's
figure. The records give no split between the core and I/O supplies. The
pads' figure holds their internal power and the switching of the 10 pF
output loads. In releases 1.1 and 1.2 it is nearly all ``scan_out[0]``
(1.33 mW, section 7.1), which release 2.0 holds low outside test. Release
1.0's pads drew 0.04 mW in all. The chains
are stitched by location, so the register at a chain's end changes with the
placement, and release 1.0's was not recorded.

10. Open items and estimates
============================

The items below were not checked or rest on an estimate.

================================== ================================================================
Item                               State
================================== ================================================================
Decoupling                         12.40 nF of decap at the typical corner in the chip and 80 pF
                                   in each lane (specification, section 8.6). The west inner
                                   channel and the three lanes miss the 60 mV droop estimate with
                                   the decap within 200 um of their logic (runs/decap_2.rst).
Route stage's global route         256 tracks over the adjusted capacity, with free tracks on every
                                   edge (runs/overflow_2.rst)
Shift recovery from rst_n          +0.832 ns on the release 1.1 layout, +0.975 ns on release
                                   1.2 (+0.386 ns on release 1.0), and it missed on earlier
                                   layouts (section 7.3)
Release 1.2                        a whole run of the ECO in the working tree (eco_whole)
                                   passed every check but DRC, two of whose extra decks ran out
                                   of memory (one passed alone, extra0 is unchecked); no
                                   release run on a clean clone yet
Power and IR drop                  at one workload, static IR drop only. No dynamic drop or
                                   switching noise of the 16 mA outputs is in the records.
SPI margins of section 5.2         derived from clock arrivals of a routed layout that the
                                   specification does not name
Output load and input drive        10 pF on every output and a ``sg13g2_buf_4`` drive on every
                                   input are the timing's assumptions, not board figures. The
                                   4.6 ns of the output cell into 10 pF is the specification's.
Clock quality                      no tolerance, jitter or duty cycle is specified. The budgets
                                   assume 50% duty cycle and hold 350 ps of setup uncertainty.
Scan                               only shifting is simulated, with zero delays. No capture cycle
                                   and no pattern from a test generator has run, and no mode with
                                   test_mode high and scan_en low is timed.
BIST length                        derived from the RTL, not measured
gps_pps pulse width                not specified
================================== ================================================================

The following lie outside the given documents: the supply voltages as a
requirement, the power-up order and ramp, off-chip decoupling, supply pad currents,
the pinout of the part this chip replaces, the package and its ball
assignment, bond wire lengths, and any board's trace lengths or loads.

11. Runs
========

The runs cited in these notes are listed below with their layouts and the
records that hold their figures. The release 1.1 run's figures stand for
the current layout, and the release run's for release 1.0.

====================== ============================= =================================================
Run                    Layout                        Record
====================== ============================= =================================================
eco_whole, eco_drc     ECO of commit f40320d on      Release 1.2 sign-off of the ECO and comparison
                       release 1.1                   with 1.1, and ECO 1: JOB_STATUS refusal bit on
                                                     the release 1.1 chip
release 1.1 run        commit 07dc52e, rebuilt from  Release 1.1 sign-off run and comparison with
                       a clean clone of c23471c      1.0
release run            commit f48ed60, rebuilt from  Release 1.0 sign-off runs of both levels, and
                       a clean clone                 Flat timing of the chip and lanes, section 9
c_se                   commit f48ed60                Electrical 2: hold and antenna after the
                                                     reroute, section 4
chip_final_4           commit be6ba4f                Second whole sign-off run of the routed chip,
                                                     Flat timing of the chip and lanes, section 7,
                                                     and Scan shift and four-state runs of layout
                                                     netlists, section 7
chip_final_5           commit a430e3f                Third whole sign-off run of the routed chip,
                                                     and Flat timing of the chip and lanes,
                                                     section 8
chip_final_6           commit 52248d2, out folder    Third whole sign-off run of the routed chip,
                       fix4_se                       section 3, and the run table
chip_final_7           commit 203bd89, out folder    Third whole sign-off run of the routed chip,
                       fix5_se                       sections 3 and 4, and the run table
lane_route_3           commit 333c465                Whole sign-off run of the routed lane, and
                                                     Whole sign-off run of the lane on its new fill
====================== ============================= =================================================
