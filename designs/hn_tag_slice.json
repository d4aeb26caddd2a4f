{
  "top": "hn_tag_slice",
  "files": [
    "rtl/slice/hn_slice_pkg.sv",
    "rtl/common/hn_clock_gate.sv",
    "rtl/slice/hn_slice_arbiter.sv",
    "rtl/slice/hn_slice_control.sv",
    "rtl/slice/hn_slice_lookup_order.sv",
    "rtl/slice/hn_slice_message_queue.sv",
    "rtl/slice/hn_slice_queue.sv",
    "rtl/slice/hn_slice_result.sv",
    "rtl/slice/hn_slice_tag_compare.sv",
    "rtl/slice/hn_slice_write_buffer.sv",
    "rtl/slice/hn_sram_256x128.sv",
    "rtl/slice/hn_sram_256x32.sv",
    "rtl/slice/hn_sram_256x64.sv",
    "rtl/slice/hn_tag_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "reset",
    "active": "high",
    "sync": true
  },
  "bench": null,
  "spec": "doc/partitions.rst",
  "model": null,
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/hn_tag_slice/config.mk",
    "sdc": [
      "constraints/hn_tag_slice/func.sdc"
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
