{
  "top": "hsr",
  "files": [
    "build/eco/hsr_rev3/rtl/hsr.sv",
    "build/eco/hsr_rev3/rtl/hsr_bank_writer.sv",
    "build/eco/hsr_rev3/rtl/hsr_beat_ring.sv",
    "build/eco/hsr_rev3/rtl/hsr_clock_gate.sv",
    "build/eco/hsr_rev3/rtl/hsr_collector.sv",
    "build/eco/hsr_rev3/rtl/hsr_config.sv",
    "build/eco/hsr_rev3/rtl/hsr_lane.sv",
    "build/eco/hsr_rev3/rtl/hsr_lane_key.sv",
    "build/eco/hsr_rev3/rtl/hsr_lane_reader.sv",
    "build/eco/hsr_rev3/rtl/hsr_lane_result.sv",
    "build/eco/hsr_rev3/rtl/hsr_lane_slice.sv",
    "build/eco/hsr_rev3/rtl/hsr_lane_slice_group.sv",
    "build/eco/hsr_rev3/rtl/hsr_lane_sorter.sv",
    "build/eco/hsr_rev3/rtl/hsr_lane_sweep.sv",
    "build/eco/hsr_rev3/rtl/hsr_readout.sv",
    "build/eco/hsr_rev3/rtl/hsr_reset_sync.sv",
    "build/eco/hsr_rev3/rtl/hsr_span_bank.sv",
    "build/eco/hsr_rev3/rtl/hsr_span_input.sv",
    "build/eco/hsr_rev3/rtl/hsr_status.sv",
    "build/eco/hsr_rev3/rtl/hsr_vis_buffer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "aclk",
      "period_ns": 1.886,
      "target_ns": 1.886
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hsr_tb",
    "files": [
      "build/eco/hsr_rev3/tb/hsr_model.sv",
      "build/eco/hsr_rev3/tb/hsr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 2,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=random +seed=2",
      "+test=resets +seed=3",
      "+test=capacity +seed=4",
      "+test=passes +seed=5",
      "+test=corners +seed=6",
      "+test=drift +seed=7",
      "+test=backpressure +seed=8",
      "+test=config +seed=9",
      "+test=depths +seed=10",
      "+test=latency +seed=11",
      "+test=lane_overflow +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/hsr_rev3/tb/hsr_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_64x256",
    "hsr_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/hsr.func.sdc",
      "constraints/hsr.shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tile_cycles",
    "claimed": 128
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
