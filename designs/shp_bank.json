{
  "top": "shp_bank",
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
    "rtl/shp_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "shp_tb",
    "files": [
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
      "rtl/shp_top.sv",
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
      "+test=workload",
      "+test=wrap",
      "+test=held_phases",
      "+test=bucket_carries",
      "+test=bank_edges"
    ],
    "instance": "dut.u_bank0"
  },
  "spec": "doc/specification.rst",
  "model": "model/shp_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/shp_bank/config.mk",
    "sdc": [
      "constraints/shp_bank_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
