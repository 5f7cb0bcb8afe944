.. ============================================================================
.. design_review.rst
.. Review findings on the plan and their tests
.. ============================================================================

==============================
Olavarria-SCN Design Review
==============================

1. Plan
=======

The plan was reviewed before design work by reviewers who had only the
statement of work and the plan. Each finding below gives the failing case,
its severity, the fix that the specification now holds, and the test or run
that covers it. Unit testbenches are named by their file under tests/unit,
runs of the chip testbench by their ``+test`` name, and model runs by their
record in runs/.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - A port soft reset clears only the write side of the FIFO, so the core
       side reads stale entries and a stale strobe starts a false pass.
     - serious
     - Both sides are cleared, the core side stays empty until the DCLK side
       reports its release, and PORT_STATUS shows the port in reset.
     - sample_port_tb (reset at write pointer values 0 to 15, DCLK running
       and stopped); chip run ``fifo_reset``
   * - R2
     - Raising spi_cs_n clears the hand-off data before the core clock takes
       it, losing the last write or making a phantom one. Reads have no time
       to cross.
     - serious
     - spi_cs_n resets only the bit counter and shift register, the hand-off
       registers use rst_n, the commit follows the synchronized rising edge of
       spi_cs_n, and reads have a dummy byte.
     - spi_tb and chip run ``spi_timing`` (chip select 5 and 25 ns after the
       last edge at 23 clock phases)
   * - R3
     - Tracking sweeps of lanes on one strobe start thousands of cycles late
       and read a mix of two passes.
     - serious
     - A tracking sweep starts in the cycle after its lane's last write, a
       late sweep carries a flag and the count of words already updated, and
       lanes on one strobe are spaced one sweep apart.
     - correlator_tb (four lanes on one pass end, late count); chip run
       ``workload`` (late sweep with its count). With three lanes no chip
       run places a lane one sweep after another to show it is not late.
   * - R4
     - A measurement job after detection on the same buffer keeps the old
       sums in unmasked words.
     - serious
     - The first pass of a measurement job writes zero into unmasked words.
     - accumulator_tb (detection then measurement with mask {0, 9}); chip
       run ``measure``
   * - R5
     - A gap in the stream folds a shifted pass silently, and a stopped DCLK
       hangs the job and holds its region.
     - serious
     - Every pass needs exactly one frame of samples between strobes and a
       strobe within 11 ms, else the job ends with an error and an interrupt
       and releases its region. Soft resets end the jobs that use them.
     - accumulator_tb (gap, long frame, stopped stream, soft resets); chip
       run ``stream_errors``
   * - R6
     - The subframe mask counts from the receiver's strobe, not the cell's
       frame, so mask {9} folds part of subframe 8.
     - serious
     - A start offset in samples puts the cell's frame start at word 0.
     - accumulator_tb (offset 120 with mask {0, 9}); chip run ``measure``
   * - R7
     - Folding subframe 9 of every frame cancels most of the NSSS, whose
       phase term steps through four values over 80 ms.
     - serious
     - A frame selection per job (period 1, 2 or 8 and a phase).
     - runs/model_nsss.rst (period 8 keeps the peak, periods 1 and 2 lose
       12.2 to 12.7 dB); accumulator_tb and chip run ``measure`` (period 2
       and 8 fold only the selected frames)
   * - R8
     - A correction from the whole accumulated buffer lags the drift and
       rings.
     - serious
     - The frequency error comes from the newest pass alone, with a
       programmable gain.
     - runs/model_tracking.rst, section 5 (the buffer scheme runs away past
       900 Hz, the newest-pass scheme settles in one frame); correlator_tb
       (corrections bit-exact with the model)
   * - R9
     - The south edge had 34 pads where 32 are allowed.
     - serious
     - The south edge holds the 28 sample pads and two I/O supply pairs.
     - scripts/check_floorplan.tcl (pads per side and south order), run in
       CI; IR run of the lane band not yet made
   * - R10
     - With the lower lane winning a tie, an update port with three lanes
       at one update every two cycles overflows its 8-deep queues.
     - serious
     - The older queue head wins a tie.
     - accumulator_tb (288 two-lane and 6,912 three-lane alignments, no
       write into a full queue, rate 0.500)
   * - R11
     - In test mode spi_cs_n and soft reset bits act on scan chains.
     - minor
     - In test_mode every asynchronous reset comes from rst_n alone.
     - spi_tb and sample_port_tb (test-mode cases); the scan shift
       simulation is not built yet
   * - R12
     - The correlator was estimated at under half its size.
     - minor
     - The correlator is synthesized alone before the lane count is set.
     - Done: 21,066 cells at four lanes against 6,000 planned, see
       runs/trial_synthesis.rst
   * - R13
     - SRAM input hold of about 1 ns exceeds a register's clock-to-output
       plus the planned skew.
     - minor
     - Channel room for one delay cell per SRAM input.
     - Per-bank hold at extraction, not yet run (hold at placement with
       ideal clocks in runs/)
   * - R14
     - Asynchronous outputs on 4 mA pads use 9.2 ns of the 11.428 ns bound.
     - minor
     - Every output uses the 16 mA pad.
     - rtl/scn_pad_out.sv; sign-off timing of the output bounds not yet run
   * - R15
     - A hub under a bank column sends its nets east and west only.
     - minor
     - The hub spans both inner vertical channels.
     - Global-route congestion map of the first placement,
       doc/images/scn_chip_congestion.png

2. Second reading
=================

A second reading of the plan found the cases below. Each held for the plan.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - C1
     - A tracking loop that corrects frequency but not phase leaves a
       permanent phase slip after a frequency step, so later passes fold in
       antiphase.
     - serious
     - The correlator also measures the newest pass's phase against the
       accumulated correlation and steers it to zero through the NCO.
     - runs/model_tracking.rst, sections 3 and 4 (late step at 30 dB: fold
       0.69 with frequency steering alone, 0.98 with phase steering);
       correlator_tb
   * - C2
     - A sweep that outlives its job adds the old carrier's correction to
       the next job's NCO.
     - serious
     - A correction is sent only while the job that the sweep belongs to
       runs, and an error or abort cancels its queued sweep.
     - correlator_tb (jobs ending while queued, while running and with DONE)
   * - C3
     - The 11 ms timeout ends every period-2 or period-8 job, and never
       starts for a stream that never strobes.
     - serious
     - The limit applies to every strobe of the stream and starts with the
       job.
     - accumulator_tb (period 2 and 8, stream that never starts); chip run
       ``stream_errors``
   * - C4
     - rst_n pulsed during a write's data bits commits the data to
       register 0.
     - serious
     - A frame cut by rst_n has no effect, and frames are accepted again
       after spi_cs_n has been high.
     - spi_tb (rst_n pulse at each data bit); chip run ``resets``

3. Changes
==========

The changes of section 2 were reviewed in the same way before their RTL was
written or changed. The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - D1
     - A tracking job never gets the sweep of its last pass, because its end
       cancels the queued request.
     - serious
     - Only an error or abort cancels a queued sweep. The last sweep of a
       DONE job reports and sends no correction.
     - correlator_tb (DONE on time and queued)
   * - D2
     - With passes 20 or 80 ms apart, phase steering fails, because each
       correction carries the split-half noise for the whole interval.
     - serious
     - A second-order term ``PHASE_ERR x KGAIN`` in the frequency correction,
       with gains per period.
     - runs/model_tracking.rst, section 7 (fold 0.17 before, 0.997 after at
       period 8); correlator_tb (KGAIN bit-exact, 33-bit corner)
   * - D3
     - The gains were chosen for NB-IoT only, and fail in LTE-M.
     - minor
     - Gains per mode and reference length.
     - runs/model_tracking.rst, section 7 (LTE-M at L = 128 and 256)
   * - D4
     - A CORR_SHIFT write during a tracking job makes the next sweep subtract
       halves taken at another shift.
     - minor
     - Tracking sweeps keep the shifts of the job's start.
     - correlator_tb (CORR_SHIFT rewritten during a job)
   * - D5
     - An NCO register write in the cycle of a correction loses only one
       part of the correction, which the interface did not say.
     - minor
     - The outcome is stated per field in the interface specification.
     - Not tested at the chip level
   * - D6
     - A start with abort right after a pass end lets the old job's sweep
       read the new job's region.
     - minor
     - The sweep takes its region at its grant.
     - correlator_tb (start with abort 1, 2 and 3 cycles after the pass end)
   * - D7
     - A frame that starts just after rst_n rises is dropped.
     - minor
     - Only a frame during which rst_n was low is ignored.
     - spi_tb (frame right after the release accepted)

4. Release 1.2 change
=====================

Release 1.2 keeps a running job's status code when a start on its lane is
refused and reports the refusal in JOB_STATUS bit 4 (interface
specification, section 5.3), as a metal-only ECO on the base layers of
release 1.1. The change was reviewed twice before its RTL patch was fixed,
each time by a reviewer who had only the statement of work, the plan and
the change. The first review read the first form of the change, which judged
the lane's job when the refusal reached JOB_STATUS. Its findings E1 to E8
led to the second form, which judges the job when the start check takes up
the start, and the second review's findings F1 to F4 were on that form.
Unit benches are named by their file under tests/unit, and runs of the
chip testbench by their ``+test`` name. Both are patched in eco/.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - E1
     - The chip testbench of release 1.1 expects ERR_BUSY for a start while
       the lane's job waits, so the ECO's bench check fails.
     - serious
     - The bench patch expects the job's code with bit 4 set.
     - chip runs ``bist`` and ``refusals``
   * - E2
     - The first form's text gave a window of three cycles in which a job
       that ends loses its code, and the table of section 6 gave the
       opposite outcome for the same event, with neither tied to a cycle
       seen at the pins.
     - minor
     - The window is removed by the fix of E3.
     - accumulator_tb (refusals landing from 2 cycles before to 6 cycles
       after the job's end)
   * - E3
     - A job that ends by DONE or an error in the three cycles between the
       start check's busy decision and the refusal's arrival gets ERR_BUSY
       in place of its code, the release 1.1 fault. A host that polls by
       starting again meets it at about 0.7% of job ends.
     - serious
     - The start check takes the BIST's idle state with its busy decision,
       and a refusal for the lane's own job keeps the code and sets bit 4
       whenever it arrives.
     - accumulator_tb (the same sweep, which fails on the first form with
       12 errors)
   * - E4
     - No check reads bit 4, so a mutant that never sets it passes the
       bench.
     - serious
     - The bench reads bits 4:0 after every refusal, soft reset, accepted
       start and rst_n.
     - chip run ``refusals`` (16 of its 38 checks fail on release 1.1)
   * - E5
     - The code table still gives ERR_BUSY as a start while the lane's job
       runs.
     - minor
     - ERR_BUSY is a start while the BIST runs.
     - chip run ``bist``
   * - E6
     - Software cannot tell release 1.2 from 1.1, and a driver written to
       the new text takes a running 1.1 lane for an idle one.
     - serious
     - ID bits 7:0 hold the revision, 0x03 from release 1.2.
     - chip runs ``registers``, ``xstate`` and ``resets``; spi_tb
   * - E7
     - The ECO had no sign-off configuration of its own with a [frozen]
       table and targets, no make target and no ECO script.
     - serious
     - signoff/scn_chip_eco.toml, ``make eco`` and the ECO stage.
     - sign-off of scn_chip_eco
   * - E8
     - The spare list fails on the ECO's layout, whose used spares drive
       nets, and the specification still runs the chains through every
       register.
     - minor
     - The ECO writes the spares it took, and the list takes them as used.
       The specification names the four registers outside the chains.
     - ``make spare-list`` on the ECO's layout
   * - F1
     - The host's unit bench still expects revision 0x01 and leaves bit 4
       undriven.
     - minor
     - The bench patch expects 0x03 and checks bit 4 of every lane.
     - spi_tb
   * - F2
     - The ECO takes a fourth spare flop, for the BIST's idle state, which
       the [frozen] table's exceptions did not name.
     - serious
     - All four flops are named.
     - sign-off of scn_chip_eco, check ``frozen``
   * - F3
     - The text does not say which refusal wins when a busy lane's start is
       also out of range or overlapping, and the answer now decides whether
       the code survives.
     - minor
     - The own job is checked first, stated in sections 5.3 and 6.
     - accumulator_tb (range and overlap starts on a waiting lane)
   * - F4
     - A start written while the lane is held in soft reset is accepted,
       ends with ERR_RESET and clears bit 4, which the text did not say.
       Release 1.1 accepted such starts too.
     - minor
     - Stated in section 6. Refusing such starts would need logic that a
       metal-only change should not take on.
     - chip run ``refusals``

5. Release 2.0 floorplan and scan output gate
=============================================

Release 2.0 takes new base layers, with release 1.2's change in the RTL,
a gate that holds each ``scan_out`` pad low outside test, and a floorplan
meant to meet the decap bound and a global route without overflow. Before
the first layout, one reviewer read the floorplan plan and the gate
against the specification, the run records and release 1.1's layouts, with
no access to the discussion that produced them. The plan it read had
channels A and C of 200 um, the lane outline of release 1.1, a placement
density of 0.45 and the correlator left where the placer put it. Its
findings G1 to G9 are listed below with what was changed. Runs are named
as in Floorplan 4: decap and routing for 2.0.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - G1
     - The lane's own decap report compares its rows with an estimate that
       counts every free site, while the flow keeps a site clear of every
       cell, so the lane holds 80 pF against 116 pF in any floorplan.
     - serious
     - The lane's decap abuts its logic, since no repair follows it, and
       its outline grows to 1,020 x 321 um.
     - lane decap report, run v5 (384 pF against 375 pF)
   * - G2
     - The wider west channel still cannot hold the 3.66 nF that 23 mW of
       correlator, host and clock tree need within 200 um (66 to 81 mV).
     - serious
     - Not met. A region for the correlator's registers split the hub but
       overflowed the global route by 48,000 tracks or more, since a region
       keeps every other cell out. Without it the placer puts the
       correlator and host together, in the east channel.
     - runs fp1, v1c, v2b; east channel 61.2 mV in v8 against the budget
       from 2.0's sign-off power
   * - G3
     - With release 1.1's outline, the free rows within 200 um of a lane
       hold 896 pF at most before the ports' and hub's cells are taken
       out, 6.7% over the 840 pF needed.
     - serious
     - The rows above each lane are kept free of the hub's cells, the lane
       outline grows, and the lane zones follow the near distance's
       diamond.
     - runs v2a to v8; every lane passes in v8 (58.2, 49.6 and 57.3 mV)
   * - G4
     - Channels A and C of 200 um overflowed more than 250 um in every
       earlier trial (Floorplan 3).
     - serious
     - Channels of 235 um, and the lane band of 560 um.
     - overflow per 250 um square, runs v2a to v5: the channels' mouths
       hold under 60 tracks
   * - G5
     - A density of 0.45 over the whole chip lengthens the correlator's
       paths and doubled the overflow when tried at the hub's mouths.
     - minor
     - The density stays at 0.60.
     - none needed
   * - G6
     - The clock trunk runs 60 um inside the core, which is now inside the
       first bank column.
     - serious
     - The trunk runs in the middle of the 40 um outer channel, and its
       buffers there get decap zones of their own, since a trunk buffer
       beside row C read 65.8 mV without one (run v7).
     - chip_8_cts of every run: trunk of 9 buffers, no trunk cell on a bank;
       decap report of run v8
   * - G7
     - With 250 um between clusters the inner channels get 54 clusters and
       the chip's spares reach 2%.
     - minor
     - 335 um between the inner channels' clusters: 60 clusters, 840
       spares in the chip and 84 in each lane.
     - spares report of run v5
   * - G8
     - ``make check`` still asks for outer channels of 150 um, and the
       documents describe release 1.1's floorplan.
     - serious
     - The check asks for 30 um and the new row bases. The specification's
       floorplan, clock and decap sections follow the new layout.
     - ``make check``
   * - G9
     - The budget depends on where each instance's power sits, and 2.0 has
       no sign-off power yet, so it needs a sign-off power run of a 2.0
       layout, a new budget and a second layout.
     - note
     - Trials were judged against an estimate that maps release 1.2's power
       by instance name (``make decap-estimate``), and the flow's budget
       comes from the sign-off power of run v6.
     - power checks of run v6; decap report of run v8 (east inner channel
       61.2 mV, every other region passes)
   * - G10
     - The check of the chains accepts any ``and2`` at a chain's end. A
       repair could also resize the gate or buffer its output, which would
       stop the layout.
     - minor
     - The gates and their nets to the pads are kept from repair once the
       chains are stitched.
     - ``make check`` traces both chains to ``scan_out`` through the
       gates (run v5), and failed on a copy with gate 0 on ``scan_en``
   * - G11
     - The chip's equivalence check removes ``scan_out`` and holds
       ``test_mode`` low, so it never sees the gates, and the four-state
       gate simulation can no longer fail on ``scan_out`` (0 and X give 0).
     - serious
     - ``scan_out`` stays in the chip's equivalence check, so it proves the
       pins low in functional mode, and the four-state simulation requires
       them at 0 throughout.
     - ``make equiv-placed`` (run v5: equivalent; a copy with gate 0 open:
       not equivalent) and ``make gate-sim`` (run v5: passes; the same copy
       fails before reset)

6. Release 2.0 RTL fixes
========================

Release 2.0 changes two rules of the RTL. The lane's decimation windows run
on from the lane's enable and are never restarted by a frame strobe, and the
output of the window that holds a flagged sample carries the flag (commit
4d5793b). A tracking job that ended with DONE keeps its queued last-pass
sweep across a new start on its lane, with that job's buffer, offset, mode
and shifts (commit 83d7eb6). The issue that asked for both came with their
causes traced, so the changes were made first and reviewed only after they
had landed, by a reviewer who had not worked on them. The reviewer read the
RTL, the specifications and the benches, and ran directed correlator cases
on a scratch bench that was not committed, so those runs cannot be
repeated from the repository. The review did not run the chip bench or
``make unit``, simulated none of H1, H2, H3 and H8, and left unchecked a
strobe at the port while DCLK stops or the port is soft reset, slips of
several frames, the model's fold and job status against the new rule, a
RES_CLEAR in the sweep's finish cycle, and the write progress against words
that a measurement job skips. It found the rest of both changes sound, among
them the flag's place in its window, the settle count of 9 outputs, the
frame count check, the timing of a last-pass sweep against a new start and
the cancelling of the request of a job that failed. Its findings H1 to H9
are listed below with the action taken.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - No.
     - Failing case
     - Severity
     - Action
     - Evidence
   * - H1
     - NB-IoT lanes on one strobe with start offsets 7 outputs apart can
       find the correlator busy. Each lane's windows run from its own
       enable, so the strobe lies a samples into one lane's window and b
       into the other's, and the pass ends lie 224 - (b - a) input samples
       apart, 193 to 255 (2,199 to 2,905 cycles). Beyond about 8 samples of
       b - a the second sweep starts late, carries the late flag and reads
       a few words of the next pass.
     - minor
     - Specification, section 7.3: 8 NB-IoT outputs, at least 225 samples
       (2,563 cycles) for any window positions. LTE-M keeps 214 outputs, at
       least 853 samples (9,718 cycles). R3's rule of one sweep apart
       stands.
     - Scratch bench: "sweep of lane 0 busy for 2456 cycles", "busy for
       2468 cycles", against the bound of 2,490 in correlator_tb.
       ``take = last_step &&
       (count >= last_count)`` in scn_cic, count cleared only by ``clear``.
       Longest LTE-M sweep 9,675 cycles (correlator_tb on this RTL).
   * - H2
     - An offset found by detection was said to hold while the lane stays
       enabled. A port soft reset or a FIFO overflow drops samples while the
       lane's window count runs on, so the strobe moves in its window by the
       number dropped modulo R, and the frame start by up to one output.
     - minor
     - Specification, section 6.1: "and its port is neither soft reset nor
       overflows".
     - Chip run ``fifo_reset`` with the lane enabled throughout: strobes 0,
       1, 2 and 3 samples into the window in 4, 5, 6 and 5 of 20 passes.
   * - H3
     - Two strobes in one window give one flagged output, so the job sees
       one strobe and no ERR_COUNT, while PORT_STATUS counts two and the
       lane's strobe count for frame selection stays one behind. Strobes in
       adjacent windows flag two outputs however close they are.
     - note
     - Specification, section 6.2.
     - ``take_frame = window_frame || last_frame`` in scn_cic, and the
       job's ``strobe = lane_valid & lane_frame``. Not simulated.
   * - H4
     - A lane holds one tracking request. If a new job's first pass ends
       before the finished job's last-pass sweep has started,
       ``track_request`` overwrites the held buffer, offset, mode and shifts
       and clears ``track_final``. The last-pass sweep is lost, and the new
       job's first sweep uses the old job's halves and sends a correction.
       A pass of 5 ms or more cannot end that soon at the specified rates.
     - note
     - Interface specification, section 6, row of a job start while the
       last-pass sweep is queued.
     - Scratch bench (overwrite): "launch lane 0 track 1 final 0 late 1
       base 5000 offset 77", "sweep done lane 0 ERR 7e5e4f50", "correction
       lane 0 freq 00000000 phase 7e5e".
   * - H5
     - The last-pass sweep takes CORR_LAG, REF_LEN and REF_TAG at its
       launch, reads REF_TAPS as it runs and updates BEST at its end. A host
       that sets up the new job first sweeps the old buffer at the new lags
       with the new reference, and after a RES_CLEAR files it as BEST under
       the new tag.
     - minor
     - Interface specification, section 6, same row: no change to these and
       no RES_CLEAR before the lane's sweep done interrupt.
     - Scratch bench (lag): "launch lane 0 track 1 final 1 late 1 ... lag
       1000 tag 9", then "RES_FLAGS valid 1, BEST_TAG 9". ``lane_lag =
       corr_lag[i]`` and ``tag_held <= ref_tag`` at launch, ``ref_taps``
       read live by scn_sweep_control.
   * - H6
     - Another lane's job can write the finished buffer before the queued
       sweep reads it, since a DONE job holds no region. The late count
       counts only the writes of the sweep's own lane. This held for every
       queued last-pass sweep before the change too.
     - minor
     - Interface specification, section 6: a finished tracking buffer is
       not used by another lane's job before the sweep done interrupt.
     - Scratch bench (other_lane), lane 2 having written 1,000 words:
       "sweep done lane 0 ERR 0000df16 FLAGS 00100003", "late 1 late count
       0". ``late_word`` and ``lane_progress`` take the sweep's lane only.
   * - H7
     - Nothing said what a lane or port soft reset does to a queued
       last-pass sweep.
     - note
     - Interface specification, section 6: the sweep runs and reports.
     - scn_correlator has no soft reset input, and a soft reset ends only a
       job in WAIT or RUN (``end_error`` needs ``job_active``). Not
       simulated.
   * - H8
     - No rule keeps a pass off outputs 0 to 8 after an enable, which depend
       on the cleared filters. Section 4.1 also gave the settled outputs as
       those of an unbroken lane on the same input, which holds only for the
       same mixer output, since the NCO phase runs on.
     - note
     - Specification, section 6.1: a job starts at least 40 us (NB-IoT) or
       6 us (LTE-M) after the enable, which covers the 9R samples of
       outputs 0 to 8 (37.5 or 4.7 us) and the lane's latency. Section 4.1
       says mixer output.
     - Settle check of the lane vector generator (output 8 differs in 9 of
       20 NB-IoT and 3 of 20 LTE-M trials). No job started near an enable
       was simulated.
   * - H9
     - The measure run's strobes inside windows come on constant streams,
       so a flag one output early or late leaves words 0 to 15 unchanged.
       Only the lane unit case pins the flagged output.
     - note
     - Chip Testbench, section 6 (Limits).
     - ``strobes_in_windows`` in the chip bench, and the lane_strobes case
       of the lane vector generator.
