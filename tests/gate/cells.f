-DFUNCTIONAL
${FLOW_HOME}/platforms/ihp-sg13g2/verilog/sg13g2_stdcell.v
${FLOW_HOME}/platforms/ihp-sg13g2/verilog/sg13g2_io.v
${FLOW_HOME}/platforms/ihp-sg13g2/verilog/RM_IHPSG13_1P_2048x64_c2_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
tests/gate/physical_cells.v
