.. ============================================================================
.. release_1_2.rst
.. Release 1.2 sign-off of the ECO and comparison with release 1.1
.. ============================================================================

=======================================================
Release 1.2 sign-off of the ECO and comparison with 1.1
=======================================================

1. Runs
=======

Release 1.2 is release 1.1's chip after the metal-only ECO of ECO 1
(JOB_STATUS refusal bit on the release 1.1 chip), with release 1.1's lane.
make builds it from commit ``f40320d`` to commit ``bb4ab40``: release 1.1
rebuilt byte-equal (chip DEF sha256 ``1815b44f...``, the same as the release
1.1 candidate's), then the ECO stage on its routed chip. Later commits carry
release 2.0's sources, with the change in the RTL.

The release run was ``make signoff SIGNOFF_FLAGS=--release`` on a clean
clone of commit ``bb4ab40`` beside the specification's lock, with build/ a
link to a new, empty folder. From that commit on, make signoff signs off the
lane and the ECO's chip, and checks release 1.1's rebuilt chip against the
layout that release 1.1's release run signed off in place of a second chip
sign-off (``make release-base``: the DEF's sha256 and a digest of every GDS
layer against those of run R, 58 in all, written by
``scripts/layout_digest.py``; the ECO's own layout given as a bad input
differed on the DEF and 14 layers). It started at 00:17 and ended SIGNOFF
PASS scn_lane (28 passed) and SIGNOFF PASS scn_chip_eco (32 passed, lock
included; rebuilt and faults not applicable) after 1 h 49 min. Every own
script passed but the two listed items, the decap report and the route
overflow, on both chip layouts. Its layouts are those of the runs below:
the lane's DEF, release 1.1's chip DEF (sha256 ``1815b44f...``) and the
ECO's DEF (``a6197629...``) came out byte-equal, and its figures equal those
of ``eco_whole`` wherever both give one. The last lines of its summary and
verdicts are below.

.. code-block:: text

   signoff-lane     passed     693 s
   release-base     passed     181 s
   signoff-eco      passed    4197 s
   missed: route-overflow    decap-report    eco-route-overflow    eco-decap-report

   PASS  drc          3 of 3 items passed, 4186 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: not counted: 780 markers inside black boxes, where a bond pad meets its I/O cell
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS scn_chip_eco: 32 passed; not applicable: rebuilt, faults
   SIGNOFF PASS scn_lane: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults

Its peak memory, summed over the run's own processes every 15 s, was
44.4 GB, in the ECO chip's DRC and LVS phase with sign-off's own process at
20.5 GB, against 25 GB in release 1.1's release run. The machine has 47 GB,
so the run took the default of 8 jobs alone, and 16 GB of swap was added
while it ran as a guard; none was used. The first attempt, started at 23:00
from commit ``bb4ab40`` as well, was stopped at 00:08: the system killed
sign-off's own process (21.8 GB) for want of memory while layout trials of
release 2.0 and a mutation run ran beside it. Its lane and own scripts had
passed, and its results were discarded.

The runs are listed below. The release run is described above, and each
other ran in the working tree on the layout of commit ``f40320d`` (the same
DEF from commit ``c400019`` on), with the machine otherwise idle but for the
project's own scripts.

=================== ==================================================== ======================================
Run                 Command                                              Result
=================== ==================================================== ======================================
release run         ``make signoff SIGNOFF_FLAGS=--release``, clean      SIGNOFF PASS scn_lane and scn_chip_eco;
                    clone of ``bb4ab40``, 109 minutes                    decap and overflow listed
eco_whole           ``signoff run signoff/scn_chip_eco.toml              30 passed; drc failed (two decks
                    -j 5 --record``, 123 minutes                         stopped for want of memory); N/A:
                                                                         rebuilt, faults, record
eco_drc             ``signoff run signoff/scn_chip_eco.toml              no marker in 7 decks; extra0 and the
                    --only drc -j 3``                                    tiled deck not finished (see below)
eco equivalence     ``make eco-equiv``                                   EQUIVALENT, 16 s
eco own scripts     ``make eco-timing eco-gate-sim``,                    flat timing 4 of 4, clock report 6 of
                    ``make eco-unit eco-bench``                          6, bank table, scan shift and
                                                                         four-state, 13 unit runs and the
                                                                         chip bench pass
eco decap           ``make eco-decap-report``                            fails on the four regions of release
                                                                         1.1 (listed)
hand-off            ``make handoff``                                     views written; 14 layers differ, no
                                                                         base layer
=================== ==================================================== ======================================

The last lines of the whole run are below.

.. code-block:: text

   ERROR drc          2 of 3 items passed, 6320 s
   PASS  routing      6 of 6 items passed, 6350 s
   PASS  gatesim      24 of 24 items passed, 6513 s
   PASS  mutants      2 of 2 items passed, 7018 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF FAIL scn_chip_eco (not signed off): 30 passed; failed: drc;
           not applicable: rebuilt, faults, record

The drc check's two other items passed (no shape of the database missing
from the GDS, no cell differing), and its run item failed with ``klayout
exited with -9`` on the decks ``extra0`` and ``extra5``. Every deck that
finished found no marker that counts: ``front``, ``back``, ``wells`` and the
density deck, which are those that a release run executes (it leaves the
kit's extra rules out at this size), and the extra decks ``extra1`` to
``extra4``. The ``back`` deck's 780 ``Pad.fR`` markers lie inside the pad
cells where a bond pad meets its I/O cell, which sign-off does not count;
release 1.1's release run had the same 780. The run ``eco_drc`` of DRC
alone, at ``-j 3`` so as to stay within memory, found no marker in
``extra1`` to ``extra5``, ``wells`` and the density deck (``extra5``:
``Number of DRC errors for maximum rule set: 0``), and was still running
``extra0``, after 65 minutes, and the tiled main deck when these records
were written. The kit's extra rules of ``extra0`` therefore stand
unchecked on the ECO's layout. A release run leaves the kit's extra rules
out at this size, and ``extra0`` was not run again after it, since the
machine went to release 2.0's layout trials.

2. Comparison with release 1.1
==============================

The figures of release 1.1 are from its release run (Release 1.1 sign-off
run and comparison with 1.0), and those of release 1.2 from its release run
where it gives them (setup, hold, power, cells, wire length, endpoints, LVS,
mutants), which equal those of ``eco_whole``, and from the runs above
otherwise.

================================ ======================== ========================
Figure                           Release 1.1              Release 1.2 (ECO)
================================ ======================== ========================
Chip cells placed (sign-off)     69,251                   69,251
Chip cell area (um2)             1,200,168                1,200,168
Cells added, removed, moved,     -                        0, 0, 0, 0
resized
Nets rerouted (sign-off)         -                        117 (goal 118)
Spare cells left, chip           980                      944
Worst setup, chip (ns)           +0.832 (shift recovery)  +0.975 (shift slow)
Worst hold, chip (ns)            +0.056                   +0.057
Flat timing, func slow (ns)      +1.421 / +0.117          +1.421 / +0.118
Flat timing, fast hold (ns)      +0.071                   +0.070
Flat timing, shift slow (ns)     +2.118 / +0.315          +2.238 / +0.315
clk spread, func / shift (ns)    0.611 / 0.670            0.615 / 0.670
Bank table, worst leg            u_bank_03, +0.088 ns     u_bank_03, +0.089 ns
Sample pins, least setup / hold  +1.459 / +2.156 ns       +1.459 / +2.156 ns
Chip power, workload (mW)        79.34                    79.36
Pads' power (mW)                 1.37                     1.37
Chip static IR drop              0.682% (8.18 mV)         0.682% (8.18 mV)
Chip wire length (um)            8,909,367                8,916,636
Timed endpoints                  61,204                   61,220
Synthesized cells                50,668                   50,653
LVS                              25 of 25                 25 of 25
Mutants                          26 of 30                 26 of 30
Scan shift (cycles)              6,999 / 7,000            6,999 / 7,000
Routed layers changed            -                        Metal1 to Metal5, Via1
                                                          to Via4
================================ ======================== ========================

The worst setup is in both releases the shift-mode recovery from ``rst_n``
into the sample ports' FIFO registers (``u_port0.memory[1][20]``), and it
moved from +0.832 to +0.975 ns. The two paths were compared stage by stage
(release 1.1's from ``signoff run signoff/scn_chip.toml --only timing`` on
the rebuilt 1.1 chip, out folder ``t11_timing``, the ECO's from
``eco_whole``). They pass the same cells, and every stage's delay agrees
within 0.5 ps but two, both on the core reset tree's
``reset_tree_1_0_4_0_net``, which the ECO routed again when it gave that
net the new leaf (``spare_inner_06_buf_0``). The net came out 269 um
shorter (3,169.6 to 2,900.6 um), and its capacitance fell from 489.4 to
471.4 fF despite the added load. The driver's own stage grew by 8 ps with
the fourth load (slew 0.112 to 0.150 ns), and the next stage, which holds
the wire to ``reset_tree_1_0_3_0``, fell from 0.813 to 0.661 ns. The
arrival moved from 21.669 to 21.526 ns, 143 ps earlier, and the required
time stayed at 22.501 ns. The gain is the incremental router's shorter
route of that net, not a change of the tree.

.. code-block:: text

   release 1.1   3  489.3564  0.1115  0.1577  16.2580 ^ reset_tree_1_0_4_0/X (sg13g2_buf_16)
                 8  485.7516  0.3875  0.8129  17.0709 ^ reset_tree_1_0_3_0/X (sg13g2_buf_8)
   release 1.2   4  471.4359  0.1504  0.1656  16.2663 ^ reset_tree_1_0_4_0/X (sg13g2_buf_16)
                 8  486.3018  0.3867  0.6612  16.9275 ^ reset_tree_1_0_3_0/X (sg13g2_buf_8)

3. Pads' power
==============

Sign-off's power split gave the pads 1.37 mW in release 1.1 against
0.04 mW in release 1.0. The power per instance of the 1.1 run
(``power/instances.tsv``) puts 1.334 mW of it on one cell,
``u_pad_east_10_scan_out0.u_cell``, 1.174 mW of which is switching. Its
input is the end of scan chain 0, ``u_bank_11.request_row[4]``, through a
buffer and two inverters, so in functional mode the pad follows that
register, which changes with every request to bank 11 in the workload, and
drives the 10 pF load of the timing. The next pads are the clock input
(0.010 mW) and ``scan_out[1]`` (0.005 mW). The chains are stitched by
location after each placement, so the register at the end of a chain
changes with the layout. Release 1.0's chain end was not recorded, so that
its register's activity cannot be compared.

This is not a fault of function: ``scan_out`` carries no function outside
test, and the specification puts no limit on power. The design is not
changed. The integration notes (sections 7.1 and 9) now say that the pin
toggles in functional mode and should be left open or lightly loaded
outside test. Holding it low would take a gate with ``scan_en`` at each
chain's end.

4. Memory of the chip sign-off
==============================

The first whole sign-off of the ECO, at ``-j 8``, was stopped by the system
for want of memory after 35 minutes (kernel log: ``Out of memory: Killed
process ... (python3) ... anon-rss:22035608kB``). Sign-off's own process
held 22 GB from its first half on, while the DRC decks, the LVS extraction
and the routing check ran beside it. The second, at ``-j 5``, reached 48 GB
in its DRC phase, and the kernel stopped two DRC decks (``extra0``,
``extra5``, 9.6 and 10.4 GB) in place of sign-off's own process, whose
tools had been given an OOM score of 500. The two chip sign-offs therefore
cannot run side by side on this machine, and make signoff runs them one at
a time.
