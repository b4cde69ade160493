# cve_cascade, scan shift (ps, fF)

# Clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 22 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The depth register files have a typical view only, so they take twice the derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# Mode
# Scan enable is held high for the whole shift, and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
# SDC_NO_DRIVERS leaves the drivers out for writing timing views, whose arcs would otherwise carry the driver's delay
if {![info exists ::env(SDC_NO_DRIVERS)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# Scan chains, from and to the top's scan ports
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 3000 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 30 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 3000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Functional ports keep their functional budgets
set inputs [get_ports {rst_n tcmd_valid tcmd_data[*] fetch_ready record_valid record_data[*] tile_ready cfg_*}]
set outputs [get_ports {tcmd_ready fetch_valid fetch_slot[*] tile_valid tile_data[*] tile_last stat_*}]
set_input_delay {*}$outside -max 300 $inputs
set_input_delay {*}$outside -min 30 $inputs
set_output_delay {*}$outside -max 300 $outputs
set_output_delay {*}$outside -min 0 $outputs
