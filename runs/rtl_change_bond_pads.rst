.. ============================================================================
.. rtl_change_bond_pads.rst
.. Bond pads moved into the pad wrappers
.. ============================================================================

=====================================
Bond pads moved into the pad wrappers
=====================================

1. Cause
========

The first whole sign-off run of the routed chip failed ``equiv:macros``. The
64 bond pads (``bondpad_70x70``) were made by ``place_bondpad`` in the pad
ring stage, so the final netlist held 64 macros that the synthesized netlist
and the RTL lacked. The row in ``signoff/pending`` read::

   scn_chip:equiv:macros  the 64 bond pads are added by the pad ring and stand
   in neither the RTL nor the synthesized netlist

This is the only reason for the RTL change recorded here. No logic changed.

2. Change
=========

Each pad wrapper now instantiates its bond pad as ``u_bond``. The changes by
file are listed below.

============================ =================================================================
File                         Change
============================ =================================================================
``rtl/scn_pad_in.sv``        ``u_bond`` on the pad net of the input cell
``rtl/scn_pad_out.sv``       ``u_bond`` on the pad net of the output cell
``rtl/scn_pad_supply.sv``    ``u_bond`` with its pin open, since the RTL carries no supply
``views/bondpad_70x70.*``    the pin is an input, as the kit's LEF gives it no direction
``flow/chip_pads.tcl``       the existing bond pads are placed instead of new ones; pads are
                             spread in mode ``uniform``
``tools/synth.tcl``          reads the bond pad's Liberty view and keeps the bond pads
``tools/equiv.mk``           the reference reads the bond pad's empty model
``Makefile``                 synthesis runs again when the bond pad's Liberty changes
``design.json``              ``bondpad_70x70`` listed under ``macros``
``signoff/scn_chip.toml``    the bond pads of ``scan_out`` are held low with the lanes'
                             ``scan_in`` under ``[[inserted]]``
``signoff/pending``          the row ``scn_chip:equiv:macros`` is removed
============================ =================================================================

The pad ring places each bond pad where ``place_bondpad`` put it: 5 um along
the outer edge of its pad cell and 70 um beyond it, in the cell's
orientation. A bond pad of a signal pad is on the port's net from synthesis
on. A bond pad of a supply pad is joined in the pad ring to the net of the
supply that its cell brings out (``vdd``, ``vss``, ``iovdd`` or ``iovss``).
Each bond pad then gets one pin of the package on TopMetal2, as before.

Three side effects were found and handled. The pad placer aligns pads to
cover cells on their nets in its default mode, which packed each side's pads
together once the bond pads were in the netlist, so ``place_pads`` is now
given ``-mode uniform``, which gives the former spacing. The views gave the
pin as inout, so that synthesis saw a second driver on each output pad's net
(SV-059) and the sign-off check ``macros`` found them unlike the LEF. The
RTL ties ``scan_out_core`` low, while the layout drives the ``scan_out``
pads from the ends of the chains. Their bond pads therefore read the chains
in the final netlist, so they are held low as the lanes' scan inputs are.

Note that synthesis draws its cells again after any change of the text. The
netlist therefore differs from the previous one beyond the bond pads, and
the layout after the pad ring is a new one.

3. Results
==========

All runs used the build folder ``build/flow_pads``, with the lane of
``build/flow`` copied in unchanged. The figures before and after are listed
below. "Before" is the synthesis of the present RTL without bond pads and the
placed chip of ``build/flow``, which was placed at 6 threads with an earlier
SDC.

============================== ================== ==================
Figure                         Before             After
============================== ================== ==================
Cells at synthesis             50,303             50,316
of which bond pads             0                  64
Registers at synthesis         9,931              9,931
Pad ring cells moved           none               none
Package pins changed           none               none
Setup WNS at placement (ns)    +1.220             +1.280
Hold WNS at placement (ns)     -0.192             -0.179
Placement gate                 pass               pass
Floorplan and scan check       pass               pass
============================== ================== ==================

The pad ring was compared between ``chip_2_pads.def`` of both builds, with
``IO_BOND_<cell>`` mapped to ``<wrapper>.u_bond``. The 575 cells of the ring
(pad cells, corners, fillers and bond pads) have the same places and
orientations, the 48 ports have the same pins in the same order, and every
net on the ring has the same connections, except the name of one core net
from synthesis. The same holds for ``chip_7_place.def``.

The checks run on the new build are listed below.

============================================ =====================================================
Run                                          Result
============================================ =====================================================
``make place gate check``                    pass: ``GATE PASS chip_7_place: 15 macros``, both
                                             levels "all items passed"
``make equiv`` on ``chip_7_place``           both equivalent, lane in 4.1 s and chip in 11.4 s
``make gate-sim`` on ``chip_7_place``        ``SCAN PASS`` (6,999 and 7,000 cycles),
                                             ``XSTATE PASS``
sign-off, early, on ``chip_7_place``         PARTIAL: lock, sdc, exceptions pass, constrained
                                             open on its ``tool:`` row only
sign-off ``equiv`` and ``macros`` on         both pass (6 of 6 and 15 of 15 items)
``chip_7_place``
sign-off ``lock``, ``design``, ``bench``     all pass (2, 14 and 17 items), bench in 71 s
sign-off ``rtl`` on ``chip_7_place``         open: ``macros`` passes, ``registers`` fails on 590
                                             of 8,732 registers, as on the previous final netlist
============================================ =====================================================

The sign-off item that failed now reads::

   PASS  equiv        6 of 6 items passed, 25 s
           note: compared only with scan_en = 0, g_lane*.u_lane/scan_in = 0,
           u_pad_east_*_scan_out*.u_bond/pad = 0

The ``rtl`` check fails its item ``registers`` in the same way on the routed
chip of ``build/flow``, whose bond pads came from the pad ring: 590 of 8,732
registers differ or have no partner, around lane 0's job control and the
accumulator's port stages. That run also failed ``macros`` on
``g_lane[0].u_lane/adj_valid``, which passes on the new build. The item
stands under its own row in ``signoff/pending``, whose figure of 47
registers is out of date.

4. Not run
==========

The clock tree, routing, repair, final netlist and GDS of the new netlist
were not built, so the routed timing, DRC, LVS and a whole sign-off run
are still to be done on it. The sign-off checks above ran on the placed DEF
in place of the final one.
