{
  "top": "cve_top",
  "files": [
    "build/eco/src/rtl/cve_apb_regs.v",
    "build/eco/src/rtl/cve_apb_regs_core.v",
    "build/eco/src/rtl/cve_apb_regs_counter.v",
    "build/eco/src/rtl/cve_cascade.v",
    "build/eco/src/rtl/cve_clock_gate.v",
    "build/eco/src/rtl/cve_cmd_dispatch.v",
    "build/eco/src/rtl/cve_crossbar.v",
    "build/eco/src/rtl/cve_crossbar_shadow.v",
    "build/eco/src/rtl/cve_depth.v",
    "build/eco/src/rtl/cve_drain_arb.v",
    "build/eco/src/rtl/cve_fetch.v",
    "build/eco/src/rtl/cve_fifo.v",
    "build/eco/src/rtl/cve_param_buffer.v",
    "build/eco/src/rtl/cve_raster.v",
    "build/eco/src/rtl/cve_reset_pipe.v",
    "build/eco/src/rtl/cve_reset_sync.v",
    "build/eco/src/rtl/cve_sram_depth.v",
    "build/eco/src/rtl/cve_sram_param.v",
    "build/eco/src/rtl/cve_sync.v",
    "build/eco/src/rtl/cve_tile_drain.v",
    "build/eco/src/rtl/cve_top.v",
    "build/eco/src/rtl/cve_tri_setup.v",
    "build/eco/src/rtl/cve_tri_setup_dot.v",
    "build/eco/src/rtl/cve_tri_setup_grad.v",
    "build/eco/src/rtl/cve_tri_setup_recip.v",
    "build/eco/src/rtl/cve_xform.v",
    "build/eco/src/rtl/cve_xform_booth.v",
    "build/eco/src/rtl/cve_xform_tree.v"
  ],
  "inc": [
    "build/eco/src/rtl"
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
      "build/eco/src/tb/cve_ref_model.sv",
      "build/eco/src/tb/cve_tb_scoreboard.sv",
      "build/eco/src/tb/cve_tb_stimulus.sv",
      "build/eco/src/tb/cve_tb_drivers.sv",
      "build/eco/src/tb/cve_tb_rules.sv",
      "build/eco/src/tb/cve_tb.sv"
    ],
    "inc": [
      "build/eco/src/rtl",
      "build/eco/src/tb"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3 +passes=4",
      "+test=hazard +seed=1",
      "+test=reset +seed=1",
      "+test=review +seed=1",
      "+test=second +seed=1",
      "+test=row0 +seed=1",
      "+test=corners +seed=1",
      "+test=rules +seed=1",
      "+test=status +seed=1"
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
