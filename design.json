{
  "top": "sdl_top",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/sync_2ff.sv",
    "rtl/sram_512x32.sv",
    "rtl/sram_256x32.sv",
    "rtl/in_fifo.sv",
    "rtl/pkt_decoder.sv",
    "rtl/line_writer.sv",
    "rtl/grid_interp.sv",
    "rtl/hyst_term.sv",
    "rtl/jacobian.sv",
    "rtl/coord_gen.sv",
    "rtl/lb_arbiter.sv",
    "rtl/gather.sv",
    "rtl/row_select.sv",
    "rtl/coef_bank.sv",
    "rtl/vfilter.sv",
    "rtl/hfilter.sv",
    "rtl/out_stage.sv",
    "rtl/archive_pipe.sv",
    "rtl/sdl_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 11.111,
      "target_ns": 11.111
    },
    {
      "port": "det_clk",
      "period_ns": 13.888,
      "target_ns": 13.888
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "det_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sdl_tb",
    "files": [
      "tb/sdl_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+case=workload +gap=176",
      "+case=short_rows +gap=176",
      "+case=reset_overlap",
      "+case=reset_det",
      "+case=reset_core +backpressure=1 +seed=3",
      "+case=config",
      "+case=malformed",
      "+case=edge_x",
      "+case=spread",
      "+case=yscale_frames",
      "+case=backpressure +backpressure=1 +seed=5",
      "+case=random +backpressure=1 +seed=9"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/sdl_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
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
