{
  "top": "lz4_engine",
  "files": [
    "rtl/lz4_bank_arbiter.sv",
    "rtl/lz4_compare.sv",
    "rtl/lz4_crossbar.sv",
    "rtl/lz4_dictionary.sv",
    "rtl/lz4_extend.sv",
    "rtl/lz4_hash.sv",
    "rtl/lz4_history.sv",
    "rtl/lz4_input.sv",
    "rtl/lz4_match_select.sv",
    "rtl/lz4_output.sv",
    "rtl/lz4_packer.sv",
    "rtl/lz4_reconcile.sv",
    "rtl/lz4_tail.sv",
    "rtl/cmp_clock_gate.sv",
    "rtl/cmp_sram_128x64.sv",
    "rtl/lz4_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8,
      "target_ns": 0.8
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "lz4_engine_tb",
    "files": [
      "tb/lz4_tb_pkg.sv",
      "tb/lz4_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=smoke",
      "+test=tags",
      "+test=random",
      "+test=deep",
      "+test=zeros",
      "+test=margin",
      "+test=reset",
      "+test=stalls",
      "+test=extension",
      "+test=lanes",
      "+test=drain_limit"
    ]
  },
  "spec": "doc/compression.rst",
  "model": "model/lz4_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/lz4_engine.func.sdc"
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
