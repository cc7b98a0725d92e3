{
  "top": "hint_mapper",
  "files": [
    "rtl/hmp_pkg.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/field_sram.sv",
    "rtl/node_sram.sv",
    "rtl/axi_regs.sv",
    "rtl/core_ctrl.sv",
    "rtl/ingest.sv",
    "rtl/field_column.sv",
    "rtl/field_store.sv",
    "rtl/regrid_lane.sv",
    "rtl/regrid_sched.sv",
    "rtl/aggregator.sv",
    "rtl/walker.sv",
    "rtl/prior_divider.sv",
    "rtl/prior.sv",
    "rtl/hint_out.sv",
    "rtl/hint_mapper.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "s_axi_aclk",
      "period_ns": 1.886,
      "target_ns": 1.886
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "s_axi_aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hint_mapper_tb",
    "files": [
      "tb/hint_mapper_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls",
      "+test=scales,edges,superblocks,race",
      "+test=avc,avc_4096,picture_ends_16,picture_ends_32",
      "+test=registers",
      "+test=thresholds",
      "+test=resets",
      "+test=reset_phases",
      "+test=geometry",
      "+test=sop_geometry,sop_stalls,sop_commit,sop_skid",
      "+test=bus_reset_read,core_reset_hint",
      "+test=avc_1080"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/hmp_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "ctu_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
