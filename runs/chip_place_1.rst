.. ============================================================================
.. chip_place_1.rst
.. Chip placement with scan and the reset tree
.. ============================================================================

==========================================
Chip placement with scan and the reset tree
==========================================

1. Starting point
=================

The first placement of the chip missed setup on the asynchronous assertion
of ``rst_n``, which is bounded by one core period from the pad to every
flop. Repair had strung the reset net into a chain of about 90 buffers
through the whole core.

.. code-block:: text

   Startpoint: rst_n (input port)
   Endpoint: u_bank_08.rdata[26]$_DFF_PP0_ (recovery check against rising-edge clock clk)
      0.124    0.421 ^ u_pad_west_04_rst_n.u_cell/p2c (sg13g2_IOPadIn)
      0.120    0.541 ^ rebuffer735/X (sg13g2_buf_8)
      ...
      0.159   11.205 ^ fanout19819/X (sg13g2_buf_8)
     11.428   11.428   max_delay
     -0.245   11.183   library recovery time
             -0.063   slack (VIOLATED)

2. Changes
==========

Every flop was swapped for its scan twin after the floorplan, and two chains
were stitched after the first global placement in strips of 40 um, each
lane counting as its own segment. A sample port's first synchronizer stage
is always followed by its second stage, so that no chain ends on a first
stage. The nets that drive the reset pins of 64 flops or more, and the scan
enable, were then stripped of their buffers and given placed trees of fanout
8, with each buffer at the centre of the loads it drives. Placement
blockages keep cells out of the outer channels beside the bank rows.

The trees built in this run are listed below.

========================================= ====== ======= ======
Net                                       Loads  Buffers Levels
========================================= ====== ======= ======
core reset (``clk_rst_n``)                10,392 2,340   4
``u_port0.u_dclk_reset.rst_n_out``        246    36      2
``u_port1.u_dclk_reset.rst_n_out``        246    36      2
a job-control reset in ``u_accumulator``  70     16      2
``scan_en`` (core side of its pad)        11,029 2,340   4
========================================= ====== ======= ======

3. Results
==========

The figures at placement, slow corner, with ideal clocks, are compared
below. The SRAM read path carries the planned 0.5 ns early bank clock as a
pin latency.

=========================== ======== ==========
Figure                      Before   After
=========================== ======== ==========
Setup WNS (ns)              -0.063   +0.916
Setup TNS (ns)              -0.368   0.000
Hold WNS (ns), ideal clocks -0.291   -0.190
``rst_n`` to reset pins     -0.063   +2.674
Scan flops                  0        11,013
Utilization                 57%      58%
=========================== ======== ==========

The worst setup path after the change runs inside the correlator
(``u_correlator.product[0]`` to ``u_correlator.divisor_saturate``). The hold
misses are SRAM inputs (``u_bank_*.request_wdata`` into the banks), which
the clock tree stage repairs. Shift mode at placement met setup by 3.31 ns
and hold by 0.32 ns.

4. Not covered
==============

Lockup latches between clock-tree branches are left for the clock tree stage.
The lanes have no timing view at the top yet, so paths into and out of them
are untimed there.
