.. ============================================================================
.. decap_1.rst
.. Trial of decap cells in the chip's empty channels
.. ============================================================================

=============================================
Decap 1: decap cells in the outer channels
=============================================

The chip holds no decap cells. An earlier trial that used the kit's decap
cells as general fill beside the logic left the detailed router with 7,346
violations at iteration 6 (Metal and Activ density of the chip's fill, section 2), so the flow fills empty rows
with plain fill cells. This trial placed decap only where little logic
stands: the two outer vertical channels beside the bank array (209.7 and
209.2 um wide) and the lane band outside the lane columns. It starts from
the layout of commit ``f48ed60`` (flow_c) and changes only the route stage,
after global routing and ahead of the fill (runs/decap_1.patch, not applied
to the flow).

1. Placement
============

Each row in those areas was scanned for free stretches, 5 um clear of every
standard cell and 10 um of every macro, and each stretch was filled with
``sg13g2_decap_8`` and at most one ``sg13g2_decap_4``. The cells are LOCKED,
so they survive the later stages' fill removal and legalisation, and the
outer channels' placement blockages are made soft, since check_placement
fails a fixed cell under a hard one. The counts are listed below.

=========== ======== ============ ===================
Area        Cells    Area (um2)   C, typical (nF)
=========== ======== ============ ===================
Outer west  49,462   627,946      1.754
Outer east  49,711   631,190      1.763
Lane band   74,936   950,332      2.654
Total       174,109  2,209,468    6.17
=========== ======== ============ ===================

Neither the kit's Liberty nor its datasheet gives the cells' capacitance, so
it was simulated from the kit's cell netlist with its transistor models
(ngspice, small signal at 1 MHz between VDD and VSS): 35.5 fF for
``decap_8`` and 17.9 fF for ``decap_4`` at the typical corner, 33.8 and
17.1 fF at the slow one, and 36.9 and 18.6 fF at the fast one, about 6.2 nF
in all. The Liberty gives the leakage added as about 0.14 mW at the typical
corner and 0.51 mW at the fast one.

2. Results
==========

Every detailed route of the route, ECO and electrical stages ended with no
violation, and the antenna reports are empty. The stages' own timing is
compared below with the layout without decap.

=============================== ============== ==============
Figure                          Without decap  With decap
=============================== ============== ==============
setup, final wires (ns)         +0.137         +0.139
hold, final wires (ns)          +0.072         +0.103
electrical misses, final        0              0
diodes from the antenna margin  61             55
=============================== ============== ==============

The kit's density deck passed with no marker on the streamed GDS (Metal5
57.94% for 60%), and the Metal1, NWell, Activ, GatPoly, Cont and pSD tables
of the DRC deck found no marker over the whole chip. The rest of the DRC
deck, LVS, the gate simulations, equivalence and sign-off were not run on
this layout, so it is not in release 1.0. LVS will see about 348,000 more
transistors, and its time and memory should be measured first. The change
is the candidate for the next layout.
