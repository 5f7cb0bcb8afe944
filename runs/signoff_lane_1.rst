.. ============================================================================
.. signoff_lane_1.rst
.. Whole sign-off run of the routed lane
.. ============================================================================

=====================================
Whole sign-off run of the routed lane
=====================================

1. Run
======

``signoff run signoff/scn_lane.toml -j 6 --record`` was run on the routed
lane of commit 333c465 (``build/flow/scn_lane``: ``scn_lane.def``, and
``scn_lane.gds`` streamed and filled by the Makefile). It ended with::

   SIGNOFF PASS scn_lane: 27 passed; not applicable: frozen, macros, rebuilt,
   levels, goals, faults, record

and took 15 minutes. The run before it, without ``--record``, failed only
the check ``record``, since ``runs/signoff.csv`` had no row for the lane;
that run wrote the file. Both modes were timed at all three corners.

2. Figures
==========

The figures below are from ``build/signoff/scn_lane/report.json``.

================================== ================= ==========================
Figure                             Value             Limit or note
================================== ================= ==========================
Setup slack, func, slow corner     +1.718 ns         >= 0
Hold slack, func, fast corner      +0.101 ns         >= 0
Setup slack, shift, slow corner    +28.100 ns        >= 0
Hold slack, shift, fast corner     +0.101 ns         >= 0
Clock latency, skew, slew          1.023 ns, 0.116 ns, 48 ps
Port skew                          0.059 ns
Cells at synthesis                 5,421             at most 8,000 x 1.5
Placed cells                       6,442             fill and taps aside
Cell area, utilization             135,973 um2, 71.4%
Die                                580.32 x 362.88 um
Wire length                        228,518 um        Metal1 to Metal4 only
DRC and router violations          0 and 0
Power (chip workload, lane 0)      5.29 mW           typical corner
Static IR drop                     0.019% (0.22 mV)  at most 0.5%
Line and branch coverage           99.5% and 99.5%
Mutants caught                     90% (control 100%)
================================== ================= ==========================

3. Notes
========

The lane's static IR drop is taken with its supply fed over its own
TopMetal1 pins, as sign-off does for a block, so the top's share of the
drop is not in it. The chip's run counts the top's grid on its own.
Coverage and mutants come from the chip testbench, where lane 0 stands in
for all three lanes.
