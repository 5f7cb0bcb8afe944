.. ============================================================================
.. chip_place_2.rst
.. Chip placement with three lanes and lane timing views
.. ============================================================================

================================================
Chip placement with three lanes and timing views
================================================

1. Changes
==========

The lane count was set to three after the trial synthesis
(runs/trial_synthesis.rst). The correlator's post-processing was shortened,
which added about 1,200 cells. The top now reads a timing view of the placed
lane for each corner, so that the paths into and out of the lanes are timed.
Before that the placement gate found six unconstrained endpoints.

.. code-block:: text

   Warning: There are 6 unconstrained endpoints.
     u_bank_09.request_valid$_DFF_PP0_/SCD
     u_host.u_pin_sync.meta[1]$_DFF_P_/D
     u_host.u_pps.u_pps_sync.meta$_DFF_PP0_/D
     u_port0.capture_q[0]$_DFF_NP0_/SCD
     ...

Four were scan inputs fed by a lane's scan output, which had no arc without
a lane view. The other two, and two more that appeared after the lane view
was read, were fed only by rst_n, gps_pps and scan_in, which had a maximum
delay but no launch clock. These ports now have a zero input delay against
clk, and their bound of one core period replaces the setup check.

2. Results
==========

The figures before and after are listed below (slow corner, ideal clocks).

=========================== ============ ============
Figure                      Four lanes   Three lanes
=========================== ============ ============
Top cells at synthesis      54,285       50,354
Utilization                 58.0%        56%
Setup WNS at placement (ns) +0.846       +1.000
Hold WNS at placement (ns)  -0.193       -0.197
Setup WNS at global route   +0.571       +0.226
Overflow (tracks)           22,564       33,478
Unconstrained endpoints     not checked  0
=========================== ============ ============

The overflow rose with the new netlist although the floorplan did not
change, and it lies in the same places (the west inner channel beside row C
and channels A and C under the middle column). It has not been worked on
since. Hold misses are all at the SRAM inputs and wait for the clock tree
and hold repair.
