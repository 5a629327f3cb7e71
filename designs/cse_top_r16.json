{
  "top": "cse_top",
  "files": [
    "rtl/cse_pkg.sv",
    "rtl/cse_ambiguity.sv",
    "rtl/cse_array.sv",
    "rtl/cse_async_fifo.sv",
    "rtl/cse_capture.sv",
    "rtl/cse_clock_gate.sv",
    "rtl/cse_cmd_queue.sv",
    "rtl/cse_energy.sv",
    "rtl/cse_mac.sv",
    "rtl/cse_map_bank.sv",
    "rtl/cse_pkt_bridge.sv",
    "rtl/cse_pkt_fab_rx.sv",
    "rtl/cse_pkt_fab_tx.sv",
    "rtl/cse_pkt_rx.sv",
    "rtl/cse_pkt_tx.sv",
    "rtl/cse_ref_store.sv",
    "rtl/cse_regs.sv",
    "rtl/cse_reset_ctrl.sv",
    "rtl/cse_reset_seq.sv",
    "rtl/cse_reset_sync.sv",
    "rtl/cse_sequencer.sv",
    "rtl/cse_sort.sv",
    "rtl/cse_sram_256x256.sv",
    "rtl/cse_sram_256x64.sv",
    "rtl/cse_sram_64x256.sv",
    "rtl/cse_sync.sv",
    "rtl/cse_top.sv"
  ],
  "inc": [],
  "defines": {
    "CSE_ROWS": "16"
  },
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_fab",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fab_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cse_tb",
    "files": [
      "tb/cse_tb_pkg.sv",
      "tb/cse_port_check.sv",
      "tb/cse_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=accumulate",
      "+test=ties",
      "+test=first_frame",
      "+test=strobe",
      "+test=ambiguity",
      "+test=backpressure",
      "+test=core_reset",
      "+test=fab_reset",
      "+test=collisions",
      "+test=clip",
      "+test=clip_cases"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/cse_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256",
    "fakeram7_256x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "window_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
