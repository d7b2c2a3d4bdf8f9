{
  "top": "cht",
  "files": [
    "rtl/cht_sync.sv",
    "rtl/cht_reset_sync.sv",
    "rtl/cht_clock_gate.sv",
    "rtl/cht_sram.sv",
    "rtl/cht_regs.sv",
    "rtl/cht_sequencer.sv",
    "rtl/cht_ingress.sv",
    "rtl/cht_golay_corr.sv",
    "rtl/cht_cordic.sv",
    "rtl/cht_phase.sv",
    "rtl/cht_bin_buffer.sv",
    "rtl/cht_state_banks.sv",
    "rtl/cht_recip.sv",
    "rtl/cht_rls_entry.sv",
    "rtl/cht_rls.sv",
    "rtl/cht.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.136,
      "target_ns": 1.136
    },
    {
      "port": "cfg_clk",
      "period_ns": 9.09,
      "target_ns": 9.09
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cht_tb",
    "files": [
      "tb/cht_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=ownership +seed=1 +random_stalls",
      "+test=phase_step +seed=2 +random_stalls",
      "+test=delays +seed=3 +random_stalls",
      "+test=core_reset",
      "+test=reset_in_stall",
      "+test=cfg_reset +seed=4",
      "+test=commit +seed=5",
      "+test=phase_error +seed=11",
      "+test=refusal +seed=20",
      "+test=saturation",
      "+test=lag_sweep"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cht_model.py",
  "macros": [
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "update_slot_product",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "The Design of a Vector-Radix 2DFFT Chip"
    ]
  }
}
