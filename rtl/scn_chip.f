rtl/scn_pkg.sv
rtl/scn_sync.sv
rtl/scn_reset_sync.sv
rtl/scn_clock_mux.sv
rtl/scn_reset_mux.sv
rtl/scn_clock_gate.sv
rtl/scn_scan_out_gate.sv
rtl/scn_sram.sv
rtl/scn_pad_in.sv
rtl/scn_pad_out.sv
rtl/scn_pad_supply.sv
rtl/scn_sample_port.sv
rtl/scn_nco_table.sv
rtl/scn_nco.sv
rtl/scn_mixer.sv
rtl/scn_cic.sv
rtl/scn_fir.sv
rtl/scn_lane.sv
rtl/scn_bank.sv
rtl/scn_crossbar.sv
rtl/scn_bist.sv
rtl/scn_sample_queue.sv
rtl/scn_update_port.sv
rtl/scn_job_control.sv
rtl/scn_start_check.sv
rtl/scn_accumulator.sv
rtl/scn_sweep_control.sv
rtl/scn_lag_bank.sv
rtl/scn_divider.sv
rtl/scn_angle.sv
rtl/scn_gain_multiplier.sv
rtl/scn_correlator.sv
rtl/scn_spi_slave.sv
rtl/scn_pps.sv
rtl/scn_host_registers.sv
rtl/scn_host.sv
rtl/scn_chip.sv
