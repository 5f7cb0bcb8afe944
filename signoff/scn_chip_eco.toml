# ============================================================================
# scn_chip_eco.toml
# Sign-off configuration of the chip after the ECO
# ============================================================================

include = "signoff/scn_chip.limits.toml"
design = "build/eco/design.json"

# The die is 20 mm2, and LVS extraction alone ran past the default time-out.
# With the decap of release 1.1, LVS alone took 80 minutes and 18.5 GB.
patience = 3

[files]
synth = "build/flow/scn_chip_eco/synth.v"
def   = "build/flow/scn_chip_eco/scn_chip.def"
gds   = "build/flow/scn_chip_eco/scn_chip.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/scn_chip.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/scn_chip.shift.sdc"]

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# The pad ring's cells are read with the kit's own views
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"]

[[macro]]
name = "scn_lane"
lef  = "build/flow/scn_lane/scn_lane.lef"
gds  = "build/flow/scn_lane/scn_lane.gds"
lib  = { slow = "build/flow/scn_lane/scn_lane_slow_1p08V_125C.lib", typical = "build/flow/scn_lane/scn_lane_typ_1p20V_25C.lib", fast = "build/flow/scn_lane/scn_lane_fast_1p32V_m40C.lib" }

# The kit has no Liberty or model of the bond pad, which is metal alone
[[macro]]
name  = "bondpad_70x70"
lef   = "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"
lib   = { slow = "views/bondpad_70x70.lib", typical = "views/bondpad_70x70.lib", fast = "views/bondpad_70x70.lib" }
model = ["views/bondpad_70x70.v"]

[[corner]]
name      = "slow_1p08V_125C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# ----------------------------------------------------------------------------
# Ports and macro pins
# ----------------------------------------------------------------------------

# The board drives every input pad through the equivalent of a drive-4 buffer
[[timing.port]]
name   = ["*"]
driver = "sg13g2_buf_4"

# The SRAM view gives DOUT a max_capacitance of 6.4e-14 in a library whose
# unit is the picofarad, which no cell's input meets (a slip of the unit in
# the kit's file). The pins are held to the SDC's limits instead.
[[timing.macro_pin]]
name   = ["u_bank_*.u_sram.u_macro/A_DOUT*"]
reason = "Liberty max_capacitance of 6.4e-14 pF on A_DOUT, below any cell's input"

# The output pads' own limits (0.7 to 2.6 pF, 1.2 ns) lie below the 10 pF
# board load, which their tables cover
[[timing.macro_pin]]
name   = ["u_pad_*.u_cell/pad"]
reason = "board load of 10 pF above the pad's Liberty limits, within its tables"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# The lanes' scan inputs, which the RTL ties low, carry the chains. The
# lane's own check shows that it reads scan_in only while scan_en is high.
# The bond pads of the scan outputs, which the RTL drives low, carry the
# chains' ends as the scan_out ports do.
[[inserted]]
hold   = { scan_en = 0, "g_lane*.u_lane/scan_in" = 0, "u_pad_east_*_scan_out*.u_bond/pad" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first placement"

# Lockup latches stand where a chain passes from one clock branch to another
[[allow]]
what   = "latch"
names  = ["lockup_*"]
reason = "scan lockup latches, transparent while the launching branch's clock is low"

# The RTL reader flattens the one-bit unpacked array lane_stage [8] with
# element 0 at the top bit, while synthesis names each flop by its element,
# so the same name stands for elements k and 7-k. Listing them keeps the
# check from pairing them by name, and it then pairs and proves them itself.
[[retimed]]
registers = ["u_accumulator.g_port[*].u_port.lane_stage"]
reason    = "the RTL reader numbers the one-bit elements of lane_stage from the other end, so pairing by name crosses them"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# In test mode every asynchronous reset comes from rst_n directly, past the
# reset synchronizers, so that one pin clears every chain before shifting
[[crossing]]
scheme = "other"
modes  = ["shift"]
from   = ["rst_n"]
reason = "test mode: rst_n drives every asynchronous reset directly"

# The SPI registers are reset by rst_n alone, since SCLK is quiet while the
# host holds the chip in reset and for a frame after it
[[crossing]]
scheme = "other"
modes  = ["func"]
from   = ["rst_n"]
to     = ["u_host.u_spi_slave.*"]
reason = "SPI registers reset by rst_n alone and released while SCLK is quiet"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
reason = "asserted asynchronously and released through a reset synchronizer in clk, rx0_dclk and rx1_dclk"

# In functional mode scan_en is low, and a lane reads its scan input only
# while scan_en is high
[[crossing]]
scheme = "other"
modes  = ["func"]
from   = ["lockup_*"]
to     = ["g_lane[*].u_lane.scan_in"]
reason = "scan path into a lane, unread while scan_en is low"

[[crossing]]
scheme = "synchroniser"
from   = ["gps_pps"]
reason = "outside pin, two-flop synchronizer u_pps.u_pps_sync"

[[crossing]]
scheme = "reset"
from   = ["u_clk_reset_sync.rst_n_out", "u_port*.soft_active"]
reason = "core reset and port soft reset into each DCLK reset synchronizer u_port*.u_dclk_reset"

# spi_cs_n is an asynchronous pin with one core period to both ends. Its
# frame reset is released unsynchronized, inside the host's CS setup and hold.
[[crossing]]
scheme = "other"
from   = ["spi_cs_n"]
to     = ["u_host.u_spi_slave.bit_count", "u_host.u_spi_slave.shift", "u_host.u_spi_slave.miso_shift", "u_host.u_spi_slave.write_frame"]
reason = "frame reset of the SPI bit counter, shift, MISO and write_frame registers, released 15 ns before the first rising SCLK edge and asserted 5 ns after the last"

[[crossing]]
scheme = "synchroniser"
from   = ["spi_cs_n"]
to     = ["u_host.u_pin_sync.meta*"]
reason = "frame select into clk, two-flop synchronizer u_host.u_pin_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["u_host.u_spi_slave.read_toggle"]
reason = "read request toggle from spi_sclk, synchronizer u_host.u_read_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["u_port*.write_gray", "u_port*.read_gray"]
reason = "Gray-coded FIFO pointers between clk and each DCLK"

[[crossing]]
scheme = "synchroniser"
from   = ["u_port*.u_dclk_reset.rst_n_out", "u_port*.dropped"]
reason = "DCLK reset and overflow status into clk, synchronizer u_status_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_port*.memory"]
reason = "FIFO words, read only behind the synchronized write pointer"

[[crossing]]
scheme = "other"
from   = ["u_host.u_spi_slave.handoff_address", "u_host.u_spi_slave.handoff_data", "u_host.u_spi_slave.write_toggle"]
to     = ["u_host.write_address", "u_host.write_data", "u_host.write_seen", "u_host.write_valid"]
reason = "write hand-off, taken on the synchronized rising edge of spi_cs_n, when SCLK has been quiet for more than one clk period"

[[crossing]]
scheme = "qualified"
from   = ["u_host.u_spi_slave.handoff_address"]
reason = "read hand-off, taken on the synchronized read toggle"

[[crossing]]
scheme = "other"
from   = ["u_host.read_hold"]
reason = "read value into spi_sclk, loaded during the dummy byte and stable from then until the MISO shift takes it"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# The workload run with both DCLKs at their signed-off period. The run at
# 46 ns loads the memory harder and gives the sweep time.
[power]
workload = "+test=workload +dclk_ns=130.2"

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------

# The ECO changes the metal layers alone. Its three refusal flags and the
# start check's BIST idle register are spare flops taken onto leaves of the
# core clock tree, so the tree gains them as sinks.
[frozen]
start  = "build/flow/scn_chip/scn_chip.def"
keep   = ["base_layers", "placement", "ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["spare_inner_06_flop_0", "spare_inner_06_flop_1", "spare_inner_08_flop_0", "spare_inner_08_flop_1"]
reason = "spare flops of the ECO on core clock leaves: the JOB_STATUS refusal flags of lanes 0 to 2 and the start check's BIST idle register"

# A metal-only change: no cell added, removed, moved or resized. The ECO
# stage reroutes the 80 nets whose pins it changed, and the router moves the
# wires of 38 neighbours to clear its first passes. eco_job_refused.rpt lists
# both and counts 118.
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 118
