# cve_cascade, functional mode (ps, fF)

# Clock
create_clock -name clk -period 740 [get_ports clk]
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
# Scan shift is off in functional mode; the shift constraints time the chains
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads, as at the top, whose cells drive these pins
# SDC_NO_DRIVERS leaves the drivers out for writing timing views, whose arcs would otherwise carry the driver's delay
if {![info exists ::env(SDC_NO_DRIVERS)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# Port budgets
# Every partition port meets a register at the top, and the partition registers its side.
# In: the top register's clock-to-output (65 ps at SS), about 140 um of top wire with four
# BUFx4 repeaters (170 ps) and 5% derate come to about 250 ps; 300 ps leaves room for the
# 30 ps of skew between levels. Out: the same wire, the top register's setup (16 ps) and
# that skew come to about 230 ps, also given 300 ps. The partition keeps 418 ps each way.
# Hold: the top register's clock-to-output at FF (30 ps) is the least arrival.
set outside [at_mean_arrival clk]
set inputs [get_ports {rst_n tcmd_valid tcmd_data[*] fetch_ready record_valid record_data[*] tile_ready cfg_*}]
set outputs [get_ports {tcmd_ready fetch_valid fetch_slot[*] tile_valid tile_data[*] tile_last stat_*}]
set_input_delay {*}$outside -max 300 $inputs
set_input_delay {*}$outside -min 30 $inputs
set_output_delay {*}$outside -max 300 $outputs
set_output_delay {*}$outside -min 0 $outputs

# Scan chains
# The chains are idle in functional mode, but their ports still meet registers once
# stitched; half a core period each way keeps them timed without binding the layout
set_input_delay {*}$outside -max 370 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 30 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 370 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
