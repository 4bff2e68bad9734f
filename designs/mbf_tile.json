{
  "top": "mbf_tile",
  "files": [
    "rtl/mbf_pkg.sv",
    "rtl/lib/mbf_sram_1024x64.sv",
    "rtl/tile/mbf_element.sv",
    "rtl/tile/mbf_interpolator.sv",
    "rtl/tile/mbf_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 9.708,
      "target_ns": 9.708
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "vryheid_mbf_tb",
    "files": [
      "rtl/lib/mbf_sync.sv",
      "rtl/lib/mbf_sram_256x32.sv",
      "rtl/top/mbf_apb_slave.sv",
      "rtl/top/mbf_output.sv",
      "rtl/top/mbf_profile.sv",
      "rtl/top/mbf_registers.sv",
      "rtl/top/mbf_reset_sync.sv",
      "rtl/top/mbf_sequencer.sv",
      "rtl/top/mbf_station.sv",
      "rtl/top/mbf_strobe_tracker.sv",
      "rtl/top/vryheid_mbf.sv",
      "tb/mbf_tb_pkg.sv",
      "tb/mbf_passthrough_monitor.sv",
      "tb/mbf_pulse_monitor.sv",
      "tb/vryheid_mbf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_tile0",
    "plusargs": [
      "+test=workload",
      "+test=delays",
      "+test=fullscale",
      "+test=apb",
      "+test=resets",
      "+test=strobes",
      "+test=trigger"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mbf_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/mbf_tile/config.mk",
    "sdc": [
      "constraints/mbf_tile/func.sdc"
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
