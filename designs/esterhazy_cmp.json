{
  "top": "esterhazy_cmp",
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
    "rtl/lz4_engine.sv",
    "rtl/cmp_cdc.sv",
    "rtl/cmp_clock_gate.sv",
    "rtl/cmp_counters.sv",
    "rtl/cmp_dispatcher.sv",
    "rtl/cmp_ingress.sv",
    "rtl/cmp_level_ctrl.sv",
    "rtl/cmp_link_fifo.sv",
    "rtl/cmp_output_slice.sv",
    "rtl/cmp_regs.sv",
    "rtl/cmp_reset_sync.sv",
    "rtl/cmp_sequencer.sv",
    "rtl/cmp_sram_128x64.sv",
    "rtl/cmp_sync.sv",
    "rtl/esterhazy_cmp.sv"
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
      "tb/lz4_tb_pkg.sv",
      "tb/cmp_tb_pkg.sv",
      "tb/esterhazy_cmp_tb.sv"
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
      "+test=timing"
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
