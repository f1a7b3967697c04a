{
  "top": "hje_top",
  "files": [
    "rtl/hje_axil_slave.sv",
    "rtl/hje_bus_station.sv",
    "rtl/hje_clock_divider.sv",
    "rtl/hje_clock_gate.sv",
    "rtl/hje_clock_mux.sv",
    "rtl/hje_counters.sv",
    "rtl/hje_csr.sv",
    "rtl/hje_dispatch.sv",
    "rtl/hje_dispatch_barrier.sv",
    "rtl/hje_dispatch_fifo.sv",
    "rtl/hje_dispatch_hash.sv",
    "rtl/hje_dispatch_inbuf.sv",
    "rtl/hje_dispatch_packer.sv",
    "rtl/hje_dispatch_queue.sv",
    "rtl/hje_dispatch_steer.sv",
    "rtl/hje_droop_path.sv",
    "rtl/hje_event_counter.sv",
    "rtl/hje_input_stage.sv",
    "rtl/hje_lane.sv",
    "rtl/hje_lane_build_engine.sv",
    "rtl/hje_lane_compare.sv",
    "rtl/hje_lane_contexts.sv",
    "rtl/hje_lane_request_buffer.sv",
    "rtl/hje_lane_verify.sv",
    "rtl/hje_output_stage.sv",
    "rtl/hje_reset_sync.sv",
    "rtl/hje_scan_stage.sv",
    "rtl/hje_sensor_if.sv",
    "rtl/hje_sram_256x128.sv",
    "rtl/hje_sram_64x64_2p.sv",
    "rtl/hje_sync.sv",
    "rtl/hje_top.sv",
    "rtl/vt_sensor.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.888889,
      "target_ns": 0.888889
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ctl_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hje_tb",
    "files": [
      "tb/hje_sensor_stim.sv",
      "tb/hje_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=partitions",
      "+test=hazards",
      "+test=full_lane",
      "+test=backpressure",
      "+test=core_reset",
      "+test=ctl_reset",
      "+test=both_resets",
      "+test=axil",
      "+test=random",
      "+test=workload +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/hje_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_64x64",
    "vt_sensor",
    "hje_lane",
    "hje_dispatch"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/hje_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_probe_rate_milli",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
