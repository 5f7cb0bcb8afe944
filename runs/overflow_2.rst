.. ============================================================================
.. overflow_2.rst
.. Global-route overflow of the release 1.1 layout
.. ============================================================================

==================================================
Overflow 2: bank ties, via stacks and four trials
==================================================

Release 1.0 ends the route stage's global route with 1,041 tracks over the
adjusted capacity (Overflow 1: causes and three attempts). Every one of
those gcell edges still had free tracks, since the router ends its rounds
once no edge is short of real tracks, so the figure measures crowding
against the layer adjustments of the route stage (Metal2 65%, Metal3 50%,
Metal4 and Metal5 15%). The adjustments were left as they are in every run
below, since they set the room that the detailed router needs for pin
access.

1. Runs
=======

Every run starts from the release 1.0 flow with the trial 2 change of the
earlier record (each bank's tie cells held in its region under its pins,
the sample ports' regions above their DCLK strips), and ran the flow to the
route stage at 8 threads. The table gives the overflow of the route stage's
last global route per layer (``scripts/route_overflow.py``).

========= ============================================= ===== ===== ===== ===== =====
Run       Change                                        M2    M3    M4    M5    Total
========= ============================================= ===== ===== ===== ===== =====
o1        trial 2 alone                                 326   205   40    33    604
o1, again trial 2, lane with its decap                  495   316   43    67    921
A         routability-driven global placement           326   205   40    33    604
B         placement density 35% within 160 um of the                              1,170
          bank columns' edges at the hub band
C         repair buffers whose loads all lie in one                               692
          bank's region join that region
r1        trial 2, spares and decap                     268   249   25    53    595
D         r1, rail vias of four cuts a layer            122   96    12    26    256
E         r1, rail vias of two cuts a layer             76    171   2     43    292
========= ============================================= ===== ===== ===== ===== =====

The per-layer figures of B and C were not kept. Run o1 shows how far the
figure moves with the placement alone: the same scripts gave 604 and 921
tracks once the lane's timing view changed with its decap, so differences
of a few hundred tracks between runs that place anew are within that
spread.

2. Cause and fix
================

The core grid joins each Metal1 rail to the TopMetal1 straps, 10 um wide and
100 um apart, through a via stack as wide as the strap (24 cuts a layer,
``via1_2_10000_440_1_24``). A stack stands at every rail, 3.78 um apart, so
no vertical wire on Metal2 or Metal4 can pass under a strap. That took a
tenth of the vertical tracks everywhere in the core. With four cuts a layer
(``add_pdn_connect -max_columns 4``) the stack is 1.6 um wide and about 8 um
of each strap's width is free again. The overflow fell from 595 to 256
tracks (run D against r1). Two cuts (run E) gave 292, within the spread
above, so four cuts stand for the smaller via resistance.

The rest stands where the hub band opens into the inner channels beside
the middle bank column (about 110 tracks of vertical overflow just south of
the hub band), at channel C's mouths (about 35) and at lane 1's
north-west corner (about 40). Routability-driven placement left the
placement unchanged, lower density at the mouths moved the crowding
elsewhere and doubled it, and moving bank-only buffers into the bank
regions did not help. Each of these attempts was judged at the global
route, and none was routed in detail but D and the release layout.

3. Result
=========

Run D is the layout of release 1.1, with the overflow per layer in
runs/runs.csv. No run reached zero, so the route stage's overflow stays a
listed miss. The change to the via stacks also raises the resistance from
a rail to the mesh, so the release's IR drop was checked again by sign-off
(release record).
