{
  "top": "zionsville",
  "files": [
    "rtl/clock_gate.v",
    "rtl/clock_mux.v",
    "rtl/clock_buffer.v",
    "rtl/sync_bit.v",
    "rtl/sync_bus.v",
    "rtl/reset_sync.v",
    "rtl/gray_counter.v",
    "rtl/pixel_fifo.v",
    "rtl/link_transfer.v",
    "rtl/sram_1024x64.v",
    "rtl/sram_256x32.v",
    "rtl/clock_reset.v",
    "rtl/video_ingest.v",
    "eco/restart/rtl/strip_writer.v",
    "rtl/tile_crc30.v",
    "rtl/tile_predictor.v",
    "rtl/tile_rice_parameter.v",
    "rtl/tile_palette.v",
    "rtl/tile_length_engine.v",
    "rtl/tile_emitter.v",
    "rtl/tile_bit_packer.v",
    "rtl/tile_coder.v",
    "rtl/change_table.v",
    "rtl/rate_control.v",
    "rtl/packet_admission.v",
    "eco/restart/rtl/packet_descriptors.v",
    "eco/restart/rtl/packet_header.v",
    "eco/restart/rtl/packet_nack_queue.v",
    "rtl/packet_transmit.v",
    "rtl/packet_writer.v",
    "eco/restart/rtl/packetizer.v",
    "eco/restart/rtl/link_rx.v",
    "rtl/aux_port.v",
    "eco/restart/rtl/config_regs.v",
    "rtl/mbist.v",
    "eco/restart/rtl/zionsville_core.v",
    "rtl/zionsville.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "vid_clk",
      "period_ns": 15.384,
      "target_ns": 15.384
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "zionsville_tb",
    "files": [
      "eco/restart/tb/zionsville_tb.sv"
    ],
    "inc": [
      "eco/restart/tb",
      "tb"
    ],
    "data": [],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=registers",
      "+test=replay",
      "+test=aux",
      "+test=rate",
      "+test=refresh",
      "+test=errors",
      "+test=bist",
      "+test=reset_core",
      "+test=reset_video",
      "+test=reset_link",
      "+test=stalls"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/zionsville_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/zionsville/setup.tcl",
    "sdc": [
      "flow/zionsville/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_strip_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
