.. ============================================================================
.. flat_timing.rst
.. Flat timing, bank slack and clock checks of the chip
.. ============================================================================

=================================
Flat timing of the chip and lanes
=================================

1. Method
=========

The chip is timed with its three lanes linked as the scn_lane module, so
that every path across a lane boundary is timed cell by cell rather than
through the lane's timing view. Each session holds one corner's libraries,
the chip SPEF, and the lane SPEF read once for each lane instance with
``read_spef -path``. It then reads the SDC of one mode. The flat timing
and the clock report run in OpenSTA (``sta``), and the bank table and the
placed views in OpenROAD. The make include ``scripts/timing.mk`` runs them
for both modes at the slow and fast corners, one session each.

=========================== ======================================================
Target                      Output
=========================== ======================================================
``flat-timing``             ``build/timing/flat_MODE_CORNER.rpt``, ``flat.verdicts``
``bank-table``              ``build/timing/bank_table.rst`` from the func reports
``clock-report``            ``build/timing/clock_MODE_CORNER.rpt``
``*-placed``                the same from the placed layouts, in ``build/timing/placed``
``timing-bad-inputs``       the five bad-input runs of section 4, in ``build/timing/bad``
=========================== ======================================================

A flat timing run fails when setup or hold misses at its corner, when an
input file is missing, when a lane links as a black box, or when a loaded
net has no parasitics. The clock report fails when a clock said to have a
tree still drives more than 64 register clock pins from one net. The
routed views default to ``scn_chip_CORNER.spef`` and ``scn_lane_CORNER.spef``.
A single extracted file is given with ``FINAL_CHIP_SPEF`` and
``FINAL_LANE_SPEF``.

2. Placed layouts
=================

These figures are from the placed databases (``chip_7_place.def`` and
``lane_5_place.def`` of 03:40 and 03:14), with ideal clocks and parasitics estimated
from placement by ``scripts/placed_views.tcl``. They are no sign-off
figures. The estimate leaves the 44 nets between the top ports and their
pads without parasitics, so the placed runs allow 44 such drivers.

=========================== ========= ========= ========= ========= ======= ======
Run                         Setup WNS Setup TNS Hold WNS  Hold TNS  Verdict Time
=========================== ========= ========= ========= ========= ======= ======
func, slow_1p08V_125C       +0.965    0.000     -0.697    -386.227  fail    19 s
shift, slow_1p08V_125C      -0.895    -40.793   +0.313    0.000     fail    21 s
func, fast_1p32V_m40C       +6.521    0.000     -0.290    -162.877  fail    19 s
shift, fast_1p32V_m40C      +4.894    0.000     +0.100    0.000     pass    21 s
=========================== ========= ========= ========= ========= ======= ======

Every functional hold miss (820 at the slow corner, 830 at the fast one)
ends at an SRAM input, the worst at bank_10's data pins. The SDC's ideal
clock leaves out the 0.5 ns early bank clock that placement sets by hand,
so these misses are larger than the placement report gives. In shift mode
at the slow corner, all 170 setup misses are recovery checks from rst_n.
The worst ends at a falling-edge flop of port 1, where the 10 ns input
delay and about 10 ns of reset tree exceed the half cycle of 20 ns.

.. code-block:: text

   Startpoint: rst_n (input port clocked by clk)
   Endpoint: u_port1.memory[7][0]$_DFFE_NN0P_
             (recovery check against rising-edge clock clk')
   ...
                                       -0.895   slack (VIOLATED)

The worst setup path of the functional mode stays inside lane 0 (the NCO
frequency register, +0.965 ns). The paths across the lane boundaries have
at least +3.530 ns of setup and +0.555 ns of hold at the slow corner. The
bank table marks bank_00 as the farthest, with 30,261 um of request and
return nets by half-perimeter length. Utilization is 55.6% at the chip and
67.2% at the lane, as the flow's own placement reports give (56% and 67%).
The clock report says ideal for both levels and passes, in 7 to 11 s a run.

3. Trial on routed views
========================

The flow wrote routed views with clock trees during this work
(``scn_chip.v``, ``.def`` and ``.spef`` of 03:45, the lane's of 03:51). A
copy of them was timed as a trial of the scripts. The views were rewritten
again at 04:00, so these figures belong to no recorded run. The SPEF of
each level serves both corners.

=========================== ========= ========= ======= ======
Run                         Setup WNS Hold WNS  Verdict Time
=========================== ========= ========= ======= ======
func, slow_1p08V_125C       -0.349    +0.261    fail    52 s
shift, slow_1p08V_125C      -1.591    +0.309    fail    59 s
func, fast_1p32V_m40C       +3.985    +0.104    pass    54 s
shift, fast_1p32V_m40C      +4.832    +0.105    pass    58 s
=========================== ========= ========= ======= ======

Every driver of a loaded net was annotated. The four without parasitics
drive nothing (a spare clock leaf and the unused ``_08118_`` buffer in each
lane). At the slow corner, seven rx0 and rx1 capture flops miss setup by up
to 0.349 ns behind hold padding of up to 11 delay cells. In shift mode
spi_miso misses its 10 ns output budget by 1.591 ns. The extracted port
nets carry about 1.85 pF each, which costs 1.8 to 2.1 ns at the input
ports and should be checked against the pad model.

The bank table gives +0.104 ns as the least hold slack (bank_07 at the fast
corner) and +2.021 ns as the least return setup slack. Bank_07 is both the
farthest (44,676 um routed) and the worst bank. The clock report measures
the spread of register clock arrival against the skew of
``report_clock_skew``, as listed below for the slow corner in functional
mode.

=========================== ========== ========== ========== ==========
Clock and edge              Min ns     Max ns     Spread ns  Tool skew
=========================== ========== ========== ========== ==========
clk, rise (13,431 sinks)    4.546      6.560      1.479      2.427
rx0_dclk, fall (209)        4.559      6.919      1.798      2.801
rx1_dclk, fall (209)        4.636      5.380      0.182      2.153
spi_sclk, rise (82)         3.075      3.467      0.008      -1.382
=========================== ========== ========== ========== ==========

The clock report fails in all four runs. The 209 falling-edge flops of
port 1 hang on one net (``_003026_``), driven by an inverter that stands
below a leaf of the rx1_dclk tree, so no tree was built from it. The matching
inverter of port 0 heads a tree of its own. Utilization of the routed trial
is 56.4% at the chip and 70.9% at the lane, with fill counted apart. A
clock report took 62 to 74 s a run.

4. Checks seen to fail
======================

Each check was run once on a bad input with ``make -f scripts/timing.mk
timing-bad-inputs``, which passes only when all five runs fail.

============================================ =================================================
Bad input                                    Result
============================================ =================================================
Shift SDC with the period cut from 40 to     VERDICT FAIL, setup -5.106 ns (+4.894 at 40 ns),
20 ns, fast corner                           exit 1
Lane SPEF path to a file that does not exist VERDICT FAIL LANE_SPEF: no file ..., exit 1
Bank table without its fast report           BANK TABLE FAIL HOLD_REPORT: no file ..., exit 1
Bank table whose slow report times no        BANK TABLE FAIL ... times no request path for
request from the correlator to u_bank_03     u_bank_03 COR, exit 1
Clock report on the placed netlist with      VERDICT FAIL, clk net ``_000983_`` drives 8,595
CLOCK_TREE_BUILT=1                           sinks, exit 1
============================================ =================================================

5. Open points
==============

- The final per-corner SPEFs did not exist, so no sign-off figure is given
  here. The targets ``flat-timing``, ``bank-table`` and ``clock-report``
  are to be run again on the final views.
- The placed runs time the ideal clocks of the SDC without the 0.5 ns early
  bank clock of placement, so their hold figures at the SRAMs are
  pessimistic by that amount.
- ``report_clock_skew -clocks`` fails in this OpenSTA (it reads an unset
  variable), so the script reads the skew of every clock from one report.
- The utilization is read from the DEF and LEF text, because OpenROAD
  cannot link the lanes hierarchically in the same session (its ``-hier``
  link, marked as in development, found one lane of three and hung in a
  second trial). The cell and block area agrees with the flow's design
  area of the placed chip to within 0.01%.

6. Routed levels
================

The four sessions were run with ``make flat-timing`` on the routed views of
the frozen outline (run chip_final_3, commit 181e9c7), with the flow's own
extraction of each level, and again by CI on commit eb694c2. All passed.

================================ ============================ ============================
Mode and corner                  chip_final_3 (setup, hold)   CI, eb694c2 (setup, hold)
================================ ============================ ============================
func, slow_1p08V_125C            +1.681, +0.255 ns            +1.586, +0.117 ns
shift, slow_1p08V_125C           +3.697, +0.261 ns            +5.000, +0.117 ns
func, fast_1p32V_m40C            +3.995, +0.072 ns            +4.000, +0.077 ns
shift, fast_1p32V_m40C           +7.269, +0.072 ns            +7.799, +0.077 ns
================================ ============================ ============================

The bank table of chip_final_3, as ``make bank-table`` wrote it, is below.
Setup slack is taken at the slow corner and hold slack at the fast one, in
functional mode. Request paths end at the SRAM's address, data, mask and
enable pins, return paths start at its ``A_DOUT`` pins, and route lengths
are routed wire. ``u_bank_07`` is the farthest bank (42,256 um of request
and return nets) and ``u_bank_05`` the worst (hold +0.106 ns at its request
pins).

============ ========== ========== ========== ========== ============== ============== ============== ============== ================
Bank         Request    Request    Return     Return     Request        Request        Return         Return
             setup ns   hold ns    setup ns   hold ns    sum um         longest um     sum um         longest um     Note
============ ========== ========== ========== ========== ============== ============== ============== ============== ================
u_bank_00    +8.584     +0.200     +2.091     +2.765     34010          521            1391           26
u_bank_01    +7.623     +0.186     +2.094     +2.763     33627          502            1397           30
u_bank_02    +8.344     +0.146     +2.030     +2.789     28191          511            1391           27
u_bank_03    +8.397     +0.150     +2.074     +2.763     36431          552            1441           27
u_bank_04    +8.171     +0.237     +2.193     +2.705     39457          565            1452           31
u_bank_05    +8.713     +0.106     +1.993     +2.795     28482          517            1445           28             worst
u_bank_06    +7.902     +0.195     +2.095     +2.754     35838          522            1390           26
u_bank_07    +7.868     +0.240     +2.046     +2.769     40856          1382           1400           30             farthest
u_bank_08    +8.616     +0.176     +2.009     +2.779     37914          569            1397           27
u_bank_09    +8.039     +0.141     +2.023     +2.780     32891          475            1440           27
u_bank_10    +7.972     +0.193     +1.915     +2.839     36641          601            1450           31
u_bank_11    +8.078     +0.123     +2.053     +2.782     29088          452            1445           28
============ ========== ========== ========== ========== ============== ============== ============== ============== ================


7. Routed levels with the bond pads
===================================

The RTL change that put the bond pads into the pad wrappers
(runs/rtl_change_bond_pads.rst) gave a new netlist, and the chip was laid
out again on commit be6ba4f (run chip_final_4). The four sessions were run
with ``make flat-timing`` on its routed views, and CI's flow on a clean
checkout of the same commit wrote the same DEF and the same figures. All
passed.

================================ ============================
Mode and corner                  chip_final_4 (setup, hold)
================================ ============================
func, slow_1p08V_125C            +0.136, +0.142 ns
shift, slow_1p08V_125C           +2.542, +0.142 ns
func, fast_1p32V_m40C            +3.889, +0.050 ns
shift, fast_1p32V_m40C           +6.767, +0.050 ns
================================ ============================

The worst setup path is now a sample input, ``rx1_data[6]`` into
``u_port1.capture_i[6]``, which arrives 57.1 ns after the DCLK's falling
edge and is captured on its rising edge. Hold repair at the fast corner put
about 6 ns of delay cells into it, since the pin's hold budget is only its
5 ns minimum delay against a DCLK tree of about 3 ns, and at the slow corner
those cells leave 0.136 ns. The earlier layout had the same structure with
+1.681 ns. The margin depends on how many delay cells hold repair chooses,
which is the first thing to watch in a later layout.

The bank table of chip_final_4 is below. ``u_bank_06`` is the farthest bank
and ``u_bank_11`` the worst (hold +0.076 ns at its request pins).

============ ========== ========== ========== ========== ============== ============== ============== ============== ================
Bank         Request    Request    Return     Return     Request        Request        Return         Return
             setup ns   hold ns    setup ns   hold ns    sum um         longest um     sum um         longest um     Note
============ ========== ========== ========== ========== ============== ============== ============== ============== ================
u_bank_00    +8.592     +0.144     +2.016     +2.801     35728          489            1391           26
u_bank_01    +6.991     +0.188     +1.990     +2.820     32454          473            1396           30
u_bank_02    +8.422     +0.208     +2.064     +2.778     36163          528            1391           27
u_bank_03    +8.760     +0.203     +2.061     +2.780     37800          534            1440           27
u_bank_04    +8.394     +0.143     +2.023     +2.782     34029          576            1453           31
u_bank_05    +8.187     +0.117     +1.904     +2.838     28412          522            1445           28
u_bank_06    +8.595     +0.157     +2.007     +2.801     38008          570            1390           26             farthest
u_bank_07    +8.319     +0.077     +2.037     +2.749     37011          1074           1403           30
u_bank_08    +8.298     +0.253     +2.028     +2.775     37264          570            1395           27
u_bank_09    +8.121     +0.097     +2.042     +2.773     33954          515            1439           27
u_bank_10    +8.467     +0.169     +1.920     +2.839     35909          518            1456           31
u_bank_11    +8.203     +0.076     +2.056     +2.774     27737          542            1450           28             worst
============ ========== ========== ========== ========== ============== ============== ============== ============== ================

The clock report passes in all four runs. At the slow corner in functional
mode the 13,431 clk sinks arrive between 4.733 and 7.138 ns, with a spread
of 1.850 ns as the report measures it. The sinks of each DCLK edge and of
the SPI clock spread by 0.134 ns at most.


8. Layout of the opened floorplan
=================================

The routed levels of the working tree on top of commit ``f3c5d1a``, run
chip_final_5: the floorplan of runs/floorplan_3.rst, chains ordered by clock
branch, the balanced clock tree, the electrical stage, and hold repair ahead
of detailed routing that leaves the sample pins alone. All four runs pass.

======== ================= ============ ===========
Mode     Corner            Setup (ns)   Hold (ns)
======== ================= ============ ===========
func     slow_1p08V_125C   +0.489       +0.034
func     fast_1p32V_m40C   +3.881       +0.026
shift    slow_1p08V_125C   +0.679       +0.210
shift    fast_1p32V_m40C   +5.644       +0.026
======== ================= ============ ===========

The sample pins' worst slack in functional mode is listed below, rising and
falling DCLK edges together. Each DCLK side now stands in the rows under its
pads, and the hold repair of the earlier stages no longer pads the pins:
their inputs carried about 6 ns of delay cells at the slow corner, which
left rx1_data[6] +0.136 ns of setup (run chip_final_4). Now the least setup
slack is +1.318 ns (rx0_data[1]) and the least hold slack +2.507 ns. The
routed ECO still adds some delay to each pin, because its hold in shift
mode, against clk at the port registers, binds.

============== ========== ========== ========== ==========
Pin            Slow setup  Slow hold Fast setup  Fast hold
============== ========== ========== ========== ==========
rx0_frame          +3.903     +5.603     +6.120     +5.231
rx0_data[0]        +1.425     +2.531     +5.064     +3.903
rx0_data[1]        +1.318     +2.507     +5.031     +3.888
rx0_data[2]        +2.795     +2.599     +5.624     +3.949
rx0_data[3]        +2.927     +2.570     +5.709     +3.933
rx0_data[4]        +3.767     +2.853     +6.080     +4.068
rx0_data[5]        +3.924     +2.752     +6.121     +4.013
rx0_data[6]        +3.099     +3.092     +5.731     +4.236
rx0_data[7]        +3.748     +3.034     +6.053     +4.200
rx0_data[8]        +2.948     +3.658     +5.729     +4.457
rx0_data[9]        +3.944     +2.761     +6.129     +4.019
rx0_data[10]       +3.611     +2.997     +5.988     +4.151
rx0_data[11]       +4.003     +2.838     +6.180     +4.085
rx1_frame          +3.760     +5.790     +6.062     +5.311
rx1_data[0]        +3.465     +2.853     +5.917     +4.055
rx1_data[1]        +3.674     +3.102     +6.010     +4.200
rx1_data[2]        +3.980     +2.940     +6.108     +4.109
rx1_data[3]        +3.024     +3.203     +5.716     +4.231
rx1_data[4]        +3.487     +3.185     +5.960     +4.250
rx1_data[5]        +2.758     +3.770     +5.524     +4.462
rx1_data[6]        +2.890     +2.786     +5.692     +4.047
rx1_data[7]        +2.565     +3.846     +5.573     +4.518
rx1_data[8]        +2.724     +2.721     +5.636     +4.015
rx1_data[9]        +2.693     +3.090     +5.607     +4.163
rx1_data[10]       +2.472     +2.779     +5.535     +4.034
rx1_data[11]       +2.652     +2.749     +5.599     +4.019
============== ========== ========== ========== ==========

The bank table of this layout (``make bank-table``) is listed below.

============ ========== ========== ========== ========== ============== ============== ============== ============== ================
Bank         Request    Request    Return     Return     Request        Request        Return         Return
             setup ns   hold ns    setup ns   hold ns    sum um         longest um     sum um         longest um     Note
============ ========== ========== ========== ========== ============== ============== ============== ============== ================
u_bank_00    +8.677     +0.171     +1.583     +2.786     31887          936            1394           27
u_bank_01    +7.731     +0.157     +1.713     +2.798     32342          549            1395           29
u_bank_02    +8.553     +0.153     +1.591     +2.777     36528          547            1396           28
u_bank_03    +8.672     +0.155     +1.718     +2.805     37542          584            1443           27
u_bank_04    +8.370     +0.127     +1.539     +2.896     38068          612            1447           28
u_bank_05    +7.821     +0.155     +1.660     +2.795     37502          571            1442           27
u_bank_06    +7.312     +0.164     +1.669     +2.809     38693          614            1391           26
u_bank_07    +7.333     +0.121     +1.741     +2.849     39163          598            1395           28             farthest
u_bank_08    +8.321     +0.140     +1.680     +2.773     36387          655            1391           27
u_bank_09    +7.493     +0.050     +1.649     +2.844     33072          942            1441           27             worst
u_bank_10    +7.948     +0.089     +1.718     +2.830     33060          488            1445           31
u_bank_11    +8.530     +0.102     +1.414     +2.936     34913          539            1440           28
============ ========== ========== ========== ========== ============== ============== ============== ============== ================

The clock report passes in func mode at all three corners and in shift mode
at the typical and fast corners. In shift mode at the slow corner it fails:
the 450 falling-edge clk registers (the sample ports' FIFO words and the
SPI's falling-edge registers, in test mode) spread by 1.534 ns, against the
budget of 1.2 ns. In func mode at the
slow corner the 13,419 clk registers arrive between 5.068 and 6.186 ns,
mean 5.827 ns, a spread of 0.527 ns against 1.850 ns before.

9. Whole read path by bank
==========================

The release run of commit ``f48ed60`` wrote the bank table over the whole
read path with ``make bank-table`` (section 4 lists its bad input). Each
requester's request leg runs from its request register through the hub to
the bank request register and the SRAM pins, and each reader's return leg
from ``A_DOUT`` through the bank read register and the hub return register
to its data register. Setup is taken at the slow corner and hold at the
fast one, in functional mode, and lengths are the routed nets of each
stage's worst setup path. The summary by bank is copied below, and the
table by requester stays in ``build/timing/bank_table.rst``.

============ ========== ========== ========== ========== ========== ========== ========== ==================== ==========
Bank         Request    Request    Request    Return     Return     Return     Round      Worst requester
             setup ns   hold ns    um         setup ns   hold ns    um         trip um    and hub slack ns     Note
============ ========== ========== ========== ========== ========== ========== ========== ==================== ==========
u_bank_00    +4.769     +0.247     4932       +1.610     +0.167     5398       10329      COR hold +0.547
u_bank_01    +6.155     +0.233     4689       +1.572     +0.167     4468       8378       HST hold +0.304
u_bank_02    +5.930     +0.195     3864       +1.575     +0.167     5543       8755       HST hold +0.472
u_bank_03    +4.173     +0.223     5608       +1.676     +0.167     5422       10095      COR hold +0.570
u_bank_04    +5.746     +0.232     4697       +1.642     +0.167     4537       8213       COR hold +0.378
u_bank_05    +4.982     +0.243     5576       +1.678     +0.167     4896       10436      U1W hold +0.495
u_bank_06    +5.311     +0.225     5651       +1.654     +0.167     6085       11620      U1W hold +0.528      farthest
u_bank_07    +5.860     +0.124     4769       +1.604     +0.167     4776       9544       COR hold +0.407
u_bank_08    +5.655     +0.085     4177       +1.670     +0.167     4971       9148       U0R hold +0.538      worst
u_bank_09    +5.373     +0.166     5444       +1.572     +0.167     6121       10837      U1R hold +0.584
u_bank_10    +6.477     +0.115     4359       +1.537     +0.167     4193       8552       U1R hold +0.472
u_bank_11    +6.279     +0.158     4079       +1.580     +0.167     4822       8901       U0R hold +0.519
============ ========== ========== ========== ========== ========== ========== ========== ==================== ==========

Every leg passes. The return setup is the binding figure of every bank
(+1.537 to +1.678 ns, the SRAM's read time into the bank read register),
and the request hold the least (+0.085 ns at ``u_bank_08``, at its SRAM
inputs). ``u_bank_06`` is the farthest bank, 11,620 um from the host's
request register to the bank and back. The host's leg is the longest
because its return ends at the BIST's check register as well as at the
host's read data. The lengths count each stage's worst setup path, so a
hold path may run elsewhere.
