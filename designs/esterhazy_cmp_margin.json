{
  "top": "esterhazy_cmp",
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
    "build/margin/rtl/lz4_engine.sv",
    "build/margin/rtl/cmp_cdc.sv",
    "build/margin/rtl/cmp_clock_gate.sv",
    "build/margin/rtl/cmp_counters.sv",
    "build/margin/rtl/cmp_dispatcher.sv",
    "build/margin/rtl/cmp_ingress.sv",
    "build/margin/rtl/cmp_level_ctrl.sv",
    "build/margin/rtl/cmp_link_fifo.sv",
    "build/margin/rtl/cmp_output_slice.sv",
    "build/margin/rtl/cmp_regs.sv",
    "build/margin/rtl/cmp_reset_sync.sv",
    "build/margin/rtl/cmp_sequencer.sv",
    "build/margin/rtl/cmp_sram_128x64.sv",
    "build/margin/rtl/cmp_sync.sv",
    "build/margin/rtl/esterhazy_cmp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "esterhazy_cmp_tb",
    "files": [
      "build/margin/tb/lz4_tb_pkg.sv",
      "build/margin/tb/cmp_tb_pkg.sv",
      "build/margin/tb/esterhazy_cmp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=deepslot",
      "+test=tready",
      "+test=core_reset",
      "+test=ahb_reset",
      "+test=short",
      "+test=regs",
      "+test=levels",
      "+test=timing",
      "+test=margin"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/lz4_model.py",
  "macros": [
    "lz4_engine",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/esterhazy_cmp.func.sdc"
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
