.. ============================================================================
.. signoff_chip_3.rst
.. Third whole sign-off run of the routed chip
.. ============================================================================

===========================================
Third whole sign-off run of the routed chip
===========================================

1. Run
======

``signoff run`` was run whole on the chip of commit ``a430e3f`` (run
chip_final_5), with a copy of the project's configuration whose files point
at the build of that commit, and on its lane beside it. This layout carries
the opened floorplan (runs/floorplan_3.rst), the chains ordered by clock
branch, the balanced clock tree, the electrical stage (runs/electrical_1.rst),
the signal pins on Metal5, the lane's gate areas for every layer and the
diodes at the lane pins' own edges.

The lane passed: ``SIGNOFF PASS scn_lane: 28 passed`` in 21 minutes. The
chip's run gave no verdict. After 55 minutes the system killed it for
want of memory (its process held 20 GB), while layouts of the next commits
and their partial sign-off runs went on beside it. The checks listed below
had ended by then; DRC, LVS and the mutants had not, and no ``report.json``
was written. Their last results on a chip layout are those of
runs/signoff_chip_2.rst (layout of ``be6ba4f``): DRC and density with no
marker, LVS 25 of 25 when run alone, mutants 26 of 30.

2. Figures
==========

The result of each check of the chip is listed below, from the run's output.

=============== ========= ==========================================
Check           Result    Items
=============== ========= ==========================================
lock, design    PASS      2 and 14
size, structure PASS      2 and 7
equiv           PASS      6
bench           PASS      17
coverage        PASS      3
antenna         PASS      1, no net over the ratio
parasitics      PASS      3
electrical      PASS      19, no slew, load or fanout miss
corners         PASS      12
placement, grid PASS      3 and 11
constrained     PASS      19, the spi_cs_n bound included
sdc, exceptions PASS      25 and 3
power, ir       PASS      6 and 2
rtl, macros     PASS      7 and 15
routing         PASS      6, the signal pins on Metal5
gatesim         PASS      22
slack           OPEN      47 of 48, the recovery row
clocks          OPEN      14 of 16, the slew row
crossings       FAIL      15 of 16
drc, lvs        not ended killed with the run
mutants         not ended killed with the run
=============== ========= ==========================================

3. Failing items
================

Each item that did not pass, its cause and what was done are listed below.

=================================== =========================================================================
Item                                Cause and action
=================================== =========================================================================
``slack:recovery/shift/slow``       The reset from rst_n reaches 209 of the sample ports' FIFO registers up
                                    to 0.638 ns after their recovery time. It ran 13.2 ns from the pin,
                                    5.6 ns of it a string of some 40 slew buffers that placement repair laid
                                    along the rst_n pad's net. Commit ``52248d2`` drives the pin from a
                                    buffer beside its pad with a placed tree; the miss then moved between
                                    -0.08 and -0.809 ns over two layouts (out folders ``fix3_se``,
                                    ``fix4_se``), and passed on the layout of ``203bd89`` (``fix5_se``).
``clocks:slew/*/typ``               ``lockup_5/GATE_N`` at 166.8 ps for 150: the latch stood beside its
                                    capturing flop, far from the launching flop's clock leaf, and was pushed
                                    out of the DCLK strip's region. From ``52248d2`` a latch stands by its
                                    launching flop and joins its region; the clocks check then passed 16 of
                                    16 (``fix4_se``, ``fix5_se``).
``crossings:unlisted/func``         The new chain order puts a lockup latch of the SPI branch ahead of lane
                                    0's scan input. The entry for such latches, removed after the second
                                    run, was put back (commit ``ca37361``), and ``--only crossings`` passed
                                    17 of 17 on this layout (out folder ``next_crossings``).
=================================== =========================================================================

4. Not checked here
===================

DRC, LVS and the mutants were not judged on this layout, since the run was
killed first. One whole run of one layout, alone on the machine, is the
next step. The layouts of the later commits were checked by ``--only slack,electrical,
clocks,antenna`` alone, not by DRC, LVS or the other checks. On the layout
of ``203bd89`` that run left two antenna nets at SRAM address pins and three
SRAM data inputs 4.7 ps short of hold at the fast corner; both are listed
in ``signoff/pending``.
