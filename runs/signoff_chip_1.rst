.. ============================================================================
.. signoff_chip_1.rst
.. First whole sign-off run of the routed chip
.. ============================================================================

===========================================
First whole sign-off run of the routed chip
===========================================

1. Run
======

``signoff run signoff/scn_chip.toml -j 8`` was run on the routed chip of
commit 181e9c7, the first layout on the frozen outline (run chip_final_3),
with the lane of the passing run in runs/signoff_lane_1.rst. After 113
minutes the checks below had ended, and DRC (main, extra and density
rules), LVS, mutants, routing, levels and goals were still running. This
record was written then, so those checks have no result here, and the run
has no verdict yet.

Both modes were timed at all three corners on sign-off's own extraction.
Setup and hold pass in every mode and corner (the check ``slack``, 48 of
48 items).

2. Figures
==========

The checks that had ended are listed below, from the run's output.

=============== ========= ==========================================
Check           Result    Items
=============== ========= ==========================================
lock, design    PASS      2 and 14
size, structure PASS      2 and 7
bench           PASS      16
coverage        PASS      3
antenna         PASS      1
placement, grid PASS      3 and 11
parasitics      PASS      3
corners         PASS      12
slack           PASS      48, every mode and corner
sdc, exceptions PASS      25 and 3
equiv           FAIL      5 of 6
crossings       FAIL      15 of 16
gatesim         FAIL      19 of 20
electrical      FAIL      11 of 19
rtl             FAIL      4 of 6
power           FAIL      4 of 6
ir              ERROR     no power, see below
constrained     FAIL      18 of 19
clocks          FAIL      16 of 19
=============== ========= ==========================================

3. Failing items
================

Each failing item, its cause and what was done about it are listed below.
The fixes went into the commits after this run and have been checked by the
flow's own timing, the placement gate and CI, but not yet by a whole
sign-off run. The items stand in ``signoff/pending`` until one passes.

=================================== =========================================================================
Item                                Cause and action
=================================== =========================================================================
``equiv:macros``                    The 64 bond pads are added by the pad ring and are not in the RTL or the
                                    synthesized netlist. Open: the pad wrappers are to instantiate them.
``crossings:unlisted/func``         ``lockup_1`` (rx0_dclk) feeds lane 0's scan input. Listed: a lane reads
                                    ``scan_in`` only while ``scan_en`` is high.
``gatesim:synth/test=registers``    From random start 3 the synthesized netlist read 0x4465a4cb for the
                                    power-on value of register 0x041. The final netlist passed from every
                                    start. Open: not yet traced.
``electrical``                      14 pins over the slew limit (worst 3.306 ns for 2.507) and 16 over the
                                    load limit (worst 423 fF for 300) at the slow corner. The routed repair
                                    had kept a 20% margin against its own extraction, and sign-off's slow
                                    corner reads up to 41% more. Margins of 40% left 1,738 router
                                    violations, so the margins stay and the item is open.
``rtl:registers``                   47 registers of lane 0's job control differ register by register:
                                    synthesis joined equal registers there. They are listed under
                                    ``[[retimed]]``; the equivalence check of the routed netlist against the
                                    RTL (``make equiv``) passes.
``power``, ``ir``                   The workload run drives both DCLKs at 46 ns, faster than the 130.2 ns
                                    that the functional mode signs off, so no power and no IR drop were
                                    computed. Open: the workload must run the DCLKs at their period.
``constrained:crossings/func``      Two paths had no bound: ``spi_cs_n`` into its clk synchronizer, the
                                    known ``tool:`` row, and ``scan_in[0]`` to the first register of chain 0,
                                    which the functional SDC had cut. Only its hold check is cut now.
``clocks:port_skew/shift/*``        In shift mode the SPI registers at the ports were clocked from the pad's
                                    net ahead of the trunk, 2.84 ns before the mean. That tap served the MISO
                                    register's falling edge, which the RTL no longer uses in test mode, so the
                                    SPI mux now takes the trunk's end.
=================================== =========================================================================
