{
  "top": "vtm_top",
  "files": [
    "rtl/vtm_sync.v",
    "rtl/vtm_reset_sync.v",
    "rtl/vtm_snapshot.v",
    "rtl/lane_resets.v",
    "rtl/lane_rx_fifo.v",
    "rtl/lane_ring_node.v",
    "rtl/lane_window.v",
    "rtl/lane_pattern.v",
    "rtl/lane_flip.v",
    "rtl/lane_popcount.v",
    "rtl/lane_hist.v",
    "rtl/lane_stream.v",
    "rtl/lane_readout.v",
    "rtl/lane_bank_sched.v",
    "rtl/vtm_lane.v",
    "rtl/vtm_clock_gate.v",
    "rtl/vtm_clock_mux.v",
    "rtl/sram_256x128.v",
    "rtl/rf_128x64.v",
    "rtl/top_lane_mems.v",
    "rtl/top_ro_node.v",
    "rtl/top_ro_arbiter.v",
    "rtl/top_ring_head.v",
    "rtl/top_gate_control.v",
    "rtl/vtm_top.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.709,
      "target_ns": 0.709
    },
    {
      "port": "rx_clk[0]",
      "period_ns": 3.333,
      "target_ns": 3.333
    },
    {
      "port": "rx_clk[1]",
      "period_ns": 3.333,
      "target_ns": 3.333
    },
    {
      "port": "rx_clk[2]",
      "period_ns": 3.333,
      "target_ns": 3.333
    },
    {
      "port": "rx_clk[3]",
      "period_ns": 3.333,
      "target_ns": 3.333
    },
    {
      "port": "rx_clk[4]",
      "period_ns": 3.333,
      "target_ns": 3.333
    },
    {
      "port": "rx_clk[5]",
      "period_ns": 3.333,
      "target_ns": 3.333
    },
    {
      "port": "rx_clk[6]",
      "period_ns": 3.333,
      "target_ns": 3.333
    },
    {
      "port": "rx_clk[7]",
      "period_ns": 3.333,
      "target_ns": 3.333
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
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
      "tb/tb_vtm_top.sv"
    ],
    "inc": [
      "tb",
      "rtl"
    ],
    "data": [
      "tests/cases"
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
      "+test=sweeps,transfer_edge +seed=1 +verilator+rand+reset+2 +verilator+seed+11",
      "+test=sweeps,transfer_edge +seed=2 +verilator+rand+reset+2 +verilator+seed+12",
      "+test=readout_order,readout_length,abandon_readout,throughput_readout"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/vtm_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64",
    "vtm_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.tcl",
    "sdc": [
      "constraints/vtm_top.func.sdc"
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
