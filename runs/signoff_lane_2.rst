.. ============================================================================
.. signoff_lane_2.rst
.. Whole sign-off run of the lane on its new fill
.. ============================================================================

==============================================
Whole sign-off run of the lane on its new fill
==============================================

1. Run
======

The metal fill of commit f27797b changes the lane's GDS, so the lane was
signed off again with ``signoff run signoff/scn_lane.toml -j 6 --record``.
Its layout is otherwise that of the passing run in runs/signoff_lane_1.rst:
the lane's netlist, DEF and views came out the same at commit be6ba4f, and
only the GDS was written anew.

The first attempt stopped in the bench. The chip testbench, in which the
lane is tested, now holds the bond pads in its pad wrappers, and the lane's
configuration had no view of the bond pad. It was given the same
``[[macro]]`` entry as the chip's (commit 6c49621), and the run was
repeated.

2. Result
=========

The run ended ``SIGNOFF PASS scn_lane: 27 passed`` in 15 minutes. Its main
figures are listed below, next to those of the first run.

=============================== ================= =================
Figure                          signoff_lane_1    This run
=============================== ================= =================
Setup slack, worst corner       +1.718 ns         +1.718 ns
Hold slack, worst corner        +0.101 ns         +0.101 ns
IR drop                         0.019%            0.019%
Power, workload                 5.29 mW           5.29 mW
DRC markers                     0                 0
Lines and branches covered      99.5%, 99.5%      99.5%, 99.5%
Mutants caught                  90%               90%
=============================== ================= =================
