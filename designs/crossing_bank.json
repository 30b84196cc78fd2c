{
  "top": "crossing_bank",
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
    "rtl/bank/pointer_sync.sv"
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
    }
  ],
  "reset": {
    "port": "a_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "b_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "gulch_idb_tb",
    "instance": "dut.u_bank0",
    "files": [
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
      "rtl/top/time_offset.sv",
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
      "name": "sram_2clk_128x64",
      "model": "macros/sram_2clk_128x64.v"
    },
    {
      "name": "fakeram7_2048x39",
      "model": "macros/fakeram7_2048x39.v"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/bank/config.mk",
    "sdc": [
      "constraints/crossing_bank.func.sdc"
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
