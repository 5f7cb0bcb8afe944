--timescale 1ns/1ps
-Wno-ZERODLY
rtl/scn_pkg.sv
rtl/scn_sync.sv
rtl/scn_spi_slave.sv
rtl/scn_pps.sv
rtl/scn_host_registers.sv
rtl/scn_host.sv
tests/unit/spi_tb.sv
