.. ============================================================================
.. signoff_chip_2.rst
.. Second whole sign-off run of the routed chip
.. ============================================================================

============================================
Second whole sign-off run of the routed chip
============================================

1. Run
======

``signoff run signoff/scn_chip.toml -j 8 --record`` was run on the chip of
commit be6ba4f (run chip_final_4), with the lane of the passing run in
runs/signoff_lane_2.rst. This layout carries the fixes made after the first
whole run (runs/signoff_chip_1.rst): bond pads in the pad wrappers, the
power workload at the signed-off DCLK period, the bench's power-on reset
edges, the new metal fill and the widest fill cells first. CI's flow on a
clean checkout of the same commit wrote the same chip DEF.

Both modes were timed at all three corners on sign-off's own extraction,
and setup and hold pass in every mode and corner (``slack``, 48 of 48
items), with +0.880 ns of setup and +0.018 ns of hold at the worst corners.
The workload's power is 74.71 mW, of which the banks take 19.83 mW, and
the static IR drop is 0.485% (5.8 mV). DRC passes with no marker, density
included, in 139 minutes. The run ended ``SIGNOFF FAIL`` with 22 checks
passed.

2. Figures
==========

The result of each check is listed below, from the run's output.

=============== ========= ==========================================
Check           Result    Items
=============== ========= ==========================================
lock, design    PASS      2 and 14
size, structure PASS      2 and 7
bench           PASS      17
coverage        PASS      3 (lines 99.3%, branches 99.1%)
equiv           PASS      6, the bond pads now in every netlist
grid, placement PASS      11 and 3
parasitics      PASS      3
corners         PASS      12
slack           PASS      48, every mode and corner
sdc, exceptions PASS      25 and 3
macros          PASS      15
gatesim         PASS      22, from every random start
power, ir       PASS      6 and 2
mutants         PASS      2 (26 of 30 caught, control 16 of 20)
antenna         FAIL      0 of 1
crossings       FAIL      16 of 18
routing         FAIL      5 of 6
electrical      OPEN      9 of 19
constrained     OPEN      18 of 19, the ``tool:`` row
clocks          OPEN      17 of 19
rtl             OPEN      5 of 6
lvs             ERROR     19 of 20, extraction past its time-out;
                          25 of 25 when run alone with patience 3
drc             PASS      3, no marker; 780 Pad.fR markers where a
                          bond pad meets its I/O cell are not counted
=============== ========= ==========================================

3. Failing items
================

Each item that did not pass, its cause and what was done are listed below.

=================================== =========================================================================
Item                                Cause and action
=================================== =========================================================================
``antenna:nets``                    Two nets into lane 1's inputs (``in_i[10]``, ``in_i[9]``) carry Metal2
                                    of 370 and 426 times the input's gate area at the lane pin, against 200.
                                    The diode beside each lane input joins the net above Metal2, and the
                                    lane's abstract gives its input gates on Metal3, so the router's own
                                    check passes them. Open.
``crossings``                       The entry for a lockup latch into a lane's scan input matched nothing
                                    in this layout, and its pending row had nothing under it. Both were
                                    removed, and ``--only crossings`` then passed 16 of 16 on this layout
                                    (out folder ``chip_recheck``).
``routing:top_layer``               The 44 signal ports have their package pins on TopMetal2, over their
                                    bond pads, above the top signal layer Metal5. On a trial layout with
                                    those pins on the bond pads' Metal5, ``--only routing`` passed 6 of 6
                                    (out folder ``pins_routing``). The placed and routed DEFs differed only
                                    in those 44 pins, but the routed repair then routed the whole chip
                                    anew, so the change waits for the next layout. Open.
``electrical``                      At the slow corner 23 pins over the slew limit (worst
                                    ``u_bank_07.request_row[4]/D``, 5.23 ns for 2.507) and 11 over the load
                                    limit (worst ``u_port1.memory[6][18]/Q``, 459 fF for 300). Each such
                                    net is led far round the crowded gap between bank_10 and lane 2 by the
                                    last detailed route, after the routed repair judged the earlier one. A
                                    second repair on the final wires was tried and left 55 router
                                    violations. Open.
``constrained:crossings/func``      The spi_cs_n bound, a ``tool:`` row, tried again with sign-off 1.6d.
``clocks:port_skew/shift/*``        In shift mode 418 port registers stand over 1.2 ns at the slow corner
                                    (worst ``u_port1.memory[7][20]``, 1.904 ns after the mean). The DCLK
                                    FIFO registers take clk through the test clock mux and their own tree.
                                    The SPI registers of the first run's miss are within the bound now.
                                    Open.
``rtl:registers``                   903 registers differed under the ``[[retimed]]`` entry of the first run,
                                    which was wrong (runs/rtl_pairing.rst). With the corrected entry,
                                    ``--only rtl`` passed 7 of 7 on this layout (out folder
                                    ``chip_recheck``), 10 of 33,590 compare points resting on random
                                    cycles, which ``make equiv`` covers.
``lvs``                             Magic's extraction of the 20 mm2 die had not ended after the default
                                    60 minutes. ``patience = 3`` was set and LVS run alone on the same
                                    layout: it passed 25 of 25 items in 86 minutes (out folder
                                    ``chip_lvs``).
=================================== =========================================================================

4. Not checked here
===================

The ``rtl`` and ``crossings`` passes and the LVS result come from runs of
those checks alone on the same layout, with the settings changed after the
whole run started. The Metal5 pins of the ports were checked for routing
only, on a layout that this commit does not build.
