rtl/scn_pkg.sv
rtl/scn_clock_gate.sv
rtl/scn_sram.sv
rtl/scn_bank.sv
rtl/scn_crossbar.sv
rtl/scn_bist.sv
tests/unit/memory_requester.sv
tests/unit/memory_tb.sv
-DFUNCTIONAL
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_2048x64_c2_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
