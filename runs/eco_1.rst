.. ============================================================================
.. eco_1.rst
.. Metal-only ECO of release 1.2 on the release 1.1 chip
.. ============================================================================

=====================================================
ECO 1: JOB_STATUS refusal bit on the release 1.1 chip
=====================================================

1. Change
=========

In release 1.1 a start refused with ERR_BUSY while the lane's job was in
WAIT or RUN wrote 8 over the job's code, so a host that reads a code of 8 or
more as an error took a running job for a failed one. Release 1.2 keeps the
job's code when a start is refused for the lane's own job and sets
JOB_STATUS bit 4, cleared by the lane's next accepted start and by rst_n
(interface specification, sections 5.2, 5.3 and 6). The start check judges
the job when it takes up the start, so a job that ends before the refusal
arrives keeps its DONE or error code. ID bits 7:0 read revision 0x03. The two
design reviews of the change are recorded in the design review, section 4.

The RTL, bench, unit-bench and model changes are the patches in eco/. The
ECO stage ``flow/eco_job_refused.tcl`` starts from release 1.1's routed chip
(``chip_11_electrical``, which make rebuilds byte-equal), and
``flow/eco_final.tcl`` writes its netlist, DEF, parasitics and reports into
``build/flow/scn_chip_eco``. The figures below are from the layout of
commit ``f40320d``, whose DEF is the same from commit ``c400019`` on, unless
a line names another run. The patches, the stage and the make targets named
here stand in the tree up to commit ``bb4ab40``, which builds release 1.2.
Release 2.0 carries the change in its RTL (RTL changes of release 2.0).

2. Spare cells
==============

The stage takes 36 spares from five clusters of the inner channels, each
part from the nearest cluster that still holds its cells. The clusters and
their distances from the logic that each part joins are listed below, from
``eco_job_refused.rpt``.

======================== ========================================= ========== ==========
Part                     Cells                                     Cluster    Distance
======================== ========================================= ========== ==========
Flags of lanes 0 and 1   2 sdfrbp_1, 2 nand2, 2 inv, xor2, a21oi,  inner_06   54.5 um
                         mux2, 2 nor2, buf_2 (reset leaf)
Flag of lane 2           sdfrbp_1, mux2, a21oi, nor2               inner_08   201.2 um
Start check's register   sdfrbp_1, nand2, o21ai, inv, nor2         inner_08   159.4 um
JOB_STATUS bit 4 read    2 nand2, 2 inv, o21ai, a21oi, nor2, mux2  inner_05   168.6 um
ID revision bit 1        2 nor2, 2 nand2, mux2                     inner_07   95.3 um
                         2 nor2                                    inner_09   310.5 um
======================== ========================================= ========== ==========

The flops stand at (1718.4, 1495.0), (1717.4, 1498.8), (1715.5, 1748.2) and
(1716.0, 1752.0) um. 944 spares are left: 524 in the inner channels, 196 in
the hub band, 84 at the host corner and 56 and 84 at the sample ports, and
84 in each lane.

3. Nets
=======

The stage touches 80 nets: 37 new ones and 43 whose pins changed (the
registers it taps, the four clock leaves, the spare ties and the reset
net). They lose their wires and are routed again from an incremental global
route. The router cleared the 69 violations of its first pass by moving the
wires of 38 other nets, none by more than 11 um of length, among them the
SRAM clock net ``sram_clock_11_1_net`` (605.3 to 607.8 um), one net each of
the scan enable and the core reset trees, and four whose length did not
change. The stage counts 118 nets routed again, which sign-off's
``nets_rerouted`` (117) does not exceed. The longest touched nets are listed
below.

=================================== ===== =========== ===========
Net                                 Loads Before (um) After (um)
=================================== ===== =========== ===========
reset_tree_1_0_4_0_net              4     3,169.6     2,900.6
net13417 (BIST idle, buffered)      4     1,621.9     1,645.2
net6704 (offset 9 decode, inverse)  4     913.0       1,132.5
decode_offset[0]                    5     935.0       1,060.5
decode_offset[3]                    7     819.8       968.0
decode_offset[2]                    6     264.0       886.3
decode_offset[4]                    5     81.2        643.4
eco_lane2_job_refused               2     new         503.2
=================================== ===== =========== ===========

4. Clock and reset of the new flops
===================================

Each flop is clocked from the nearest leaf of the core clock tree that
clocks the accumulator and had fewer than 8 sinks, which it now reaches.
The core reset tree has 8 loads on every net within 1.5 mm, so a spare
``buf_2`` in inner_06 is a new leaf, driven from ``reset_tree_1_0_4_0``
1,516 um away. The arrivals at the new flops are listed below, from
``eco_final.flops.rpt``.

======================== ================================ ========== ==========
Flop                     Clock leaf                       Fast (ns)  Slow (ns)
======================== ================================ ========== ==========
spare_inner_06_flop_0    clknet_leaf_833                  2.272      5.548
spare_inner_06_flop_1    clknet_leaf_840                  2.269      5.538
spare_inner_08_flop_0    clknet_leaf_1465                 2.283      5.614
spare_inner_08_flop_1    clknet_leaf_819                  2.255      5.542
======================== ================================ ========== ==========

The clock report passes at every corner in both modes on the ECO layout,
with a spread of 0.615 ns in func and 0.670 ns in shift at the slow corner
(0.611 and 0.670 on release 1.1), within 0.75 and 1.2 ns. The least hold
into a new flop is +0.211 ns at the fast corner (``eco_final.flops_fast.rpt``).

5. Timing before and after
==========================

The stage's own extraction of release 1.1 and of the ECO, and the flat
timing across the levels (``make flat-timing``) of both layouts, are listed
below in ns.

====================== ================ ================ ================ ================
Session                Stage, before    Stage, after     Flat, 1.1        Flat, ECO
====================== ================ ================ ================ ================
func slow setup, hold  +1.420, +0.118   +1.420, +0.119   +1.421, +0.117   +1.421, +0.118
func fast hold         +0.071           +0.070           +0.071           +0.070
shift slow setup, hold +2.121, +0.328   +2.241, +0.326   +2.118, +0.315   +2.238, +0.315
shift fast hold        +0.071           +0.070           +0.071           +0.070
====================== ================ ================ ================ ================

The bank table's worst leg is u_bank_03 at +0.089 ns of hold (+0.088 ns on
1.1). Every path through the ECO's cells keeps at least +2.261 ns of setup at
the slow corner and +0.211 ns of hold at the fast corner.

6. Layers
=========

``make handoff`` compares the GDS of release 1.1 and of the ECO layer by
layer (``scripts/gds_layer_diff.py``). Every layer whose shapes and
placements match in every cell is equal, and the others are compared by
XOR. The report lists 14 layers that differ: the drawing of Metal1 to
Metal5 and Via1 to Via4, and the fill of Metal1 to Metal5, which the fill
step places anew beside the new wires. No base layer, no TopVia and no
TopMetal layer differs. The masks to change are therefore Metal1, Via1,
Metal2, Via2, Metal3, Via3, Metal4, Via4 and Metal5.

==================== ====== ===========
Layer                Shapes Area (um2)
==================== ====== ===========
Metal1.drawing       159    50.3
Metal1.filler        1,221  1,298.3
Via1.drawing         173    5.7
Metal2.drawing       431    609.7
Metal2.filler        1,206  3,789.0
Via2.drawing         507    18.1
Metal3.drawing       414    825.2
Metal3.filler        1,065  2,907.6
Via3.drawing         292    10.5
Metal4.drawing       288    1,992.5
Metal4.filler        2,720  5,770.2
Via4.drawing         264    9.5
Metal5.drawing       145    1,422.7
Metal5.filler        7,231  20,690.4
==================== ====== ===========

The check fails on a base layer: a copy of the lane's GDS with one box on
Activ and one on Metal2 gave ``Base layers that differ: Activ.drawing 1/0``
and exit 1.

7. Proofs and checks
====================

The equivalence checker proves the ECO's netlist equal to the synthesized
patched RTL at the chip (``make eco-equiv``: EQUIVALENT in 16 s, mode
replace with free
registers, scan_en and test_mode held low). The scan shift simulation of the
ECO's netlist passes with 7,000 and 6,999 cycles and the four-state
simulation passes. Every unit bench of the patched copy passes (``make
eco-unit``), and the patched chip bench passes 18 of 18 items.

The whole sign-off of the ECO (``signoff/scn_chip_eco.toml``, run
``eco_whole`` of Release 1.2 sign-off of the ECO and comparison with 1.1)
passed 30 checks, among them equiv 6 of 6 and rtl 7 of 7 against the
patched RTL, frozen 8 of 8 (base layers, placement, ports, pins, pin order,
outline and clock tree unchanged but for the four excepted flops), goals 7
of 7 (no cell added, removed, moved or resized; 117 nets rerouted for the
goal of 118), slack 48 of 48, clocks 16 of 16, electrical 19 of 19, LVS 25
of 25, gatesim 24 of 24 and mutants 26 of 30. Its drc check failed because
the system stopped two of its decks for want of memory. Every deck that
finished, the four that a release run executes among them, found no marker
that counts (Release 1.2 sign-off of the ECO and comparison with 1.1,
section 1). DRC alone then passed ``extra5`` too, and only the kit's
extra rules of ``extra0`` stand unchecked.

8. What failed on the way
=========================

- The spares are held dont_touch, so the first edit stopped with ODB-0370.
  The stage lifts the hold for each edit and puts it back.
- The first form of the change judged the job when the refusal arrived.
  Its review found that a job ending in the three cycles before lost its
  code (finding E3), and the second form judges it at the start check.
- The first tap of the BIST's idle state was the weak NOR gate that decodes
  it, taken to a cluster 398 um away: the BIST's fail flags then missed
  setup by 0.243 ns (``u_bist.bist_fail[4]``, 2.315 ns on the NOR alone).
  The stage now takes the strongest buffered copy of the same polarity,
  and the register is built from an o21ai and a nand2 so that it fits the
  nearer cluster inner_08.
- The stage read the platform's estimate RC, which set the vias to 2 ohms
  in the stored technology. Its extraction then gave up to 0.17 ns less
  clock insertion than release 1.1 and 46 ps less hold at the fast corner on
  paths the ECO does not touch. Without it the two layouts time alike.
- The router moves the wires of untouched neighbours to clear its first
  passes: 21 nets in the first runs and 38 in the final one. The stage first
  compared each wire by its length, entry count and box, which missed four
  nets that sign-off counted (117 against 114); it now compares every entry
  of each wire's encoding and counts 118, the ECO's goal. Holding the
  neighbours would need their wires made special in a session of their
  own, which was not tried.

Not checked here: the ECO's scan coverage, since the project has no ATPG.
The four flops' 248 stuck-at faults cannot be set or seen by scan
(specification, section 8.8).
