rtl/scn_pkg.sv
rtl/scn_sweep_control.sv
rtl/scn_lag_bank.sv
rtl/scn_divider.sv
rtl/scn_angle.sv
rtl/scn_gain_multiplier.sv
rtl/scn_correlator.sv
tests/unit/correlator_tb.sv
