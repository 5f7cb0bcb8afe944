.. ============================================================================
.. rtl_change_2_0.rst
.. RTL changes of release 2.0
.. ============================================================================

==========================
RTL changes of release 2.0
==========================

Release 2.0 takes new base layers, so its RTL may change where a report, a
review or a failing test gives the reason (specification, section 8.3). Two
changes are made, and no other logic changes.

1. Causes
=========

Release 1.2 changed JOB_STATUS as a metal-only ECO beside frozen RTL (ECO 1:
JOB_STATUS refusal bit on the release 1.1 chip). Its RTL, bench, unit bench
and model changes stood as patches applied to a copy, and its four new
registers stood outside the scan chains, 248 stuck-at faults that scan
could not reach (specification, section 8.8). The reasons for the change
itself are findings E3 and E6 of the design review (section 4). New base
layers carry it as ordinary RTL, so the patches are folded in.

Release 1.1's sign-off put 1.334 mW of the pads' 1.374 mW on
``scan_out[0]``, whose pad followed the last register of chain 0 in
functional mode and switched its 10 pF load with every request to bank 11
(Release 1.2 sign-off of the ECO and comparison with 1.1, section 3). The
pins carry no function outside test.

2. Changes
==========

The changes by file are listed below.

================================= ===============================================================
File                              Change
================================= ===============================================================
``rtl/scn_start_check.sv``        BIST-idle register taken with ``busy``; the refusal for the
                                  lane's own job (``refuse_own``)
``rtl/scn_job_control.sv``        the code is kept on a refusal for the own job, and the REFUSED
                                  flag set; cleared by the next accepted start
``rtl/scn_accumulator.sv``,       the flag carried to JOB_STATUS bit 4
``rtl/scn_host.sv``,
``rtl/scn_chip.sv``
``rtl/scn_host_registers.sv``     JOB_STATUS bit 4; ID bits 7:0 read revision 0x04
``rtl/scn_scan_out_gate.sv``      new wrapper of the kit's ``sg13g2_and2_1``: chain end and
                                  ``test_mode``
``rtl/scn_chip.sv``               each ``scan_out`` pad driven by its gate; the chain end is tied
                                  low in the RTL and stitched by the layout
``tb/``, ``tests/unit/``,         release 1.2's bench, unit bench and model changes; checks of
``model/``, ``design.json``       revision 0x04 and of ``scan_out`` held low
================================= ===============================================================

The patches of release 1.2 applied to the RTL of release 1.1 without a
change, and the revision was then raised from 0x03 to 0x04, so that
software can tell 2.0 from 1.2. The four registers of the change are
ordinary flops in 2.0, swapped for scan flops and stitched like the rest:
the chains hold 7,002 and 7,001 registers, four more than release 1.1's
(run v5 of Floorplan 4: decap and routing for 2.0).

The gate is chosen on ``test_mode``, not ``scan_en``. ``test_mode`` is held
high for a whole test session and low in functional mode, where sign-off
holds it by case analysis, so the pad stays constant and no functional path
ends at it. ``scan_en`` falls during capture, and the pad would then show a
constant in place of the captured value.

3. Checks
=========

The layout ends each chain on the gate's chain input, found from the pad by
query, and keeps the gate and its net to the pad from repair. ``make check``
traces each chain through the gate to its pin and requires ``test_mode`` on
the gate's other input. On a copy of the placed DEF with gate 0's other
input moved to the ``scan_en`` net it failed with ``scan_in[0] does not
reach scan_out[0]`` (the chain ends "through u_scan_out_gate_0.u_cell, not
gated by test_mode").

The chip's equivalence check keeps ``scan_out`` in both designs, with
``test_mode`` held low, so it proves both pins low in functional mode. On
the placed netlist of run v5 it ended EQUIVALENT in 20 s, and on a copy
whose gate 0 had its other input tied high, NOT-EQUIVALENT (exit 1).

The four-state gate simulation requires both pins at 0 with ``test_mode``
low, from the unknown start before reset and through its checked cycles.
On run v5's final netlist it passed (``XSTATE PASS``), and on a copy whose
gate 0 had its other input tied high it failed with ``scan_out 0x before
reset with test_mode low``. The check after reset alone had passed that
copy, since the chain's last register stays at its reset value in the idle
chip.
