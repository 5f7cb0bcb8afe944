.. ============================================================================
.. floorplan_4.rst
.. Floorplan of release 2.0 for decap and routing
.. ============================================================================

==========================================
Floorplan 4: decap and routing for 2.0
==========================================

Release 1.1's floorplan leaves two of the specification's targets unmet
(Decap 2: the workload's budget in the flow, section 3; Overflow 2: bank
ties, via stacks and four trials). The west inner channel (119.5 mV) and
lanes 0 to 2 (93.5, 82.4 and 66.4 mV) miss the 60 mV droop bound, and the
route stage's global route ends 256 tracks over capacity. Release 2.0 takes
new base layers, so the floorplan was designed again inside the locked
outline. The plan was reviewed before the first layout (design review,
section 5), and every trial below was judged at the route stage's global
route, before detailed routing.

1. Plan
=======

The decap budget is 12.2 nF, about 4.3 mm2 of ``decap_8`` in 6.5 mm2 of free
core, and each region's share must stand within 200 um of its logic. The
floorplan therefore has to put free rows where the power is, and the plan
changed four things:

- Columns: the outer channels carry only the side pads' few nets, so they
  shrink from 209 to 40 um and the inner channels, which hold the hub and
  its decap, grow from 500 to 669 um.
- Bands: the lane band grows from 530 to 560 um and channels A and C shrink
  from 250 to 235 um. The hub band stays at 234 um, since it holds most of
  the remaining overflow.
- Lanes: spread over the band at a sixth, a half and five sixths of its
  width, so that no lane stands by the core's edge or shares its decap
  reach with another, and given a larger outline that holds part of their
  own decap.
- Decap: the flow reads each region's budget from the budget file, in
  place of typed numbers.

2. How the trials were judged
=============================

Overflow is the route stage's last global route, per layer
(``scripts/route_overflow.py``), and its place is read from the congestion
report in squares of 250 um. Decap is the decap report on the route stage's
DEF. The 2.0 netlist has had no sign-off power run yet, so the budget of a
trial was estimated: release 1.2's sign-off power per instance (run
``eco_whole``) and the lane's (release 1.1) were mapped onto the trial's
DEFs by instance name, and an instance whose name the new synthesis changed
took the mean power of its cell (``make decap-estimate``,
``scripts/map_power.py``; about 320,000 instances kept their power and
370,000 took their cell's mean). The estimate still carries release 1.2's
1.33 mW of the ``scan_out[0]`` pad, which 2.0 holds low. Each trial's decap
was placed to the estimate of the trial before it, and then estimated on
its own placement. Trials v7 and v8 use the budget from the sign-off power
of v6 (section 5), and are judged on the final DEF by ``make decap-report``
as well as on the route stage's DEF.

3. Trials
=========

Every trial ran the lane and the chip from the 2.0 netlist at 8 threads.
The table gives the overflow in tracks and the regions that miss 60 mV, in
mV at the typical corner. Setup is the route stage's own figure after its
global-route repair, before extraction (release 1.1: +1.352 ns).

========= ================================================= ======= ===== ===== ===== ===== ======== ===================================
Run       Change                                            Setup   M2    M3    M4    M5    Overflow Regions over 60 mV
========= ================================================= ======= ===== ===== ===== ===== ======== ===================================
1.1       release 1.1 (run R)                               +1.352  122   96    12    26    256      west 119.5, lanes 93.5 / 82.4 / 66.4
fp1       plan, lanes 820 um wide, correlator's registers   -0.988  26179 10696 7606  3680  48,531   not judged
          in a region of the east channel over the hub band
v1c       fp1 with that region above the hub band                   50145 4948  17889 2108  75,152   not judged
v1b       fp1 without the region                            +0.884  277   1823  49    547   2,696    east 77.0, lanes 67.5 / 87.7 / 69.8
v2a       v1b, lane columns above the lanes kept free of    +0.114  98    292   11    80    481      east 64.9, west 70.1, lanes 64.8 /
          the hub's cells                                                                            60.9 / 64.7 (decap placed to v1b's)
v3        v2a, decap abutting the logic, placed to its       +0.114  98    292   11    80    481      east 62.6, lanes 66.3 / 62.1 / 67.1
          own estimate
v4        v3, lane outline 1,020 x 321 um                   +0.882  93    228   7     55    383      east 62.5, lane 0 60.0
v5        v4, decap in up to 95% of free slots              +0.882  89    183   10    62    344      east 62.8, lanes 61.4 / - / 61.7
v6        v5 with decap placed to v5's own estimate         +0.882  89    183   10    62    344      east 63.1, lanes 62.3 / - / 62.1
v7        v6 with decap placed to the budget from v6's      +0.882  89    183   10    62    344      final DEF: east 61.2, trunk buffer
          sign-off power, the flow's budget for 2.0                                                  in the outer channel 65.8
v8        v7, decap zones for the trunk's buffers in the    +0.882  89    183   10    62    344      final DEF: east 61.2
          outer channels
========= ================================================= ======= ===== ===== ===== ===== ======== ===================================

From v7 on the regions are judged against the budget from v6's sign-off
power (section 5), v5 and v6 against estimates.

Trials with regions to steer the hub's modules were also run and stopped at
the global route: the host's and the correlator's registers each in half an
inner channel beside the hub band (35,566 tracks), and the host's alone in
the west channel (2,912 tracks, and the correlator and most of the
accumulator followed the host west). After v8's flat timing (section 5),
the SPI slave's registers alone were held in a region of 300 x 234 um at
the hub band's west end, by their pads (v9). The host, the correlator and
most of the accumulator followed them into the west inner channel, and the
global route ended 262 tracks over, but with v6's budget, which puts the
most decap in the east channel, the electrical stage could not legalise
its repairs in the west (``DPL-0038``, 376 sites short). That layout would
need a budget of its own, from its own sign-off power, before it can be
judged.

4. Findings
===========

A region keeps every cell that is not its member out of it. A region for
the correlator's registers over the hub band (fp1) or beside it (v1c) left
the correlator's unnamed logic and the hub's other cells piled at its edge,
and the global route overflowed by 48,000 to 75,000 tracks. Without the
region (v1b) the placer put the correlator and the host in the east inner
channel and the accumulator in the west, and the hub band's middle, between
the two channels, overflowed horizontally (about 1,800 tracks on Metal3).

The hub's cells that the placer put in the lane band stood in the rows
above the lanes, whose decap the lanes need, and took a share of it in
proportion to their charge. Keeping those rows free of cells (a placement
blockage over each lane's column up to row D, opened to the decap at the
route stage) brought lane 1 from 87.7 to 60.9 mV and the overflow from
2,696 to 481 tracks (v2a), since the hub's logic then settled in the inner
channels, where it connects.

Decap placed against the logic, with no clear site, holds 2% more in the
inner channels (v3). Decap 2 found that the router closed such placements
with no violation. The share of free slots left to the later repairs goes
from 10% to 5% in v5; the route stage's and the electrical stage's repairs
add about 600 cells, against about 20,000 free slots.

The lane outline is the largest single step for the lanes. A lane of
1,020 x 321 um (core 1,000 x 299 um, 51% of it cells) holds 364 pF in its
own rows against 80 pF in release 1.1, and its low outline leaves about
190 um of the band above it (v4). Its own decap report passes (384 pF
against 375 pF, v5).

The east inner channel holds the correlator and the host, 23.9 mW in the
estimate, and its zone is full at every trial: 95% of its free slots hold
3,475 pF, and 3,456 pF of decap within 200 um serves it against 3,617 pF
needed. The west channel holds 2.4 nF of budget and passes with room.
Steering the host to the west by a region (the host's SPI pads are on the
west side) pulled the whole hub west with it.

5. Where it stands
==================

The picture below is run v8's final layout, drawn by
``scripts/layout_picture.tcl`` as ``make picture-routed`` draws the chip.

.. image:: ../doc/images/scn_chip_2_0_routed.png
   :width: 400
   :alt: Run v8: banks in three columns with inner channels of 669 um, three wide lanes along the south edge


Run v6's layout had the sign-off's power check run alone on both levels
(``signoff run signoff/scn_chip.toml --only power`` and the same for the
lane), at the workload of the specification. The chip drew 59.823 mW
without its lanes and each lane 5.533 mW, against 63.17 and 5.398 mW in
release 1.2 (the ``scan_out[0]`` pad's 1.33 mW is gone; the wider lane's
wires cost 0.14 mW). ``scripts/decap_budget.py`` then gave the 2.0 budget
from those files and v6's DEFs, without the whole run's report to check the
sum against, since a power check alone does not add the lanes into the
chip's figure. It asks 12.07 nF: the east inner channel 3,488 pF, the west
2,760 pF, each lane 877 pF and the pad ring 6.5 pF. The budget is committed
as runs/decap_budget_2_0.csv, and the route stage places it.

On v8's final DEF ``make decap-report`` passes in every region but the east
inner channel, 61.2 mV (3,418 pF within 200 um for 3,488 pF), and the lane's
own report passes (384 pF against 370 pF). On the route stage's DEF the
east channel read 59.5 mV (v7): the repairs after the decap, about 600 hold
buffers, move some of the channel's charge away from its decap. The channel
holds the correlator and the host, 22 mW, and its zone is full at 95% of
its free slots. The global route ends with 344 tracks of overflow (M2 89,
M3 183, M4 10, M5 62), against 256 in release 1.1, most of it where the hub
band meets the inner channels.

The three attempts are the plan as reviewed (fp1), the rows above the lanes
kept free with decap against the logic (v2a, v3), and the low, wide lane
with 95% of the slots and the 2.0 budget (v4 to v8). The two targets stay
open in signoff/pending with these figures. On v5's final layout the scan
shift simulation passed with chains of 7,001 and 7,002 cycles, the
four-state simulation passed with ``scan_out`` low, and ``make check`` and
the chip's equivalence check (placed netlist) passed.

Flat timing of v8's final layout (``make flat-timing bank-table
clock-report``) fails in two places, which the next layout must mend:

.. code-block:: text

   VERDICT FAIL scn_chip func slow_1p08V_125C setup -0.862 hold +0.058 ns
   VERDICT FAIL scn_chip shift slow_1p08V_125C setup +2.864 hold -2.033 ns
   VERDICT PASS scn_chip func fast_1p32V_m40C setup +3.169 hold +0.038 ns
   VERDICT PASS scn_chip shift fast_1p32V_m40C setup +6.538 hold +0.050 ns

- Setup, func, slow: ``spi_cs_n`` to the SPI slave's reset pins misses its
  bound of one core period by 0.862 ns (70 endpoints), through about 50
  buffers, since the placer put the host, the SPI slave included, in the
  east inner channel, about 2.3 mm from its pad on the west side.
- Hold, shift, slow: the sample pins of port 1 into their capture registers
  miss by up to 2.033 ns (16 endpoints, ``rx1_data[11]`` to
  ``u_port1.capture_i[11]``), where release 1.1 had +2.156 ns of hold at the
  sample pins. The cause was not traced.

The flat report's bank section shows every bank passing at the slow
corner in func mode (least request hold +0.058 ns at ``u_bank_09``, least
return setup +1.618 ns at ``u_bank_08``), and every lane boundary has
positive slack. The bank table and the clock report did not run, since make
stopped at the flat timing's failure.

Not run: a whole sign-off of any of these layouts, and other seeds of the
placer.
