.. ============================================================================
.. chip_route_1.rst
.. Chip global route and the width of the inner channels
.. ============================================================================

=============================================
Chip global route and the inner channel width
=============================================

1. First route
==============

The first global route of the chip, with inner vertical channels of 200 um
and outer ones of 473 um, overflowed on 3.6% of the die.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   Metal2          757586        262985           34.71%             0 / 11 / 85516
   Metal3         1460847        370540           25.36%            10 /  0 / 17558
   Metal4         2180611        401118           18.39%             0 /  4 / 26668
   Metal5         3656076        538973           14.74%             4 /  0 / 4423
   Total         10000080       1682296           16.82%            16 / 15 / 134222

Binned by band and column, 95,000 of the 117,000 overflowing tracks were
vertical and lay in the two inner channels beside bank rows A, B and C. The
outer channels, which carry no hub-to-bank nets, had none. The inner
channels hold the 1,704 hub-to-bank nets, the lane streams and the reset and
scan enable trees, which is more than about 500 vertical tracks (Metal2 and
Metal4 after the capacity adjustments) in 200 um can take.

2. Change
=========

The inner channels were widened to 400 um and the outer channels narrowed
to 273 um, which keeps the bank array centred in the core. The hub region
spans both inner channels as before.

3. Results
==========

The route before and after the change is compared below (slow corner,
ideal clocks, parasitics from the global route).

=========================== =========== ===========
Figure                      200 um      400 um
=========================== =========== ===========
Overflow (tracks)           134,222     22,564
Die above 100%              3.6%        0.4%
Setup WNS (ns)              -1.499      +0.571
Setup TNS (ns)              -27.935     0.000
Hold WNS (ns)               -0.706      -0.703
Setup WNS at placement (ns) +0.916      +0.846
=========================== =========== ===========

The worst setup path at global route is now the SRAM read path
(``u_bank_07.u_sram.u_macro`` to ``u_bank_07.rdata[32]``). The remaining
overflow is vertical in the west inner channel beside row C (5,800 tracks)
and horizontal in channels A and C under the middle column (4,400 tracks),
where two rows of bank pins face each other.

4. Not covered
==============

Detailed routing was not run, so no DRC count exists. The congestion
picture shows the router's guides and its overflow report, not the
router's own heat map.
