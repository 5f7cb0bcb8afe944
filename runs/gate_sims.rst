.. ============================================================================
.. gate_sims.rst
.. Scan shift and four-state runs of the layout netlists
.. ============================================================================

=================================================
Scan shift and four-state runs of layout netlists
=================================================

1. Benches
==========

Two testbenches in ``tests/gate`` simulate the chip's layout netlist with
the lane's netlist in place of the ``scn_lane`` box, the kit's cell, pad and
SRAM models (``FUNCTIONAL``) and an empty model of the bond pad. They run in
four states with zero delays, since the specify blocks are switched off. The
make targets are listed below and stand in ``tools/gate_sim.mk``.

======================== ======================= =============================================
Target                   Testbench               Check
======================== ======================= =============================================
``make gate-sim-scan``   ``scan_shift_tb.sv``    each ``scan_out`` shows its chain's pattern
                                                 delayed by exactly the chain length
``make gate-sim-xstate`` ``xstate_tb.sv``        no control signal unknown after reset
``make gate-sim``        both
``make gate-sim-faults`` both, on faulty copies  each check fails with its own verdict
======================== ======================= =============================================

The netlists are ``scn_chip.v`` and ``scn_lane.v`` of the layout where they
exist. Before that, the chip's netlist is written from ``chip_7_place.def``
by OpenROAD (``tests/gate/placed_netlist.tcl``) and the lane's is
``lane_5_place.v``. ``GATE_CHIP_NETLIST`` and ``GATE_LANE_NETLIST`` select
others. Each run copies its netlists and both ``scan_chains.rpt`` into its
folder under ``build/gate`` and keeps their sha256 sums in ``inputs.sha``.

The scan bench holds ``test_mode`` and ``scan_en`` high and shifts at 25 MHz
(Olavarria-SCN Specification, section 2.2). It holds ``rst_n`` low for four
cycles and high through the shift. Independent random bits enter both
``scan_in`` pins for 512 cycles more than all chain flops together, and each
``scan_out`` is sampled after the falling edge of the clock. A probe bound to
every ``scn_lane`` finds the chain and position of that lane from its
``scan_in`` and ``scan_out`` pins and checks its delay against the lane's
report. The chip's report counts the chip's flops only, so the expected delay
of a chain is its reported length plus 1,356 for each lane found in it.

The four-state bench runs ``clk`` at 87.5 MHz and both DCLKs at 7.68 MHz at
other phases, with ``spi_sclk`` low, ``spi_cs_n`` high, ``test_mode`` and
``scan_en`` low and the data inputs low. It fails where the pins are already
known before the reset, which would show a start that was not unknown. Then
``rst_n`` is held low for 1.5 us and released. The signals below are sampled
in both phases of ``clk`` for 400 cycles, from the 8th cycle after the
release.

================================ ==========================================================
Instances                        Signals
================================ ==========================================================
chip pins                        ``spi_miso``, ``irq[1:0]``, ``frame_out``, ``scan_out[1:0]``
12 SRAM macros                   ``A_CLK``, ``A_MEN``, ``A_WEN``, ``A_REN``, ``A_DLY``,
                                 ``A_BIST_EN``, ``A_BIST_CLK``, ``A_BIST_MEN``,
                                 ``A_BIST_WEN``, ``A_BIST_REN``
3 lanes, inputs                  ``clk``, ``rst_n``, ``test_mode``, ``scan_en``,
                                 ``in_valid``, ``in_frame``, ``cfg_valid``, ``adj_valid``
3 lanes, outputs                 ``out_valid``, ``out_frame``, ``cfg_control[1:0]``
================================ ==========================================================

``spi_miso`` is checked while ``spi_cs_n`` is high. It leaves the chip
through a plain output pad (Olavarria-SCN Interface Specification, section
1), and the SPI shift register is held in reset while ``spi_cs_n`` is high
(section 3.2), so it must be known.

2. Results
==========

The runs and the netlists they read are listed below. A sum is the first 16
digits of the file's sha256. Wall times include reading the netlist, which
holds 1.3 million fill and antenna cells in ``scn_chip.v``.

======================= ================================================ ======= ============================================ ======
Run                     Netlists                                         Verdict Figures                                      Wall
======================= ================================================ ======= ============================================ ======
gate_scan_placed        ``chip_7_place.v`` (b18193afd07deb06), from      FAIL    chain 0 no match (6,999 expected),           76 s
                        ``chip_7_place.def`` (5aa481d8317264b0), and             chain 1 6,984 of 7,000, each lane 1,356
                        ``lane_5_place.v`` (dd2a3e0f799b5991)
gate_xstate_placed      as gate_scan_placed                              PASS    0 unknown samples                            1 s
gate_scan_final         ``scn_chip.v`` (c6116b30182be7b5) and            FAIL    chain 0 no match (6,999 expected),           471 s
                        ``scn_lane.v`` (56faa528d9726d03)                        chain 1 7,016 of 7,000, each lane 1,356
gate_xstate_final       as gate_scan_final                               PASS    0 unknown samples                            3 s
======================= ================================================ ======= ============================================ ======

The verdict lines of gate_scan_final and gate_xstate_final read::

   SCAN FAIL: chain 0 -1/6999, chain 1 7016/7000 cycles (found/expected), 2 faults
   XSTATE PASS: pins, 15 watched instances, 400 cycles from 8 after reset

Every lane shifts exactly its 1,356 flops in both netlists. All three lanes
sit in chain 0, entering after 407, 1,763 and 3,143 cycles in the final
netlist.

3. Scan findings
================

3.1 Port reset synchronizers
----------------------------

Chain 0 loses data at ``u_port0.u_dclk_reset`` and ``u_port1.u_dclk_reset``,
which was located by watching flops along the chain. Their asynchronous
reset is ``rst_n && !soft_active`` in ``scn_sample_port``, and
``soft_active`` is itself a scan flop. While shifting it carries chain data
and resets the synchronizer's two flops, which are links of chain 0. Only the
synchronizer's output passes the test-mode reset mux, so the rule that every
asynchronous reset comes from ``rst_n`` alone in ``test_mode``
(Olavarria-SCN Specification, section 2.2) is broken. The RTL must gate
``soft_active`` with ``test_mode`` in that reset, or the synchronizer's reset
must pass a reset mux.

3.2 Falling-edge flops
----------------------

The Q capture and write side of each port and the SPI output register are
clocked on the falling edge, in test mode the falling edge of ``clk``. The
chains are stitched by location, so positive-edge (P) and negative-edge (N)
flops alternate. At a P to N link both flops take the same bit within one
clock, so the chain shifts one cycle less than it has flops and the N flop
cannot be loaded on its own. The final netlist has lockup latches on links
between clock branches. A latch from P to N restores a full shift, but a
latch after an N flop holds a bit of its own and adds a cycle. The links were
counted from each netlist, and every delay they predict was found, as the
table below shows.

=========================== ===== ========= =========== =========== ========= ========
Netlist                     Chain Flops and P to N,     N, latch,   Predicted Found
                                  lanes     no latch    P
=========================== ===== ========= =========== =========== ========= ========
placed                      0     6,999     54          0           6,945     no match
placed                      1     7,000     16          0           6,984     6,984
placed, reset fixed         0     6,999     54          0           6,945     6,945
placed, both fixed          0     6,999     0           0           6,999     6,999
placed, both fixed          1     7,000     0           0           7,000     7,000
final                       1     7,000     0           16          7,016     7,016
final, reset fixed          0     6,999     20          38          7,017     7,017
=========================== ===== ========= =========== =========== ========= ========

The fixed copies were made by editing the netlist. The reset fix ties the
four synchronizer flops' resets to the port's reset tree, which carries
``rst_n`` in test mode. The second fix drives the 450 falling-edge flops from
the clock mux outputs ahead of their inverters. With both, the check passes
with 6,999 and 7,000 cycles. The 20 P to N links left without a latch
in the final netlist lie within one port's clock branch. Either the flow
orders each chain by clock edge, with the falling-edge flops first, or the
chain report and the tester must count the lost and added cycles.

4. Faulty inputs
================

``make gate-sim-faults`` runs each bench on a copy of the chip's netlist
made by ``tests/gate/netlist_fault.py``, and passes only when both checks end
with their own FAIL verdict. The faults and the outcomes are listed below.

=========================== ==================================================== ===================================
Run                         Fault in the copy                                    Outcome
=========================== ==================================================== ===================================
gate_scan_cut_placed        ``SCD`` of ``u_bist.march_row[2]`` tied low, which    FAIL, chain 1 no match, 54 s
                            cuts chain 1
gate_scan_cut_final         as above, in ``scn_chip.v``                          FAIL, chain 1 no match, 307 s
gate_xstate_reset_placed    ``RESET_B`` of ``u_host.u_registers.frame_out``      FAIL, ``frame_out`` unknown in all
                            tied high                                            800 samples, 1 s
gate_xstate_reset_final     as above, in ``scn_chip.v``                          FAIL, 800 unknown samples, 4 s
=========================== ==================================================== ===================================

5. Not checked
==============

The runs have no delays, so hold, the clock tree's skew and the timing of
the lockup latches are not exercised. The result at a lockup latch depends
on the simulator settling every clock edge before the data it launches,
which it did on a short chain with 40 buffers of clock skew. No capture
cycle and no pattern from a test generator is run. The four-state bench
checks no address, data or read data pins, runs no SPI frame, leaves
``gps_pps`` and the sample data low and does not check ``test_mode`` high.
A register without reset whose value reaches none of the watched signals
within 400 cycles is not found.

6. After the fixes
==================

Both causes of section 3 were fixed: the DCLK reset synchronizer's reset
passes a test-mode reset mux (commit 3754f2e), and the chains begin with
their falling-edge registers (commit b658d9a). On the final netlists of the
frozen outline (run chip_final_3, commit 181e9c7; ``scn_chip.v``
1a157811a2c6eea7, ``scn_lane.v`` d0b7d9e4c6a8abde) both checks pass::

   SCAN PASS: chain 0 6999/6999, chain 1 7000/7000 cycles, 3 lanes of 1356
   XSTATE PASS: pins, 15 watched instances, 400 cycles from 8 after reset

The scan run took 451 s and the four-state run 3 s. CI runs both on every
commit (``make gate-sim``).

7. Netlists with the bond pads
==============================

The chip was laid out again after the bond pads joined the pad wrappers
(run chip_final_4, commit be6ba4f; ``scn_chip.v`` 01db9e533aef4946, and
``scn_lane.v`` d0b7d9e4c6a8abde as before). CI's run of ``make gate-sim``
on a clean checkout of that commit passed both checks on these netlists::

   SCAN PASS: chain 0 6999/6999, chain 1 7000/7000 cycles, 3 lanes of 1356
   XSTATE PASS: pins, 15 watched instances, 400 cycles from 8 after reset

The scan run took 114 s and the four-state run 3 s. The chains kept their
lengths, since the bond pads hold no register.
