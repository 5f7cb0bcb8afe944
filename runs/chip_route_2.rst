.. ============================================================================
.. chip_route_2.rst
.. Chip reset tree, read data nets and congestion
.. ============================================================================

==============================================
Chip reset tree, read data nets and congestion
==============================================

1. Starting point
=================

At the start (commit f532695) the chip missed setup at global route by
0.454 ns, on the read path of ``u_bank_01`` (``A_DOUT[46]`` to
``rdata[46]``). The reset path from ``u_clk_reset_sync.rst_n_out`` ran
through about 30 buffers in series, most of them level-0 buffers of the
placed reset tree, but it met its recovery check with 2.739 ns to spare.
Global route overflowed by 20,344 tracks.

2. Reset and scan enable trees
==============================

The tree builder in ``flow/buffer_tree.tcl`` was not at fault. Its trees
were measured after each step of the placement stage, and the table below
gives the deepest level at which the reset tree and the scan enable tree
reach a flop.

============================ ================= ===================
Step                         Reset (9,345)     Scan enable (9,946)
============================ ================= ===================
Timing-driven placement      34                36
Trees built                  4                 4
``repair_design``            32                4
``repair_timing -setup``     38                17
============================ ================= ===================

Repair rebuilds buffers that a script put in, and only cells marked
do-not-touch are left alone. ``repair_design`` counts the nets ahead of
reset pins among those that switching neighbours could flip (RSZ-9970), and
it rebuffered the reset tree alone, wiring level-0 buffers in series behind
one another. Setup repair then removed and re-inserted buffers on both
trees.

Every buffer and net of a tree is now marked do-not-touch once it is wired.
The root net stays free, so repair can still add repeaters between the
driver and the tree. The tree now ends in one head buffer (``sg13g2_buf_16``)
at the centre of its loads, and groups are filled to eight, which cut the
reset tree from 2,340 to 1,337 buffers. The placement and route stages
write ``chip_place.trees.rpt`` and ``chip_route.trees.rpt`` (and the lane's
equivalents), with the levels of every tree of 64 loads or more.

3. Bank read data nets
======================

Once the trees were kept, the worst path at global route was again an SRAM
read, at -0.623 ns. Of the 768 ``A_DOUT`` nets, 742 carried an
``sg13g2_buf_1`` put in by placement and repair for the Liberty's ``A_DOUT``
limit of 6.4e-14 pF (64 fF written in farads), which no load can meet. These
buffers stood up to 350 um off the pin and off the read register, which is
fixed beside it, and the detour cost 1.2 ns through the congested channels.
The ``A_DOUT`` nets are now marked do-not-touch when their read registers
are fixed. The 768 capacitance warnings remain, as before.

4. Congestion
=============

The overflow was counted by band and by column of the floorplan. The
largest parts before and after each change are listed below (H and V give
the direction of the overflowing edges).

================================ ======== ======== ======== ========
Place                            Start    Trees    Channels Ports
================================ ======== ======== ======== ========
East inner channel, row C (V)    2,329    1,810    190      147
Channel A, middle column (H)     2,134    744      176      626
Channel C, middle column (H)     1,996    1,955    631      902
Lane band, middle column (H)     1,479    1,617    794      511
East inner channel, row B (V)    1,153    961      33       58
East inner channel, hub (V)      1,081    958      135      145
West inner channel, row C (V)    833      574      354      293
Lane band, all                   4,449    4,459    2,180    666
Total                            20,344   13,506   4,388    3,660
================================ ======== ======== ======== ========

About 48,000 of the 61,000 placed cells, most of them the flattened logic of
the crossbar, accumulator, correlator and host, stood in the two inner
channels or where these cross the hub band and channels A and C, at the
placement density of 60%. The middle of the hub band held fewer than 100
cells. The inner channels therefore carried both that logic's own wiring and
every hub-to-bank net. In channel C the overflow sat at the east end of the
middle column, where the nets of banks 7 and 10 turn into the east inner
channel on their way to the accumulator and the crossbar. The outer channels
carry only the side pads' nets and had no overflow.

The inner channels were widened from 400 to 500 um and the outer ones
narrowed from 273 to 173 um, so that the array stays centred. The floorplan
check now asks for outer channels of 150 um or more, in place of 200 um. The
changes tried on the way are listed below, each on top of the trees and the
read data nets (13,506 tracks at 400 um).

====================================================== ==========
Trial                                                  Overflow
====================================================== ==========
Inner channels 450 um (seeds 1 and 2)                  7,669 and 7,424
Inner channels 500 um                                  4,388
Inner channels 550 um                                  5,992
500 um, placement density 0.50                         7,359
500 um, ``-routability_driven``                        4,388 (same placement)
500 um, ``-routability_target_rc_metric 0.8``          4,469
500 um, no cells above or below the lanes              6,904
500 um, density 30% where channels A and C cross       6,846
500 um, as above and 45% beside rows B and C           149,245
400 um, density 35% in the inner channels              90,659
====================================================== ==========

Partial blockages pushed the logic into the next free area and made the
overflow worse. The trial at 35% first stopped in the scan stitching, since
timing-driven placement had put a buffer (``rebuffer15945``) between the two
stages of ``u_clk_reset_sync``. The stitching now follows plain buffers to
the second stage, and the trial then reached global route at -1.822 ns. The
layer adjustments (0.65 on Metal2, 0.5 on Metal3 and 0.15 above) were left
as they are, since they reserve room for detailed routing.

With 500 um channels half of the overflow was in the lane band, more than
half of it on nets inside ``u_port1`` and ``u_port0``. Each port's region
spanned its pads from the core's edge to row D, lanes included, so its logic
filled the rows above and below the lanes (about 30 um each), beside the
lanes' corners. The regions now leave out each lane's width and 10 um on
either side. Keeping every cell out of those rows had done worse (6,904
above), since the ports' logic then crowded the gaps alone. As one draw of
the placer moves the overflow by 1,000 tracks or more, the last two states
were compared over three seeds, as listed below.

============================ ========= ========= =========
State                        Seed 1    Seed 2    Seed 3
============================ ========= ========= =========
500 um channels              4,388     5,766     8,322
and port regions             3,660     3,293     2,777
Lane band, 500 um channels   2,180     2,448     4,206
Lane band, port regions      666       538       673
============================ ========= ========= =========

5. Results
==========

The figures of the deciding runs are compared below (slow corner, ideal
clocks, parasitics from placement and from the global route, seed 1).

=============================== ========== ========== ========== ==========
Figure                          Start      Trees      Channels   Ports
=============================== ========== ========== ========== ==========
Setup WNS at placement (ns)     +0.668     +1.657     +0.614     +1.077
Hold WNS at placement (ns)      -0.201     -0.194     -0.189     -0.197
Setup WNS at global route (ns)  -0.454     +1.281     +0.886     +1.130
Setup TNS at global route (ns)  -0.454     0.000      0.000      0.000
Hold WNS at global route (ns)   -0.699     -0.708     -0.719     -0.707
SRAM read slack at route (ns)   -0.454     +1.281     +1.281     +1.268
Recovery slack at route (ns)    +2.739     +4.932     +5.157     +4.757
Overflow (tracks)               20,344     13,506     4,388      3,660
Reset tree levels               38         12         12         11
Scan enable tree levels         17         5          5          5
Port 0 and 1 reset levels       13 and 15  4 and 7    4 and 6    4 and 9
Lane reset and scan enable      8 and 3    4 and 4    4 and 4    4 and 4
=============================== ========== ========== ========== ==========

Of the 11 levels of the reset tree, 5 are the tree and 6 are repeaters that
repair put on the wire from ``u_clk_reset_mux`` to the head of the tree,
which stands at the centre of the flops, 2.4 mm away along x and y. The same
holds for the reset tree of ``u_port1`` (3 levels and 6 repeaters over 0.96
mm). The worst setup paths at global route are now logic of the correlator,
and the SRAM read paths follow at +1.268 ns. The lane's worst slack is
+1.503 ns at global route, with an overflow of 5. The placed netlists of
both levels pass the equivalence check.

6. Report lines
===============

Tree levels at global route (``chip_route.trees.rpt``):

.. code-block:: text

   Root                         Driver       Loads  Buffers  Levels  Loads by level
   _000981_                     IOPadIn       9946     1424       5  5:9946
   _020492_                     mux2_2        9345     1345      11  3:5 11:9340
   _021414_                     mux2_1         232       35       4  4:232
   _021778_                     mux2_1         232       40       9  9:232
   _030243_                     a21oi_2         70       14       5  5:70

Worst endpoints at global route (``chip_route.setup.rpt``):

.. code-block:: text

   u_crossbar.gen_return[1].gen_reader.return_register[26]$_DFFE_PN0P_/RESET_B   10.593    5.836    4.757 (MET)
   u_correlator.energy[39]$_DFFE_PN0P_/D                                      10.717    9.587    1.130 (MET)
   u_correlator.product[40]$_DFFE_PN0P_/D                                     10.723    9.510    1.213 (MET)
   u_bank_07.rdata[63]$_DFF_PN0_/D                                            10.741    9.473    1.268 (MET)
   scan_out[0] (output)                                                       11.428    8.180    3.248 (MET)

Overflow by layer at the end:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   Metal1         2037181         75840            3.72%             1 /  0 /  2
   Metal2          771902        158880           20.58%             0 / 10 / 929
   Metal3         1490893        253359           16.99%             9 /  0 / 1955
   Metal4         2224599        324096           14.57%             0 /  3 / 286
   Metal5         3705907        377148           10.18%             3 /  0 / 488
   Total                                                            13 / 13 / 3660

The congestion pictures before the channel change (trees kept, 400 um) and
at the end are ``doc/images/scn_chip_congestion_400um.png`` and
``doc/images/scn_chip_congestion.png``.

7. Not covered
==============

Detailed routing was not run, so no DRC count exists. The remaining
overflow lies mostly in channels A and C at the east end of the middle
column, where the nets of the middle banks turn into the east inner channel,
and in the west inner channel beside row C. Hold is still missed at the SRAM
inputs, which waits for the clock tree and hold repair. The slew and
capacitance limits were met on the kept tree nets at both stages, but the
trees have not been judged at the fast corner. The width of 450 um was drawn
with two seeds and the other trials with one.
