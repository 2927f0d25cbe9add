{
  "top": "sgm_slice",
  "files": [
    "rtl/sgm_pkg.sv",
    "rtl/sgm_sram_2p.sv",
    "rtl/sgm_clock_gate.sv",
    "rtl/sgm_slice_min_tree.sv",
    "rtl/sgm_min_select.sv",
    "rtl/sgm_lane.sv",
    "rtl/sgm_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "sgm_slice_tb",
    "files": [
      "tb/sgm_slice_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=frames",
      "+test=frames_gaps",
      "+test=gaps",
      "+test=penalties",
      "+test=wide",
      "+test=low_end",
      "+test=high_end",
      "+test=window"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/sgm_model.py",
  "macros": [
    "RM_IHPSG13_2P_1024x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/sgm_slice/setup.tcl",
    "sdc": [
      "constraints/sgm_slice_func.sdc"
    ]
  },
  "goal": {
    "figure": "logic_cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
