{
  "top": "vryheid_mbf",
  "files": [
    "build/eco/src/rtl/mbf_pkg.sv",
    "build/eco/src/rtl/lib/mbf_sync.sv",
    "build/eco/src/rtl/lib/mbf_sram_1024x64.sv",
    "build/eco/src/rtl/lib/mbf_sram_256x32.sv",
    "build/eco/src/rtl/tile/mbf_element.sv",
    "build/eco/src/rtl/tile/mbf_interpolator.sv",
    "build/eco/src/rtl/tile/mbf_tile.sv",
    "build/eco/src/rtl/top/mbf_apb_slave.sv",
    "build/eco/src/rtl/top/mbf_output.sv",
    "build/eco/src/rtl/top/mbf_profile.sv",
    "build/eco/src/rtl/top/mbf_registers.sv",
    "build/eco/src/rtl/top/mbf_reset_sync.sv",
    "build/eco/src/rtl/top/mbf_sequencer.sv",
    "build/eco/src/rtl/top/mbf_station.sv",
    "build/eco/src/rtl/top/mbf_strobe_tracker.sv",
    "build/eco/src/rtl/top/vryheid_mbf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 9.708,
      "target_ns": 9.708
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vryheid_mbf_tb",
    "files": [
      "build/eco/src/tb/mbf_tb_pkg.sv",
      "build/eco/src/tb/mbf_passthrough_monitor.sv",
      "build/eco/src/tb/mbf_pulse_monitor.sv",
      "build/eco/src/tb/vryheid_mbf_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=delays",
      "+test=fullscale",
      "+test=apb",
      "+test=resets",
      "+test=strobes",
      "+test=trigger",
      "+test=groupdone"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/model/mbf_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "mbf_tile"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "build/eco/src/flow/vryheid_mbf/config.mk",
    "sdc": [
      "build/eco/src/constraints/vryheid_mbf/func.sdc"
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
