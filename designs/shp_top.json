{
  "top": "shp_top",
  "files": [
    "rtl/shp_pkg.sv",
    "rtl/shp_clock_gate.sv",
    "rtl/shp_sram_sp_256x128.sv",
    "rtl/shp_sram_tp_128x64.sv",
    "rtl/shp_prefix_add.sv",
    "rtl/shp_booth_mul.sv",
    "rtl/shp_tag_unit.sv",
    "rtl/shp_wheel.sv",
    "rtl/shp_bank_intake.sv",
    "rtl/shp_bank_ctrl.sv",
    "rtl/shp_candidate.sv",
    "rtl/shp_bank.sv",
    "rtl/shp_outstanding.sv",
    "rtl/shp_departure_queue.sv",
    "rtl/shp_selector.sv",
    "rtl/shp_sync_2ff.sv",
    "rtl/shp_reset_ctrl.sv",
    "rtl/shp_qm_if.sv",
    "rtl/shp_crossbar.sv",
    "rtl/shp_event_queue.sv",
    "rtl/shp_reg_frontend.sv",
    "rtl/shp_reg_block.sv",
    "rtl/shp_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "reg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "shp_tb",
    "files": [
      "tb/shp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=backpressure",
      "+test=commit_loop",
      "+test=events",
      "+test=jumps",
      "+test=registers",
      "+test=resets",
      "+test=wheels",
      "+test=wide",
      "+test=workload",
      "+test=held_phases",
      "+test=bucket_carries",
      "+test=race_phases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/shp_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64",
    "shp_bank",
    "shp_selector"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/shp_top/config.mk",
    "sdc": [
      "constraints/shp_top_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
