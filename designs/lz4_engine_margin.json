{
  "top": "lz4_engine",
  "files": [
    "build/margin/rtl/lz4_bank_arbiter.sv",
    "build/margin/rtl/lz4_compare.sv",
    "build/margin/rtl/lz4_crossbar.sv",
    "build/margin/rtl/lz4_dictionary.sv",
    "build/margin/rtl/lz4_extend.sv",
    "build/margin/rtl/lz4_hash.sv",
    "build/margin/rtl/lz4_history.sv",
    "build/margin/rtl/lz4_input.sv",
    "build/margin/rtl/lz4_match_select.sv",
    "build/margin/rtl/lz4_output.sv",
    "build/margin/rtl/lz4_packer.sv",
    "build/margin/rtl/lz4_reconcile.sv",
    "build/margin/rtl/lz4_tail.sv",
    "build/margin/rtl/cmp_clock_gate.sv",
    "build/margin/rtl/cmp_sram_128x64.sv",
    "build/margin/rtl/lz4_engine.sv"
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
      "build/margin/tb/lz4_tb_pkg.sv",
      "build/margin/tb/lz4_engine_tb.sv"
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
