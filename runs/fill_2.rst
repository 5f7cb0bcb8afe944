.. ============================================================================
.. fill_2.rst
.. Metal and Activ density of the chip's fill
.. ============================================================================

==========================================
Metal and Activ density of the chip's fill
==========================================

1. Cause
========

The fill of commit 01e47e1 (``scripts/fill_gds.py``) was run on the frozen
layout, and the kit's density deck, as the whole sign-off run of that
layout ran it, failed these rules:

============ ============================================================ ==========
Rule         Limit                                                        Markers
============ ============================================================ ==========
``M2.j``     Metal2 over the whole die at least 35% (33.69% found)        1
``M2Fil.h``  Metal2 and its fill at least 25% in every 800 um window      13
``M3Fil.h``  the same for Metal3                                          2
``M4Fil.h``  the same for Metal4                                          2
``M5Fil.h``  the same for Metal5                                          4
``AFil.g2``  Activ and its fill at least 25% in every 800 um window       1
============ ============================================================ ==========

Every failing window lies over the logic channels beside the bank columns
(x from 1,200 to 2,000 um and 2,400 to 3,200 um). The banks hold 39% of
Metal2 and are not the cause. In a sample of the channel at (1,400, 1,000)
um, 52.7% of the area was free for Metal2 fill, but the fill covered 4%.
The fill set 3.5 um squares on one 5 um grid for each connected free area,
and among the routed wires almost no square fitted that grid. The bars that
followed were placed the same way and fared little better.

The logic rows hold no Activ fill, since the rows are full of cells, and
the fill cells that the flow placed (``sg13g2_fill_2`` and ``fill_1``) hold
21.5% and 15.7% Activ. The empty rows beside the banks therefore came out
under 25%.

2. Fix
======

Three changes were made:

- Squares are set only where the free area is 20 um wide or more, such as
  the ring outside the core. Elsewhere the fill starts with bars of 2 x 4 um,
  then 1 x 4 um and 1 x 2 um, along each layer's routing direction, and
  ends with 1 um squares. Each pass places its shapes on a grid of its own
  in what the earlier ones left, so a bar takes each gap at its own offset.
- Each footprint may reach 0.225 um past the free area, since its shape
  stays at least that far inside it. The fill then keeps 0.45 um between its
  shapes (MFil.b asks 0.42) and from drawn metal, as before, and fits gaps
  0.45 um narrower.
- The flow fills empty rows with ``sg13g2_fill_8`` and ``fill_4`` first,
  which hold 28.8% and 26.4% Activ. Decap cells hold more (42.1% for
  ``decap_8``), but a trial route with them as fill ended at iteration 6
  with 7,346 violations, so they were left out.

3. Results
==========

The fill alone was first run again on the frozen layout's sealed GDS, and
the densities were measured with a short KLayout script over 400 um tiles
(not a deliverable). Its global Metal2 figure before the change matches the
kit's 33.69%. The figures are listed below.

=========== ================ ================ ================ ================
Layer       Global, before   Global, after    Least window,    Least window,
                                              before           after
=========== ================ ================ ================ ================
Metal2      33.69%           40.65%           21.4%            25.6%
Metal3      not measured     48.00%           not measured     34.2%
Metal4      not measured     50.24%           not measured     35.1%
Metal5      not measured     56.79%           not measured     36.2%
=========== ================ ================ ================ ================

The script's tile grid is centred on the die, so its 800 um windows stand
164 um off the kit's, and those along the die's edge take in area outside
it and read low. The least windows above leave out the four corner ones.
The kit's corner window at the origin was measured alone at 35.0% for
Metal2 and 48.7% for Metal3 after the change, against 32.7% and 46.6%
before. The
kit's fill rules (``metalnfiller`` and ``activfiller`` tables: MFil.c and
MFil.a2 on every metal, AFil.c to AFil.j) found no marker on the new fill in
606 s. In four 300 um samples the new metal fill showed no width under 1 um,
no space under 0.42 um between fill shapes, and none under 0.42 um to drawn
metal. The width and space rules of the full deck run only in the whole
sign-off run.

The Activ change needs a new route, so it was judged on the next layout
only. The whole sign-off run of that layout (run chip_final_4, commit
be6ba4f, runs/signoff_chip_2.rst) ran the kit's density deck on both
changes together and found no marker, in any window or over the die. Its
global figures are listed below.

=========== ========== ========== ==========
Layer       Found      Least      Most
=========== ========== ========== ==========
Activ       39.59%     35%        55%
GatPoly     21.77%     15%
Metal1      42.88%     35%        60%
Metal2      41.21%     35%        60%
Metal3      48.56%     35%        60%
Metal4      51.19%     35%        60%
Metal5      57.61%     35%        60%
TopMetal1   51.36%     25%        70%
TopMetal2   46.62%     25%        70%
=========== ========== ========== ==========

Metal5 stands 2.4 points under its upper bound, with its squares over the
ring outside the core as on every metal. A later fill
should keep that margin in view.
