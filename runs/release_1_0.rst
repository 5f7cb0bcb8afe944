.. ============================================================================
.. release_1_0.rst
.. Release 1.0 sign-off runs of both levels
.. ============================================================================

==========================================
Release 1.0 sign-off runs of both levels
==========================================

1. Runs
=======

Release 1.0 is the layout that commit ``f48ed60`` builds. Both runs below
were ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of a landed
commit, alone on the machine, at 8 threads. Each rebuilt both levels from
the RTL to GDS, ran ``signoff run --release`` on the lane and then on the
chip, and the project's own scripts: the scan shift and four-state
simulations of the final netlists, the flat timing across the levels in
both modes at the slow and fast corners, the bank table, the clock report
at three corners, and the hand-off views.

========== ========== ==================================================== ==========
Run        Commit     Result                                               Time
========== ========== ==================================================== ==========
release 1  f48ed60    every part passed but the chip's sign-off, which     104.7 min
                      failed on the record check alone
release 2  044309d    every part passed, with ``SIGNOFF PASS scn_lane``    86.3 min
                      and ``SIGNOFF PASS scn_chip``, both with
                      ``--release``
========== ========== ==================================================== ==========

Release 1 wrote a chip DEF byte-equal to the one that the checks of
runs/electrical_2.rst, section 4, were run on (flow_c). Its chip run passed
29 checks, DRC and LVS among them, and failed ``record`` on one row:

.. code-block:: text

   FAIL  record       15 of 16 items passed, 0 s
           fail measured: 1 recorded figures were not measured: multicycles
   SIGNOFF FAIL scn_chip (not signed off): 29 passed; failed: record;
           not applicable: lock, frozen, rebuilt, faults

The recorded figures held a count of multicycle paths from before the two
multicycle paths on ``spi_cs_n`` were removed, and no run measures it now.
Commit ``044309d`` dropped the row and changed nothing else that the build
reads, and release 2 ran the whole target again on a new clone. Its
summary and the last lines of both sign-off runs are below.

.. code-block:: text

   signoff-build    passed     553 s
   handoff          passed      25 s
   gate-sim         passed      82 s
   flat-timing bank-table clock-report passed     455 s
   signoff-lane     passed     620 s
   signoff-chip     passed    4005 s
   handoff-density  passed       0 s
   missed: none

   PASS  lvs          25 of 25 items passed
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS scn_chip: 30 passed; not applicable: lock, frozen, rebuilt, faults
   SIGNOFF PASS scn_lane: 27 passed; not applicable: lock, frozen, macros, rebuilt,
           levels, goals, faults

Release 2 gave the same chip figures as release 1, listed in section 2.

2. Chip
=======

The result of each check of the chip is listed below, from release 1; the
column for release 2 is from its own output.

=============== =========== ============ ============
Check           Items       Release 1    Release 2
=============== =========== ============ ============
design          14          PASS         PASS
size            2           PASS         PASS
structure       7           PASS         PASS
bench           17          PASS         PASS
coverage        3           PASS         PASS
mutants         2           PASS         PASS
equiv           6           PASS         PASS
rtl             7           PASS         PASS
crossings       17          PASS         PASS
placement       3           PASS         PASS
macros          15          PASS         PASS
grid            11          PASS         PASS
routing         6           PASS         PASS
antenna         1           PASS         PASS
parasitics      3           PASS         PASS
electrical      19          PASS         PASS
slack           48          PASS         PASS
corners         12          PASS         PASS
constrained     19          PASS         PASS
clocks          16          PASS         PASS
exceptions      3           PASS         PASS
sdc             25          PASS         PASS
power           6           PASS         PASS
ir              2           PASS         PASS
gatesim         22          PASS         PASS
drc             3           PASS         PASS
lvs             25          PASS         PASS
levels          1           PASS         PASS
goals           2           PASS         PASS
record          16          FAIL (15)    PASS
lock            -           N/A          N/A
frozen          -           N/A          N/A
rebuilt         -           N/A          N/A
faults          -           N/A          N/A
=============== =========== ============ ============

The lock is not compared in a clone, which has no copy of the
specification's lock beside it; ``signoff lock`` in the working repository
gave ``LOCK PASS`` (0 of 2 locked files missing or changed). No
``[[fault]]`` entry is listed, since the general faults were tried on the
command itself, and nothing is frozen or rebuilt from a committed view.

The main figures of release 1 are listed below.

=============================== ==================
Figure                          Release 1
=============================== ==================
worst setup slack               +0.386 ns (shift recovery, slow)
worst hold slack                +0.052 ns
clock skew, port skew           1.506 ns, 1.068 ns
clock slew                      94.0 ps
power, workload                 76.68 mW (banks 19.83 mW)
static IR drop                  0.460% (5.52 mV)
DRC markers                     0
mutants killed                  26 of 30 (86.7%)
control mutants                 80%
cells at synthesis              50,668
placed cells (top)              68,004
utilisation                     54.2%
routed wire                     9,808,975 um
=============================== ==================

3. Lane
=======

Both runs ended ``SIGNOFF PASS scn_lane: 27 passed`` with ``--release``
(not applicable: lock, frozen, macros, rebuilt, levels, goals, faults), in
12.5 and 10.3 minutes. Its figures are those recorded since its layout last changed:
setup +1.718 ns, hold +0.101 ns, power 5.29 mW.

4. Own scripts
==============

The project's own checks passed in both runs. Their figures from release 1
are listed below.

================================ ================================================
Check                            Result
================================ ================================================
scan shift simulation            chain 0 6,999 of 6,999 and chain 1 7,000 of
                                 7,000 cycles, 3 lanes of 1,356
four-state simulation            pins, 15 watched instances, 400 cycles
flat timing, func slow           setup +0.138 ns, hold +0.180 ns
flat timing, func fast           setup +3.885 ns, hold +0.072 ns
flat timing, shift slow          setup +1.709 ns, hold +0.298 ns
flat timing, shift fast          setup +6.110 ns, hold +0.072 ns
sample pins, slow corner         least setup +0.951 ns (rx0_data[0]), least
                                 hold +2.489 ns (rx0_data[3])
bank table                       every leg passes; farthest u_bank_06
                                 (11,620 um), worst u_bank_08 (+0.085 ns hold)
clock report                     all six sessions pass; spread 0.717 ns func
                                 and 0.770 ns shift at the slow corner
hand-off views                   24 views and checksums written
fill density                     every layer within its limits, seal ring
                                 present
================================ ================================================

5. Not covered
==============

The global route of the chip's route stage still ends with 1,041 tracks of
overflow, which no check of sign-off judges (runs/overflow_1.rst). The chip
holds no decap (runs/decap_1.rst). The scan simulation shifts only, with
zero delays, and no capture pattern has run.
