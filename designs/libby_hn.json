{
  "top": "libby_hn",
  "files": [
    "rtl/slice/hn_slice_pkg.sv",
    "rtl/common/hn_clock_gate.sv",
    "rtl/common/hn_reset_sync.sv",
    "rtl/slice/hn_slice_arbiter.sv",
    "rtl/slice/hn_slice_control.sv",
    "rtl/slice/hn_slice_lookup_order.sv",
    "rtl/slice/hn_slice_message_queue.sv",
    "rtl/slice/hn_slice_miss_table.sv",
    "rtl/slice/hn_slice_queue.sv",
    "rtl/slice/hn_slice_result.sv",
    "rtl/slice/hn_slice_tag_compare.sv",
    "rtl/slice/hn_slice_tracker_queue.sv",
    "rtl/slice/hn_slice_write_buffer.sv",
    "rtl/slice/hn_sram_256x128.sv",
    "rtl/slice/hn_sram_256x32.sv",
    "rtl/slice/hn_sram_256x64.sv",
    "rtl/slice/hn_tag_slice.sv",
    "rtl/xfer/hn_sram_64x256.sv",
    "rtl/xfer/hn_xfer.sv",
    "rtl/xfer/hn_xfer_block_cam.sv",
    "rtl/xfer/hn_xfer_credit_return.sv",
    "rtl/xfer/hn_xfer_encode.sv",
    "rtl/xfer/hn_xfer_entry.sv",
    "rtl/xfer/hn_xfer_message.sv",
    "rtl/xfer/hn_xfer_pick_first.sv",
    "rtl/xfer/hn_xfer_pick_next.sv",
    "rtl/xfer/hn_xfer_request.sv",
    "rtl/xfer/hn_xfer_response.sv",
    "rtl/xfer/hn_xfer_select.sv",
    "rtl/xfer/hn_xfer_sender.sv",
    "rtl/xfer/hn_xfer_snoop.sv",
    "rtl/xfer/hn_xfer_staging.sv",
    "rtl/xfer/hn_xfer_tracker.sv",
    "rtl/top/hn_credit_relay.sv",
    "rtl/top/hn_ctl_axi.sv",
    "rtl/top/hn_ctl_status.sv",
    "rtl/top/hn_epoch.sv",
    "rtl/top/hn_event_counter.sv",
    "rtl/top/hn_ingress_reg.sv",
    "rtl/top/hn_l3_queue.sv",
    "rtl/top/hn_link_state.sv",
    "rtl/top/hn_pulse_reg.sv",
    "rtl/top/hn_request_credit.sv",
    "rtl/top/hn_reset_hold.sv",
    "rtl/top/hn_rsp_arbiter.sv",
    "rtl/top/hn_rsp_egress.sv",
    "rtl/top/hn_scan_stage.sv",
    "rtl/top/hn_steer.sv",
    "rtl/top/hn_token_fifo.sv",
    "rtl/top/hn_write_credit.sv",
    "rtl/top/libby_hn.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "aclk",
      "period_ns": 2.352,
      "target_ns": 2.352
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
    "top": "libby_hn_tb",
    "files": [
      "sim/ICGx1_ASAP7_75t_R.sv",
      "model/hn_reference.sv",
      "tb/hn_tb_pkg.sv",
      "tb/hn_mesh_source.sv",
      "tb/hn_mesh_sink.sv",
      "tb/hn_tag_store.sv",
      "tb/hn_snooper.sv",
      "tb/hn_l3.sv",
      "tb/libby_hn_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload +l3_latency=16",
      "+test=workload +l3_latency=8",
      "+test=snoop,queued_merges,ordering,merge_fill_wait",
      "+test=misses,miss_stream",
      "+test=limits",
      "+test=one_slice,hit_timing,registers,flush_race,reset_clk,flush_reset,reset_ctl",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=write_at_link_up",
      "+test=late_response,fetch_at_reset,owed_at_reset,late_response_joint",
      "+test=short_reset",
      "+test=dat_starve"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/hn_reference.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeram7_64x256",
    "hn_tag_slice",
    "hn_xfer"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/libby_hn/config.mk",
    "sdc": [
      "constraints/libby_hn/func.sdc"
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
