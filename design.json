{
  "top": "gvrx",
  "files": [
    "rtl/gvrx_pkg.sv",
    "rtl/gvrx_sync.sv",
    "rtl/gvrx_reset_sync.sv",
    "rtl/gvrx_clock_gate.sv",
    "rtl/gvrx_occ.sv",
    "rtl/gvrx_fifo_ram.sv",
    "rtl/gvrx_context_ram.sv",
    "rtl/gvrx_line_ram.sv",
    "rtl/rx_stream_map.sv",
    "rtl/rx_config.sv",
    "rtl/rx_parse.sv",
    "rtl/rx_align.sv",
    "rtl/payload_fifo.sv",
    "rtl/stream_context.sv",
    "rtl/packet_tracker.sv",
    "rtl/core_fetch.sv",
    "rtl/unpack.sv",
    "rtl/compact.sv",
    "rtl/line_buffer.sv",
    "rtl/dma_out.sv",
    "rtl/rx_path.sv",
    "rtl/slot_table.sv",
    "rtl/place_divider.sv",
    "rtl/gvrx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.88889,
      "target_ns": 0.88889
    },
    {
      "port": "rx_clk",
      "period_ns": 2.48244,
      "target_ns": 2.48244
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gvrx_tb",
    "files": [
      "tb/macros/fakeregfile_32x46.v",
      "tb/gvrx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=peak",
      "+test=formats",
      "+test=gaps",
      "+test=stalls",
      "+test=interleave",
      "+test=config",
      "+test=reset_rx",
      "+test=reset_core",
      "+test=reset_both",
      "+test=widths",
      "+test=scan"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/gvrx_model.py",
  "macros": [
    "fakeregfile_32x46",
    "fakeram_32x46",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/gvrx_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}