{
  "top": "vtm_lane",
  "files": [
    "build/grade1500/src/rtl/vtm_sync.v",
    "build/grade1500/src/rtl/vtm_reset_sync.v",
    "build/grade1500/src/rtl/vtm_snapshot.v",
    "build/grade1500/src/rtl/lane_resets.v",
    "build/grade1500/src/rtl/lane_rx_fifo.v",
    "build/grade1500/src/rtl/lane_ring_node.v",
    "build/grade1500/src/rtl/lane_window.v",
    "build/grade1500/src/rtl/lane_pattern.v",
    "build/grade1500/src/rtl/lane_flip.v",
    "build/grade1500/src/rtl/lane_popcount.v",
    "build/grade1500/src/rtl/lane_hist.v",
    "build/grade1500/src/rtl/lane_stream.v",
    "build/grade1500/src/rtl/lane_readout.v",
    "build/grade1500/src/rtl/lane_bank_sched.v",
    "build/grade1500/src/rtl/vtm_lane.v"
  ],
  "inc": [
    "build/grade1500/src/rtl"
  ],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.709,
      "target_ns": 0.709
    },
    {
      "port": "rx_clk",
      "period_ns": 3.333,
      "target_ns": 3.333
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tb_vtm_top",
    "files": [
      "build/grade1500/src/rtl/vtm_clock_gate.v",
      "build/grade1500/src/rtl/vtm_clock_mux.v",
      "build/grade1500/src/rtl/sram_256x128.v",
      "build/grade1500/src/rtl/rf_128x64.v",
      "build/grade1500/src/rtl/top_lane_mems.v",
      "build/grade1500/src/rtl/top_ro_node.v",
      "build/grade1500/src/rtl/top_ro_arbiter.v",
      "build/grade1500/src/rtl/top_ring_head.v",
      "build/grade1500/src/rtl/top_gate_control.v",
      "build/grade1500/src/rtl/vtm_top.v",
      "build/grade1500/src/tb/tb_vtm_top.sv"
    ],
    "inc": [
      "build/grade1500/src/tb",
      "build/grade1500/src/rtl"
    ],
    "data": [
      "build/grade1500/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=throughput",
      "+test=resets",
      "+test=errors",
      "+test=gating",
      "+test=ring",
      "+test=commit",
      "+test=abandon",
      "+test=nostep0",
      "+test=sweeps,transfer_edge,transfer_reset,gated_commit +seed=1 +verilator+rand+reset+2 +verilator+seed+11",
      "+test=sweeps,transfer_edge,transfer_reset,gated_commit +seed=2 +verilator+rand+reset+2 +verilator+seed+12",
      "+test=readout_order,readout_length,abandon_readout,throughput_readout"
    ],
    "instance": "dut.u_lane0"
  },
  "spec": "doc/interface.rst",
  "model": "build/grade1500/src/model/vtm_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/lane/config_1500.mk",
    "sdc": [
      "constraints/grade1410/vtm_lane.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_core_cycles_per_word",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
