{
  "top": "psu",
  "files": [
    "rtl/psu_align.sv",
    "rtl/psu_ant.sv",
    "rtl/psu_booth16.sv",
    "rtl/psu_bstore.sv",
    "rtl/psu_cmac.sv",
    "rtl/psu_compress42.sv",
    "rtl/psu_cordic.sv",
    "rtl/psu_cordic_gain.sv",
    "rtl/psu_ctb.sv",
    "rtl/psu_icg.sv",
    "rtl/psu_in.sv",
    "rtl/psu_interp.sv",
    "rtl/psu_lane.sv",
    "rtl/psu_log2.sv",
    "rtl/psu_log2_table.sv",
    "rtl/psu_mbist.sv",
    "rtl/psu_qr.sv",
    "rtl/psu_rst_sync.sv",
    "rtl/psu_sel.sv",
    "rtl/psu_seq.sv",
    "rtl/psu_sram.sv",
    "rtl/psu_sync.sv",
    "rtl/psu_tap.sv",
    "rtl/psu_umul.sv",
    "rtl/psu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8138,
      "target_ns": 0.8138
    },
    {
      "port": "tck",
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
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "psu_tb",
    "files": [
      "tb/psu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 5,
    "plusargs": [
      "+test=workload",
      "+test=ordering",
      "+test=ordering +seed=2",
      "+test=malformed",
      "+test=backpressure",
      "+test=backpressure +seed=2",
      "+test=edges",
      "+test=reset",
      "+test=reset +seed=2",
      "+test=tap",
      "+test=mbist +fakeram_fault=16",
      "+test=mbist_traffic"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/psu_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ue_cycles",
    "claimed": 12288
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
