.. ============================================================================
.. layout_1.rst
.. First pass of both levels to GDS
.. ============================================================================

==================================
First pass of both levels to GDS
==================================

1. Lane
=======

The lane took its clock tree, hold and setup repair at the slow and fast
corners in both modes, detailed routing on Metal1 to Metal4 with plain fill,
and its LEF, netlist, SPEF and one Liberty view per corner, each written in a
session of its own. The first whole sign-off run (build/signoff/scn_lane)
passed 27 checks, DRC and LVS included, and failed only ``record``, since
``runs/signoff.csv`` had no row yet. Three faults were found on the way, in
runs with ``--only timing,layout,logic``:

- The scan output port shared the net of the chain's last flop, and the tie
  that had held the port stayed behind with a buffer on a net of the port's
  name. Sign-off read two drivers of ``scan_out``, and its equivalence check
  cut that net and failed seven bits of ``u_nco.freq``, which read it. Every
  lane port now gets a buffer, and dead ties and buffers are removed after
  stitching.
- 180 ports met logic with no buffer between (``port_buffers``). The same
  port buffers cured it.
- The bench of the lane (the chip bench) could not be built for power, since
  the lane's configuration named neither the SRAM nor the pad libraries.

2. Chip clock tree
==================

The first tree was built from the ``clk`` pad's net by the tree builder
alone (run chip_cts_1). It reached 21 levels, with 2,426 buffers, 341 mm of
wire and latencies of 2.42 to 4.12 ns. The second (chip_cts_2) put a trunk
of nine placed ``sg13g2_buf_16`` cells from the west pad to the core's
centre and built the trees from its end, from each clock gate and from each
clock mux. The trunk's end came at 2.27 ns and the ungated registers at 4.5
to 5.0 ns, but the gated branches stood 1.2 ns later, since the builder does
not balance a branch that grows below a gate against the rest.

=============================== =============== ================== ===============
Register group (slow corner)    chip_cts_2      chip_cts_3         chip_final_3
=============================== =============== ================== ===============
Ungated clk registers, mean     4.99 ns         4.99 ns            5.21 ns
Bank read registers             6.09 to 6.52 ns 5.16 to 5.51 ns    5.22 to 5.71 ns
SRAM clock pins                 tapped late     4.35 to 4.84 ns    4.46 to 4.96 ns
=============================== =============== ================== ===============

The figures are arrivals at the placement stage of each run, before
detailed routing. chip_final_3 is the run on the frozen outline.

In chip_cts_3 each bank read gate was moved up the tree, onto a buffer of its
own, by the delay of the gate and its branch, and each SRAM clock pin was
taken from the tree 0.5 ns ahead of its read registers. The taps are coarse,
because the tree's levels are about 0.1 ns apart, so the SRAM clocks stand
0.7 to 0.85 ns ahead of their read registers, and these stand 0.2 to 0.5 ns
after the ungated registers (``chip_cts.clock_taps.rpt``).

3. Timing on extracted wires
============================

The repair after routing first used placement estimates, since the extracted
parasitics never reached the timer, and it then resized 4,010 cells for
nothing. With ``extract_parasitics -for_timing`` and setup repair only where
setup fails, the routed repair added 131 hold buffers and rerouted 1,056
nets. Extracted timing then showed four faults of constraints and design,
each fixed before the next run:

========================================= ========== ====================================================
Path                                      Slack      Cause and fix
========================================= ========== ====================================================
``spi_cs_n`` to the SPI frame reset       -1.676 ns  hold repair padded CS by 5 ns against the clk tree
                                                     of its synchronizer; CS has no hold check into clk
``spi_miso`` in shift mode                -1.592 ns  falling-edge MISO register; in test mode it now
                                                     takes the rising edge (RTL change)
``scan_in[0]`` in functional mode         -1.054 ns  shift hold padding against a functional bound; scan
                                                     inputs reach only unselected pins there
``rx0_data[0]`` capture, functional       +0.006 ns  shift hold padding; the functional inputs reach only
                                                     unselected pins in shift mode
========================================= ========== ====================================================

The first clean run on extracted wires was chip_final_1 (commit 09f437a):
setup +1.205 ns and hold +0.081 ns over both modes at both corners.

4. Scan
=======

The scan shift simulation of the final netlists (runs/gate_sims.rst) failed
twice and passed after two fixes. The DCLK reset synchronizer of each sample
port took its reset from ``soft_active``, itself a scan register, so it was
reset while shifting; its reset now passes a test-mode reset mux (RTL
change). Falling-edge registers stood among rising-edge ones, so a chain
lost a cycle at each step from a rising to a falling edge; the chains now
begin with their falling-edge registers, and lockup latches stand only
between registers of one edge. The run then read 6,999 and 7,000 cycles, as
expected.

The crossing check of sign-off then found lockup latches behind the first
stages of bus synchronizers. The pattern that pairs a first stage with its
second did not match a bit index, which the database writes with escaped
brackets, so those stages had been stitched apart. They are now paired.

5. Constraints and clock mux branches
=====================================

Two attempts to keep shift-mode hold padding off functional paths by
exceptions were taken back. Cutting every path from the scan inputs in
functional mode, and from the sample, SPI and PPS inputs in shift mode, left
the first register of chain 0 and the sample capture registers without a
constraint, which the placement gate failed in CI. Cutting only their hold
checks then failed the early sign-off (``sdc``: no port budget for a
clk-timed ``scan_in``; ``constrained``: 30 ports timed for setup with hold
cut). The constraints are back to those of commit 8c01b98.

The cause was in the tree. In shift mode a clock mux passes ``clk`` from its
test input, which was a leaf of the tree, so its branch came later than the
rest by the mux and the branch, about 1.1 ns. The inputs into those
branches then needed hold padding, and
the SPI registers missed the port skew limit of sign-off when a tap on the
pad's net made them early instead. Each mux's test input now moves up the
tree by that delay, measured at the slow corner in functional mode
(``chip_cts.clock_taps.rpt``):

================================ ============ ===========
Mux                              Delay (ns)   Tap (ns)
================================ ============ ===========
``u_port0.u_clock_mux``          1.024        3.705
``u_port1.u_clock_mux``          1.215        3.516
``u_spi_clock_mux``              1.060        3.677
================================ ============ ===========

6. Not done in this pass
========================

- The routed repair does not yet close hold with the margin that sign-off's
  own extraction needs at every SRAM input; see the sign-off record.
- The lockup latches number about 140, since the location order of the
  chains crosses clock branches often. Grouping each branch along its chain
  would remove most of them.
