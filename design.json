{
  "top": "rebec_prs",
  "files": [
    "rtl/prs_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/prs_accumulator.sv",
    "rtl/prs_ahb_slave.sv",
    "rtl/prs_bank_engine.sv",
    "rtl/prs_bist_compare.sv",
    "rtl/prs_bist_ctrl.sv",
    "rtl/prs_buffer.sv",
    "rtl/prs_classifier.sv",
    "rtl/prs_context_prep.sv",
    "rtl/prs_contexts.sv",
    "rtl/prs_control.sv",
    "rtl/prs_core_reset.sv",
    "rtl/prs_datapath.sv",
    "rtl/prs_drain.sv",
    "rtl/prs_gold_jump.sv",
    "rtl/prs_input_stage.sv",
    "rtl/prs_lane.sv",
    "rtl/prs_lane_array.sv",
    "rtl/prs_passthrough.sv",
    "rtl/prs_regfile.sv",
    "rtl/prs_resource_state.sv",
    "rtl/prs_sequencer.sv",
    "rtl/prs_sincos.sv",
    "rtl/prs_table_port.sv",
    "rtl/rebec_prs.sv",
    "rtl/sram_128x64.sv",
    "rtl/sram_256x128.sv",
    "rtl/sync_cell.sv",
    "rtl/test_mux.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.6896,
      "target_ns": 0.6896
    },
    {
      "port": "fab_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ahb_hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "rebec_prs_tb",
    "files": [
      "models/fakeram_256x128.v",
      "models/fakeram7_128x64.v",
      "tb/prs_tb_pkg.sv",
      "tb/ahb_master.sv",
      "tb/rebec_prs_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=collisions",
      "+test=tdd",
      "+test=resets",
      "+test=bist",
      "+test=bist_fault +fault_macro=g_antenna[2] +fault_bank=g_bank[1] +fault_addr=77 +fault_bit=5",
      "+test=bist_every +fault_macro=u_macro +fault_addr=100 +fault_bit=37",
      "+test=errors",
      "+test=tables",
      "+test=map_stream",
      "+test=descriptors",
      "+test=queues"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/prs_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/rebec_prs.sdc"
    ]
  },
  "goal": {
    "figure": "lane_symbol_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
