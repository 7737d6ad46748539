{
  "top": "prach",
  "files": [
    "rtl/prach_pkg.sv",
    "rtl/booth_encode.sv",
    "rtl/buffer_reader.sv",
    "rtl/carry_save_reduce.sv",
    "rtl/clock_gate.sv",
    "rtl/coherent_buffer.sv",
    "rtl/combiner.sv",
    "rtl/complex_multiply.sv",
    "rtl/detector.sv",
    "rtl/excision.sv",
    "rtl/ifft256.sv",
    "rtl/ingest.sv",
    "rtl/lane.sv",
    "rtl/power_stage.sv",
    "rtl/prach.sv",
    "rtl/product_sum.sv",
    "rtl/profile_accumulator.sv",
    "rtl/reg_file.sv",
    "rtl/reg_port.sv",
    "rtl/report_fifo.sv",
    "rtl/report_output.sv",
    "rtl/reset_sync.sv",
    "rtl/sdf_stage.sv",
    "rtl/sequencer.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_64x28.sv",
    "rtl/sram_rf_128x64.sv",
    "rtl/sram_rf_32x46.sv",
    "rtl/sram_rf_64x64.sv",
    "rtl/sync_bit.sv",
    "rtl/twiddle_multiply.sv",
    "rtl/twiddle_rom.sv",
    "rtl/window_tracker.sv",
    "rtl/zc_generator.sv",
    "rtl/zc_multiply.sv",
    "rtl/zc_rom.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.666667,
      "target_ns": 0.666667
    },
    {
      "port": "reg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "prach_tb",
    "files": [
      "model/prach_model_pkg.sv",
      "tb/prach_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=detection",
      "+test=excision",
      "+test=registers",
      "+test=malformed",
      "+test=gaps",
      "+test=reset_core",
      "+test=reset_port",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=stat_hold"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/prach_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_64x28",
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "lane_cycles_per_occasion",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}