{
  "top": "scn_chip",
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
    "rtl/scn_nco_table.sv",
    "rtl/scn_nco.sv",
    "rtl/scn_mixer.sv",
    "rtl/scn_cic.sv",
    "rtl/scn_fir.sv",
    "rtl/scn_lane.sv",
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
    "rtl/scn_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 11.428,
      "target_ns": 11.428
    },
    {
      "port": "rx0_dclk",
      "period_ns": 130.2,
      "target_ns": 130.2
    },
    {
      "port": "rx1_dclk",
      "period_ns": 130.2,
      "target_ns": 130.2
    },
    {
      "port": "spi_sclk",
      "period_ns": 50.0,
      "target_ns": 50.0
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
      "tb/scn_chip_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/top"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=workload +dclk_ns=130.2",
      "+test=registers",
      "+test=xstate",
      "+test=spi_timing",
      "+test=resets",
      "+test=fifo_reset",
      "+test=measure",
      "+test=stream_errors",
      "+test=bist",
      "+test=refusals",
      "+test=resets +seed=7 +verilator+rand+reset+2 +verilator+seed+7"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/scn_model.py",
  "macros": [
    "RM_IHPSG13_1P_2048x64_c2_bm_bist",
    "bondpad_70x70",
    "scn_lane"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/scn_chip.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sweep_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
