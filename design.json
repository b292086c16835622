{
  "top": "glenboro_tex",
  "files": [
    "rtl/glenboro_pkg.sv",
    "rtl/bist_compare.sv",
    "rtl/chroma_banks.sv",
    "rtl/chroma_filter.sv",
    "rtl/clock_gate.sv",
    "rtl/config_registers.sv",
    "rtl/conversion_lanes.sv",
    "rtl/convert_lane.sv",
    "rtl/fill_engine.sv",
    "rtl/footprint.sv",
    "rtl/footprint_sequencer.sv",
    "rtl/glenboro_tex.sv",
    "rtl/jtag_tap.sv",
    "rtl/luma_banks.sv",
    "rtl/memory_bist.sv",
    "rtl/pixel_queue.sv",
    "rtl/register_port.sv",
    "rtl/request_port.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/result_port.sv",
    "rtl/rgb_filter.sv",
    "rtl/sram_chroma.sv",
    "rtl/sram_luma.sv",
    "rtl/sram_queue.sv",
    "rtl/synchronizer.sv",
    "rtl/texel_crossbar.sv",
    "rtl/tile_tags.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "cfg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "tap_tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "tap_trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "glenboro_tex_tb",
    "files": [
      "tb/reference_model.sv",
      "tb/traffic_source.sv",
      "tb/l1_memory.sv",
      "tb/glenboro_tex_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=formats",
      "+test=seams",
      "+test=axi +seed=1",
      "+test=registers",
      "+test=bist",
      "+test=reset_core",
      "+test=reset_cfg",
      "+test=reset_all",
      "+test=random +seed=2",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/reference_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
