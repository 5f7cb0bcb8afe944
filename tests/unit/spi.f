--timescale 1ns/1ps
-Wno-ZERODLY
-Wno-SPECIFYIGN
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
-v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
rtl/scn_pkg.sv
rtl/scn_clock_mux.sv
rtl/scn_sync.sv
rtl/scn_spi_slave.sv
rtl/scn_pps.sv
rtl/scn_host_registers.sv
rtl/scn_host.sv
tests/unit/spi_tb.sv
