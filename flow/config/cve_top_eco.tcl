# Release 1.1 ECO on the finished top: the top's settings, and the anchors
# of the change in the release 1.0 layout
source [file join [file dirname [info script]] cve_top.tcl]

# The clock tree of release 1.0 stands as built, so the repair stage
# makes no clock trim here.
unset eco_port_window

# The paths of release 1.0 stand as signed off. The repair stage mends only
# what misses the stages' own margins, so it does not resize 1.0 cells for
# the margin that the 1.0 ECO kept against the sign-off's extraction.
set eco_setup_margin $setup_margin

# Request synchronizer and the flop after it on the pclk chain; the new
# flops go between them, on their clock leaf.
set eco_chain_after  {u_apb_regs.u_needed_sync.stage2$_DFF_P_}
set eco_chain_before {u_apb_regs.stage_step[52]$_DFFE_PP_}
set eco_core_reset_pclk {u_core_reset_sync_pclk.stage2$_DFF_PN0_}
