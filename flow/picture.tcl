# Layout picture of a stage's DEF (FLOW_STAGE), for the open GUI headless

source [file join [file dirname [info script]] common.tcl]

read_lef [platform_file "lef/asap7_tech_1x_*.lef"]
foreach flavour $vt_flavors {
    read_lef [platform_file "lef/asap7sc7p5t_28_${flavour}_1x_*.lef"]
}
foreach master $macro_masters {
    read_lef [platform_file "lef/$master.lef"]
}
foreach view [block_views SS] {
    read_lef [lindex $view 0]
}
set stage $::env(FLOW_STAGE)
read_def [file join $results $stage.def]

# Display controls only reach save_image through its options in a
# session without the GUI.
set layers $picture_layers
set options {}
# the routed picture shows the signal layers, without the supplies
if {$stage eq "7_final"} {
    set first [string range $min_routing_layer 1 end]
    set last [string range $max_routing_layer 1 end]
    set layers {}
    for {set index $first} {$index <= $last} {incr index} {
        lappend layers M$index
    }
    lappend options -display_option {Nets/Power false} -display_option {Nets/Ground false}
}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
    lappend options -display_option [list Layers/$layer [expr {$layer in $layers}]]
}
set picture [file join $results $level.png]
if {[info exists ::env(FLOW_PICTURE)]} {
    set picture $::env(FLOW_PICTURE)
}
save_image -resolution $picture_resolution {*}$options $picture
