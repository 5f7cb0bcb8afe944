{
  "top": "scn_lane",
  "files": [
    "rtl/scn_pkg.sv",
    "rtl/scn_clock_gate.sv",
    "rtl/scn_nco_table.sv",
    "rtl/scn_nco.sv",
    "rtl/scn_mixer.sv",
    "rtl/scn_cic.sv",
    "rtl/scn_fir.sv",
    "rtl/scn_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 11.428,
      "target_ns": 11.428
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "scn_chip_tb",
    "files": [
      "rtl/scn_pkg.sv",
      "rtl/scn_sync.sv",
      "rtl/scn_reset_sync.sv",
      "rtl/scn_clock_mux.sv",
      "rtl/scn_reset_mux.sv",
      "rtl/scn_clock_gate.sv",
      "rtl/scn_scan_out_gate.sv",
      "rtl/scn_sram.sv",
      "rtl/scn_pad_in.sv",
      "rtl/scn_pad_out.sv",
      "rtl/scn_pad_supply.sv",
      "rtl/scn_sample_port.sv",
      "rtl/scn_bank.sv",
      "rtl/scn_crossbar.sv",
      "rtl/scn_bist.sv",
      "rtl/scn_sample_queue.sv",
      "rtl/scn_update_port.sv",
      "rtl/scn_job_control.sv",
      "rtl/scn_start_check.sv",
      "rtl/scn_accumulator.sv",
      "rtl/scn_sweep_control.sv",
      "rtl/scn_lag_bank.sv",
      "rtl/scn_divider.sv",
      "rtl/scn_angle.sv",
      "rtl/scn_gain_multiplier.sv",
      "rtl/scn_correlator.sv",
      "rtl/scn_spi_slave.sv",
      "rtl/scn_pps.sv",
      "rtl/scn_host_registers.sv",
      "rtl/scn_host.sv",
      "rtl/scn_chip.sv",
      "tb/scn_chip_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/top"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=registers",
      "+test=xstate",
      "+test=spi_timing",
      "+test=resets",
      "+test=fifo_reset",
      "+test=measure",
      "+test=stream_errors",
      "+test=bist",
      "+test=resets +seed=7 +verilator+rand+reset+2 +verilator+seed+7"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.g_lane[0].u_lane"
  },
  "spec": "doc/specification.rst",
  "model": "model/scn_model.py",
  "macros": [],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/scn_lane.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
