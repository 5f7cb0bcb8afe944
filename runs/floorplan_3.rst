.. ============================================================================
.. floorplan_3.rst
.. Channel heights, lane room and hub region against global route overflow
.. ============================================================================

=============================
Floorplan 3: routing channels
=============================

The chip of commit ``be6ba4f`` (run chip_final_4) ended its last global route
with 16,091 tracks of overflow, and its detailed route closed only by leading
nets far round the crowded spots. At sign-off 23 pins were over the slew
limit and 11 over the load limit at the slow corner (runs/signoff_chip_2.rst),
all on such detoured nets. The congestion report of that route, summed over
250 um squares, put most of the overflow in three kinds of place:

- the mouths where the inner vertical channels open into channels A and C
  (about 11,000 tracks, horizontal);
- the 40 um between lane 2's top edge and bank 10 (842 tracks), where every
  net between the lane band and inner channel 2 had to pass the lane's
  corner;
- the hub band's edges at inner channel 2 (2,100 tracks, vertical).

The cell area by band showed the cause of the first. The hub band held only
130,000 um2 of the chip's one million, nearly all west of column 0, and its
middle held 24 cells. The crossbar's region, drawn over the whole hub band
between the inner channels to keep the crossbar's 270 registers there, kept
every other cell out as well, since the placer treats a region as closed to
cells that are not its members. The hub's logic therefore spread along both
inner vertical channels beside rows B to D, and its traffic between the two
channels crossed column 1 through channels A and C.

1. Trials
=========

Each trial ran the chip from its floorplan through the clock tree and both
global routes of the route stage (a copy of its first half), with the same
netlist and settings otherwise. Overflow is that of the second global route,
after repair, in tracks. Heights are in um. Slack is the flow's own at that
point in ns (slow corner for setup, both corners for hold), before
extraction.

========= ========== ========== ========= ========= ================ ========= =====================
Run       Lane band  A / C      Hub band  Lane room Overflow         Setup     Hold
========= ========== ========== ========= ========= ================ ========= =====================
chip_9    450        150 / 150  514       40        16,091                     (routed chip_final_4)
route 3a  530        200 / 200  334       120       4,396            +0.908    -0.099
route 3b  530        200 / 200  334       120       2,326            +1.410    -0.031
route 3c  500        250 / 250  264       90        2,650            +1.470    -0.002
route 3d  530        250 / 250  234       120       1,480            +1.377    -0.069
route 3e  530        250 / 250  234       136       placement failed
route 3f  530        250 / 250  234       120       9,217            +1.422    +0.034
route 3g  560        240 / 240  224       150       1,534            +1.290    -0.124
route 3h  560        200 / 280  224       150       2,172            +1.395    +0.015
route 3i  530        250 / 250  234       120       1,228            +1.201    -0.023
========= ========== ========== ========= ========= ================ ========= =====================

- 3a: taller channels and 120 um above the lanes, a DCLK strip for each
  sample port along the core's south edge. The lane corner fell from 842 to
  244 tracks; the channel mouths still held most of the rest.
- 3b: 3a without the crossbar region. The hub band filled with logic and
  the overflow halved. This and all later trials have no such region.
- 3c: channels of 250 um at the cost of the lane room (90 um): the mouths
  fell, and the room beside lane 1 rose back to 1,293 tracks.
- 3d: channels of 250 um and 120 um of lane room, at the cost of the hub
  band. Kept.
- 3e and 3f: each bank's registers in a 60 um strip along its pins, to leave
  the channel's middle free. With the lanes 16 um lower, the DCLK strips
  under them were too small for their cells; with the lanes where they were,
  the hub's cells filled the channels' middles and the hub band overflowed.
- 3g and 3h: a taller lane band, and channel C taller than channel A. Neither
  beat 3d, and 3h moved the overflow to channel A.
- 3i: 3d with Metal3 at 0.40 in place of 0.50 of global-route adjustment.
  The layer settings are kept for detailed-route time, so this stays a
  comparison only.

2. Result
=========

The floorplan of 3d was taken into the flow (specification, section 8.3).
Its full route (run chip_final_5) ended the route stage's global route with
1,499 tracks of overflow, 17 gcell edges short, about a tenth of the earlier
figure, and the detailed router closed with no violation. The overflow that
is left lies at the mouths of channel C at column 1's edges (about 350 and
130 tracks), at the hub band's edge over inner channel 2 (130), and at the
sample ports' corners in the lane band; none is zero yet.

Not run here: other seeds of the placer, whose spread between seeds was
2,777 to 3,660 tracks on the earlier floorplan (runs/chip_route_2.rst).
