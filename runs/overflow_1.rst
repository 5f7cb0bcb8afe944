.. ============================================================================
.. overflow_1.rst
.. Causes of the route stage's global-route overflow
.. ============================================================================

=====================================
Overflow 1: causes and three attempts
=====================================

The route stage's global route of the current floorplan ends with 1,041
tracks of overflow (Metal2 404, Metal3 427, Metal4 114, Metal5 96; layout of
commit ``884e006``). Detailed routing closes with no violation, and sign-off
finds no slew or load miss, but the overflow marks crowding that the
floorplan can remove. Three attempts were judged at global route only, each
from the clock tree stage of that flow, with the layer adjustments of the
route stage unchanged. None of them is in the flow yet, because each needs a
whole sign-off run of its own.

1. Causes
=========

The legalizer keeps every cell out of a region that it does not belong to.
The twelve bank register regions hold no other cell, and each is only 11 to
13% used, so the cells that serve a bank from outside its region gather at
the region's ends, in the mouths of the inner channels.

- Repair gives every tied SRAM input a tie cell of its own, 209 a bank and
  2,508 in all. They sat at the two ends of each bank's region and ran up to
  400 um along channel C to their pins. Tie nets were 196 of the 891 nets in
  the worst column (x 2620.8 to 2628 um, y 1500 to 1740 um, beside banks 7
  and 10), where the 31 um east of the region edge held 538 cells at 73%.
- Each sample port's region overlapped the strip that holds its DCLK side
  under the pads, except under the lanes. The DCLK cells of port 1 could use
  only 600 um of the 1,614 um pad span, and its FIFO words crowded lane 2's
  east corner (the router's tightest area, 106%).
- Where the inner channels open into the hub band, hub logic and repair
  buffers stand at the placement's density target of 0.60 (238 tracks).

2. Attempts
===========

The table below gives the global route of each attempt, with the worst
slack that the route script reports at that point.

============ ============================================== ======== ===== ===== ===== ===== ======== =======
Run          Change                                         Overflow M2    M3    M4    M5    Setup ns Tightest
============ ============================================== ======== ===== ===== ===== ===== ======== =======
baseline     none                                           1,041    404   427   114   96    +1.010   106%
try 1        port regions start above their DCLK strips     1,452    655   592   67    138   +1.461   108%
try 2        try 1, each bank's ties held in its region     604      326   205   40    33    +1.141   98%
             under their pins
try 3        try 2, placement density 0.50 for 0.60         795      281   396   27    91    +1.316   115%
============ ============================================== ======== ===== ===== ===== ===== ======== =======

In try 1 the later timing repair replaced the moved ties with 2,508 new ones
outside the regions, so it tested the port change alone: port 1's strip
cleared, and the other clusters grew. Try 2 keeps the moved ties from repair
and cut the overflow at the channel C mouths from 553 to 139 tracks and at
port 1's strip from 125 to 0. Try 3 cleared the hub band's corners but moved
port 0's read logic between lanes 0 and 1, where the overflow rose from 33
to 480. All three passed the floorplan check. No seed other than the flow's
was tried, and no attempt was routed in detail or signed off.

3. Next
=======

Try 2 is the candidate for the next layout. The 604 tracks left lie at the
hub band's corners (389, a lower density there alone), in channel C beside
inner channel 2 (97, repair buffers whose loads all lie in a bank's region
could join it) and at lane 1's corner (33). The route stage's overflow stays
a listed miss until a layout with it reaches sign-off.
