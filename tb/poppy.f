+incdir+rtl
rtl/cve_apb_regs.v
rtl/cve_apb_regs_core.v
rtl/cve_apb_regs_counter.v
rtl/cve_cascade.v
rtl/cve_clock_gate.v
rtl/cve_cmd_dispatch.v
rtl/cve_crossbar.v
rtl/cve_crossbar_shadow.v
rtl/cve_depth.v
rtl/cve_drain_arb.v
rtl/cve_fetch.v
rtl/cve_fifo.v
rtl/cve_param_buffer.v
rtl/cve_raster.v
rtl/cve_reset_pipe.v
rtl/cve_reset_sync.v
rtl/cve_sram_depth.v
rtl/cve_sram_param.v
rtl/cve_sync.v
rtl/cve_tile_drain.v
rtl/cve_top.v
rtl/cve_tri_setup.v
rtl/cve_tri_setup_dot.v
rtl/cve_tri_setup_grad.v
rtl/cve_tri_setup_recip.v
rtl/cve_xform.v
rtl/cve_xform_booth.v
rtl/cve_xform_tree.v
tech/models/fakeregfile_64x64.v
tech/models/fakeram_256x128.v
tb/models/icg_cell.v
tb/cve_ref_model.sv
tb/cve_tb_scoreboard.sv
tb/cve_tb_stimulus.sv
tb/cve_tb_drivers.sv
tb/cve_tb_rules.sv
tb/cve_tb.sv
