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
    "top": "sgm_tb",
    "files": [
      "rtl/sgm_sync.sv",
      "rtl/sgm_reset_sync.sv",
      "rtl/sgm_slot_delay.sv",
      "rtl/sgm_handshake.sv",
      "rtl/sgm_ahb_slave.sv",
      "rtl/sgm_frame_control.sv",
      "rtl/sgm_census_front.sv",
      "rtl/sgm_min_exchange.sv",
      "rtl/sgm_winner.sv",
      "rtl/sgm_subpixel.sv",
      "rtl/sgm_median.sv",
      "rtl/sgm_output_fifo.sv",
      "rtl/sgm_top.sv",
      "tb/sgm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=wide",
      "+test=gaps",
      "+test=boundary",
      "+test=rst_core",
      "+test=rst_fabric",
      "+test=cdc_reset",
      "+test=settings_change",
      "+test=backpressure",
      "+test=penalties",
      "+test=sizes",
      "+test=ahb"
    ],
    "instance": "dut.u_slice0"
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
