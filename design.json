{
  "top": "cpt",
  "files": [
    "rtl/cpt.sv",
    "rtl/cpt_ahb_slave.sv",
    "rtl/cpt_cdc.sv",
    "rtl/cpt_clock_gate.sv",
    "rtl/cpt_code_sequencer.sv",
    "rtl/cpt_cordic.sv",
    "rtl/cpt_correlator.sv",
    "rtl/cpt_derotator.sv",
    "rtl/cpt_first_path.sv",
    "rtl/cpt_fragment_ctrl.sv",
    "rtl/cpt_lag_lane.sv",
    "rtl/cpt_phase_tracker.sv",
    "rtl/cpt_regs.sv",
    "rtl/cpt_reset_sync.sv",
    "rtl/cpt_result_port.sv",
    "rtl/cpt_sram_1r1w_128x64.sv",
    "rtl/cpt_sram_sp_128x64.sv",
    "rtl/cpt_sram_sp_256x64.sv",
    "rtl/cpt_symbol_accumulator.sv",
    "rtl/cpt_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.89,
      "target_ns": 0.89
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
      "sync": true
    }
  ],
  "bench": {
    "top": "cpt_tb",
    "files": [
      "tb/cpt_tb_pkg.sv",
      "tb/cpt_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +fast_case=four_in_five",
      "+test=short",
      "+test=long",
      "+test=boundary",
      "+test=records",
      "+test=backpressure",
      "+test=events",
      "+test=reset_core",
      "+test=reset_fabric",
      "+test=ahb_errors",
      "+test=abort",
      "+test=boundary +case=late_addition"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/cpt_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/cpt.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
