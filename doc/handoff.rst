.. ============================================================================
.. handoff.rst
.. Hand-off views of the lane and the chip
.. ============================================================================

================================
Olavarria-SCN Hand-off Views
================================

1. Design
=========

Olavarria-SCN is built at two levels: the lane ``scn_lane``, a hardened
partition placed three times, and the chip ``scn_chip`` with its pad ring.
``make handoff`` writes the views of both levels as the present sources
build them into one folder, ``build/handoff`` unless ``HANDOFF_DIR`` names
another. None of these files is committed. Release 1.2, the chip of release
1.1 after a metal-only ECO (specification, section 8.8), is built and handed
off by the Makefile of commit ``bb4ab40``, whose hand-off also lists the GDS
layers that the ECO changed (section 12).

The hand-off reads the last stage of each level (``lane_7_route`` and
``chip_11_electrical``), the lane's abstract and timing views and both GDS
files. It never starts the flow. Any of these inputs that is missing or empty
makes it fail with the list of missing files, and ``make final gds
views-lane`` builds them. The target also fails if any view below was not
written, and ends by writing ``SHA256SUMS`` over them.

The three corners are ``slow_1p08V_125C``, ``typ_1p20V_25C`` and
``fast_1p32V_m40C``, and the two modes are ``func`` and ``shift``.

2. Files
========

Each file of the hand-off is listed below with the stage or script that
writes it. ``CORNER`` and ``MODE`` stand for each corner and mode above, and
``LEVEL`` for ``scn_lane`` and ``scn_chip``.

=========================== ============================================================= ===============================================
File                        Contents                                                      Written by
=========================== ============================================================= ===============================================
``scn_chip.gds``            chip with pad ring, seal ring and fill                        ``make gds``, copied
``scn_lane.gds``            lane, filled up to TopMetal1                                  ``make gds``, copied
``scn_chip.lef``            abstract of the chip, every used layer blocked                ``flow/handoff.tcl``, layout step
``scn_lane.lef``            abstract of the lane with its pins' antenna areas             ``flow/lane_final.tcl``, then
                                                                                          ``scripts/lane_antenna.py``
``scn_chip_CORNER.lib``     functional timing model of the chip                           ``flow/handoff.tcl``, corner step
``scn_lane_CORNER.lib``     timing model of the lane for both modes                       ``flow/lane_views.tcl``, copied
``LEVEL.v``                 netlist without physical cells or supply pins                 ``flow/handoff.tcl``, layout step
``LEVEL_physical.v``        netlist of every cell, with supply connections                ``flow/handoff.tcl``, layout step
``LEVEL_CORNER.spef``       parasitics of the routed wires                                ``flow/handoff.tcl``, layout step
``LEVEL.MODE.sdc``          constraints of the mode as read on the routed layout          ``flow/handoff.tcl``, mode step
``LEVEL_spares.csv``        every spare cell with its cell, place and tie net, and an     ``scripts/spare_list.py``
                            ECO's use of each spare that it took
``SHA256SUMS``              checksums of the files above                                  ``make handoff``
``logs/``                   session logs, the lane's antenna table, filtered SDC copies   ``make handoff``
=========================== ============================================================= ===============================================

Physical cells are those of the LEF classes CORE SPACER (fill and decap),
CORE ANTENNACELL (diodes), CORE WELLTAP and PAD SPACER (pad fillers and
corner cells). The kit's cells need no taps, so the layout has none. The pad
cells, the supply pads and the bond pads are instantiated in the RTL and stay
in both netlists.

3. Parasitics
=============

The kit's reference extraction rules hold a single model, which is nominal.
Both levels are extracted once with them and with the via resistances that
sign-off sets (22 ohm on Cont, 20 ohm on Via1 to Via4, 4 ohm on TopVia1 and
2.2 ohm on TopVia2). That extraction is the typical SPEF. The slow and fast
SPEFs are copies of it whose capacitance unit is 1.12 pF and 0.88 pF in
place of 1 pF, and no other line differs. Resistance is the same at every
corner.

This is how sign-off makes its own corner SPEFs from the same rules, so a
hand-off SPEF and the one that sign-off timed differ only as the two
extractors do. The factors match the spread of the kit's minimum and maximum
rule sets, which are written for another extractor. On the routed lane the
maximum set gives 11.7% more total capacitance and the minimum set 12.5% less
than their nominal set, and resistance moves by 1.6% either way. Those sets
are not used here, because their nominal set gives 2.4 times the capacitance
of the reference rules on the same layout.

4. Lane antenna data
====================

The lane's abstract states, for each pin, the gate and diffusion area that
the lane's own wiring joins to it. ``scripts/lane_antenna.py`` works these
out again from the routed DEF and the kit's cell LEF, and writes them into
the hand-off copy in LEF 5.8 syntax under ``ANTENNAMODEL OXIDE1``:

- ``ANTENNAGATEAREA`` is the sum of the gate areas of every cell input on the
  pin's net inside the lane. It is stated for every layer, because sign-off
  counts it at the pin on every layer of the top.
- ``ANTENNADIFFAREA`` is the diffusion area of the pin's driver, together
  with any diode on the net. It keeps the layer that the flow's abstract
  gives, the layer at which the lane's wire reaches the driver, since the
  top's lower wires are etched before that connection exists. Without one
  it holds for every layer.

The partial metal areas and cumulative ratios are kept from the flow's
abstract. The script fails if a signal pin has no net or an output has no
driver, and lists each pin with both values in ``logs/scn_lane_antenna.rpt``.
On the current routed lane all 184 signal pins match the flow's
abstract. ``test_mode`` joins no cell inside the lane and has no gate area.

5. Timing views
===============

The chip's Liberty is written in one session per corner, because with
several corners loaded the fast view takes the slow clock-to-output. Each
session reads the functional SDC without ``set_driving_cell``, since the
board-side driver would otherwise be counted into every arc, and the SPEF of
its corner. The view therefore covers the functional mode only, with
``test_mode`` and ``scan_en`` held low. The model writer leaves out path
exceptions with ``-through`` or ``-to``, so the view can be tighter than the
chip.

The lane's Liberty files are the views that the chip was built and signed off
with. They were written from the flow's own extraction of the lane, which is
nominal at every corner, and from an SDC that leaves ``scan_en`` free, so one
view times the top in both modes.

6. Constraints
==============

Each mode's SDC is the committed file as the layout tool reads it on the
routed layout, with clocks propagated and the typical SPEF, and written back
with six digits. The lane's port delays are taken from the mean clock arrival
of its tree, and the written file gives them against the clock pin of the
register nearest that mean (``-reference_pin``), so it needs none of the
commands that the committed file sources.

Read back on the current routed layout at the typical corner, each written
SDC gave the same worst slacks as its committed source, as listed below.

========== ====== =============== ==============
Level      Mode   Setup (ns)      Hold (ns)
========== ====== =============== ==============
scn_lane   func   3.261           0.201
scn_lane   shift  28.690          0.201
scn_chip   func   3.249           0.051
scn_chip   shift  4.543           0.068
========== ====== =============== ==============

7. Fill density and seal ring
=============================

``make handoff-density`` reads the density deck's report from the chip's
sign-off folder (``build/signoff/scn_chip`` unless ``HANDOFF_SIGNOFF`` names
another) and writes the table below. It fails if the report is missing or
unfinished, if a layer is outside its limits or has markers, or if the seal
ring is not found. It is run once more on the final sign-off run.

.. density table start

The densities below are those that the kit's density deck reported in the
sign-off run of release 1.2's ECO (``build/signoff/scn_chip_eco``), over the
whole die. A marker is a
window or plate of the deck's own rules that failed on that layer.

========= =========== ======= ======= ======= ======
Layer     Density (%) Min (%) Max (%) Markers Result
========= =========== ======= ======= ======= ======
Activ     40.63       35.00   55.00   0       met
GatPoly   22.29       15.00   -       0       met
Metal1    42.96       35.00   60.00   0       met
Metal2    41.46       35.00   60.00   0       met
Metal3    48.20       35.00   60.00   0       met
Metal4    51.39       35.00   60.00   0       met
Metal5    58.35       35.00   60.00   0       met
TopMetal1 51.36       25.00   70.00   0       met
TopMetal2 46.62       25.00   70.00   0       met
LBE       0.00        -       20.00   0       met
========= =========== ======= ======= ======= ======

The seal ring is present: the run found 1 EdgeSeal boundary polygon and 1
drawn EdgeSeal shape.

.. density table end

8. Read path by bank
====================

``make bank-table`` times every bank's whole read path on the final layout,
each requester's request leg and each reader's return leg, with the worst
requester of each bank, the farthest bank and the worst one. Its summary
from the release 1.1 run is given in the release record (Release 1.1
sign-off run and comparison with 1.0, section 4). Every leg passes, the
least slack being +0.088 ns of hold at ``u_bank_03``'s SRAM inputs, and the
farthest bank is ``u_bank_00``, 10,208 um from the host's request register
to the bank and back.

9. Decoupling
=============

Both levels carry ``sg13g2_decap_8`` cells, placed by region from the
budget of the specification (section 8.6). ``make decap-report`` counts
them by region in each level's final DEF, with their capacitance and
leakage at each corner and each region's droop estimate, and fails on a
region over the bound. The figures of the release layout are in the
release record.

10. Spare cells
===============

Both levels carry clusters of spare cells for metal-only changes
(specification, section 8.7). ``make handoff`` lists every spare of each
level with its cell, place, orientation and tie net in
``scn_lane_spares.csv`` and ``scn_chip_spares.csv``. A change takes a spare
by moving its inputs from the tie net to the logic and connecting its
output. The spare flops are held in reset with their clock tied low, and
belong to no scan chain and no clock tree.

The ECO of release 1.2 took 36 of release 1.1's 980 spares in the chip,
which its list names with their use. The spares left in each area of that
layout are listed below. The new base layers of release 2.0 carry 840
spares in the chip and 84 in each lane (Floorplan 4: decap and routing for
2.0, run v5), none of them used.

=============== ===== ==== ===== =====================================
Area            Left  Used Flops Clusters used
=============== ===== ==== ===== =====================================
Inner channels  524   36   76    inner_05, 06, 07 and 08 in part, 09
Hub band        196   0    28
Host corner     84    0    12
Sample port 0   56    0    8
Sample port 1   84    0    12
Each lane       84    0    12
=============== ===== ==== ===== =====================================

11. Build and sign-off targets
==============================

The test command of CI is ``make ci``. It runs the sign-off command's lock,
design, bench, mutants and coverage checks of the chip and its design and
bench checks of the lane, whose testbench lists its own sources, the unit
testbenches, the flow
of both levels through global placement, the placement gate, the floorplan
and scan check, the equivalence of each placed netlist (``lane_5_place``
and ``chip_7_place``) with its RTL, and the early sign-off of both levels on
their placed DEFs. The
chip's floorplan reads the routed lane's abstract and timing views, so CI
also routes the lane and writes those views. It routes no chip and writes no
GDS. ``.ci/run`` installs what it needs and calls it.

The layout repeats exactly only at one thread count, so the Makefile fixes
it at 8. A CI run at 6 threads once routed a different chip whose flat
timing missed by 6 ps.

``make signoff`` builds both levels to GDS through the chip's last repair
stage (``make final`` and ``make gds``). It then runs ``signoff run
signoff/scn_lane.toml`` and the project's own checks side by side: the scan
shift and four-state simulations (``make gate-sim``), the flat timing, bank
table and clock report (``make flat-timing bank-table clock-report``), the
hand-off views (``make handoff``), the decap report and the route overflow.
``signoff run signoff/scn_chip.toml`` follows alone, since its own process
holds over 20 GB, and a run beside layout trials was stopped by the system
for want of memory. ``make handoff-density`` then writes the fill table
above from the chip's density report. ``SIGNOFF_FLAGS=--release`` gives
``--release`` to every sign-off run. A sign-off run passes only when it exits
0 with ``SIGNOFF PASS`` and its level on its last line, because OPEN and
PARTIAL verdicts exit 0 as well. Its reports go to ``build/signoff/NAME`` and
its output to a log beside that folder. Every part runs even after another
has missed, and the target fails at the end if any did.
``build/signoff/summary.txt`` lists each part with its result and time.

The other targets are listed below.

======================== ==========================================================
Target                   Result
======================== ==========================================================
``make final``           netlists, SPEF and views of both levels
``make gds``             GDS of both levels, the chip's with seal ring and fill
``make handoff``         the views of section 2 and the spare lists
``make bonding``         the bonding list of the routed chip
``make equiv``           equivalence of the routed netlists with the RTL
``make equiv-placed``    equivalence of the placed netlists with the RTL
``make decap-report``    decap by region against the budget, both levels
``make route-overflow``  the route stage's global-route overflow per layer
``make decap-estimate``  decap by region of the route stage's DEF against a budget
                         estimated from another run's power, mapped by instance name
``make unit``            unit testbenches
``make picture``         layout and congestion pictures
======================== ==========================================================

12. Masks changed by the ECO of release 1.2
===========================================

Release 1.2 is a change of the metal and via layers alone on the base layers
of release 1.1. Its ``make handoff`` (commit ``bb4ab40``) writes
``scn_chip_layers.rpt``, which
compares the two chips' GDS layer by layer and fails if any layer other
than Metal1 to Metal5, Via1 to Via4, TopVia1, TopVia2, TopMetal1 and
TopMetal2 differs. On the release 1.2 layout it lists the drawing of Metal1
to Metal5 and Via1 to Via4 and the fill of Metal1 to Metal5 as changed, and
every other layer as equal (ECO 1: JOB_STATUS refusal bit on the release 1.1
chip, section 6). The masks to make again are those of Metal1, Via1,
Metal2, Via2, Metal3, Via3, Metal4, Via4 and Metal5. The masks of TopVia1,
TopMetal1, TopVia2, TopMetal2 and every layer below Metal1 are those of
release 1.1.
