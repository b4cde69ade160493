# Finished layout: fillers in the rows, taps kept, the database, DEF and
# netlist written, and the figures on extracted wires

source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir late_stages.tcl]

load_built_stage 6_recover
set_upper_layer_rc

# fill
filler_placement $filler_masters
global_connect
check_placement -verbose

set taps [llength [instances_of_master $tap_master]]
if {$taps == 0} {
    error "no tap cells in the finished layout"
}
puts "Taps: $taps"

save_stage 7_final
write_def [file join $results 7_final.def]
write_verilog [file join $results 7_final.v]
write_verilog -include_pwr_gnd [file join $results 7_final.pg.v]

# figures
extract_for_timing [file join $results 7_final.spef]
set wiring_faults [check_wires]
set stage 7_final
source [file join $flow_dir report_stage.tcl]
