# Hand-off views of the finished partition: its LEF and the timing view of
# one corner (FLOW_CORNER), one session a corner, with the built clock and
# the finished layout's extracted wires

source [file join [file dirname [info script]] common.tcl]

set corner $::env(FLOW_CORNER)
set folder [file join $::env(FLOW_HANDOFF) $level abstract]
file mkdir $folder

read_libraries $corner
read_db [file join $results 7_final.odb]

if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers [file join $folder $level.lef]
}

# The views are written without the input drivers, whose delay the model
# would otherwise add to every arc, and with the tree's latency in them.
set ::env(SDC_NO_DRIVERS) 1
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
read_spef [file join $results 7_final.spef]
write_timing_model -library_name ${level}_$corner -cell_name $level [file join $folder ${level}_$corner.lib]
