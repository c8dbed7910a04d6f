{
  "top": "kanyemba_cfu",
  "files": [
    "rtl/cfu_clock_gate.v",
    "rtl/cfu_copy_row.v",
    "rtl/cfu_csr_port.v",
    "rtl/cfu_csr_registers.v",
    "rtl/cfu_dispatch_output.v",
    "rtl/cfu_group_input.v",
    "rtl/cfu_known_table.v",
    "rtl/cfu_level_stage.v",
    "rtl/cfu_lookup.v",
    "rtl/cfu_pick_select.v",
    "rtl/cfu_prefix_adder.v",
    "rtl/cfu_recovery.v",
    "rtl/cfu_rename_alu.v",
    "rtl/cfu_reset_distribution.v",
    "rtl/cfu_reset_sync.v",
    "rtl/cfu_retire_bit.v",
    "rtl/cfu_retire_group.v",
    "rtl/cfu_retire_table.v",
    "rtl/cfu_sync.v",
    "rtl/cfu_tile.v",
    "rtl/cfu_writer_map.v",
    "rtl/kanyemba_cfu.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "cfg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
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
    "top": "kanyemba_cfu_tb",
    "files": [
      "tb/kanyemba_cfu_tb.sv"
    ],
    "inc": [
      "."
    ],
    "data": [
      "model/cfu_model.sv"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=distance",
      "+test=function",
      "+test=enable",
      "+test=counters",
      "+test=recovery",
      "+test=reset",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=sweep",
      "+test=testmode",
      "+test=lanes"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/cfu_model.sv",
  "macros": [
    "cfu_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/kanyemba_cfu/config.mk",
    "sdc": [
      "constraints/kanyemba_cfu_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_groups_per_cycle",
    "claimed": 1.0
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Continuous Optimization, Sections 3.1, 6.1 and 6.4"
    ]
  }
}
