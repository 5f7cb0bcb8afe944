.. ============================================================================
.. electrical_1.rst
.. Slew and load repair on the routed chip's final wires
.. ============================================================================

=======================================
Electrical 1: repair on the final wires
=======================================

The whole sign-off run of commit ``be6ba4f`` found 23 pins over the slew
limit and 11 over the load limit at the slow corner (runs/signoff_chip_2.rst).
The routed repair of that flow extracted the wires, repaired, and then routed
the whole chip again from a new global route, so that sign-off judged wires
that no repair had seen. The detailed router led the worst of them round the
crowded room between lane 2 and bank 10.

Three changes followed. The floorplan opened the channels and the room above
the lanes (runs/floorplan_3.rst). A new stage, chip_11_electrical, follows the
routed repair: it extracts the final wires with the kit's own rules and via
resistances, the ones sign-off uses, repairs slew and load with a margin of
30% for sign-off's slow-corner wires, legalises only the new and resized
cells, and routes again only the nets whose pins changed, until a round finds
nothing within the margin (at most four rounds). The scan enable pad, which
drove the tops of its tree across the core, got a buffer beside it.

1. Runs
=======

Both runs below are sign-off's electrical check (``--only
slack,electrical,clocks``, with antenna and routing in the second) on the
routed chip of the working tree, the floorplan of runs/floorplan_3.rst.

================ ============================== ================================= =========================
Run              Layout                         Slow corner                       Typical and fast
================ ============================== ================================= =========================
signoff_chip_2   commit be6ba4f                 23 slew, 11 load                  fewer
next_se          new floorplan, no stage 11     17 slew (worst bank 7 A_DIN[61],  2 slew, 1 load
                                                1.571 ns for 0.595), 10 load
                                                (worst 340.5 fF for 300)
next_se2         stage 11, first version        1 slew (scan_en pad, 1.24 ns for  none
                                                1.2), 1 load (314.9 fF for 300)
================ ============================== ================================= =========================

The first version of the stage judged its rounds by the limits themselves,
so that a net within 5% of its limit on its own extraction passed there and
missed at sign-off's slow corner. Its rounds now stop only when the repair,
which works to the margin, finds nothing. With that and a margin of 30%, sign-off's
electrical check passed 19 of 19 on every later layout (runs/signoff_chip_3.rst,
out folders fix4_se and fix5_se).

2. Left open
============

The stage counts misses in every scene of the flow (slow, typical and fast
at both modes), leaving out the output pads' board pins, the SRAM data
outputs and the chip's ports, which sign-off holds to other limits. It does
not run sign-off's own check.
