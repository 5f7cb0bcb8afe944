.. ============================================================================
.. interface.rst
.. Pins, protocols and registers of the scanner chip
.. ============================================================================

=======================================
Olavarria-SCN Interface Specification
=======================================

Olavarria-SCN is controlled over SPI and receives two DDR sample streams.
This document gives every pin and register as seen from outside the chip,
and the outcome wherever two requests can meet on one address or resource.
The arithmetic of the lanes and the correlator is given in the Olavarria-SCN
Specification, sections 5 and 6.

1. Pins
=======

The chip has 64 pads. The signal pins are listed below. Every output is a
16 mA pad driving 10 pF. Pad positions are given in the Olavarria-SCN
Specification, section 8.

============== ====== ============ ===============================================
Pin            Dir    Clock        Function
============== ====== ============ ===============================================
clk            in     clk          core clock, 87.5 MHz
rst_n          in     async        chip reset, active low
gps_pps        in     async        GPS pulse per second, rising edge captured
rx0_dclk       in     rx0_dclk     sample clock of port 0, 7.68 MHz
rx0_data[11:0] in     rx0_dclk     I on the rising edge, Q on the falling edge
rx0_frame      in     rx0_dclk     frame strobe, sampled on the rising edge
rx1_dclk       in     rx1_dclk     sample clock of port 1
rx1_data[11:0] in     rx1_dclk     as rx0_data
rx1_frame      in     rx1_dclk     as rx0_frame
spi_sclk       in     spi_sclk     SPI clock, up to 20 MHz, mode 0
spi_cs_n       in     spi_sclk     SPI chip select, active low
spi_mosi       in     spi_sclk     SPI data in, sampled on the rising edge
spi_miso       out    spi_sclk     SPI data out, launched on the falling edge
irq[1:0]       out    async        interrupt requests, active high levels
frame_out      out    async        frame strobe of the selected port, stretched
test_mode      in     static       selects the scan configuration
scan_en        in     clk          scan shift enable
scan_in[1:0]   in     clk          scan chain inputs
scan_out[1:0]  out    clk          scan chain outputs
============== ====== ============ ===============================================

The board timing at the pins is listed below.

==================================== ====================================================================
Interface                            Requirement at the pin
==================================== ====================================================================
rx*_data, rx*_frame                  8 ns setup and 5 ns hold around each DCLK edge
spi_mosi                             10 ns setup and 5 ns hold at the rising SCLK edge
spi_cs_n                             asynchronous, 15 ns setup to the first rising SCLK edge of a frame
                                     and 5 ns hold after its last
spi_miso                             valid 20 ns after the falling SCLK edge, 10 pF
irq, frame_out                       asynchronous levels, 10 pF
rst_n, gps_pps                       asynchronous
==================================== ====================================================================

test_mode is held for a whole session, high for test and low otherwise.
Each scan_out pin is driven low whenever test_mode is low, so it is
constant in normal operation. Its value in each state of the test pins is
listed below.

========= ======= ==================================================================
test_mode scan_en scan_out[k]
========= ======= ==================================================================
0         any     0
1         1       last register of chain k, shifting one bit per rising clk edge
1         0       last register of chain k, which captures its functional input at
                  the next rising clk edge
========= ======= ==================================================================

In releases 1.0 to 1.2 scan_out follows the last register of its chain
whatever test_mode is, and toggles in normal operation.

2. Sample ports
===============

Each port carries one complex sample per DCLK period. On the rising edge the
port captures I from rx_data and the frame flag from rx_frame. On the falling
edge it captures Q. The frame flag marks the first sample of a 10 ms frame,
which holds 76,800 samples at 7.68 MS/s. A sample crosses into the core clock
through an 8-deep FIFO. A sample that finds the FIFO full is dropped and sets
the port's overflow flag in PORT_STATUS, which cannot happen at the specified
rates.

A soft reset of a port (CONTROL bit 0 or 1) clears both sides of its FIFO
and its frame counter. The core side delivers nothing until the DCLK side has
left reset, and PORT_STATUS shows the port in reset until then. The DCLK must
run for the port to leave reset. Jobs whose lane takes its samples from the
port end with ERR_RESET.

3. SPI
======

3.1 Frames
----------

The SPI slave works in mode 0, most significant bit first, with one register
access per frame. A frame starts at the falling edge of spi_cs_n and ends at
its rising edge. The header is 16 bits.

=========== ======= ==========================================================
Bits        Field   Meaning
=========== ======= ==========================================================
15          write   1 for a write, 0 for a read
14:10       --      must be 0
9:0         address register word address
=========== ======= ==========================================================

A write frame is the header followed by 32 data bits, 48 bits in all. The
write is committed in the core clock domain after spi_cs_n rises, and only if
exactly 48 bits were received. A read frame is the header, 8 dummy bits and
32 data bits on spi_miso, 56 bits in all. The register is sampled during the
dummy byte. Reads have no side effect.

The latencies of a write are listed below, in rising clk edges after
spi_cs_n rises at the pin. The pad paths and the synchronizer add up to
one edge.

=================================================== =====
Effect of the write                                 Edge
=================================================== =====
register written, command strobe to its unit        4
irq[1:0] at the pin                                 5
LANE_CTRL, NCO_FREQ or NCO_PHASE in the lane        6
JOB_STATUS of a start, WAIT or the refusal          10
=================================================== =====

3.2 Reset
---------

While spi_cs_n is high the bit counter and the shift register are held in
reset, so a frame cut short leaves no partial state. The registers that hand
address, data and requests to the core clock are reset by rst_n alone.

A frame during which rst_n was low at a core clock edge has no effect. The
SPI slave ignores its remaining bits and commits nothing until spi_cs_n has
been high, and the next frame is accepted from its falling edge of spi_cs_n.
A frame whose spi_cs_n falls at least 50 ns after rst_n rises is accepted.
The pad paths of both pins are bounded by one core period (11.43 ns) with
no bound on their difference, so a frame that starts sooner can be taken
by the synchronizer as started in reset, and lost. The 50 ns cover that
difference and a core period of synchronization with margin. spi_cs_n must
stay high for at least 50 ns between frames, so that the core clock domain
sees it. In test_mode spi_cs_n does not act as a reset.

3.3 Timing
----------

spi_cs_n is asynchronous to every clock of the chip. Its falling edge
releases the reset of the bit counter and shift registers, and the release
must reach them before the first rising SCLK edge. Its rising edge must come
late enough after the last rising SCLK edge for the hand-off registers to
take the last bit. The CS setup and hold in section 1 give both. SCLK must
be low when spi_cs_n falls, and its last falling edge must come at least
10 ns before, so that the MISO register leaves reset after that edge. The
derivation is given in the Olavarria-SCN Specification, section 8.2.

4. Memory
=========

The twelve SRAM banks form one word-addressed memory of 24,576 words. Word
address A lies in bank A mod 12, row A div 12. A word holds one complex
accumulator: I in bits 31:0 and Q in bits 63:32, both two's complement. The
host reaches every word through MEM_ADDR, MEM_WDATA, MEM_CMD and MEM_RDATA.
A buffer is 2,400 words (NB-IoT) or 9,600 words (LTE-M) and can start at any
word address whose buffer ends at or before word 24,575.

5. Registers
============

5.1 Global registers
--------------------

Registers are 32 bits wide. Unmapped addresses read 0 and ignore writes.
Fields not listed and write-only (WO) registers read 0. The global
registers are listed below.

======= =============== ==== =====================================================
Address Name            Type Fields
======= =============== ==== =====================================================
0x000   ID              RO   31:24 0x5C, 23:16 0x4E, 11:8 lane count, 7:0 revision
0x001   CONTROL         RW   0 port 0 soft reset, 1 port 1 soft reset,
                             8+i lane i soft reset
0x002   PORT_STATUS     RO   0, 1 port in reset; 4, 5 port overflow;
                             10:8 port 0 frame count; 14:12 port 1 frame count
0x003   IRQ_STATUS      W1C  i lane i job done; 8+i lane i job error;
                             16+i lane i sweep done; 24 PPS; 25 BIST done;
                             26 memory access done or refused
0x004   IRQ_ENABLE0     RW   mask of IRQ_STATUS for irq[0], only IRQ_STATUS's
                             fields stored, other bits read 0
0x005   IRQ_ENABLE1     RW   mask of IRQ_STATUS for irq[1], as IRQ_ENABLE0
0x006   PPS_TIME        RO   rising clk edges from the release of rst_n to the
                             last rising gps_pps, both at the pins, to within one
0x007   FRAME_SEL       RW   0 port whose strobe drives frame_out
0x010   MEM_ADDR        RW   14:0 word address
0x011   MEM_WDATA_LO    RW   write data, bits 31:0 of the word
0x012   MEM_WDATA_HI    RW   write data, bits 63:32 of the word
0x013   MEM_CMD         WO   0 read, 1 write; a write of either bit starts the access
0x014   MEM_RDATA_LO    RO   read data, bits 31:0
0x015   MEM_RDATA_HI    RO   read data, bits 63:32
0x016   MEM_STATUS      RO   0 busy; 1 refused (address past word 24,575),
                             held until the next accepted access
0x018   BIST_CTRL       WO   0 start
0x019   BIST_STATUS     RO   0 busy; 1 done; 2 refused; 27:16 fail flag of bank 0
                             to 11; bits 1, 2 and 27:16 cleared by the next
                             accepted start
0x020   REF_LEN         RW   8:0 reference length L, 1 to 256
0x021   REF_TAG         RW   9:0 candidate tag of the loaded reference
0x022   CORR_CMD        WO   0 start a host sweep; 6:4 lane
0x023   CORR_STATUS     RO   0 busy; 1 host sweep pending; 6:4 lane of the running
                             or last sweep
0x030   REF_TAPS        RW   16 words at 0x030 to 0x03F, word w holds taps 16w to 16w+15
======= =============== ==== =====================================================

ID bits 7:0 give the revision of the chip. The revisions of the releases
are listed below.

========== ========
Release    Revision
========== ========
1.0, 1.1   0x01
1.2        0x03
2.0        0x04
========== ========

irq[k] is the OR of IRQ_STATUS and IRQ_ENABLEk, registered. frame_out is high
for 1,024 core cycles after each strobe of the selected port, and a new strobe
restarts the count. A soft reset of the selected port ends it at once. Tap k of the reference takes bit 2k (I sign) and bit 2k+1
(Q sign) of the 512-bit REF_TAPS field, where 0 means +1 and 1 means -1.

5.2 Lane registers
------------------

Lane i has a block of 32 registers at 0x040 + 0x20 * i, for i up to the lane
count given in ID. The offsets within a block are listed below.

====== =============== ==== =====================================================
Offset Name            Type Fields
====== =============== ==== =====================================================
0x00   LANE_CTRL       RW   0 enable; 1 mode (0 NB-IoT, 1 LTE-M); 2 source port
0x01   NCO_FREQ        RW   NCO frequency word, 2^-32 cycles per input sample;
                            reads return the lane's current word
0x02   NCO_PHASE       WO   15:0 set NCO phase bits 31:16, bits 15:0 cleared
0x03   JOB_BASE        RW   14:0 buffer base word address
0x04   JOB_PASSES      RW   10:0 number of passes, 1 to 1,024
0x05   JOB_OFFSET      RW   14:0 start offset in lane output samples
0x06   JOB_FRAMESEL    RW   1:0 period (0 every frame, 1 every 2nd, 2 every 8th);
                            6:4 phase
0x07   JOB_MASK        RW   9:0 subframe mask of a measurement job
0x08   JOB_CTRL        WO   0 start; 1 abort; 2 measure; 3 track
0x09   JOB_STATUS      RO   3:0 status code; 4 start refused while the job was
                            in WAIT or RUN; 26:16 passes completed
0x0A   CORR_LAG        RW   13:0 first lag D of the lane's sweeps
0x0B   CORR_SHIFT      RW   3:0 input shift XS; 11:8 correlation shift CS
0x0C   TRACK_GAIN      RW   15:0 frequency gain FGAIN; 31:16 phase gain PGAIN,
                            signed, 256 = 1.0
0x0D   RES_CLEAR       WO   0 clears the valid flag and the best candidate
0x0E   TRACK_GAIN2     RW   15:0 frequency gain from the phase error KGAIN, signed
0x10   RES_NRSRP       RO   23:0 peak power P of the last sweep
0x11   RES_TIMING      RO   14:0 timing of the peak in samples
0x12   RES_NSINR       RO   15:0 NSINR, unsigned, 8 fraction bits
0x13   RES_ERR         RO   15:0 frequency error; 31:16 phase error, 2^-16 cycles
0x14   RES_ENERGY      RO   buffer energy E shifted right by 8
0x15   RES_FLAGS       RO   0 valid; 1 late; 17:4 late count; 23:20 peak lag index
0x16   RES_BEST_TAG    RO   9:0 tag of the best sweep since RES_CLEAR
0x17   RES_BEST_PEAK   RO   23:0 peak power of that sweep
====== =============== ==== =====================================================

The mode and source bits of LANE_CTRL must be changed only while the lane
is disabled. A lane soft reset clears LANE_CTRL and the NCO words, and
writes to LANE_CTRL, NCO_FREQ and NCO_PHASE are lost while the soft reset
bit is set. After a lane is enabled, it takes input samples from 8 cycles on.
A disabled lane holds its filters cleared but keeps its NCO phase, so an
enabled lane runs on from the phase where its last sample before the
disable left it, or from an NCO_PHASE write made while it was disabled. No
result depends on the absolute phase, and a job cannot span a disable.

5.3 Job status codes
--------------------

JOB_STATUS bits 3:0 hold one of the codes below. A code of 8 or more is an
error. A refused start raises no interrupt and changes nothing but
JOB_STATUS. The job registers must be held for 8 cycles after the JOB_CTRL
write of a start reaches its register (section 3.1). No later write frame
can commit within that time.

The start check looks at the lane's own job first, so a start for a lane
whose job is in WAIT or RUN is refused for that job whatever its
parameters. Such a refusal leaves the job's code in bits 3:0 and sets bit 4
(REFUSED). The job
carries on and sets DONE or its error code when it ends. The check judges
the job when it takes up the start, a few cycles before the refusal reaches
JOB_STATUS, so a job that ends in between keeps its DONE or error code and
bit 4 is still set. Every other refusal writes its code into bits 3:0 and
leaves bit 4 as it was. After the lane's own job the check tries ERR_BUSY
(the BIST runs), then ERR_RANGE, then ERR_OVERLAP, and writes the first
that applies. Bit 4 is cleared by rst_n and by the lane's next accepted
start. A lane or port soft reset ends an active job with ERR_RESET and
leaves bit 4 as it was. On an idle lane it leaves JOB_STATUS as it is.

Bit 4 and the rules above hold from revision 0x03 (release 1.2) on. In
revision 0x01 (releases 1.0 and 1.1) a start refused while the lane's job
ran wrote ERR_BUSY over that job's code, and bit 4 reads 0.

==== ============ ==============================================================
Code Name         Meaning
==== ============ ==============================================================
0    IDLE         no job since reset
1    WAIT         started, until the first sample of the first pass, offset
                  samples after the first selected strobe
2    RUN          folding passes, from the first sample of the first pass on
3    DONE         all passes folded
8    ERR_BUSY     start while the BIST runs
9    ERR_RANGE    buffer past word 24,575, passes 0 or over 1,024, or offset
                  not below the frame length
10   ERR_OVERLAP  buffer overlaps that of a running job
11   ERR_TIMEOUT  no strobe within 11 ms of the start or of the last strobe
12   ERR_COUNT    strobes not exactly one frame of samples apart
13   ERR_RESET    soft reset of the lane or of its source port
14   ERR_OVERFLOW lane sample queue overflow
15   ERR_ABORT    aborted by the host
==== ============ ==============================================================

6. Where requests meet
======================

The table below gives the outcome wherever two requests can meet on one
address or resource. Where the order is free, the table says so.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Job start whose buffer overlaps the buffer of a running job
     - Refused with ERR_OVERLAP. Jobs in WAIT count as running.
   * - Job start whose buffer passes word 24,575
     - Refused with ERR_RANGE.
   * - Job start while the lane's own job is in WAIT or RUN
     - Refused. The job's code stays in JOB_STATUS bits 3:0 and bit 4 is
       set until the lane's next accepted start.
   * - Job start refused for the lane's own job while that job ends with DONE
       or an error
     - The job's DONE or error code stands in bits 3:0 and bit 4 is set,
       whichever reaches JOB_STATUS first.
   * - Job start with a bad range or an overlapping buffer for a lane whose
       own job is in WAIT or RUN
     - Refused for the lane's own job. The job's code stays in bits 3:0 and
       bit 4 is set.
   * - Job start while the lane or its port is held in soft reset
     - Accepted. The job ends with ERR_RESET one cycle after it is accepted
       and raises the job error interrupt. The acceptance clears bit 4.
   * - Job start refused on one lane and accepted on another
     - Starts are checked one at a time, so the refusal and the acceptance
       reach JOB_STATUS in different cycles. Each changes only its own
       lane's JOB_STATUS.
   * - Job start and abort in one JOB_CTRL write
     - The abort acts on the running job and the start is then taken as a
       new start.
   * - Abort on a lane with no job in WAIT or RUN
     - No effect.
   * - Host write (MEM_CMD) to a word of an active buffer
     - Allowed. If the write reaches the bank between the update's read and
       its write, the update overwrites it and the host value is lost. Otherwise
       later passes add to the host value. The order is free.
   * - Host read (MEM_CMD) of a word of an active buffer
     - Returns the word as it stands in the bank in the read's slot cycle.
   * - Correlator read inside a word's update window
     - Returns the old value. The update window runs from the update's read
       in the bank to its write 7 cycles later.
   * - Tracking sweep while the correlator is busy
     - Queued, one per lane. It starts when the correlator is free, with the
       late flag set and the count of words that the next pass had already
       written when each was read.
   * - Several sweep requests pending
     - Served one at a time: tracking requests in ascending lane order, then
       the host request.
   * - Host sweep request while one is pending
     - The new request replaces the pending one.
   * - End of a job by error or abort with its sweep queued or running
     - The queued sweep is cancelled. A running sweep finishes and reports its
       results, but sends no NCO correction.
   * - End of a tracking job with DONE
     - The sweep of its last pass runs, queued if need be, and reports its
       results. It sends no NCO correction, because the job has ended.
   * - Job start on a lane whose last-pass sweep is queued
     - Accepted, and the queued sweep still runs. It reads the finished job's
       buffer with that job's offset, mode and shifts, against that job's
       previous halves, and sends no NCO correction. Its late count is the
       count of words of that buffer that the new job had already written
       when each was read. The sweep takes CORR_LAG, REF_LEN and REF_TAG at
       its launch, reads REF_TAPS as it runs and updates BEST at its end, so
       the host changes none of them and writes no RES_CLEAR before the
       lane's sweep done interrupt (IRQ_STATUS bit 16+i). The lane holds one
       tracking request. If the new job's first pass ends before the queued
       sweep has started, its request replaces that sweep, and its own first
       sweep uses the finished job's halves. At the specified sample rate a
       pass lasts 5 ms or more and the queue drains within 0.5 ms, so this
       cannot occur.
   * - Job start on another lane whose buffer overlaps that of a finished
       tracking job with its last-pass sweep queued
     - Accepted, because a job that has ended holds no region. The sweep may
       read words that the new job has written, and its late count leaves
       them out, since it counts only the writes of its own lane's job. A
       finished tracking buffer must therefore not be used by another lane's
       job before the sweep done interrupt of its lane.
   * - CORR_SHIFT, TRACK_GAIN or TRACK_GAIN2 written while a tracking job
       runs
     - The job's sweeps keep the shifts that stood at its start, so that the
       halves of consecutive passes remain comparable. The gains act at the
       next correction. Each gain is taken as its product starts, at the end
       of a sweep, so a write while a correction is formed can reach only
       part of it.
   * - Host write to NCO_FREQ in the cycle of a correlator correction
     - The host frequency word is written and the correction's frequency part
       is lost. Its phase part is applied.
   * - Host write to NCO_PHASE in the cycle of a correlator correction
     - The host phase is written and the correction's phase part is lost. Its
       frequency part is applied. In any other cycle host writes and
       corrections apply in their order.
   * - BIST start while any job runs
     - Refused, BIST_STATUS bit 2.
   * - BIST start while the BIST runs
     - Refused, BIST_STATUS bit 2. The running BIST carries on.
   * - Job start while the BIST runs
     - Refused with ERR_BUSY, whatever its range and buffer.
   * - MEM_CMD while the BIST runs
     - The access waits until the BIST has finished, with MEM_STATUS busy.
   * - MEM_CMD while an access is busy
     - Ignored. A command with both bits set is a write.
   * - BIST start while a host access is busy
     - Accepted. The host access waits for the BIST.
   * - rst_n during an SPI frame
     - The frame has no effect, and the next frame is accepted.
   * - Port soft reset during a sample transfer
     - The sample in transfer is lost and no stale or repeated sample or
       strobe reaches a lane.
   * - Lane soft reset while its job runs
     - The job ends with ERR_RESET and its buffer region is released.
       JOB_STATUS bit 4 keeps its value.
   * - Lane or port soft reset while the lane's last-pass sweep is queued or
       running
     - The sweep runs and reports its results. The correlator is reset by
       rst_n alone.
