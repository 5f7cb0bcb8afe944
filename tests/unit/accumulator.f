rtl/scn_pkg.sv
rtl/scn_sample_queue.sv
rtl/scn_update_port.sv
rtl/scn_job_control.sv
rtl/scn_start_check.sv
rtl/scn_accumulator.sv
tests/unit/accumulator_memory.sv
tests/unit/accumulator_tb.sv
