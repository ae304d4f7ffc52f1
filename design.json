{
  "top": "rsu_top",
  "files": [
    "rtl/rsu_clock_gate.sv",
    "rtl/rsu_sync.sv",
    "rtl/rsu_reset_sync.sv",
    "rtl/rsu_bank_ram.sv",
    "rtl/rsu_stage_ram.sv",
    "rtl/rsu_table_ram.sv",
    "rtl/rsu_fp32_add.sv",
    "rtl/rsu_bf16_round.sv",
    "rtl/rsu_input_queue.sv",
    "rtl/rsu_issue.sv",
    "rtl/rsu_write_queue.sv",
    "rtl/rsu_release_fifo.sv",
    "rtl/rsu_slice.sv",
    "rtl/rsu_wb_ingress.sv",
    "rtl/rsu_peer_ingress.sv",
    "rtl/rsu_peer_stage.sv",
    "rtl/rsu_sequencer.sv",
    "rtl/rsu_crossbar.sv",
    "rtl/rsu_release_merge.sv",
    "rtl/rsu_reg_block.sv",
    "rtl/rsu_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_reg",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rsu_tb",
    "files": [
      "tb/rsu_fp_pkg.sv",
      "tb/rsu_tb_pkg.sv",
      "tb/rsu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=order +seed=1",
      "+test=schedule",
      "+test=special",
      "+test=sizes",
      "+test=backpressure",
      "+test=stall_rule",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=reset_min +seed=3",
      "+test=workload +order=local_first",
      "+test=workload +order=peer_first",
      "+test=random +seed=7"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rsu_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_256x32",
    "fakeram_256x64",
    "rsu_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rsu_top/config.mk",
    "sdc": [
      "constraints/rsu_top.func.sdc",
      "constraints/rsu_top.shift.sdc"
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
