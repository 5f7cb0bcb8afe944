.. ============================================================================
.. release_2_0.rst
.. Release 2.0 fixes, layout and sign-off
.. ============================================================================

======================================
Release 2.0 fixes, layout and sign-off
======================================

1. Fixes to the sources
=======================

Five faults in release 2.0's sources were mended before its layout. Each
item's test was run on the sources before the mend, where it failed, and
after it, where it passed. The failing lines are quoted from those runs.

===== ================================ =========================================== ======================================
Item  Fault                            Mend                                        Test, before and after
===== ================================ =========================================== ======================================
1     A frame strobe inside a CIC      The window count runs on from the lane's    Unit case ``lane_strobes`` (both
      window restarted the decimation  enable and a strobe never restarts it; the  modes, strobes 1 to R-1 samples into
      count while the comb delays held output of the window that holds the flagged a window): 230 errors before
      values of the old grid, and      sample carries the flag. Specification      (``output 94 is 04b5 0000 1, expected
      about ten lane outputs wrapped   4.1, 6.1, 6.2, the reference model and the  0323 0000 0``), 0 after. Chip bench
      (``rtl/scn_cic.sv``)             chip bench's reference follow. Settled 9    measure run, constant streams: 20 of
                                       outputs after an enable                     137 checks failed before (``lane 0
                                                                                   word 3 after a strobe inside a window:
                                                                                   I -28992 Q 0, expected I 803 Q 0``)
2     A new start on a lane dropped    The request keeps the finished job's        Chip bench measure run: 9 of 88 checks
      its finished tracking job's      buffer, offset, mode and shifts (39 flops   failed before (``interrupt bit 16 not
      queued last-pass sweep           a lane, 118 in all), its previous halves    raised within 25000 cycles``), 0
      (``rtl/scn_correlator.sv``)      stay until that sweep runs, and it sends no after. Correlator unit bench end code
                                       correction. Interface specification 6       8: ``1 of 2 sweeps came`` before, 70
                                                                                   sweeps and 0 errors after
3     JOB_STATUS read 0 passes after   An 11-bit count to JOB_STATUS bits 26:16    Accumulator unit run ``acc_longest``
      a 1,024-pass job                 (interface specification 5.2)               (1,024 NB-IoT passes): ``lane 3
                                                                                   passes_done 0, expected 1024`` before,
                                                                                   0 errors after (10 s)
4     No check held the 768 SRAM       Sign-off reads the SRAM with the kit's own  ``signoff --only electrical`` on run
      A_DOUT nets to a load limit      Liberty (A_DOUT at 0.064 pF), and the       r1: every A_DOUT net passes (largest
                                       macro-pin listing is removed                7.55 fF); with a copy of that Liberty
                                                                                   at 0.002 pF, all 768 fail in both
                                                                                   modes at every corner
5     The SPI slave's rst_n waiver     The waiver names the frame registers        ``signoff --only crossings`` on run
      covered every register and gave  (blocked frame) and the hand-off registers  r1: 18 of 18; with read_toggle left
      a false reason                   (D equals the reset value at the release)   off the list it fails on that register
===== ================================ =========================================== ======================================

A set-up of ``set_max_capacitance 0.064`` on the A_DOUT pins in both
modes' SDCs was tried first for item 4. Sign-off's check did not read it:
with 0.002 pF there the same run passed.

The documents were corrected and completed alongside (interface
specification 3.1, 3.2, 5.1 to 5.3 and 6; specification 4.1, 6.1, 6.2, 7.1
to 7.3; integration notes 6 and 8; model README section 2). The model's
lane now starts from the NCO phase that a disabled lane keeps. A design
review of items 1 and 2 after they landed found nine points (design
review, section 6); its fixes are to the documents, and its scratch
correlator bench was not kept.

The chip bench passes 18 of 18 runs (about 42 s of simulation), the unit
benches 15 of 15, the model checks (``scn_model.py --check`` and
``gen_vectors.py --check``) pass. Sign-off's mutants check (run ``f_int``,
``signoff run signoff/scn_chip.toml --only lock,design,bench,mutants,coverage
-j 6``) caught 26 of its 30 mutants over all modules and 16 of its 20 in
control logic, against bars of 26 and 14. Of the new survivors in control
logic, mutant 105 is now caught by the xstate run in test mode, and mutant
92 is argued equivalent (tb/README.rst, section 5); the check was not run
again after that test was added.

2. Layout
=========

Release 2.0's floorplan is that of Floorplan 4 (run v8). Six layouts were
made on the way to the one signed off, each from the tree stage or later
of the one before where the change allowed.

====== ============================================================ ====================================================
Run    Change                                                       Result
====== ============================================================ ====================================================
base   The flow of commit ``da92a3a`` on release 2.0's sources      Electrical stage stopped: 288 hold buffers at the
                                                                    sample pins could not be legalised (DPL-0038, 161
                                                                    sites short), decap in 95% of the slots
s100   Decap in every free slot; electrical rounds clear the decap  Flat timing passes; decap misses only the east
       within 2 um of their new and resized cells                   inner channel (60.8 mV)
r1     The fixed sources, lanes rebuilt                             Flat timing passes; decap passes in all 16 regions;
                                                                    overflow 287. Sign-off: recovery in shift mode at
                                                                    the slow corner -1.146 ns (rst_n to the ports' FIFO
                                                                    memory), lockup_2 clock-pin slew 205 ps (typical),
                                                                    scan enable slew 2.717 ns (slow); own clock report:
                                                                    shift spread 1.271 ns against 1.2
r2     The ports' test-mode reset from the pad; scan enable tree    Recovery met (slack passes). Clock-pin slew at
       released to repair; lockups moved to their leaves            lockup_1 189 ps; a buf_1 of the scan enable tree
                                                                    missed slew by 25 ps; u_bank_04's SRAM clock led
                                                                    by 0.709 ns against 0.50 +- 0.20
r3     Every buf_1 and buf_2 of the scan enable tree sized to buf_4 Decap cleared round 1,259 cells: three regions
                                                                    missed; 14 clock pins over 150 ps
r4, r5 Only buf_1 sized; lockups get a clock buffer beside them;    r5: A_CLK slew 0.99 ns at u_bank_04 (the trim was
       (r5) trims under the SRAM clock pins                         legalised far from the pin)
r6     SRAM trims (buf_4) beside the clock pin's driver             Sign-off's slack, clocks and electrical pass;
                                                                    every own check passes but decap and overflow
====== ============================================================ ====================================================

The recovery miss of r1 came from the ports' FIFO memory, whose registers
take the falling clk edge in shift mode and so have half a cycle for
rst_n: the path ran from the pad through the core's reset mux and its
whole reset tree, 14.33 ns against 13.18. The ports now take the pad's
reset ahead of the core's reset mux for their test-mode reset muxes, as
the lanes did (commit ``58c6a17``), and the slack check passes. The flat
timing had read that path at +0.153 ns: it times the slow corner with the
extraction's nominal capacitance, where sign-off adds 12%.

The clock-pin slews came from the tree stage's legalisation, which carried
lockup latches and a scan enable buffer hundreds of microns from their
drivers (up to 1.65 mm). Moving a latch back to its leaf did not hold (the
legaliser put lockup_1 600 um away again); a clock buffer beside each
latch whose leaf is over 100 um away did. The SRAM clock leads are set at
the tree stage on estimated wires, and the extracted wires gave
u_bank_03, 04 and 05 leads of 0.652, 0.709 and 0.664 ns; the electrical
stage now adds trims ahead of such a pin.

Run r6's figures are below, from the flat timing, clock report, bank
table and decap report of the sign-off run of section 3, whose clean build
of commit ``f8ecba2`` gave r6's chip DEF byte-equal (sha256
``359441e3...``) and its lane DEF byte-equal too (``aa4a8271...``).

================================ =============================================
Figure                           Run r6
================================ =============================================
Flat timing, func slow           setup +1.239 ns, hold +0.093 ns
Flat timing, shift slow          setup +5.389 ns, hold +0.285 ns
Flat timing, fast                hold +0.069 ns (both modes)
Sign-off slack (slack check)     setup +1.075 ns, hold +0.035 ns
clk spread, func / shift         0.494 / 0.657 ns (budgets 0.75 / 1.2)
Bank table                       least request hold +0.073 ns (u_bank_04),
                                 farthest round trip 10,224 um (u_bank_05)
Sample pins                      least setup +2.204 ns, least hold +2.170 ns
Decap                            405,066 decap_8 (14.38 nF typical); misses
                                 the east inner channel (64.0 mV), the outer
                                 channels of row C (64.5 mV, 2.4 pF budget)
                                 and lane 0 (60.5 mV); the lane's own rows
                                 pass (54.2 mV)
Global route overflow            218 tracks (Metal2 69, Metal3 114, Metal4 3,
                                 Metal5 32)
================================ =============================================

The decap moved between layouts. Run r1 met the budget in all 16 regions;
the later runs lost some to placement and to the decap that the electrical
rounds clear (939 cells in r6), and the east inner channel, whose
zone is full, went from 58.3 to 64.0 mV. The overflow fell from 344 (run
v8) to 218.

3. Sign-off run
===============

The sign-off run (rel20) was ``make signoff SIGNOFF_FLAGS=--record`` on a
clean clone of commit ``f8ecba2`` with build/ a link to a new, empty
folder, started at 16:18 (UTC). The build (``make signoff-build`` on the
same clone, started at 15:59) rebuilt both levels byte-equal to run r6. A
``--release`` run was started first and stopped at once, because sign-off
will not write the record in a release run: the chip's rows of
runs/signoff.csv were those of release 1.1's layout, so a release run
would fail its record check until a run of its own writes them. A record
run of the chip's figure checks alone (rec_chip) was stopped in its routing
check, which takes over an hour, in favour of this whole run. The lane's
rows come from its own whole run at 14:08 (SIGNOFF PASS scn_lane, 27
passed).

The summary of the project's own parts:

.. code-block:: text

   signoff-build    passed       1 s
   route-overflow   missed       1 s
   decap-report     missed      11 s
   handoff          passed      39 s
   gate-sim         passed     579 s
   flat-timing bank-table clock-report passed     628 s
   signoff-lane     passed     920 s

``SIGNOFF PASS scn_lane: 27 passed``. The chip's run had passed 27 checks by 18:28 (lock, design, size,
structure, equiv, crossings, bench, placement, coverage, antenna,
parasitics, electrical, grid, slack, corners, clocks, constrained,
exceptions, sdc, rtl, power, routing, gatesim, ir, macros, lvs and
mutants; LVS 25 of 25; mutants 26 of 30 over all modules and 17 of 20 in
control logic, survivors 1, 13, 18, 25 and 91, 92, 102), with the kit's DRC
decks still running. By 18:47 the decks back (780 Pad.fR markers inside pad
cells, as in releases 1.1 and 1.2), front, density, wells, extra1, extra2,
extra4 and extra5 had ended with no other marker, and extra0 (101 minutes)
and extra3 were running. The run did not end before this record was
written, so its verdict, the DRC check's own judgement and the chip's
record rows are not known here; the chip's rows of runs/signoff.csv were
still release 1.1's (renewed by the record run rec_chip2 below).

The chip's power check counts each lane at the 5.35 mW of the lane's own
run, over 61.39 mW of the top level's instances (77.4 mW). Its static drop
is 0.63% on VDD (7.61 mV) and 0.40% on VSS. Without ``--release`` the
kit's extra DRC decks run as well. Memory rose to the machine's 47 GB
while they ran beside the LVS, and 40 GB of swap files on /var/cache
(12.9 GB used at the peak) kept every tool alive.

Record run (rec_chip2)
----------------------

``signoff run signoff/scn_chip.toml --record --only
size,bench,placement,slack,exceptions,constrained,sdc,power,routing -j 8
--out build/signoff/rec_chip2`` in the working tree at commit ``ff006cf``,
whose build folder held run r6's layout (chip DEF sha256 359441e3...,
lane aa4a8271...), 19:14 to 20:11 (UTC) on 26 December. All nine checks
passed (routing 6 of 6 in 3,422 s) and sign-off wrote the chip's 14 rows
of runs/signoff.csv:

.. code-block:: text

   figures: bench_sweep_cycles=2467 synth_cells=51399 die_area_um2=2.0002e+07
   core_area_um2=1.4231e+07 cell_area_um2=1.2144e+06 wire_length_um=9.3481e+06
   power_mw=77.442 period_ns=11.428 setup_slack_ns=1.0747 hold_slack_ns=0.034891
   timed_endpoints=61940 exceptions=15 excepted_endpoints=1274 max_delays_ns=11.428

Against release 1.1's rows, the wire length is 4.9% longer, the power
2.4% lower and the setup slack 0.243 ns better (2% of the period is
0.229 ns), so a release run would have failed its record check on the old
rows.

Release run (rel21)
-------------------

The release run was ``make signoff SIGNOFF_FLAGS=--release`` on a clean
clone of commit ``ed6a0c9`` (the record above) beside the lock, with
build/ a link to a new, empty folder. The clone was made at ``ff006cf``
and its layouts built there first (``make signoff-build``, 19:29 to 19:48,
chip DEF sha256 359441e3..., lane aa4a8271..., both byte-equal to run r6);
it was then fast-forwarded to ``ed6a0c9``, which changes only
runs/signoff.csv and this record, and ``make signoff`` (20:16 to 22:12,
UTC, 26 December) rebuilt nothing. Nothing else ran on the machine but a
memory log; the peak was 44.9 GB used at 21:25, with no swap used.

.. code-block:: text

   signoff-build    passed       1 s
   route-overflow   missed       0 s
   decap-report     missed      10 s
   handoff          passed      45 s
   gate-sim         passed     741 s
   flat-timing bank-table clock-report passed     758 s
   signoff-lane     passed    1043 s
   signoff-chip     passed    5878 s
   handoff-density  passed       0 s
   missed: route-overflow    decap-report

   SIGNOFF PASS scn_lane: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults
   SIGNOFF PASS scn_chip: 31 passed; not applicable: frozen, rebuilt, faults

Excerpts of the chip's log:

.. code-block:: text

   PASS  slack        48 of 48 items passed, 364 s
   PASS  gatesim      24 of 24 items passed, 3889 s
   PASS  routing      6 of 6 items passed, 4189 s
   PASS  ir           2 of 2 items passed, 4385 s
   PASS  lvs          25 of 25 items passed, 4706 s
   PASS  mutants      2 of 2 items passed, 4780 s
   PASS  drc          3 of 3 items passed, 5867 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: not counted: 780 markers inside black boxes, where a bond pad meets its I/O cell
           (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
   PASS  record       16 of 16 items passed, 0 s
   figures: ... power_mw=77.442 period_ns=11.428 setup_slack_ns=1.0747 hold_slack_ns=0.034891 ...

Its report gives setup +1.075 ns and hold +0.035 ns, power 77.44 mW (each
lane at the 5.35 mW of its own run), static drop 0.634% of VDD, mutants
86.7% over all modules and 85.0% in control logic (survivors 1, 13, 18,
25, 91, 92 and 102), lines 99.3% and branches 99.2%. The two missed parts
are the listed items of signoff/pending (decap report, route overflow),
with the figures of run r6.

The release run leaves the kit's extra DRC rules out, as sign-off does
for a release of over 10,000 cells. On the same layout the whole run rel20
had ended extra1, extra2, extra4 and extra5 with no marker, and extra0 and
extra3 had not ended when it was stopped.

Extra DRC decks (drc_extra)
---------------------------

After the release run, ``signoff run signoff/scn_chip.toml --only drc -j 8
--out build/signoff/drc_extra`` ran in the release clone (commit
``ed6a0c9``, the release run's GDS) from 22:15 (UTC), with the kit's extra
rules, as sign-off runs them outside a release. The decks' times and the
items in each marker file (drc/NAME.lyrdb, read by hand while the run was
still going):

.. code-block:: text

   extra1   1,208 s   0 items      front    ended 23:35   0 items
   extra2   2,077 s   0 items      wells      891 s       0 items
   extra4   2,534 s   0 items      back     1,588 s     780 items (Pad.fR, inside pad cells)
   extra5   1,671 s   0 items      density  3,929 s       0 items
   extra3   2,138 s   0 items
   extra0   started 22:28, not ended when stopped at 00:53

extra0 had not ended after 145 minutes when the run was stopped for the
landing, so the run gave no verdict and extra0 stays unchecked on release
2.0's layout. The 780 Pad.fR markers are those that the release run's DRC
check notes and does not count.

