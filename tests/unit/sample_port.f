--timescale 1ps/1ps
-Wno-SPECIFYIGN
-Wno-ZERODLY
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
-v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
rtl/scn_clock_mux.sv
rtl/scn_reset_mux.sv
rtl/scn_sync.sv
rtl/scn_reset_sync.sv
rtl/scn_sample_port.sv
tests/unit/sample_port_tb.sv
