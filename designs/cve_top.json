{
  "top": "cve_top",
  "files": [
    "rtl/cve_apb_regs.v",
    "rtl/cve_apb_regs_core.v",
    "rtl/cve_apb_regs_counter.v",
    "rtl/cve_cascade.v",
    "rtl/cve_clock_gate.v",
    "rtl/cve_cmd_dispatch.v",
    "rtl/cve_crossbar.v",
    "rtl/cve_crossbar_shadow.v",
    "rtl/cve_depth.v",
    "rtl/cve_drain_arb.v",
    "rtl/cve_fetch.v",
    "rtl/cve_fifo.v",
    "rtl/cve_param_buffer.v",
    "rtl/cve_raster.v",
    "rtl/cve_reset_pipe.v",
    "rtl/cve_reset_sync.v",
    "rtl/cve_sram_depth.v",
    "rtl/cve_sram_param.v",
    "rtl/cve_sync.v",
    "rtl/cve_tile_drain.v",
    "rtl/cve_top.v",
    "rtl/cve_tri_setup.v",
    "rtl/cve_tri_setup_dot.v",
    "rtl/cve_tri_setup_grad.v",
    "rtl/cve_tri_setup_recip.v",
    "rtl/cve_xform.v",
    "rtl/cve_xform_booth.v",
    "rtl/cve_xform_tree.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.74,
      "target_ns": 0.74
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "preset_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cve_tb",
    "files": [
      "tb/cve_ref_model.sv",
      "tb/cve_tb_scoreboard.sv",
      "tb/cve_tb_stimulus.sv",
      "tb/cve_tb_drivers.sv",
      "tb/cve_tb_rules.sv",
      "tb/cve_tb.sv"
    ],
    "inc": [
      "rtl",
      "tb"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=random +seed=1",
      "+test=random +seed=3 +passes=4",
      "+test=hazard +seed=1",
      "+test=reset +seed=1",
      "+test=review +seed=1",
      "+test=second +seed=1",
      "+test=row0 +seed=1",
      "+test=corners +seed=1",
      "+test=rules +seed=1",
      "+test=status +seed=1",
      "+test=passes +seed=1"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/cve_ref_model.sv",
  "macros": [
    "fakeregfile_64x64",
    "fakeram_256x128",
    "cve_cascade"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config/cve_top.tcl",
    "sdc": [
      "constraints/cve_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "sustained_fraction",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
