.. ============================================================================
.. electrical_2.rst
.. Hold and antenna margin in the electrical stage
.. ============================================================================

==============================================
Electrical 2: hold and antenna after the reroute
==============================================

The layout of commit ``203bd89`` (out folder fix5_se) left two classes open
after its electrical stage. Three SRAM data inputs missed hold at the fast
corner, and two nets into SRAM address pins broke the antenna ratio.

1. Hold at the SRAM inputs
==========================

The routed hold repair (chip_10_eco) keeps 0.1 ns of margin. The electrical
stage after it then put load buffers on some nets and routed them again,
without looking at hold. On the worst path a buffer that it added ahead of
``u_bank_07`` ``A_DIN[56]`` made the edge faster, and the path ended 4.7 ps
under the SRAM's 0.377 ns hold time.

.. code-block:: text

   u_bank_07.request_wdata[56]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)   1.9080
   hold19835/X (sg13g2_buf_1)                                   1.9613
   load_slew25423/X (sg13g2_buf_2)                              2.0226
   u_bank_07.u_sram.u_macro/A_DIN[56]                           2.0255
   library hold time                                            0.3766
   slack (VIOLATED)                                            -0.0047

Each electrical round now repairs hold on the same extracted wires, with a
margin of 0.05 ns, after it repairs slew and load, so that the round's
reroute covers both.

2. Antenna ratio at the SRAM address pins
=========================================

The SRAM's abstract gives each input its gate area (0.201 um2, stated on
Metal3) and the metal inside the pin. Sign-off's check counts the pin's own
Metal2 as well, and found 220.58 at ``u_bank_10`` ``A_ADDR[2]`` (net23063)
and 233.72 at ``u_bank_06`` ``A_ADDR[2]`` (net24038) against 200. The
router's checker counts the same net from Metal3 up and found 184.6 for the
first, so neither its cure during detailed routing nor its own check saw
them (0 violations in chip_electrical.antenna.rpt). The earlier reason in
the pending list, that the SRAM's abstract has no gate area, was wrong.

After its last round the stage now puts a diode on every net that comes
within 20% of the rule by the router's count (374 pins, 65 diodes added),
and routes those nets again.

3. First result
===============

Sign-off on the layout of this flow (commit ``884e006``; out folder a_rec,
``--only slack,antenna,electrical,clocks,constrained,sdc,exceptions,size,power,bench,routing``)
is compared below with fix5_se.

========================== ====================== ======================
Item                       fix5_se (203bd89)      a_rec (884e006)
========================== ====================== ======================
antenna                    2 nets (220.6, 233.7)  pass
hold, fast corner          -0.005 ns              +0.049 ns
setup, worst               +0.486 ns              +0.465 ns
electrical                 19 of 19               19 of 19
clocks                     16 of 16               16 of 16
routing                    6 of 6                 6 of 6
power                      not run                76.67 mW
========================== ====================== ======================

The stage's own report gave +0.054 ns of hold and +0.137 ns of setup on its
final extraction, which uses one nominal corner. DRC, LVS and the rest of
sign-off were not run on this layout here. The route stage's global route
still ends with overflow (1,041 tracks in its second pass), which this
change does not touch.

4. Clock spread and the rst_n trunk
===================================

The first ``make signoff`` of commit ``668bbdf`` built the same layout and
its clock report failed at the slow corner in functional mode: spread
0.758 ns against the budget of 0.750 ns, and bank 5's clock pin 0.710 ns
ahead of its read registers against 0.70. The latest register,
``u_bank_10.request_wdata[32]``, came 39 ps later than on the layout of
``203bd89`` (6.672 against 6.633 ns). Each round had rerouted every net of
every cell whose connections changed, so a register that only got a hold or
load buffer on its output also had its clock leaf net routed again, alone,
through the finished wiring.

The rounds now route again only the nets whose pins changed and the nets of
cells that were added, moved or resized, and cells that kept their place and
size stay locked while new cells are legalised. The first round routed 1,377
nets instead of 5,951 (out folder b_rec, commit ``f48ed60`` without the trunk
hold below). The clock spread came back to 0.717 ns, but one round now
buffered a long wire of the rst_n trunk, 16 buffers in a row, and the
recovery check into the sample ports' FIFO registers in shift mode fell to
-1.162 ns (rst_n to ``u_port0.memory[7][20]``). That path has only about
0.5 ns of margin, because rst_n is timed from a 10 ns input delay against the
falling edge of the 40 ns shift clock and crosses the die from the west pad.
The 24 nets of the trunk, from the pad through its buffer and delay chains
to the reset muxes and the reset tree roots, are now held out of the rounds.

================================ ========== ========== ==========
Item                             a_rec      b_rec      c_se
================================ ========== ========== ==========
clock spread, func slow (ns)     0.758      0.717      0.717
bank 5 clock lead (ns)           0.710      0.680      0.680
worst setup, sign-off (ns)       +0.465     -1.162     +0.386
worst hold, sign-off (ns)        +0.049     +0.055     +0.052
antenna, electrical, clocks      pass       pass       pass
================================ ========== ========== ==========

The clock figures come from ``make clock-report`` on each layout, the rest
from sign-off with ``--only``. The layout of c_se is the one that the
release run of commit ``f48ed60`` rebuilds.
