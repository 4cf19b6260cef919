{
  "top": "wqe_bank",
  "files": [
    "rtl/wqe_pkg.sv",
    "rtl/wqe_bank.sv",
    "rtl/wqe_bank_data.sv",
    "rtl/wqe_bank_lookup.sv",
    "rtl/wqe_bank_reserve.sv",
    "rtl/wqe_bank_state.sv",
    "rtl/wqe_clock_gate.sv",
    "rtl/wqe_sram_256x128.sv",
    "rtl/wqe_sram_64x28.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "wqe_tb",
    "files": [
      "rtl/wqe_ahb_bridge.sv",
      "rtl/wqe_ahb_slave.sv",
      "rtl/wqe_cache.sv",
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
      "rtl/wqe_sync.sv",
      "rtl/wqe_trackers.sv",
      "rtl/wqe_west_ports.sv",
      "model/fakeram_256x128.v",
      "model/fakeram7_64x28.v",
      "model/wqe_ref.sv",
      "tb/wqe_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "instance": "dut.u_bank0",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=one_line",
      "+test=stream,cancel",
      "+test=credit,wrap,fetch_corners",
      "+test=rotate",
      "+test=reconfig",
      "+test=core_reset",
      "+test=ahb",
      "+test=full,bank_corners",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=rare_consumer,slow_holder,starve"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/wqe_ref.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/wqe_bank_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
