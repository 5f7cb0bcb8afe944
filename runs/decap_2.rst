.. ============================================================================
.. decap_2.rst
.. Decap sized from the workload, in both levels
.. ============================================================================

==========================================
Decap 2: the workload's budget in the flow
==========================================

Release 1.0 holds no decap. The budget of the specification (section 8.6)
asks 12.16 nF for the release workload at a droop bound of 60 mV, the
whole of each region's share within 200 um of its logic. This record gives
the placement of that budget and the cause of the router violations once
seen with decap beside the logic.

1. Router violations
====================

An earlier trial that used the decap cells as fill beside the logic was
recorded with 7,346 router violations at iteration 6 (Fill 2, section 2),
with no cause found. Three routes of the chip and two of the lane were run
from the same clock tree stage, with the route stage's settings unchanged,
and the router's violation count read at each iteration.

================================================= ======== ========== ==========
Route                                             Level    First      Last
                                                           iteration  iteration
================================================= ======== ========== ==========
``decap_8`` in every free slot, abutting cells    lane     2,505      0
``decap_8`` in every free slot, one site clear    lane     2,508      0
``decap_8`` abutting cells and macros, every      chip     29,055     0
free slot of the core
``decap_8`` and ``decap_4`` as the first fill     chip     28,661     0
cells, ahead of ``fill_8`` (the earlier trial's
method)
``decap_8`` by budget, one site clear (run o1)    chip     26,961     0
================================================= ======== ========== ==========

Every route closed with no violation by its eighth iteration, so the
earlier figure could not be reproduced. That trial ran with the flow of its
day, which has changed in its tracks, layer adjustments and repair stages
since, and its cause stays unknown. The flow keeps one site between a decap
cell and any other cell, so that each logic cell keeps a free site beside
it for pin access and for the buffers of the later repairs.

2. Placement
============

The route stage places the decap after global routing and repair, ahead
of the fill (``flow/decap.tcl``). Each zone of the floorplan first aims 15%
over its budget, since decap near several regions is shared among them, in
up to 90% of its free slots. Each lane aims its whole budget at the lane
band within 200 um of it. What a zone cannot hold goes to the free slots
within 200 um of it, and the chip's remaining shortfall of its whole budget
goes to the outer channels. The lane places its own share in up to 90% of
its free slots.

The decap report (``make decap-report``) of the release 1.1 candidate (run
R, the layout that the release rebuilds) is excerpted below. Serving is the
decap within 200 um of a region's logic, shared among the regions in
proportion to their charge.

==================== ======== ========= ========== ======= ========
Region               decap_8  C typ     Serving    Budget  Droop
                              (pF)      (pF)       (pF)    (mV)
==================== ======== ========= ========== ======= ========
Hub band             43,898   1,558.4   1,672.7    1,584.5 56.8
Inner channel east   77,011   2,733.9   2,405.2    2,265.0 56.5
Inner channel west   62,902   2,233.0   1,837.2    3,659.0 119.5
Channel A            29,837   1,059.2   1,298.5    834.6   38.6
Channel C            31,578   1,121.0   1,229.1    898.4   43.9
Lane band, port 0    26,500   940.8     189.0      58.3    18.5
Lane band, port 1    30,204   1,072.2   458.3      56.0    7.3
Lane band, rest      15,981   567.3     969.4      283.1   17.5
Lane 0               2,263    80.3      538.7      839.6   93.5
Lane 1               2,263    80.3      611.2      839.6   82.4
Lane 2               2,263    80.3      758.2      839.6   66.4
Outer channels       24,560   871.9     871.9      0       -
==================== ======== ========= ========== ======= ========

In all the chip holds 349,260 ``decap_8`` cells, 11.81, 12.40 and 12.89 nF
at the slow, typical and fast corners, with 0.28 mW of leakage at the
typical corner and 1.03 mW at the fast one. Every route of the layout's
route, ECO and electrical stages ended with no violation.

3. What is not met
==================

Four regions miss the bound. The west inner channel holds the hub's
densest logic (23 mW in 0.54 mm2 of cells), and the free rows within
200 um of it hold half its budget. Lane 0 stands 20 um inside the core's
west edge and lanes 0 and 1 share the lane band's rows with the sample
ports' DCLK strips and regions, so the rows within 200 um of them hold
64% and 73% of their budgets. A lane's own rows hold 80 pF, against the
116 pF that the budget's estimate of its free rows gave, since the flow
keeps a site clear beside each cell. The lane's own report fails for that
reason. Meeting the bound there needs room that the frozen floorplan does
not have: a wider west inner channel, hub logic spread over both inner
channels, or lanes set further apart. Each would move the floorplan of
release 1.0 and is left for a later release. The misses stand in
signoff/pending under the key ``decap``.

The budget takes no charge from the package or the grid within the cycle
and counts none of the idle logic's capacitance (the routed wires alone
hold 1.57 nF at the typical corner), so the real droop is lower than these
estimates.
