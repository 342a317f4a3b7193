{
  "top": "hsr_lane",
  "files": [
    "rtl/hsr_lane.sv",
    "rtl/hsr_lane_key.sv",
    "rtl/hsr_lane_reader.sv",
    "rtl/hsr_lane_result.sv",
    "rtl/hsr_lane_slice.sv",
    "rtl/hsr_lane_slice_group.sv",
    "rtl/hsr_lane_sorter.sv",
    "rtl/hsr_lane_sweep.sv",
    "rtl/hsr_clock_gate.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "hsr_tb",
    "files": [
      "rtl/hsr.sv",
      "rtl/hsr_bank_writer.sv",
      "rtl/hsr_beat_ring.sv",
      "rtl/hsr_collector.sv",
      "rtl/hsr_config.sv",
      "rtl/hsr_readout.sv",
      "rtl/hsr_reset_sync.sv",
      "rtl/hsr_span_bank.sv",
      "rtl/hsr_span_input.sv",
      "rtl/hsr_status.sv",
      "rtl/hsr_vis_buffer.sv",
      "tb/hsr_model.sv",
      "tb/hsr_tb.sv"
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
      "+test=latency +seed=11"
    ],
    "instance": "dut.u_lane0"
  },
  "spec": "doc/specification.rst",
  "model": "tb/hsr_model.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/hsr_lane.func.sdc",
      "constraints/hsr_lane.shift.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
