{
  "top": "tcm_top",
  "files": [
    "rtl/tcm_pkg.sv",
    "rtl/tcm_clock_gate.sv",
    "rtl/tcm_sync.sv",
    "rtl/tcm_sync_clear.sv",
    "rtl/tcm_reset_sync.sv",
    "rtl/tcm_station.sv",
    "rtl/tcm_request_fifo.sv",
    "rtl/tcm_gather_queue.sv",
    "rtl/tcm_bank_arbiter.sv",
    "rtl/tcm_return_buffer.sv",
    "rtl/tcm_bank_sram.sv",
    "rtl/tcm_bank.sv",
    "rtl/tcm_tile.sv",
    "rtl/tcm_lane_sram.sv",
    "rtl/tcm_gather_front.sv",
    "rtl/tcm_sorter.sv",
    "rtl/tcm_ls_front.sv",
    "rtl/tcm_axi_slave.sv",
    "rtl/tcm_return.sv",
    "rtl/tcm_retire.sv",
    "rtl/tcm_apb_regs.sv",
    "rtl/tcm_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.111, "target_ns": 1.111},
    {"port": "apb_pclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "apb_presetn", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "tcm_top_tb",
    "files": ["tb/tcm_bench_pkg.sv", "tb/tcm_top_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=peak",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=backpressure",
      "+test=weights",
      "+test=hash_commit",
      "+test=axi"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/tcm_ref.py",
  "macros": ["tcm_tile", "fakeram_256x64", "fakeregfile_32x46"],
  "platform": "asap7",
  "flow": {"config": "flow/tcm_top/config.mk", "sdc": ["flow/tcm_top/tcm_top.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
