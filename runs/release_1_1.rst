.. ============================================================================
.. release_1_1.rst
.. Release 1.1 sign-off run and comparison with release 1.0
.. ============================================================================

=====================================================
Release 1.1 sign-off run and comparison with 1.0
=====================================================

1. Run
======

Release 1.1 is the layout that commit ``07dc52e`` builds: the base layers
of release 1.0 with decap sized from the workload (Decap 2: the workload's
budget in the flow), spare cells in both levels (specification, section
8.7) and rail via stacks of four cuts (Overflow 2: bank ties, via stacks
and four trials). Later commits change only documents, the pending list
and the recorded figures. The release run was ``make signoff
SIGNOFF_FLAGS=--release`` on a clean clone of commit ``c23471c``, made
beside the specification's lock so that the lock check ran, alone on the
machine at 8 threads. It rebuilt both levels from the RTL, wrote a chip
and a lane DEF byte-equal to those of run R on which the figures of the
records were taken, and took 116.4 minutes. Its summary and the last lines
of both sign-off runs are below.

.. code-block:: text

   signoff-build    passed     586 s
   route-overflow   missed       0 s
   decap-report     missed       7 s
   handoff          passed      26 s
   gate-sim         passed     396 s
   flat-timing bank-table clock-report passed     503 s
   signoff-lane     passed     621 s
   signoff-chip     passed    5779 s
   handoff-density  passed       1 s
   missed: route-overflow    decap-report

   PASS  lvs          25 of 25 items passed, 4190 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS scn_chip: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS scn_lane: 28 passed; not applicable: frozen, macros, rebuilt,
           levels, goals, faults

The two parts that missed are the project's own checks of the listed open
items: the decap report and the route stage's overflow (signoff/pending).
Every other part passed.

2. Comparison with release 1.0
==============================

The figures of both releases are listed below. Those of 1.0 are from its
release run (Release 1.0 sign-off runs of both levels); those of 1.1 from
this run, or from run R where the table says so.

================================ ======================== ========================
Figure                           Release 1.0              Release 1.1
================================ ======================== ========================
Chip cells placed (sign-off)     68,004                   69,251
Chip cell area (um2)             1,181,296                1,200,168
Decap, chip                      none                     349,260 ``decap_8``,
                                                          11.81 / 12.40 / 12.89 nF
                                                          (slow / typ / fast)
Decap, each lane                 none                     2,263, 80.3 pF typical
Spare cells                      none                     980 chip, 84 lane
Route-stage overflow (tracks)    1,041: M2 404, M3 427,   256: M2 122, M3 96, M4 12,
                                 M4 114, M5 96            M5 26
Worst setup, chip (ns)           +0.386 (shift recovery)  +0.832 (shift recovery)
Worst hold, chip (ns)            +0.052                   +0.056
Worst setup / hold, lane (ns)    +1.718 / +0.101          +1.712 / +0.108
Flat timing, func slow (ns)      +0.138 / +0.180          +1.421 / +0.117
Flat timing, fast hold (ns)      +0.072                   +0.071
clk spread, func / shift (ns)    0.717 / 0.770            0.611 / 0.670
Bank table, worst leg            u_bank_08, +0.085 ns     u_bank_03, +0.088 ns
Bank table, farthest             u_bank_06, 11,620 um     u_bank_00, 10,208 um
Sample pins, least setup / hold  +0.951 / +2.489 ns       +1.459 / +2.156 ns
Chip power, workload (mW)        76.68                    79.34
Lane power (mW)                  5.29                     5.40
Chip static IR drop              0.460% (5.52 mV)         0.682% (8.18 mV)
Chip wire length (um)            9,808,975                8,909,367
DRC                              no marker                no marker
LVS, whole run (s)               3,997                    4,190
Chip sign-off run (s)            4,005                    5,779
Whole release run (min)          86.3                     116.4
Mutants                          26 of 30                 26 of 30
Scan shift (cycles)              6,999 / 7,000            6,999 / 7,000
================================ ======================== ========================

The picture below is the routed chip of release 1.1.

.. image:: ../doc/images/scn_chip_routed.png
   :width: 400
   :alt: Routed chip of release 1.1

3. Notes
========

The chip's power rose by 2.66 mW. Sign-off's split gives the parts below,
of which only the lanes' and the leakage's causes are known: the lanes'
own runs give 5.40 mW each against 5.29 mW (their spares, decap and new
routing), and the decap adds most of the leakage. The pads' rise was not
looked into.

================ ============ ============
Part (mW)        Release 1.0  Release 1.1
================ ============ ============
Macros and lanes 19.83        20.15
Clock network    19.50        20.63
Pads             0.04         1.37
Leakage          0.03         0.31
Total            76.68        79.34
================ ============ ============

The static IR drop rose from 0.460% to 0.682% with the narrower rail via
stacks and the higher power, within the 2.5% of the top.

LVS alone took 80 minutes and 18.5 GB on a layout with the decap (out
folder lvs_o1, layout of run o1 with 349,722 decap cells), against 86
minutes for release 1.0, so the patience of 3 stands. Its only error there
was the lane's own sign-off report, which a run with ``--only`` does not
have; the comparison itself matched 588,214 instances.

The recorded figures (runs/signoff.csv) were renewed from run R before
this run: the chip's from sign-off with ``--record`` of its placement,
routing, timing and exception checks, and its power from a run beside the
lane's own whole sign-off, since a chip run counts each lane's power only
from the lane's report.

4. Bank table
=============

The bank summary of ``make bank-table`` in the release run is copied below
(setup at the slow corner, hold at the fast corner, functional mode, routed
wire length in um). Every leg of every requester passes. The per-requester
table is in the run's ``build/timing/bank_table.rst``.

============ ========== ========== ========== ========== ========== ========== ========== ==================== ==========
Bank         Request    Request    Request    Return     Return     Return     Round      Worst requester
             setup ns   hold ns    um         setup ns   hold ns    um         trip um    and hub slack ns     Note
============ ========== ========== ========== ========== ========== ========== ========== ==================== ==========
u_bank_00    +4.083     +0.172     5070       +1.616     +0.163     5391       10208      HST hold +0.661      farthest
u_bank_01    +6.010     +0.195     4902       +1.643     +0.163     4357       9258       U0R hold +0.524
u_bank_02    +5.898     +0.133     5397       +1.573     +0.163     4961       9642       HST hold +0.557
u_bank_03    +4.425     +0.088     4846       +1.576     +0.163     5019       9694       HST hold +0.706      worst
u_bank_04    +6.025     +0.104     4529       +1.688     +0.163     4621       8272       COR hold +0.469
u_bank_05    +4.856     +0.204     5022       +1.550     +0.163     5012       9837       U1W hold +0.432
u_bank_06    +5.641     +0.167     5419       +1.694     +0.163     5303       9826       U1R hold +0.708
u_bank_07    +6.644     +0.130     3845       +1.688     +0.163     4939       8784       U1R hold +0.269
u_bank_08    +5.555     +0.273     3140       +1.535     +0.163     4742       7776       U0R hold +0.407
u_bank_09    +5.929     +0.155     4477       +1.622     +0.163     5647       10124      U0R hold +0.606
u_bank_10    +6.734     +0.154     3161       +1.693     +0.163     4986       7686       HST hold +0.454
u_bank_11    +6.559     +0.183     4023       +1.557     +0.163     4891       8665       HST hold +0.476
============ ========== ========== ========== ========== ========== ========== ========== ==================== ==========
