# Partition abstract: LEF from the placed database, and the timing view of
# one corner (FLOW_CORNER), one session a corner

source [file join [file dirname [info script]] common.tcl]

set corner $::env(FLOW_CORNER)
set folder [file join $results abstract]
file mkdir $folder

read_libraries $corner
read_db [file join $results 4_place.odb]

if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers [file join $folder $level.lef]
}

# The SDC leaves its driving cells out under SDC_NO_DRIVERS: the model
# would count the clock port's driver into every arc.
set ::env(SDC_NO_DRIVERS) 1
read_sdc $::env(FLOW_SDC)
source [file join $platform_dir setRC.tcl]
estimate_parasitics -placement
write_timing_model -library_name ${level}_$corner -cell_name $level [file join $folder ${level}_$corner.lib]
