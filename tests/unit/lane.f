--timescale 1ps/1ps
-Wno-SPECIFYIGN
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
-v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
rtl/scn_clock_gate.sv
rtl/scn_nco_table.sv
rtl/scn_nco.sv
rtl/scn_mixer.sv
rtl/scn_cic.sv
rtl/scn_fir.sv
rtl/scn_lane.sv
tests/unit/lane_tb.sv
