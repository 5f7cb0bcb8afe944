.. ============================================================================
.. rtl_pairing.rst
.. Register pairing of the RTL check
.. ============================================================================

=================================
Register pairing of the RTL check
=================================

1. Cause
========

The sign-off item ``rtl:registers`` compares the next state of each register
of the final netlist with the RTL, after pairing the registers by name. The
first whole run found 47 differing registers, and the row in
``signoff/pending`` put them down to registers of lane 0's job control that
synthesis had joined. That was wrong. Synthesis joins no register here, since
its register policy is ``keep``. Each lane's job control holds 204 flip-flops
in the RTL, in ``synth.v`` and in the final netlist, and with no
``[[retimed]]`` entry the check leaves no register without a partner.

All 47 lie in the fan-out of one array of port 0 of the accumulator,
``u_port.lane_stage``, declared as ``logic [LANE_BITS-1:0] lane_stage [8]``
with one bit per element. The check's RTL reader flattens it to an 8-bit
vector with element 0 at bit 7, while synthesis names each flop by its
element. The same name therefore stands for element k in the netlist and for
element 7-k in the RTL, as the next states below show.

===================== ============================== ===============================
Register              Next state, RTL as read        Next state, final netlist
===================== ============================== ===============================
``lane_stage[7]``     ``winner``                     ``lane_stage[6]``
``lane_stage[1]``     ``lane_stage[2]``              ``lane_stage[0]``
``lane_stage[0]``     ``lane_stage[1]``              ``winner``
===================== ============================== ===============================

The stage valid bits, ``wr_req_valid``, ``pass_done`` and ``write_progress``
of lanes 0 and 2, and ``u_correlator.late_count`` read ``lane_stage`` and
differ with it. Port 1 serves one lane, so its ``lane_stage`` stays 0 and
passes. Arrays of wider elements, such as ``i_stage`` and ``u_queue.entry``,
are named differently on the two sides (``i_stage[95]`` against
``i_stage[5][15]``), and the check pairs them through their neighbours.

The ``[[retimed]]`` entry on ``u_accumulator.g_lane[*].u_job_control.*`` made
it worse. A listed register is not paired by name, so its namesake in the
netlist lost its partner, and so did the registers that the check can only
pair through it: the queues of lanes 0 and 2, the stages of port 0, the
request rows and the correlator's tracking flags. That gave 1196 registers
without a partner on each side and 582 more whose fan-in reaches them.

2. Change
=========

The ``[[retimed]]`` entry now names ``u_accumulator.g_port[*].u_port.lane_stage``,
with the reason above. The check then pairs those eight registers by their
logic and proves them, with all that reads them. The row
``scn_chip:rtl:registers`` is removed from ``signoff/pending``.

Two other changes would mend the names at the source, and both need a new
layout. Synthesis can name the bits of unpacked arrays as the RTL reader does,
which renames every array flop of the chip. The RTL can declare
``lane_stage`` as a packed array, but the RTL is frozen.

3. Runs
=======

The item was run alone (``--only rtl``) with copies of the configuration,
first on the placed chip with bond pads and then on the routed chip of the
present RTL. The results are listed below.

=========== ============= ==================================== ==============================
Out folder  Layout        ``[[retimed]]``                      ``rtl:registers``
=========== ============= ==================================== ==============================
h_pads_rtl  placed        job control of every lane            590 of 8732 differ, 1196
                                                               without a partner on each side
h_rtl_1     placed        none                                 46 of 9911 differ
h_rtl_2     placed        ``write_progress`` and ``pass_done``  46 of 9886 differ, 26 without
                          of lane 0                            a partner on each side
h_rtl_3     placed        ``lane_stage`` of the ports          pass, 9929 of 9939 proved
h_rtl_5     routed        job control of every lane            590 of 8732 differ, 1196
                                                               without a partner on each side
h_rtl_6     routed        none                                 46 of 9911 differ
h_rtl_4     routed        ``lane_stage`` of the ports          pass, 9929 of 9939 proved
=========== ============= ==================================== ==============================

The 10 registers left undecided are bits of the correlator's squares
(``u_correlator.square_i[16:12]`` and ``square_q[16:12]``), which the proof
leaves undecided in every run. In the check they rest on 64 random runs of
20,000 cycles, which found no difference. The equivalence check of the routed
chip against the RTL (``make equiv-chip``), which does not pair registers,
found the two equivalent. Only the ``rtl`` item was run, not the whole
sign-off.
