# cve_top, functional mode (ps, fF)

# Clocks
create_clock -name clk -period 740 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 22 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The parameter-buffer SRAM has a typical view only, so it takes twice the derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# Mode
# Scan shift is off in functional mode; the shift constraints time the chains
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
# SDC_NO_DRIVERS leaves the drivers out for writing timing views, whose arcs would otherwise carry the driver's delay
if {![info exists ::env(SDC_NO_DRIVERS)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# Triangle port
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 400 [get_ports {tri_valid tri_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {tri_valid tri_data[*]}]
set_output_delay {*}$outside -max 400 [get_ports tri_ready]
set_output_delay {*}$outside -min 0 [get_ports tri_ready]

# Tile-command port
set_input_delay {*}$outside -max 330 [get_ports {cmd_valid cmd_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {cmd_valid cmd_data[*]}]
set_output_delay {*}$outside -max 330 [get_ports cmd_ready]
set_output_delay {*}$outside -min 0 [get_ports cmd_ready]

# Drain port
set_input_delay {*}$outside -max 370 [get_ports drain_ready]
set_input_delay {*}$outside -min 0 [get_ports drain_ready]
set_output_delay {*}$outside -max 370 [get_ports {drain_valid drain_data[*] drain_cascade[*] drain_last}]
set_output_delay {*}$outside -min 0 [get_ports {drain_valid drain_data[*] drain_cascade[*] drain_last}]

# APB port
set apb_side [at_mean_arrival pclk]
set_input_delay {*}$apb_side -max 4000 [get_ports {apb_sel apb_enable apb_write apb_addr[*] apb_wdata[*]}]
set_input_delay {*}$apb_side -min 0 [get_ports {apb_sel apb_enable apb_write apb_addr[*] apb_wdata[*]}]
set_output_delay {*}$apb_side -max 4000 [get_ports {apb_rdata[*] apb_ready apb_slverr}]
set_output_delay {*}$apb_side -min 0 [get_ports {apb_rdata[*] apb_ready apb_slverr}]

# Scan chains
# The chains carry nothing in functional mode, but their ports still meet registers
# once stitched. A chain passed through from a partition crosses two levels of wire
# to the south edge, so the outside takes 100 ps each way; shift mode has its own budget.
# The last chain holds the APB registers, so its ports count from pclk.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 39} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$outside -max 100 [get_ports $core_scan_in]
set_input_delay {*}$outside -min 0 [get_ports $core_scan_in]
set_output_delay {*}$outside -max 100 [get_ports $core_scan_out]
set_output_delay {*}$outside -min 0 [get_ports $core_scan_out]
set_input_delay {*}$apb_side -max 100 [get_ports {scan_in[39]}]
set_input_delay {*}$apb_side -min 0 [get_ports {scan_in[39]}]
set_output_delay {*}$apb_side -max 100 [get_ports {scan_out[39]}]
set_output_delay {*}$apb_side -min 0 [get_ports {scan_out[39]}]

# Clock-domain crossings
# Every path between clk and pclk ends in a synchronizer or a handshake register that is
# only read after the synchronized acknowledge, so it is bounded to one core period instead
# of being timed against the unrelated edges
set_max_delay 740 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 740 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# Hold between unrelated clocks has no meaning; the synchronizers absorb any arrival
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# Asynchronous resets
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock pclk [get_ports preset_n]
# rst_n and preset_n assert at any time and release through reset synchronizers, so their
# paths are bounded to one core period and not timed against a clock edge
set_max_delay 740 -ignore_clock_latency -from [get_ports {rst_n preset_n}]
# The synchronizers take the release on their own clock, so hold does not apply
set_false_path -hold -from [get_ports {rst_n preset_n}]
