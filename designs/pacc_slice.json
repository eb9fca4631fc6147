{
  "top": "pacc_slice",
  "files": [
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/table_ram.sv",
    "rtl/bank_ram.sv",
    "rtl/photon_input.sv",
    "rtl/bank_router.sv",
    "rtl/bank_engine.sv",
    "rtl/latency_monitor.sv",
    "rtl/frame_sequencer.sv",
    "rtl/frame_drain.sv",
    "rtl/phasor_divider.sv",
    "rtl/phasor_rotator.sv",
    "rtl/region_classifier.sv",
    "rtl/result_fifo.sv",
    "rtl/axis_output.sv",
    "rtl/ring_node.sv",
    "rtl/config_bridge.sv",
    "rtl/config_registers.sv",
    "rtl/pacc_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    },
    {
      "port": "clk_fab",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "clk_ring",
      "period_ns": 10.0,
      "target_ns": 10.0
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
    },
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pacc_slice_tb",
    "files": [
      "sim/ICGx2_ASAP7_75t_R.sv",
      "sim/fakeram7_256x32.sv",
      "sim/fakeregfile_128x64.sv",
      "model/pacc_model_pkg.sv",
      "tb/gate_watch.sv",
      "tb/pacc_slice_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=idle +seed=1",
      "+test=conflicts +seed=1",
      "+test=saturation +seed=1",
      "+test=backpressure +seed=1",
      "+test=ring +seed=1",
      "+test=markers +seed=1",
      "+test=reset_core+reset_window +seed=1",
      "+test=reset_fab +seed=1",
      "+test=reset_ring +seed=1",
      "+test=reset_all +seed=1",
      "+test=reset_crossing +seed=1"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/pacc_model_pkg.sv",
  "macros": [
    "fakeram7_256x32",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/pacc_slice.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_photon_updates_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
