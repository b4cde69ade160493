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
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
    lappend options -display_option [list Layers/$layer [expr {$layer in $picture_layers}]]
}
save_image -resolution $picture_resolution {*}$options [file join $results $level.png]
