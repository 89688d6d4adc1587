{
  "top": "parma_tqm",
  "files": [
    "rtl/tqm_pkg.sv",
    "rtl/common/tqm_clock_gate.sv",
    "rtl/common/tqm_fifo.sv",
    "rtl/common/tqm_rf_64x64.sv",
    "rtl/common/tqm_sram_256x128.sv",
    "rtl/common/tqm_sync.sv",
    "rtl/slice/tqm_codel.sv",
    "rtl/slice/tqm_control_law.sv",
    "rtl/slice/tqm_dequeue.sv",
    "rtl/slice/tqm_head_window.sv",
    "rtl/slice/tqm_queue_state.sv",
    "rtl/slice/tqm_refill.sv",
    "rtl/slice/tqm_round_robin.sv",
    "rtl/slice/tqm_slice.sv",
    "rtl/slice/tqm_spill_engine.sv",
    "rtl/slice/tqm_tail_window.sv",
    "rtl/spine/tqm_apb_bridge.sv",
    "rtl/spine/tqm_deq_port.sv",
    "rtl/spine/tqm_enq_port.sv",
    "rtl/spine/tqm_merge_stage.sv",
    "rtl/spine/tqm_north_band.sv",
    "rtl/spine/tqm_pair_station.sv",
    "rtl/spine/tqm_registers.sv",
    "rtl/spine/tqm_reset_tree.sv",
    "rtl/spine/tqm_spine.sv",
    "rtl/parma_tqm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "pclk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tqm_tb",
    "files": [
      "tb/tqm_bench_pkg.sv",
      "tb/tqm_host_memory.sv",
      "tb/tqm_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases/codel_trace.mem"
    ],
    "timescale": "1ns/1ps",
    "seconds": 18,
    "plusargs": [
      "+test=workload",
      "+test=refill",
      "+test=latency",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=errors",
      "+test=backpressure",
      "+test=codel",
      "+test=spill",
      "+test=reorder",
      "+test=regs",
      "+test=single_slice"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/tqm_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_64x64",
    "tqm_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/parma_tqm.mk",
    "sdc": [
      "constraints/parma_tqm.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
