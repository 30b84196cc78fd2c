{
  "top": "gulch_idb",
  "files": [
    "build/eco1/src/rtl/common/gulch_pkg.sv",
    "build/eco1/src/rtl/common/reset_bypass.sv",
    "build/eco1/src/rtl/common/reset_sync.sv",
    "build/eco1/src/rtl/common/sram_buffer.sv",
    "build/eco1/src/rtl/common/sram_table.sv",
    "build/eco1/src/rtl/common/sync_2ff.sv",
    "build/eco1/src/rtl/bank/bank_arbiter.sv",
    "build/eco1/src/rtl/bank/bank_credit.sv",
    "build/eco1/src/rtl/bank/bank_reader.sv",
    "build/eco1/src/rtl/bank/bank_writer.sv",
    "build/eco1/src/rtl/bank/crossing_bank.sv",
    "build/eco1/src/rtl/bank/pointer_sync.sv",
    "build/eco1/src/rtl/top/credit_aggregate.sv",
    "build/eco1/src/rtl/top/credit_return.sv",
    "build/eco1/src/rtl/top/domain_side.sv",
    "build/eco1/src/rtl/top/egress.sv",
    "build/eco1/src/rtl/top/gulch_idb.sv",
    "build/eco1/src/rtl/top/ingress.sv",
    "build/eco1/src/rtl/top/path_table.sv",
    "build/eco1/src/rtl/top/register_access.sv",
    "build/eco1/src/rtl/top/register_fifo.sv",
    "build/eco1/src/rtl/top/reset_control.sv",
    "build/eco1/src/rtl/top/ring_node.sv",
    "build/eco1/src/rtl/top/shift_fifo.sv",
    "build/eco1/src/rtl/top/time_offset.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_a",
      "period_ns": 0.909,
      "target_ns": 0.909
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
      "build/eco1/src/tb/gulch_tb_pkg.sv",
      "build/eco1/src/tb/axis_source.sv",
      "build/eco1/src/tb/axis_sink.sv",
      "build/eco1/src/tb/credit_monitor.sv",
      "build/eco1/src/tb/reset_monitor.sv",
      "build/eco1/src/tb/gulch_idb_tb.sv"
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
  "model": "build/eco1/src/tb/gulch_tb_pkg.sv",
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
