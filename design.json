{
  "top": "op_cache",
  "files": [
    "rtl/op_cache_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/credit_counter.sv",
    "rtl/data_memory.sv",
    "rtl/decoder.sv",
    "rtl/error_control.sv",
    "rtl/fetch_buffer.sv",
    "rtl/fill_buffer.sv",
    "rtl/instruction_decoder.sv",
    "rtl/instruction_slicer.sv",
    "rtl/line_aligner.sv",
    "rtl/memory_bist.sv",
    "rtl/op_cache.sv",
    "rtl/op_cache_array.sv",
    "rtl/op_encoder.sv",
    "rtl/op_queue.sv",
    "rtl/register_core_side.sv",
    "rtl/register_fabric_side.sv",
    "rtl/register_port.sv",
    "rtl/replacement.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/rvc_expander.sv",
    "rtl/synchronizer.sv",
    "rtl/tag_lookup.sv",
    "rtl/tag_memory.sv",
    "rtl/window_predecode.sv"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.1765,
      "target_ns": 1.1765
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "op_cache_tb",
    "files": [
      "tb/op_cache_model.sv",
      "tb/op_cache_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 6,
    "plusargs": [
      "+test=workload",
      "+test=hits",
      "+test=compressed",
      "+test=errors",
      "+test=redirects",
      "+test=resets",
      "+test=reset_read",
      "+test=ahb",
      "+test=bist",
      "+test=fence",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/op_cache_model.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hit_ops_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
