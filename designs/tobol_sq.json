{
  "top": "tobol_sq",
  "files": [
    "rtl/sq_pkg.sv",
    "rtl/sq_bank.sv",
    "rtl/sq_bank_array.sv",
    "rtl/sq_bank_entries.sv",
    "rtl/sq_bank_filter.sv",
    "rtl/sq_bank_read.sv",
    "rtl/sq_bank_search.sv",
    "rtl/sq_clock_gate.sv",
    "rtl/sq_drain.sv",
    "rtl/sq_input_fifo.sv",
    "rtl/sq_merge.sv",
    "rtl/sq_overflow.sv",
    "rtl/sq_overflow_search.sv",
    "rtl/sq_regfile.sv",
    "rtl/sq_regs.sv",
    "rtl/sq_regs_bus.sv",
    "rtl/sq_regs_core.sv",
    "rtl/sq_regs_held_flop.sv",
    "rtl/sq_reset_sync.sv",
    "rtl/sq_steer.sv",
    "rtl/sq_sync.sv",
    "rtl/tobol_sq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "hclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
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
    "top": "tobol_sq_tb",
    "files": [
      "tb/sq_ref_model.sv",
      "tb/tobol_sq_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=flush +seed=3",
      "+test=order +seed=4",
      "+test=visibility +seed=5",
      "+test=parity +seed=6",
      "+test=reset_traffic +seed=7",
      "+test=reset_min +start=both +seed=8 +verilator+rand+reset+2 +verilator+seed+8",
      "+test=reset_min +start=core +seed=9 +verilator+rand+reset+2 +verilator+seed+9",
      "+test=reset_min +start=hclk +seed=10 +verilator+rand+reset+2 +verilator+seed+10",
      "+test=bad_commits +seed=11"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/sq_ref_model.sv",
  "macros": [
    "fakeregfile_32x46",
    "sq_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tobol_sq/config.mk",
    "sdc": [
      "constraints/tobol_sq_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
