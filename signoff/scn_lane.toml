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
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in", "scan_out"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first placement"
