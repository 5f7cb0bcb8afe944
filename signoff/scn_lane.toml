# ============================================================================
# scn_lane.toml
# Sign-off configuration of the carrier lane
# ============================================================================

include = "signoff/scn_lane.limits.toml"
design = "designs/scn_lane.json"

[files]
synth = "build/flow/scn_lane/synth.v"
def   = "build/flow/scn_lane/scn_lane.def"
gds   = "build/flow/scn_lane/scn_lane.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/scn_lane.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/scn_lane.shift.sdc"]

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# The lane is tested where it stands in the chip testbench, which holds the
# banks and the pad ring
[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"

# The pad wrappers hold the kit's bond pad, which has no model of its own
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
# Port budgets
# ----------------------------------------------------------------------------

# Every lane input and output is registered inside the lane, so a port path
# inside is one register and the pin's buffer. The top's route of up to
# 3.5 mm to the hub takes 60% of the period on each side (6.857 of
# 11.428 ns), and the lane keeps the other 40%.
[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.5, 6.857]
output_ns = [0.0, 6.857]
driver    = "sg13g2_buf_4"
load_ff   = 50.0

# Shift runs at 40 ns, and the top gives the chain ends 10 ns each side
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [2.0, 10.0]
output_ns = [0.0, 10.0]
driver    = "sg13g2_buf_4"
load_ff   = 50.0

# ----------------------------------------------------------------------------
# Scan and test
# ----------------------------------------------------------------------------

# The lane's clock gates open on scan_en, and it holds no other test logic
[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "kept on the lane's boundary with the scan ports; the clock gates are opened by scan_en"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in", "scan_out"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first placement"
