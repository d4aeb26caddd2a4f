{
  "top": "hn_xfer",
  "files": [
    "rtl/common/hn_clock_gate.sv",
    "rtl/xfer/hn_sram_64x256.sv",
    "rtl/xfer/hn_xfer.sv",
    "rtl/xfer/hn_xfer_block_cam.sv",
    "rtl/xfer/hn_xfer_credit_return.sv",
    "rtl/xfer/hn_xfer_encode.sv",
    "rtl/xfer/hn_xfer_entry.sv",
    "rtl/xfer/hn_xfer_message.sv",
    "rtl/xfer/hn_xfer_pick_first.sv",
    "rtl/xfer/hn_xfer_request.sv",
    "rtl/xfer/hn_xfer_response.sv",
    "rtl/xfer/hn_xfer_select.sv",
    "rtl/xfer/hn_xfer_sender.sv",
    "rtl/xfer/hn_xfer_snoop.sv",
    "rtl/xfer/hn_xfer_staging.sv",
    "rtl/xfer/hn_xfer_tracker.sv"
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
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/hn_xfer/config.mk",
    "sdc": [
      "constraints/hn_xfer/func.sdc"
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
