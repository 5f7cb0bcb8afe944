.. ============================================================================
.. lane_place_1.rst
.. Lane placement with scan and global route
.. ============================================================================

==========================================
Lane placement with scan and global route
==========================================

1. Changes
==========

The lane's 1,356 flops were swapped for scan flops after pin placement and
stitched into one chain from ``scan_in`` to ``scan_out`` after the first
global placement, in strips of 20 um. Timing-driven placement had buffered
``scan_en`` through a tree of inverters and buffers; both ``rst_n`` and
``scan_en`` were stripped of these and given placed trees of fanout 8 (292
buffers each, 3 levels).

2. Results
==========

The figures at placement and at global route (slow corner, ideal clocks)
are given below.

=========================== ========= ============
Figure                      Placement Global route
=========================== ========= ============
Setup WNS (ns)              +1.598    +1.499
Setup TNS (ns)              0.000     0.000
Hold WNS (ns)               +0.336    +0.332
Overflow (tracks)                     6
Utilization                 68.1%
=========================== ========= ============

Before scan the lane met setup by 1.51 ns at 56% utilization. The worst
path ends at ``u_nco.freq[31]``. Shift mode met setup by 27.8 ns and hold by
0.34 ns.

3. Not covered
==============

The lane's timing views for the top were not written, and detailed routing
was not run.
