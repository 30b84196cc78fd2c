{
  "top": "gulch_idb",
  "files": [
    "rtl/common/gulch_pkg.sv",
    "rtl/common/reset_bypass.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sram_buffer.sv",
    "rtl/common/sram_table.sv",
    "rtl/common/sync_2ff.sv",
    "rtl/bank/bank_arbiter.sv",
    "rtl/bank/bank_credit.sv",
    "rtl/bank/bank_reader.sv",
    "rtl/bank/bank_writer.sv",
    "rtl/bank/crossing_bank.sv",
    "rtl/bank/pointer_sync.sv",
    "rtl/top/credit_aggregate.sv",
    "rtl/top/credit_return.sv",
    "rtl/top/domain_side.sv",
    "rtl/top/egress.sv",
    "rtl/top/gulch_idb.sv",
    "rtl/top/ingress.sv",
    "rtl/top/path_table.sv",
    "rtl/top/register_access.sv",
    "rtl/top/register_fifo.sv",
    "rtl/top/reset_control.sv",
    "rtl/top/ring_node.sv",
    "rtl/top/shift_fifo.sv",
    "rtl/top/time_offset.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_a",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "clk_b",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_cfg",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_a_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_b_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gulch_idb_tb",
    "files": [
      "tb/gulch_tb_pkg.sv",
      "tb/axis_source.sv",
      "tb/axis_sink.sv",
      "tb/credit_monitor.sv",
      "tb/reset_monitor.sv",
      "tb/gulch_idb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=reset_a",
      "+test=reset_b",
      "+test=reset_cfg",
      "+test=single_beat",
      "+test=regions",
      "+test=timesync",
      "+test=drops",
      "+test=reconfig",
      "+test=ring",
      "+test=fairness",
      "+test=flush"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/gulch_tb_pkg.sv",
  "macros": [
    {
      "name": "fakeram7_2048x39",
      "model": "macros/fakeram7_2048x39.v"
    },
    {
      "name": "sram_2clk_128x64",
      "model": "macros/sram_2clk_128x64.v"
    },
    {
      "name": "crossing_bank"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/gulch_idb.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ab_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
