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
    "top": "mbf_tile_tb",
    "files": [
      "tb/mbf_tb_pkg.sv",
      "tb/mbf_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/tile"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=delays",
      "+test=fullscale",
      "+test=resets",
      "+test=pulser",
      "+test=zones"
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
