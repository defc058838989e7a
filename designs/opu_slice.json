{
  "top": "opu_slice",
  "files": [
    "rtl/opu_pkg.sv",
    "rtl/opu_sram_256x64.sv",
    "rtl/opu_gather_buffer.sv",
    "rtl/opu_clock_gate.sv",
    "rtl/opu_slice.sv",
    "rtl/opu_slice_cascade.sv",
    "rtl/opu_slice_command_fifo.sv",
    "rtl/opu_slice_lane.sv",
    "rtl/opu_slice_level.sv",
    "rtl/opu_slice_mean.sv",
    "rtl/opu_slice_merge.sv",
    "rtl/opu_slice_product_rows.sv",
    "rtl/opu_slice_queue.sv"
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
    "port": "rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "opu_tb",
    "files": [
      "rtl/opu_geo_bucket_pointers.sv",
      "rtl/opu_geo_command_queue.sv",
      "rtl/opu_geo_drain.sv",
      "rtl/opu_geo_histogram.sv",
      "rtl/opu_geo_segmenter.sv",
      "rtl/opu_geo_sort.sv",
      "rtl/opu_geometry.sv",
      "rtl/opu_key_buffer.sv",
      "rtl/opu_level_table.sv",
      "rtl/opu_reset_sync.sv",
      "rtl/opu_sram_256x32.sv",
      "rtl/opu_sram_256x34.sv",
      "rtl/opu_sync2.sv",
      "rtl/opu_top.sv",
      "rtl/opu_top_broadcast.sv",
      "rtl/opu_top_credit_return.sv",
      "rtl/opu_top_csr_port.sv",
      "rtl/opu_top_geo_output.sv",
      "rtl/opu_top_input_lane.sv",
      "rtl/opu_top_input_stage.sv",
      "rtl/opu_top_output_lane.sv",
      "rtl/opu_top_output_merge.sv",
      "rtl/opu_top_registers.sv",
      "rtl/opu_top_reset.sv",
      "tb/opu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload",
      "+test=cases +seed=1",
      "+test=cases +seed=2",
      "+test=stall +seed=3",
      "+test=stall +seed=4",
      "+test=registers +seed=5",
      "+test=registers +seed=11",
      "+test=reset +seed=6",
      "+test=reset +seed=7",
      "+test=reset +seed=9",
      "+test=sweep +seed=8",
      "+test=sweep +seed=10"
    ]
  },
  "spec": [
    "doc/plan.rst",
    "doc/interface.rst"
  ],
  "model": [
    "model/pooling.py",
    "model/cases.py"
  ],
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/opu_slice.mk",
    "sdc": [
      "constraints/opu_slice.func.sdc"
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
