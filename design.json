{
  "top": "wqe_cache",
  "files": [
    "rtl/wqe_pkg.sv",
    "rtl/wqe_ahb_bridge.sv",
    "rtl/wqe_ahb_slave.sv",
    "rtl/wqe_bank.sv",
    "rtl/wqe_bank_data.sv",
    "rtl/wqe_bank_lookup.sv",
    "rtl/wqe_bank_reserve.sv",
    "rtl/wqe_bank_state.sv",
    "rtl/wqe_cache.sv",
    "rtl/wqe_clock_gate.sv",
    "rtl/wqe_consume_front.sv",
    "rtl/wqe_cpl_fifo.sv",
    "rtl/wqe_cpl_steer.sv",
    "rtl/wqe_doorbell_queue.sv",
    "rtl/wqe_east_ports.sv",
    "rtl/wqe_fetch.sv",
    "rtl/wqe_flush.sv",
    "rtl/wqe_issue.sv",
    "rtl/wqe_merge.sv",
    "rtl/wqe_ptr_table.sv",
    "rtl/wqe_queue_cfg.sv",
    "rtl/wqe_queue_flags.sv",
    "rtl/wqe_ready_sched.sv",
    "rtl/wqe_regs.sv",
    "rtl/wqe_reset_sync.sv",
    "rtl/wqe_sram_256x128.sv",
    "rtl/wqe_sram_64x28.sv",
    "rtl/wqe_sync.sv",
    "rtl/wqe_trackers.sv",
    "rtl/wqe_west_ports.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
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
    "top": "wqe_tb",
    "files": [
      "model/fakeram_256x128.v",
      "model/fakeram7_64x28.v",
      "model/wqe_ref.sv",
      "tb/wqe_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=one_line",
      "+test=stream,cancel",
      "+test=credit,wrap,fetch_corners",
      "+test=rotate",
      "+test=reconfig",
      "+test=core_reset",
      "+test=ahb,ack_reset",
      "+test=full,bank_corners",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=rare_consumer,slow_holder,starve,split_denies,larger_than_cache,shared_set,stale_hold"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/wqe_ref.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x28",
    "wqe_bank",
    "wqe_fetch"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/wqe_cache_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
